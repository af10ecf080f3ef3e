=======================
maize_mre specification
=======================

maize_mre is the write-through mirror engine of a dual-port 32GFC storage
host bus adapter. A host write arrives from the PCIe DMA engine as a
descriptor and a data stream. The engine holds the data once, in a banked
buffer, and sends it as one FCP write exchange on each of the two array ports.
The host receives one completion when both exchanges have ended. The block is
one flat partition in ASAP7 with a core clock of 1.0625 GHz, handed to chip
integration as GDS, LEF, Liberty, netlist, SPEF and SDC.

The ports, frame formats and registers are specified in the document
*maize_mre interface*. This document gives the design behind them.

Earlier layouts of the block, with their flow scripts and patches, are kept
in the repository's history.


1 Function and data flow
========================

1.1 Command flow
----------------

A command passes through the engine in the steps below.

1. The host intake takes the two-beat descriptor when a tag, buffer space for
   the whole data length and a command queue entry are free. The space is
   reserved at once, and the descriptor is written to the command queue.
2. The exchange sequencer pops the entry and opens one exchange on each port.
   The OX_ID holds the tag in its low byte and the generation count of the
   port's context in its high byte.
3. Each frame builder sends its FCP_CMND at the next frame boundary, without
   waiting for the data.
4. Host data enters the buffer in descriptor order.
5. Each XFER_RDY from a target becomes one entry of that port's pending-burst
   queue. The frame builder serves the queue and sends FCP_DATA frames read
   from the single buffered copy.
6. Each FCP_RSP closes its exchange. The status merger keeps the first
   response of a pair and writes one completion when the second arrives.
7. The buffer space of the command is freed, in allocation order, once both
   ports have released it and all of its host data has been written.

Because the space is reserved before FCP_CMND is sent, host data never waits
for a port, and every burst that a target requests will be in the buffer. A
command whose length breaks the length rule opens no exchange and completes as
rejected. The host driver therefore splits writes larger than the buffer.

1.2 Units
---------

The unit list below is fixed. Each unit is one module with one instance under
the top module ``maize_mre``, and every unit is built at full size.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Unit
     - Instance
     - Clocks
     - Contents
   * - Host intake
     - u_intake
     - hif_clk, core_clk
     - descriptor and data registers, length check, tag and buffer-space
       allocation, command queue writes, buffer write requests
   * - Data buffer
     - u_buffer
     - core_clk
     - 8 banks, round-robin arbitration per bank for three requesters,
       address and data crossbar, read return to each port
   * - Frame builder (2)
     - u_framer0, u_framer1
     - core_clk
     - pending-burst queue, FCP_CMND and FCP_DATA assembly, header fields,
       writes into the transmit crossing
   * - Port crossing (4)
     - u_txc0, u_rxc0, u_txc1, u_rxc1
     - core_clk, p0_clk or p1_clk
     - two-clock word store, Gray pointers, flop FIFO of frame lengths,
       port-side streamer or receiver
   * - Receive parser (2)
     - u_parser0, u_parser1
     - core_clk
     - frame classification, XFER_RDY and FCP_RSP field extraction, format
       checks
   * - Exchange sequencer
     - u_sequencer
     - core_clk
     - exchange contexts, state and generation per exchange, offsets, port
       reset sweep, timeout, release reports
   * - Status merger
     - u_merger
     - core_clk, hif_clk
     - responses awaiting their partner, status merge, completion queue,
       completion port
   * - Register ring
     - u_ring
     - ring_clk, core_clk
     - ring forwarding, register access handshake into core_clk,
       configuration and counters

The ring node also answers the ID register, which reads 0x4D524503
(*maize_mre interface*, section 4.2). The ID holds no flops. Its value,
ID_VALUE of the design's package, is a constant term of the node's read
multiplexer.

1.3 Level and modes
-------------------

There is one level, ``maize_mre``, signed off by ``signoff/maize_mre.toml``
with the locked limits of ``signoff/maize_mre.limits.toml``. No unit is
hardened on its own, and flat timing is the only timing.

The block has two modes. In the functional mode (``func``) scan_en is held
at 0. In the shift mode (``shift``) scan_en is held at 1, and one test clock
of 10 ns drives all five clock ports, so that every root carries the test
clock.


2 Memories
==========

All 20 macros sit behind one wrapper module per memory type. The table below
lists them with the sizes of their abstracts.

.. list-table::
   :header-rows: 1
   :widths: 17 6 17 17 12 12 19

   * - Memory
     - Count
     - Wrapper
     - Macro
     - Size (um)
     - Clock
     - Use
   * - Data buffer
     - 8
     - mre_sram_256x128
     - fakeram_256x128
     - 16.72 x 84.0
     - core_clk
     - 2,048 words of 16 bytes, bank = word address bits 2 to 0
   * - Exchange contexts
     - 4
     - mre_sram_256x64
     - fakeram_256x64
     - 16.72 x 42.0
     - core_clk
     - two per port, 256 contexts of 128 bits
   * - Responses awaiting partner
     - 2
     - mre_sram_256x64
     - fakeram_256x64
     - 16.72 x 42.0
     - core_clk
     - one per port, indexed by tag
   * - Port crossings
     - 4
     - mre_regfile_128x64
     - fakeregfile_128x64
     - 8.36 x 33.6
     - write and read clock
     - transmit and receive words of each port
   * - Command queue
     - 1
     - mre_sram_64x256
     - fakeram7_64x256
     - 33.25 x 46.8
     - core_clk
     - 64 accepted descriptors
   * - Completion queue
     - 1
     - mre_sram_256x64
     - fakeram_256x64
     - 16.72 x 42.0
     - core_clk
     - one entry per tag, cannot overflow

The macros total 18,831 um\ :sup:`2` and have 2,462 signal input pins, clock
pins not counted. Each macro has all of its pins on its west edge in M4, and
its obstructions cover M1 to M4. Signal routes on M5 to M7 may cross it.
The kit's macro views are typical only. Their timing therefore carries a 10%
derate, and every figure in this document that rests on it is marked as an
estimate.


3 Pipeline and timing budget
============================

3.1 Buffer access
-----------------

Bank arbitration and the SRAM address for the three requesters (host write,
port 0 read and port 1 read) take one core cycle. A requester presents its
request, address and write data from a register, and the buffer grants in the
same cycle by a round robin in each bank. The bank's pointer moves past the
requester that it granted. A requester holds its request until it is granted,
and read data returns with rvalid exactly two cycles after the grant, in grant
order. The table below follows a read word to the transmit crossing.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - grant, address and write data at the SRAM pins
   * - 1
     - SRAM read, data registered in the bank channel
   * - 2
     - 8-to-1 bank select for each port, registered
   * - 3
     - word select and header merge in the frame builder, registered
   * - 4
     - write into the transmit crossing

A granted word reaches its transmit crossing after 4 core cycles,
within the limit of 6. Each bank's SRAM clock and bank registers sit behind a
clock gate that is enabled by any request to that bank.

3.2 Setup budgets
-----------------

Every setup path at the slow corner (SS, 0.63 V, 100 C) has its clock period
less 3% for uncertainty and a further 5% for the derate. The table below gives
the resulting budget of each clock. Hold uncertainty is 8 ps on every clock.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock
     - Period (ps)
     - Uncertainty (ps)
     - Derate (ps)
     - Budget (ps)
   * - core_clk
     - 941.2
     - 28.2
     - 47.1
     - 865.9
   * - hif_clk
     - 1,882.4
     - 56.5
     - 94.1
     - 1,731.8
   * - p0_clk, p1_clk
     - 2,352.9
     - 70.6
     - 117.6
     - 2,164.7
   * - ring_clk
     - 10,000
     - 300
     - 500
     - 9,200
   * - test clock (shift)
     - 10,000
     - 300
     - 500
     - 9,200

Paths between hif_clk and core_clk are timed single-cycle at the core period
in both directions, with no multicycle path, and have the core_clk budget of
865.9 ps.

The buffer's SRAM paths take the largest share of the core budget. The macro's
clock-to-output time is 218 ps in the abstract and 240 ps with the derate, and
its setup time is 50 ps. These are estimates. The table below shows what is
left on each side of the SRAM.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Path
     - SRAM share (ps)
     - Left for register, logic and wire (ps)
   * - request register, grant and address or data select, to SRAM pins
     - 50 (setup)
     - 815.9
   * - SRAM output to bank register
     - 240 (clock to output)
     - 625.9

3.3 Port budgets
----------------

Each group of ports leaves part of its clock period to the logic outside the
block. The inside budget in the table below is the setup budget of section 3.2
less that outside delay. Every port is driven by BUFx4_ASAP7_75t_R and loaded
with 10 fF in both modes.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 22 24

   * - Ports
     - Mode
     - Clock
     - Outside (ps)
     - Inside budget (ps)
   * - host\_
     - func
     - hif_clk
     - 850 (45%)
     - 881.8
   * - p0\_, p1\_
     - func
     - p0_clk, p1_clk
     - 1,180 (50%)
     - 984.7
   * - ring\_
     - func
     - ring_clk
     - 4,000
     - 5,200
   * - host\_
     - shift
     - test clock
     - 4,500 (45%)
     - 4,700
   * - p0\_, p1\_
     - shift
     - test clock
     - 5,000 (50%)
     - 4,200
   * - ring\_
     - shift
     - test clock
     - 4,000
     - 5,200
   * - scan\_
     - shift
     - test clock
     - 4,000 (40%)
     - 5,200

3.4 Clock crossings
-------------------

Because hif_clk is core_clk divided by 2 and edge-aligned with it, paths
between the two are ordinary synchronous paths with no synchronizer. Every crossing
between asynchronous clocks uses one of the patterns in Reset & CDC Design,
section CDC Techniques Comparison (a two-flop synchronizer, a Gray pointer or a
handshake). The crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Crossing
     - Clocks
     - Method
   * - transmit words and frame lengths (u_txc0, u_txc1)
     - core_clk to p_clk
     - two-clock regfile and a 4-entry flop FIFO of lengths, each with Gray
       pointers passed through mre_sync
   * - receive words and frame lengths (u_rxc0, u_rxc1)
     - p_clk to core_clk
     - as the transmit crossing
   * - port hold
     - core_clk to p_clk
     - level through mre_sync
   * - register access (u_ring)
     - ring_clk and core_clk
     - four-phase request and acknowledge, data held stable
   * - reset pins
     - pin to each domain
     - mre_reset_sync (section 4.2)

Each path of such a crossing is bounded by a maximum delay equal to the
smaller of its two clock periods, clock latency not counted and hold not
checked. Since core_clk is one side of each crossing, the bound is 941.2 ps. At most one
change of a Gray pointer is then in flight at a time.

3.5 Port latencies
------------------

The latencies that *maize_mre interface* gives at the ports follow from the
register stages below. A hif_clk edge is every other core_clk edge, and a
count of hif_clk cycles starts at the first rising edge at which the host
offers the beat.

* Descriptor, first beat (2 hif_clk cycles). The intake registers
  host_cmd_valid at the first edge (cmd_valid_q), raises host_cmd_ready at
  the second and takes the beat at the third edge, two cycles later.
