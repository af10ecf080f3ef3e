==============================================
14 Hand-off views, pin order and read-back
==============================================

This run writes the hand-off views of run 12's layout, the layout that run 13
signed off, and reads each of them back once with the open tools. The layout
was not changed. The figures of the integration notes come from the targets
named below, and ``make handoff`` repeats all of them.

1. Pin order
============

The integration notes gave the west edge from south to north, starting with
host_cpl\_, with core_clk, hif_clk and core_rst_n in that order and bus bits
ascending northward. The pin script placed the west groups from north to
south, host_cmd\_ first, with bits ascending southward, so the three root pins
lay in the reverse order and every bus ran the other way. On the south edge
the notes had ring_rst_n ahead of ring_clk, and the script placed ring_clk
first. The east edge agreed. No pin file was written with the views.

The order now stands in ``flow/pin_order.txt``, one stretch per run of an edge
with its layer and direction, and the groups in order with their bit ranges.
``flow/pins.tcl`` reads it and keeps only the stretch ends, from the macro
bands. A file that placement reads was chosen over a list written back from
the routed layout, because the order is an input fixed at RTL freeze and can
then be held to the placed pins in CI, before any routing. The file writes the
order exactly as the pins lay, so no position moves.

A floorplan in a scratch work folder with the new script gave a floorplan DEF
byte-identical to run 12's, and the pin positions written from it by
``flow/pin_table.py`` equal those written from run 12's routed DEF for all 667
pins, layer included. The floorplan and placement stages of the main build
folder were also run once more with the new script, by a CI run, and every
result file up to placement, the scan chain order included, came out
byte-identical to the copy of run 12's build.

.. code-block:: text

   pins: 330 west, 284 east, 53 south, from /work/main/flow/pin_order.txt
   no difference in 667 pins

The floorplan check now takes every pin's edge, layer and rank along its
stretch from the same file. On run 12's placed DEF it passes. With host_wr\_
and host_cpl\_ swapped in a copy of the file it fails, as it must:

.. code-block:: text

   PASS  pins         every pin on the edge, layer and place of flow/pin_order.txt: 330 west, 284 east, 53 south
   FAIL  pins         the placed pins differ from build/handoff/cases/pin_order_swapped.txt in 197 places (330 west, 284 east, 53 south)
           pin 134 of stretch host from the north is host_wr_tvalid, the pin order has host_cpl_valid
   floorplan: 1 checks failed

Two further copies, with the port stretches swapped and with the south stretch
on M4, failed on the stretch order and on 53 layers.

2. Views
========

``make views`` rebuilt every view in 49 s. Before this run it depended on the
flow's stage stamps, and since design.json had changed after run 12's
synthesis, it would have redone synthesis and every stage before writing a
view. It now hashes the routed database, DEF, GDS, netlist and SPEF and reads
them in place. The views below were written.

==========================  ===========  ==========================================
File                        Bytes        Written by
==========================  ===========  ==========================================
maize_mre.gds               98,782,450   copy of the flow's merged GDS
maize_mre.lef               108,693      abstract writer, SS session
maize_mre_SS.lib            1,889,806    timing model writer, SS session
maize_mre_TT.lib            1,889,089    timing model writer, TT session
maize_mre_FF.lib            1,886,038    timing model writer, FF session
maize_mre.v                 8,424,056    copy of the flow's final netlist
maize_mre.spef              94,273,499   copy of the flow's final extraction
maize_mre_func.sdc          299,524      functional SDC, SS session
maize_mre_shift.sdc         304,091      shift SDC, SS session
maize_mre_pins.txt          57,668       ``flow/pin_table.py`` on the routed DEF
==========================  ===========  ==========================================

Each Liberty session warned that the timing model leaves out path exceptions
with -through or -to, so the views may be tighter than the block's sign-off.

3. Read-back
============

``make views-readback`` read each view once. The table below lists what was
read and what was found.

