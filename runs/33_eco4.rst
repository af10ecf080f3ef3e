================================================================
33 ECO 4, a zero status byte on PROTOCOL completions and the ID
================================================================

This run builds release 1.4: ECO 4 on release 1.3's routed layout, made in
metal and via layers alone with 12 of the spare cells that ECO 3 left free
(*maize_mre specification*, section 17), in the working tree at commit
92d4cbc. The plan and its review rows were committed first (2db2b24 and
593af62), and the edit table after them (3f7cd67), before ``make
eco4-plan`` or ECO 4's script first ran in any tree. ``make signoff
SIGNOFF_FLAGS=--record`` checked release 1.3's files against run 27's
hashes, built release 1.4's views and ran ECO 4's whole sign-off once with
``--record`` beside ``make measure-eco4``, then ``make
timing-sides-eco4``, ``make eco4-masks`` and ``make eco4-estimate``, on
CPUs 4 to 14. ``make eco4-plan``, ``make eco4``, ``make
eco4-spares-used``, ``make eco4-picture``, ``make eco4-mutants`` and
``make eco4-protocol-status`` ran before it on the same layout and
sources. The figures below come from their logs.

1. The change
=============

Two changes of function: a completion whose code is not TARGET carries a
status byte of 0, on both ports and in either order of the two ends, and
the ID register reads 0x4D524503 (*maize_mre interface*, sections 2.4 and
4.2). The paths, the cut and the equations are in the specification,
sections 17.1 to 17.5, and in the comments of the edit table
``eco/eco4/edits.txt``. The ECO script applied the table, destroyed the
wires of the touched nets only, routed them incrementally and extracted.
It ran no placement, legalization or filler step.

.. code-block:: text

   eco4: release 1.3  setup    58.6 ps  hold    8.2 ps
   eco4: 51 pin moves
   eco4: spare spare_c000_ao21    AO21x1_ASAP7_75t_R     tied B=spare_c000_tie_lo
   eco4: spare spare_c000_and5    AND5x1_ASAP7_75t_R     tied C=spare_c000_tie_hi D=spare_c000_tie_hi E=spare_c000_tie_hi
   eco4: spare spare_c000_aoi21   AOI21x1_ASAP7_75t_R    tied B=spare_c000_tie_lo
   eco4: spare spare_c006_ao21    AO21x1_ASAP7_75t_R     tied B=spare_c006_tie_lo
   eco4: spare spare_c006_and5    AND5x1_ASAP7_75t_R     tied C=spare_c006_tie_hi D=spare_c006_tie_hi E=spare_c006_tie_hi
   eco4: router DRC violations 0
   eco4: wiring faults 0, antenna faults 0
   eco4: eco 4        setup    58.6 ps  hold    8.2 ps
   eco4: spares used 12
   eco4: cells added 0
   eco4: cells removed 0
   eco4: cells resized 0
   eco4: cells moved 0
   eco4: new nets 12
   eco4: nets touched 29
   eco4: neighbouring nets routed again 0

The seven other used spares are tied nowhere (every input on a functional
net). The setup and hold figures are the flow's own, at SS and FF, before
and after; the worst paths of the design lie elsewhere and did not move.

2. Spares used
==============

``make eco4-spares-used`` lists the 12 spares that the change connects,
all standard (RVT) cells of clusters c000 and c006, with the distance from
each spare's origin to each load: a cell's origin, or the macro's pin.

