================================================
30 Release 2.0, the compact outline, sign-off
================================================

This run builds release 2.0 in the working tree at commit 76bfc18 and
signs it off once with ``--record``. ``make signoff SIGNOFF_FLAGS=--record``
built the compact flow of run 29's fifth floorplan through detailed
routing, the routed ECO, the spare stage and the GDS, wrote release 2.0's
views, and ran ``signoff run signoff/maize_mre_compact.toml -j 8 --record``
beside ``make measure-compact``, then ``make timing-sides-compact``; the
make ran on CPUs 4 to 14 with the measurements on 11 to 14. The figures
below come from their logs, from ``scripts/wire_stats.py`` on both final
DEFs, and, for release 1.3, from run 27 and this session's sign-off of
release 1.3 on the same files (run 31).

1. Routed ECO and spares
========================

The routed ECO of release 1.0 ran unchanged. The tree balance and the
threshold swap left the flow's setup at 60.0 ps, the input-port hold
stage added 6 buffers in the functional mode and 130 in the shift mode.
ECO 2's script then placed the spare grid on that layout; its labels name
its own first input, release 1.1, which here is release 2.0's routed ECO.

.. code-block:: text

   eco: 1580 SLVT cells, 1475 to LVT, 105 kept (setup floor 60 ps, hold floor 7.0 ps)
   eco: func at fast, routed, worst input port hold 12.1 ps at u_rxc1.word_data[61]$_DFF_P_/D
   eco: shift at fast, routed, worst input port hold 12.0 ps at u_rxc0.word_data[24]$_DFF_P_/D
   eco2: 61542 logic cells, 0 with too little slack for any spare
   eco2: 233 clusters, 3495 cells, spares 1.17 um from their targets on average, 7.29 um at most
   eco2: router DRC violations 0
   eco2: wiring faults 0, antenna faults 0
   eco2: cells removed 0, resized 0, moved 0 (the log gives one line each)
   eco2: existing nets routed again 91
   spare_reach: 0 of 61542 servable cells have a spare kind beyond their reach, 0 cells no spare can serve
   compact-spares: every logic cell within spare reach after 0 passes

The grid has 5 by 6 tiles of 37.89 um (specification, section 16.7): 5
standard and 1 fast tile clusters, 29 standard and 6 fast at half a tile,
and 111 standard and 81 fast at a quarter. The gate passed at once, so no
pass of ``flow/spare_pass.tcl`` ran.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS maize_mre_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   PASS  goals        3 of 3 items passed
   drop/VDD  2.1516 % (at most 3), 13.6 mV at u_txc1.u_store.u_macro (140.86, 126.528)
   drop/VSS  2.2016 % (at most 3), 13.9 mV at u_txc1.u_store.u_macro (140.86, 126.144)

The record check is not applicable in a run that writes the figures; the
release run compares them. ``make timing-sides-compact`` read the hold
from input ports from sign-off's reports: +11.4 ps at FF in the shift
mode (u_rxc0.word_data[8] from p0_rx_data) and +12.0 ps in the functional
mode, against +13.6 ps on release 1.3, with the limit at 10 ps. The
flow's timing lies 5.6 to 12.0 ps below sign-off's in six setup rows of
the eighteen (release 1.3: two), always on the safe side; its worst
setup is 58.5 ps at SS against sign-off's 64.1. Every project measurement passed
(``measure: PASS``), and ``runs/30_signoff.txt`` holds the excerpt of the
sign-off report.

3. Before and after
===================

The table below compares release 2.0 with release 1.3 (run 27). Setup
and hold are sign-off's worst in each mode and corner; cells count every
standard cell but fill, decaps and taps.

========================================  ====================  ====================
Figure                                    Release 1.3           Release 2.0
========================================  ====================  ====================
Die (um)                                  211.086 x 253.26      191.592 x 229.5
Die area (um2)                            53,460                43,970
Core (um)                                 208.926 x 251.1       189.432 x 227.34
Starting utilization                      54.0%                 65.7%
Final utilization                         57.2%                 69.4%
Cell area, LVT / RVT / SLVT (um2)         894.0 / 9,988.5 /     878.1 / 9,930.6 /
                                          34.3                  27.6
