==================
27 Release 1.3 run
==================

Release 1.3 is commit 1ad5573: ECO 3, the sense key from three sense bytes
and the ID 0x4D524502, made in metal and via layers alone on release 1.2's
layout with 16 of its spares (run 26). Run 27 is its release run. It took
the commit into a fresh clone placed beside the working tree, so that the
sign-off command's lock check compared the locked limits, with an empty
build folder and an empty HOME, on the machine's installed tools and
sign-off command, and ran, one after another:

.. code-block:: text

   .ci/run                            (installs what is missing, then make ci)
   make signoff SIGNOFF_FLAGS=--release
   make handoff

The second target builds every stage of release 1.0 from synthesis to GDS,
ECO 1, ECO 2, ECO 3's patched sources, their synthesis and ECO 3's layout
and release 1.3's views, and then runs ``signoff run
signoff/maize_mre_eco3.toml -j 8 --release --out
build/signoff/maize_mre_eco3`` side by side with ``make measure-eco3``,
then ``make timing-sides-eco3``. ``.ci/run`` was pinned to CPUs 8 to 14,
``make signoff`` to CPUs 0 to 11 and ``make handoff`` to CPUs 0 to 3. The
release's ``make signoff`` waited until release 1.2's sign-off in the
working tree (run 28) had ended, so that one whole sign-off ran at a time.

1. Verdicts
===========

``make ci`` passed its six steps in 12.0 min.

.. code-block:: text

   ci: ci-signoff       PASS   324 s
   ci: ci-activity      PASS    59 s
   ci: ci-flow          PASS    53 s
   ci: ci-equivalence   PASS    13 s
   ci: ci-early         PASS   264 s
   ci: ci-floorplan     PASS     5 s
   ci: 6 passed, 0 failed

The release sign-off run ended in SIGNOFF PASS, with ``release`` true and no
check left out (``not_run`` empty). No item is on the pending list, so no
'tool:' row was needed. The lock check passed, comparing the locked limits
beside the clone. ``runs/27_signoff.txt`` holds its verdict lines, figures
and selected items (``scripts/signoff_excerpt.py``), of which some follow.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 196 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 599 s
   PASS  gatesim      24 of 24 items passed, 2033 s
   PASS  drc          3 of 3 items passed, 2092 s
   PASS  mutants      2 of 2 items passed, 2150 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maize_mre_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 changes in ports, base layers, placement, pins,
pin order, outline, clock tree and the layers M8, M9, V7 and V8 against
release 1.2's final layout, which the same run rebuilt; its only excepted
changes were the two spare flops joining their clock leaves, and no except
name matched no change. Its figures were cells_added, cells_removed,
cells_resized and cells_moved 0 and nets_rerouted 52, and the four goals
of 0 held. Equivalence proved 15,592 of 15,592 register next states, 216
outputs and 2,486 macro inputs equal to ECO 3's resynthesis, and the rtl
check the same against the patched RTL.

2. Record comparison
====================

The record check compared the run's figures with ECO 3's rows of
``runs/signoff.csv``, written by run 26, and passed 21 of 21 items. Every
figure came out equal to run 26's: setup +64.19 ps (func, SS), hold +6.17
ps (FF, both modes), workload power 44.628 mW, cell area 10,917
um\ :sup:`2`, 67,446 timed endpoints, drop 2.78% VDD and 2.60% VSS, the
frame interval 259 port cycles and the die 53,460 um\ :sup:`2`.

The routed DEFs of release 1.0, ECO 1, ECO 2 and ECO 3, the final netlists
of the three ECOs, ECO 3's chain record and ECO 3's resynthesis hashed as
in run 26's working tree, so they are byte-identical to that run's; those
of release 1.0, ECO 1 and ECO 2 also hash as in run 24. The GDS files carry
their write times, and were not compared.

