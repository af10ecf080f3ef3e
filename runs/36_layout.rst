==============================================================
36 The RTL of rtl/ in the compact outline, layout and sign-off
==============================================================

This run lays the design out again from its own sources and signs it off
once with ``--record``. The RTL of ``rtl/`` now holds the function that
the RTL patches of ECO 1, ECO 3 and ECO 4 applied to copies, and one fix:
the intake's grant of a descriptor's second beat also needs the core side
out of reset (commit 3219c4c). The bench is ``tb/`` and ``model/`` with the
bench patches of ECO 1, ECO 3, ECO 4 and the new core reset cases
(``tb/core_reset_intake.patch``). No flow setting changed; the layout is
the compact outline's flow, release 2.0's, with its spare stage.

The layout was built by ``make compact-final`` on CPUs 0 to 3 in a copy
of the working tree that held the RTL and flow files of commit 117f269
with the earlier make rules, and the working tree at commit 117f269 then
found every stage's content stamp equal and rebuilt nothing. ``make signoff SIGNOFF_FLAGS=--record``
wrote the views and ran ``signoff run signoff/maize_mre.toml -j 8
--record`` beside ``make measure-all`` on CPUs 0 to 3, then ``make
timing-sides``; ``make handoff``, ``make overview``, ``make
compact-pictures``, ``make check-floorplan-cases``, ``make
check-feed-points`` and ``make hand-mutants`` ran after it. The release
2.0 figures are from run 30.

1. Fault and fix
================

The intake compared the host side's descriptor toggle with the core
side's acknowledge to grant the second beat. core_rst_n reaches the core
side in 3 core cycles and the host side in 3 hif_clk cycles, so a core
reset clears the acknowledge about 1.5 hif_clk cycles before the host side
is reset, and an even-numbered descriptor that waited for buffer space then
looked granted. The new bench cases show it on the RTL without the gate
(the hand mutant ``tests/cases/mutant_grant_ungated.sed``):

.. code-block:: text

   ERROR 2999.1 ns: core_reset_intake: descriptor 2 since reset, pin falls in hif_clk cycle 150 of its second beat,
     after a hif_clk edge: second beat taken at 2999.1 ns with no buffer word free, hif_clk edge 4 after core_rst_n
     fell at 2991.7 ns
   BENCH FAIL: 19 errors, first at 2999.1 ns: core_reset_intake: ... host_cmd_ready high at 2999.1 ns

All eight even cases fail there and the eight odd ones pass, as the fault
needs an even toggle. With ``desc_granted`` gated by rst_core_n every case
passes. The first beat, write data ready and the merger's completion load
already had the gate, and no other host-side handshake compares with
core-side state.

2. Layout
=========

