==================
32 Release 2.0 run
==================

Release 2.0 is commit 46f7091: release 1.3's engine laid out again in the
compact outline (runs 29 and 30). Run 32 is its release run. It took the
commit into a fresh clone placed beside the working tree, so that the
sign-off command's lock check compared the locked limits and the locked
testbench, with an empty build folder and an empty HOME, on the machine's
installed tools and sign-off command, and ran, one after another:

.. code-block:: text

   .ci/run                            (installs what is missing, then make ci)
   make signoff SIGNOFF_FLAGS=--release
   make handoff

The second target builds release 1.3's patched sources and their
synthesis, release 2.0's flow to GDS with its spare stage, and release
2.0's views, and then runs ``signoff run signoff/maize_mre_compact.toml
-j 8 --release --out build/signoff/maize_mre_compact`` beside ``make
measure-compact``, then ``make timing-sides-compact``. ``.ci/run`` was
pinned to CPUs 0 to 3, 13 and 14, ``make signoff`` to CPUs 0 to 14 with
the measurements on 11 to 14, and ``make handoff`` to CPUs 0 to 3.

The sign-off step ran twice. The driver waited for release 1.0's sign-off
in the working tree (run 31) to write its last line, and its first
``make signoff`` started at 01:26. The driver was then stopped at
01:41, which left that make running, and a second driver started
another ``make signoff`` in the same clone, whose sign-off run emptied
the first one's folder. Both were stopped within a minute, the sign-off
and measurement folders of the clone were removed, and ``make signoff
SIGNOFF_FLAGS=--release`` ran once more from 01:44, on the clone's layout,
synthesis, views and CI results as built; the verdicts below are that
run's. The layout that the first run had built was not rebuilt, and its
routed DEF, netlist, chain record and ECO 3's synthesis hash as in the
working tree's run 30.

1. Verdicts
===========

.. code-block:: text

   ci: ci-signoff       PASS   414 s
   ci: ci-activity      PASS    82 s
   ci: ci-flow          PASS    95 s
   ci: ci-equivalence   PASS    21 s
   ci: ci-floorplan     PASS     6 s
   ci: ci-compact-flow  PASS    77 s
   ci: ci-compact-equivalence PASS    22 s
   ci: ci-compact-early PASS   333 s
   ci: ci-compact-floorplan PASS     6 s
   ci: 9 passed, 0 failed                      (17.6 minutes)

   PASS  lock         2 of 2 items passed
   PASS  record       21 of 21 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS maize_mre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   report.json: verdict PASS, release true
   utilization: start 65.7%, target 65.8% within 0.5
   utilization: final 69.4%
   idle_power: idle 1.0904 mW over workload 8.4544 mW is 12.9%, limit 15%
   measure: PASS                               (hold, power, slvt, clocks,
                                                utilization, scan, reset, gates)
   spare_reach: PASS
   timing_sides: input hold +11.4 ps (shift, FF), +12.0 ps (func, FF)
   make handoff: views, read-back (LEF and Liberty at SS, TT and FF, the
   netlist with its SPEF in both modes, GDS top cell 191.592 x 229.5 um,
   667 signal port labels), scan_en at SS and FF and the clock trees at
   every corner: exit 0

The record check compared every figure with release 2.0's rows of
``runs/signoff.csv``, written by run 30, and all 21 were equal. The
figures are run 30's: setup +64.09 ps, hold +6.05 ps, power 44.666 mW,
drop 2.20%, die 43,970 um\ :sup:`2`. ``runs/32_signoff.txt`` holds the
verdict lines, figures and selected items.

2. Not run
==========

CI ran 9 steps in 17.6 minutes; release 1.0's early sign-off has left it
(README, section 6). Releases 1.0 to 1.3 were not built in this clone;
run 31 signed them off in the working tree against run 27's hashes.
