==============================
02 Scan chains and clock trees
==============================

This run stitched the scan chains after the first global placement and
built the clock trees, on the RTL of run 01 (commit fc06fe8). It took
three attempts before the tree stage closed; the figures of each are
below.

1. Scan chains
==============

Sixteen chains of 971 or 972 registers start and end on ring_clk
registers beside the scan pins, so that the scan ports keep their
ring_clk budget in functional mode. Between the ends each chain takes a
stretch of one order over hif_clk, core_clk, p0_clk and p1_clk
registers, walked in 4 um stripes west to east. 35 lock-up latches sit at
the changes of clock root: two in most chains, three in chain 1 and four
in chain 15. Synchronizer stages stay together, so no chain ends on a
first stage. The flow's constraints leave scan_en free, so the scan hops
are timed.

The first placement after stitching failed on two hops:

.. code-block:: text

   Startpoint: scan_lockup_0_0 (negative level-sensitive latch clocked by ring_clk)
   Endpoint: u_intake.wr_beat_q[127]$_DFF_P_ (rising edge-triggered flip-flop clocked by hif_clk)
       15000.00 clock ring_clk (fall edge)   15058.82 clock hif_clk (rise edge)
     -173.21   slack (VIOLATED)

ring_clk and hif_clk have no functional path between them, so the
functional constraints did not relate them, and the timer took the
nearest pair of edges, 59 ps apart. The same held for hif_clk into
ring_clk (-338 ps). These pairs were first taken out of the flow's
timing; run 04 replaces that by a bound in the functional constraints.

2. Clock trees
==============

The first tree put each memory clock pin, set aside during the build, on
the nearest leaf net of its gate's tree. A bank in the north band has its
clock pin at the north edge, up to 118 um from its leaves, and the wire
made it the latest sink:

.. code-block:: text

   Clock core_clk    137.0  network latency u_framer0.frame_end[4]$_DFF_P_/CLK
                     389.4  network latency u_buffer.g_bank[3].u_ram.u_macro/clk

Hold repair then added 6,397 buffers, and core_clk and hif_clk stood
apart (260 to 289 ps against 185 to 196 ps at SS). The second attempt
gave each memory pin its own copy of the nearest leaf driver, placed at
the pin, moved each lock-up latch onto its launching register's leaf
(the tree builder had left them on the root net, 100 ps early), and
delayed hif_clk at its root. That attempt measured the step of one root
cell and inserted the rest at once; the first cell only sharpened the
port's edge (1.2 ps), so 70 cells went in and hif_clk reached 1,257 ps.
The third attempt measures after each cell.

=============================  =========  =========  =========
Figure (SS, placement wires)   Attempt 1  Attempt 2  Attempt 3
=============================  =========  =========  =========
core_clk setup WNS (ps)        -396       -724       +19.3
hif_clk setup WNS (ps)         -158.8     -717.3     +292.6
hold WNS (ps)                  +7.7       -49.9      +9.9
hold buffers                   6,397      8,311      4,103
hold buffer area (um2)         --         770.6      332.4
mean insertion hif_clk (ps)    187.5      1,257.5    267.4
=============================  =========  =========  =========

Attempt 3 put 4,103 hold buffers, 3.2% of the standard-cell area, into
the following categories.

==========  =====  =========  ===========
Category    Cells  Area um2   Of its share
==========  =====  =========  ===========
memory      0      0.0        0%
hif/core    1,380  113.1      73%
scan        910    69.3       45%
rest        1,813  150.0      58%
==========  =====  =========  ===========

The write data trunk padding added 4 buffers: the placement repair had
already buffered the 128-bit fan-out to the eight banks, which left the
memory pins with hold slack.
