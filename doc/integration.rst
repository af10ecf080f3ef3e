=============================
maize_mre integration notes
=============================

maize_mre is delivered to the chip as one hard block in ASAP7, with host ports
on its west edge, the two array ports on its east edge, and the register ring
and scan ports on its south edge. It needs five clocks and four resets, and
takes its power from a mesh on M8 and M9. The ports and registers are
specified in *maize_mre interface*, and the design in *maize_mre
specification*.

The hand-off, release 3.1, is the set of views in section 7, all written
from one routed layout. The figures of that layout come from its sign-off,
run 38, and from the project's measurements and ``make handoff`` on the same
database. Clock periods, port budgets, reset lengths and the pin order are
design values. Figures that rest on the memories' typical-only views or on
estimated power are marked as estimates, and section 9 lists what they rest
on.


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
     - 158.6
     - 507.5
   * - hif_clk to core_clk
     - hold
     - 35.2
     - 15.6
   * - core_clk to hif_clk
     - setup
     - 214.5
     - 547.4
   * - core_clk to hif_clk
     - hold
     - 140.1
     - 63.7

A late hif_clk edge reduces the hif_clk to core_clk setup slack and the
core_clk to hif_clk hold slack, and an early one the other two. The rising
edge of hif_clk may therefore reach its pin before the coincident rising edge
of core_clk by no more than the least of the hif_clk to core_clk hold and
core_clk to hif_clk setup slacks above, and after it by no more than the least
of the hif_clk to core_clk setup and core_clk to hif_clk hold slacks, both
corners included. The chip should aim at equal arrival.

1.3 Insertion delays
--------------------

Each port budget counts from the clock arrival at one register of its
domain, the one whose arrival is nearest the mean over all the domain's
registers, so the chip's own registers on an interface must be clocked at
that same latency for the budgets of section 4 to hold. The table below
gives each domain's mean arrival from sign-off, and the earliest and latest
arrival over the whole domain from the clock tree measurement
(``make measure-clocks``). Both leave the derates out, but they come from two
extractions of the layout. Sign-off's mean lies 4.7 to 7.8 ps later than
the measurement's own mean of the same domain at SS and FF, so the table's
means are the later of the two.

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
     - 257.9
     - 226.3
     - 303.9
     - 157.5
     - 137.1
     - 192.9
   * - hif_clk
     - 268.4
     - 250.9
     - 273.7
     - 163.1
     - 149.2
     - 163.3
   * - p0_clk
     - 260.3
     - 245.5
     - 285.2
     - 157.1
     - 146.2
     - 174.0
   * - p1_clk
     - 262.7
     - 237.1
     - 283.4
     - 158.7
     - 143.7
     - 170.8
   * - ring_clk
     - 278.9
     - 260.3
     - 284.9
     - 174.5
     - 160.0
     - 178.5

The same measurement finds the register that the constraints pick in each
domain. The registers and their offsets from the domain's mean, with the
derates taken off, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Clock
     - Reference register
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk
     - u_parser0.burst_len[13]
     - -0.1
     - +0.1
     - +0.1
   * - hif_clk
     - u_intake.data_mem_q[0][91]
     - +0.1
     - 0.0
     - -0.1
   * - p0_clk
     - u_txc0.tx_data[53]
     - +0.1
     - -0.1
     - -0.2
   * - p1_clk
     - u_txc1.tx_data[12]
     - +0.8
     - +0.1
     - -0.4
   * - ring_clk
     - u_ring.ring_out_data[2]
     - -1.7
     - -0.3
     - +0.2

The specification's limits are 350 ps of insertion delay and 80 ps of skew in
every domain, and the clock tree measurement holds every domain to both. At
SS the midpoints of core_clk and hif_clk lie
2.8 ps apart, and at FF
8.8 ps. The Liberty views carry
each clock pin's insertion delay as a clock tree path, for a chip tool that
balances to them.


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

STATUS bit 3 (port 0 active) and bit 4 (port 1 active) each read 1 while
anything remains on its port that can still build a frame with the configured
addresses, and while the port is held, so both read 1 during the
initialization of step 4 (*maize_mre interface*, section 4.3).

