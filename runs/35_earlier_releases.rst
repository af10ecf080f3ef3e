=====================================================
35 Releases 2.0 and 1.3 to 1.0 signed off again
=====================================================

Release 1.4 added ECO 4's make rules, the views of release 1.4 and an
unknown release's failure, release 2.0's hash check against run 30
(``runs/30_hashes.txt``, ``make signoff-2.0``) and an optional earlier
listing to the spare reach measurement. Run 35 ran the whole sign-off of
release 2.0 and of each earlier release once more in the working tree, one
at a time, each beside or after the project's measurements of its layout,
and each after checking its release's rebuilt files, and those of every
earlier release, against the committed hashes:

.. code-block:: text

   make signoff-1.0    03:37 to 04:30, CPUs 0 to 7, at c09b2d0
   make signoff-1.1    05:00 to 06:03, CPUs 0 to 7, at 92d4cbc
   make signoff-2.0    06:03 to 06:53, CPUs 0 to 7, at fcf5e9d
   make signoff-1.3    07:48 to 08:22, CPUs 0 to 7, at fcf5e9d, after release run 34's sign-off
   make signoff-1.2    from 08:22, CPUs 0 to 7, at 3c40f14, to 09:17

The times are those of the machine on 25 December; the next whole
sign-off began after the previous target's end, and release 1.4's
sign-offs (run 33 from 04:23 to 05:00, and release run 34) ran in the gaps
between them. No file that these targets read changed between c09b2d0 and
the release commit fcf5e9d: the commits between them touch ECO 4's own
files under ``eco/eco4/`` and ``signoff/maize_mre_eco4.toml``, the
documents and ``runs/``, and ``runs/signoff.csv`` gained release 1.4's
rows only. No stage was rebuilt, since no input of releases 1.0 to 1.3
or 2.0 changed content.

While release 1.1's target ran, a second driver started ``make
signoff-1.2`` in the same tree at 05:13. It was stopped 14 s later, after
its hash check and during its views, before its sign-off run started; its
views were written again by the run below.

1. Verdicts
===========

.. code-block:: text

   check-hashes: release 2.0, 6 files as in runs/30_hashes.txt
   SIGNOFF PASS maize_mre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed
   measure: PASS
   spare_reach: PASS     (0 of 61542 cells beyond reach)
   timing_sides: 18 rows, 6 over the tolerance of 5.0 ps

   check-hashes: release 1.3, 15 files as in runs/27_hashes.txt
   SIGNOFF PASS maize_mre_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed
   PASS  record       21 of 21 items passed
   measure: PASS
   spare_reach: PASS     (0 of 62223 cells beyond reach)
   timing_sides: 18 rows, 2 over the tolerance of 5.0 ps

   check-hashes: release 1.2, 10 files as in runs/27_hashes.txt
   SIGNOFF PASS maize_mre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed
   timing_sides: 18 rows, 2 over the tolerance of 5.0 ps
   measure: PASS
   spare_reach: PASS     (0 of 62207 cells beyond reach)

   check-hashes: release 1.1, 8 files as in runs/27_hashes.txt
   SIGNOFF PASS maize_mre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed
   measure: PASS
   timing_sides: 18 rows, 2 over the tolerance of 5.0 ps

   check-hashes: release 1.0, 4 files as in runs/27_hashes.txt
   SIGNOFF PASS maize_mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed
   measure: PASS
   timing_sides: 18 rows, 1 over the tolerance of 5.0 ps

Each record check compared every figure with its release's rows of
``runs/signoff.csv``, and all 21 were equal, so every figure of these
releases is as runs 27, 30 and 31 give it. The rows over the tolerance
are setup rows in which the flow's timing lies below sign-off's: release
2.0's six, as in run 30, the func SS row and the func FF row of the scan
lock-up latch scan_lockup_5_1 in releases 1.1 to 1.3, and that latch's
row alone in release 1.0.
