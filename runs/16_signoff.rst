==============================================
16 Whole sign-off of release 1.0's layout
==============================================

Run 16 is the whole sign-off run, with ``--record``, on the layout of run 15
at commit 8493b95 (RTL c45a8b6). The layout is run 15's: input port hold
buffers added by the routed ECO, the trees and the rest of the routing as in
run 12. Since run 13 the testbench has changed (shorter runs that wait on
events, test=large filling each transmit crossing, a 60 s budget), and the
locked limits now carry the die area goal. The project's measurements
(``make measure``) ran beside it on the same build.

The run ended in SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable. The record check only
wrote runs/signoff.csv in this run and compared nothing.
``16_signoff.txt`` holds the verdict lines, the figures and selected items.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 630 s
   PASS  ir           2 of 2 items passed, 3117 s
   PASS  mutants      2 of 2 items passed, 3280 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS maize_mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1. Figures before and after
===========================

The table sets run 16's figures beside run 13's, the last whole run, on run
12's layout.

==================================  ====================  ====================
Figure                              Run 13                Run 16
==================================  ====================  ====================
Setup, worst (func, SS)             +64.7 ps              +64.7 ps
Hold, worst (both modes, FF)        +4.6 ps (input port)  +6.2 ps (inside)
Input port hold, worst (shift, FF)  +4.6 ps               +12.8 ps
Cell area                           10,409 um2            10,412 um2
Die area, goal at most 53,460 um2   not judged            53,460 um2
Workload power at SS                43.6 mW               44.9 mW
Static IR drop, VDD / VSS           2.65% / 2.48%         2.81% / 2.63%
Coverage, lines / branches          99.8% / 99.4%         99.8% / 99.4%
Mutants, all / control logic        28 of 30 / 20 of 20   29 of 30 / 20 of 20
Hold-buffer share                   4.02%                 4.04%
Idle power ratio                    13.1%                 13.2%
SLVT share of cells                 0.3%                  0.3%
Skew, worst domain (core_clk, SS)   66.7 ps               66.7 ps
Insertion, worst (core_clk, SS)     300.2 ps              300.2 ps
Utilization, start / final          54.0% / 56.2%         54.0% / 56.2%
==================================  ====================  ====================

Workload power rose by 2.9% and the drop by 0.16 points. The layout
differs from run 12's only by 40 hold buffers, and the workload window is as
long as before (58.8 us) but opens 3.5 us earlier, after the shorter setup
of the changed testbench, so the rise is taken to come from the activity.
It was not traced further. The mutant that is now caught is bit 5 of port
1's transmit crossing free-word count stuck at 0, which test=large finds.

2. Input port hold and the flow's figures
=========================================

Every path from an input port keeps at least 10 ps of hold at sign-off in
both modes and at every corner (func: 13.6, 22.8 and 42.2 ps at FF, TT and
SS; shift: 12.8, 21.9 and 38.1 ps). ``make timing-sides`` set the flow's
per-corner figures beside this run's: 17 of the 18 rows agree within 5 ps,
and setup at SS within 5.0 ps. The one row over, setup at FF on a scan
lock-up latch (flow 373.0 ps, sign-off 385.2 ps), is explained in
``15_port_hold.rst``.

3. Measurements
===============

``make measure`` ran every project measurement on the same layout.

.. code-block:: text

   hold_share: 5038 hold buffers, 421.0 um2, 4.04% of standard-cell area, limit 10%
   idle_power: idle 1.1069 mW over workload 8.4142 mW is 13.2%, limit 15%
   slvt_share: 0.3% of 62497 cells are SLVT, limit 35%
   SS     both          233.6     300.2      66.7  PASS  core_clk with hif_clk, core_clk less hif_clk at the midpoints 4.8 ps
   utilization: start 54.0%, target 54% within 0.5
   scan_flush: every chain passes its pattern in its recorded length and parity
   reset_x: PASS
   idle_gates: final: IDLE GATES PASS: 294 gates closed in the idle window; BENCH PASS
   measure: PASS

4. Not checked
==============

- The sign-off's antenna check has no rules for this kit, and its LVS
  traces metal and vias to the cells' pins without extracting devices. The
  memories are black boxes taken as their LEF pins.
- Power and drop are estimates: the memories' power is the figures of the
  specification, and the activity comes from a simulation without cell
  delays.
- The surviving mutant, cmd_ready_q inverted in the intake's host-side gate
  term, is caught by the idle gate check of ``make measure`` and not by the
  sign-off's bench.
- The change of scan_en is not timed.