Synthesis gave 50,207 cells (50,187 in sign-off's count), 20 more than
release 2.0's sources. The routed ECO and the spare stage ran as in run 30:

.. code-block:: text

   eco: 1589 SLVT cells, 1414 to LVT, 175 kept (setup floor 60 ps, hold floor 7.6 ps)
   eco: func at fast, routed, worst input port hold 12.0 ps at u_intake.wr_beat_q[54]$_DFF_P_/D
   eco: shift at fast, routed, worst input port hold 12.0 ps at u_ring.response_data[4]$_SDFFE_PP0P_/SI
   eco2: 233 clusters, 3495 cells, spares 1.17 um from their targets on average, 6.26 um at most
   eco2: router DRC violations 0
   eco2: existing nets routed again 86
   spare_reach: 0 of 62284 servable cells have a spare kind beyond their reach, 0 cells no spare can serve
   compact-spares: every logic cell within spare reach after 0 passes

The global route left 33 gcell edges over their adjusted capacity in its
first pass and 33 in its last, all horizontal, against release 2.0's 62
and 50 and the plan's gate of 23 (``runs/36_congestion.png``); detailed
routing ended with no violation. The layout picture is
``runs/36_layout.png``.

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS maize_mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack  setup/func/SS   0.064282 ns, u_ring.counter[67] to u_ring.counter[94]
   slack  hold/shift/FF   0.004055 ns
   ir     drop/VDD        2.1538 % (at most 3), 13.6 mV at u_txc1.u_store.u_macro
   ir     drop/VSS        2.2002 % (at most 3), 13.9 mV at u_txc1.u_store.u_macro
   mutants all            29 of 30 caught; survivor: u_intake.cmd_ready_q inverted in hif_active
   goals  die_area_um2    43970 (at most 44000)

``runs/36_signoff.txt`` holds the run's verdict lines and selected items.
The run wrote its 19 figures to ``runs/signoff.csv``; the release run
compares them. ``make timing-sides`` read the hold from input ports from sign-off's
reports: +9.4 ps at FF in the shift mode, from scan_in[10] to
u_ring.response_data[4], where the flow's own timer read +12.4 ps, and
+12.3 ps in the functional mode. The project's goal of 10 ps from input
ports is missed by 0.6 ps there; sign-off's hold check passes. The flow's
timing lies 5.1 to 13.5 ps below sign-off's in the six setup rows, over
the script's tolerance of 5 ps on the safe side, and within 3.0 ps of it
in every hold row.

.. code-block:: text

   func   SS     setup           58.0      64.3   -6.3     59.6  u_ring.counter[94]$_SDFFE_PP0P_/D  over tolerance
   func   FF     hold            10.5      10.0   +0.5     10.6  u_intake.port_tag_q[3]$_SDFF_PP0_/SI
   shift  FF     hold             5.5       4.1   +1.5      5.5  u_rxc1.u_lengths.u_wptr_sync.stage1[0]$_SDFF_PP0_/D
   shift  FF     input hold      12.4       9.4   +3.0     12.4  u_ring.response_data[4]$_SDFFE_PP0P_/SI
   timing_sides: 18 rows, 6 over the tolerance of 5.0 ps

4. Measurements
===============

``make measure-all`` passed every measurement, beside the sign-off run:

.. code-block:: text

   hold_share: 5233 hold buffers, 441.3 um2, 4.05% of standard-cell area, limit 10%
   idle_power: idle 1.0704 mW over workload 8.4310 mW is 12.7%, limit 15%
   slvt_share: 0.4% of 66203 cells are SLVT, limit 35%
   clock_skew: SS core_clk 231.0 to 304.8 ps, skew 73.8 ps (limits 80 and 350 ps)
   utilization: start 65.7%, target 65.8% within 0.5; final 69.5%
   scan_flush: every chain passes its pattern in its recorded length and parity
   reset_x: PASS (rtl and netlist)
   idle_gates: rtl, synth and final: IDLE GATES PASS: 294 gates closed in the idle window; BENCH PASS
   spare_reach: 0 of 62284 servable cells have a spare kind beyond their reach, 0 cells no spare can serve
   measure: PASS

``make handoff`` wrote and read back every view and repeated the
integration figures (clock_skew and scan_enable PASS at every corner);
``make check-floorplan-cases`` saw each of the six floorplan cases fail as
it must, after the two pin cases were moved to the compact layout's
coordinates, and ``make check-feed-points`` held the feed points to the
bump rule. ``make hand-mutants`` ran after this record was written, and
its result is in run 37's record.

5. Before and after
===================

The table compares run 36 with release 2.0's run 30 on the same outline.

========================================  ====================  ====================
Figure                                    Run 30 (release 2.0)  Run 36
========================================  ====================  ====================
Setup, worst (func, SS)                   +64.1 ps              +64.3 ps
Hold, worst                               +6.0 ps (shift, FF)   +4.1 ps (shift, FF)
Hold from input ports                     +11.4 ps (shift, FF)  +9.4 ps (shift, FF)
Static IR drop, VDD / VSS                 2.15% / 2.20%         2.15% / 2.20%
Skew, worst (core_clk, SS)                68.5 ps               73.8 ps
Insertion, worst (core_clk, SS)           289.8 ps              304.8 ps
Hold-buffer share                         3.58%                 4.05%
Idle power ratio                          12.9%                 12.7%
SLVT share of cells                       0.2%                  0.4%
Standard-cell area                        10,836 um2            10,892 um2
Global-route overflow, first / last       62 / 50 gcell edges   33 / 33 gcell edges
Detailed-route DRC                        0                     0
Spares, clusters and cells with ties      233 and 3,495         233 and 3,495
========================================  ====================  ====================

6. Not checked, and open
========================

* The hold from input ports misses the project's goal by 0.6 ps (section
  3). The layout is not run again for it, since the reset fix is the only
  change of this layout, and sign-off's hold check passes.
* The global route misses the plan's overflow gate, as release 2.0's did,
  with fewer edges (33 against 50), at port 1's stores.
* The port latencies of *maize_mre interface*, sections 2.2, 2.3, 2.5, 3.4
  and 4.1, and the timeout bound D are derived from the RTL in
  *maize_mre specification*, sections 3.5 and 5.6. A monitor bound into a
  scratch copy of the bench compared them with all twelve runs before they
  were written down; it is not kept, and no run checks them.
* The core reset cases do not cover every fall time, hold only the
  descriptor channel through the reset and wait for a full buffer alone;
  the odd cases never fail on the RTL without the fix.