To change S_ID, P0_D_ID or P1_D_ID later, the host stops sending
descriptors, takes every completion, reads STATUS until bits 3 and 4 both
read 0, and then writes the addresses. Taking the completions alone is not
enough, because bursts of exchanges that ended early still build frames
afterwards.

A core reset in operation loses every command in the engine without a
completion and returns the registers to their reset values. What the host
ports do while core_rst_n is asserted is specified in *maize_mre interface*,
section 5.1. After the reset the host must repeat steps 4 to 6, and must set
CTRL.ENABLE only after the exchanges opened before the reset have been
terminated on both ports. Because the engine sends no ABTS, the system
decides how they are terminated.

A port reset cuts a frame in transmission without an end word. p0_rst_n and
p1_rst_n are therefore asserted together with the reset of that port's MAC
transmit path. A ring reset keeps the register values and does not disturb
traffic.


3 Pins
======

The outline is a rectangle at 1.2 to 1, with west and east the long edges
and a margin of 1.08 um between core and die. Its sizes are given in the
table below (*maize_mre specification*, section 10.1). The north edge has no
pins.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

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

The pin order is kept in one file, ``flow/pin_order.txt``. It names each
stretch of an edge with its layer and direction, and the groups on it in
order with the bit order of every bus. The pin placement reads it, and the
floorplan check in CI holds the placed pins to it, edge, layer and rank. The
order is an input of the floorplan rather than a list written back from the
routed layout, because it is a floorplan decision. A file that placement
reads cannot drift from the layout, while a list written after routing would
only record what placement did. The exact position of every pin follows from
that order and the macro bands, and is written from the routed layout into
``maize_mre_pins.txt`` with the views.

The table below gives the order. On each stretch the pins are spread evenly
from its first end to its second in the order listed, a bus in ascending bit
order. The first and last positions are the centres of the group's first and
last pins, measured from the die's south-west corner.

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

The mean pitch is 0.352 um on the west edge, 0.863 um on the east edge and
0.658 um on the south edge. Side pins lie on the die edge on M4 and bottom
pins on M5. The VDD and VSS pins are the M9 straps of section 5.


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
     - 304.4
     - 130.4
     - 528.0
     - 220.5
   * - p0\_
     - p0_clk
     - 272.3
     - 122.5
     - 463.2
     - 210.4
   * - p1\_
     - p1_clk
     - 279.9
     - 124.3
     - 463.0
     - 207.6
   * - ring\_
     - ring_clk
     - 420.3
     - 101.7
     - 486.3
     - 236.1

The hold needs are larger than a flop's because the block's tree delays its
capturing clock. A chip register that is clocked at the latency of section 1.3
launches late enough to meet them.


5 Power
=======

M8 and M9 carry power only and signals use M1 to M7, so chip signals are not
routed over the block. The standard-cell rails are on M1 and M2 with straps on
M5, M6 and M7, and the SRAM supply pins on M4 are strapped on M5. The mesh on
M8 and M9 has straps 1.6 um wide, and each rail's straps repeat every
21.6 um. The chip connects its grid to the block's mesh on M9, whose straps
are the block's VDD and VSS pins (*maize_mre specification*, section 10.5).

The static drop was analysed with ideal sources at 60 VDD and 48 VSS feed
points on M9. They stand for the chip's bump array. Each rail's bumps lie on
a 50 um grid, VSS offset from VDD by 25 um in both directions, and the
array's origin lies on the die's lower-left corner, so that the first VDD
bump sits at (25, 25) um on the die. A bump feeds the block when its 16 um
pad lies wholly on the die, which holds for 20 VDD and 16 VSS bumps. The VSS
row at y = 250 um has its pads off the die. Each bump is moved to the
nearest M9 strap of its rail, where its pad covers three points 6 um apart.
``signoff/maize_mre.feed_points.toml`` lists the points, written by
``scripts/feed_points.py`` from the floorplan (*maize_mre specification*,
section 10.5). The table below gives the block's own drop from those points
at SS, 0.63 V, 100 C.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Rail
     - Block drop
     - Left to the chip
     - Worst point
   * - VDD
     - 2.74% (17.3 mV)
     - 0.26%
     - u_txc0.u_store.u_macro, (163.466, 150.288) um
   * - VSS
     - 2.58% (16.2 mV)
     - 0.42%
     - u_txc1.u_store.u_macro, (163.466, 102.864) um

