======================
06 Power grid above M6
======================

Run 05's sign-off found two rules broken at every stack from the M6
straps to the M9 mesh:

.. code-block:: text

   fail rule/M7.W.2: 109 of 'Max. horizontal width of M7 : 640nm' at (111.08, 120.39) ...
   fail rule/V6.S.1-2-3: 1268 of 'Min. spacing between V6 : 45nm' at (111.56, 125.91) ...

The grid joined M6 straight to M9 where they cross, and the stack's M7
shape took the 1.6 um width of the M9 strap; pdngen's own V6 arrays
stand 34 nm apart. The grid now has M7 straps of 0.544 um centred under
the M9 straps, with M6 joined to M7 at a 0.078 um cut pitch and M7 to
M8 at 0.114 um. Nothing else changed.

The next layout routed with no router violation, 6 gcell edges one
track over after global routing, and the sign-off checks that read the
layout, run with ``--only slack,electrical,drc,routing,grid,ir,placement,lvs``,
all passed:

==========================  =============  =============
Figure                      Run 05         Run 06
==========================  =============  =============
DRC rules beyond stock      2 (1,377)      0
setup slack, sign-off (ps)  +99.8          +110.4
hold slack, sign-off (ps)   +4.3           +2.8
static drop VDD / VSS       2.35% / 2.24%  2.69% / 2.51%
hold buffer area (um2)      535.7          557.1 (5.3%)
standard cells (um2)        10,491         10,505
==========================  =============  =============

The drop rose because the stacks from M6 now pass two more cut layers
at a wider pitch; it stays under the 3% limit. The deck ran on 115 of
the die's 572 windows, as sign-off draws them. The whole sign-off run
has not been repeated on this layout: structure, crossings and the
record were judged on run 05's, and the crossings fix was checked
alone (``--only crossings,structure``).
