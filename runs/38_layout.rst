===================================================================
38 The RTL of rtl/ in the outline fixed at RTL freeze, and sign-off
===================================================================

Release 3.0 (run 36) laid the RTL of ``rtl/`` out in the compact outline,
a die of 191.592 x 229.5 um that started at 65.7%, where the requirements
fix the outline at RTL freeze at 54% starting utilization. This run lays
the same RTL out again in the outline fixed at RTL freeze, a die of
211.086 x 253.26 um, with that outline's floorplan, power grid and
placement density (``flow/config.mk``, ``flow/macros.tcl``,
``flow/pdn.tcl``), and signs it off once with ``--record``. The RTL, the
bench and the constraints did not change (synthesis hashes as in run 36),
and the routed ECO and the spare stage are the ones release 3.0 ran. The
release name is 3.1.

The layout was built by ``make final`` on CPUs 0 to 3 in a copy of the
working tree that held the files of commit 48e6b10, and the working tree
then found every stage's content stamp equal and rebuilt nothing. ``make
signoff SIGNOFF_FLAGS=--record`` ran in that copy: the views, ``signoff run
signoff/maize_mre.toml -j 8 --record`` beside ``make measure-all``, then
``make timing-sides``. The copy had no locked limits beside it, so its lock
check had nothing to compare. The sign-off command was therefore run again
alone in the working tree with the same arguments, where the lock check
passed; that run wrote ``runs/signoff.csv`` and ``runs/38_signoff.txt``,
and its figures equal the copy's. ``make handoff``, ``make overview``,
``make pictures``, ``make check-floorplan-cases`` and ``make
check-feed-points`` ran after it in the working tree.

1. The check before the layout
==============================

The floorplan targets now hold the die fixed at RTL freeze and the
requirements' 54%. Run on release 3.0's compact floorplan and placement
with the compact settings, the floorplan check failed three checks, and the
utilization measurement failed:

.. code-block:: text

   FAIL  outline      DIE_AREA (0.0, 0.0, 191.592, 229.5) differs from the outline fixed at RTL freeze (0.0, 0.0, 211.086, 253.26)
   FAIL  utilization  65.72% at the floorplan: 9473 um2 of cells and taps, 18831 um2 of macros over 43065 um2 (target 54 +- 0.5)
   FAIL  orientation  6 macros differ from the floorplan plan
   utilization: start 65.7%, target 54.0% within 0.5
   utilization: FAIL

The new floorplan case ``tests/cases/floorplan_outline_moved.mk``, which
puts the compact die in the settings, fails with the outline message. The
two pin cases take this outline's coordinates again, and the compact
outline's two cases, which edit its row of regfiles, are left out of the
case run.

2. Layout
=========

The floorplan starts at 54.02%, 9,507 um2 of cells and taps and 18,831 um2
of macros over the core of 52,461 um2, and the placed design at 54.87%. The
global route left 5 gcell edges over their adjusted capacity in its first
pass and 5 in its last, all horizontal, at the regfiles of the centre band
(``runs/38_congestion.png``), against the plan's gate of 23 and release
3.0's 33. Detailed routing ended with no violation. The routed ECO and the
spare stage gave:

.. code-block:: text

   eco: 1486 SLVT cells, 1331 to LVT, 155 kept (setup floor 60 ps, hold floor 6.8 ps)
   eco: func at fast, routed, worst input port hold 12.0 ps at u_intake.wr_beat_q[115]$_DFF_P_/D
   eco: shift at fast, routed, worst input port hold 12.0 ps at u_intake.wr_beat_q[10]$_DFF_P_/D
   eco2: 256 clusters, 3840 cells, spares 1.10 um from their targets on average, 7.53 um at most
   eco2: router DRC violations 0
   spare_reach: 0 of 62287 servable cells have a spare kind beyond their reach, 0 cells no spare can serve
   spares: every logic cell within spare reach after 0 passes

The spare grid has more tiles than in the compact core, so it holds 256
clusters against 233. The layout picture is ``runs/38_layout.png``.

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS maize_mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack  setup/func/SS   0.064606 ns, u_ring.counter[195] to u_ring.counter[223]
   slack  hold/shift/FF   0.006346 ns, u_ring.read_hold[22] to u_ring.response_data[22]
   ir     drop/VDD        2.7433 % (at most 3), 17.3 mV at u_txc0.u_store.u_macro
   ir     drop/VSS        2.5752 % (at most 3), 16.2 mV at u_txc1.u_store.u_macro
   mutants all            29 of 30 caught; survivor: u_intake.cmd_ready_q inverted in hif_active
   goals  die_area_um2    53460 (at least 53459, at most 53460)

