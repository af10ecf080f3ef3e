==========================================
04 Detailed route and first sign-off slack
==========================================

The first detailed route ended with three violations that its rounds
could not clear:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_015607_ inst:u_merger.u_partner1.u_macro
       bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

Each lies where two memories are stacked with no gap: the lowest pin of
the upper memory sits 0.048 um above its edge, and its wire came too near
the lower memory's top. Stacked memories now keep 0.192 um (four M4
pitches) apart, and the regfiles keep their 1 um from the bands. The
next detailed route ended with no violation after 73 s, and no antenna
violation was found.

1. Flow timing
==============

On the final database with extracted parasitics, the flow's own report
gave the following worst slack per clock (setup at SS, hold at FF).

==========  ==========  =========
Clock       Setup (ps)  Hold (ps)
==========  ==========  =========
core_clk    +115.1      +4.0
hif_clk     +164.5      +6.6
p0_clk      +620.3      +8.9
p1_clk      +559.8      +4.3
ring_clk    +4,582.8    +7.7
==========  ==========  =========

Hold buffers came to 540.8 um2, 5.2% of 10,490 um2 of standard cells.
The routed trees were later than the placement estimates: core_clk
reached 281.6 to 380.0 ps at SS with derates, the latest sink being
bank 3's clock pin, and hif_clk, balanced to core_clk, 314.4 to 380.1 ps.

2. Sign-off slack
=================

``signoff run --only slack,electrical`` passed electrical and failed
slack in both modes:

.. code-block:: text

   fail setup/func/SS: -0.69998 ns, scan_lockup_0_1/Q to u_ring.access_data[16]$_SDFFE_PP0P_/SI; 3 of 33453 endpoints miss
   fail hold/func/SS: -0.010914 ns, scan_lockup_1_0/Q to u_intake.data_mem_q[2][5]$_DFFE_PP_/SI; 2 of 33413 endpoints miss
   fail hold/shift/FF: -0.11779 ns, u_rxc0.u_lengths.entry[3][5]$_DFFE_PP_/QN to u_rxc0.read_left[3]$_SDFFE_PP0P_/D; 291 of 33442 endpoints miss
   fail output_hold/shift/FF: -0.058035 ns, u_txc0.tx_data[41]$_DFFE_PP_/QN to p0_tx_data[41]; 162 of 230 endpoints miss

The functional misses are the scan hops between clocks that no
functional path joins (ring_clk and hif_clk, p0_clk into p1_clk, p1_clk
into ring_clk). Scan inputs keep their setup and hold checks with
scan_en at 0, so sign-off times these hops, while the flow had taken
them out. The functional constraints now bound each of the four pairs
by the smaller period without clock latency, with no hold check, as for
the other crossings.

The shift misses come from the trees' insertion delays. In shift every
root is on the one test clock, but the port and ring trees arrived about
170 ps before core_clk's (about 100 ps against 280 ps at SS), so every
path from a port or ring register into a core_clk register missed hold
by that much, and the port outputs, timed from the mean arrival of all
registers, did too. Every tree is now balanced to core_clk's mean
insertion delay by delay cells at its root.

The routed trees also reached 380 ps against the 350 ps limit. The tree
cells move from LVT to SLVT, and a memory whose clock pin arrives over
20 ps after its clock's mean is hung one level higher in the tree.
