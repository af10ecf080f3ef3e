================================
01 First floorplan and placement
================================

This run took the complete RTL (commit fc06fe8, PENDING_BURSTS = 16)
through synthesis, floorplan and placement, and fixed the outline from
the measured area. Pictures: ``01_floorplan.png`` and ``01_placement.png``.

1. Synthesis
============

The flat netlist has 49,905 cells, 15,542 of them registers, and 26,519 um2
including the memory views. A second build that keeps the units apart
counts them as follows; it is about 6% larger than the flat one.

=============  ======  =======================
Unit           Cells   Planned
=============  ======  =======================
u_intake       14,591  3,500
u_framer0       7,326  21,000 for both, with
u_framer1       7,411  their burst queues
u_merger        6,222  3,000
u_buffer        5,252  6,000
u_sequencer     3,756  6,000
u_ring          2,651  2,500
u_parser0/1     2,242  5,000
u_txc, u_rxc    3,318  2,500
top               91   500
=============  ======  =======================

The intake is four times its estimate, and the receive parsers are under
half. The sweep of PENDING_BURSTS below sets the parameter: 16 comes
nearest to 50,000 cells, so it stays.

==============  ======  =========
PENDING_BURSTS  Cells   Registers
==============  ======  =========
8               44,712  14,150
12              47,234  14,846
14              48,330  15,194
16              49,905  15,542
20              52,411  16,238
24              55,067  16,934
==============  ======  =========

2. Outline
==========

After the swap to scan flops the floorplan held 9,249 um2 of standard
cells, 236 um2 of taps and end caps, and 18,831 um2 of macros, 28,316 um2
in all. At 54% the core needs 52,437 um2; at 1.2:1 and on the site grid
it is 208.926 x 251.1 um (52,461 um2, 53.98%), and the die with its
1.08 um margin is 211.086 x 253.26 um. The plan's estimate of 204 x 245 um
is replaced by these figures.

The core is 4.9 um wider than the band sums need, so both free strips
grew: the north band's to 26.08 um and the south band's to 24.89 um. The
centre band is 83.1 um tall.

3. Placement
============

Global placement ran timing driven at a target density of 0.45 and ended
at an overflow of 0.100. Setup repair at the slow corner then left every
clock with slack. The worst paths are listed below.

==========  ========  ===================================  ===================================
Clock       WNS (ps)  Start                                End
==========  ========  ===================================  ===================================
core_clk    +95.3     u_intake.walk_words_q[0]             u_intake.free_space_q[11]
hif_clk     +317.7    u_merger.cross_write_q[1] (core)     u_merger.out_data_q[0]
p0_clk      +641.6    p0_tx_ready                          u_txc0.read_left[5]
p1_clk      +623.4    p1_tx_ready                          u_txc1.read_left[6]
ring_clk    +5124.8   ring_in_data[3]                      u_ring.access_state[1]
crossings   +198.0    u_ring.access_index[6] (ring)        u_ring.read_hold[29] (core)
==========  ========  ===================================  ===================================

The worst core_clk path is the intake's free-space update through a
carry chain (771 ps of 867). The context memories' address pins follow
with 113 ps. The placed design holds 56,253 cells, 3.9% of them SLVT.

4. Not checked
==============

Hold was not judged: the clocks are ideal until the tree is built. The
repair added 39 hold buffers on the way, which later steps may remove.
The 15,542 scan inputs stay open until the chains are stitched. The power
grid was checked for connectivity only; static IR drop, routing, DRC and
every sign-off check beyond the early run (constraints, exceptions and
taps, which passed) wait for the later stages.