The drops of the levels add, so the chip's drop from its supply to the block's
feed points must stay within what the block leaves of the 3% limit on each
rail. That share holds only for bumps at the positions above. The chip must
place the block so that its bumps fall there, or repeat the block's drop
analysis with its own feed points.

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

In the sustained workload the block draws 44.7 mW at SS,
of which 37.5 mW is in the macros. That share is an
estimate, as the macros' views are typical only.


6 Scan
======

6.1 Chains
----------

The block has 16 scan chains, from scan_in[i] to scan_out[i], holding all
15,562 registers. In the shift mode scan_en is held at 1
and one test clock of 10 ns (100 MHz) drives all five clock pins. scan_en
also opens each of the 294 clock gates, so that gated branches shift. The
chains are stitched in placement order and cross clock domains, with
35 lock-up latches where a chain changes clock tree.
In functional operation scan_en is held at 0.

The chains hold 972 or 973 flops. Each scan flop passes its
scan input on inverted, so a chain with an odd number of flops delivers the
complement of what entered it. Chains 0, 2, 3, 5, 7, 8, 10, 11, 13 and 15
do so. The flow writes the chain record, every chain's flops in order, to
``build/flow/scan_chains.txt`` and each chain's length, lock-up latches and
parity to ``build/flow/scan_summary.txt``. Test
patterns must be generated on the hand-off netlist and that chain record.
The scan flush (``make measure-scan``) shifts a pattern through every chain
of the final netlist and is one of the sign-off measurements.

6.2 scan_en
-----------

scan_en is a constant in both sign-off modes, and a false path in the layout
flow so that the scan hops get their hold repair. The delay of its buffer tree
is therefore timed nowhere, and the change of scan_en is not timed by the
sign-off of this block. The table below gives its arrival and slew at every
scan-enable pin, read from the routed netlist with the flow's extraction
(``make views-scan-enable``). Arrivals count from a change at the scan_en pin,
driven by BUFx4_ASAP7_75t_R, with the shift mode's 5% derates. The
scan-enable pins of the spare flops, which their tie cells hold, are left
out.

.. list-table::
   :header-rows: 1
   :widths: 10 20 24 24 22

   * - Corner
     - Pins
     - Latest arrival (ps)
     - Earliest arrival (ps)
     - Worst slew (ps)
   * - SS
     - scan flops
     - 2,242.7
     - 140.4
     - 166.8
   * - SS
     - clock gates
     - 1,730.7
     - 301.2
     - 134.3
   * - FF
     - scan flops
     - 1,070.3
     - 70.0
     - 90.1
   * - FF
     - clock gates
     - 820.2
     - 168.0
     - 79.2

With the flop's setup time and the test clock's 300 ps uncertainty, scan_en
needs 2,373.2 ps at SS (1,261.6 ps at
FF) from a change at its pin to the next rising edge of the test clock at the
block's pins. A change made at a rising edge itself leaves
-151.4 ps of hold at the scan flops at SS and
-114.0 ps at FF, a negative figure where the earliest branches
of the scan_en tree are faster than the clock trees. The tester must
therefore change scan_en at least 0.2 ns after one
rising edge of the test clock and at least
2.4 ns before the next. A change on
the falling edge of the test clock, 5 ns from each rising edge, meets both
while each stays below 5 ns.


7 Hand-off views
================

``make views`` writes the views of the routed layout into ``build/views``.
It starts no stage of the flow, so the layout is built first
(``make final``), and it writes the views again when the layout or one of
the scripts that write them changes. Each Liberty view is written in a
session of its own with one corner loaded, so that each carries its own
corner's clock-to-output times. The table below lists the views, how each is
made and what it rests on.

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
     - the timer's model writer, one session for each corner, from the
       functional SDC without set_driving_cell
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
     - ``flow/spare_table.tcl`` from the final database. It marks each
       spare free or used by its connections, lists the pins of a used
       spare with the nets they now join, and fails on a free spare's input
       not held by its own cluster's tie cell.
     - the routed layout and the functional SDC, for the flops' domains

``make handoff`` writes the views, reads each of them back once with the
open tools (``make views-readback``), and repeats the figures of sections
1.2, 1.3, 4 and 6.2 from them (``make views-scan-enable`` and the clock tree
measurement). A rebuilt layout is therefore described again by that one
target.


