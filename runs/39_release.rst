==================
39 Release 3.1 run
==================

Release 3.1 is commit 9fc8ce8: the RTL of ``rtl/`` in the outline fixed at
RTL freeze (run 38). Run 39 is its release run. It took the commit into a
fresh clone placed beside the working tree, so that the sign-off command's
lock check compared the locked limits and the locked testbench, with an
empty build folder and an empty HOME, on the machine's installed tools and
sign-off command, and ran, one after another:

.. code-block:: text

   .ci/run                                   (installs what is missing, then make ci)
   make signoff SIGNOFF_FLAGS=--release
   make check-hashes                         (against runs/38_hashes.txt)
   make check-hashes-case
   make handoff
   make check-floorplan-cases
   make measure-cases
   make protocol-status

The make targets were pinned to CPUs 0 to 3, with the sign-off command's
own jobs on any CPU, while ``make hand-mutants`` ran in the working tree on
CPUs 9 to 14 for the first 60 minutes.

.. code-block:: text

   clone                 02:10
   .ci/run               02:10 to 02:24 (14.2 min, 6 steps)
   make signoff          02:24 to 03:46 (82 min, the flow from an empty build folder included)
   check-hashes          03:46
   make handoff          03:47 to 03:56
   floorplan cases       03:56
   measure-cases         03:57 to 04:10
   protocol-status       04:10 to 04:19 (the base copy's bench built first)

1. Results
==========

``.ci/run`` passed its six steps, and the sign-off run passed with
``--release``, whose record check compared the run's figures with run 38's
rows of ``runs/signoff.csv``:

.. code-block:: text

   ci: ci-signoff       PASS   418 s
   ci: ci-activity      PASS    97 s
   ci: ci-flow          PASS    68 s
   ci: ci-equivalence   PASS    16 s
   ci: ci-early         PASS   245 s
   ci: ci-floorplan     PASS     7 s
   ci: 6 passed, 0 failed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maize_mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   measure: PASS
   spare_reach: PASS
   check-hashes: 5 files as in runs/38_hashes.txt
   check-hashes-case: the check failed on the changed chain record, as it must

The clone's synthesis, routed DEF and netlist, chain record and spare table
hash as in run 38, so the figures of run 38 hold for the release as they
stand, and ``make timing-sides`` gave the same 18 rows, the hold from
input ports at +11.3 ps (shift, FF) among them.
``make handoff`` wrote and read back the views and repeated the integration
figures (clock_skew and scan_enable PASS at every corner), each of the five
floorplan cases failed as it must, the outline case among them, every
measurement failed on its bad input (``measure-cases: PASS``, the spare
reach on the layout before the spare stage among them), and ``make
protocol-status`` passed with format statuses 2, 90 and 165.

2. Hand mutants
===============

``make hand-mutants`` ran in the working tree on the sources of commit
9fc8ce8 (the RTL and bench have not changed since commit b0506a2), with
six copies at a time, from an empty mutant folder. The copy without a
mutant passed every bench run and every run of the port activity check,
and every mutant was caught:

.. code-block:: text

   mutants_entry_dropped: caught by activity:errors activity:timeout activity:port_reset activity:interleave
   mutants_count_bit8_stuck: caught by large
   eco3_mutants_threshold_4: caught by errors activity:errors
   eco4_mutants_old_id: caught by workload random_1 random_2 errors timeout ... (every run)
   mutant_grant_ungated: caught by core_reset
   hand-mutants: 0 of 25 survive

3. Not checked
==============

* ``make sim`` (every bench run in the four-state simulator) was not run;
  the RTL and bench are release 3.0's, on which test=core_reset_intake
  passed in it.
* ``make model`` (the Murphi models) was not run; rumur is not installed
  on this machine, and the models did not change.