* Descriptor, second beat (4 hif_clk cycles). The registered valid moves
  the intake to POSTED and toggles desc_toggle_q at the second edge. The
  core side sees the descriptor pending, registers its check in the next
  core cycle (desc_seen_q, check_ok_q) and allocates in the one after,
  which toggles desc_ack_q at the third hif_clk edge. The host side sees the
  grant at the fourth edge, raises host_cmd_ready, and takes the beat at the
  fifth, four cycles after the first. When the conditions of the
  allocation come to hold later, the registered check and the allocation
  take 2 core cycles, and the grant and the ready 2 hif_clk edges more.
* Write data (2 hif_clk cycles). host_wr_tvalid is registered at the first
  edge (wr_valid_q), host_wr_tready is registered at the second, and the
  beat is taken at the third. While the stream goes on, ready stays high
  and each further beat is taken at its first edge. The first beat of a
  stream needs the stream's grant, which the core side posts within 4 core
  cycles of the allocation, so the first beat is also taken within 2
  hif_clk cycles of the descriptor's acceptance.
* Completion (26 + W core cycles from the end word of the frame that ends
  the second exchange, W words long). The end word is stored and its length
  entry pushed one p_clk cycle later (2.5 core cycles). The length FIFO's
  Gray pointer takes up to 4 core cycles to reach the core side, the
  crossing then reads the frame's W words to the parser at one a cycle
  behind 2 register stages, and the parser needs 2 cycles for its finish
  and event registers. The event is held and issued in the next cycle, and
  the 3 pipeline stages end in the registered merger event. The merger's
  input queue, its 3 stages and the completion queue's write, read and
  crossing register take 8 cycles, and the host side loads host_cpl_valid
  at the next hif_clk edge, up to 2 core cycles later. The sum is 24.5 + W,
  and one cycle is added for a synchronizer that resolves late. Each
  operation that goes ahead of the event in the port's pipeline (section
  5.2) takes its issue and write-back cycles, 2 in all.
* FCP_CMND request (6 core cycles from the allocation). The allocation
  writes the command queue, which is read in the next cycle and lands in
  the head register one cycle later. The sequencer pops it into its entry
  register at the next edge, issues the open into both port pipelines in
  the cycle after, and stage 2 registers the FCP_CMND request to both frame
  builders 3 cycles after that edge. The host side takes the second beat 3
  or 4 core cycles after the allocation, depending on where the allocation
  falls between two hif_clk edges, so the request follows it by 2 or 3 core
  cycles.
* Ring response (at most 6 ring_clk cycles from the request's last byte).
  The ring side raises its request one ring_clk cycle after the last byte.
  The core side sees it through a two-flop synchronizer within 3 core
  cycles, writes or reads the register over 2 cycles and acknowledges in
  the next, 6 core cycles (5.6 ns) in all, which is less than one ring_clk
  cycle. The acknowledge reaches the ring side through its two-flop
  synchronizer within 2 more cycles, the response starts in the next and
  its first byte leaves the output register one cycle later: 5 cycles, or
  6 when the synchronizer resolves a cycle late.


4 Clocking and reset
====================

4.1 Clocks
----------

The clocks below are named in the constraints as given, on input ports of the
same names.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 44

   * - Clock
     - Period
     - Frequency
     - Source and relation
   * - core_clk
     - 941.176 ps
     - 1.0625 GHz
     - chip PLL, 5 x 212.5 MHz FC reference
   * - hif_clk
     - 1,882.353 ps
     - 531.25 MHz
     - same PLL divided by 2, edge-aligned with core_clk, timed both ways
   * - p0_clk, p1_clk
     - 2,352.941 ps
     - 425 MHz
     - each port MAC, asynchronous to all other clocks
   * - ring_clk
     - 10 ns
     - 100 MHz
     - chip register ring, asynchronous

4.2 Reset synchronizers
-----------------------

Every reset input is active low and asynchronous at its pin. It reaches each
domain through mre_reset_sync, three flops that sample the reset level as
data. Assertion is sampled as well as release, because the kit's scan flops
have no asynchronous reset. This differs in the assertion only from the pattern of
Reset & CDC Design, section Essential Concepts (Reset Strategies). Inside a
domain every reset is synchronous. The top level has the eleven synchronizers
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 12 30

   * - Instance
     - Output
     - From pin
     - Clock
     - Resets
   * - u_rst_core
     - rst_core_n
     - core_rst_n
     - core_clk
     - all core_clk logic of every unit
   * - u_rst_hif
     - rst_hif_n
     - core_rst_n
     - hif_clk
     - all hif_clk logic (intake boundary, completion port)
   * - u_rst_core_p0, u_rst_core_p1
     - rst_core_p0_n, rst_core_p1_n
     - p0_rst_n, p1_rst_n
     - core_clk
     - that port's frame builder, receive parser, buffer read path and the
       core side of its two crossings
   * - u_rst_p0, u_rst_p1
     - rst_p0_n, rst_p1_n
     - p0_rst_n, p1_rst_n
     - p0_clk, p1_clk
     - port side of that port's crossings, with the streamer's open-frame
       state
   * - u_rst_p0_core, u_rst_p1_core
     - rst_p0_core_n, rst_p1_core_n
     - core_rst_n
     - p0_clk, p1_clk
     - port side of that port's crossings, except the open-frame state
   * - u_rst_ring
     - rst_ring_n
     - ring_rst_n
     - ring_clk
     - ring interface and ring side of the register handshake
   * - u_rst_ring_core
     - rst_ring_core_n
     - core_rst_n
     - ring_clk
     - ring side of the register handshake
   * - u_rst_core_ring
     - rst_core_ring_n
     - ring_rst_n
     - core_clk
     - core side of the register handshake

The top level forms four further resets, each the AND of two of these
active-low signals, and each asserted while either of the two is.

* rst_port_n of port 0 combines rst_core_n and rst_core_p0_n, and that of
  port 1 combines rst_core_n and rst_core_p1_n. A port's core-side logic is
  in reset when either the port or the core is.
* rst_p_all_n of port 0 combines rst_p0_n and rst_p0_core_n, and likewise
  for port 1.
* rst_ring_all_n combines rst_ring_n and rst_ring_core_n in ring_clk.
* rst_core_hs_n combines rst_core_n and rst_core_ring_n in core_clk.

Both ring_rst_n and core_rst_n thereby clear both sides of the register
handshake. The register values are reset by rst_core_n only.

A clock gate's enable is forced on while its domain is in reset (input
force_on of mre_clock_gate), so that synchronous resets see clock edges.

core_rst_n reaches the core side through u_rst_core in 3 core cycles and the
host side through u_rst_hif in 3 hif_clk cycles, so the core reset clears
core-side state a few cycles before the host side is reset. Every host-side
handshake that compares with core-side state is therefore also gated by
rst_core_n, the core side's synchronized reset. The gated handshakes are
listed below.

* the intake's take of a descriptor's first beat
* the intake's grant of a descriptor's second beat
* the intake's write data ready (host_wr_tready)
* the merger's load of a completion into the completion port
  (host_cpl_valid)

Without the gate, the host side would compare with state that the reset has
already cleared and could take a transfer while the logic behind it is in
reset. The intake's descriptor acknowledge, for example, clears to 0, so an
even-numbered descriptor that waits for buffer space would look granted, and
its second beat would be taken with the core side in reset. rst_core_n is a
core_clk register and hif_clk is synchronous to core_clk, so each gate is an
ordinary timed path.

4.3 Minimum reset lengths
-------------------------

A reset must stay asserted, with all clocks running, until it has passed the
slowest synchronizer that it drives and has cleared every handshake that it
must clear. The table below derives each minimum.

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - Reset
     - Slowest clock
     - Must clear
     - Minimum
   * - core_rst_n
     - ring_clk
     - 3 synchronizer cycles into ring_clk, then up to 6 ring_clk cycles for
       a started register access to finish its round trip, 9 cycles in
       all, rounded up with margin to 16
     - 16 ring_clk periods, 160 ns
   * - p0_rst_n, p1_rst_n
     - p0_clk, p1_clk
     - 3 synchronizer cycles into p_clk (the core_clk synchronizer is
       faster), the streamer's output register and the MAC handshake on it,
       with margin to 16
     - 16 p_clk periods, 37.7 ns
   * - ring_rst_n
     - ring_clk
     - 3 synchronizer cycles into ring_clk and up to 6 ring_clk cycles of a
       started register access, with margin to 16
     - 16 ring_clk periods, 160 ns

The port reset sweep of section 5.4 is not part of the minimum, because the
port stays held until the sweep has ended.

4.4 Release latencies
---------------------

After a reset pin rises, each domain leaves reset three of its own clock
cycles later. The engine adds the latencies in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Work after release
     - Latency
   * - core_rst_n
     - initialization of all contexts (STATUS bit 0 set), then wait for
       CTRL.ENABLE
     - at most 270 core cycles (254 ns) before ENABLE is honoured
   * - p0_rst_n, p1_rst_n
     - sweep of that port's 256 contexts, port held
     - 3 synchronizer cycles, 256 tags, one stall cycle for every three
       exchanges that end with PORT_RESET, and 5 pipeline cycles: at most 350
       core cycles (329 ns), then 3 p_clk cycles (7.1 ns) for the hold to
       leave the port side
   * - ring_rst_n
     - none
     - 3 ring_clk cycles (30 ns)

At the host ports the synchronizer's 3 hif_clk edges come first. The
intake then registers host_cmd_valid at the fourth edge and raises
host_cmd_ready at the fifth, or at the sixth when the synchronizer resolves
a cycle late, and a beat held on the port is taken at the next edge. The
first data beat needs an accepted descriptor, and the first completion a
command that has left the command queue, which waits for CTRL.ENABLE and the
end of the initialization. Each receive port's rx_ready needs the port open
again: the port hold ends one core cycle after the initialization, the port
side sees it through mre_sync within 2 p_clk cycles and registers rx_ready in
the next, at most 270 core cycles and 4 p_clk cycles (264 ns) after the pin.

When core_rst_n falls, rst_core_n falls at the third core_clk edge that
samples the pin low, or at the fourth, which is at most 2 hif_clk periods
after the pin. host_cmd_ready and host_wr_tready are set only while
rst_core_n is high, and each is a one-cycle register, so no beat is taken
after the third hif_clk edge that follows the pin, at most 3 hif_clk cycles
after it. host_cpl_valid is cleared by the host side's own reset, which
falls at the third or fourth hif_clk edge, at the next edge, at most 5
hif_clk cycles after the pin. A beat taken in that window is lost with the
core side's state, and a completion taken in it was already complete.


5 Exchange sequencer
====================

5.1 Context
-----------

Each port has 256 contexts, one per tag, held as 128 bits in its two context
macros. The fields below take 83 of those bits.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Field
     - Bits
     - Meaning
   * - state
     - 2
     - IDLE 0, OPEN 1, CLOSED 2
   * - generation
     - 8
     - incremented at each open, high byte of OX_ID
   * - command id
     - 16
     - returned in the completion
   * - base word position
     - 12
     - absolute buffer position of the command's first word
   * - length in words
     - 12
     - command length divided by 16
   * - next unrequested offset in words
     - 12
     - offset that the next XFER_RDY must name
   * - words sent
     - 12
     - words of ended bursts on this port
   * - bursts queued or active
     - 6
     - entries of this exchange in the pending-burst queue, one more while
       its burst runs
   * - age
     - 2
     - timeout age (section 5.6)
   * - released
     - 1
     - the port's release of the command has been reported

