=============================
maize_mre integration notes
=============================

maize_mre is delivered to the chip as one hard block in ASAP7, with host ports
on its west edge, the two array ports on its east edge, and the register ring
and scan ports on its south edge. It needs five clocks and four resets, and
takes its power from a mesh on M8 and M9. The ports and registers are
specified in *maize_mre interface*, and the design in *maize_mre
specification*.

These notes describe release 1.3, with release 1.4 in section 8.2 and
release 2.0 in section 10, the same engine laid out again in a smaller
die. Release 1.3 is ECO 3, a change of function made in metal and via
layers alone with 16 of the spare cells of release 1.2 (section 8.1), on
the routed layout of release 1.2. Release 1.2 is ECO 2, the spare cells
(section 8), on the routed layout of release 1.1, itself ECO 1 made on
release 1.0's. ECO 3 kept every cell, its place and master, every clock
buffer and every pin of release 1.2, and changed the wiring of 52 nets
inside the block, so the figures below that come from release 1.1's
sign-off run 18 still describe release 1.3 at the boundary, and those that
the project's scripts and sign-off give were measured again on ECO 3's
layout (run 26). Release 1.4 is ECO 4, two more changes of function made
in metal alone on release 1.3 with 12 more spares (section 8.2); it keeps
every cell, pin and clock buffer of release 1.3 and changes the wiring of
29 nets. The source is named with each table, and the few figures from
release 1.0 are marked as such (run 15's layout and sign-off run 16).
``make views VIEW_RELEASE=1.3`` writes release 1.3's views from ECO 3's
layout, ``make views VIEW_RELEASE=1.4`` release 1.4's from ECO 4's, and
``make views`` writes release 2.0's.

What the chip sees change in release 1.3 (*maize_mre interface*, sections
3.8 and 4.2):

* The ID register reads 0x4D524502, where releases 1.0 to 1.2 read
  0x4D524501, so that software can tell the metal revision.
* The sense key of a TARGET completion is taken when FCP_SNS_LEN_VALID is
  set and FCP_SNS_LEN is at least 3, where earlier releases asked for at
  least 14. A target that returns fixed-format sense data with an
  additional sense length of 0 (8 sense bytes) now reports its sense key.
  ASC and ASCQ still need at least 14, and a response with a format error
  still reports all three as 0. Both ports change alike.

What the chip sees change in release 1.4 (*maize_mre interface*, sections
2.4 and 4.2):

* The ID register reads 0x4D524503.
* A completion whose code is not TARGET carries a status byte of 0 (bits
  31 to 24), on both ports and in either order of the two ends. Up to
  release 1.3, and in release 2.0, an FCP_RSP with a format error and a
  non-zero SCSI status completes with code PROTOCOL and that status byte.
  TARGET and good completions do not change, and the sense key, ASC and
  ASCQ of every code but TARGET were 0 already.

Release 2.0 keeps release 1.3's function and ID (section 10).

Nothing else changes at the block's pins, in its registers or in its
timing views beyond the picoseconds that the tables below give. The make target ``handoff`` writes them, reads them back
and repeats every figure that a script gives, so a rebuilt layout is
described again by that one target.


1 Clocks
========

1.1 Clock pins
--------------

The block needs the clocks below, all running during reset.

.. list-table::
   :header-rows: 1
   :widths: 18 16 30 36

   * - Clock pin
     - Frequency
     - Source
     - Relation
   * - core_clk
     - 1.0625 GHz
     - chip PLL, 5 x 212.5 MHz FC reference
     - main clock
   * - hif_clk
     - 531.25 MHz
     - same PLL, divided by 2
     - edge-aligned with core_clk, timed single-cycle at the core period both
       ways
   * - p0_clk, p1_clk
     - 425 MHz
     - port 0 and port 1 MAC
     - asynchronous to all others
   * - ring_clk
     - 100 MHz
     - chip register ring
     - asynchronous to all others

The host ports are timed on hif_clk. The chip therefore brings the divided
clock itself to the hif_clk pin, and the DMA engine launches and captures the
host signals on that same clock.

1.2 core_clk and hif_clk at the boundary
----------------------------------------

Inside the block the core_clk and hif_clk trees are balanced to each other,
and paths between the two domains are timed with both rising edges aligned at
the pins. The slacks of those paths therefore bound how far apart the chip may
deliver the two edges. The table below gives them as read back from the
netlist, the flow's extraction and the functional SDC view
(``make views-readback``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Paths
     - Check
     - SS (ps)
     - FF (ps)
   * - hif_clk to core_clk
     - setup
     - 132.9
     - 500.5
   * - hif_clk to core_clk
     - hold
     - 53.5
     - 8.3
   * - core_clk to hif_clk
     - setup
     - 212.7
     - 542.8
   * - core_clk to hif_clk
     - hold
     - 152.8
     - 77.8

A late hif_clk edge eats into the hif_clk to core_clk setup and the core_clk to
hif_clk hold, and an early one into the other two. The rising edge of hif_clk
must therefore reach its pin no more than 8.3 ps before and no more than
77.8 ps after the coincident rising edge of core_clk, both limits set by hold
at FF. The chip should aim at equal arrival.

1.3 Insertion delays
--------------------

Each port budget counts from the clock arrival at one register of its
domain, the one whose arrival is nearest the mean over all the domain's
registers, so the chip's own registers on an interface must be clocked at
that same latency for the budgets of section 4 to hold. The table below
gives each domain's mean arrival from sign-off run 18, and the earliest and
latest arrival over each whole domain from the clock tree measurement on
the ECO's layout (``make measure-clocks``). That measurement also finds the
register that the constraints pick in each domain, and on release 1.2's
layout (run 23), and again on release 1.3's (run 26), it lies within 1.3 ps of the domain's mean at SS, TT and
FF, within 0.1 ps for core_clk and hif_clk. Both leave the derates out, but they come from two
extractions of the layout, so they may differ by a picosecond or two.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - SS port mean (ps)
     - SS least (ps)
     - SS most (ps)
     - FF port mean (ps)
     - FF least (ps)
     - FF most (ps)
   * - core_clk
     - 265.7
     - 233.6
     - 300.3
     - 163.7
     - 141.1
     - 193.8
   * - hif_clk
     - 268.8
     - 250.7
     - 273.5
     - 163.2
     - 149.2
     - 163.0
   * - p0_clk
     - 265.0
     - 238.8
     - 293.7
     - 159.6
     - 143.9
     - 179.1
   * - p1_clk
     - 267.2
     - 244.0
     - 295.2
     - 161.2
     - 147.2
     - 179.1
   * - ring_clk
     - 263.9
     - 246.2
     - 278.5
     - 162.9
     - 147.0
     - 176.2

The registers and their offsets from the mean, with the derates taken off,
are listed below from run 23; run 26 gave the same figures on release
1.3's layout. ECO 1 added 18 sinks on existing leaves and no clock buffer,
ECO 2 touched no clock net, and ECO 3 added one sink to each of two core_clk
leaves, which moved their arrivals by less than 0.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Clock
     - Reference register
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk
     - u_buffer.g_bank[0].channel[88]
     - -0.0
     - -0.0
     - -0.0
   * - hif_clk
     - u_intake.cmd_beat_q[61]
     - -0.1
     - +0.1
     - +0.1
   * - p0_clk
     - u_txc0.tx_data[20]
     - +1.3
     - +0.5
     - 0.0
   * - p1_clk
     - u_rxc1.word_data[29]
     - +0.9
     - +0.3
     - -0.1
   * - ring_clk
     - u_ring.sending
     - -1.2
     - +0.6
     - +1.3

Every domain stays within the specification's 350 ps of insertion delay and
80 ps of skew. At SS the midpoints of core_clk and hif_clk lie 4.8 ps apart (4.9 in release 1.2),
and at FF 11.3 ps. The Liberty views carry each clock pin's insertion delay
as a clock tree path, for a chip tool that balances to them.


2 Resets
========

The four resets are active low, asynchronous at the pins and synchronized
inside the block. Their pins are bounded only by one core period to the first
synchronizer stage, so the chip needs no timing relation between a reset and
any clock. Each reset must be held for the minimum below with all clocks
running. The derivation is given in *maize_mre specification*, section 4.3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum asserted length
   * - core_rst_n
     - 160 ns (16 ring_clk periods)
   * - p0_rst_n, p1_rst_n
     - 37.7 ns (16 port-clock periods)
   * - ring_rst_n
     - 160 ns (16 ring_clk periods)

The resets may be released in any order. At power-up the sequence below brings
the engine into operation.

1. Start all five clocks.
2. Assert all four resets for at least 160 ns.
3. Release the resets.
4. Read STATUS through the ring until bits 0 to 2 are clear (initialization
   ended, neither port held). This takes at most 270 core cycles (254 ns)
   after release. A later reset of one port alone holds that port for at
   most 350 core cycles (329 ns) after its release.
5. Write S_ID, P0_D_ID, P1_D_ID and, where the default does not suit,
   TIMEOUT.
6. Set CTRL.ENABLE.

Release 1.1 adds STATUS bit 3 (port 0 active) and bit 4 (port 1 active).
Each reads 1 while anything remains on its port that can still build a frame
with the configured addresses, and while the port is held, so both read 1
during the initialization of step 4 (*maize_mre interface*, section 4.3).
The other STATUS bits and every other register are as in release 1.0.

To change S_ID, P0_D_ID or P1_D_ID later, the host stops sending
descriptors, takes every completion, reads STATUS until bits 3 and 4 (port 0
and port 1 active, release 1.1) both read 0, and then writes the addresses
(*maize_mre interface*, section 4.3). Taking the completions alone is not
enough, because bursts of exchanges that ended early still build frames
afterwards.

A core reset in operation loses every command in the engine without a
completion and returns the registers to their reset values. The host must
then repeat steps 4 to 6, and must set CTRL.ENABLE only after the exchanges
opened before the reset have been terminated on both ports. Because the engine
sends no ABTS, the system decides how they are terminated.

A port reset cuts a frame in transmission without an end word. p0_rst_n and
p1_rst_n are therefore asserted together with the reset of that port's MAC
transmit path. A ring reset keeps the register values and does not disturb
traffic.


3 Pins
======

The die is 211.086 um wide and 253.26 um tall (53,460 um\ :sup:`2`), fixed at
RTL freeze, with west and east the long edges. The north edge has no pins.

The pin order is kept in one file, ``flow/pin_order.txt``. It names each
stretch of an edge with its layer and direction, and the groups on it in
order with the bit order of every bus. The pin placement reads it, and the
floorplan check in CI holds the placed pins to it, edge, layer and rank. The
order was made the input rather than a list written back from the routed
layout, because it is a floorplan decision fixed at RTL freeze. A file that
placement reads cannot drift from the layout, while a copy written after
routing would only record what placement did, and could be compared only once
a layout is routed. The exact position of every pin follows from that order
and the macro bands, and is written from the routed layout into
``maize_mre_pins.txt`` with the views.

The table below gives the order. On each stretch the pins are spread evenly
from its first end to its second in the order listed, a bus in ascending bit
order. The first and last positions are the centres of the group's first and
last pins.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 22 8

   * - Edge, layer
     - Group
     - Pins in order
     - First to last (um)
     - Pins
   * - West, M4, north to south
     - host_cmd
     - host_cmd_valid, host_cmd_ready, host_cmd_data[0] to [127]
     - y 203.196 to 157.740
     - 130
   * -
     - host_root
     - core_clk, hif_clk, core_rst_n
     - y 157.404 to 156.684
     - 3
   * -
     - host_wr
     - host_wr_tvalid, host_wr_tready, host_wr_tlast, host_wr_tdata[0] to
       [127]
     - y 156.348 to 110.508
     - 131
   * -
     - host_cpl
     - host_cpl_valid, host_cpl_ready, host_cpl_data[0] to [63]
     - y 110.172 to 87.276
     - 66
   * - East upper half, M4, north to south
     - p0_tx
     - p0_tx_valid, p0_tx_ready, p0_tx_sof, p0_tx_eof, p0_tx_half,
       p0_tx_abort, p0_tx_data[0] to [63]
     - y 249.756 to 190.188
     - 70
   * -
     - p0_root
     - p0_clk, p0_rst_n
     - y 189.324 to 188.460
     - 2
   * -
     - p0_rx
     - p0_rx_valid, p0_rx_ready, p0_rx_sof, p0_rx_eof, p0_rx_half,
       p0_rx_error, p0_rx_data[0] to [63]
     - y 187.596 to 128.076
     - 70
   * - East lower half, M4, north to south
     - p1_tx
     - p1_tx_valid, p1_tx_ready, p1_tx_sof, p1_tx_eof, p1_tx_half,
       p1_tx_abort, p1_tx_data[0] to [63]
     - y 125.196 to 65.628
     - 70
   * -
     - p1_root
     - p1_clk, p1_rst_n
     - y 64.764 to 63.900
     - 2
   * -
     - p1_rx
     - p1_rx_valid, p1_rx_ready, p1_rx_sof, p1_rx_eof, p1_rx_half,
       p1_rx_error, p1_rx_data[0] to [63]
     - y 63.084 to 3.516
     - 70
   * - South, M5, west to east
     - scan
     - scan_en, scan_in[0] to [15], scan_out[0] to [15]
     - x 173.436 to 194.508
     - 33
   * -
     - ring
     - ring_clk, ring_rst_n, ring_in_valid, ring_in_data[0] to [7],
       ring_out_valid, ring_out_data[0] to [7]
     - x 195.180 to 207.660
     - 20

Side pins lie on the die edge on M4 and bottom pins on M5. The VDD and VSS pins
are the M9 straps of section 5.


4 Port timing
=============

Each group of ports leaves part of its clock period to the logic outside the
block, counted from the reference arrival of its domain (section 1.3). The
table below gives that outside share and the clock that each group is timed
against in both modes. The derivation is given in *maize_mre
specification*, section 3.3.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 20 18

   * - Ports
     - Functional clock
     - Outside (ps)
     - Shift clock
     - Outside (ps)
   * - host\_
     - hif_clk
     - 850
     - test clock
     - 4,500
   * - p0\_
     - p0_clk
     - 1,180
     - test clock
     - 5,000
   * - p1\_
     - p1_clk
     - 1,180
     - test clock
     - 5,000
   * - ring_in\_, ring_out\_
     - ring_clk
     - 4,000
     - test clock
     - 4,000
   * - scan_in, scan_out
     - ring_clk
     - 4,000
     - test clock
     - 4,000
   * - scan_en
     - constant 0
     - none
     - constant 1
     - none
   * - resets
     - asynchronous
     - none
     - asynchronous
     - none

The block was signed off with every input driven by BUFx4_ASAP7_75t_R and every
output loaded with 10 fF. The Liberty views are written without that driving
cell, so that the chip's own drivers are timed at the top.

The Liberty views give each port's needs at the block's pins, clock tree
included. The table below gives them as read back with one instance of the
block (``make views-readback``), for each group the worst input setup before
and hold after the clock edge at the pin, and the longest and shortest clock to
output time. Setup and the longest output are taken at SS, hold and the
shortest output at FF.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Ports
     - Clock
     - Input setup, SS (ps)
     - Input hold, FF (ps)
     - Output max, SS (ps)
     - Output min, FF (ps)
   * - host\_
     - hif_clk
     - 259.0
     - 131.2
     - 505.1
     - 217.6
   * - p0\_
     - p0_clk
     - 245.1
     - 123.4
     - 469.6
     - 211.5
   * - p1\_
     - p1_clk
     - 325.0
     - 130.3
     - 462.6
     - 215.5
   * - ring\_
     - ring_clk
     - 295.6
     - 93.0
     - 507.2
     - 219.4

The hold needs are larger than a flop's because the block's tree delays its
capturing clock. A chip register that is clocked at the latency of section 1.3
launches late enough to meet them.


5 Power
=======

M8 and M9 carry power only and signals use M1 to M7, so chip signals are not
routed over the block. The standard-cell rails are on M1 and M2 with straps on
M5 and M6, and the SRAM supply pins on M4 are strapped on M5. The chip connects
its grid to the block's mesh on M9, whose straps are the block's VDD and VSS
pins.

The static drop was analysed with ideal sources at 60 VDD and 48 VSS feed
points on M9. They stand for the chip's bump array: each rail's bumps lie on a
50 um grid, VSS offset from VDD by 25 um in both directions, and each bump is
moved to the nearest M9 strap of its rail, where its 16 um pad covers three
points 6 um apart. The table below gives the block's own drop from those
points, from release 1.2's sign-off run 23, at SS, 0.63 V, 100 C; release
1.3's run 26 gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Block drop
     - Left to the chip
     - Worst point
   * - VDD
     - 2.78% (17.5 mV)
     - 0.22% (1.4 mV)
     - u_txc0.u_store.u_macro, (163.466, 150.288)
   * - VSS
     - 2.60% (16.4 mV)
     - 0.40% (2.5 mV)
     - u_txc0.u_store.u_macro, (163.466, 149.904)

The drops of the levels add, so the chip's drop from its supply to the block's
feed points must stay within what the block leaves of the 3% limit on each
rail. That share is small, and it holds only for bumps at the positions above.
A chip with other bump positions must repeat the block's drop analysis with
its own feed points.

The drop analysis takes the SRAM power figures below, estimated at full rate.

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 30

   * - Macro
     - Count
     - Power each (mW)
     - Total (mW)
   * - fakeram_256x128
     - 8
     - 1.6
     - 12.8
   * - fakeram7_64x256
     - 1
     - 1.6
     - 1.6
   * - fakeram_256x64
     - 7
     - 0.9
     - 6.3
   * - fakeregfile_128x64
     - 4
     - 0.7
     - 2.8
   * - Total
     - 20
     -
     - 23.5

In the sustained workload the block draws 44.6 mW at SS (sign-off runs 23
and 26), of which 37.5 mW is in the macros and 0.016 mW is the spare cells'
leakage, the 16 that ECO 3 put to use included. That share is an estimate, as the macros' views
are typical only.


6 Scan
======

6.1 Chains
----------

The block has 16 scan chains, from scan_in[i] to scan_out[i], holding all
15,562 registers, 971 or 972 to a chain apart from chain 13, which holds
990, and chain 14, which holds 973. In the shift mode scan_en is held at 1 and one test clock of 10 ns
(100 MHz) drives all five clock pins. scan_en also opens each of the 294
clock gates, so that gated branches shift. The chains cross clock domains,
with 35 lock-up latches where a chain changes clock tree. Each scan flop
passes its scan input on inverted, so chains 0, 2, 4, 5, 7, 8, 10, 12, 14
and 15, which have an odd number of flops, deliver the complement of what
entered them. In functional operation scan_en is held at 0.

The ECO placed its 18 new flops in chain 13, whose parity stays odd, and
added no clock gate and no lock-up latch. The counts above come from the
ECO's scan chain record and agree with the scan_en timing of section 6.2 on
the ECO's netlist. The scan flush of ``make measure-eco1``, which shifts a
pattern through every chain, passed on the ECO's final netlist in run 18,
with chain 13 at 989 flops. ECO 2 put its spare flops in no chain, and the
same scan flush passed on its final netlist in run 23 with the same
lengths. ECO 3 put two spare flops into chains: one into chain 14 between
u_parser0.rsp_need_bytes[8] and [9], which took it from 972 to 973 flops
so that it now inverts, and one into chain 13 between u_parser1.d_id_match
and u_parser1.rsp_code_zero, which took it from 989 to 990 so that it no
longer inverts. Test patterns for release 1.3 must be generated on its own
netlist and chain record. The scan flush passed on ECO 3's final netlist
with the new lengths and parities in run 26.

6.2 scan_en
-----------

scan_en is a constant in both sign-off modes, and a false path in the layout
flow so that the scan hops get their hold repair. The delay of its buffer tree
is therefore timed nowhere, and the change of scan_en is not timed by the
sign-off of this block. The table below gives its arrival and slew at every
scan-enable pin, read from the routed netlist with the flow's extraction
(``make views-scan-enable``). Arrivals count from a change at the scan_en pin,
driven by BUFx4_ASAP7_75t_R, with the shift mode's 5% derates. The 274
scan-enable pins of free spare flops, which their tie cells hold, are left
out, and the two spare flops that ECO 3 joined to scan_en are counted.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 20 20 22

   * - Corner
     - Pins
     - Count
     - Latest arrival (ps)
     - Earliest arrival (ps)
     - Worst slew (ps)
   * - SS
     - scan flops
     - 15,562
     - 1,928.5
     - 230.1
     - 182.6
   * - SS
     - clock gates
     - 294
     - 1,498.7
     - 278.9
     - 182.7
   * - FF
     - scan flops
     - 15,562
     - 950.8
     - 117.2
     - 90.3
   * - FF
     - clock gates
     - 294
     - 749.1
     - 145.5
     - 94.2

With the flop's setup time and the test clock's 300 ps uncertainty, scan_en
needs 2,054.6 ps at SS (1,133.4 ps at FF) from a change at its pin to the next
rising edge of the test clock at the block's pins. A change made at a rising
edge itself would miss hold at the scan flops by 66.7 ps at SS and 75.0 ps at
FF, because the earliest branches of the scan_en tree are faster than the
clock trees. The tester must therefore change scan_en at least 0.1 ns after
one rising edge of the test clock and at least 2.1 ns before the next. One
test clock cycle between the change and the next capture or shift edge is
enough. A change on the falling edge of the test clock leaves 4.9 ns after the
last edge and 2.9 ns before the next.


7 Hand-off views
================

``make views`` builds release 2.0's views below into ``build/views`` from
the compact routed layout as it stands, and starts no stage of the flow.
``make views VIEW_RELEASE=1.4``, ``1.3``, ``1.2``, ``1.1`` or ``1.0`` writes
that release's into ``build/views_1.4`` and so on from its own layout, and
any other release fails. The Liberty views are written one corner a session, so
that each carries its own corner's clock-to-output times. ``make views-readback`` reads each view back once with
the open tools.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - View
     - File
     - Made by
     - Rests on
   * - GDS
     - maize_mre.gds
     - the flow's merge of the routed layout with the cell layouts
     - the memories' cells are empty, as the kit has no layout for them
   * - LEF
     - maize_mre.lef
     - the router's abstract writer, pins and obstructions on M1 to M9
     - the routed layout
   * - Liberty
     - maize_mre_SS.lib, maize_mre_TT.lib, maize_mre_FF.lib
     - the timer's model writer, one corner a session, from the functional
       SDC without set_driving_cell
     - the memories' typical-only views and the one extraction
   * - Netlist
     - maize_mre.v
     - the flow's final netlist, scan flops, chains and lock-up latches
       included
     - the routed layout
   * - SPEF
     - maize_mre.spef
     - the flow's extraction of the routed layout
     - the kit's one set of extraction rules, used at every corner
   * - SDC
     - maize_mre_func.sdc, maize_mre_shift.sdc
     - each mode's constraints read at SS on the routed layout and written
       out, with the port budgets tied to a register clock pin
     - the routed clock trees
   * - Pin order
     - maize_mre_pins.txt, from ``flow/pin_order.txt``
     - the routed DEF's pins listed in the order of the pin order file
     - the routed layout
   * - Spare table
     - maize_mre_spares.txt
     - ``flow/spare_table.tcl`` from the final database; it marks each
       spare free or used by its connections, lists the pins of a used
       spare with the nets they now join, and fails on a free spare's input
       not held by its own cluster's tie cell
     - the routed layout and the functional SDC, for the flops' domains


8 Spare cells and metal-only changes
====================================

Release 1.2 carries 276 clusters of spare cells, 4,140 cells in all, placed
on release 1.1's routed layout without changing it (*maize_mre
specification*, section 14). They let a later change of the block be made
in metal and via layers alone, after its base masks are cut. The spare
table ``maize_mre_spares.txt`` of the views lists each spare with its
master, place, cluster, kind, threshold, tied pins and, for a flop, the
domain of the nearest functional flop.

A metal-only change may edit the M1 to M7 wiring and the V1 to V6 vias.
V0, which joins M1 to the cells' contacts, belongs to the cells' layouts
and is a base layer in this kit, as are the wells, diffusion, gates,
contacts and threshold layers. A change may not move, add, remove or
resize a cell, or change a threshold. M8 and M9 and the V7 and V8 vias
carry the power mesh and stay as they are. Every spare is a cell of one of
two fixed mixes, RVT at the block's usual drives or LVT at up to twice the
drive, so the fix's timing must be met with the spare's own drive and
threshold. ECO 3 used this procedure, and the steps below are as it
proved them (section 8.1):

* Plan the change at gate level first. No tool computes a functional
  patch: map the changed cones of the resynthesized RTL onto the released
  netlist by hand, and write an edit table, one line a pin, with the net
  that it leaves (a tie net or a functional net) and the net that it joins.
  Find the existing terms that the patch can read by simulating the
  released netlist, as its structure differs from a resynthesis.
* Estimate before building: each new or lengthened path, and every
  existing path through a driver that gains a load, at SS for setup and at
  FF for hold, on the released database with the edit table applied in
  memory. Where a driver would fall below the bar, a spare BUF takes the
  new loads off it. The routed figures of ECO 3 came within 16 ps of the
  estimates, in both directions.
* Free each spare from its ties: cut each input that the fix drives from
  the cluster's tie net (spare_cNNN_tie_hi or spare_cNNN_tie_lo), and move
  the inputs that the fix does not use to the level that the function
  needs (a spare AND5 used as an AND4 takes its fifth input high). A used
  spare keeps its spare\_ name, so a spare is free only when every input is
  on its cluster's tie nets and its output is open; the spare table and
  the reach measurement tell free from used by connection.
* Connect it, destroy the wires of the touched nets only, and route them
  incrementally. Every net that gains or loses a pin is routed again whole,
  on any layer from M2 to M7, and each moved pin takes a new V1 landing on
  M1, so expect every signal mask from M1 to M7 and V1 to V6 to change,
  however small the change: a per-layer comparison of the two GDS files
  gives the masks that did.
* Time it again at SS and FF on the routed result, and run the sign-off
  with the previous release's layout as the frozen start.

The kit has no antenna rules, and a metal-only change has no way to add a
diode, so no antenna repair is made or checked.

A spare flop has no reset pin and is on no clock and no chain. To use one,
connect its CLK to the clock leaf that clocks the register's neighbours of
the same function, which for a register behind a clock gate is a leaf of
that gate's tree, and only within that leaf's largest fanout. Where the
RTL register has a reset, take its D through the cluster's NOR2 reset gate
from an active-high reset net of that domain's reset tree (or through the
AND2 from an active-low one); where it has none, as in ECO 3, the reset
gate is free to serve as a NOR2 in the fix. Join SE to the scan_en net of
the flop before it in the chain, so that it shifts with its neighbours,
and stitch SI and QN into a chain of its domain between two neighbouring
flops. The chain record, its length and its parity must then be written
again, and the scan flush run on the new lengths. The clock tree's skew is
timed again, since the leaf gains a sink.

