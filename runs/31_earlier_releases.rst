====================================================
31 Releases 1.3 to 1.0 signed off again, hashes held
====================================================

The feed points moved from the common sign-off include into a table of
release 1.0's outline (``signoff/maize_mre.feed_points.toml``), which
every configuration of releases 1.0 to 1.3 now includes, and the make
rules gained release 2.0's flow, the hash check and release 2.0's views.
Run 31 ran each earlier release's whole sign-off once more in the working
tree, one after another, so that one whole sign-off ran at a time, each
beside or after the project's measurements of its layout:

.. code-block:: text

   make signoff-1.3    21:50 to 22:20, CPUs 0 to 9, before release 2.0's first layout
   make signoff-1.2    22:22 to 23:26, CPUs 0 to 7, beside release 2.0's floorplans
   make signoff-1.1    23:45 to 00:49, CPUs 0 to 10, after release 2.0's run 30 verdict
   make signoff-1.0    00:25 to 01:26, CPUs 4 to 12, after release 1.1's verdict

The times are those of the machine on 24 and 25 December; each range ends
with the target's last measurement, and the next whole sign-off began
after the previous one's verdict. Each target
first compares its release's rebuilt files, and those of every earlier
release, with ``runs/27_hashes.txt``; no stage was rebuilt, since no input
of releases 1.0 to 1.3 changed content. The configuration files of the
sign-off differ from run 28's only by the moved table, whose points are
unchanged (``make check-feed-points`` reproduces it from release 1.0's
floorplan).

1. Verdicts
===========

.. code-block:: text

   check-hashes: release 1.3, 15 files as in runs/27_hashes.txt
   SIGNOFF PASS maize_mre_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed
   PASS  record       21 of 21 items passed
   measure: PASS
   spare_reach: PASS

   check-hashes: release 1.2, 10 files as in runs/27_hashes.txt
   SIGNOFF PASS maize_mre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed
   PASS  record       21 of 21 items passed
   measure: PASS
   spare_reach: PASS

   check-hashes: release 1.1, 8 files as in runs/27_hashes.txt
   SIGNOFF PASS maize_mre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  record       21 of 21 items passed
   measure: PASS

   check-hashes: release 1.0, 4 files as in runs/27_hashes.txt
   SIGNOFF PASS maize_mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed
   measure: PASS

Each record check compared its run's figures with that release's rows of
``runs/signoff.csv`` and passed 21 of 21. ``runs/31_signoff.txt`` holds
each run's verdict lines, figures and selected items
(``scripts/signoff_excerpt.py``). ``make check-hashes-case`` showed the
hash check failing on release 1.3's chain record with two flops swapped.

2. Figures
==========

The table below gives each release's sign-off and measured figures, equal
to those of runs 27 and 28.

==========  ==========  ==========  ==========  =============  ==========  ==========
Release     Setup (ps)  Hold (ps)   Power (mW)  Cells (um2)    Idle ratio  Hold share
==========  ==========  ==========  ==========  =============  ==========  ==========
1.3         +64.19      +6.17       44.628      10,917         13.3%       3.86%
1.2         +64.19      +6.17       44.628      10,917         13.3%       3.86%
1.1         +64.32      +6.23       44.611      10,432         13.2%       4.04%
1.0         +64.71      +6.24       44.906      10,412         13.2%       4.04%
==========  ==========  ==========  ==========  =============  ==========  ==========