.. code-block:: text

   spare              kind   master               Vt    cluster     origin (um)  drives (distance um)
   spare_c000_nand2   nand2  NAND2x1_ASAP7_75t_R  RVT   c000       25.2   28.4  spare_c000_nor2/B (1.1)
   spare_c000_nor2    nor2   NOR2x1_ASAP7_75t_R   RVT   c000       24.4   28.1  spare_c000_and2/B (0.9), spare_c000_ao21/A2 (0.6), spare_c000_and5/B (0.4), spare_c000_aoi21/A2 (1.1), spare_c006_and2/B (17.9), spare_c006_ao21/A2 (17.6), spare_c006_and5/B (17.8), spare_c006_nand2/B (17.9)
   spare_c000_and2    and2   AND2x2_ASAP7_75t_R   RVT   c000       24.7   27.5  u_merger.u_cplq.u_macro/wd_in[26] (7.2)
   spare_c000_ao21    ao21   AO21x1_ASAP7_75t_R   RVT   c000       24.4   27.5  u_merger.u_cplq.u_macro/wd_in[25] (7.5)
   spare_c000_and5    and5   AND5x1_ASAP7_75t_R   RVT   c000       24.2   27.8  u_merger.u_cplq.u_macro/wd_in[28] (8.0)
   spare_c000_aoi21   aoi21  AOI21x1_ASAP7_75t_R  RVT   c000       24.1   28.9  spare_c000_inv/A (0.7)
   spare_c000_inv     inv    INVx2_ASAP7_75t_R    RVT   c000       24.5   29.2  u_merger.u_cplq.u_macro/wd_in[24] (9.3)
   spare_c006_and2    and2   AND2x2_ASAP7_75t_R   RVT   c006       29.3   41.0  u_merger.u_cplq.u_macro/wd_in[31] (14.4)
   spare_c006_ao21    ao21   AO21x1_ASAP7_75t_R   RVT   c006       29.0   41.0  u_merger.u_cplq.u_macro/wd_in[30] (15.0)
   spare_c006_and5    and5   AND5x1_ASAP7_75t_R   RVT   c006       28.7   41.6  u_merger.u_cplq.u_macro/wd_in[29] (16.1)
   spare_c006_nand2   nand2  NAND2x1_ASAP7_75t_R  RVT   c006       29.0   41.3  spare_c006_inv/A (2.3)
   spare_c006_inv     inv    INVx2_ASAP7_75t_R    RVT   c006       30.5   42.1  u_merger.u_cplq.u_macro/wd_in[27] (15.5)
   spare_use: 12 spares used, 30 pins freed from tie nets, 25 functional nets changed, 12 of them new
   spare_use: PASS

By kind: two each of NAND2, AND2, AO21, AND5 and INV, and one each of NOR2
and AOI21, seven from c000 and five from c006. 30 pins left tie nets (the
ao21's B and the and5's C, D and E of each cluster moved from one tie net
to the other), the 8 write data pins of the completion queue left the
status nets for the spares' outputs, and one AO32 input (ID bit 0) moved
from "index is not 0" back to the load enable. The script's figure of 25
functional nets counts every non-tie net that a pin leaves or joins; the
specification's 13 changed functional nets are those of them that existed
in release 1.3, beside the 12 new ones.

3. Routing and masks
====================

The router routed the 29 touched nets with no DRC violation, and moved no
wire of any other net: no neighbouring net was routed again, so there is
no list of moved neighbours. The touched nets' setup slack before and
after, from the ECO script's log (flow timing at SS):

.. code-block:: text

   net             pins  before (ps)  after (ps)
   net12830 (c0)      3        342.1       127.9
   net12842 (c2)      3        340.6       171.4
   net12916 (!c1)     3        470.9       288.9
   net12850 (bit 28)  2        267.6       200.7
   net12881 (bit 25)  2        260.4       201.5
   net12878 (bit 26)  2        253.0       214.7
   net12820 (bit 29)  2        331.0       237.0
   net12812 (bit 30)  2        329.6       266.8
   net12844 (bit 27)  2        337.0       282.7
   net12815 (bit 31)  2        330.8       286.7
   _017887_ (bit 24)  2        392.5       343.6
   _021796_          13        363.3       372.3
   net3089           20        439.6       437.7
   eco4_code_target   9            -       127.9
   eco4_status_24 to eco4_status_31        127.9 to 182.9

