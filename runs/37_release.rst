==================
37 Release 3.0 run
==================

Release 3.0 is commit 2a96d1a: the RTL of ``rtl/`` in the compact outline
(run 36). Run 37 is its release run. It took the commit into a fresh clone
placed beside the working tree, so that the sign-off command's lock check
compared the locked limits and the locked testbench, with an empty build
folder and an empty HOME, on the machine's installed tools and sign-off
command, and ran, one after another:

.. code-block:: text

   .ci/run                                   (installs what is missing, then make ci)
   make signoff SIGNOFF_FLAGS=--release
   make check-hashes                         (against runs/36_hashes.txt)
   make check-hashes-case
   make handoff
   make check-floorplan-cases
   make measure-cases
   make protocol-status

The make targets were pinned to CPUs 0 to 3, with the sign-off command's
own jobs on any CPU, while ``make hand-mutants`` ran in the working tree on
CPUs 2 to 14 for its first 45 minutes.

.. code-block:: text

   clone                 21:12
   .ci/run               21:13 to 21:29 (16.3 min, 6 steps)
   make signoff          21:29 to 22:43 (74 min, the flow from an empty build folder included)
   check-hashes          22:43
   make handoff          22:43 to 22:51
   floorplan cases       22:51
   measure-cases         22:52 to 23:02
   protocol-status       23:02 to 23:10 (the base copy's bench built first)

1. Results
==========

``.ci/run`` passed its six steps, and the sign-off run passed with
``--release``, whose record check compared the run's figures with run 36's
rows of ``runs/signoff.csv``:

.. code-block:: text

   ci: ci-signoff       PASS   467 s
   ci: ci-activity      PASS   117 s
   ci: ci-flow          PASS    79 s
   ci: ci-equivalence   PASS    19 s
   ci: ci-early         PASS   286 s
   ci: ci-floorplan     PASS     6 s
   ci: 6 passed, 0 failed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maize_mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   measure: PASS
   spare_reach: PASS
   check-hashes: 5 files as in runs/36_hashes.txt
   check-hashes-case: the check failed on the changed chain record, as it must

The clone's synthesis, routed DEF and netlist, chain record and spare table
hash as in run 36, so the figures of run 36 hold for the release as they
stand, and ``make timing-sides`` gave the same 18 rows, the hold from
input ports at +9.4 ps (shift, FF) among them. ``make handoff`` wrote and
read back the views and repeated the integration figures, each of the six
floorplan cases failed as it must, every measurement failed on its bad
input (``measure-cases: PASS``, the spare reach on the layout before the
spare stage among them), and ``make protocol-status`` passed with format
statuses 2, 90 and 165.

2. Hand mutants
===============

``make hand-mutants`` ran in the working tree on the sources of commit
2a96d1a (the RTL and bench have not changed since commit b0506a2), with
six copies at a time. The copy without a mutant passed every bench run and
every run of the port activity check, and every mutant was caught:

.. code-block:: text

   mutants_entry_dropped: caught by activity:errors activity:timeout activity:port_reset activity:interleave
   mutants_count_bit8_stuck: caught by large
   eco3_mutants_threshold_4: caught by errors activity:errors
   eco4_mutants_old_id: caught by workload random_1 random_2 errors timeout ... (every run)
   mutant_grant_ungated: caught by core_reset
   hand-mutants: 0 of 25 survive

The grant mutant, the intake without its core-reset term, is caught by
test=core_reset alone, the run that holds the core reset cases.

3. Not checked
==============

* ``make sim`` (every bench run in the four-state simulator) was not run
  whole; test=core_reset_intake passed in it on run 36's sources.
* ``make model`` (the Murphi models) was not run; rumur is not installed
  on this machine, and the models did not change.
* The hold from input ports stays 0.6 ps under the project's goal, as in
  run 36.