5.2 Read-modify-write pipeline
------------------------------

Each port has its own context pipeline, and the two are identical. The
pipeline has the three stages below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Action
   * - 0
     - one operation is chosen, and its context address is presented to both
       context macros of the port (read)
   * - 1
     - context data registered
   * - 2
     - new context computed and written back, outputs registered (merger
       event, release report, burst push, counter increments)

Stage 0 chooses by fixed priority, in this order: port sweep or
initialization, burst done from the frame builder, parser event, open of a new
exchange, and timeout visit.

The pipeline has an interlock and no bypass. An operation whose tag equals
that of an operation in stage 1 or 2 waits in stage 0 until that operation has
written its context back. Operations on different tags issue in every cycle,
and operations on one tag issue at most once in three cycles. Three further
rules govern entry to stage 0:

* An open enters both port pipelines in the same cycle, and waits until both
  can take it.
* A parser event that would push a burst enters only when the frame builder's
  pending-burst queue has room for it, counting every push in flight.
* An operation that can send an event to the merger enters only when the
  merger's rsp_ready for that port is high.

A context is never read while a newer value of it is still in the pipeline,
and no output is produced that its receiver cannot take.

5.3 Operations
--------------

The table below gives the context update and the outputs of each operation.
A counter written PP_STALE, PP_PROTO or PP_TIMEOUT is that of the operation's
port (P0\_ or P1\_). The release rule of section 6.3 is evaluated in every operation that changes
state, words sent or bursts.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Operation
     - Context update
     - Outputs
   * - open
     - generation plus 1, state OPEN, command fields set, offsets, words
       sent, bursts, age and released cleared
     - FCP_CMND request to the frame builder
   * - XFER_RDY accepted
     - next unrequested offset plus the burst's words, bursts plus 1, age 0
     - burst pushed to the pending-burst queue
   * - XFER_RDY refused
     - state CLOSED
     - PROTOCOL end to the merger, PP_PROTO count
   * - FCP_RSP
     - state CLOSED
     - end to the merger (good, TARGET or PROTOCOL)
   * - stale event
     - none
     - PP_STALE count
   * - burst done
     - words sent plus the burst's words, bursts minus 1, age 0
     - release report when the rule is met
   * - timeout visit
     - age plus 1, or state CLOSED when the age would pass 2
     - TIMEOUT end to the merger, PP_TIMEOUT count
   * - sweep
     - OPEN becomes CLOSED, bursts 0
     - PORT_RESET end to the merger, release report if not yet reported
   * - initialization
     - state IDLE, generation 0
     - none

The acceptance checks of XFER_RDY and FCP_RSP are specified in *maize_mre
interface*, section 3.9.

5.4 Port reset sweep
--------------------

A port reset resets that port's frame builder, receive parser, buffer read
path and both crossing sides. The pending bursts held in the frame builder are
lost with it. When the synchronized reset ends in core_clk, the sequencer
sweeps all 256 contexts of the port in tag order, one per cycle, at the
highest priority. Each OPEN exchange ends with PORT_RESET. Every context's
count of queued or active bursts becomes 0, and its release is reported if
that has not been done. Each affected command therefore still gets exactly one
completion, once its partner exchange on the other port has ended.

The port counts as held from the assertion of its reset until the sweep has
ended. While it is held, its receive ready is low, its transmit valid is low,
no command is popped from the command queue, and no exchange opens on either
port.

5.5 Core-reset initialization
-----------------------------

After core_rst_n is released, both port pipelines write every context to
state IDLE and generation 0, which takes at most 270 core cycles. Since
generations start again at 0, a late frame from an exchange opened before the
reset could match a new exchange. The engine therefore opens no exchange, and
both parsers drop every received frame, until the host sets CTRL.ENABLE
through the ring. Descriptors may be accepted into the command queue
meanwhile, and they wait there.

5.6 Timeout
-----------

The TIMEOUT register sets a tick period in units of 4,096 core cycles, and 0
disables the timeout. At each tick the sequencer visits every tag of each port
in free pipeline slots and adds 1 to the 2-bit age of each OPEN exchange. The
open, an accepted XFER_RDY and each burst done set the age to 0. An exchange
whose age would pass 2 ends with TIMEOUT at its third visit after its last
activity.

The visits of a tick come at the lowest priority of section 5.2, so a tag's
visit can come later in one tick than in another. Let D be the largest such
difference. The last activity can fall just before a late visit, which is
followed by two visits on time, and just after an early visit, which is
followed by three late ones, so an exchange fails between 2 tick periods
less D and 3 tick periods plus D after its last activity.

D follows from the cost of a visit round. Each operation writes its
context back in stage 2, and the context macros are single-port, so every
operation takes two cycles of the pipeline: a free pipeline visits two tags
in four cycles, tag t about 2t cycles after the tick, and a round of 256
visits takes 512 cycles. Each operation that goes ahead of a visit costs the
round two more cycles. The table below bounds those operations in a window
of W core cycles on one port. A sweep or an initialization is left out,
since it ends or clears every exchange of its port. The bounds take a
kept frame and a burst to be at least 5 port words (36 bytes and 16 payload
bytes, section 7.4 and *maize_mre interface*, section 3.6), one port word
per p_clk cycle (2.5 core cycles), and one descriptor per 8 hif_clk cycles
(section 3.5).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Operation ahead of a visit
     - Waiting at the start
     - Rate
   * - parser event
     - 6 (sequencer hold, parser, 4 frames in the crossing)
     - one per 12.5 core cycles
   * - burst done
     - 26 (130 words of the transmit crossing, *maize_mre interface*, section 3.11)
     - one per 12.5 core cycles
   * - open
     - 64 (command queue)
     - one per 16 core cycles
   * - other port's event or burst done, while an open waits for both
       pipelines
     - 32
     - one per 6.25 core cycles
   * - merger stall, one cycle per end that the port reports
     - 6
     - one per 12.5 core cycles

Two cycles for each of the first four rows and one for the last give at
most 262 + 0.845 W cycles taken from the visits. A round then lasts at most
W = 512 + 262 + 0.845 W, so W is at most 4,994 core cycles, and D = W - 512
is at most 4,482, which is stated as D = 4,500 core cycles (4.2 us). The
bound assumes every stream at its fastest at once. It holds
while a round fits in a tick period, that is, for TIMEOUT of 2 or more. With
TIMEOUT 1 a round can outlast the tick period, and a second tick during a
round is dropped (visit_again remembers one), so the failure can come later.

With the reset value 0x0400 the tick period is 4,194,304 core cycles (3.95
ms), and an exchange times out between 7.89 ms and 11.85 ms after its last
activity. A new TIMEOUT value is compared at the next wrap of the 4,096-cycle
prescaler, so it takes effect at the next multiple of 4,096 core cycles. The
ages are kept, so an open exchange can fail at any tick after the write, and
it fails at the latest 3 new tick periods plus D after it.

The timeout makes sure that a lost or corrupted XFER_RDY or FCP_RSP cannot
hold a tag and its buffer space for good. The engine sends no ABTS for a
failed exchange.

5.7 Status merge
----------------

The merger keeps the first end of a pair in the response store of its port,
indexed by tag, and writes one completion when the second arrives. A
completion is good only when both ends are good. Otherwise it carries the
first failing end to reach the merger, where port 0 counts first when both
arrive in one cycle. A rejected command reaches the merger as a single end on
its own path and completes at once. The completion queue has one entry per
tag and cannot overflow. Completions leave it in the order in which they were
written. The merger tells the intake when the host has taken a completion,
because a tag is free again only after that and after its buffer space has
been released.

A completion reports the status byte, sense key, ASC and ASCQ of its
reported end only when that end's code is TARGET. For every other code the
four fields are 0 (*maize_mre interface*, section 2.4), whichever port's end
is reported and in whichever order the two ends arrive. A good completion
carries code GOOD and zero fields.

The fields reach a completion through the four stages below.

1. The parser's end event carries the status byte of word 4 whatever the
   frame is, so an XFER_RDY event can carry any byte there. Its sense key,
   ASC and ASCQ follow the rule of section 7.4, which gives 0 on an
   XFER_RDY event and on a format error.
2. The sequencer builds its response record from 0. Only an FCP_RSP that
   closes a fresh exchange (closed_by_rsp) copies the four fields, with code
   PROTOCOL for a format error, TARGET for a response that is not good and
   GOOD otherwise. A refused XFER_RDY (PROTOCOL), a timeout (TIMEOUT) and a
   port reset (PORT_RESET) leave all four at 0.
3. The partner store keeps the first end of a command as written, 32 bits
   of good, code and the four fields.
4. The completion build reports the stored end when it is not good (the
   first leg), and otherwise the arriving end when that is not good (the
   second leg). A REJECTED completion, which the sequencer's reject record
   feeds, carries only its code.

The only end with a code other than TARGET and a non-zero field is therefore
the PROTOCOL end of an FCP_RSP with a format error, whose status byte is
whatever the target sent. Each leg of stage 4 passes the status byte only
when its own end's code is TARGET::

    first leg:  scsi_status = (first.code == TARGET) ? first.scsi_status : 0
    second leg: scsi_status = (arriving.code == TARGET) ? arriving.scsi_status : 0

The cut covers every code, both ports, since either leg takes either port's
end, and both orders, since the stored end and the arriving end each pass
one leg. The sense key, ASC and ASCQ need no cut, because stage 1 already
gives 0 for them on every end that is not TARGET.


5.8 Port activity
-----------------

STATUS bits 3 and 4 show whether a port can still build a frame with the
configured addresses (*maize_mre interface*, section 4.3). Each port's bit is
the OR of the terms below, all registers or decodes of registers in core_clk,
and the ring node reads it live into the access's read value.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Term
     - Unit
     - Signal
   * - port held
     - sequencer
     - port_hold
   * - exchange OPEN
     - sequencer
     - open_count of the port not 0
   * - open in the pipeline
     - sequencer
     - an open in stage 1 or 2 of the port's pipeline (open_busy)
   * - command not yet opened
     - sequencer
     - entry held, not issued and not a reject (entry_waiting), both ports
   * - frame builder busy
     - frame builder
     - its clock-gate enable (FCP_CMND request offered or held, burst
       present or open, burst end offered, frame state not IDLE, words in
       flight, transmit writes, buffer returns) or its reset
   * - queue holds an entry
     - frame builder
     - the queue's free count below PENDING_BURSTS

5.8.1 Open exchange count
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port pipeline keeps open_count, a 9-bit count of its contexts in state
OPEN (0 to 256). It is cleared by the core reset and updated at stage 2, at
the same clock edge as the context write that it follows.

* An open adds 1. The open writes the whole context and reads no low word,
  so its stage 2 data is not its context and is not tested. An open always
  finds its context not OPEN, because the intake gives a tag to a new
  command only after the host has taken the completion of the tag's last
  command, and that completion follows the end of both its exchanges.
