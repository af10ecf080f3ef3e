=======================
maize_mre design review
=======================

The architecture of maize_mre was reviewed against the requirements before any
design work. Concrete cases were worked through it step by step, covering area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Only faults
that could be shown with a failing case were kept. Later changes to the
architecture get the same review.


1 Plan review
=============

The faults found in the plan are listed below with their fixes, which the
specification now contains, and the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - In sustained 4 KB or 8 KB writes each new command puts a 7-word
       FCP_CMND between two full data frames, and their start-to-start
       interval becomes 266 port cycles against the goal of 259.
     - high
     - The figure frame_cycles subtracts the words of other frames sent
       between two consecutive full data frames on one port. The bench MAC
       holds ready high, targets keep XFER_RDYs ahead, commands are 8 KB,
       and the run fails with fewer than 32 pairs per port.
     - test=workload, its ``FIGURE frame_cycles`` line against the goal
       bench_frame_cycles
   * - R2
     - In a stream of 32 KB writes, command N+1 is admitted only after both
       ports finish N. Each pair of data frames then spans at least 283
       cycles. Targets that serve the newest command first also hold up the
       freeing of space, which is done in allocation order.
     - high
     - The range of full rate is derived (commands up to 16 KB, target
       turnaround up to about 1,800 port cycles) and stated for the host with
       its split rule for writes over 32 KB. The workload runs inside it.
     - test=large (32 KB commands, newest-first service, no deadlock, rate
       printed), test=workload
   * - R3
     - A target sends XFER_RDY for B, then for A. Serving the oldest ready
       entry frame by frame alternates frames of A and B, with two data
       sequences open and possibly one SEQ_ID.
     - high
     - At most one data sequence is open per port. A burst starts only when
       its first frame is in the buffer and runs to its end. An FCP_CMND
       between data frames takes a SEQ_ID other than the open sequence's.
     - message model (two exchanges interleaved on one port), test=interleave
   * - R4
     - Exchange 7 fails locally on port 0, the command completes and tag 7 is
       reused. The target's late FCP_RSP closes the new exchange before its
       data is sent, and the host gets GOOD for data that array 0 never
       received. A port reset does this to every open tag.
     - high
     - OX_ID carries the generation of the context in its high byte. An
       XFER_RDY or FCP_RSP that matches no open exchange is dropped and
       counted in PP_STALE.
     - message model (stale, duplicate and late frames), test=errors,
       test=port_reset
   * - R5
     - p0_rst_n asserts at word 120 of a 259-word frame with 10 pending
       bursts. The frame builder is not reset and, after release, writes the
       rest of the frame with no length entry and serves stale bursts. The
       context sweep also outlasts a reset sized to the clocks alone.
     - high
     - The port reset is synchronized into core_clk and resets that port's
       frame builder, parser, read path and both crossing sides. The port
       stays held until the sweep ends, and the release latency is stated.
     - test=port_reset, pipeline model (sweep)
   * - R6
     - core_rst_n asserts at word 100 of a port 0 frame with p0_tx_ready
       low. The synchronized reset forces valid low and clears the open-frame
       state. The MAC then sees a start without an end.
     - high
     - The streamer's open-frame state is reset by its own port reset only.
       On a core reset it closes an open frame with one end word flagged
       abort, held until the MAC takes it, and then keeps valid low.
     - test=core_reset
   * - R7
     - The ring side raises a register write and the core has captured it.
       ring_rst_n clears the request and its held data, and the core
       completes the write with changing data, altering a register that a
       ring reset must keep.
     - medium
     - ring_rst_n and core_rst_n each reset both sides of the ring handshake,
       and both minimum lengths cover its round trip.
     - test=ring_reset
   * - R8
     - The locked cell figure of 100,000 lets the synthesized netlist hold
       150,000 cells.
     - medium, not adopted
     - The locked figure is a ceiling at twice the estimate, because
       synthesis settings alone (register keeping, scan, flattening) move the
       count by about half, and a locked figure cannot be mended later. The
       50,000 estimate is held by PENDING_BURSTS.
     - the cell count and the chosen PENDING_BURSTS recorded in runs/ at each
       synthesis
   * - R9
     - With the pin channels kept, the north band needed 213.6 um and the
       south band 211 um of a 204 um core, and stacking both context pairs on
       the east edge needed 302 um of a 245 um edge.
     - high
     - The floorplan was derived again with every macro flush with an edge
       or back to back, pin channels of at least 14 um, and the regfiles in
       the centre band. The band sums are 203.85 um and 203.84 um.
     - band-sum assertion of the floorplan script and the floorplan check in
       CI; run 01 measured the core at 208.926 um wide, and both bands fit
   * - R10
     - 2,462 SRAM input pins with 50 ps hold from typical-only views, behind
       gated bank branches, need about 85 ps of padding each at FF, about
       750 um\ :sup:`2` of the budget of about 800 um\ :sup:`2`.
     - medium
     - The budget is split (SRAM inputs 45%, hif_clk and core_clk paths 15%,
       scan 15%, rest 25%). Write data is padded once on its 128-bit trunk,
       and each bank's gated branch is balanced to within 20 ps of the
       registers that drive its pins.
     - hold-buffer share by category at the first clock-tree run (run 02:
       3.2% of cell area) and on the routed layout; on run 10 the scan hops
       took 18.2% of the budget against their 15% share, and once chains
       were stitched gate by gate (run 12) the categories took 25.7%, 0.2%,
       0.6% and 13.7% of the budget, 4.02% of cell area in all

