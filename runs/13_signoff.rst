====================================
13 Whole sign-off on run 12's layout
====================================

This run is the sign-off command's whole run on the layout of run 12 (RTL
commit c45a8b6 at RTL freeze, flow commit 58a3bc6), with ``--record``. It
wrote the figures of ``runs/signoff.csv``, and ``13_signoff.txt`` holds its
summary lines. The bench it judged had eleven runs, since the list of runs
that the command reads gained test=context_stall only in 029be90; that
list was judged again afterwards (section 3).

1. Verdict
==========

Every check of the command passed, in both modes and at every corner:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 225 s
   PASS  ir           2 of 2 items passed, 1466 s
   PASS  drc          3 of 3 items passed, 2058 s
   PASS  mutants      2 of 2 items passed, 2117 s
   SIGNOFF PASS maize_mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that moved against run 07 are listed in the table below.

==========================  =============  =============
Figure                      Run 07         Run 13
==========================  =============  =============
setup slack (ps)            +110.4         +64.7
hold slack (ps)             +2.8           +4.6
static drop VDD / VSS       2.69% / 2.51%  2.65% / 2.48%
cell area (um2)             10,505         10,409
lines / branches covered    99.7% / 99.2%  99.8% / 99.4%
mutants caught              27 of 30       28 of 30
==========================  =============  =============

Setup slack fell because the routed ECO swaps SLVT cells to LVT down to
60 ps of the flow's slack. The worst setup path runs from the sequencer's
stage 1 tag register to a context macro's address, and the worst hold
path from p1_rx_data[56] to its receive register, both at the port's
budget.

2. The project's own measurements
=================================

``make measure`` ran on the same layout, with the wires read back (run
08's record), and every target passed:

=====================  =============================  ========================  ======
Measurement            Figure                         Target                    Result
=====================  =============================  ========================  ======
hold-buffer share      418.1 um2, 4.02%               at most 10%               pass
idle power ratio       1.106 / 8.432 mW, 13.1%        at most 15%               pass
SLVT share             0.3% of 62,457 cells           at most 35%               pass
skew per domain (SS)   66.7 ps worst (core_clk)       at most 80 ps             pass
insertion (SS)         300.2 ps worst (core_clk)      at most 350 ps            pass
core and hif together  66.7 ps at SS, midpoints 4.8   balanced, 80 ps taken     pass
utilization            54.0% start, 56.2% final       54% start                 pass
scan flush             16 chains, no wrong bit        every chain               pass
reset from X           16 control outputs known       none unknown              pass
=====================  =============================  ========================  ======

3. Rebuild from a clean checkout
================================

``make signoff`` was run in a fresh clone at 51e9c2f with an empty HOME
and no build folder. It rebuilt every level from the RTL to GDS, and the
routed ECO repeated run 12's figures exactly (12 delay cells removed,
1,253 SLVT cells swapped, flow setup slack +59.7 ps). The sign-off command
passed every check and compared its 21 figures with ``runs/signoff.csv``
without a difference, and ``make measure`` passed every target. The whole
target took 65 minutes. ``make ci`` passed in another fresh clone at
2f9edfb in about 8 minutes, with the twelve bench runs, coverage and the
mutant check.

4. Not checked here
===================

The run judged no frozen design, no hardened block and no fault list. The
SRAM views are typical only, so every figure that touches them is an
estimate. The bench with twelve runs, including test=context_stall, its
coverage and its mutant check passed in the two runs of section 3, which
read the list of runs after 029be90.
