=========================
06 Power grid above M6
=========================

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
