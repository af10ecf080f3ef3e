==================
24 Release 1.2 run
==================

Release 1.2 is commit 198bb2c: ECO 2, the spare clusters of run 23, on
release 1.1's layout. Run 24 is its release run. It took the commit into a
fresh clone placed beside the working tree, so that the sign-off command's
lock check compared the locked limits, with an empty build folder and an
empty HOME, on the machine's installed tools and sign-off command 1.6d, and
ran, one after another:

.. code-block:: text

   .ci/run                            (installs what is missing, then make ci)
   make signoff SIGNOFF_FLAGS=--release

The second target builds every stage of release 1.0 from synthesis to GDS,
the patched sources, their synthesis, ECO 1, ECO 2 and release 1.2's views,
and then runs ``signoff run signoff/maize_mre_eco2.toml -j 8 --release --out
build/signoff/maize_mre_eco2`` side by side with ``make measure-eco2``, then
``make timing-sides-eco2``. Both were pinned to CPUs 0 to 11 of the 15.
``make handoff`` ran afterwards in the same clone on CPUs 0 to 3.

1. Verdicts
===========

``make ci`` passed its six steps in 13.4 min.

.. code-block:: text

   ci: ci-signoff       PASS   350 s
   ci: ci-activity      PASS    66 s
   ci: ci-flow          PASS    68 s
   ci: ci-equivalence   PASS    21 s
   ci: ci-early         PASS   288 s
   ci: ci-floorplan     PASS     7 s
   ci: 6 passed, 0 failed

The release sign-off run ended in SIGNOFF PASS, with ``release`` true and no
check left out (``not_run`` empty). No item is on the pending list, so no
'tool:' row was needed. The lock check passed, comparing the locked limits
beside the clone. ``runs/24_signoff.txt`` holds its verdict lines, figures
and selected items, of which the last lines follow.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  constrained  19 of 19 items passed, 1142 s
   PASS  rtl          6 of 6 items passed, 1943 s
   PASS  gatesim      24 of 24 items passed, 2237 s
   PASS  drc          3 of 3 items passed, 2245 s
   PASS  mutants      2 of 2 items passed, 2308 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maize_mre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 changes in ports, netlist, clock tree, placement,
pins, pin order and outline against release 1.1's final layout, which the
same run rebuilt, with every change inside spare_* and no except name that
matched no change. Its figures were cells_added 4,140, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 645 (552 new tie nets and
run 23's 93 existing nets). Equivalence proved 15,590 of 15,590 register
next states and 2,486 of 2,486 macro inputs equal to release 1.1's
synthesis.

2. Record comparison
====================

The record check compared the run's figures with ECO 2's rows of
``runs/signoff.csv``, written by run 23, and passed 21 of 21 items. Every
figure came out equal to run 23's: setup +64.2 ps (func, SS), hold +6.2 ps
(FF, both modes), workload power 44.628 mW, cell area 10,917
um\ :sup:`2`, 67,438 timed endpoints, drop 2.78% VDD and 2.60% VSS. The
goals held: cells_added 4,140 of at most 4,140, cells_moved, cells_removed
and cells_resized 0, the frame interval 259 port cycles, the die 53,460
um\ :sup:`2`.

The routed DEFs of release 1.0, ECO 1 and ECO 2 and the final netlists of
both ECOs hashed as in run 23's working tree, so they are byte-identical to
that run's; those of release 1.0 and ECO 1 also hash as in runs 20 and 22.
The GDS files carry their write times, and were not compared.

.. code-block:: text

   56afc18f320c5cd3f04d18cfab895027e8a781ccf8893a9a9697e789c3712bb8  build/flow/def/6_final.def
   054ff72232f96f4227f52ec7034b3ff97a84613307cce0b1aba2c598f7626e8a  build/flow/def/eco1/6_final.def
   4cf5b0e3cb6bfc7aaeed048a936e75342a44eac78ee8dc65878913e03906c5c7  build/flow/def/eco2/6_final.def
   89c4d0d82fcd84db6539481c1367e0430fe1924ecdac74f2ccadc7c467e59cce  build/flow/results/asap7/maize_mre/eco2/6_final.v
   145cceb8f2300d763c35bb6a1f14d1b10c2dbd546f9769b78efc3aef4754fcfc  build/flow/results/asap7/maize_mre/eco1/6_final.v

3. Measurements
===============

``make measure-eco2`` passed every measurement on ECO 2's layout, with
release 1.1's patched sources and bench, and the spare reach. Its figures:

.. code-block:: text

   hold_share: 5038 hold buffers, 421.0 um2, 3.86% of standard-cell area, limit 10%
   idle_power: idle 1.1240 mW over workload 8.4330 mW is 13.3%, limit 15%
   slvt_share: 0.3% of 66771 cells are SLVT, limit 35%
   clock_skew: SS core_clk 233.6 to 300.3 ps, skew 66.7 ps (worst domain);
               both core_clk and hif_clk 66.7 ps, midpoints 4.9 ps apart
   utilization: start 54.0%, target 54% within 0.5; final 57.2%
   scan_flush: every chain passes its pattern in its recorded length and parity
   reset_x: rtl and netlist, every control output known in every sample
   idle_gates: rtl, synth, final: 294 gates closed in the idle window
   measure: PASS
   spare_reach: 0 of 62207 servable cells have a spare kind beyond their reach, 0 cells no spare can serve
   spare_reach: PASS

The flow's timing beside sign-off's (``make timing-sides-eco2``) gave the
same 18 rows as run 23, two of them over the 5.0 ps tolerance: func SS
setup, flow +58.6 ps against sign-off's +64.2 ps (5.6 ps), and func FF
setup on the lock-up latch scan_lockup_5_1, flow +373.0 ps against +385.2
ps (12.2 ps). The worst hold from an input port read from sign-off's
reports is +13.3 ps (shift, FF), and +13.6 ps in functional mode.

``make handoff`` then read back the views of ``make signoff``: the LEF, the
three Liberty views, the GDS and the netlist agree on the 667 signal pins,
each Liberty view carries its own corner's clock to output, the spare table
lists 276 clusters of 4,140 cells, and the scan enable timing and the clock
trees at every corner passed, as in run 23.

4. Times
========

The release run took 78 min from the clone to the end of ``make signoff``,
on a machine where other runs used CPUs 12 to 14 for part of the time.

============================================  ==========
Step                                          Time
============================================  ==========
``.ci/run`` (``make ci``)                     13.4 min
``make signoff``, all of it                   64.8 min
release sign-off run, within it               38.5 min
============================================  ==========

5. Not checked
==============

- The antenna check has no rules for this kit. LVS traces metal and vias to
  the cells' pins and extracts no device, and the four memory types are
  black boxes taken as their LEF pins.
- Power, drop and every path through a memory rest on the typical-only
  memory views and on activity without cell delays, and are estimates.
- The one surviving mutant of the sign-off command's draw (cmd_ready_q in
  an intake clock-gate term) is caught by the idle gate check of ``make
  measure-eco2``, not by the sign-off's bench. ECO 2 adds no logic that a
  mutant could reach; ECO 1's hand mutants were not run again.
- Release 1.1's and release 1.0's configurations were not run again here;
  their layouts were rebuilt byte for byte as in run 22.
- No metal-only change was made with the spares.
