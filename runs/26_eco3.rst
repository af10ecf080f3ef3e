==============================================
26 ECO 3, short sense data and the revision ID
==============================================

This run builds release 1.3: ECO 3 on release 1.2's routed layout, made in
metal and via layers alone with release 1.2's spare cells (*maize_mre
specification*, section 15), in the working tree at commit c1d9ccb.
``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.0's flow, ECO 1
and ECO 2 from the committed scripts, built ECO 3's patched sources, their
synthesis and ECO 3's layout with ``eco/eco3/eco3.tcl``, wrote release
1.3's views, and ran ECO 3's whole sign-off once with ``--record`` beside
``make measure-eco3``, then ``make timing-sides-eco3``, on CPUs 0 to 3.
``make eco3-estimate``, ``make eco3-masks``, ``make eco3-spares-used``,
``make eco3-picture`` and ``make eco3-mutants`` ran on the same layout and
sources on other CPUs. The figures below come from their logs.

1. The change
=============

Two changes of function, each on both ports where it concerns a port: the
sense key is taken when FCP_SNS_LEN_VALID is set and FCP_SNS_LEN is at
least 3 (ASC and ASCQ keep the rule of at least 14), and the ID register
reads 0x4D524502 (*maize_mre interface*, sections 3.8 and 4.2). The
equations that the spares implement, and why each kind was chosen, are in
the specification, section 15.3, and in the comments of the edit table
``eco/eco3/edits.txt``. The ECO script applied the table, destroyed the
wires of the touched nets only, routed them incrementally and extracted.
It ran no placement, legalization or filler step.

.. code-block:: text

   eco3: release 1.2  setup    58.6 ps  hold    8.2 ps
   eco3: 74 pin moves, 2 chain insertions
   eco3: spare_c222_flop in chain 14 between u_parser0.rsp_need_bytes[8] and u_parser0.rsp_need_bytes[9]
   eco3: spare_c077_flop in chain 13 between u_parser1.d_id_match and u_parser1.rsp_code_zero
   eco3: chain 13 now 990 flops, inverted 0
   eco3: chain 14 now 973 flops, inverted 1
   eco3: router DRC violations 0
   eco3: wiring faults 0, antenna faults 0
   eco3: eco 3        setup    58.6 ps  hold    8.2 ps
   eco3: spares used 16
   eco3: cells added 0
   eco3: cells removed 0
   eco3: cells resized 0
   eco3: cells moved 0
   eco3: new nets 16
   eco3: nets touched 52
   eco3: neighbouring nets routed again 0

The setup and hold figures are the flow's own, at SS and FF, before and
after.

2. Spares used
==============

``make eco3-spares-used`` lists the 16 spares that the change connects,
all standard (RVT) cells of three clusters, with the distance from each
spare's origin to each load.