The free spares never switch. They leak 16.6 uW at SS, which the power
figures of section 5 include.

8.1 ECO 3 in release 1.3
------------------------

ECO 3 (*maize_mre specification*, section 15) changed the sense key rule
of both ports' parsers and the ID value with 16 of release 1.2's 4,140
spares, all RVT, in three clusters, and no cell was added, removed, moved
or resized (run 26).

* Each parser took one new register, the sense key's "taken" bit, built
  from seven spares of one cluster beside its word-5 logic: an OR2, an
  AND5, a NOR2, the reset gate as a NOR2, an AO21, the flop and a NOR3
  (c222 for port 0, c077 for port 1, which also used its BUF to drive
  loads 57 to 63 um away). Each new flop joined a leaf of its parser's
  gated core_clk tree and a scan chain (section 6.1).
* The ID's bit 1 took one NAND2 of cluster c155; bit 0 needed no spare,
  only an existing gate input moved to an existing term. One existing
  inverter now drives nothing.
* 52 nets were routed again: 16 new, 31 existing functional nets that
  gained or lost a pin and 5 tie nets. No neighbouring net moved.
* The masks that release 1.3 changes are the thirteen signal masks M1 to
  M7 and V1 to V6. Every base layer, V0, M8, M9, V7 and V8 are release
  1.2's.