* A close by FCP_RSP, a refused XFER_RDY or a timeout subtracts 1. Each of
  these requires the old state OPEN.
* A sweep operation whose old word is OPEN subtracts 1. The sweep writes at
  stage 0 and reads the old word in the same access, so the decrement is
  taken at stage 2 from that old word. It is exactly the case that sends a
  PORT_RESET end to the merger.

Initialization is not counted. It runs only after a core reset, which has
cleared the count, and it writes IDLE into every context, so after it the
count and the number of OPEN contexts are both 0. From then on every write
that takes a context into OPEN adds 1 and every write that takes one out
subtracts 1, so the count equals the number of OPEN contexts after every
edge. No other write changes a context's state from or to OPEN: a burst done,
an accepted XFER_RDY, a stale event and an aging visit keep the state, and
the tag interlock of section 5.2 makes every other stage 2 update start from
the current context. Each pipeline holds one operation in stage 2, so an increment
and a decrement never meet in one cycle. The count therefore stays between 0
and 256, and it can neither wrap nor go below 0.

5.8.2 Hand-over between terms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Work moves from one term to the next at one clock edge, with the old term
still true in the cycle before it and the new one true in the cycle after.

* A command entry is waiting until its open issues, when the open enters
  stage 1 and open_busy holds it. At the stage 2 edge the count rises and
  the port's FCP_CMND request is raised, which the frame builder's enable
  covers. The request is taken at the edge at which the builder's held
  request becomes full, and the held request clears at the edge at which the
  FCP_CMND header's last word is written.
* An accepted XFER_RDY is written at stage 2 while its exchange is OPEN and
  pushes the burst one edge later. The interlock lets a close of the same tag
  reach stage 2 no sooner than two edges after the push has been counted in
  the queue's free count, so the count covers the push.
* A burst leaves the queue at the edge at which the builder's open-burst flag
  is set, and the flag clears with the grant of its last read, when the
  burst's end is offered. The offer and the frame's words in flight are
  covered by the enable until the last word is written.

A port reset asserts the frame builder's reset at once, and the port's hold
follows one edge later and lasts until its sweep has ended. The reset term
covers that first cycle.

The terms and the two open counts take about 125 cells (estimate). Each port
takes 9 count flops, 36 cells of count next state, 9 of decode and 5 of queue
occupancy and OR, and 7 cells are shared by the waiting entry, the STATUS
decode and the two read bits.


6 Buffer allocation and release
===============================

6.1 Allocation
--------------

The buffer is a ring of 2,048 words of 16 bytes. A position in it is a 12-bit
absolute word position, 11 bits of address and one wrap bit. The bank of a
word is address bits 2 to 0, and its row is bits 10 to 3. Consecutive words
fall in consecutive banks. The intake allocates each accepted command
length / 16 words at the allocation head, in order and wrapping around, and
keeps them until the command is released. Tags are allocated in increasing
order modulo 256, and the tag at the allocation pointer must be free.

6.2 Presence test
-----------------

The intake exports host_wpos, the absolute position of the next word that it
will write. Every word before it in allocation order has been written. A frame
of words [S, E), with E exclusive, is wholly in the buffer when
(host_wpos - E) mod 4,096 is less than 2,048. Because at most 2,048 words
are allocated at once, the distance between host_wpos and any live position is
below 2,048, and the wrap bit separates a position that has been reached from
one that has not.

6.3 Release rule
----------------

A port's share of a command is released when both conditions below hold. The
sequencer reports each release (port and tag) once.

* Every word of the command has been sent on the port, or its exchange has
  ended.
* No burst of the command is queued or active on that port.

The intake frees a command's words, in allocation order, when both ports have
released it and all of its host data has been written. An exchange can end
early (by FCP_RSP, PROTOCOL, TIMEOUT or PORT_RESET) while bursts of it are
still queued, and those bursts still read the buffer. It can also end before
the host has streamed all of its data, and the stream still writes into the
command's words. Either case would corrupt another command's data if the
words were freed on the exchange end alone.


7 Frame builder, port crossings and parser
==========================================

7.1 Pending-burst queue
-----------------------

Each frame builder holds a pending-burst queue of PENDING_BURSTS entries in
flops (8 to 24, planned 16). An accepted XFER_RDY pushes one entry, with the
fields below.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Field
     - Bits
     - Meaning
   * - tag
     - 8
     - exchange tag
   * - generation
     - 8
     - exchange generation, for OX_ID
   * - RX_ID
     - 16
     - from the XFER_RDY
   * - start position
     - 12
     - absolute position of the burst's first word (base + DATA_RO / 16)
   * - relative offset
     - 16
     - DATA_RO in bytes
   * - words
     - 12
     - burst length in buffer words

An entry takes 72 bits. The frame builder starts the oldest entry whose first
frame is wholly in the buffer and sends that burst to its end, in frames of at
most 2,048 payload bytes (128 buffer words). Each frame starts only when its
whole payload is in the buffer. At most one burst, and with it one data sequence,
is open per port. At the end of each burst the frame builder reports
the burst's tag and word count to the sequencer. The queue depth sets how
many bursts a port holds ahead of its data, not the throughput.

The frame builder takes the next entry from the queue once it has read the
last buffer word of the running burst and reported it (the pop of
mre_framer needs no open burst and no report waiting). A held FCP_CMND
request goes first whenever the frame builder is between frames, so FCP_CMND
frames that wait then, or come later, still go before the chosen burst's
first frame. The running burst's last words can still be in the transmit
crossing, up to 130 of them (*maize_mre interface*, section 3.11), when
the choice is made.

When the queue is full, the next XFER_RDY event waits in the sequencer's
event hold at the entry of its pipeline, and the port's receive path backs
up behind it until a burst ends. The parser then takes the next frame that
it keeps into its event register, together with every frame that it drops
before that one, and stops. Behind the parser, the receive crossing holds
the frame whose length entry it has taken, with its first two words in its
fetch and output registers, and up to three whole frames in its length FIFO,
since the port side lowers rx_ready when three entries are waiting. Its
store of 128 words lowers rx_ready at 127 words as well. The receive path
thus takes every frame up to the next kept one and four more, when the
four hold at most 127 words together, and then rx_ready stays low until the
XFER_RDY enters the pipeline.

7.2 Sequences
-------------

Each port has one 8-bit SEQ_ID counter, which steps for each new sequence
(each FCP_CMND and each burst). A burst's frames all carry the value taken
when the burst started. FCP_CMND frames may go between the frames of a burst.
While one burst is open at most 255 FCP_CMND frames can be sent, because
FCP_CMND frames leave in tag order, tags are allocated in increasing order
modulo 256, and the burst's own tag stays in use. An FCP_CMND sent during a
burst therefore never carries the burst's SEQ_ID.

7.3 Port crossings
------------------

The transmit crossing takes frame words from the frame builder into its
two-clock regfile (written on core_clk, read on p_clk) and a frame length into
a 4-entry flop FIFO at the start of each frame. The streamer on the port side
reads the length, then the words, and drives the transmit port. A started frame does
not run dry, because the core side supplies words faster than the port takes
them (section 8.1).

The receive crossing stores at most 64 words of a frame (RX_MAX_WORDS). A
longer frame is still taken from the MAC to its end word and is passed on
marked dropped. It cannot block the port. At the end word the receiver
writes a length entry (words, half, dropped) into its 4-entry flop FIFO, and
the core side presents the frame to the parser as a stream.

The streamer's open-frame state is reset by its own port reset only. When
core_rst_n cuts a frame, the streamer closes it with one end word flagged
abort, held until the MAC takes it, and keeps valid low from then until the
reset ends.

7.4 Receive parser
------------------

Each receive parser takes the frames of its port's receive crossing,
classifies them, extracts the fields of XFER_RDY and FCP_RSP and checks
their format (*maize_mre interface*, sections 3.6 to 3.9). The two parsers
are identical.

The sense key is taken when FCP_SNS_LEN_VALID is set and FCP_SNS_LEN is at
least 3, and ASC and ASCQ when FCP_SNS_LEN_VALID is set and FCP_SNS_LEN is at
least 14 (*maize_mre interface*, section 3.8). A target that returns
fixed-format sense data with an additional sense length of 0 sends 8 sense
bytes, so its sense key is reported. A response with a format error reports
all three as 0.

When word 5 (FCP_SNS_LEN and FCP_RSP_LEN) is taken, the parser loads two
registers::

    sense_taken <= sns_len_valid & (sns_len >= 14)
    key_taken   <= sns_len_valid & (sns_len >= 3)

At the end of the frame the event's sense key is loaded under key_valid, and
its ASC and ASCQ under sense_valid, each 0 otherwise::

    key_valid   = rctl_rsp & key_taken & !format_error
    sense_valid = rctl_rsp & sense_taken & !format_error

The byte that the sense key is read from does not depend on FCP_SNS_LEN. It
is captured in word 6 or 7, and a frame too short to hold it has a format
error. The rule gives the cases in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Response
     - Sense key
     - ASC, ASCQ
     - End
   * - FCP_SNS_LEN_VALID clear, sense bytes present
     - 0
     - 0
     - as its status
   * - FCP_SNS_LEN 0, 1 or 2, sense bytes present beyond it
     - 0
     - 0
     - as its status
   * - FCP_SNS_LEN 3, 8 or 13
     - taken
     - 0
     - as its status
   * - FCP_SNS_LEN 14 or more
     - taken
     - taken
     - as its status
   * - each of the above with FCP_RSP_LEN_VALID and R of 0, 4 and 8
     - as above, from the moved word
     - as above
     - as its status
   * - payload shorter than 24 + R + S, key byte present and not 0
     - 0
     - 0
     - PROTOCOL
   * - good response
     - 0
     - 0
     - good


8 Throughput
============

8.1 Rates
---------

Each port sends one 64-bit word per port-clock cycle, and both ports send at
once. A full FCP_DATA frame has 24 header bytes and 2,048 payload bytes, 259
words, which take 259 port cycles (609.4 ns). A port at 425 MHz consumes
425 / 1,062.5 = 0.4 port words per core cycle. The round robin of each bank
grants every requester at least one access of 128 bits in three cycles, which
is 0.67 port words per core cycle. A started frame is thus never starved. The
host stream brings 16 bytes per hif_clk cycle (8.5 GB/s), against the
3.4 GB/s that one copy needs for both ports.

8.2 Range of full rate
----------------------

A command is admitted only when its whole length is free in the buffer, and
its first XFER_RDY can come only after its FCP_CMND has gone out. If only one
command fits in the buffer, the next one is admitted only after the current
one has been sent on both ports. Each port then idles for the FCP_CMND, the
target's turnaround and the XFER_RDY. Full rate therefore needs the next
command admitted while the current one is being sent, that is, two commands
in the 32 KB buffer at once, each of at most 16 KB.

