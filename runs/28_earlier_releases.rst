===============================================
28 Releases 1.2, 1.1 and 1.0 signed off again
===============================================

Releases 1.0, 1.1 and 1.2 keep their own sign-off configurations, and ECO
3 lives in ``eco/eco3/``, outside the patches and mutants that build and
test release 1.1's sources (review row M1 of *maize_mre design review*,
section 5). Run 27 rebuilt their databases byte for byte as in run 24.
Run 28 ran each earlier configuration's whole sign-off once more, with the
project's measurements of its layout, in the working tree after ECO 3 had
been added, one after another, so that one whole sign-off ran at a time:

.. code-block:: text

   make signoff-1.2    at c1d9ccb, CPUs 0 to 7, before release run 27's sign-off
   make signoff-1.1    at 1ad5573, CPUs 4 to 11, after release run 27
   make signoff-1.0    at ddeee01, CPUs 4 to 11, after release 1.1's

Each target writes its release's views, runs ``signoff run`` with its own
configuration, then ``make timing-sides`` and the measurements of its
layout. Between the first and the other two, the scan_en figures of the
hand-off changed (review row M16), which none of these targets runs; the
other commits changed documents and run records only.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS maize_mre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 294 s
   PASS  record       21 of 21 items passed, 0 s
   measure: PASS
   spare_reach: PASS

   SIGNOFF PASS maize_mre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 275 s
   PASS  record       21 of 21 items passed, 0 s
   measure: PASS

   SIGNOFF PASS maize_mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   measure: PASS

Each record check compared its run's figures with that release's own rows
of ``runs/signoff.csv`` and passed 21 of 21. Release 1.2's spare reach,
measured now with the free spares told apart by connection, gave run 23's
table and verdict, since release 1.2 has no used spare. ``runs/28_signoff.txt``
holds each run's verdict lines, figures and selected items
(``scripts/signoff_excerpt.py``).

2. Figures
==========

==========  ==========  ==========  ==========  =============  ==========  ==========
Release     Setup (ps)  Hold (ps)   Power (mW)  Cells (um2)    Idle ratio  Hold share
==========  ==========  ==========  ==========  =============  ==========  ==========
1.2         +64.19      +6.17       44.628      10,917         13.3%       3.86%
1.1         +64.32      +6.23       44.611      10,432         13.2%       4.04%
1.0         +64.71      +6.24       44.906      10,412         13.2%       4.04%
==========  ==========  ==========  ==========  =============  ==========  ==========

The figures are those of runs 24 (release 1.2), 22 (release 1.1) and 16
(release 1.0). The flow's timing beside sign-off's gave 18 rows for each,
two over the 5.0 ps tolerance for releases 1.2 and 1.1 and one for release
1.0; release 1.2's table is the same, row for row,
as the one written in the working tree before ECO 3. The three releases'
measurements all passed.
