==================
22 Release 1.1 run
==================

Release 1.1 is commit ccd6ca9. Its RTL, ECO, flow and sign-off inputs are
those of commit 5896b79, whose release run 20 passed, and of 4cfb376 (run
18). Since 5896b79 it adds the port activity check of the patched bench
(run 21), a CI step for it, and the records and documents that go with
them. Run 22 is the release run of this commit.

It took commit ccd6ca9 into a fresh clone placed beside the working tree,
so that the sign-off command's lock check compared the locked limits, with
an empty build folder and an empty HOME, on the machine's installed tools
and sign-off command 1.6d, and ran, one after another:

.. code-block:: text

   .ci/run                            (installs what is missing, then make ci)
   make signoff SIGNOFF_FLAGS=--release

The second target builds every stage of release 1.0 from synthesis to GDS,
the patched sources, their synthesis, ECO 1 and the views, and then runs
``signoff run signoff/maize_mre_eco1.toml -j 8 --release --out
build/signoff/maize_mre_eco1`` side by side with ``make measure-eco1``,
then ``make timing-sides-eco1``. The release sign-off run is the one inside
``make signoff``, and it is the ECO's whole sign-off run. Both were pinned
to CPUs 0 to 11 of the 15. ``make handoff`` ran afterwards in the same
clone on CPUs 0 to 3.

1. Verdicts
===========

``make ci`` passed its six steps in 602 s, the port activity check
among them.

.. code-block:: text

   ci: ci-signoff       PASS   257 s
   ci: ci-activity      PASS    54 s
   ci: ci-flow          PASS    53 s
   ci: ci-equivalence   PASS    13 s
   ci: ci-early         PASS   219 s
   ci: ci-floorplan     PASS     5 s
   ci: 6 passed, 0 failed

The release sign-off run ended in SIGNOFF PASS, with ``release`` true and no
check left out (``not_run`` empty). The lock check passed, comparing the
locked limits beside the clone. ``runs/22_signoff.txt`` holds its verdict
lines, figures and selected items, of which the last lines follow.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  rtl          6 of 6 items passed, 1130 s
   PASS  drc          3 of 3 items passed, 1891 s
   PASS  mutants      2 of 2 items passed, 2010 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maize_mre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 changes in ports, pins, pin order, outline,
placement and clock tree against release 1.0's final layout, which the
same run rebuilt, and no except name that matched no change. Equivalence
proved 15,590 of 15,590 register next states and 2,486 of 2,486 macro
inputs equal to the patched sources' synthesis.

2. Record comparison
====================

The record check compared the run's figures with the ECO's rows of
``runs/signoff.csv``, written by the groups of run 18, and passed 21 of 21
items. Every figure came out equal to runs 18 to 20: setup +64.3 ps (func,
SS), hold +6.2 ps (FF, both modes), workload power 44.611 mW, cell area
10,432 um\ :sup:`2`, 67,438 timed endpoints, drop 2.78% VDD and 2.60% VSS.
The goals held: cells_added 134 of at most 250, cells_moved 0, the frame
interval 259 port cycles, the die 53,460 um\ :sup:`2`.

The routed DEFs of release 1.0 and of the ECO and the ECO's final netlist
hashed as in run 20, so they are byte-identical to that run's. The two GDS
files did not: each library and structure record (240 in the ECO's)
carries the time at which it was written, and the GDS files of the two runs were not
compared beyond their hashes.

.. code-block:: text

   56afc18f320c5cd3f04d18cfab895027e8a781ccf8893a9a9697e789c3712bb8  build/flow/def/6_final.def
   054ff72232f96f4227f52ec7034b3ff97a84613307cce0b1aba2c598f7626e8a  build/flow/def/eco1/6_final.def
   8b23203e7df1d996ede49310af9567b5e6a923bd634eae09467be3b582760872  build/flow/results/asap7/maize_mre/eco1/6_final.gds
   145cceb8f2300d763c35bb6a1f14d1b10c2dbd546f9769b78efc3aef4754fcfc  build/flow/results/asap7/maize_mre/eco1/6_final.v
   a777bb95669e7af0cc0a7270b3c83a5de315019f36c53e49587d2a905e182253  build/flow/results/asap7/maize_mre/base/6_final.gds

3. Measurements
===============

``make measure-eco1`` passed every measurement on the ECO's layout, with
the patched sources and bench. Its verdict lines and figures:

.. code-block:: text

   hold_share: 5038 hold buffers, 421.0 um2, 4.04% of standard-cell area, limit 10%
   idle_power: idle 1.1074 mW over workload 8.4153 mW is 13.2%, limit 15%
   slvt_share: 0.3% of 62631 cells are SLVT, limit 35%
   clock_skew: SS core_clk 233.6 to 300.2 ps, skew 66.7 ps (worst domain);
               both core_clk and hif_clk 66.7 ps, midpoints 4.8 ps apart;
               limits 80 ps of skew and 350 ps of insertion in each domain
   utilization: start 54.0%, target 54% within 0.5; final 56.2%
   scan_flush: every chain passes its pattern in its recorded length and
               parity (chain 13: 989 flops with the 18 count flops)
   reset_x: rtl and netlist, every control output known in every sample
   idle_gates: rtl, synth, final: 294 gates closed in the idle window
   measure: PASS

The flow's timing beside sign-off's (``make timing-sides-eco1``) gave the
same 18 rows as run 18, two of them over the 5.0 ps tolerance, as listed in
``18_eco1.rst`` and ``15_port_hold.rst``: func SS setup, flow +58.9 ps
against sign-off's +64.3 ps (5.5 ps), and func FF setup on the lock-up
latch scan_lockup_5_1, flow +373.0 ps against +385.2 ps (12.2 ps). The
worst hold from an input port read from sign-off's reports is +13.6 ps
(func, FF), and +14.0 ps in shift mode.

``make handoff`` then wrote nothing new (the views of ``make signoff``
stood) and read them back: the LEF, the three Liberty views, the GDS and
the netlist agree on the 667 signal pins, the GDS spans the LEF's 211.086
by 253.260 um, and each Liberty view carries its own corner's clock to
output, written in a session of its own (ring_clk's out min 388.7 ps at SS,
280.4 at TT, 219.4 at FF). Its scan enable timing and its clock trees at
every corner passed, with the same skew table as ``make measure-eco1``.
It took 8.3 min.

4. Times
========

The release run took 58 min from the clone to the end of ``make signoff``.

============================================  ==========
Step                                          Time
============================================  ==========
``.ci/run`` (``make ci``)                     10.0 min
``make signoff``, release 1.0 to the views    4.3 min
release sign-off run                          33.5 min
``make measure-eco1``, beside it              35.6 min
``make timing-sides-eco1``                    8.0 min
``make handoff``, afterwards                   8.3 min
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
  measure-eco1``, not by the sign-off's bench. The draw holds no mutant of
  the new logic; the hand mutants of ``make eco-mutants`` stand in, and
  all 10 were caught in run 21 on the same sources. They were not run in
  the clone; CI's port activity check was.
- The GDS files were compared with run 20's by hash only (section 2).
