==================
17 Release 1.0 run
==================

Release 1.0 is commit 7dae7db. The release run took that commit into a
fresh clone with an empty build folder and an empty HOME, on the machine's
installed tools and sign-off command 1.6d, and ran, one after another:

.. code-block:: text

   make ci
   make signoff SIGNOFF_FLAGS=--release

The second target builds every stage from synthesis to GDS, writes the
hand-off views, and runs ``signoff run signoff/maize_mre.toml -j 8 --release
--out build/signoff/maize_mre``, then ``make timing-sides`` and ``make
measure``. The release sign-off run is therefore the one inside ``make
signoff``, not a second run after it. Both targets were pinned to CPUs 0 to
11 of the 15.

1. Verdicts
===========

``make ci`` passed its five steps.

.. code-block:: text

   ci: ci-signoff       PASS   519 s
   ci: ci-flow          PASS   139 s
   ci: ci-equivalence   PASS    33 s
   ci: ci-early         PASS   555 s
   ci: ci-floorplan     PASS     9 s
   ci: 5 passed, 0 failed

The release sign-off run ended in SIGNOFF PASS, with ``release`` true and no
check left out in its report. Its verdict lines follow, less the lock
check's, which read N/A because no locked copy stands beside the clone.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 74 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  crossings    8 of 8 items passed, 287 s
   PASS  bench        19 of 19 items passed, 464 s
   PASS  lvs          7 of 7 items passed, 510 s
   PASS  parasitics   3 of 3 items passed, 609 s
   PASS  electrical   13 of 13 items passed, 610 s
   PASS  slack        36 of 36 items passed, 615 s
   PASS  corners      11 of 11 items passed, 618 s
   PASS  equiv        6 of 6 items passed, 938 s
   PASS  coverage     3 of 3 items passed, 1275 s
   PASS  macros       19 of 19 items passed, 1480 s
   PASS  power        7 of 7 items passed, 1578 s
   PASS  routing      6 of 6 items passed, 1668 s
   PASS  rtl          6 of 6 items passed, 2092 s
   PASS  clocks       19 of 19 items passed, 2311 s
   PASS  constrained  19 of 19 items passed, 2311 s
   PASS  exceptions   3 of 3 items passed, 2312 s
   PASS  sdc          24 of 24 items passed, 2312 s
   PASS  ir           2 of 2 items passed, 2783 s
   PASS  gatesim      24 of 24 items passed, 2799 s
   PASS  drc          3 of 3 items passed, 3104 s
   PASS  mutants      2 of 2 items passed, 3121 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maize_mre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

2. Record comparison
====================

The record check compared all 19 figures with ``runs/signoff.csv``, written
by run 16, and passed 21 of 21 items. Every figure came out equal to the
recorded one, or within its last printed digit (max_delays_ns 15.176
against 15.177, wire_length_um 6.9101e+05 against 6.9102e+05). The routed
DEF and the synthesized netlist of the clone are byte-identical to those of
run 16's build. The GDS files differ, and were not compared beyond what the
sign-off's drc and lvs checks read.

3. Measurements
===============

``make timing-sides`` gave the same 18 rows as run 16, one over the 5 ps
tolerance (setup at FF on a scan lock-up latch, ``15_port_hold.rst``), and
``make measure`` gave:

.. code-block:: text

   hold_share: 5038 hold buffers, 421.0 um2, 4.04% of standard-cell area, limit 10%
   idle_power: idle 1.1069 mW over workload 8.4142 mW is 13.2%, limit 15%
   slvt_share: 0.3% of 62497 cells are SLVT, limit 35%
     SS     both          233.6     300.2      66.7  PASS  core_clk with hif_clk, core_clk less hif_clk at the midpoints 4.8 ps
     FF     both          141.1     193.8      52.7  PASS  core_clk with hif_clk, core_clk less hif_clk at the midpoints 11.3 ps
   utilization: start 54.0%, target 54% within 0.5
   utilization: final 56.2%
   scan_flush: every chain passes its pattern in its recorded length and parity
   reset_x: PASS
   idle_gates: rtl: IDLE GATES PASS: 294 gates closed in the idle window; BENCH PASS
   idle_gates: synth: IDLE GATES PASS: 294 gates closed in the idle window; BENCH PASS
   idle_gates: final: IDLE GATES PASS: 294 gates closed in the idle window; BENCH PASS
   measure: PASS

Every measurement passed, with the same figures as on run 16's build.

4. Run times
============

The table gives each step's wall time on the release machine, 2 h 20 min
in all. ``make ci`` built synthesis and placement, which ``make signoff``
then took up.

============================================  ==========
Step                                          Time
============================================  ==========
``make ci``, through placement                21.0 min
``make signoff``, clock trees to views        7.3 min
release sign-off run                          52.1 min
``make timing-sides`` and ``make measure``    59.4 min
============================================  ==========

5. Not checked
==============

- The sign-off's lock check had nothing to compare in the clone, as no
  locked copy stands beside it, and reads N/A. The working tree's
  ``signoff lock`` passed on the same day.
- The antenna check has no rules for this kit. LVS traces the GDS's metal
  and vias to the cells' pins and extracts no device, and the four memory
  types are black boxes taken as their LEF pins.
- Power, drop and every path through a memory rest on the typical-only
  memory views and on activity without cell delays, and are estimates.
- The one surviving mutant of the sign-off's draw is caught by the idle gate
  check of ``make measure``, not by the sign-off's bench.
- The change of scan_en is not timed.
- ``make views-readback`` and ``make handoff`` were not run in the clone;
  the views' read-back is that of run 14, repeated on run 15's layout.