``make eco4-masks`` compared release 1.3's and release 1.4's GDS layer by
layer, with via cells flattened into the top cell. Thirteen layers differ,
each one that the plan allows (*maize_mre specification*, section 17.7),
and no base layer; M8, M9, V7 and V8 are unchanged, and every instance and
child cell is the same.

.. code-block:: text

   layer    name             class  xor_polygons  texts  result
    19/0    M1               metal            79      0  changed, allowed
    20/0    M2               metal           110      0  changed, allowed
    21/0    V1               metal            79      0  changed, allowed
    25/0    V2               metal           138      0  changed, allowed
    30/0    M3               metal            88      0  changed, allowed
    35/0    V3               metal            80      0  changed, allowed
    40/0    M4               metal            54      0  changed, allowed
    45/0    V4               metal            35      0  changed, allowed
    50/0    M5               metal            22      0  changed, allowed
    55/0    V5               metal            10      0  changed, allowed
    60/0    M6               metal             6      0  changed, allowed
    65/0    V6               metal             2      0  changed, allowed
    70/0    M7               metal             1      0  changed, allowed
   (a) 43 layers compared (25 with top cell or via shapes) in 15.7 s with 4 threads, 13 differ: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   (b) Top cell instances other than vias: 196214 before, 196214 after, 0 only before, 0 only after
   (c) Child cells: 246 in both (26 vias), 0 differ, 0 in one file only
   gds_xor: 13 layers differ, base layers unchanged
   gds_xor: PASS

The other 30 layers, V0 and every base layer among them, show no
difference. The counts are polygons of the XOR of each layer, not wires.

The picture below, from ``make eco4-picture``, marks the used spares
(dark orange), the free spares (light orange), the cells whose pins moved
(violet), the new nets (red) and the changed nets (blue);
``33_eco4_zoom.png`` shows the two clusters at a larger scale, with the
completion queue macro grey at their east.

.. image:: 33_eco4.png
   :width: 400
   :alt: release 1.4, used spares and changed wires, run 33

4. Plan against layout
======================

``make eco4-plan`` estimated every new or lengthened path and every
existing path through a driver that gains a load on release 1.3's
database, before the ECO was built; ``make eco4-estimate`` set the routed
figures of ECO 4's layout beside them (flow timing, extracted
parasitics). Its 104 pin rows at both modes passed, with no estimate or
routed figure below +50 ps of setup at SS or below 0 for hold at FF. The
functional rows of the tightest paths follow; the table in
``build/eco4/estimate/estimate.txt`` lists every pin.

.. code-block:: text

   mode   kind    pin                                    plan SS  routed SS    plan FF  routed FF
                                                         setup ps   setup ps    hold ps    hold ps
   func   input   spare_c000_nand2/B   (c0)                 84.0      127.9       83.0       79.4
   func   input   spare_c000_nor2/B                         84.0      127.9       60.5       57.5
   func   input   spare_c006_and5/B                         84.0      127.9       86.1       80.3
   func   input   spare_c000_and5/B                         97.7      138.2       80.1       76.1
   func   driver  hold13526/Y          (c0 driver)         112.6      127.9       26.1       26.1
   func   input   wd_in[29]            (bit 29)            113.4      127.9       56.8       53.1
   func   input   wd_in[28]            (bit 28)            128.4      138.2       44.9       43.9
   func   input   wd_in[30]            (bit 30)            146.0      160.4       57.2       53.1
   func   input   wd_in[25]            (bit 25)            149.6      167.8       50.1       49.5
   func   driver  hold13538/Y          (c2 driver)         158.8      171.4       26.0       25.9
   func   input   wd_in[26]            (bit 26)            163.2      180.3       43.8       43.3
   func   input   wd_in[31]            (bit 31)            163.6      175.1       49.4       46.2
   func   input   wd_in[27]            (bit 27)            164.7      175.6       47.5       43.6
   func   input   wd_in[24]            (bit 24)            173.1      182.9       33.5       33.1
   func   driver  hold13612/Y          (!c1 driver)        273.5      288.9       22.7       22.5
   func   input   _056147_/A3          (ID bit 0)          487.6      490.5      112.5      112.6
   estimate_table: 104 pins, 0 failures
   estimate_table: PASS