``runs/38_signoff.txt`` holds the run's verdict lines and selected items.
``make timing-sides`` read the hold from input ports from sign-off's
reports: +11.3 ps at FF in the shift mode and +13.2 ps in the functional
mode, above the project's goal of 10 ps. The flow's timing lies within
4.8 ps of sign-off's in 17 of the 18 rows; at FF in the functional mode its
setup slack is 12.2 ps below sign-off's, on the safe side.

.. code-block:: text

   func   SS     setup           59.8      64.6   -4.8     60.5  u_ring.counter[223]$_SDFFE_PP0P_/D
   func   FF     setup          366.9     379.1  -12.2    366.9  scan_lockup_7_1/D  over tolerance
   func   FF     hold             7.0       6.9   +0.1      7.0  u_buffer.g_bank[7].u_ram.u_macro/wd_in[91]
   shift  FF     hold             7.0       6.3   +0.6      8.1  u_ring.response_data[22]$_SDFFE_PP0P_/D
   shift  FF     input hold      11.7      11.3   +0.4     15.5  u_ring.access_data[4]$_SDFFE_PP0P_/SI
   timing_sides: 18 rows, 1 over the tolerance of 5.0 ps

4. Measurements
===============

``make measure-all`` passed every measurement, beside the sign-off run:

.. code-block:: text

   hold_share: 5266 hold buffers, 433.3 um2, 3.97% of standard-cell area, limit 10%
   idle_power: idle 1.1659 mW over workload 8.4612 mW is 13.8%, limit 15%
   slvt_share: 0.3% of 66551 cells are SLVT, limit 35%
   clock_skew: SS core_clk 226.3 to 303.9 ps, skew 77.7 ps (limits 80 and 350 ps)
   utilization: start 54.0%, target 54.0% within 0.5; final 57.2%
   scan_flush: every chain passes its pattern in its recorded length and parity
   reset_x: PASS (rtl and netlist)
   idle_gates: rtl, synth and final: IDLE GATES PASS: 294 gates closed in the idle window; BENCH PASS
   spare_reach: 0 of 62287 servable cells have a spare kind beyond their reach, 0 cells no spare can serve
   measure: PASS

``make handoff`` wrote and read back every view and repeated the
integration figures (clock_skew and scan_enable PASS at every corner);
``make check-floorplan-cases`` saw each of the five cases fail as it must,
and ``make check-feed-points`` held the feed points to the bump rule.

5. Before and after
===================

The table compares run 38 with release 3.0's run 36, the same RTL in the
compact outline.

========================================  ====================  ====================
Figure                                    Run 36 (release 3.0)  Run 38
========================================  ====================  ====================
Die                                       191.592 x 229.5 um    211.086 x 253.26 um
Starting utilization                      65.7%                 54.0%
Setup, worst (func, SS)                   +64.3 ps              +64.6 ps
Hold, worst                               +4.1 ps (shift, FF)   +6.3 ps (shift, FF)
Hold from input ports                     +9.4 ps (shift, FF)   +11.3 ps (shift, FF)
Static IR drop, VDD / VSS                 2.15% / 2.20%         2.74% / 2.58%
Skew, worst (core_clk, SS)                73.8 ps               77.7 ps
Insertion, worst (core_clk, SS)           304.8 ps              303.9 ps
Hold-buffer share                         4.05%                 3.97%
Idle power ratio                          12.7%                 13.8%
SLVT share of cells                       0.4%                  0.3%
Standard-cell area                        10,892 um2            10,923 um2
Global-route overflow, first / last       33 / 33 gcell edges   5 / 5 gcell edges
Detailed-route DRC                        0                     0
Spares, clusters and cells with ties      233 and 3,495         256 and 3,840
========================================  ====================  ====================

The compact outline's mesh had twice the M8 and M9 straps of this one and
its feed points lay under a shifted bump array, so its drop was lower. The
larger core spreads core_clk's registers further, and its skew at SS is
2.3 ps under the limit.

6. Not checked, and open
========================

* The hand mutants were not run again: the RTL and the bench copy of
  ``build/src`` are those of run 37, where every one was caught.
* The core_clk skew at SS leaves 2.3 ps to the limit of 80 ps, and the drop
  on VDD 0.26 points to the 3% limit.
* The port latencies and the timeout bound D are derived from the RTL
  (*maize_mre specification*, sections 3.5 and 5.6); no committed run checks
  them.
* The core reset cases keep the gaps listed in the README.