* 3,572 spares are left free, of every kind: 274 flops, reset gates,
  NOR2, OR2, NOR3, AND5 and AO21 each, 275 NAND2 and BUF, and 276 AND2,
  XOR2, AOI21 and INV. Every logic cell still has a free spare of each
  kind within the reach of the specification's section 14.2 (run 26).
* Timing, hold, power and drop came out as release 1.2's within 0.3 ps and
  0.001 mW (run 26, section 6 of its record).

8.2 ECO 4 in release 1.4
------------------------

ECO 4 (*maize_mre specification*, section 17) cleared the status byte of
every completion whose code is not TARGET and changed the ID value, with
12 of the 3,572 spares that ECO 3 left free, all RVT, in two clusters
beside the completion queue, and no cell was added, removed, moved or
resized (run 33).

* A NAND2 and a NOR2 of cluster c000 decode "code is TARGET" from the
  completion's code bits, and eight AND functions (the AND2, AO21 and AND5
  of clusters c000 and c006, an AOI21 and a NAND2 each with an INV) gate
  the eight status bits before the completion queue's write data pins.
  No flop, clock or scan chain changed, so the chain records and the clock
  trees are release 1.3's.
* The ID's bit 0 needed no spare: an existing gate input moved back to the
  load enable that it had up to release 1.2.