Two points were adopted without a finding of their own. Clock-gate enables
are forced on while their domain is in reset, so that synchronous resets see
clock edges, which test=reset_min covers from random start states. Every
unit's registers are gated by activity, not only the banks, ports and burst
queues, since the other units hold about 30% of the cells, which the idle-ratio
script covers at the first power run.


2 Requirements cross-check
==========================

Reading the plan against the requirements found the six further cases below.
Each is fixed in the design as specified.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One corrupted XFER_RDY or FCP_RSP stalls the engine for good, since no
       exchange can time out and space is freed in order.
     - high
     - Each exchange times out after a period set by the TIMEOUT register.
     - test=timeout
   * - S2
     - A repeated XFER_RDY for a range already requested can send another
       command's data and complete good.
     - high
     - An XFER_RDY is accepted only at the exchange's next unrequested
       offset, and otherwise the exchange fails with PROTOCOL.
     - test=errors
   * - S3
     - An early FCP_RSP frees buffer words that the host stream or a queued
       burst still uses.
     - high
     - Release needs all host data written and no burst queued or active on
       either port.
     - test=errors
   * - S4
     - After core_rst_n the generations restart, so a late FCP_RSP from
       before the reset can close a new exchange as good.
     - high
     - After a core reset, received frames are dropped and no exchange opens
       until the host sets CTRL.ENABLE.
     - test=core_reset
   * - S5
     - The data of a rejected command is undefined and could become the next
       command's data.
     - medium
     - The host always streams a rejected command's data, and the intake
       discards it through tlast.
     - test=errors
   * - S6
     - A received frame longer than the receive store blocks the port's
       receive path.
     - high
     - The receiver stores at most 64 words, takes the rest of the frame to
       its end word and marks the frame dropped.
     - test=errors


3 Review of ECO 1
=================

The change request of ECO 1 (release 1.1, port activity bits in STATUS) was
reviewed once before it was written, in one reading of the request, the
requirements, the released specification and interface, and the sequencer,
frame builder and ring RTL. The review looked for faults in ordinary
operation, at limits and at mode changes, and against the ECO's budgets. The
faults are listed below with their fixes, which *maize_mre interface*,
section 4.3, and *maize_mre specification*, section 5.8, now contain. E6
was found while the change was written, and E7 by the testbench after it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - An 8 KB burst builds its first frame and then waits between frames
       for host data or for tx_ready. An FCP_RSP closes the exchange early
       and the completion is taken. With activity taken as queue head valid,
       a held request or a frame in progress, the bit reads 0, the host
       writes P0_D_ID, and frames 2 to 4 carry the new address, because the
       header takes the addresses at each frame. Head valid also misses
       queued bursts whose data is not in the buffer yet, and a second
       FCP_CMND request can wait in the sequencer.
     - high
     - A port is active while it is held, an exchange is OPEN, any queue
       entry is occupied, a burst is open, an FCP_CMND request waits
       anywhere, or a frame is in progress.
     - bench cases of a stalled multi-frame burst after an early FCP_RSP
       (data late, and tx_ready low) and of a queued burst whose data is
       absent; the port activity check (``make eco1-activity``), which
       holds the bit to every term in each cycle, including a request
       waiting in the sequencer
   * - E2
     - Ten exchanges are open at a core reset. The context macros keep
       OPEN, and initialization writes IDLE without passing stage 2, so a
       count that treats initialization as a close goes to minus 10 and
       wraps, and one without a reset fails gate simulation from random
       starts. The sweep writes at stage 0, so a count hooked to stage 2's
       write-back never counts it.
     - high
     - The count is cleared by core reset, and initialization is not
       counted. The sweep's decrement is taken at stage 2 from the old word
       that it read. The specification states the invariant and why the
       count cannot wrap or go below 0.
     - bench core reset with exchanges open (test=reset_min), the 256-tag
       open and close case, gate simulation from random starts
   * - E3
     - Port 0 has tags 0 to 9 open when p0_rst_n pulses. The count reaches
       0 about 12 cycles into the sweep, and the bit would read 0 for the
       remaining 245 tags while the held bit still reads 1, so a bench case
       that asks for activity through the sweep fails against a correct
       build.
     - high
     - The port's hold is one of the activity terms, which also covers
       initialization.
     - bench port reset with exchanges open, read through the sweep
       (test=port_reset)
   * - E4
     - The request asked for an open and a close in one cycle on one port.
       An open enters both pipelines together and each pipeline holds one
       operation in stage 2, so no close meets an open on a port, and a
       summed count could not give per-port bits.
     - low
     - The case is replaced by back-to-back opens and closes on one port,
       and one port sweeping while the other closes exchanges.
     - those bench cases
   * - E5
     - The request put the row for a concurrent STATUS read in the register
       map section, while concurrent requests are tabled in section 6 of
       the interface.
     - low
     - The row is in section 6's table.
     - bench case of a STATUS read as a bit changes
   * - E6
     - A descriptor waits in the command queue, not yet taken by the
       sequencer, while the host reads both bits 0 and writes new addresses.
       Its exchanges open after the write.
     - low
     - None needed. Both of its exchanges open after the write and carry
       the new addresses throughout, which the interface states.
     - the address change case, whose later exchanges must carry the new
       addresses
   * - E7
     - The first RTL of the change counted an open only when its stage 2
       word was not OPEN. An open reads no low context word, so that word
       belongs to an earlier access, often an OPEN exchange of another tag.
       In test=workload the open of tag 4 was not counted, every later
       close was, and the count wrapped to 511, so STATUS read 0x18 at idle.
     - high
     - Every open counts. A tag opens again only after its command's
       completion, so an open never finds its context OPEN. The
       specification states this in the invariant.
     - every run's closing read of both bits 0, test=workload; the hand
       mutant open_state_tested puts the old term back



