====================================
07 Whole sign-off on run 06's layout
====================================

This run is the sign-off command's whole run on the layout of run 06 (RTL
commit fc06fe8, PENDING_BURSTS = 16), with ``--record``. It wrote the
figures of ``runs/signoff.csv``. The summary lines are in
``07_signoff.txt``.

1. Verdict
==========

Every check of the command passed, in both modes and at every corner:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF PASS maize_mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four failures of run 05 were mended as follows. The two constant
transmit half flags are listed as allowed, with their reason. core_clk and
hif_clk are declared related, since they come from one PLL and are timed
together. The power grid got M7 straps under the M9 mesh (run 06). The
record now exists.

2. The project's own measurements
=================================

``make measure`` ran on the same layout. Two of its targets are missed, so
the design is not signed off.

=====================  ===========================  ========================  ======
Measurement            Figure                       Target                    Result
=====================  ===========================  ========================  ======
hold-buffer share      557.1 um2, 5.30%             at most 10%               pass
idle power ratio       2.074 / 8.564 mW, 24.2%      at most 15%               miss
SLVT share             4.0% of 63,771 cells         at most 35%               pass
skew per domain (SS)   62.8 ps worst (core_clk)     at most 80 ps             pass
core and hif together  92.5 ps at SS                balanced, 80 ps taken     miss
utilization            54.0% start, 56.4% final     54% start                 pass
scan flush             16 chains, no wrong bit      every chain               pass
reset from X           16 control outputs known     none unknown              pass
=====================  ===========================  ========================  ======

3. Diagnosis of the misses
==========================

At idle the clock network takes about 1.5 mW of the 2.07 mW, and leakage
about 0.77 mW. The intake's 256 word-count row gates hang on the
free-running core_clk tree instead of behind the intake's table gate, so the
tree that reaches them toggles at idle. Clocking them from the table gate,
and a swap of cells with slack from LVT to RVT after routing, are the next
fixes. Both change the layout, and the first changes the RTL, so RTL freeze
is not declared yet.

core_clk reaches its registers 45.7 ps earlier than hif_clk at SS at the
midpoints. Each tree alone is within its limits, and the sign-off command's
clock checks pass. The trees were balanced to core_clk's mean insertion on
placement wires, and routing left core_clk's registers early. The next tree
run balances core_clk and hif_clk to each other on extracted wires.

4. Not checked
==============

The run judged no frozen design, no hardened block and no fault list. The
abstract views of the SRAMs are typical only, so every figure that touches
them is an estimate.