The wd_in rows are the completion queue macro's write data pins. The
plan's figures at the spares' own inputs are placement estimates alone,
since those pins had no timing on release 1.3's layout, and are 30 to 44
ps below the routed ones; the figures at the macro pins and the drivers
are release 1.3's routed slack plus the change that placement parasitics
give, and lie 10 to 18 ps below the routed ones. The least routed setup
slack of any changed path, 127.9 ps from c0 through the decode and
c006's AND5 to bit 29, is 77.9 ps above the bar; the hand estimate of
section 17.6 gave about 121 ps. Hold at FF at the eight macro pins rose
from 15.9 to 27.3 ps to 33.1 to 53.1 ps, and the least hold of a changed
net, 22.5 ps at the buffer before bit 18's inverter, is release 1.3's
figure of that driver (22.7 ps in the plan). In shift mode the same pins
and paths have more than 8.9 ns of setup slack and the same hold figures.

5. Sign-off
===========

``signoff run signoff/maize_mre_eco4.toml -j 8 --record`` ended in SIGNOFF
PASS, 29 checks passed and the record check not applicable, since the run
wrote ECO 4's first rows of ``runs/signoff.csv``. ``runs/33_signoff.txt``
holds its verdict lines, figures and selected items
(``scripts/signoff_excerpt.py``), of which some follow.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 215 s
   PASS  slack        36 of 36 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  bench        19 of 19 items passed, 985 s
   PASS  equiv        6 of 6 items passed, 1079 s
   PASS  power        7 of 7 items passed, 1092 s
   PASS  rtl          6 of 6 items passed, 1198 s
   PASS  coverage     3 of 3 items passed, 1229 s
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  gatesim      24 of 24 items passed, 1988 s
   PASS  drc          3 of 3 items passed, 2066 s
   PASS  mutants      2 of 2 items passed, 2113 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS maize_mre_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared ECO 4's layout with release 1.3's final DEF.

.. code-block:: text

   frozen    ports 0, base_layers 0, placement 0, pins 0, pin_order 0, outline 0, clock_tree 0 changes
   frozen    layer/M8 0, layer/M9 0, layer/V7 0, layer/V8 0 changes
   frozen    figures            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29
   goals     cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0)

The configuration names no frozen exception, since no spare flop joined a
clock. Equivalence proved 15,592 of 15,592 register next states, 216
outputs and 2,486 macro inputs equal to ECO 4's resynthesis, and the rtl
check the same against the patched RTL. The configuration lists no
equivalence exception of any kind; both checks compare with scan_en at 0
and leave the 16 scan outputs out, as in every release. The bench's twelve
runs passed on the patched RTL, with ECO 4's cases in the errors run
(60 cases: format errors with statuses 0x02, 0x5A, 0xA5 and 0xFF on each
port, first and second, beside a good end and beside a TARGET failure,
the same statuses in TARGET ends, and a refused XFER_RDY, a timeout and a
port reset before and after the other port's end), and gatesim passed all
twelve on the resynthesis and on ECO 4's final netlist from four start
states each. The bench patch (``eco/eco4/bench.patch``) adds these cases
and the ID literal, and changes no existing check and not the model:

.. code-block:: text

   tb/maize_mre_tb.sv | 325 ++++++++++++++++++++++++++++++++++++++++++++++++++++-
   tb/mre_tb_pkg.sv   |  37 +++++-
   2 files changed, 359 insertions(+), 3 deletions(-)

The three deleted lines are the comment above the errors entry of the
test list and the ID literal with its comment in the bench's package.
Coverage was 99.8% of lines and 99.4% of branches, and the sign-off
mutants 29 of 30, the survivor being the one of every release since 1.0
(cmd_ready_q in an intake clock-gate term, which the idle gate measurement
catches). ECO 4's own hand mutants (``make eco4-mutants``, on the patched
bench at 8dbe30a) were all caught:

.. code-block:: text

   first_bit7: caught by errors
   first_leg_only: caught by errors
   fix_dropped: caught by errors
   keyed_protocol: caught by random_1 random_2 errors reset_min context_stall
   keyed_timeout: caught by random_1 random_2 errors reset_min context_stall
   old_id: caught by workload random_1 random_2 errors timeout port_reset core_reset ring_reset reset_min large interleave context_stall
   second_bit0: caught by errors
   second_leg_only: caught by errors
   target_cleared: caught by random_1 random_2 errors reset_min context_stall
   eco4-mutants: 0 of 9 survive

``make eco4-protocol-status`` ran the sense test with format-error
statuses 2, 90 (0x5A) and 165 (0xA5) on ECO 4's copy, and each run printed
BENCH PASS; on the copy of the mutant fix_dropped, which has no fix, each
failed with 20 errors. ``make eco3-protocol-status`` still fails on
release 1.3's sources (BENCH FAIL, 20 errors), the listed miss of
releases 1.0 to 1.3 and 2.0.

``make measure-eco4`` ran with ``make signoff`` and failed its idle power
and idle gate measurements, which could not build their benches: the
bench file list of ECO 4's copy was empty, since ``eco/eco4/eco4.mk``
expanded it before ``tb/tb.mk`` defines it. The list is expanded when used
from 70dfd9f on, and ``make measure-eco4`` ran again on the same layout
and sources. It passed every measurement but the idle gates, whose file
list in ``build/eco4/measure/gates`` the failed run had written without
the bench and make did not write again, since none of its inputs was
newer. With that folder removed, the idle gate measurement ran once more
alone, with the same settings, and passed. The figures of the passing
runs:

.. code-block:: text

   hold_share: 5038 hold buffers, 421.0 um2, 3.86% of standard-cell area, limit 10%
   idle_power: idle 1.1240 mW over workload 8.4329 mW is 13.3%, limit 15%
   slvt_share: 0.3% of 66771 cells are SLVT, limit 35%
   clock_skew: SS core_clk 233.6 to 300.3 ps, skew 66.8 ps; hif_clk 22.8, p0_clk 54.9, p1_clk 51.1, ring_clk 32.4; every domain PASS
   utilization: start 54.0%, target 54% within 0.5; final 57.2%
   scan_flush: chain 13    990 flops   2 lock-ups  inverted 0   257 bits checked     0 wrong
   scan_flush: chain 14    973 flops   2 lock-ups  inverted 1   274 bits checked     0 wrong
   scan_flush: every chain passes its pattern in its recorded length and parity
   reset_x: PASS (RTL and netlist)
   idle_gates: rtl, synth, final: 294 gates closed in the idle window, BENCH PASS in each
   spare_reach: 3588 spares ... 3560 free, 28 used and counted as logic cells
   spare_reach: 0 of 62235 servable cells have a spare kind beyond their reach, 0 cells no spare can serve
   spare_reach: 0 cells lost their last spare of a kind within reach to the used spares, 0 cell and kind pairs, which do not fail
   spare_reach: 0 cells lost reach to the slack that the change took, 0 cell and kind pairs, which do not fail
   spare_reach: PASS