.. code-block:: text

   spare              kind   master               Vt    cluster     origin (um)  drives (distance um)
   spare_c222_or2     or2    OR2x2_ASAP7_75t_R    RVT   c222      192.1  158.2  spare_c222_and5/D (1.7)
   spare_c222_and5    and5   AND5x1_ASAP7_75t_R   RVT   c222      191.7  156.9  spare_c222_nor2/A (1.5)
   spare_c222_nor2    nor2   NOR2x1_ASAP7_75t_R   RVT   c222      191.3  157.9  spare_c222_ao21/A2 (1.5)
   spare_c222_reset   reset  NOR2x1_ASAP7_75t_R   RVT   c222      191.8  158.2  spare_c222_ao21/B (0.9)
   spare_c222_ao21    ao21   AO21x1_ASAP7_75t_R   RVT   c222      191.7  159.0  spare_c222_flop/D (0.8)
   spare_c222_flop    flop   SDFHx1_ASAP7_75t_R   RVT   c222      191.2  159.3  spare_c222_reset/B (1.6), u_parser0.rsp_need_bytes[9]/SI (2.8), spare_c222_nor3/A (1.7)
   spare_c222_nor3    nor3   NOR3x1_ASAP7_75t_R   RVT   c222      192.1  158.5  _070895_/A1 (32.7), _070898_/A1 (31.8), _070901_/A1 (34.6), _070904_/A1 (36.0)
   spare_c077_or2     or2    OR2x2_ASAP7_75t_R    RVT   c077      188.4   77.8  spare_c077_and5/D (1.9)
   spare_c077_and5    and5   AND5x1_ASAP7_75t_R   RVT   c077      188.1   76.1  spare_c077_nor2/A (1.8)
   spare_c077_nor2    nor2   NOR2x1_ASAP7_75t_R   RVT   c077      188.6   77.5  spare_c077_ao21/A2 (1.4)
   spare_c077_reset   reset  NOR2x1_ASAP7_75t_R   RVT   c077      188.1   77.8  spare_c077_ao21/B (0.6)
   spare_c077_ao21    ao21   AO21x1_ASAP7_75t_R   RVT   c077      187.8   78.0  spare_c077_flop/D (1.6)
   spare_c077_flop    flop   SDFHx1_ASAP7_75t_R   RVT   c077      187.5   76.7  spare_c077_reset/B (1.6), u_parser1.rsp_code_zero/SI (1.9), spare_c077_nor3/A (2.1)
   spare_c077_nor3    nor3   NOR3x1_ASAP7_75t_R   RVT   c077      188.0   78.3  spare_c077_buf/A (0.6)
   spare_c077_buf     buf    BUFx2_ASAP7_75t_R    RVT   c077      188.4   78.0  _071985_/A1 (56.6), _071988_/A1 (60.2), _071991_/A1 (62.7), _071994_/A1 (13.2)
   spare_c155_nand2   nand2  NAND2x1_ASAP7_75t_R  RVT   c155      196.6  113.4  _056155_/A2 (9.6), _056155_/A3 (9.6)
   spare_use: 16 spares used, 45 pins freed from tie nets, 47 functional nets changed, 16 of them new
   spare_use: PASS

By kind: two each of flop, reset gate, NOR2, OR2, NOR3, AND5 and AO21, one
NAND2 and one BUF. Cluster c222 serves port 0's parser, c077 port 1's and
c155 the ID's bit 1. The AND5's fifth input moved from its cluster's tie
low net to the tie high net, the level that the function needs; every
other input of a used spare is connected. Port 1's BUF drives three loads
57 to 63 um away, beyond the reach of section 14.2; the specification,
section 15.3, gives the reason, and the path's routed slack is in section
4 below. Bit 0 of the ID needed no spare: an existing AO32 input
(_056147_/A3) moved to the existing "index is not 0" term. The inverter
_056154_, whose output fed ID bit 1, now drives no load; its output net
(_021824_) keeps its driver alone and has no wire.

45 pins left tie nets, and the 74 pin moves touched 52 nets: 16 new, 31
functional nets that gained or lost a pin, and 5 tie nets. The spare
table of release 1.3's views marks the 16 used spares and the pins that
each now connects (``spare_table: 276 clusters, 4140 cells ... 16 spares
used``).

3. Routing and masks
====================

The router routed the 52 touched nets with no DRC violation, and moved no
wire of any other net: no neighbouring net was routed again, so there is
no list of moved neighbours. The sign-off frozen check counts the 52
touched nets as nets_rerouted.

``make eco3-masks`` compared release 1.2's and release 1.3's GDS layer by
layer, with via cells flattened into the top cell. Thirteen layers differ,
each one that the plan allows (*maize_mre specification*, section 15.6),
and no base layer; M8, M9, V7 and V8 are unchanged, and every instance and
child cell is the same.

.. code-block:: text

   layer    name   class  xor_polygons  result
    19/0    M1     metal           176  changed, allowed
    20/0    M2     metal           289  changed, allowed
    21/0    V1     metal           176  changed, allowed
    25/0    V2     metal           400  changed, allowed
    30/0    M3     metal           294  changed, allowed
    35/0    V3     metal           270  changed, allowed
    40/0    M4     metal           160  changed, allowed
    45/0    V4     metal            82  changed, allowed
    50/0    M5     metal            59  changed, allowed
    55/0    V5     metal            48  changed, allowed
    60/0    M6     metal            32  changed, allowed
    65/0    V6     metal            16  changed, allowed
    70/0    M7     metal             8  changed, allowed
   (a) 43 layers compared (25 with top cell or via shapes) in 29.3 s with 3 threads, 13 differ: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   (b) Top cell instances other than vias: 196214 before, 196214 after, 0 only before, 0 only after
   (c) Child cells: 246 in both (26 vias), 0 differ, 0 in one file only
   gds_xor: 13 layers differ, base layers unchanged
   gds_xor: PASS

