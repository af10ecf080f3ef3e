==================================
18 ECO 1 on release 1.0's layout
==================================

This run builds release 1.1: ECO 1, the port activity bits of STATUS
(*maize_mre interface*, section 4.3, and *maize_mre specification*, section
5.8), made on the routed layout of release 1.0 at commit 4cfb376. Release
1.0's database was not rebuilt for it: ``make eco1`` found its stamps
unchanged and read the working tree's ``6_final.odb`` of run 15's layout,
whose routed DEF release run 17 had rebuilt byte for byte. The ECO's
sign-off configuration ``signoff/maize_mre_eco1.toml`` was then run in five
groups, each with ``--record``, which wrote the ECO's rows of
``runs/signoff.csv``. The goals and the record comparison need the figures
of a whole run, so they were left to the release run from a fresh clone,
run 19, which runs the whole sign-off in one run.

1. The change
=============

Each port pipeline counts its OPEN contexts in open_count, 9 bits, cleared
by the core reset, up at each open and down at each close or sweep of an
OPEN context. Each port's activity is the OR of its hold, a count not 0, an
open in stage 1 or 2, a command entry not yet opened, the frame builder's
clock-gate enable or reset, and a non-empty pending-burst queue. STATUS bits
3 and 4 read it live. The RTL, testbench and model changes are the patches
``eco/rtl.patch`` and ``eco/bench.patch``, which make applies to a copy of
release 1.0's sources in ``build/eco1/src``. Release 1.0's ``rtl/``,
``tb/``, ``model/``, ``flow/`` and ``constraints/`` are unchanged.

The first version of the RTL counted an open only when its stage 2 word was
not OPEN. The patched bench failed all twelve runs on it: an open reads no
low context word, so the word is an earlier access's, and in test=workload
the count missed the open of tag 4 and later wrapped to 511. Every open now
counts, since a tag opens again only after its command's completion. The
design review carries this as E7.

2. The ECO
==========

``eco/eco1.tcl`` reads release 1.0's ``6_final.odb`` and builds the logic as
cells joined to the existing nets that it reads, found by register and
clock-gate names. The close term is the next value of each pipeline's
rsp_valid register, taken from that flop's D net. The new cells are listed
below.

=========================  =====  =========================================
Cell                       Count  Use
=========================  =====  =========================================
SDFHx1_ASAP7_75t_R         18     open_count of both ports, scan flops
XOR2x2                     34     count next state and direction
AND2x2                     26     count enables, open decode
NOR2x1                     21     count hold terms, activity
AND5x1, AND4x1, AND3x1     20     lower bits agree, STATUS decode
NOR3x1                     5      opens in stages 1 and 2, STATUS decode
OR2x2, NAND2x1, NAND3x1    5      enables, waiting entry, queue occupancy
AOI221x1, AO21x1           4      activity OR and the two STATUS read bits
BUFx2                      1      isolates port 1's s2_op[1] from its load
Total                      134    all RVT
=========================  =====  =========================================

The specification estimated 125 cells. The close term arrives late, about
911 ps at SS behind the reset tree, so it enters each count bit three gates
before the flop, which costs 9 more gates than the plain counter.

* Placement: each new cell went to the nearest free sites to the cells it
  joins, 1.34 um from its target on average and 4.51 um at most. 161
  filler cells under them were removed and 74 placed again in the gaps. The
  legalizer ran with every other instance locked and moved nothing.