* 29 nets were routed again: 12 new, 13 existing functional nets that
  gained or lost a pin and 4 tie nets. No neighbouring net moved.
* The masks that release 1.4 changes are the thirteen signal masks M1 to
  M7 and V1 to V6. Every base layer, V0, M8, M9, V7 and V8 are release
  1.3's.
* 3,560 spares are left free. Every logic cell still has a free spare of
  each kind within the reach of the specification's section 14.2 (run
  33).
* Timing, hold, power and drop came out as release 1.3's within 0.1 ps
  and 0.001 mW (run 33, section 6 of its record); the changed paths keep
  at least 127.9 ps of setup slack at SS.

Release 2.0 keeps release 1.3's function and ID, so the same change on
its layout would be a later release of its own.

9 Estimates and limitations
===========================

The figures and views of this document rest on the estimates and limitations
below.

* The kit's SRAM and regfile views are typical only. Their timing carries a
  10% derate (clock to output 240 ps against 218 ps in the abstract, setup and
  hold 50 ps), and each macro path in the Liberty views at SS and FF is an
  estimate for that reason.
* The SRAM power figures of section 5, and the drop and block power that rest
  on them, are estimates. The activity comes from a simulation without cell
  delays, so glitch power is left out.
* The kit has one set of extraction rules, so one SPEF serves every corner.
* The four memory types have no layout in the kit, and their cells in the GDS
  are empty. The chip's GDS must take their layouts from the memory supplier.
