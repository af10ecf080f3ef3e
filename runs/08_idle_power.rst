=====================================
08 Idle power and the measured wires
=====================================

Run 07 missed the idle power ratio (24.2% against 15%). Run 08 is the
first layout after the RTL fix of that miss, and its measurement found a
fault in the project's own power and skew scripts.

1. RTL change
=============

The intake's 256 word-count row gates were clocked from the free-running
core_clk, so their clock pins and the tree that reaches them toggled in
the idle window. Commit c45a8b6 clocks them from the intake's table gate,
which is open whenever an allocation is. The row gates are still opened
only by their own allocation. All eleven bench runs passed in both
simulators. Synthesis then gave 49,963 cells (49,885 before).

2. Measurement fault
====================

The power and skew scripts extracted the routed wires but never read the
parasitics back into the timer, so the figures of run 07's measurements
were taken without any wire load although the reports said "extracted from
the routing". A probe on run 09's layout showed the gap:

.. code-block:: text

   before extraction: core 179.20 251.82 hif 240.01 274.82
   after extraction:  core 179.20 251.82 hif 240.01 274.82
   Found 66876 unannotated drivers.
   after read_spef:   core 273.30 344.25 hif 295.34 321.02
   Found 229 unannotated drivers.

Commit 176dd58 writes the extraction to a SPEF in the measurement's work
folder, reads it back at every corner, and fails when more than 1% of the
drivers stay without parasitics (229 of 66,441 are tie and unused nets).
The skew, insertion and idle figures in ``runs/07_signoff.rst`` are
therefore wrong, and they are not used below. The sign-off command's own
figures are not affected.

3. Result
=========

With the wires read, run 08 (SLVT clock trees as in run 06) measured an
idle ratio of 19.4%, still a miss:

.. code-block:: text

   window       internal   switching     leakage       cells    memories annotated
   workload       5.8156      2.7161      0.7355      9.2671     15.9327    100.0%
   idle           0.7031      0.2748      0.8186      1.7965      2.5780    100.0%
   window     sequential       logic       clock
   idle           0.2500      0.2697      1.2768

Leakage was now the largest part of the idle figure. Per instance, on the
idle activity of run 06, the 802 SLVT BUFx12f and BUFx16f cells of the
clock trees leaked 0.45 mW and the 5,506 SLVT logic cells 0.15 mW, while the
tree's free-running part was only 132 buffers feeding 38 gates and about
320 synchronizer, prescaler and lock-up cells. Run 09 takes both leakage
sources on.