The other 30 layers, V0 and every base layer among them, show no
difference. The counts are polygons of the XOR of each layer, not wires.

The picture below, from ``make eco3-picture``, marks the used spares
(dark orange), the free spares (light orange), the cells whose pins moved
(violet), the new nets (red) and the changed nets (blue); ``26_eco3_zoom.png``
shows the three clusters at a larger scale. Of the 52 touched nets, 51 are
drawn: _021824_ has no wire.

.. image:: 26_eco3.png
   :width: 400
   :alt: release 1.3, used spares and changed wires, run 26

4. Plan against layout
======================

``make eco3-plan`` estimated every new or lengthened path and every
existing path through a driver that gains a load on release 1.2's
database, before the ECO was built; ``make eco3-estimate`` set the routed
figures of ECO 3's layout beside them (flow timing, extracted
parasitics). Its 178 pin rows at both modes passed, with no estimate or
routed figure below +50 ps of setup at SS or below 0 for hold at FF. The
functional rows of the tightest paths follow; the table in
``build/eco3/estimate/estimate.txt`` lists every pin.

.. code-block:: text

   mode   kind    pin                                    plan SS  routed SS    plan FF  routed FF
                                                         setup ps   setup ps    hold ps    hold ps
   func   driver  _082513_/Y   (port 0 word-5 enable)       121.7      118.6       97.1       97.8
   func   input   spare_c077_buf/A                          121.1      135.7       83.8       81.7
   func   driver  _072019_/Y   (port 1 format_error)        122.8      135.7       87.0       86.1
   func   input   _071985_/A1  (port 1 key bit 0)           124.8      136.2       87.5       87.0
   func   input   _071988_/A1  (port 1 key bit 1)           124.6      135.7       86.3       86.0
   func   input   _071991_/A1  (port 1 key bit 2)           126.3      138.0       85.6       85.0
   func   input   _071994_/A1  (port 1 key bit 3)           130.5      143.0       83.0       81.7
   func   driver  rebuffer4386/Y                            163.2      155.6       96.6       97.7
   func   driver  remap9697/Y                               163.2      155.6       67.9       68.2
   func   driver  _070929_/Y   (port 0 format_error)        167.9      173.5       87.6       84.9
   func   input   _070904_/A1  (port 0 key bit 3)           169.7      173.5       75.9       75.9
   func   driver  clkbuf_leaf_6__017551_/Y                  171.1      173.5       17.1       17.3
   func   input   _056155_/A2  (ID bit 1)                   234.0      233.4       94.0       94.1
   func   input   spare_c222_flop/D                         284.3      268.2       48.5       49.7
   func   input   spare_c077_flop/D                         301.9      317.7       50.2       50.4
   func   input   spare_c222_flop/SI                        769.3      768.8       28.7       28.6
   func   input   spare_c077_flop/SI                        772.3      772.2       29.1       28.4
   func   input   u_parser0.rsp_need_bytes[9]/SI            765.0      764.8       27.4       27.5
   func   input   u_parser1.rsp_code_zero/SI                765.6      765.5       28.2       28.4
   estimate_table: 178 pins, 0 failures
   estimate_table: PASS

The routed figures lie within 16 ps of the plan's, in both directions: the
plan estimates the new wires from placement, and the router took some
longer and some shorter ways. The least routed setup slack of any
changed path, 118.6 ps at port 0's word-5 enable, is 3.1 ps below its
estimate and 68.6 ps above the bar. The SI rows' hold at FF is the shift
mode's figure of the chain link. Sign-off's worst paths (section 6) are
elsewhere in the design and did not change.