=====================  ===============================  ==============================================
View                   Read with                        Found
=====================  ===============================  ==============================================
LEF                    OpenROAD, with the kit's         macro of 211.086 x 253.26 um, class BLOCK,
                       technology LEF                   667 signal pins on M4 and M5, VDD and VSS on
                                                        M9, obstructions on M1 to M9 and the Vt layers;
                                                        clock pins carry USE SIGNAL
Liberty, each corner   OpenROAD, one instance of the    667 pins (624 bits of 11 buses, 43 single),
                       block in a chip netlist          none differing from the LEF; 436 setup, 425
                                                        hold and 460 clock to output arcs; port needs
                                                        at the pins as in the integration notes
Liberty clock trees    the view's text                  core_clk 224.6 to 292.0 ps at SS and 141.5 to
                                                        195.3 ps at FF, in line with the tree
                                                        measurement
Netlist                text, against the LEF            667 ports, none missing and none with another
                                                        direction
Netlist and SPEF       OpenSTA                          62,477 instances; 234 of 64,718 drivers without
                                                        wires (ties and unused outputs); 64,919 nets
                                                        in the SPEF
SDC, func              OpenSTA with netlist and SPEF    five clocks; setup +59.8 ps at SS, hold +5.5 ps
                                                        at FF
SDC, shift             OpenSTA with netlist and SPEF    test_clk alone; setup +4,264.3 ps at SS, hold
                                                        +16.5 ps at FF
Pin order              text, against the LEF            667 pins in the order of the pin order file,
                                                        each at its LEF pin's centre
GDS                    KLayout                          one top cell, maize_mre, exactly the LEF's
                                                        outline; 242 cells; 43 layers with shapes;
                                                        669 pin labels; the four memory cells empty
=====================  ===============================  ==============================================

The functional setup slack read this way is 59.8 ps against sign-off's 64.7 ps
at SS, and hold 5.5 ps against 4.8 ps at FF, because sign-off extracts the
layout again with its own via resistances. The shift setup reads 4,264.3 ps
against sign-off's 4,089.6 ps. With scan_en at 1, OpenSTA drops the scan
flops' data pin checks, which sign-off keeps, so the worst sign-off path
(p1_tx_ready into u_txc1.read_left[7]) is unconstrained here. The GDS holds
layers 31/0 and 235/0, which the kit's layer properties do not name.

4. scan_en
==========

``make views-scan-enable`` timed scan_en from its pin in the shift mode, with
the flow's extraction. The table below gives its worst figures.

======  ===========  ======  ============  ============  =========  ===================
Corner  Pins         Count   Latest (ps)   Earliest      Slew (ps)  Hold, change at
                                           (ps)                     the edge (ps)
======  ===========  ======  ============  ============  =========  ===================
SS      scan flops   15,542  1,927.8       230.0         182.6      -66.8
SS      clock gates  294     1,497.9       278.6         182.7      +120.3
FF      scan flops   15,542  950.5         117.2         90.2       -74.9
FF      clock gates  294     748.7         145.3         94.2       +39.8
======  ===========  ======  ============  ============  =========  ===================

The latest path passes 23 buffers and inverters to
u_buffer.g_bank[0].read_pending. scan_en needs 2,053.9 ps at SS from its pin to
the next test clock edge, well within one cycle, but it must not change at a
rising edge itself. The integration notes give the rule for the tester.

5. Not checked
==============

The sign-off command was not run again, since the layout did not change. The
core_clk and hif_clk cross slacks, the port needs and the scan_en figures rest
on the flow's extraction and OpenSTA rather than on sign-off's own, and the
SRAM views are typical only, so every figure that touches a macro is an
estimate. The GDS lacks the memories' layouts, which the kit does not have.

The views were written again from run 15's layout by ``make views`` and read
back again by ``make handoff``. The read-back found 62,517 instances, 234 of
64,758 drivers without wires and 64,959 nets in the SPEF, each 40 more than
above for the port hold buffers of run 15. Pins, arcs, clock tree paths, pin
order, GDS cells, the cross slacks and the scan_en figures read as above, and
the functional hold at FF now reads +8.4 ps. The input hold needs at FF fell
from 132.4 to 131.2 ps for host\_ and from 139.1 to 130.3 ps for p1\_.
