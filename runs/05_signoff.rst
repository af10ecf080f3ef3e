===================================
05 Balanced trees and full sign-off
===================================

This run took the fixes of run 04 to GDS: the four scan-only clock pairs
bounded in the functional constraints, every tree balanced to core_clk's
mean insertion delay, SLVT tree cells, and each memory clock pin on a
copy of its nearest leaf driver placed beside that driver. The layout
is pictured in ``05_routed.png``.

1. Clock trees
==============

The trees were built with up to 50 ps of skew kept in hand and no skew
spent on timing. Delay cells at the roots then brought each tree to
core_clk's mean (5 on hif_clk, 8 on each port clock, 6 on ring_clk). On
the extracted layout at SS, without derates, the register clock pins
arrive as follows.

==========  =========  =============  ============  ==========
Clock       Registers  Earliest (ps)  Latest (ps)   Mean (ps)
==========  =========  =============  ============  ==========
core_clk    13,797     208.1          261.3         224.1
hif_clk     1,109      226.0          236.0         232.1
p0_clk      291        226.7          257.5         232.4
p1_clk      291        232.8          257.7         235.8
ring_clk    109        215.2          232.4         217.8
==========  =========  =============  ============  ==========

The spread within each domain is 53 ps or less and the latest arrival
262 ps, against 80 ps and 350 ps. With the 5% derates the latest clock
pin is bank 3's memory at 274 ps: its clock pin is at the north edge,
119 um from its leaf.

2. Timing and hold buffers
==========================

The flow's report on the extracted layout (setup at SS, hold at FF):

==========  ==========  =========
Clock       Setup (ps)  Hold (ps)
==========  ==========  =========
core_clk    +96.9       +10.1
hif_clk     +163.1      +3.2
p0_clk      +615.5      +9.9
p1_clk      +537.7      +7.7
ring_clk    +4,594.0    +5.9
==========  ==========  =========

Hold buffers take 535.7 um2, 5.1% of 10,491 um2 of standard cells,
against the limit of 10%. By category they take 99% of the hif/core
share, 83% of the scan share, 95% of the rest's share and none of the
memory share; no category is over its share.

=========  =====  ========  ============
Category   Cells  Area um2  Of its share
=========  =====  ========  ============
memory     0      0.0       0%
hif/core   1,875  155.8     99%
scan       1,634  130.3     83%
rest       3,001  249.6     95%
=========  =====  ========  ============

Global routing left 2 gcell edges one track over, each with free tracks
beside it, and detailed routing ended with no violation and no antenna
violation. The 16 chains were traced on the final database from each
scan input to its scan output: each holds the registers and lock-up
latches that the stitching recorded, with the recorded inversion.

3. Sign-off
===========

``signoff run --only slack,electrical`` passed: setup +99.8 ps and hold
+4.3 ps over both modes at SS, TT and FF. The whole run then took 64
minutes and gave SIGNOFF FAIL, with 25 checks passed (among them slack,
clocks, electrical, sdc, constrained, exceptions, equiv, rtl, gatesim,
bench, coverage, mutants, routing, lvs, power and ir) and four failing:

.. code-block:: text

   FAIL  structure  fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": p0_tx_half, p1_tx_half
   FAIL  crossings  fail unlisted/func: 9917 crossings with no [[crossing]] entry: u_intake.data_mem_q[3][128] (hif_clk) to u_intake.stat_tlast_q (core_clk), ...
                    fail reset/core_rst_n#2: core_rst_n, p0_rst_n, p1_rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  drc        fail rule/M7.W.2: 109 of 'Max. horizontal width of M7 : 640nm' at (111.08, 120.39) ...
                    fail rule/V6.S.1-2-3: 1268 of 'Min. spacing between V6 : 45nm' at (111.56, 125.91) ...
   ERROR record     runs/signoff.csv has no row for maize_mre

The static drop read 2.35% on VDD and 2.24% on VSS from the bump feed
points, against 3%, and power on the workload 44.9 mW. Excerpts of the
reports are in ``05_signoff.txt`` and ``05_timing.txt``.

The causes and what follows:

- p0_tx_half and p1_tx_half are tied to 0 in the transmit crossing's
  RTL, since every frame sent is a whole number of words. The
  configuration now lists them as constant outputs with that reason.
- The 9,917 unlisted crossings are all between hif_clk and core_clk,
  which the crossing search takes as unrelated. The configuration now
  names them as related clocks of a fixed phase. The reset entry for
  shift mode matched nothing, because shift mode is not searched, and is
  removed.
- Both DRC rules break at the power grid's stacks from the M6 straps to
  the M9 mesh: the stack's M7 shape took the 1.6 um width of the M9
  strap, and pdngen's V6 cuts stand 34 nm apart. The grid gains M7
  straps of 0.544 um under the M9 straps, with V6 cuts at a 0.078 um
  pitch and V7 cuts at 0.114 um.
- The record is written by a whole run with ``--record`` once the layout
  is final.
