====================================
23 ECO 2, spare cells on release 1.1
====================================

This run builds release 1.2: ECO 2, 276 clusters of spare cells on release
1.1's routed layout (*maize_mre specification*, section 14), made in the
working tree by ``make eco2`` with ``eco/eco2.tcl`` and
``eco/eco2_sites.tcl``. ``make eco2`` rebuilt release 1.0's flow and ECO 1
from the committed scripts first, and their timing reports came out as run
22's. ECO 2's whole sign-off then ran once with ``--record``, which wrote
ECO 2's rows of ``runs/signoff.csv``, beside ``make measure-eco2``, ``make
views`` and ``make handoff``.

1. The change
=============

The script reads ECO 1's final database and its parasitics at the flow's
corners, takes every logic cell's worst setup slack in functional mode, and
cuts the core into tiles and squares by the rules of section 14.2. Each
square that holds logic gets one cluster of 15 cells: one of each of the 13
kinds of section 14.1 and a tie high and a tie low cell. Every spare input
is tied to its cluster's tie nets at the level of section 14.5, and every
output is left open. The clusters and cells by square and mix are given
below.

=============  ========  ====  =====
Square         Standard  Fast  Cells
=============  ========  ====  =====
tile           11        0     165
half tile      44        11    825
quarter tile   144       66    3,150
Total          199       77    4,140
=============  ========  ====  =====

The cells by master follow. Each kind has 276 cells, one in each cluster.

=====  ==================  ===  ===================  ===
Kind   Standard (RVT)      n    Fast (LVT)           n
=====  ==================  ===  ===================  ===
flop   SDFHx1              199  SDFHx1               77
reset  NOR2x1              199  NOR2x2               77
nand2  NAND2x1             199  NAND2x2              77
nor2   NOR2x1              199  NOR2x2               77
and2   AND2x2              199  AND2x4               77
or2    OR2x2               199  OR2x4                77
xor2   XOR2x2              199  XOR2x2               77
nor3   NOR3x1              199  NOR3x1               77
and5   AND5x1              199  AND5x1               77
aoi21  AOI21x1             199  AOI21x1              77
ao21   AO21x1              199  AO21x2               77
inv    INVx2               199  INVx4                77
buf    BUFx2               199  BUFx4                77
tiehi  TIEHIx1 (RVT)       276
tielo  TIELOx1 (RVT)       276
=====  ==================  ===  ===================  ===

In all, 3,139 cells are RVT and 1,001 LVT, and none is SLVT. Their area is
484.6 um\ :sup:`2`, 4.6% of release 1.1's cell area of 10,432
um\ :sup:`2`. The spare table view ``maize_mre_spares.txt`` lists every
cell with its place and tied pins. The flops' nearest functional flops are
in core_clk for 254 clusters, hif_clk for 14, p0_clk for 5, p1_clk for 1
and ring_clk for 2.

2. Placement
============

The ECO log gives the figures below.

.. code-block:: text

   eco2: release 1.1  setup    58.9 ps  hold    8.3 ps
   eco2: 62207 logic cells, 0 with too little slack for any spare
   eco2: 276 clusters, 4140 cells, spares 1.06 um from their targets on average, 6.78 um at most
   eco2: spares moved by the legalizer 0
   eco2: router DRC violations 0
   eco2: wiring faults 0, antenna faults 0
   eco2: eco 2        setup    58.6 ps  hold    8.2 ps
   eco2: cells added 4140
   eco2: cells removed 0
   eco2: cells resized 0
   eco2: cells moved 0
   eco2: new nets 552
   eco2: existing nets routed again 93
   eco2: filler cells removed 4079, added 5292

Each spare took the free sites nearest its cluster's point where every pin
that it connects reaches a free M2 track, 1.06 um from the point on
average. The legalizer, with every other instance locked, moved none of
them. 4,079 filler and decap cells under the spares were removed, and the
gaps were filled again with 5,292 smaller ones. The picture
``runs/23_spares.png`` shows the clusters, standard in orange and fast in
green, from ``make spare-picture``.

.. image:: 23_spares.png
   :width: 400
   :alt: spare clusters of release 1.2, run 23

3. Reach
========

``make measure-spares`` measured, for each of the 62,207 logic cells, the
nearest spare of each kind and the reach that its slack allows with the
standard and the fast NAND2's delay (section 14.2). Every cell has every
kind within its reach, and no cell has too little slack for a spare. The
largest distance from a logic cell to the nearest spare of each kind, by
region, is given below in um.

.. code-block:: text

   region               flop  reset  nand2   nor2   and2    or2   xor2   nor3   and5  aoi21   ao21    inv    buf
   centre band          17.4   17.1   17.3   16.8   17.6   16.8   17.6   16.9   17.9   17.3   17.2   18.0   16.7
   port-clock logic     32.0   32.0   31.7   31.4   31.2   31.2   32.3   30.9   32.3   31.1   32.0   30.9   31.5
   bank channels        27.6   27.1   27.1   27.8   27.9   26.8   26.6   26.6   27.5   28.2   28.2   27.6   28.2
   ring corner          21.4   21.4   21.9   22.1   21.1   22.2   20.9   21.5   22.3   20.8   22.5   20.8   21.4
   other channels       18.8   21.5   17.7   18.9   21.1   21.6   21.1   18.7   19.5   18.0   19.3   18.8   21.3
   spare_reach: 0 of 62207 servable cells have a spare kind beyond their reach, 0 cells no spare can serve
   spare_reach: PASS