The target turnaround that full rate allows follows from a stream of 16 KB
commands A, B and C. The space of A is freed when the later port has sent the
last frame of A. From then on each port has the 8 frames of B to send,
8 x 259 = 2,072 port cycles. Within that time C must be admitted, its FCP_CMND
sent, the target must answer, and the XFER_RDY must reach the pending-burst
queue. The FCP_CMND waits for at most one frame in progress (259 cycles) and
takes 7 words. The XFER_RDY takes 5 words. Admission, the two crossings, the
parser and the sequencer add about 20 port cycles (estimate). That leaves
2,072 - 259 - 7 - 5 - 20 = 1,781, about 1,800 port cycles (4.2 µs) for the
target's turnaround. The host writes the first 2 KB of C in 128 hif_clk cycles
(102 port cycles) during the same window. A port that lags the other shortens
its window by the lag.

Commands larger than 16 KB, or targets that serve the newest command first,
run slower, because space is freed in allocation order. They still complete
without deadlock. The range is stated for the host in *maize_mre interface*,
section 2.6.

8.3 Throughput figure
---------------------

The testbench reports the figure as ``FIGURE frame_cycles N``. For each pair of
consecutive full-size FCP_DATA frames on one port in the sustained workload,
it takes the interval from start to start in port-clock cycles, less the
words of any other frames (FCP_CMND) sent between them. N is the largest such
value over both ports. The bench MAC holds ready high, the targets keep their
XFER_RDYs ahead of the data, and commands are 8 KB, so that the figure
measures the engine. The locked goal bench_frame_cycles is at most 259. The
run fails if fewer than 32 such pairs were seen on either port.


9 Size
======

Area scales mainly with the pending-burst queues, set by the parameter
PENDING_BURSTS (8 to 24 accepted, 16 planned). The planning estimate below
totals 50,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Estimated cells
   * - Pending-burst queues, two of 16
     - 13,000
   * - Data buffer crossbar and arbitration
     - 6,000
   * - Frame builders, two
     - 8,000
   * - Exchange sequencer
     - 6,000
   * - Receive parsers, two
     - 5,000
   * - Host intake
     - 3,500
   * - Status merger
     - 3,000
   * - Port crossings, four
     - 2,500
   * - Register ring and registers
     - 2,500
   * - Synchronizers, clock gates, scan lock-ups
     - 500
   * - Total
     - 50,000

An entry of 72 flops with its presence compare and its share of the
oldest-first select costs about 400 cells (13,000 / 32). The accepted range of
PENDING_BURSTS moves the total by about 6,500 cells either way.
After the first synthesis the parameter is set, within its range, to come
nearest 50,000 cells, and the count and the chosen value are recorded at each
synthesis.


10 Floorplan
============

10.1 Outline
------------

The outline is a rectangle at 1.2 to 1, with west and east as the long edges,
on the site grid of 0.054 by 0.27 um. Starting utilization is 54%, counted as
the standard cells of the scan-inserted netlist, taps and macros over the core
area, on the floorplan before any spare is placed. The plan's estimate of
8,000 um\ :sup:`2` of cells gave a core of about 50,000 um\ :sup:`2`. The
first floorplan of the scan-inserted netlist measured 9,249 um\ :sup:`2` of
standard cells, 236 um\ :sup:`2` of taps and 18,831 um\ :sup:`2` of macros
(run 1), so the core needs 28,316 / 0.54 = 52,437 um\ :sup:`2`.

The outline is fixed at RTL freeze with the sizes in the table below. The
core is rounded up to the site grid, 3,869 sites by 930 rows, and the die
adds 1.08 um on every side. The die area is a goal of the sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um\ :sup:`2`)
   * - Core
     - 208.926
     - 251.1
     - 52,461
   * - Die
     - 211.086
     - 253.26
     - 53,460

The floorplan of the netlist as built holds 9,270.5
um\ :sup:`2` of standard cells, 236.5 um\ :sup:`2` of taps
and 18,831 um\ :sup:`2` of macros, 28,338 um\ :sup:`2` in all, so it starts
at 28,338 / 52,461 = 54.0%. The floorplan check and the utilization
measurement hold the start to 54% within 0.5 points, and the floorplan check
fails a die other than the one in the table.

RTL freeze is declared at commit c45a8b6, the last change for idle power.
From then on an RTL change needs a reason from a report, a review finding or
a failing test, and the runs table names it.

10.2 Macro bands
----------------

Data flows from west to east, and the floorplan follows it. Every macro of
the bands is flush with a core edge or back to back with another macro, with
a 1 um gap, and every macro keeps a 1 um halo. Every pin edge faces a channel
of at least 14 um (18 um between two banks), and no row beside a macro is
narrower than 14 um. Flipped (FN) macros have their pins on the east edge,
unflipped ones on the west. The two macro bands are 84 um tall, and
flow/bands.tcl places them from the core width. They hold the macros listed
below from west to east.

.. list-table::
   :header-rows: 1
   :widths: 14 44 28 14

   * - Band
     - West to east
     - Sum without the free strip (um)
     - Free strip (um)
   * - North, flush with the north edge
     - command queue FN, channel 14, bank 0 FN, channel 18, bank 1, bank 2
       FN, channel 18, bank 3, port 0 contexts FN stacked, channel 14, free
       strip
     - 33.25 + 14 + 103.88 + 1 + 16.72 + 14 = 182.85
     - 26.08
   * - South, flush with the south edge
     - response stores FN stacked, channel 14, completion queue, banks 4 FN
       to 7 as in the north, port 1 contexts FN stacked, channel 14, free
       strip
     - 16.72 + 14 + 16.72 + 1 + 103.88 + 1 + 16.72 + 14 = 184.04
     - 24.89

The four banks of a band take 4 x 16.72 + 2 x 18 + 1 = 103.88 um. Both bands
fit while the core is at least 184.04 um wide, which leaves 24.89 um to spare
at the south against the core width of 208.926 um. The floorplan script
asserts that each band sum fits the core width. The east strips, a 14 um
channel and the free strip, are 40.08 um wide in the north band and 38.89 um
in the south. Each bank channel holds the read-data registers of its pair of
banks, and soft blockages 6 um deep cover the channel mouths.

Each macro is moved off its edge by less than one M4 pitch (0.048 um), so
that its pins lie on M4 tracks. Stacked memories keep 0.192 um apart, since
a wire at the lowest pin of the upper one would break M4 spacing against the
top of the lower one.

10.3 Centre band and regfiles
-----------------------------

The centre band between the macro bands is 251.1 - 2 x 84 = 83.1 um tall.
It holds the intake at the west, the arbitration, write-data distribution
and read select in the middle, and the sequencer, frame builders and parsers
at the east. The merger sits above the completion queue in the south band,
and the ring interface in the south-east corner.

Each port's two regfiles stand at the east end of its own half of the band,
port 0's in the upper half and port 1's in the lower, all with their pins on
the west face. A half is 41.55 um tall. It holds a regfile's 33.6 um with
1.192 um to the macro band, which leaves about 6.7 um to the middle of the
band. In each pair the transmit store stands to the west and the receive
store to the east, with the receive store's 14 um pin channel between them.
The port-clock logic lies in that channel and in the 20 um between the
receive store and the east edge of the core. The positions are listed below
from north to south.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Regfile
     - Pins
     - x (um)
     - y (um)
     - East of it
   * - port 0 transmit store
     - west
     - 159.286
     - 133.344
     - pin channel, 14 um
   * - port 0 receive store
     - west
     - 181.646
     - 133.344
     - 20 um to the east edge
   * - port 1 transmit store
     - west
     - 159.286
     - 86.304
     - pin channel, 14 um
   * - port 1 receive store
     - west
     - 181.646
     - 86.304
     - 20 um to the east edge

The two pairs stand 13.44 um apart across the middle of the band. They lie
east of every bank channel, whose mouths end at x = 136.68 um at the
farthest, so no regfile stands in front of a mouth. The floorplan check
holds each port's pair in its own half of the band with its pins west,
every pin channel at 14 um or more, and every centre-band macro 10 um clear
of each bank channel mouth.

The area free of macros is 52,461 - 18,831 = 33,630 um\ :sup:`2`. The cells
and taps of the floorplan fill 9,507 um\ :sup:`2` of it, 28%, and the
placement density is 0.45.

The band's height holds 5,337 horizontal tracks (M2, M4 and M6 at 0.036,
0.048 and 0.064 um pitch over 83.1 um) for the east-west traffic through
it: the write data to the banks, the read data to the frame builders and the
parser outputs to the merger. The global route leaves
5 gcell edges over their adjusted capacity in its first pass and 5 in its
last, every one with free tracks, and detailed routing ends with no
violation.

10.4 Pins
---------

Every port has a fixed edge and a fixed place in the pin order, and
flow/pins.tcl sets the ends of each stretch from the bands, 2 um clear of
the core corners and of the macros behind its edge. The pins of each edge
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 26 30 8 16 12

   * - Edge
     - Span
     - Ports
     - Pins
     - Pitch (um)
     - Layer
   * - West
     - 116.30 um between the south-west stack and the command queue
     - host_cmd\_, host_wr\_, host_cpl\_, core_clk, hif_clk, core_rst_n
     - 330
     - 0.352, 7.3 M4 tracks
     - M4
   * - East
     - 122.55 um in each half, port 0 in the upper half, port 1 in the lower
     - p0_tx\_, p0_rx\_, p0_clk, p0_rst_n, p1_tx\_, p1_rx\_, p1_clk,
       p1_rst_n
     - 142 each
     - 0.863, 18.0 M4 tracks
     - M4
   * - South
     - 34.89 um east of the port 1 contexts
     - ring_in\_, ring_out\_, scan\_, ring_clk, ring_rst_n
     - 53
     - 0.658, 13.7 M5 tracks
     - M5
   * - North
     - none
     - none
     - 0
     -
     -

A pin of the kit's minimum width on M4 or M5 needs one track and its spacing,
so every span keeps at least four free tracks between neighbouring pins.

10.5 Power grid and feed points
-------------------------------

The grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8
and M9, with the widths and pitches in the table below. The pitch is that of
one rail's straps, and each VDD strap has a VSS strap beside it. The M9
straps are the block's supply pins, and the M5 straps that cross a macro
strap its M4 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - standard-cell rails on the row edges
   * - M5
     - 0.120
     - 5.4
     - straps
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 21.6
     - straps under the M9 straps, carrying the stacks from M6 to the mesh
   * - M8
     - 1.6
     - 21.6
     - mesh, horizontal
   * - M9
     - 1.6
     - 21.6
     - mesh, vertical, VDD at x = 6.28 + 21.6i um and VSS at x = 3.08 +
       21.6i um

A stack straight from M6 to M9 would leave M7 shapes as wide as the M9
strap, over M7's width limit of 0.64 um, so the stacks pass through M7 straps
of their own.

The feed points stand for the chip's bump array, whose origin lies on the
die's lower-left corner. Each rail's bumps lie on a 50 um grid, VDD at
25 + 50i um and VSS at 50 + 50i um in both directions from the origin. A
bump whose 16 um pad lies wholly on the die feeds three points 6 um apart
along the nearest M9 strap of its rail (bump y - 6, y and y + 6).