4 Review of ECO 2
=================

The change request of ECO 2 (release 1.2, spare cells) was reviewed once
before it was filed, in one reading of the request, the requirements, the
plan, the released specification and integration notes, run records 18 and
22, ECO 1's make rules and script, the sign-off configurations and the
sign-off command's description. Its faults are S1 to S5 below, and the
request was fixed for each. The plan of *maize_mre specification*, section
14, was then reviewed once more before the ECO was built, by a reader who
had no part in it and got the requirements, the request and the plan; its
faults are S6 onwards.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - One sign-off check cannot judge a correct spare, and its item goes on
       the pending list with a reason that starts with 'tool:'. The run
       then ends SIGNOFF OPEN, and a release run with --release allows
       nothing open, so the release could never be signed off.
     - high
     - With such a row the release run is made without --release, and the
       README says that release 1.2 is signed off except for that row.
     - the release run's record in runs/
   * - S2
     - The worst path, sequencer to context macro address at +64.3 ps at
       func SS, fixed through a spare 25 um away, gains up to 50 um of wire,
       about 75 ps at 1.5 ps/um, and ends near -11 ps before the spare's
       own delay.
     - high
     - The reach is derived from each cell's slack, with the spare's delay
       and a margin, and the grid is cut down to 8.7 by 9.0 um squares of
       LVT spares where slack is little (specification, section 14.2).
     - the measured reach per kind and region in ECO 2's run record
       (``make measure-spares``)
   * - S3
     - A spare flop stitched between chain flops A and B changes B's scan-in
       driver from A to the spare, which the frozen netlist item records by
       B's name, and the chain's length and parity change. A flop on a
       clock leaf adds a sink to a frozen tree.
     - high
     - Spare flops have CLK, D, SE and SI tied and stay outside the chains;
       the specification, section 14.4, says what a metal-only change must
       connect to use one.
     - the frozen check of ECO 2's sign-off, and the scan flush on
       unchanged chain lengths
   * - S4
     - The kit's scan flop SDFH has CLK, D, SE, SI and QN only, and this
       block's registers take their synchronous reset through a gate, so a
       spare flop put to use would have no spare reset gate near it.
     - low
     - Each spare flop has a reset gate of its own in its cluster, and the
       specification names the reset-tree connection.
     - the mix table of section 14.1 and the spare table view
   * - S5
     - runs/signoff.csv holds rows for maize_mre and maize_mre_eco1 only, so
       the release run's record check on ECO 2's configuration cannot run,
       and once rows exist it compares ECO 2 with itself.
     - low
     - ECO 2's configuration is run once with --record in the working tree
       and committed before the release run, and the comparison with
       release 1.1 is the run record's before-and-after table.
     - the committed record rows and run 23's record
   * - S6
     - A spare flop's CLK is tied, and OpenSTA's check_setup lists a
       register clock pin that no clock reaches as unclocked, even with
       set_case_analysis on it. Should sign-off's constrained check count
       it, 276 such pins would keep release 1.2 from SIGNOFF PASS.
     - high
     - The pins are tied through tie cells and reach no clock by design,
       so they are not removed or clocked to pass a check. Where the check
       fails on them alone, its item stays open with a 'tool:' reason, as
       S1 provides.
     - the constrained check of ECO 2's whole sign-off run
   * - S7
     - The plan sized the reach with the NAND2's delay for every kind. The
       fast AND5 has 52.1 ps and the fast XOR2 45.3 ps, so on the 58.9 ps
       sequencer path the AND5 serves at no distance, and an XOR2 fix at
       the half tile's reach ends at -24.6 ps.
     - high
     - The specification gives each kind's delay, the least slack that it
       serves and how much less far it reaches, and which kinds a fix on
       the worst path is built from.
     - section 14.2's table of kinds; the reach measurement, sized with the
       NAND2
   * - S8
     - A quarter tile's reach of 11.8 um serves fast spares from 66.2 ps,
       but the 58.9 ps path needs a fast spare within 9.4 um, and its
       quarter was given a cluster at the middle of all its cells.
     - high
     - A quarter tile that no cluster serves whole puts its cluster at the
       middle of the cells short of reach, the cells of least slack. A
       finer eighth tile was built once, with 5,430 cells and 137
       existing nets routed again against 93, and was not kept.
     - ``make measure-spares``, which lists every cell whose nearest spare
       of a kind is beyond its reach
   * - S9
     - One spare flop a tile gives the sequencer about five flops, where
       ECO 1 needed 18 within 4.5 um of their logic, and a flop 38 um away
       adds about 110 ps to its paths.
     - high
     - Every cluster holds a flop and its reset gate, within the same reach
       as its gates. The count rose from 3,670 to 4,140 cells.
     - the mix of section 14.1 and the reach measurement's flop column
   * - S10
     - The reset gate was an AND2 for an active-low reset, but 84 of the
       122 nets of the core reset tree are active-high and carry generated
       names, and ECO 1 used a NOR2 on such a net.
     - medium
     - The reset gate is a NOR2 fed by an active-high reset net and the
       inverse of the next state, as in ECO 1; the AND2 serves an
       active-low net. The trees are found from their synchronizers.
     - section 14.4 and the spare table view
   * - S11
     - A new path from a spare LVT flop through the fast BUFx4 into a
       context macro pin arrives 49 to 51 ps after the clock at FF, against
       the 58 ps that the pin needs with the hold uncertainty.
     - medium
     - The specification requires a new path to be timed for hold at FF
       before a change, with a standard cluster's BUFx2, the flow's hold
       buffer, for the delay that it lacks.
     - section 14.4 and the integration notes, section 8
   * - S12
     - The plan's standard cluster leakage left out the AND2 spare, and its
       idle ratio rise of under 0.1 point was low by half.
     - low
     - The figures come from ``scripts/spare_leakage.py`` on the final mix
       and the idle ratio from the measurement on ECO 2's layout.
     - section 14.5 and ECO 2's run record
   * - S13
     - The plan's RVT and LVT counts did not add up (77 fast clusters of 11
       LVT spares already exceed the 591 LVT cells stated), and its tie
       table and AND5 sentence contradicted each other.
     - low
     - The counts are taken from the database, and the tie table and text
       were corrected.
     - section 14.3 and the spare table view