* The timing model writer leaves out path exceptions with -through or -to,
  so the Liberty views may be tighter than the block's sign-off.
* The figures of sections 1.2, 4, and 6.2 come from the flow's extraction and
  OpenSTA, not from the sign-off's own extraction. The functional setup slack
  read that way is 59.7 ps at SS against sign-off's 64.2 ps (runs 23 and 26).
* The change of scan_en is not timed by the sign-off of this block. Section
  6.2 gives the figures that the tester must respect.
* The drop left to the chip in section 5 holds only for bumps at the feed
  points assumed there.
* Every figure here describes release 1.3, from release 1.1's sign-off run
  18 where ECO 2 and ECO 3 changed nothing that it measures, from release
  1.2's sign-off run 23 and release 1.3's run 26, or from the project's
  scripts and ``make handoff`` on ECO 3's layout (run 26 and the hand-off
  after it). A rebuilt layout needs
  ``make handoff`` again, and the tables of sections 1, 3, 4 and 6 follow
  its output.
* Release 1.3's sense rule and ID are checked by the sign-off bench on the
  patched RTL and on ECO 3's netlist, by equivalence with the patched
  RTL's synthesis, and by six hand mutants. A format-error response with a
  non-zero SCSI status byte completes with code PROTOCOL and that status
  byte in every release, where the interface gives 0; the chip's software
  should not read the status field of a PROTOCOL completion.
