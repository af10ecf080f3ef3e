=============================
maize_mre integration notes
=============================

maize_mre is delivered to the chip as one hard block in ASAP7, with host ports
on its west edge, the two array ports on its east edge, and the register ring
and scan ports on its south edge. It needs five clocks and four resets, and
takes its power from a mesh on M8 and M9. The ports and registers are
specified in *maize_mre interface*, and the design in *maize_mre
specification*.


1 Clocks
========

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
clock itself to the hif_clk pin, with its phase at the boundary, and the DMA
engine launches and captures the host signals on that same clock. The block
balances core_clk and hif_clk to the same insertion delay, and the two must
also arrive edge-aligned at their pins. Each clock tree in the block has at
most 350 ps of insertion delay and 80 ps of skew, and the Liberty views give
the insertion delay of each clock pin.


2 Resets
========

The four resets are active low, asynchronous at the pins and synchronized
inside the block. Each must be held for the minimum below with all clocks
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
RTL freeze, with west and east the long edges. The pins are grouped by
interface, and the prefix fixes both the edge and the timing budget of each
pin. The north edge has no pins. The groups lie on each
edge in the order below, with the bits of a bus in ascending index order in
the direction given. The exact positions are written out with the hand-off
views.

.. list-table::
   :header-rows: 1
   :widths: 10 30 48 12

   * - Edge
     - Span and direction
     - Groups in order
     - Pins
   * - West
     - 114.2 um above the south-west macro stack, south to north
     - host_cpl\_, host_wr\_, core_clk, hif_clk, core_rst_n, host_cmd\_
     - 330
   * - East
     - whole edge, port 0 in the upper half and port 1 in the lower, north
       to south
     - p0_tx\_, p0_clk, p0_rst_n, p0_rx\_, p1_tx\_, p1_clk, p1_rst_n, p1_rx\_
     - 284
   * - South
     - 33.8 um at the east end, west to east
     - scan_en, scan_in, scan_out, ring_rst_n, ring_clk, ring_in\_,
       ring_out\_
     - 53

Each port's budget at the boundary is given in *maize_mre specification*,
section 3.3. The block's constraints assume that every input is driven by
BUFx4_ASAP7_75t_R and that every output drives 10 fF.


4 Power
=======

M8 and M9 carry power only and signals use M1 to M7. Chip signals are not
routed over the block for that reason. The standard-cell rails are on M1 and M2 with straps on
M5 and M6, and the SRAM supply pins on M4 are strapped on M5. The chip connects
its grid to the block's mesh on M9.

The static drop analysis uses the SRAM power figures below, estimated at full
rate.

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

The block keeps its static drop within 3% on each rail (18.9 mV at 0.63 V),
judged at SS, 0.63 V, 100 C, with feed points on M9 that stand for the chip's
bump array. In a hierarchy the drops of the levels add. The chip's drop from
its bumps to the block's M9 mesh and the block's own drop therefore share the
chip's total limit, and the chip must budget its own part so that the sum stays
within it.


5 Scan
======

The block has 16 scan chains, from scan_in[i] to scan_out[i]. In the shift mode
scan_en is held at 1 and one test clock of 10 ns (100 MHz) drives all five
clock pins. scan_en also opens each clock gate of the block to let gated
branches shift. The chains cross clock domains, with a lock-up latch at each
change of clock tree. In functional operation scan_en is held at 0. The scan
ports have 40% of the test period outside the block, the host ports 45% and
the array ports 50%.


6 Hand-off views
================

The Makefile builds the views below from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Content
     - Variants
   * - GDS
     - merged layout of the block with its macros
     - one
   * - LEF
     - abstract with pins and obstructions
     - one
   * - Liberty
     - timing model of the block's ports
     - one per corner (SS, TT, FF)
   * - Netlist
     - gate-level Verilog with scan inserted
     - one
   * - SPEF
     - extracted parasitics
     - one, since the kit has one set of extraction rules for every corner
   * - SDC
     - constraints of the block
     - one per mode (func, shift)
   * - Pin order
     - position of every pin on its edge
     - one


7 Estimated figures
===================

The figures below rest on estimates and are marked as such wherever they
appear.

* The kit's SRAM and regfile views are typical only. Their timing carries a
  10% derate (clock to output 240 ps against 218 ps in the abstract, setup and
  hold 50 ps). Each macro path in the Liberty views at SS and FF is an
  estimate for that reason.
* The SRAM power figures of section 4 are estimates at full rate.
* The target turnaround of about 1,800 port cycles for full rate includes an
  estimated 20 port cycles of engine latency.