5 Review of ECO 3
=================

The change request of ECO 3 (release 1.3, the sense key from short sense
data and the revision ID, in metal alone) was reviewed once before it was
filed, in one reading of the request, the requirements, the plan, the
released specification and interface, the integration notes, the parser,
ring, model and bench sources, ECO 1's and ECO 2's make rules, scripts and
sign-off configurations and run records 18, 23 and 24. Its faults are M1
to M5 below, and the request was fixed for each. The plan of section 15
of *maize_mre specification* as it stood at commit fe48c47, with the edit
table, the ECO and estimate scripts, the mutants and the sign-off
configuration, was then reviewed
once by a reader who had no part in it. That review was made after a
first build of the ECO in the working tree and before its recorded
sign-off and release run, not before the first build as the project's
rule asks; its faults are M6 onwards.

Section numbers in the table below are those of the specification and
interface as they stood at commit fe48c47, where these releases are built.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - ECO 1's copy is built from every ``eco/*.patch``, so an ECO 3 patch
       named there would enter the sources that releases 1.1 and 1.2 sign
       off against, and their equiv and rtl checks would fail; ECO 3's
       mutants under eco/mutants/ would be run on a copy without ECO 3.
     - high
     - ECO 3's patches, mutants, edit table and scripts live in eco/eco3/,
       outside both wildcards; ECO 3's copy is ECO 1's copy with
       ``eco/eco3/*.patch``; its mutants have their own target.
     - make eco3-mutants, and releases 1.0 to 1.2 signed off again after
       ECO 3 (the run records)
   * - M2
     - The model writes exactly FCP_SNS_LEN sense bytes and pads with 0,
       so a threshold of 2, a key kept on a format error and a key taken
       with FCP_SNS_LEN_VALID clear would all report the expected 0.
     - medium
     - The cases that must report key 0 carry 8 sense bytes beyond the
       announced ones with a non-zero key; the format-error case is a short
       payload that still holds a non-zero key byte; a one-port mutant is
       left to equivalence and the netlist bench.
     - make eco3-mutants, every mutant caught
   * - M3
     - Bench and model expected the design's ID_VALUE, so an old-ID mutant
       or a mistyped value would pass.
     - medium
     - The bench expects the interface's literal 0x4D524502 from its own
       package; the old-ID mutant edits the design's package.
     - the bench's ID read and the old_id mutant
   * - M4
     - Used spares keep their names, so a reach measured by name repeats
       release 1.2's result; measured on free spares, a cell of little
       slack whose spare was taken would fail a check that must pass.
     - medium
     - A spare is free when its inputs are on its cluster's tie nets and
       its output is open; the measurement passes with a listed exception
       for cells that lost their last spare of a kind to ECO 3.
     - make measure-spares on ECO 3's layout
   * - M5
     - ECO 1's new loads cost 19 ps of setup at SS, and no swap or resize
       is possible in metal, so the 14 ps above the bar could be lost.
     - medium
     - The plan estimates every new path and every driver that gains a
       load before the change; a spare BUF would take loads off a driver
       estimated below the bar (none was).
     - make eco3-plan and make eco3-estimate (section 15.5)
   * - M6
     - The first build carried no bench or model change, so the bench
       passed on releases 1.2 and 1.3 alike and proved nothing of ECO 3.
     - high
     - eco/eco3/bench.patch changes the model to the new rule, expects the
       literal ID and adds the sense cases of section 15.1 on both ports
       to the errors run; they are seen to fail on release 1.2's RTL.
     - the bench on the patched RTL and on ECO 3's netlist (sign-off)
   * - M7
     - Without M6, five of the six hand mutants survive, and the other
       two are caught only by chance through stale register values.
     - high
     - The directed sense cases (M6, M8).
     - make eco3-mutants, each mutant caught by a named run
   * - M8
     - The case table did not ask for an FCP_SNS_LEN field of 3 or more in
       the case with FCP_SNS_LEN_VALID clear, nor for sense bytes 12 and 13
       in the cases of 3 to 13, so a design ignoring the valid bit or ASC
       following the new threshold could pass.
     - medium
     - Section 15.1 asks for both.
     - the key_without_valid and asc_new_threshold mutants
   * - M9
     - The review record of ECO 3 was missing.
     - medium
     - This section.
     - this document
   * - M10
     - The layer plan named a range, not the masks that change; the
       touched nets already ran on M6 and M7, so all thirteen signal masks
       from M1 to M7 and V1 to V6 change.
     - medium
     - Section 15.6 names the thirteen masks and why a narrower set was
       not taken; the per-layer comparison lists them.
     - make eco3-masks and the run record
   * - M11
     - Port 1's buffer drives loads 57 to 63 um away, beyond section
       14.2's reach.
     - low
     - The exception and its reason are stated in section 15.3; the path
       keeps 135.7 ps of routed setup slack.
     - make eco3-estimate and sign-off's slack check
   * - M12
     - The two clock leaves that gain a sink are routed again whole, and
       the plan gave no figure for their latency or skew.
     - low
     - The estimate sessions print each leaf's clock arrival over its
       sinks before and after.
     - make eco3-estimate, sign-off's clock checks and the project's skew
       measurement
   * - M13
     - The estimate table passed pins that had no figure.
     - low
     - Pins that no check times are listed with their reason; any other
       pin without a figure fails.
     - a log with a D pin's figure removed, seen to fail
   * - M14
     - The plan's estimate could run only after the ECO was built.
     - low
     - make eco3-plan needs only release 1.2's database and the edit
       table, and the ECO is built only after it passes.
     - make eco3-plan
   * - M15
     - Section 15.3 named port 1's term wrongly, and section 15.5 left out
       loads and overstated the least driver slack.
     - low
     - Corrected.
     - section 15
   * - M16
     - The scan_en figures of the hand-off left out every spare_* flop by
       name, so the two spare flops that ECO 3 put on scan_en were not
       timed there. Found in the hand-off of release 1.3 after run 26, not
       by the plan review.
     - low
     - Scan-enable pins on a spare tie net are left out, and every other
       is counted, whatever its cell's name.
     - make handoff on release 1.3 (15,562 scan flops, 276 tied pins left
       out on release 1.2's layout and 274 on release 1.3's)


6 Review of release 2.0
=======================

The request for release 2.0 (release 1.3's engine in a compact outline)
was reviewed once before it was filed, in one reading of the request, the
released specification, the floorplan, grid and spare scripts, the
sign-off configurations and run 27. Its faults are C1 to C7 below, and the
request was fixed for each. The plan of section 16 of *maize_mre
specification* as it stood at commit fe48c47 was then reviewed once, before the first layout of the compact
outline, by a reader who had no part in it and who recomputed its sums,
positions and estimates against the scripts and the kit's views. Its
faults are P1 to P8, and the plan was fixed for each before the first
floorplan was built.

Section numbers and make targets in the table below are those of the
project as it stood at commit fe48c47, where these releases are built.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Release 1.3's regfiles stack each port's pair in its half of the
       centre band, 69.6 um for two, while a half of the compact band is
       29.7 um, so no position passes the floorplan check.
     - high
     - The four regfiles stand in one row at the band's east end (section
       16.3); the floorplan script asserts the column's vertical sum.
     - make compact-floorplan and make ci-compact-floorplan at commit
       fe48c47
   * - C2
     - A spare grid sized on placement or clock-tree slack overstates the
       reach of cells whose SLVT cells are later swapped to LVT, which
       spends slack down to 60 ps (runs 08 and 09).
     - high
     - The spare stage runs ECO 2's script on the routed layout after the
       routed ECO, and gates on the reach measured on the final layout,
       with passes that add clusters (section 16.7).
     - make compact-spares and its spare_reach gate at commit fe48c47
   * - C3
     - The bench runs (design.json), the memory models and the hand
       mutants lay outside the lock, so an area push could change what the
       design is checked against.
     - high
     - They are locked with the testbench, and sign-off's lock check
       compares them; no RTL, bench or model file changes for release 2.0.
     - signoff lock, the lock check of every sign-off run
   * - C4
     - Changes to shared scripts and make rules for the compact outline
       could change a rebuilt layout of releases 1.0 to 1.3 unseen.
     - high
     - runs/27_hashes.txt holds the hashes of run 27's routed DEFs, ECO
       netlists, chain records and ECO 3's synthesis; make signoff-1.0 to
       signoff-1.3 fail on any mismatch.
     - make check-hashes, and make check-hashes-case, in which it fails
       on a chain record with two flops swapped
   * - C5
     - The floorplan check and the utilization measurement held 54% for
       every layout, so the compact floorplan would fail them, and a
       target changed in place would stop them from holding releases 1.0
       to 1.3.
     - medium
     - Each release's floorplan targets (flow/floorplan_targets.mk and
       flow/floorplan_targets_compact.mk) give the target and tolerance,
       which both read.
     - make ci-floorplan, make ci-compact-floorplan and make
       measure-utilization at commit fe48c47
   * - C6
     - The plan gave no gate for detailed routing and no fallback when an
       attempt does not route.
     - medium
     - Detailed routing starts at no more global-route overflow than
       release 1.3's 23 edges with setup within 20 ps of met, routability
       is judged by the DRC count, and three attempts bound the search
       (section 16.9).
     - run records of each attempt
   * - C7
     - With the bump array's origin on the die's corner, 16 of the 108
       feed points fall off the compact die and VSS keeps 12 of its 16
       bumps, about 3.5% drop.
     - high
     - The feed points move into one table per outline; the compact one
       is derived by the same rule (P1, section 16.5), and the mesh is
       strengthened.
     - sign-off's drop analysis of release 2.0 (run 30), make
       check-feed-points at commit fe48c47
   * - P1
     - The pad rule of release 1.0's table also drops the VDD row at y =
       225 um on the compact die, so VDD keeps 16 of 20 bumps and 24 of
       108 points fall off, and VDD's estimate, 3.5%, was missing.
     - high
     - The bump array's origin is set 17 um west and south of the die's
       corner, which keeps all 20 VDD and 16 VSS pads on the die, and the
       chip must keep this alignment (section 16.5).
     - scripts/feed_points.py, which reproduces release 1.0's table, and
       sign-off's drop analysis
   * - P2
     - With M8 and M9 at 10.8 um and M7 at 21.6 um, bumps at x = 100 and
       125 um (origin on the corner) land on M9 straps with no M7 strap
       under them, and the M6 to M8 stack already gave 0.3 points of drop
       in run 06.
     - high
     - The straps that miss an M7 strap are named, the drop is judged on
       each rail against 2.7%, and M7 moves to 10.8 um before M6 is
       widened (section 16.5).
     - sign-off's drop analysis of release 2.0
   * - P3
     - Port 1's regfile pair, standing on the south band, covered the mouth
       of the bank 6 and 7 channel (x 118.68 to 136.68 um) and left a slot
       of 1.89 um for its read data; hanging it from the north band would
       cover the bank 2 and 3 channel.
     - high
     - Both pairs stand in the middle of the band, 12.87 um clear of
       either band, and the floorplan check fails any centre-band macro
       within 10 um of a bank channel mouth.
     - make ci-compact-floorplan at commit fe48c47, with
       tests/cases/floorplan_compact_mouth_covered.sed
   * - P4
     - The floorplan check's regfile rule failed the plan on six counts and
       its replacement accepted any position between the bands, a swapped
       row included.
     - medium
     - The row rule holds the order (port 1's receive and transmit stores,
       then port 0's), each pin face and the mouth clearance.
     - make ci-compact-floorplan at commit fe48c47, with
       tests/cases/floorplan_compact_row_swapped.sed
   * - P5
     - A regfile has all its pins, both clocks' sides, on one face, so port
       1's receive store facing west at x = 117.1 um widens p1_clk's span
       from 50.7 to 73.4 um, while the plan expected every span to shrink.
     - medium
     - Section 16.6 gives each clock's span and measures the routed skew
       against the 13.2 ps that release 1.3 left to the limit.
     - make measure-clocks on release 2.0
   * - P6
     - ECO 2's script cuts the compact core into 5 by 6 tiles of 37.89 um,
       not section 14.2's 6 by 7, and the plan gave no outcome for a miss
       after the last pass.
     - low
     - Section 16.7 gives the compact grid and its least slack, and a
       miss after the third pass fails the stage and is listed as open.
     - make compact-spares at commit fe48c47
   * - P7
     - A core of 3,510 sites (ratio 1.1994) fits the die limit too, so
       3,508 sites is not the widest within the check's tolerance.
     - low
     - The outline's rule is stated as a height at least 1.2 times the
       width, of which 3,508 sites is the widest.
     - section 16.1, make ci-compact-floorplan at commit fe48c47
   * - P8
     - Four more CI steps, with a second early sign-off and ECO 3's
       synthesis, put CI near or past its 20 minutes.
     - low
     - Release 1.0's early sign-off leaves CI (its layout is held to run
       27's hashes instead), and release 2.0's runs.
     - the release run's make ci times


7 Review of release 1.4
=======================

The request for release 1.4 (ECO 4, a status byte of 0 in PROTOCOL
completions and the ID 0x4D524503, in metal alone on release 1.3) was
reviewed once before it was filed, in one reading of the request against
the requirements and the project as released with release 2.0: the
interface's sections 2.4 and 3.8 to 3.10, the specification's sections 13
to 16, the merger, parser and sequencer, the reference model, ECO 3's
scripts and make rules, the sign-off configurations and runs 26, 27 and
32. Its faults are P1 to P7 below, and the request was fixed for each. The
plan of section 17 of *maize_mre specification* as it stood at commit
fe48c47, was then reviewed once,
before the edit table was committed and before the estimate or ECO 4's
script first ran, by a reader who had no part in it and who recomputed its
mapping, counts, distances and estimates against release 1.3's netlist,
spare table and routed slack. Its faults are Q1 onward, and the plan was
fixed for each before the edit table was committed.

Section numbers and make targets in the table below are those of the
project as it stood at commit fe48c47, where these releases are built.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Section 14.2's reach, D = (S - 10 - t) / 3, leaves a path near
       +10 ps. A status-byte path at S = 100 ps with a fast AND2 (t = 28.3
       ps) is in reach up to 20.6 um, and at 20 um estimates +11.7 ps, 38
       ps under the +50 ps bar, and a spare BUF on that same path would
       take it to -24.6 ps.
     - high
     - ECO 4 takes its spares within its own reach against the bar, D = (S
       - 60 - t) / 3 on each new or lengthened path (section 17.6); a BUF
       only takes loads off a loaded driver on an existing path, and
       otherwise a nearer or faster spare is taken, or the fix is cut where
       the slack allows it.
     - make eco4-plan before the ECO is built, make eco4-estimate against
       the routed slack in ECO 4's record, and sign-off's setup
   * - P2
     - A launching flop of the status path at S = 110 ps, 18 um from its
       half-tile cluster (reach 22.5 um), falls to 66.7 ps after a fast
       AND2 5 um away, still above +50, and its reach becomes 8.1 um
       standard and 12.0 um fast, a miss that the exception for a spare
       taken from a cell does not cover.
     - medium
     - The reach measurement also excepts cells whose reach shrank because
       ECO 4 took slack from their paths, listed with slack before and
       after; any other miss fails (section 17.8).
     - the spare reach measurement on ECO 4's layout
   * - P3
     - make eco3-protocol-status is hard-wired to ECO 3's mutant copy,
       built from eco/*.patch and eco/eco3/*.patch only, so it fails
       whatever ECO 4 does, and editing it would remove the target of the
       miss that releases 1.0 to 1.3 and 2.0 keep.
     - medium
     - make eco4-protocol-status runs the sense test with format-error
       statuses 0x02, 0x5A and 0xA5 on ECO 4's copy and must pass; ECO 3's
       target stays, failing, as the listed miss of the earlier releases.
     - both targets in the release run
   * - P4
     - The view selection defaulted to release 2.0 and sent any release
       that it did not know to the compact layout, so make views
       VIEW_RELEASE=1.4 would write release 2.0's views under 1.4's name.
     - medium
     - Release 1.4 joins the view selection with ECO 4's results, DEF,
       configuration and spare table, and an unknown release fails; the
       release run calls make handoff VIEW_RELEASE=1.4.
     - make handoff VIEW_RELEASE=1.4 in the release run
   * - P5
     - In a fresh clone make signoff rebuilds releases 1.0 to 1.3 and runs
       ECO 4 on that rebuild, which the frozen table and the mask
       comparison also take as the cut layout, while the hash check ran
       only in make signoff-1.3, so a rebuild that differs from the cut
       layout would still let release 1.4 pass.
     - medium
     - make signoff, and the rule of ECO 4's layout itself, check release
       1.3's rebuilt files against run 27's hashes before ECO 4's script
       runs.
     - make signoff in the release run
   * - P6
     - The lock holds release 1.3's bench, model and patches but nothing of
       ECO 4, and the bench that decides release 1.4 is built with ECO 4's
       bench patch, so a patch that took the expected ID from the design's
       constant, or expected the status byte on PROTOCOL, would pass the
       lock together with a matching RTL error.
     - medium
     - The patch adds cases and the ID literal only, changes no existing
       check and not the reference model, and its diffstat is in the
       record; ECO 4's hand mutants stand for it until it joins the lock
       at the review of release 1.4.
     - make eco4-mutants; the lock from its review on
   * - P7
     - The request timed the review before the first commit of a netlist
       edit, database or routed result, but netlists and databases are
       never committed, so an edit table built in the working tree before
       the review, as ECO 3's was, would meet the rule.
     - medium
     - These rows are committed before the edit table is committed and
       before the estimate or ECO 4's script first runs in any tree, and
       the record names both commits.
     - ECO 4's run record and the commit order
   * - Q1
     - The reach measurement lists cells whose reach shrank only when it is
       given release 1.3's reach listing, and a fresh clone's make signoff
       never measures release 1.3, so such a cell would count as a plain
       miss and fail the measurement, where section 17.8 lists it. No cell
       of the 69 in the fan-in of the changed pins falls out of reach on
       the plan's figures, so no verdict changes today.
     - low
     - ECO 4's measurements pass release 1.3's listing, and make
       measure-eco4 first measures release 1.3's spare reach when the
       listing is missing.
     - make measure-eco4, whose log shows the line of cells that lost
       reach to the change, and which fails when the listing is missing
   * - Q2
     - make signoff signs off release 1.4 from this release on and no
       longer release 2.0, which moved to make signoff-2.0, while section
       17.9 and the README's table of targets said nothing of it.
     - low
     - Section 17.9 names both targets, and the README's table of targets
       follows the Makefile.
     - the release run's make signoff and make signoff-2.0
   * - Q3
     - The decode path's estimate took section 14.2's delays at 2 fF, while
       the NOR2 drives eight spare inputs and about 21 um of wire; the
       kit's SS tables give about 66 ps for the NOR2 and 124 ps for the
       AND5 that follows, and the path's estimate falls from 143 to about
       121 ps. The two-stage bits 24 and 27 left out the wire between
       their stages (0.7 and 2.3 um). The hold range of the status pins
       was quoted from a pin inside a cone (29.3 ps, not 27.3 ps), c2's
       new path has two gate delays and not three, and shift mode's
       timing at the eight macro pins changes by the added delay.
     - low
     - Section 17.6 gives the corrected figures and sentences; every
       estimate stays above the bar, and make eco4-plan replaces the hand
       figures with timed ones in both modes.
     - make eco4-plan and make eco4-estimate in ECO 4's record