* The target turnaround of about 1,800 port cycles for full rate includes an
  estimated 20 port cycles of engine latency.


10 Release 2.0, the compact outline
===================================

Release 2.0 is release 1.3's engine laid out again from its sources in a
smaller die (*maize_mre specification*, section 16). Its function, ports,
clocks, resets, modes and registers are release 1.3's, the ID register
included (0x4D524502), so the chip's software and the constraints of
sections 1 to 4 serve it unchanged. Its layout is new: every cell, tree,
wire and spare differs from release 1.3's, and ``make views`` writes its
views from it (section 7). The figures of this section come from release
2.0's sign-off run 30 and the project's measurements of its layout, which
the release run 32 repeats from a fresh clone.

10.1 Outline and pins
---------------------

The outline keeps release 1.3's shape, as the table below gives it.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um\ :sup:`2`)
   * - Core
     - 189.432
     - 227.34
     - 43,066
   * - Die
     - 191.592
     - 229.5
     - 43,970

Every port keeps its edge, layer and place in the pin order of
``flow/pin_order.txt``; only the spans are shorter. The table below gives
each stretch's first and last pin centre along its edge, measured from the
die's south-west corner (``build/views/maize_mre_pins.txt`` lists every
pin).

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 22 22 22

   * - Stretch
     - Edge
     - Pins
     - First pin (um)
     - Last pin (um)
     - Pitch (um)
   * - host
     - west
     - 330
     - y = 179.484
     - y = 87.228
     - 0.280
   * - port0
     - east
     - 142
     - y = 226.044
     - y = 116.124
     - 0.780
   * - port1
     - east
     - 142
     - y = 113.340
     - y = 3.468
     - 0.779
   * - test_ring
     - south
     - 53
     - x = 173.244
     - x = 188.364
     - 0.291