The largest distances lie where slack is ample, as in the port-clock logic
at 425 MHz. The measurement sizes every kind with the NAND2's delay, and
the slower kinds reach less far by the amounts that section 14.2 tabulates.
On the bad input of ``make measure-case-spares``, release 1.1's layout
without spares, it fails.

4. Routing
==========

Only the 552 tie nets were routed, and no existing wire was destroyed. The
router's first pass left 104 spacing faults where new tie wires came near
existing ones, and it cleared them in two more passes by moving short
pieces of 93 existing nets. Each of those nets has wires over a spare cell
of the cluster that caused it, 51 of them over a tie cell, where a
cluster's wires meet. The changed shapes are 514 on M2, 399 on M3, 74 on
M4, 22 on M1 and 8 on M5 and M6, and the changes of one net span 2.0 um in
half-perimeter at the median and 22.8 um at most. The pin access rule kept
every spare pin clear on M2, but the tie wires run on M3 between a
cluster's rows, where an existing M3 wire on the next track must give way.
The request that no existing route move is therefore not met: 93 of 65,093
routed nets moved locally. ``runs/23_rerouted.txt`` lists them, each with
the spare nearest its wires.

A trial that also asked each connected pin for a free M3 track gave 92
moved nets, so the moves come from the tie wires between a cluster's
cells and not from the pins' access. Two other versions were built and
dropped. Cutting quarter tiles once more
gave 362 clusters of 5,430 cells, and 137 existing nets routed again.
Holding every existing net's wires as fixed special wires for the route let
the router finish with no fault in its own passes, but its final check then
counted the held copies as shorts, and the extraction found 25 nets whose
metal touched a tie net, so that version was not kept.

5. Sign-off
===========

``signoff run signoff/maize_mre_eco2.toml -j 8 --record`` ran in the working
tree at commit aaa67d7 on CPUs 0 to 7 and ended in SIGNOFF PASS, 29 checks
passed and the record check not applicable, since the run wrote ECO 2's
first rows of ``runs/signoff.csv``. ``runs/23_signoff.txt`` holds its
verdict lines, figures and selected items, of which some follow.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 57 s
   PASS  frozen       8 of 8 items passed, 268 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 687 s
   PASS  rtl          6 of 6 items passed, 938 s
   PASS  constrained  19 of 19 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 2197 s
   PASS  gatesim      24 of 24 items passed, 2071 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS maize_mre_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared ECO 2's layout with release 1.1's final DEF and
kept ports, netlist, clock tree, placement, pins, pin order and outline,
with spare_* excepted, which every change matched.

.. code-block:: text

   ports 0 changes, netlist 0 changes, clock_tree 0 changes, placement 0 changes
   pins 0 changes, pin_order 0 changes, outline 0 changes, listed 0 frozen.except names that match no change
   cells_added 4140, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 645

Its nets_rerouted counts the 552 new tie nets and the 93 existing nets of
section 4. The structure, equivalence, rtl, crossing and constrained checks
passed with no entry for the spares, their tied flop clocks and their open
outputs, so the 'tool:' fallback that the review's S1 and S6 provide was
not needed. The equivalence check proved
all 15,590 registers and 2,486 macro inputs against release 1.1's
synthesis, which is ECO 2's reference since the spares carry no function.

The project's measurements of ECO 2's layout (``make measure-eco2``) gave
the figures below.

.. code-block:: text

   hold_share: 5038 hold buffers, 421.0 um2, 3.86% of standard-cell area, limit 10%
   slvt_share: 0.3% of 66771 cells are SLVT, limit 35%
   utilization: start 54.0%, target 54% within 0.5
   utilization: final 57.2%
   scan_flush: every chain passes its pattern in its recorded length and parity
   reset_x: PASS (RTL and netlist)
   idle_gates: final: IDLE GATES PASS: 294 gates closed in the idle window; BENCH PASS
   idle_power: idle 1.1240 mW over workload 8.4330 mW is 13.3%, limit 15%
   clock_skew: SS core_clk 233.6 to 300.3 ps, skew 66.7 ps, every domain PASS

The first ``make measure-eco2`` failed the idle power and the clock tree
measurements, and the first spare reach run failed the same way: each
found 3,822 of 69,032 drivers without parasitics, over its bound of 1%.
3,588 of them are the spares' open outputs, which drive no net. The layout
measurements now leave open spare outputs aside and count the other 234,
which release 1.1 has too, and the three measurements passed when run
again on the same layout. The scan_en figures of ``make handoff`` counted
the 276 spare flops' SE pins, which their tie cells hold, among the
15,560 that scan_en reaches; they are now left out, and the figures are
release 1.1's within 0.8 ps.