The two clock leaves that gained a sink, from the same sessions at SS in
functional mode (arrival at the leaf's sinks):

.. code-block:: text

   leaf                       sinks  min    mean   max (ps)   skew in leaf
   clknet_leaf_6__017551_     42     291.0  292.3  293.4      2.4   before (plan)
                              43     291.4  292.8  293.8      2.4   after (routed)
   clknet_leaf_6__017556_     32     279.2  280.4  281.1      1.9   before (plan)
                              33     279.4  280.7  281.5      2.1   after (routed)

Both leaves are in core_clk, whose skew at SS is 66.8 ps over 233.6 to
300.3 ps of insertion delay (section 5), against 66.7 ps and 300.3 ps in
release 1.2: the leaves' arrivals lie inside the domain's range and moved
by less than 0.5 ps.

5. Sign-off
===========

``signoff run signoff/maize_mre_eco3.toml -j 8 --record`` ended in SIGNOFF
PASS, 29 checks passed and the record check not applicable, since the run
wrote ECO 3's first rows of ``runs/signoff.csv``. ``runs/26_signoff.txt``
holds its verdict lines, figures and selected items
(``scripts/signoff_excerpt.py``), of which some follow.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 223 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 335 s
   PASS  crossings    8 of 8 items passed, 443 s
   PASS  bench        19 of 19 items passed, 484 s
   PASS  equiv        6 of 6 items passed, 502 s
   PASS  rtl          6 of 6 items passed, 784 s
   PASS  gatesim      24 of 24 items passed, 1973 s
   PASS  drc          3 of 3 items passed, 2024 s
   PASS  mutants      2 of 2 items passed, 2071 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS maize_mre_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared ECO 3's layout with release 1.2's final DEF.

.. code-block:: text

   frozen    ports 0, base_layers 0, placement 0, pins 0, pin_order 0, outline 0, clock_tree 0 changes
   frozen    layer/M8 0, layer/M9 0, layer/V7 0, layer/V8 0 changes
   frozen    listed             0 frozen.except names that match no change
   frozen    figures            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 52
   frozen    note: clock_tree: frozen.except allows 2 changes
   goals     cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0)

The two changes that the except allows are the two spare flops joining
their clock leaves, spare_c222_flop on clknet_leaf_6__017551_ and
spare_c077_flop on clknet_leaf_6__017556_; the check lists both names as
matched. The goals' cell figures do not count the excepted flops: neither
was added, removed, moved or resized, and the except covers only their
clock connection. Equivalence proved 15,592 of 15,592 register next
states, 216 outputs and 2,486 macro inputs equal to ECO 3's resynthesis,
and the rtl check the same against the patched RTL. The configuration
lists no equivalence exception of any kind; both checks compare with
scan_en at 0 and leave the 16 scan outputs out, as in every release. The bench's twelve runs, the
sense cases of section 15.1 on both ports in the errors run among them,
passed on the patched RTL, and gatesim passed all twelve on the
resynthesis and on ECO 3's final netlist from four start states each.

Coverage was 99.8% of lines and 99.4% of branches, and the sign-off
mutants 29 of 30, the survivor being the one of every release since 1.0
(cmd_ready_q in an intake clock-gate term, which the idle gate measurement
catches). ECO 3's own hand mutants (``make eco3-mutants``, on the patched
bench at c1d9ccb) were all caught:

.. code-block:: text

   asc_new_threshold: caught by errors
   key_on_format_error: caught by errors
   key_without_valid: caught by errors
   old_id: caught by workload random_1 random_2 errors timeout port_reset core_reset ring_reset reset_min large interleave context_stall
   threshold_2: caught by errors
   threshold_4: caught by errors
   eco3-mutants: 0 of 6 survive

``make measure-eco3`` passed every project measurement on ECO 3's layout
with ECO 3's sources, bench and chain records:

.. code-block:: text

   hold_share: 5038 hold buffers, 421.0 um2, 3.86% of standard-cell area, limit 10%
   idle_power: idle 1.1241 mW over workload 8.4329 mW is 13.3%, limit 15%
   slvt_share: 0.3% of 66771 cells are SLVT, limit 35%
   clock_skew: SS core_clk 233.6 to 300.3 ps, skew 66.8 ps; hif_clk 22.8, p0_clk 54.9, p1_clk 51.1, ring_clk 32.4; every domain PASS
   utilization: start 54.0%, target 54% within 0.5; final 57.2%
   scan_flush: chain 13    990 flops   2 lock-ups  inverted 0   257 bits checked     0 wrong
   scan_flush: chain 14    973 flops   2 lock-ups  inverted 1   274 bits checked     0 wrong
   scan_flush: every chain passes its pattern in its recorded length and parity
   reset_x: PASS (RTL and netlist)
   idle_gates: rtl, synth, final: 294 gates closed in the idle window
   measure: PASS
   spare_reach: 3588 spares ... 3572 free, 16 used and counted as logic cells
   spare_reach: 0 of 62223 servable cells have a spare kind beyond their reach, 0 cells no spare can serve
   spare_reach: 0 cells lost their last spare of a kind within reach to the used spares, 0 cell and kind pairs, which do not fail
   spare_reach: PASS