8 Spare cells and metal-only changes
====================================

The block carries clusters of spare cells, so that a later change of the
block can be made in metal and via layers alone, after its base masks are cut
(*maize_mre specification*, section 14). The clusters are placed on the
routed layout once its timing repair is done, so that their grid is sized on
the slack that the final cells keep. The reach on the final layout is the
gate of that stage. Where a logic cell has a kind of spare beyond its reach,
a pass adds a cluster at the cells that miss and the reach is measured again,
at most three times, and a miss left after the third pass fails the stage.
The layout carries 256 clusters, 3,840
spare cells with their tie cells, and the reach needed
no pass. Every spare is free. The spare table
``maize_mre_spares.txt`` of the views lists each spare with its master,
place, cluster, kind, threshold, tied pins and, for a flop, the domain of the
nearest functional flop.

A metal-only change may edit the M1 to M7 wiring and the V1 to V6 vias.
V0, which joins M1 to the cells' contacts, belongs to the cells' layouts
and is a base layer in this kit, as are the wells, diffusion, gates,
contacts and threshold layers. A change may not move, add, remove or
resize a cell, or change a threshold. M8 and M9 and the V7 and V8 vias
carry the power mesh and stay as they are. Every spare is a cell of one of
two fixed mixes, RVT at the block's usual drives or LVT at up to twice the
drive, so the fix's timing must be met with the spare's own drive and
threshold. A change is made in the steps below.

* Plan the change at gate level first. No tool computes a functional
  patch. Map the changed cones of the resynthesized RTL onto the released
  netlist by hand, and write an edit table, one line a pin, with the net
  that it leaves (a tie net or a functional net) and the net that it joins.
  Find the existing terms that the patch can read by simulating the
  released netlist, as its structure differs from a resynthesis.
* Estimate before building: each new or lengthened path, and every
  existing path through a driver that gains a load, at SS for setup and at
  FF for hold, on the released database with the edit table applied in
  memory. Where a driver would fall below the bar, a spare BUF takes the
  new loads off it.
* Free each spare from its ties. Cut each input that the fix drives from
  the cluster's tie net (spare_cNNN_tie_hi or spare_cNNN_tie_lo), and move
  the inputs that the fix does not use to the level that the function
  needs (a spare AND5 used as an AND4 takes its fifth input high). A used
  spare keeps its spare\_ name, so a spare is free only when every input is
  on its cluster's tie nets and its output is open. The spare table and
  the reach measurement tell free from used by connection.
* Connect it, destroy the wires of the touched nets only, and route them
  incrementally. Every net that gains or loses a pin is routed again whole,
  on any layer from M2 to M7, and each moved pin takes a new V1 landing on
  M1, so every signal mask from M1 to M7 and V1 to V6 can change, however
  small the change. A per-layer comparison of the two GDS files gives the
  masks that did.
* Time it again at SS and FF on the routed result, and run the sign-off
  with the released layout as the frozen start.

The kit has no antenna rules, and a metal-only change has no way to add a
diode, so no antenna repair is made or checked.

A spare flop has no reset pin and is on no clock and no chain. To use one,
connect its CLK to the clock leaf that clocks the register's neighbours of
the same function, which for a register behind a clock gate is a leaf of
that gate's tree, and only within that leaf's largest fanout. Where the
RTL register has a reset, take its D through the cluster's NOR2 reset gate
from an active-high reset net of that domain's reset tree (or through the
AND2 from an active-low one). Where it has none, the reset gate is free to
serve as a NOR2 in the fix. Join SE to the scan_en net of the flop before
it in the chain, so that it shifts with its neighbours, and stitch SI and
QN into a chain of its domain between two neighbouring flops. The chain
record, its length and its parity must then be written again, and the scan
flush run on the new lengths. The clock tree's skew is timed again, since
the leaf gains a sink.

The free spares never switch. They leak 16.4 uW at SS,
which the workload power of section 5 includes.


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
* The figures of sections 1.2, 4 and 6.2 come from the flow's extraction and
  OpenSTA, not from the sign-off's own extraction. The functional setup slack
  read that way is 60.6 ps at SS against
  sign-off's 64.6 ps.
* The target turnaround of about 1,800 port cycles for full rate includes an
  estimated 20 port cycles of engine latency.