VDD has 20 bumps, at x = 25 to 175 um and y = 25 to 225 um, and feeds the
straps at x = 27.88, 71.08, 114.28 and 179.08 um. VSS has 16 bumps, at x and
y = 50 to 200 um, and feeds the straps at x = 46.28, 89.48, 154.28 and
197.48 um. The VSS row at y = 250 um has its centres on the die, which is
253.26 um tall, but its pads reach 258 um and feed no point. The table holds
60 VDD and 48 VSS points, 108 in all. The chip must place its bump array
with this origin, or repeat the block's drop analysis with its own feed
points. scripts/feed_points.py writes the table,
signoff/maize_mre.feed_points.toml, from the floorplan
(``make feed-points``), and ``make check-feed-points`` compares it with the
floorplan.

On the same grid and feed points, the routed layout of an earlier netlist in
this outline dropped 2.78% on VDD and 2.60% on VSS (run 27), against the 3%
limit of section 11.3. This layout drops 2.74% on VDD and
2.58% on VSS.

10.6 Clock trees
----------------

The trees are built as section 11.1 says. core_clk reaches registers across
the whole core, and its insertion delay was 300 ps in the routed layout of
an earlier netlist in this outline (run 27). The port clocks have short
spans at the east end. Each port's clock reaches its regfiles' pins at
x = 159.3 and 181.6 um and its port registers out to the east edge of the
core at 210.0 um, a span of 50.7 um, and the ring interface sits in the
south-east corner. The worst skew of run 27, 66.8 ps, left 13.2 ps to the
80 ps limit. The bank gates stand at their banks in the bands and the port
gates at the east end.

The routed skew and insertion delay of each domain at SS are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Skew (ps)
     - Insertion delay (ps)
   * - core_clk
     - 77.7
     - 303.9
   * - hif_clk
     - 22.8
     - 273.7
   * - p0_clk
     - 39.7
     - 285.2
   * - p1_clk
     - 46.3
     - 283.4
   * - ring_clk
     - 24.6
     - 284.9

Hold buffers take 3.97% of the standard-cell area at FF,
against the budget of 10% (section 11.2). The routed layout of run 27 took
3.86%.


11 Clocks, power and test
=========================

11.1 Clock trees and gating
---------------------------

Each clock has its own tree, with at most 350 ps of insertion delay and 80 ps
of skew in each domain. core_clk and hif_clk are balanced to the same
insertion delay, because their paths are timed both ways. Clock gates sit at
the root of each data bank (its SRAM clock and bank registers), of each port's
datapath in both of its clocks, and of each pending-burst queue. The
registers of every other unit are gated by their own activity as well, since
the sequencer, intake, merger and arbitration hold about 30% of the cells. At
idle (links up, no exchange open, all clocks running) only synchronizers,
wake-up logic, the ring interface and the clock trunks toggle, and idle
standard-cell power must stay within 15% of the sustained-workload power.
Gated and free-running branches are balanced, and SRAM clock pins hang on the
register tree.

Every clock gate is closed at idle. The gates are listed below by unit, with
the conditions that hold their enables low. The state holds while no
descriptor, write beat, register access or received frame is offered, and
outside the visit round of 256 tags that each timeout tick starts (every
TIMEOUT x 4,096 core cycles), which opens the sequencer's two port gates for
that round. What toggles at idle is the clock trunks, the synchronizers, the
ring interface on ring_clk, the timeout tick counter, and the registers on
free-running clocks that capture host_cmd_valid, host_wr_tvalid and each
rx_valid, so that an offered transfer opens its gate.

.. list-table::
   :header-rows: 1
   :widths: 34 7 14 45

   * - Gates
     - Count
     - Clock
     - Closed at idle because
   * - intake host side (u_gate_hif)
     - 1
     - hif_clk
     - no descriptor or write beat offered, descriptor state idle, no ready
       raised
   * - intake core side (u_gate_core)
     - 1
     - core_clk
     - no descriptor pending, no write data buffered, no queue read, release
       walk idle, no grant due
   * - intake tag table (u_gate_table)
     - 1
     - core_clk
     - no allocation, free, release or completion taken
   * - intake word-count rows (g_words[0..255].u_gate_row)
     - 256
     - table gate
     - no allocation of the row's tag, and the row's clock is the closed
       table gate's output
   * - buffer banks (g_bank[0..7].u_gate)
     - 8
     - core_clk
     - no request for the bank and no read in flight
   * - buffer read returns (g_port[0..1].u_gate)
     - 2
     - core_clk
     - no read request, grant or return in flight
   * - sequencer control and command entry (u_gate_control, u_gate_entry)
     - 2
     - core_clk
     - no command popped or held, initialization ended
   * - sequencer port pipelines (u_gate_port0, u_gate_port1)
     - 2
     - core_clk
     - no event, burst end, open, output, sweep or visit round
   * - sequencer event registers (u_port0, u_port1 u_gate_event)
     - 2
     - core_clk
     - no event taken
   * - frame builders (u_framer0, u_framer1 u_gate)
     - 2
     - core_clk
     - no FCP_CMND, burst, frame or buffer read in progress
   * - pending-burst queues (u_queue.u_gate)
     - 2
     - core_clk
     - no push or pop, and no entry waits for host data
   * - receive parsers (u_parser0, u_parser1 u_gate)
     - 2
     - core_clk
     - no received word, event or drop
   * - transmit crossings, core side (u_core_gate)
     - 2
     - core_clk
     - store and length FIFO empty, free count 128, open flag settled
   * - transmit crossings, port side (u_port_gate)
     - 2
     - p0_clk, p1_clk
     - no length entry, no word fetched or on the port, no frame open, no
       cut pending
   * - receive crossings, port side (u_port_gate)
     - 2
     - p0_clk, p1_clk
     - no rx_valid seen and rx_ready low
   * - receive crossings, core side (u_core_gate)
     - 2
     - core_clk
     - no length entry or word in flight, open flag settled
   * - status merger (u_gate_hif, u_gate_core, u_gate_table)
     - 3
     - hif_clk, core_clk
     - no exchange end, reject or completion in flight, completion queue
       empty
   * - ring registers (u_register_gate)
     - 1
     - core_clk
     - no register access in progress
   * - ring counters (u_counter_gate)
     - 1
     - core_clk
     - no counter event

The idle gate check of section 13 confirms the table in simulation. In the
idle window of test=workload it counts no edge at any of the 294 gate outputs,
on the RTL and on the synthesized and final netlists.

The trees are built of LVT BUFx12f, which leaks about a sixth of its SLVT
twin at SS for about 17% more delay. The intake's 256 word-count row gates
hang below its table gate, so that they are still at idle. Every root is
balanced to the midpoint of core_clk's register span with delay cells at
the root, first on placement estimates after the tree is built, and again
on extracted wires after detailed routing, where a late root loses delay
cells before an early one gains any.

11.2 Hold budget
----------------

Hold buffers must stay within 10% of standard-cell area at the fast corner,
about 800 um\ :sup:`2` at the estimated 8,000 um\ :sup:`2`, without costing
setup at the slow corner. The typical-only SRAM views hold each of the 2,462
macro input pins to 50 ps. Padding each of them by about 85 ps at the fast
corner behind gated bank branches would take about 750 um\ :sup:`2`. The budget is
therefore split before the first tree as shown below (estimates).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Category
     - Share
     - Area (um\ :sup:`2`)
   * - SRAM inputs
     - 45%
     - 360
   * - Paths between hif_clk and core_clk
     - 15%
     - 120
   * - Scan hops and lock-up latches
     - 15%
     - 120
   * - All other paths
     - 25%
     - 200

The 128-bit write data is padded once on its trunk, before it fans out to the
eight banks, and each bank's gated branch is balanced to within 20 ps of the
registers that drive its pins. The split is measured by category at the first
clock-tree run.

11.3 Power
----------

Power, the idle ratio and the static drop are judged at SS, 0.63 V, 100 C.
Leakage there is about ten times that at TT (an LVT inverter leaks 4.8 nW at SS
against 0.5 nW at TT), and leakage makes up a large part of idle power. Cells are
RVT wherever slack allows, LVT on the clock trees and faster paths, and SLVT
on critical paths, up to 35% of cells. After routing, every SLVT cell whose
pins all keep 60 ps of setup slack and their hold slack is swapped for its
LVT twin, which has the same footprint.

The grid uses the layers in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Use
   * - M1, M2
     - standard-cell rails
   * - M4
     - SRAM supply pins, strapped on M5
   * - M5, M6, M7
     - power straps
   * - M8, M9
     - power mesh, power only
   * - M1 to M7
     - signals

The static drop is judged with the locked SRAM power figures, listed in
*maize_mre integration notes*, section 5, at the feed points of section 10.5,
which stand for the chip's bump array. It stays within 3% on each rail,
18.9 mV at 0.63 V.

11.4 Scan
---------

Scan flops replace every register after the floorplan. Sixteen chains are
stitched in placement order and cross clock domains, with a lock-up latch at
each change of clock tree. No chain ends on the first stage of a
synchronizer. In the shift mode the test clock of 10 ns drives every root, and
scan_en reaches the scan enable of every clock gate so that gated branches
shift. scan_out is tied low in the RTL until the chains are stitched.

The idle ratio, hold-buffer share, SLVT share, per-domain skew and insertion
delay, utilization and scan flush are measured by the project's own scripts.


12 Protocol model results
=========================

This section describes the two Murphi models of the exchange protocol, the
message model (model/mre_exchange.m) and the context pipeline model
(model/mre_pipeline.m), which are run by ``make model``. Their intended scope
is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Model
     - Scope
   * - message model
     - messages between the engine and two targets, including stale,
       duplicate and late frames, two exchanges interleaved on one port, and
       a port reset
   * - context pipeline model
     - the read-modify-write pipeline of section 5.2 cycle by cycle with its
       tables, the port reset sweep and the merge, with only the stalls
       stated in this document and no bypass

12.1 Findings
-------------

Both models pass at every size that ``make model`` runs. Their notes
(model/README.rst) list the sizes, state counts, times, counterexamples,
the decisions they fixed, and a bench case for each.

The pipeline model found one fault of the pipeline as first written: the
context macros of a port are single-port, so stage 0 cannot read while stage
2 writes back. Stage 0 therefore selects no operation while stage 2 holds
one, and a port takes at most two operations in four cycles. The RTL has
this stall. Its port reset sweep writes each context in stage 0 and takes
the old word from the same access, so the sweep still visits one tag per
cycle, and the release latency of section 5.4 stands. The model sweeps by
ordinary read-modify-write and is the slower, conservative case. The
merger's room for three is exactly enough with the stall.

The message model confirmed that the CTRL.ENABLE rule after a core reset is
needed: without it a late good FCP_RSP from before the reset completes a new
command as good. The core_reset bench run covers that case. The context_stall run covers the case derived from the pipeline fault.
With TIMEOUT at 1 it delivers FCP_RSPs back to back on port 0 while a round
of timeout visits runs and new commands open exchanges across it. It then
resets port 0 just after a tick with 200 exchanges open, while port 1
delivers 200 FCP_RSPs back to back and the visits continue through the
reset and the sweep. Every command completes once with its own status, and
the port takes its first frame within the release latency of *maize_mre
interface*, section 5.4. One port cannot deliver FCP_RSPs two core cycles
apart, since a frame takes at least 6 port cycles (about 15 core cycles),
so the run delivers them back to back instead.

