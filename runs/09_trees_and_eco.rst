=====================================================
09 to 12 LVT trees, routed ECO and scan order by gate
=====================================================

Runs 09 to 12 took the idle ratio and the joint spread of core_clk and
hif_clk to their targets, and then found and cured a hold-budget overrun
that the first of these changes caused. Each run went from the same
netlist (RTL c45a8b6) to GDS.

1. Changes
==========

The runs differ as listed in the table below.

=====  =======  ==================================================================
Run    Commit   Change
=====  =======  ==================================================================
09     da2cc47  LVT BUFx12f trees, balance on span midpoints, routed ECO stage,
                whose tree balance then added delay cells at core_clk's root
10     da2cc47  the ECO takes delay cells off the later root instead
11     d350e63  scan chains stitched gate by gate
12     58a3bc6  the ECO balances hif_clk, p0_clk, p1_clk and ring_clk to core_clk
=====  =======  ==================================================================

The trees are built of LVT BUFx12f, which is about 17% slower than the
SLVT cell and leaks about a sixth as much. The tree step balances every
root to the midpoint of core_clk's span, the figure that the skew
measurement judges, instead of the mean over core_clk's port registers,
which had left core_clk's registers as a whole 45 ps early on run 07.

The new ECO stage reads the detailed route with extracted wires, moves
each tree's root toward core_clk's midpoint one delay cell at a time,
routes the change, and then swaps every SLVT cell whose pins all keep 60 ps
of setup slack and their hold slack to its LVT twin. The twin has the same
footprint and pins, so the swap needs no routing.

2. Tree balance on extracted wires
==================================

On placement estimates the tree step put core_clk's midpoint at 316.5 ps;
on the routed wires it came out at 273 ps, while the roots balanced to it
with delay cells stayed where they were. Run 12's ECO:

.. code-block:: text

   eco: tree midpoints at SS, core_clk 273.1 ps, hif_clk 330.7 ps, p0_clk 318.6 ps, p1_clk 307.9 ps, ring_clk 313.9 ps
   eco: round 1, 12 moves; 12 delay cells removed and 0 added in all
   eco: tree midpoints at SS, core_clk 273.1 ps, hif_clk 267.7 ps, p0_clk 272.0 ps, p1_clk 276.6 ps, ring_clk 266.5 ps
   eco: ring_clk ends -6.6 ps from core_clk
   eco: 1357 SLVT cells, 1253 to LVT, 104 kept (setup floor 60 ps, hold floor 6.6 ps)

Run 09's ECO had instead added three cells at core_clk's root, which put
core_clk's latest register at 344.2 ps, 6 ps inside the 350 ps limit. Run
10 took three cells off hif_clk's root, and core_clk's latest register came
to 296.3 ps.

3. Hold buffers by category
===========================

Run 10 passed the idle ratio and the joint spread, but the scan hops took
more hold buffers than the plan's share for them:

.. code-block:: text

   category                     buffers       um2  % area % budget   limit  verdict
   SRAM inputs                     2856     237.7   2.25%    22.5%   45.0%  PASS
   hif_clk and core_clk paths       143      11.9   0.11%     1.1%   15.0%  PASS
   scan hops and lock-ups          2350     192.1   1.82%    18.2%   15.0%  FAIL
   other endpoints                 1518     130.8   1.24%    12.4%   25.0%  PASS

The chains walked each clock's registers in placement stripes 4 um wide,
so nearly every step crossed from one gated branch to another, and the
cascaded row gates of run 08 made those branches differ more. Run 11
stitches a clock's registers gate by gate, each gate's in stripes, with
the gates in the stripe order of their centres:

.. code-block:: text

   scan hops and lock-ups            83       6.2   0.06%     0.6%   15.0%  PASS
   hold_share: 4998 hold buffers, 418.1 um2, 4.02% of standard-cell area, limit 10%

4. Figures
==========

The figures below are from ``make measure`` with the wires read (section 2
of run 08's record), at SS unless named.

===========================  ==============  ==============  ==============
Figure                       Run 09          Run 10          Run 12
===========================  ==============  ==============  ==============
idle ratio                   13.8%           13.5%           13.1%
leakage at idle (mW)         0.302           0.301           0.289
core_clk latest (ps)         344.2           296.3           300.2
latest of all clocks (ps)    344.2           326.6           300.2
core_clk and hif_clk spread  70.9 ps         69.7 ps         66.7 ps
hold-buffer share            not measured    5.43%           4.02%
SLVT share                   not measured    0.4%            0.3%
flow setup slack (ps)        +60.0           +59.9           +59.7
===========================  ==============  ==============  ==============

The flow's setup slack is after the ECO, whose swap stops at a floor of
60 ps; before the swap it was +106.5 ps on run 09 and +102.2 ps on run 12.