.. code-block:: text

   56afc18f320c5cd3f04d18cfab895027e8a781ccf8893a9a9697e789c3712bb8  build/flow/def/6_final.def
   054ff72232f96f4227f52ec7034b3ff97a84613307cce0b1aba2c598f7626e8a  build/flow/def/eco1/6_final.def
   4cf5b0e3cb6bfc7aaeed048a936e75342a44eac78ee8dc65878913e03906c5c7  build/flow/def/eco2/6_final.def
   78df08770647c55d35e6f684f85ff5f6e9da9eecf3bb67145b010b5301ba02f6  build/flow/def/eco3/6_final.def
   594cab008f7aaf1807235cf60fc3ae503e0108624d7a22cd5b2ac5f08eab874e  build/flow/results/asap7/maize_mre/eco3/6_final.v
   89c4d0d82fcd84db6539481c1367e0430fe1924ecdac74f2ccadc7c467e59cce  build/flow/results/asap7/maize_mre/eco2/6_final.v
   145cceb8f2300d763c35bb6a1f14d1b10c2dbd546f9769b78efc3aef4754fcfc  build/flow/results/asap7/maize_mre/eco1/6_final.v
   4fad17b72a70d878c7b6f776bd654ae741125c4f4ee56477ac368d45fdcadc29  build/eco3/scan_chains.txt
   dd021b538f85d5350e6ce97b50ea30ac032288e47ab6064de30975998f128b00  build/eco3/synth/maize_mre.v

3. Measurements
===============

``make measure-eco3`` passed every measurement on ECO 3's layout, with ECO
3's patched sources, bench and chain records, and the free spares' reach.
Its figures:

.. code-block:: text

   hold_share: 5038 hold buffers, 421.0 um2, 3.86% of standard-cell area, limit 10%
   idle_power: idle 1.1241 mW over workload 8.4329 mW is 13.3%, limit 15%
   slvt_share: 0.3% of 66771 cells are SLVT, limit 35%
   clock_skew: SS core_clk 233.6 to 300.3 ps, skew 66.8 ps (worst domain)
   utilization: start 54.0%, target 54% within 0.5; final 57.2%
   scan_flush: every chain passes its pattern in its recorded length and parity
   reset_x: rtl and netlist, every control output known in every sample
   idle_gates: rtl, synth, final: 294 gates closed in the idle window
   measure: PASS
   spare_reach: 3572 free, 16 used and counted as logic cells
   spare_reach: 0 of 62223 servable cells have a spare kind beyond their reach, 0 cells no spare can serve
   spare_reach: 0 cells lost their last spare of a kind within reach to the used spares, 0 cell and kind pairs, which do not fail
   spare_reach: PASS

The flow's timing beside sign-off's (``make timing-sides-eco3``) gave the
same 18 rows as run 26, two of them over the 5.0 ps tolerance: func SS
setup (flow +58.6 ps, sign-off +64.2 ps) and func FF setup on the lock-up
latch scan_lockup_5_1 (+373.0 and +385.2 ps). The worst hold from an input
port read from sign-off's reports is +13.6 ps (func, FF), and +14.1 ps in
shift mode.

``make handoff`` then read back release 1.3's views: the LEF, the three
Liberty views, the GDS and the netlist agree on the 667 signal pins, the
pin order is that of ``flow/pin_order.txt``, the GDS's top cell carries a
label on every signal port, each Liberty view carries its own corner's
clock to output, and the scan enable timing (15,562 scan flops, the 274
free spare flops' tied pins left out) and the clock trees at every corner
passed. The spare table lists 276 clusters of 4,140 cells and marks the 16
used spares with the pins that each now connects. The boundary figures are
those of the integration notes, written from the hand-off after run 26.

4. Times
========

The release run took 100 min from the clone to the end of ``make
signoff``, 26.5 min of it waiting for run 28's sign-off of release 1.2.

============================================  ==========
Step                                          Time
============================================  ==========
``.ci/run`` (``make ci``)                     12.0 min
wait for the working tree's sign-off          26.5 min
``make signoff``, all of it                   61.8 min
release sign-off run, within it               36 min
============================================  ==========

5. Not checked
==============

- The antenna check has no rules for this kit, and a metal-only change
  could add no diode. LVS traces metal and vias to the cells' pins and
  extracts no device, and the four memory types are black boxes taken as
  their LEF pins.
- Power, drop and every path through a memory rest on the typical-only
  memory views and on activity without cell delays, and are estimates.
- The one surviving mutant of the sign-off command's draw (cmd_ready_q in
  an intake clock-gate term) is caught by the idle gate check of ``make
  measure-eco3``, not by the sign-off's bench. ECO 3's hand mutants (``make
  eco3-mutants``) and the listed miss ``make eco3-protocol-status`` were
  not run in the clone; run 26 gives both.
- The ECO 3 plan estimate, mask comparison, used-spare table and picture
  (``make eco3-estimate``, ``eco3-masks``, ``eco3-spares-used``,
  ``eco3-picture``) were not run in the clone; the layout they read is
  byte-identical to run 26's, which gives them.
