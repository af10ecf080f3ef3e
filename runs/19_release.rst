==================
19 Release 1.1 run
==================

Release 1.1 is commit 97767a4. The release run took that commit into a
fresh clone placed beside the working tree, so that the sign-off command's
lock check compared the locked limits, with an empty build folder and an
empty HOME, on the machine's installed tools and sign-off command 1.6d, and
ran, one after another:

.. code-block:: text

   make ci
   make signoff SIGNOFF_FLAGS=--release

The second target builds every stage of release 1.0 from synthesis to GDS,
the patched sources, their synthesis, ECO 1 and the views, and then runs
``signoff run signoff/maize_mre_eco1.toml -j 8 --release --out
build/signoff/maize_mre_eco1`` side by side with ``make measure-eco1``,
then ``make timing-sides-eco1``. The release sign-off run is therefore the
one inside ``make signoff``, and it is the ECO's whole sign-off run. Both
targets were pinned to CPUs 0 to 11 of the 15.

1. Verdicts
===========

``make ci`` passed its five steps in 1,048 s.

.. code-block:: text

   ci: ci-signoff       PASS   500 s
   ci: ci-flow          PASS   108 s
   ci: ci-equivalence   PASS    24 s
   ci: ci-early         PASS   406 s
   ci: ci-floorplan     PASS     9 s
   ci: 5 passed, 0 failed

The release sign-off run ended in SIGNOFF PASS, with ``release`` true and no
check left out in its report. The lock check passed, comparing the locked
limits beside the clone. ``runs/19_signoff.txt`` holds its verdict lines,
figures and selected items, of which the last lines follow.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 719 s
   PASS  rtl          6 of 6 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 2880 s
   PASS  mutants      2 of 2 items passed, 2909 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maize_mre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

2. Record comparison
====================

The record check compared the run's figures with the ECO's rows of
``runs/signoff.csv``, written by the groups of run 18, and passed 21 of 21
items. Every figure came out equal to run 18's: setup +64.3 ps (func, SS),
hold +6.2 ps (FF, both modes), workload power 44.611 mW, cell area 10,432
um\ :sup:`2`, 67,438 timed endpoints. The goals held: cells_added 134 of
at most 250, cells_moved 0, the frame interval 259 port cycles, the die
53,460 um\ :sup:`2`.

The clone's routed DEFs of release 1.0 and of the ECO, and the ECO's final
netlist, are byte-identical to those of the working tree that run 18 judged.

3. Measurements
===============

``make measure-eco1`` ran beside the sign-off run, and ``make
timing-sides-eco1`` was to follow it. The machine that held the clone was
replaced while the measurements were still running, and the clone's build
folder, the measurement log and the timing comparison went with it. No
measurement and no flow-to-sign-off comparison is claimed for this run;
the figures of both stand from run 18 (``runs/18_eco1.rst``), whose layout
the clone's was byte-identical to. Run 20 repeats the release run, with
every measurement, on a fresh clone of the next release commit.

4. Times
========

Only the times below were kept, from the CI summary and the sign-off
report's check lines; the rest went with the machine.

============================================  ==========
Step                                          Time
============================================  ==========
``make ci``                                   17.5 min
``make signoff``, release 1.0 to the views    about 12 min
release sign-off run (last check ended)       48.5 min
``make measure-eco1``, ``timing-sides-eco1``  not kept
============================================  ==========

5. Not checked
==============

- The project's measurements and the flow-to-sign-off comparison of this
  run: their log was lost with the machine (section 3).
- ``make views-readback`` and ``make handoff`` were not run in the clone.
- The antenna check has no rules for this kit, and LVS traces metal and
  vias to the cells' pins without extracting devices; the four memory
  types are black boxes taken as their LEF pins.
- Power, drop and every path through a memory rest on the typical-only
  memory views and on activity without cell delays, and are estimates.