``make views`` wrote release 1.2's views from ECO 2's layout, the spare
table among them (``spare_table: 276 clusters, 4140 cells``), and ``make
handoff`` read each view back with the open tools, as run 14 did for
release 1.0. The Liberty views of the three corners, the abstract, the
netlist with its parasitics under both modes' SDC, the pin order and the
GDS's top cell all read back, and the boundary figures of the integration
notes came out within 0.2 ps of release 1.1's; the notes now give release
1.2's.

6. Before and after
===================

The figures below set ECO 2's layout beside release 1.1's release run 22.
Slacks are sign-off's; the project's measurements are ``make measure-eco2``
against ``make measure-eco1``.

==============================  =======  =======  =================
Figure                          Run 22   Run 23   Change
==============================  =======  =======  =================
Setup, func SS (ps)             +64.3    +64.2    -0.1
Hold, FF both modes (ps)        +6.23    +6.17    -0.06
Hold from input ports, FF (ps)  +13.6    +13.3    -0.3 (shift mode)
Workload power at SS (mW)       44.611   44.628   +0.017 (+0.04%)
Leakage at SS (mW)              2.834    2.850    +0.016
Idle power ratio                13.2%    13.3%    +0.17 point
Cell area (um2)                 10,432   10,917   +485
Wire length (um)                692,432  695,119  +0.39%
Static IR drop, VDD             2.776%   2.777%   +0.001 point
Static IR drop, VSS             2.595%   2.596%   +0.001 point
Skew, core_clk SS (ps)          66.7     66.7     0
Insertion, core_clk SS (ps)     300.2    300.3    +0.1
Hold-buffer share               4.04%    3.86%    -0.18 point
SLVT share                      0.3%     0.3%     0
Final utilization               56.2%    57.2%    +1.0 point
==============================  =======  =======  =================

Setup and hold move by 0.3 ps at most, against the 18.8 ps that 2% of the
core_clk period allows, and power by 0.04%, within 2%. The leakage rises
by 16.2 uW, where ``scripts/spare_leakage.py`` estimated 16.6 uW for 199
standard and 77 fast clusters at SS, and the spares' leakage is all of the
power change, as their inputs never switch. The hold-buffer share falls
because the spares add to the standard-cell area beneath it. The flow's
own timing moved as little (setup at SS 58.9 to 58.6 ps, hold at FF 8.3 to
8.2 ps): the small changes come from the 93 existing nets that were
routed again and from the coupling of the new tie wires.

7. Release 1.1's power under release 1.0's bench
================================================

Release 1.1's workload power is 0.30 mW below release 1.0's (runs 16 and
18), and run 18 left the cause untraced. The sign-off power check was run
once on release 1.1's layout with release 1.0's bench and sources, by
``signoff/maize_mre_eco1_bench10.toml`` and ``make power-eco1-bench10``,
and once more on release 1.1's own configuration (``make power-eco1``).

======================  ========  =====================  ========
Part (mW)               Run 16    1.1 layout, 1.0 bench  Run 18
======================  ========  =====================  ========
total                   44.906    44.907                 44.611
internal                16.179    16.179                 15.919
switching               2.394     2.395                  2.359
leakage                 2.833     2.834                  2.834
clock                   2.344     2.345                  2.318
sequential              3.498     3.499                  3.445
combinational           1.350     1.350                  1.330
macro                   37.714    37.714                 37.519
======================  ========  =====================  ========

Release 1.1's layout gives release 1.0's figure within 0.001 mW under
release 1.0's bench, so the layout accounts for none of the 0.30 mW. The
power check averages over the whole workload run (69,338 ns under release
1.0's bench, 70,518 ns under release 1.1's). ECO 1's bench patch adds a
wait of 1 us and a closing STATUS read to every run, and that near-idle
tail of 1,180 ns lowers the average. Run 18's statement that the workload
window had the same edges in both runs was wrong: the bench's workload
figures have the same edges, but the power check does not use them. Run
again with its activity cut at 69,338 ns, release 1.1's configuration gives
44.907 mW, release 1.0's figure.

8. Open and unchecked
=====================

* 93 existing nets moved locally in the tie nets' route (section 4), where
  the request asked for none.
* The grid is sized with the NAND2's delay. A fix on a path of least slack
  with a slower kind has less reach, and the fast AND5 cannot serve the
  sequencer's worst path at any distance (specification, section 14.2).
* The reach and the clusters rest on the flow's timing at SS, which reads
  5.5 ps below sign-off's on the worst path.
* The spare table names one spare flop whose nearest functional flop is in
  p1_clk, five in p0_clk and two in ring_clk. Every spare flop is alike and
  takes its domain from the clock leaf that a change connects, so a p1_clk
  register can take any spare flop within its reach, which section 3 holds
  for every logic cell of the port-clock logic.
* No metal-only change was made with the spares, so the procedure of the
  integration notes, section 8, has not been exercised.