In release 1.3 the same stretches run from y = 203.196 to 87.276 um (west),
249.756 to 128.076 and 125.196 to 3.516 um (east), and x = 173.436 to
207.660 um (south).

10.2 Power and feed points
--------------------------

The grid keeps release 1.3's layers. The mesh on M8 and M9 has twice as
many straps, 1.6 um wide at 10.8 um, where release 1.3 has them at 21.6
um. The M9 straps remain the block's VDD and VSS pins.

The drop was analysed at 108 feed points on M9, 60 VDD and 48 VSS, by
the bump rule of section 5, with one difference: the bump array's origin
lies 17 um west and 17 um south of the die's lower-left corner, so that
the first VDD bump sits at (8, 8) um on the die. With that alignment all
20 VDD and 16 VSS pads lie wholly on the die; with the origin on the
corner, as for release 1.3, four VDD and four VSS pads would fall off the
compact die. The chip must place the block so, or repeat the drop
analysis with its own bumps. ``signoff/maize_mre_compact.feed_points.toml``
lists the points, written by ``scripts/feed_points.py`` from the
floorplan. The table below gives the block's drop at SS, 0.63 V, 100 C.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Block drop
     - Left to the chip
     - Worst point
   * - VDD
     - 2.15% (13.6 mV)
     - 0.85% (5.3 mV)
     - u_txc1.u_store.u_macro, (140.86, 126.528)
   * - VSS
     - 2.20% (13.9 mV)
     - 0.80% (5.0 mV)
     - u_txc1.u_store.u_macro, (140.86, 126.144)