The models leave out frame splitting, the port crossings' latency, the
register ring, and runs that combine port and core resets or hold more than
two commands.


13 Verification plan
====================

The self-checking top-level testbench selects its run with plusargs. Its
sources are tb/ and model/ with four patches, applied in this order in the
bench copy that ``make src`` writes: eco/bench.patch (STATUS bits 3 and 4 and
the port activity monitor), eco/eco3/bench.patch (the sense cases),
eco/eco4/bench.patch (the status cases and the ID) and
tb/core_reset_intake.patch (the descriptor hold). The files of tb/ and model/
and the first two patches are kept equal to their locked copies, so every
later addition to the bench is a patch. The sign-off bench takes the twelve
runs below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Checks
   * - test=workload
     - sustained workload of 8 KB commands, ``FIGURE frame_cycles`` against
       the goal, activity for power, and an idle window of 4 us
   * - test=random,seed=1
     - random traffic, XFER_RDY and FCP_RSP out of order, failing statuses
   * - test=random,seed=2
     - as seed 1 with another seed
   * - test=errors
     - rejected lengths and their data discarded, bad and repeated XFER_RDY,
       stale, duplicate and late FCP_RSP after tag reuse, oversize and
       errored received frames, early FCP_RSP, then the sense cases and the
       status cases
   * - test=timeout
     - a dropped XFER_RDY and a dropped FCP_RSP end in TIMEOUT completions,
       and traffic continues. Both exchanges of one command time out in one
       cycle and are reported on port 0
   * - test=port_reset
     - port reset in mid-frame with pending bursts, the sweep, and an access
       in the first cycle after release
   * - test=core_reset
     - core reset at each word of a frame with transmit ready high and low,
       the abort end word, the ENABLE gate, a late FCP_RSP after core reset
       dropped, then the descriptor hold
   * - test=ring_reset
     - ring and core resets in each cycle of a register access, with no
       register changed
   * - test=reset_min
     - each reset at its minimum length, alone and together, from a random
       start and in each cycle of a transfer between clocks, with commands
       open at each reset
   * - test=large
     - 32 KB commands with newest-first service, no deadlock, rate printed.
       Each MAC stops once 131 and once 130 words before the end of a
       command, and the next command's descriptor is taken only at 130
       (*maize_mre interface*, section 3.11)
   * - test=interleave
     - XFER_RDYs out of order across two exchanges on one port, one open
       data sequence, distinct SEQ_IDs
   * - test=context_stall
     - timeout visits, opens and back-to-back FCP_RSPs on one port, then a
       port reset with 200 exchanges open, the sweep beside a visit round,
       and an access on each side in the first cycle after release

Three groups of cases run inside these runs, because the sign-off bench takes
at most twelve runs. Each group also runs alone with its own plusarg, as the
table below shows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cases
     - Inside
     - Alone
   * - sense cases
     - test=errors
     - ``+test=sense``
   * - status cases
     - test=errors
     - ``+test=protocol_status``
   * - descriptor hold
     - test=core_reset
     - ``+test=core_reset_intake``

The sense cases run each case of section 7.4 on both ports. A case tells a
threshold apart only when the byte that it must not take is present and
not 0. The cases that must report key 0 therefore carry at least 8 sense bytes
beyond the announced ones, with a non-zero key in sense byte 2 (a payload
longer than 24 + R + S is legal), and the case with FCP_SNS_LEN_VALID clear
has an FCP_SNS_LEN field of 3 or more. The cases of FCP_SNS_LEN 3 to 13 carry
sense bytes 12 and 13 with non-zero values, so that ASC and ASCQ taken at the
key's threshold would show. Their format-error responses carry SCSI status 0.

The status cases hold the rule of section 5.7 with the cases below.

* A format-error FCP_RSP with a non-zero status on each port, arriving first
  and arriving second, with the other port good, and with the other port
  failing TARGET in both orders, so that the first failing end is reported
  either way.
* Status values 0x02, 0x5A and 0xA5, which between them set every bit of the
  byte, and 0xFF.
* The same values in TARGET responses, reported unchanged.
* A refused XFER_RDY, a timeout and a port reset, each with 0 in all four
  fields, each before and after the other port's end.

Each status case checks the whole completion word, and that the reference
model's windows for the two ends do not overlap and come in the order that
the case names, so that no case tests the other order unseen. The later
FCP_RSP of a pair waits 1,500 port cycles. The reference model gives 0 in
the four fields for every code but TARGET. The bench expects the ID
0x4D524503 from the interface's literal, typed in its own package, and not
from the design's ID_VALUE.

The descriptor hold keeps core_rst_n asserted while an even-numbered and then
an odd-numbered descriptor waits for buffer space with its second beat
offered, and checks that no beat is taken before the release (section 4.2).

``make protocol-status`` runs the sense cases alone with the format-error
responses sent with SCSI status 2, 90 and 165 (0x02, 0x5A and 0xA5), and
each run must pass. It stands beside the sign-off bench and is not one of its
twelve runs.

Each counterexample that the protocol models find becomes a further run of
this testbench.

The reference model also predicts STATUS bits 3 and 4. It keeps each
condition of *maize_mre interface*, section 4.3, with the span in which it
surely holds and the wider span in which it may, and judges every STATUS
read over its capture window. A bit must read 1, must read 0, or may read
either. Every run ends with both bits read 0. The cases below are added to
the runs named.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Port activity case
   * - test=errors
     - a multi-frame burst after an early FCP_RSP and its completion, once
       with the next frame's host data late (which also reads a queued burst
       whose data is absent) and once with the MAC holding tx_ready low,
       each followed by the address change procedure, with old frames
       checked for the old addresses and new exchanges for the new ones
   * - test=timeout
     - FCP_CMND requests behind a MAC that holds tx_ready low, the last in
       the sequencer, read active before and after their exchanges time out
   * - test=port_reset
     - a port 1 reset with exchanges open on both ports, read through the
       reset and the sweep, while port 0 closes exchanges back to back
   * - test=reset_min
     - both bits during initialization and after it, with commands open at
       the reset
   * - test=large
     - all 256 tags open on both ports, then closed
   * - test=interleave, test=random
     - back-to-back STATUS reads across bit changes, at least 4 of them in
       test=interleave

The idle gate check (``make sim-idle-gates``) runs test=workload on the RTL
and on the synthesized and final netlists with a monitor bound to every clock
gate cell. It fails when a gate of the table in section 11.1 passes a clock
edge in the idle window, when the monitors find a gate that the table does not
list or a group with another count, or when a gate with a free-running clock
sees no edge. The sign-off bench observes only the ports, so this check
stands beside it and is not one of its twelve runs. ``make measure`` runs it
as the measurement idle_gates (``make measure-gates``), and
``make measure-cases`` shows it failing on a copy of the intake with
cmd_ready_q inverted in the host-side gate term.

The port activity check (``make activity``) runs test=errors, test=timeout,
test=port_reset and test=interleave on the RTL with the patched bench and a
monitor bound into the design. In every core cycle out of core reset, each
port's bit as the ring node reads it must be 1 when any term of the table in
section 5.8 is true for the port, and 0 when none is. The terms are taken
from the registers that the table names. A run fails when a term of either
port is never true in it, and the check reports, for each term, the cycles in
which it alone was true. Like the idle gate check, it stands beside the
sign-off bench and is not one of its twelve runs. It runs on the RTL only,
since it reads the design's own register names. CI runs it (step
ci-activity).

``make hand-mutants`` applies each hand mutant, a sed script, to a copy of
the RTL with the patched bench, and requires some bench run or some run of
the port activity check to fail. The copy without a mutant runs first, and
every one of its runs must pass, or no mutant is judged. The 25 mutants
cover the port activity logic (eco/mutants), the sense rule (eco/eco3/mutants
without its ID mutant, whose value the RTL no longer holds), the status cut
and the ID (eco/eco4/mutants), and the descriptor grant without its
core-reset term (tests/cases/mutant_grant_ungated.sed).

Random runs of more than 75 commands get 8 us of drain time per command,
with the watchdog beyond that limit. With 400 commands (seeds 21 to 24)
every command completes, in 1.02 to 1.40 ms, since the bench's MACs take
words only 54% to 73% of the time.

Run one after another on one core, the twelve runs take 26 s on this RTL and
bench (run 36), against the bench's budget of 60 s.

13.1 Known gaps
---------------

In run 38 the twelve runs reach 99.8% of the lines and 99.4% of the
branches, and the sign-off's mutant check catches 29 of 30 mutants over all modules and 20 of
20 in control logic. No bench run can catch the change below, and the idle
gate check catches it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run catches it
   * - cmd_ready_q inverted in the intake's host-side gate activity term
     - The term then keeps the host-side clock running at idle. cmd_ready_q
       is high only in states that already enable the gate, so no output
       changes in any run and only idle power rises. The sign-off bench sees
       only the ports. Binding a monitor to the gate cells would break the
       sign-off's rule against reaching inside the design, and its netlist
       simulation flattens the gate cells, which leaves nothing to bind to.
       The idle gate check of section 13 fails on this mutant, on the RTL and
       on the netlist, because the host-side gate passes
       all 2,125 edges of the 4 us idle window. This change is the check's
       bad input in ``make measure-cases``.

The reference model accepts a PORT_RESET end up to 350 core cycles (329.4
ns) after a port reset's release, the sweep's bound in section 4.4. Only
test=context_stall reaches that window's edge. A window of 30 ns fails it,
while test=port_reset passes with any window. The model takes the core
period as 941.176 ps and not from the bench's period setting.

Among the hand mutants, the waiting command entry dropped from the activity
terms passes every bench run. An entry waits visibly only when the sequencer
takes a descriptor from the command queue in the cycle or two before a port
hold begins, or in the cycle before the open issues, and the ports show
neither when a descriptor is taken nor when the hold begins to the cycle. No
bench run can therefore be sure that a STATUS read fell in that window. The
port activity check catches it in all four of its runs, each of which finds
port cycles in which the entry term alone was true and the bit read 0. The
check holds the bit to the OR of the terms. How each term is derived (the open
count, for example) is left to the bench, which catches every mutant of it.

The last two bench patches, the status cases and the descriptor hold, are
not among the locked copies of the bench. The hand mutants of the status cut,
the ID and the descriptor grant stand for them.


14 Spare cells
==============

The layout carries clusters of spare cells with no function, so that a later
change can be made in metal and via layers alone. Each spare's inputs are
held by tie cells of its own cluster and its outputs are left open. The
spare stage places the clusters on the routed layout after the repairs that
follow detailed routing (tree balance, threshold swap and hold at the input
ports). The grid is therefore sized by the rule of section 14.2 on the slack
that the cells keep once the SLVT cells with room have been swapped to LVT,
and not on placement or clock-tree slack. The stage moves, removes or
resizes no cell of the routed layout and changes none of its connections.

14.1 Mix
--------