The reach was measured with the free spares alone, told from the used
ones by connection, and with release 1.3's reach listing, so that cells
whose reach shrank with ECO 4's slack are told apart. Both exception
lists are empty: no logic cell lost its last spare of a kind within reach
and none lost reach to the slack that ECO 4 took. The 28 used spares of
ECO 3 and ECO 4 count as logic cells, so 62,235 cells were judged against
release 1.3's 62,223. The largest distance from a logic cell to the
nearest free spare is release 1.3's in every region but the other
channels, where clusters c000 and c006 lie, and there it grew for the
seven kinds that ECO 4 took and stayed within every cell's reach:

.. code-block:: text

   other channels       flop  reset  nand2   nor2   and2    or2   xor2   nor3   and5  aoi21   ao21    inv    buf
   release 1.3 (um)     18.8   21.5   17.7   18.9   21.1   21.6   21.1   18.7   19.5   18.0   19.3   18.8   21.3
   release 1.4 (um)     18.8   21.5   28.2   23.1   29.5   21.6   21.1   18.7   27.4   23.5   28.8   28.6   21.3

The flow's timing beside sign-off's (``make timing-sides-eco4``) gave 18
rows, two over the 5.0 ps tolerance, the same two as in release 1.3: func
SS setup (flow +58.6 ps, sign-off +64.2 ps) and func FF setup at the
lock-up latch scan_lockup_5_1 (+373.0 and +385.2 ps).

6. Before and after
===================

Release 1.4's figures beside release 1.3's release run 27. Slacks are
sign-off's; the project's measurements are ``make measure-eco4`` against
run 27's ``make measure-eco3``.

==============================  =======  =======  =====================
Figure                          Run 27   Run 33   Change
==============================  =======  =======  =====================
Setup, func SS (ps)             +64.19   +64.19   0.0
Hold, FF both modes (ps)        +6.17    +6.17    0.0
Hold from input ports, FF (ps)  +13.6    +13.6    0.0 (func; shift +14.1)
Workload power at SS (mW)       44.6285  44.6284  -0.0001
Idle power ratio                13.3%    13.3%    0 (1.1240 of 8.4329 mW)
Cell area (um2)                 10,917   10,917   0
Wire length (um)                695,363  695,558  +195 (+0.03%)
Static IR drop, VDD             2.777%   2.777%   0
Static IR drop, VSS             2.596%   2.596%   0
Skew, core_clk SS (ps)          66.8     66.8     0
Insertion, core_clk SS (ps)     300.3    300.3    0
Timed endpoints                 67,446   67,446   0
Hold-buffer share               3.86%    3.86%    0
SLVT share                      0.3%     0.3%     0
Final utilization               57.2%    57.2%    0
==============================  =======  =======  =====================

Setup, hold and power are within 2% of release 1.3's: the worst paths
are elsewhere and did not move, the 12 spares switch only when a
completion is written, and the figures agree to the last digit that the
sign-off gives but for the power's fourth decimal. The synth_cells figure
is the resynthesis's (50,606 against ECO 3's 50,141): the resynthesized
netlist is the equivalence reference only and is not laid out.

7. Open and unchecked
=====================

* ``make eco3-protocol-status`` keeps failing on release 1.3's sources,
  the listed miss of releases 1.0 to 1.3 and 2.0; release 1.4 closes it.
* ECO 4's bench patch is outside the lock until the review of release
  1.4 adds it; ECO 4's hand mutants stand for it until then.
* The decode path's delay was planned with section 14.2's delays at 2 fF
  and is about 90 ps slower at its real load; the plan review found it
  (row Q3) before the build, and the path was routed at 127.9 ps.
* The spare reach exception for cells that lost reach to ECO 4's slack is
  seen to fail on a missing listing only; no cell fell into it, so its
  listing has not been seen with entries.
* Two cases are not in the bench: two ends reaching the merger in the
  same cycle with a format error on one side, and a reused tag checked
  after it wraps (the test checks before).
* The antenna check has no rules for this kit; LVS traces metal and vias to
  the cells' pins and extracts no device; the memories are black boxes.
* Power, drop and memory paths rest on typical-only memory views and on
  activity without cell delays, and are estimates.
