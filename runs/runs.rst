====
Runs
====

The table below lists the runs of the flow that decided something. Setup
figures are at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, 5% derates and the setup uncertainty. Before the clock tree
the clocks are ideal, so hold figures are left out until then.

=====  ==========  ==================  ========  ========  ====  ========  =====  ============  ===========
Run    RTL         Stage reached       WNS (ps)  TNS (ps)  Hold  Overflow  DRC    Cells (um2)   Utilization
=====  ==========  ==================  ========  ========  ====  ========  =====  ============  ===========
01     fc06fe8     detailed placement  +95.3     0         --    0.100     --     9,955         54.9%
=====  ==========  ==================  ========  ========  ====  ========  =====  ============  ===========

Overflow is the placer's final density overflow; cell area counts standard
cells and taps, and utilization adds the macros over the core area.