The kinds come from the cells that the port activity logic of section 5.8
takes (scan flops, XOR2, AND2 to AND5, NOR2 and NOR3, AOI and AO, buffers)
and from the repairs that control logic most often needs: an extra term in
an enable or a next state (AND, OR, AO21, AOI21), a decode (NOR3, AND5), an
inversion or a polarity fix (INV, XOR2), a buffer to split a load or add
delay, and a new register with its reset gate. A five-input AND serves AND3 and AND4 once the change moves
its unused inputs from the tie low net to the tie high net. A metal-only
change cannot change a cell's size or threshold, since both are set by base
layers, so there are two mixes. The standard mix is RVT at the drives that
the block's logic uses. The fast mix is LVT at up to twice the drive, for
squares whose cells have too little slack for a standard spare (section
14.2). Every cluster holds one cell of each kind below and its two tie
cells, 15 cells.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Kind
     - Standard mix
     - Fast mix
     - Use
   * - flop
     - SDFHx1 RVT
     - SDFHx1 LVT
     - a new register (section 14.4)
   * - reset
     - NOR2x1 RVT
     - NOR2x2 LVT
     - the flop's synchronous reset gate, from an active-high reset net
   * - nand2
     - NAND2x1 RVT
     - NAND2x2 LVT
     - gate, or AND with an inverting load
   * - nor2
     - NOR2x1 RVT
     - NOR2x2 LVT
     - gate, reset term
   * - and2
     - AND2x2 RVT
     - AND2x4 LVT
     - enable and qualify, reset from an active-low net
   * - or2
     - OR2x2 RVT
     - OR2x4 LVT
     - merge of terms
   * - xor2
     - XOR2x2 RVT
     - XOR2x2 LVT
     - count, compare, polarity
   * - nor3
     - NOR3x1 RVT
     - NOR3x1 LVT
     - decode
   * - and5
     - AND5x1 RVT
     - AND5x1 LVT
     - decode of three to five bits
   * - aoi21
     - AOI21x1 RVT
     - AOI21x1 LVT
     - and-or with inversion
   * - ao21
     - AO21x1 RVT
     - AO21x2 LVT
     - and-or, a read bit into an existing mux
   * - inv
     - INVx2 RVT
     - INVx4 LVT
     - inversion
   * - buf
     - BUFx2 RVT
     - BUFx4 LVT
     - load split, and the standard BUFx2 is the flow's hold buffer
   * - tiehi, tielo
     - TIEHIx1, TIELOx1 RVT
     - TIEHIx1, TIELOx1 RVT
     - hold every spare input of the cluster

14.2 Reach and grid
-------------------

A metal-only fix that puts a spare at distance D into an existing path adds
up to 2D of wire to it, taken at 1.5 ps per micron, and the spare's own delay
t. The fix must keep the sign-off bar at SS, with 10 ps held back for the
difference between the flow's timing and sign-off's. A logic cell whose
worst setup slack over its pins is S therefore has a usable spare within

    D = (S - 10 ps - t) / (3 ps/um)

The grid is sized with t of the mix's NAND2, the worst arc at SS with 30 ps
input slew and 2 fF (32.5 ps standard, 20.7 ps fast). D is not asked beyond
40 um. A path with 60 ps of slack, for example, reaches a fast NAND2 within
9.8 um and a standard one within 5.8 um.

The core is cut into the fewest tiles of at most 40 um, 6 by 7 tiles of
34.82 by 35.87 um. A square takes one cluster, at the middle of the bounding
box of its logic cells, where every cell in it keeps its reach to that point
plus 3 um for the spread of the cluster's own cells. It takes a standard
cluster where the standard delay allows that and a fast one where only the
fast delay does. Any other square is cut into four, down to a quarter tile of
8.71 by 8.97 um. A quarter tile that no cluster serves whole takes a fast
cluster at the middle of its cells that are short of reach, which are the
cells of least slack. A square without logic cells takes none. The least
slack that each size serves, for a square filled edge to edge, is given
below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Square
     - Size (um)
     - Reach (um)
     - Standard from (ps)
     - Fast from (ps)
   * - tile
     - 34.82 x 35.87
     - 38.3
     - 157.5
     - 145.7
   * - half tile
     - 17.41 x 17.94
     - 20.7
     - 104.5
     - 92.7
   * - quarter tile
     - 8.71 x 8.97
     - 11.8
     - 78.0
     - 66.2

A tile filled edge to edge asks 38.3 um of reach, within the 40 um that D is
allowed, so a whole tile takes one cluster where all of its cells keep the
slack in the table.

A slower kind reaches less far by a third of a micron for each picosecond
of delay beyond the NAND2's, and a kind cannot serve a path whose slack is
below 10 ps plus its delay at any distance. The delays of each kind are
given below. On a path with 60 ps of slack the fast AND5 cannot serve at
any distance, and the fast XOR2 and OR2 only within 1.6 and 2.9 um, so a fix
there is built from the faster kinds.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Kind
     - Standard t (ps)
     - Fast t (ps)
     - Fast, least S (ps)
     - Fast reach less (um)
   * - inv
     - 19.1
     - 11.4
     - 21.4
     - 0
   * - nor2, reset
     - 29.2
     - 17.1
     - 27.1
     - 0
   * - nand2
     - 32.5
     - 20.7
     - 30.7
     - 0
   * - aoi21
     - 30.9
     - 24.3
     - 34.3
     - 1.2
   * - nor3
     - 32.3
     - 25.6
     - 35.6
     - 1.6
   * - and2
     - 40.5
     - 28.3
     - 38.3
     - 2.5
   * - ao21
     - 45.0
     - 35.4
     - 45.4
     - 4.9
   * - buf
     - 38.3
     - 36.3
     - 46.3
     - 5.2
   * - or2
     - 43.9
     - 41.3
     - 51.3
     - 6.9
   * - xor2
     - 58.9
     - 45.3
     - 55.3
     - 8.2
   * - and5
     - 71.8
     - 52.1
     - 62.1
     - 10.5

On the final layout the grid gives 10 standard clusters and 1 fast on
whole tiles, 52 standard and 12 fast on half tiles, and 116 standard and 65
fast on quarter tiles, 178 standard and 78 fast in all.

The spare reach on the final layout is the gate of the stage (``make
measure-spares``). A spare is free while every input is on its own cluster's
tie nets and every output is open. A spare put to use keeps its name, so the
measurement tells free from used by connection. A logic cell is within
reach when, for each kind, a free standard spare lies within its standard
reach or a free fast one within its fast reach. Where cells miss,
flow/spare_pass.tcl adds clusters at the cells that miss, and the reach is
measured again, at most three times. A miss left after the third pass fails the stage. After a
metal-only change, a cell that lost its last spare of a kind within reach to
a used spare is listed apart. The final layout has
no cell beyond the reach of any kind, of 62,287 that a spare can serve, so
no pass ran.

14.3 Count and area
-------------------

Every cluster holds 15 cells: the flop, its reset gate, 11 other logic spares
and the two ties. A standard cluster's cells are all RVT, and a fast
cluster's are LVT but for its two RVT ties. The final layout holds
3,840 spare cells, 2,826 RVT and 1,014 LVT, with an area of 451.7
um\ :sup:`2`, 4.1% of the standard-cell area. Utilization rises from 56.3%
to 57.2%.

14.4 Flip-flops
---------------

A new register's paths are as tight as the logic around it, so every
cluster holds a flop and its reset gate, within the same reach as its
gates. The flops cover every domain's logic, the port-clock logic at the
east edge and the ring-clock logic in the south-east corner included, and
``maize_mre_spares.txt`` names the domain of the nearest functional flop for
each.

A spare flop's CLK, D, SE and SI are tied like every other spare input, and
it is in no scan chain and on no clock net. A flop on a clock leaf would add
a sink to a frozen tree, and one stitched into a chain would change its
neighbour's scan-in driver, the chain's length and its parity. The kit's
scan flops have no reset pin, so a metal-only change that puts a spare flop
to use must connect:

* CLK to a clock leaf net of its domain (behind the unit's clock gate where
  the register is gated), within the leaf's largest fanout, and time the
  tree's skew again,
* D through the cluster's NOR2 reset gate, with an active-high reset net of
  the domain's reset tree on one input and the inverse of the next state on
  the other. The reset trees are found from their synchronizers, since
  their nets carry generated names. Where only an active-low net is near,
  the cluster's AND2 serves instead,
* SE to the nearest scan_en net, and SI and QN into a chain of its domain
  between two flops that follow each other there, with the chain record,
  its length and its parity written again and the scan flush run on the new
  lengths. The scan_en net of the flop before it in the chain is near and
  shifts with its neighbours.

Where the register has no reset in the RTL, D takes the next state
directly, and the cluster's reset gate is free to serve the fix as a NOR2.

Inserting a spare into an existing path only adds delay, so it cannot break
hold. A new path can. A spare LVT flop that drives a context macro pin
through the fast cluster's BUFx4 arrives about 50 ps after the clock at FF
(Liberty, light loads), against the 58 ps that the macro's 50 ps hold and
the 8 ps hold uncertainty ask. A new path must therefore be timed for hold
at FF before the change is made, and a standard cluster's BUFx2 nearby, the
flow's hold buffer, supplies the delay that it lacks.

14.5 Ties and leakage
---------------------

Every spare input is held through its cluster's TIEHI or TIELO cell, never
straight to a rail, and every output is left open. Each level is chosen for
the least leakage at SS from the Liberty's state-dependent leakage, which
``scripts/spare_leakage.py`` reads. For the flop, whose state after
power-up is unknown, the level is the one whose larger leakage over both
states is least. The levels are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - Standard
     - Fast
   * - flop
     - CLK 1, D 1, SE 0, SI 0
     - CLK 1, D 1, SE 0, SI 0
   * - nand2, and2, xor2, and5, inv
     - all 0
     - all 0
   * - reset, nor2, or2, nor3, ao21, buf
     - all 1
     - all 1
   * - aoi21
     - all 0
     - all 1

A standard cluster leaks 17.6 nW at SS and a fast one 170.5 nW, nearly ten
times as much. The spares never switch, so they add the same leakage to the
idle and the workload power. On the final layout they leak
16.4 uW at SS, 1.4% of the idle power of 1.17 mW.

14.6 Names
----------

Every spare and tie cell is named spare_cNNN_KIND, with NNN the cluster's
number and KIND one of flop, reset, nand2, nor2, and2, or2, xor2, nor3,
and5, aoi21, ao21, inv, buf, tiehi and tielo. The tie nets are
spare_cNNN_tie_hi and spare_cNNN_tie_lo. No other cell or net starts with
spare\_, so a later change finds the spares by name. ``make views`` writes
the spare table ``maize_mre_spares.txt`` (instance, master, location,
cluster, kind, threshold, tied pins, and the flop's domain) from the final
database. Once a spare is used, each row also gives its status, free, used
or tie, and a used spare's row the pins that it connects and their nets.

14.7 Placement and routing
--------------------------

A spare takes free filler sites nearest its cluster's point, and only where
every pin that it connects can reach an M2 track with no existing wire or
via within two track pitches and none on the neighbouring tracks within
one, a placed spare's pins holding their tracks against the next spare.
Only the fillers under the new cells are removed, and the gaps are filled
again. Every other instance is locked while the legalizer checks the
spares. Only the tie nets are routed, incrementally, and no existing wire is
destroyed. The router may still move an existing wire to clear a spacing
fault next to a new one, and the run record lists every such net.