10.3 Spare cells
----------------

Release 2.0 carries 233 spare clusters of release 1.2's mix, names and
tie scheme, 3,029 spare cells with their tie cells, placed by ECO 2's
script on the routed layout (section 8 describes their use). Every one is
free, and every logic cell has a free spare of each kind within the reach
of the specification's section 14.2 on the final layout, with no pass of
added clusters needed. The spare table (``maize_mre_spares.txt``) lists
them. A metal-only change to release 2.0 follows section 8's procedure on
release 2.0's database.

10.4 Figures that differ from release 1.3
------------------------------------------

The table below gives the figures of the compact layout that differ from
release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 2.0
   * - Die
     - 211.086 x 253.26 um
     - 191.592 x 229.5 um
   * - Setup, worst (func, SS)
     - +64.2 ps
     - +64.1 ps
   * - Hold, worst (FF)
     - +6.2 ps
     - +6.0 ps (shift)
   * - Hold from input ports (FF)
     - +13.6 ps (func)
     - +11.4 ps (shift, FF)
   * - Workload power at SS
     - 44.63 mW
     - 44.67 mW
   * - Drop VDD, VSS
     - 2.78%, 2.60%
     - 2.15%, 2.20%
   * - core_clk insertion and skew (SS)
     - 300.3 ps, 66.8 ps
     - 289.8 ps, 68.5 ps
   * - Hold buffers
     - 3.86% of cell area
     - 3.58% of cell area
   * - Idle ratio
     - 13.3%
     - 12.9%
   * - Spares, free
     - 3,572 in 276 clusters
     - 3,029 in 233 clusters

The clock insertion of every domain at every corner, and the port budgets
that rest on it, are measured again by ``make handoff`` on release 2.0's
views and differ from sections 1.3 and 4 by a few picoseconds; the tables
there describe release 1.3.