* Clocks: each port's 9 flops hang on existing leaves of that port's gated
  pipeline clock, ``clknet_leaf_2__017547_`` for port 0 (now 38 sinks, the
  tree's largest is 46) and ``clknet_leaf_11__017553_`` and
  ``clknet_leaf_6__017553_`` for port 1. No clock buffer was added.
* Scan: the 18 flops join chain 13 between flops of their own pipelines,
  which now holds 989 flops, and its parity is unchanged. Their scan_en
  pins join the nearest scan_en nets, at 41 loads at most.
* Routing: only the nets on new cells were routed again, incrementally. The
  router's 52 violations went to 0 in six iterations, and the wiring and
  antenna checks found nothing.
* Threshold swaps after routing: port 0's s2_op[1] and s2_op[2] registers
  and the reset buffer rebuffer5708 went to their LVT twins, because a new
  load had pulled their setup under 60 ps. The footprints are the same.

The ECO's own log gives the figures below.

.. code-block:: text

   eco1: release 1.0  setup    59.7 ps  hold    8.3 ps
   eco1: eco 1        setup    40.6 ps  hold    8.3 ps
   eco1: swapped      setup    58.9 ps  hold    8.3 ps
   eco1: new endpoints, worst setup slack 63.1 ps at u_sequencer.u_port1.open_count[8]$_SDFFE_PP0P_/D
   eco1: new endpoints, worst hold slack 21.0 ps at u_sequencer.u_port1.open_count[7]$_SDFFE_PP0P_/SI
   eco1: cells added 134
   eco1: cells removed 0
   eco1: cells resized 3
   eco1: cells moved 0

The worst paths through the new logic are the flow's figures at SS for
setup (63.1 ps, into bit 8 of port 1's count) and at FF for hold (21.0 ps,
the scan input of a new flop). The functional hold of the new flops' D pins
and of the STATUS read bits is at least 60 ps at FF.

3. Sign-off
===========

The groups ran on CPUs of their own, side by side, each with ``--record``:
timing; layout and decks; logic; function; and lock, design and bench
alone. Every check passed. Their verdict lines follow.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  bench        19 of 19 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 407 s
   PASS  gatesim      24 of 24 items passed, 2260 s
   PASS  mutants      2 of 2 items passed, 2418 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  crossings    8 of 8 items passed, 245 s
   PASS  frozen       7 of 7 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  rtl          6 of 6 items passed, 360 s
   PASS  slack        36 of 36 items passed, 801 s
   PASS  corners      11 of 11 items passed, 801 s
   PASS  parasitics   3 of 3 items passed, 798 s
   PASS  electrical   13 of 13 items passed, 798 s
   PASS  clocks       19 of 19 items passed, 1965 s
   PASS  constrained  19 of 19 items passed, 1964 s
   PASS  exceptions   3 of 3 items passed, 1963 s
   PASS  sdc          24 of 24 items passed, 1966 s
   PASS  placement    4 of 4 items passed, 58 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  macros       19 of 19 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 447 s
   PASS  routing      6 of 6 items passed, 1231 s
   PASS  power        7 of 7 items passed, 1313 s
   PASS  ir           2 of 2 items passed, 1614 s
   PASS  drc          3 of 3 items passed, 2769 s

The frozen check compared the ECO's layout with release 1.0's final DEF. It
kept ports, pins, pin order, outline, placement and clock tree, with the 18
count flops excepted as new sinks of the frozen trees.

.. code-block:: text

   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   placement 0 changes, clock_tree 0 changes (frozen.except allows 18)
   cells_added 134, cells_removed 0, cells_resized 3, cells_moved 0, nets_rerouted 219

The goals cells_moved at most 0 and cells_added at most 250 hold. The
equivalence check proved 15,590 of 15,590 registers' next states equal to
the synthesis of the patched sources, with scan_en at 0, and the rtl check
compared the final netlist with the patched RTL.

No mutant of the sign-off draw fell in the new logic, so the patched bench
was also run against ten hand mutants of it (``make eco-mutants``,
*maize_mre specification*, section 13.1), with the results of section 3.1.

3.1 Hand mutants
----------------

``make eco-mutants`` built each copy on the patched sources and ran the
twelve runs. The copy without a mutant passed all of them, and 9 of the 10
mutants were caught, as listed below.

.. code-block:: text

   bits_swapped: caught by random1 random2 errors timeout port_reset interleave
   count_bit8_stuck: caught by large
   count_reset_lost: caught by core_reset reset_min
   entry_dropped: survives
   open_not_counted: caught by every run
   open_state_tested: caught by every run
   queue_dropped: caught by errors
   stale_counted: caught by errors timeout port_reset large context_stall
   sweep_any_counted: caught by port_reset reset_min context_stall
   sweep_not_counted: caught by port_reset reset_min context_stall
   eco-mutants: 1 of 10 survive

The target therefore fails, as a check with a survivor must. The survivor
is listed in section 6.

3.2 Project measurements
------------------------

``make measure-eco1`` ran every project measurement on the ECO's layout,
with the patched sources and bench, and passed.

.. code-block:: text

   hold_share: 5038 hold buffers, 421.0 um2, 4.04% of standard-cell area, limit 10%
   idle_power: idle 1.1074 mW over workload 8.4153 mW is 13.2%, limit 15%
   slvt_share: 0.3% of 62631 cells are SLVT, limit 35%
   clock_skew: SS core_clk 233.6 to 300.2 ps, skew 66.7 ps (limits 80 and 350 ps)
   utilization: start 54.0%, target 54% within 0.5; final 56.2%
   scan_flush: chain 13    989 flops   2 lock-ups  inverted 1   257 bits checked     0 wrong
   scan_flush: every chain passes its pattern in its recorded length and parity
   reset_x: PASS (RTL and synthesized netlist)
   idle_gates: final: IDLE GATES PASS: 294 gates closed in the idle window; BENCH PASS
   measure: PASS

The idle gate check keeps its 294 gates closed in the RTL, synthesized and
final views. The ECO added no clock gate, and the new count flops sit
behind their port's existing pipeline gate.

4. Before and after
===================

The table compares the ECO's figures with release 1.0's from run 16.

================================  ==================  ==================
Figure                            Run 16 (1.0)        Run 18 (1.1)
================================  ==================  ==================
setup, worst (ps)                 +64.7 (func, SS)    +64.3 (func, SS)
hold, worst (ps)                  +6.2 (FF)           +6.2 (FF)
hold from input ports (ps)        +12.8 (shift, FF)   +13.6 (func, FF)
synthesized cells                 49,943              50,331
timed endpoints                   67,366              67,438
power, workload at SS (mW)        44.906              44.611
static drop VDD / VSS             2.81% / 2.63%       2.78% / 2.60%
coverage, lines / branches        99.8% / 99.4%       99.8% / 99.4%
mutants, all / control            29 of 30 / 20 / 20  29 of 30 / 20 / 20
bench runs, loaded                43 s                40 s
================================  ==================  ==================

The synthesized count is that of the patched sources' own synthesis, the
equivalence reference, which restructures more than the 134 cells that the
ECO adds. The hold from input ports is the sign-off timer's, read from its
reports by ``make timing-sides``.

5. Power
========

The workload power of the sign-off power check is broken down below for
release 1.0 (run 16), for the ECO, and for run 13's layout, rebuilt at its
flow commit 58a3bc6 in a clone of its own (its power came out 43.6244 mW,
as run 13 recorded). A fourth column runs run 13's bench, the eleven runs
of that commit, on run 16's layout.

=======================  ==========  ==============  ==========  ==========
Part (mW)                Run 13      Run 16 layout,  Run 16      Run 18
                                     run 13 bench
=======================  ==========  ==============  ==========  ==========
total                    43.624      43.625          44.906      44.611
internal                 15.065      15.065          16.179      15.919
switching                2.226       2.226           2.394       2.359
leakage                  2.833       2.834           2.833       2.834
clock                    2.216       2.216           2.344       2.318
sequential               3.235       3.235           3.498       3.445
combinational            1.251       1.251           1.350       1.330
macro                    36.923      36.923          37.714      37.519
=======================  ==========  ==============  ==========  ==========

The rise of 1.28 mW from run 13 to run 16 is the bench's. On the same
layout, run 13's bench gives run 13's power within 0.001 mW and run 16's
bench gives run 16's, and leakage does not move. Run 16's bench had the
shorter runs of commit f6e68a8, whose workload window holds more traffic
per microsecond, so internal, clock and macro power rise together. The
parts are the power check's own groups, and the macro part rests on the
typical-only SRAM views, so it is an estimate.

The ECO's figure is 0.30 mW below run 16's, with leakage up by 0.001 mW.
The workload window has the same edges in both runs (the bench's workload
figures are equal), so the activity inside it differs between the patched
and the released bench. That cause was not traced further, and the layout
was not measured with the released bench.

Run 23 traced it and corrects the statement above: the power check
averages over the whole workload run, not over the bench's workload
window, and the patched bench's run is 1,180 ns longer, with a near-idle
tail. Under release 1.0's bench, release 1.1's layout gives 44.907 mW,
release 1.0's figure (``23_eco2.rst``, section 7).

6. Open and unchecked
=====================

* The hand mutant that drops the waiting command entry from the activity
  terms survives the bench, for the reason that the specification's section
  13.1 gives.
* The flow's setup at SS reads 5.5 ps below sign-off's (58.9 against 64.3
  ps), just over the 5 ps that ``make timing-sides`` allows, and setup at
  FF differs by 12.2 ps on the scan lock-up latch, as in release 1.0.
* The ECO's views were written and read back once (``make handoff``) on
  this run's database, and the integration notes take their figures from
  it. The release run 19 repeats the sign-off whole and the measurements.
