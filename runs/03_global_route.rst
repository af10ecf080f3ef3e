===============
03 Global route
===============

The first global route stopped before routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_merger.u_cplq.u_macro/rd_out[0] (fakeram_256x64).
   4313 pins have none ... 4313 pins of blocks lie on no track of their layer

Every memory pin is on M4, whose tracks run every 0.048 um from 0.012 um,
and each pin's centre stands 0.060 um above its macro's edge. A macro
flush with the core edge at 1.08 um, or with the top at 252.18 um, put
its pins between tracks. The floorplan now moves each macro by less than
one pitch away from the edge it is flush with (0.024 um up in the south
band, 0.036 um down in the north band), which puts every pin on a track.

Global routing then closed with 11 gcell edges one track over after
its own iterations, and 3 after the repairs that follow it, all with
free tracks beside them. The tightest area is at (160.7, 82.1) um, the
corner of the lower port 1 regfile, at 98% of what detailed routing can
fill. Timing on the global routes, at SS for setup and FF for hold:

==========  ==========  =========
Clock       Setup (ps)  Hold (ps)
==========  ==========  =========
core_clk    +80.8       +10.7
hif_clk     +311.6      +13.7
p0_clk      +614.1      +10.2
p1_clk      +592.6      +10.1
ring_clk    +4,576.1    +12.9
==========  ==========  =========

The repair at global route added 2,234 hold buffers, which brought the
total to 559 um2, 5.3% of the standard-cell area. The scan hops took
194 um2 of it, 123% of their 15% of the budget; the total is within the
10% limit.
