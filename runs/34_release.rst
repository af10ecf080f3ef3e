==================
34 Release 1.4 run
==================

Release 1.4 is commit fcf5e9d: ECO 4 on release 1.3's routed layout (run
33). Run 34 is its release run. It took the commit into a fresh clone
placed beside the working tree, so that the sign-off command's lock check
compared the locked limits and the locked testbench, with an empty build
folder and an empty HOME, on the machine's installed tools and sign-off
command, and ran, one after another:

.. code-block:: text

   .ci/run                                   (installs what is missing, then make ci)
   make final eco1 eco2 eco3                 (release 1.0's flow and ECO 1 to ECO 3)
   make check-hashes HASH_RELEASE=1.3
   make eco4 eco4-src
   make views VIEW_RELEASE=1.4
   make signoff SIGNOFF_FLAGS=--release
   make handoff VIEW_RELEASE=1.4
   make eco4-protocol-status
   make eco3-protocol-status                 (the listed miss of the earlier releases)

The second to fifth lines build what ``make signoff`` builds first, so
that its sign-off step could wait while release 2.0's sign-off (run 35)
ran in the working tree, one whole sign-off at a time; ``make signoff``
then repeated its own hash check of release 1.3, found every stage built
and ran ``signoff run signoff/maize_mre_eco4.toml -j 8 --release`` beside
``make measure-eco4``, then ``make timing-sides-eco4``, ``make
eco4-masks`` and ``make eco4-estimate``. ``.ci/run`` and the builds were
pinned to CPUs 8 to 14, ``make signoff`` to CPUs 0 to 14 with the
measurements on 8 to 11, and the last three targets to CPUs 8 to 11.

.. code-block:: text

   clone                 06:03
   .ci/run               06:03 to 06:17 (13.8 min)
   builds and views      06:17 to 06:26
   wait                  06:26 to 06:53 (release 2.0's sign-off in the working tree)
   make signoff          06:53 to 07:48
   make handoff          07:48 to 07:56
   protocol status       07:56 to 08:03

1. Verdicts
===========

.. code-block:: text

   ci: ci-signoff       PASS   344 s
   ci: ci-activity      PASS    55 s
   ci: ci-flow          PASS    60 s
   ci: ci-equivalence   PASS    14 s
   ci: ci-floorplan     PASS     5 s
   ci: ci-compact-flow  PASS    62 s
   ci: ci-compact-equivalence PASS    20 s
   ci: ci-compact-early PASS   262 s
   ci: ci-compact-floorplan PASS     6 s
   ci: 9 passed, 0 failed

   check-hashes: release 1.3, 15 files as in runs/27_hashes.txt
   PASS  lock         2 of 2 items passed
   PASS  frozen       11 of 11 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS maize_mre_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   report.json: verdict PASS, release true, not_run empty
   measure: PASS                (hold, power, slvt, clocks, utilization, scan, reset, gates)
   spare_reach: PASS            (release 1.3: 0 of 62223 beyond; release 1.4: 0 of 62235
                                 beyond, both exception lists empty)
   timing_sides: 18 rows, 2 over the tolerance of 5.0 ps; input hold +13.6 ps (func, FF), +14.1 ps (shift, FF)
   gds_xor: 13 layers differ, base layers unchanged; PASS
   estimate_table: 104 pins, 0 failures; PASS
   make handoff VIEW_RELEASE=1.4: views, read-back (LEF and Liberty at SS, TT and
   FF, the netlist with its SPEF in both modes, GDS top cell 211.086 x 253.26 um,
   667 pins in pin order), scan_en at SS and FF and the clock trees at every
   corner: exit 0
   make eco4-protocol-status: format status 2, 90 and 165: BENCH PASS
   make eco3-protocol-status: BENCH FAIL, 20 errors (completion 0x1500000002060096,
   expected 0x1500000000060096), the listed miss of releases 1.0 to 1.3 and 2.0

The record check compared every figure with release 1.4's rows of
``runs/signoff.csv``, written by run 33, and all 21 were equal: setup
+64.19 ps, hold +6.17 ps, power 44.628 mW, wire length 695,558 um. The
sign-off ran 30 checks against run 33's 29, since the record check now
had rows to compare. ``runs/34_signoff.txt`` holds the verdict lines,
figures and selected items.

The clone rebuilt release 1.0 to 1.3 from the committed scripts to run
27's hashes, and ECO 4's layout and sources to the working tree's of run
33, file for file:

.. code-block:: text

   64fae6b76d1398d4b5d315f801b65c6a1a997cd7b1c73343aa34ca4193df86a9  build/flow/def/eco4/6_final.def
   008137f209f36e5b5a02bea2f330b3449614e49aeb66dbc87fec0581762edf4b  build/flow/results/asap7/maize_mre/eco4/6_final.v
   85b4040b3f669b8ae351f159f087edb762f4580d0ac85644b13ec6ecd90a8320  build/eco4/synth/maize_mre.v
   124ae263a2bf9263d1736b15a1794a67fba6f0c8901ffd0416b6eece68e6a0c3  build/views_1.4/maize_mre_spares.txt

2. Not run
==========

CI ran its 9 steps in 13.8 minutes; release 1.0's early sign-off and the
sign-off checks on release 1.3's and 2.0's sources have left it (README,
section 6). ECO 4's hand mutants (``make eco4-mutants``) did not run in
this clone; they ran in the working tree on the same files (run 33).
Release 2.0 and releases 1.3 to 1.0 were signed off again in the working
tree (run 35), not in this clone.
