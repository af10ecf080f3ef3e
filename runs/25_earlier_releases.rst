========================================
25 Releases 1.0 and 1.1 signed off again
========================================

Releases 1.0 and 1.1 keep their own sign-off configurations, and their
databases are rebuilt by ``make final`` and ``make eco1`` exactly, as the
hashes of runs 22 to 24 show. Run 25 ran each configuration's whole
sign-off once more on those rebuilt layouts, in the working tree at commit
7ffb59f, one after the other on CPUs 0 to 11, to show that both still sign
off next to release 1.2:

.. code-block:: text

   signoff run signoff/maize_mre_eco1.toml -j 8 --out build/signoff/maize_mre_eco1
   signoff run signoff/maize_mre.toml -j 8 --out build/signoff/maize_mre

Both ended in SIGNOFF PASS, and the record check of each compared its
figures with its own rows of ``runs/signoff.csv`` and passed 21 of 21.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 216 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maize_mre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maize_mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures below are this run's, equal to those of runs 22 (release 1.1)
and 16 (release 1.0).

==========  ==========  ==========  ==========  =============
Release     Setup (ps)  Hold (ps)   Power (mW)  Cells (um2)
==========  ==========  ==========  ==========  =============
1.1         +64.3       +6.2        44.611      10,432
1.0         +64.7       +6.2        44.906      10,412
==========  ==========  ==========  ==========  =============

These were plain runs without ``--release``, and the project's measurements
of the two layouts were not run again; run 22 holds release 1.1's and run 16
release 1.0's.