Cells, LVT / RVT / SLVT                   6,023 / 60,580 /      6,111 / 59,200 /
                                          168                   150
Cell area, all (um2)                      10,916.7              10,836.3
Hold buffers                              5,038, 421.0 um2,     4,604, 387.5 um2,
                                          3.86%                 3.58%
Setup func SS / TT / FF (ps)              +64.2 / +307.6 /      +64.1 / +311.1 /
                                          +385.2                +383.5
Hold func SS / TT / FF (ps)               +23.2 / +15.5 / +6.2  +26.3 / +16.7 / +9.8
Setup shift SS / TT / FF (ps)             +4,091.6 / +4,283.0   +4,122.8 / +4,307.5
                                          / +4,385.5            / +4,408.1
Hold shift SS / TT / FF (ps)              +23.2 / +15.5 / +6.2  +26.3 / +15.0 / +6.0
Hold from input ports (ps)                +13.6 (func, FF)      +11.4 ps (shift, FF)
Workload power (mW)                       44.628                44.666
Standard cells, workload / idle (mW)      8.4329 / 1.1241       8.4544 / 1.0904
Idle ratio                                13.3%                 12.9%
Drop VDD / VSS                            2.78% / 2.60%         2.15% / 2.20%
core_clk skew, insertion SS (ps)          66.8, 300.3           68.5, 289.8
hif_clk skew, insertion SS (ps)           22.8, 273.5           23.1, 267.4
p0_clk skew, insertion SS (ps)            54.9, 293.7           36.8, 285.2
p1_clk skew, insertion SS (ps)            51.1, 295.2           40.0, 276.1
ring_clk skew, insertion SS (ps)          32.4, 278.5           23.8, 276.7
Wire M2 / M3 / M4 (um)                    73,546 / 154,516 /    68,579 / 140,614 /
                                          119,119               104,059
Wire M5 / M6 / M7 (um)                    160,634 / 107,157 /   152,190 / 121,825 /
                                          80,392                90,218
Wire, all (um)                            695,363               677,485
Vias V1 / V2 / V3                         239,743 / 279,454 /   236,040 / 276,477 /
                                          101,294               100,504
Vias V4 / V5 / V6                         46,451 / 25,108 /     47,383 / 28,236 /
                                          13,019                17,596
Vias, all                                 705,069               706,236
Global-route overflow, first / last       23 / 17 gcell edges   62 / 50 gcell edges
Detailed-route DRC                        0                     0
Spares, clusters and cells with ties      276 and 4,140         233 and 3,495
========================================  ====================  ====================

The compact layout has 14% more wire on M6 and 12% more on M7, and less
on every other layer: the horizontal traffic that crosses the regfile row
rises to M6 over the stores (run 29). The insertion delay fell on every
tree, by 10.5 ps on core_clk, and the port trees' skew fell by 11 to 18
ps, since their sinks lie closer together; core_clk's skew rose by 1.7
ps, within its bound. The drop fell by 0.6 and 0.4 points with the doubled
mesh and the aligned bumps, both well under the plan's goal of 2.7%.
Release 2.0 holds 1,310 fewer cells than release 1.3, mostly 434 fewer
hold buffers and 645 fewer spare and tie cells, since its 233 clusters
serve the smaller core.

4. Pictures
===========

``runs/30_compact.png`` is the routed layout (``make compact-pictures``,
M4 and M5 shown) and ``runs/30_congestion.png`` the congestion map of its
global route, whose 62 entries all lie at the edges of port 1's receive
store and the west edge of port 1's transmit store.

5. Not run or not judged
========================

The record check compared nothing in this run, which wrote the figures.
``flow/spare_pass.tcl`` did not run on this layout. The global-route gate
of the plan was not met (run 29).