The reach was measured with the free spares alone, told from the used
ones by connection. No logic cell lost its last spare of a kind within
reach, so the exception list is empty. The largest distance from a logic
cell to the nearest free spare of each kind, by region, is the same as in
release 1.2 in every region and kind (run 23's table), since the used
spares' clusters lie among others of every kind. The 16 used spares count as logic cells, so 62,223 cells were
judged against release 1.2's 62,207.

The flow's timing beside sign-off's (``make timing-sides-eco3``) gave 18
rows, two over the 5.0 ps tolerance, the same two as in release 1.2: func
SS setup (flow +58.6 ps, sign-off +64.2 ps) and func FF setup at the
lock-up latch scan_lockup_5_1 (+373.0 and +385.2 ps).

6. Before and after
===================

Release 1.3's figures beside release 1.2's release run 24. Slacks are
sign-off's; the project's measurements are ``make measure-eco3`` against
run 24's ``make measure-eco2``.

==============================  =======  =======  =====================
Figure                          Run 24   Run 26   Change
==============================  =======  =======  =====================
Setup, func SS (ps)             +64.19   +64.19   0.0
Hold, FF both modes (ps)        +6.17    +6.17    0.0
Hold from input ports, FF (ps)  +13.3    +13.6    +0.3 (func; shift +14.1)
Workload power at SS (mW)       44.628   44.628   0.000
Leakage at SS (mW)              2.850    2.850    0.000
Idle power ratio                13.3%    13.3%    0
Cell area (um2)                 10,917   10,917   0
Wire length (um)                695,119  695,363  +244 (+0.04%)
Static IR drop, VDD             2.777%   2.777%   0
Static IR drop, VSS             2.596%   2.596%   0
Skew, core_clk SS (ps)          66.7     66.8     +0.1
Insertion, core_clk SS (ps)     300.3    300.3    0
Timed endpoints                 67,438   67,446   +8
Hold-buffer share               3.86%    3.86%    0
SLVT share                      0.3%     0.3%     0
Final utilization               57.2%    57.2%    0
==============================  =======  =======  =====================

Setup, hold and power are within 2% of release 1.2's: the worst paths
are elsewhere and did not move, and the 16 spares' switching on the sense
and ID paths is too small to show at the mW figure's third decimal. The
worst hold from an input port rose by 0.3 ps and moved from shift to
functional mode: in shift mode the worst such path, into
u_ring.ring_out_valid's scan input, reads +14.1 ps against run 24's
+13.3 ps. Its wires were not touched; the change comes from the
extraction of neighbouring touched nets or from a different path taking
the worst place, and was not traced further. The eight more timed
endpoints belong to the two spare flops, which now have a clock and join
the timing; they were not listed one by one. The synth_cells figure is the resynthesis's (50,141 against
ECO 1's 50,331): the resynthesized netlist is the equivalence reference
only and is not laid out.

7. Open and unchecked
=====================

* ``make eco3-protocol-status`` fails, and is a listed miss, not among the
  sign-off bench runs: with a SCSI status byte of 2 in a format-error
  response, every release from 1.0 on reports that status byte in the
  PROTOCOL completion, where the interface (section 2.4) gives 0. ECO 3
  does not change it.
* The plan review of ECO 3 (M6 onwards in *maize_mre design review*) was
  made after the first build of the ECO, not before it.
* Port 1's buffer drives loads beyond section 14.2's reach, by plan.
* Releases 1.0 to 1.2 were not signed off again in this run.
* The antenna check has no rules for this kit; LVS traces metal and vias to
  the cells' pins and extracts no device; the memories are black boxes.
* Power, drop and memory paths rest on typical-only memory views and on
  activity without cell delays, and are estimates.
