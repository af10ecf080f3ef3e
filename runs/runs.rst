====
Runs
====

The table below lists the runs of the flow that decided something. Setup
figures are at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, 5% derates and the setup uncertainty. Before the clock tree
the clocks are ideal, so hold figures are left out until then.

=====  =======  ==================  ========  ========  =====  ========  =====  ===========  ===========
Run    RTL      Stage reached       WNS (ps)  TNS (ps)  Hold   Overflow  DRC    Cells (um2)  Utilization
=====  =======  ==================  ========  ========  =====  ========  =====  ===========  ===========
01     fc06fe8  detailed placement  +95.3     0         --     0.100     --     9,955        54.9%
02     fc06fe8  clock trees         +19.3     0         +9.9   --        --     10,275       55.9%
03     fc06fe8  global route        +80.8     0         +10.7  3 edges   --     10,502       56.4%
04     fc06fe8  GDS                 +115.1    0         +4.0   2 edges   0      10,491       56.3%
05     fc06fe8  GDS, full sign-off  +99.8     0         +4.3   2 edges   0      10,491       56.3%
06     fc06fe8  GDS, layout checks  +110.4    0         +2.8   6 edges   0      10,505       56.4%
07     fc06fe8  full sign-off       +110.4    0         +2.8   6 edges   0      10,505       56.4%
08     c45a8b6  GDS                 +100.0    0         +3.4   24 edges  0      10,495       56%
09     c45a8b6  GDS, routed ECO     +60.0     0         +4.8   19 edges  0      10,550       56%
10     c45a8b6  GDS, routed ECO     +59.9     0         +4.8   19 edges  0      10,550       56%
11     c45a8b6  GDS, routed ECO     +59.7     0         +3.1   23 edges  0      10,413       56%
12     c45a8b6  GDS, routed ECO     +59.7     0         +6.7   23 edges  0      10,409       56.2%
13     c45a8b6  full sign-off       +64.7     0         +4.6   23 edges  0      10,409       56.2%
14     c45a8b6  hand-off views      +59.7     0         +6.7   23 edges  0      10,409       56.2%
15     c45a8b6  GDS, port hold ECO  +59.7     0         +8.3   23 edges  0      10,412       56.2%
16     c45a8b6  full sign-off       +64.7     0         +6.2   23 edges  0      10,412       56.2%
17     c45a8b6  release, clean      +64.7     0         +6.2   23 edges  0      10,412       56.2%
18     4cfb376  ECO 1, sign-off     +64.3     0         +6.2   --        0      10,432       56.2%
19     4cfb376  release, clean      +64.3     0         +6.2   --        0      10,432       56.2%
20     4cfb376  release, clean      +64.3     0         +6.2   --        0      10,432       56.2%
21     4cfb376  activity check      --        --        --     --        --     --           --
22     4cfb376  release, clean      +64.3     0         +6.2   --        0      10,432       56.2%
23     4cfb376  ECO 2, sign-off     +64.2     0         +6.2   --        0      10,917       57.2%
24     4cfb376  release, clean      +64.2     0         +6.2   --        0      10,917       57.2%
25     --       sign-off, 1.1, 1.0  +64.3     0         +6.2   --        0      10,432       56.2%
26     699e5e4  ECO 3, sign-off     +64.2     0         +6.2   --        0      10,917       57.2%
27     699e5e4  release, clean      +64.2     0         +6.2   --        0      10,917       57.2%
28     --       sign-off, 1.2-1.0   +64.2     0         +6.2   --        0      10,917       57.2%
29a    699e5e4  compact, global     +99.6     0         +10.5  52 edges  --     --           --
29b    699e5e4  compact, global     +90.9     0         +10.1  38 edges  --     --           --
29c    699e5e4  compact, global     +100.9    0         +10.5  95 edges  --     --           --
29d    699e5e4  compact, global     +101.9    0         +10.5  53 edges  --     --           --
29e    699e5e4  compact, global     +97.0     0         +10.6  50 edges  --     --           --
30     699e5e4  2.0, full sign-off  +64.1     0         +6.0   50 edges  0      10,836       69.4%
31     --       sign-off, 1.3-1.0   +64.2     0         +6.2   --        0      10,917       57.2%
32     699e5e4  2.0 release, clean  +64.1     0         +6.0   50 edges  0      10,836       69.4%
33     c09b2d0  1.4, full sign-off  +64.2     0         +6.2   --        0      10,917       57.2%
34     c09b2d0  1.4 release, clean  +64.2     0         +6.2   --        0      10,917       57.2%
35     --       sign-off, 2.0-1.0   +64.1     0         +6.0   --        0      10,836       69.4%
36     3219c4c  3.0, full sign-off  +64.3     0         +4.1   33 edges  0      10,892       69.5%
37     3219c4c  3.0 release, clean  +64.3     0         +4.1   33 edges  0      10,892       69.5%
38     3219c4c  3.1, full sign-off  +64.6     0         +6.3   5 edges   0      10,923       57.2%
39     3219c4c  3.1 release, clean  +64.6     0         +6.3   5 edges   0      10,923       57.2%
=====  =======  ==================  ========  ========  =====  ========  =====  ===========  ===========

Overflow is the placer's final density overflow up to placement, and the
gcell edges over their capacity after global routing. WNS is the worst
core_clk setup slack, on placement wires up to the clock trees, on global
routes at run 03 and extracted from run 04 on; run 05 gives sign-off's
own figures over both modes and all corners, and so do runs 06, 07, 13,
16 to 20, 22 to 24, 26 and 27. Run 17 is the release run of release 1.0 from a fresh clone, and
run 19 one of commit 97767a4, whose RTL is 4cfb376's: its sign-off
passed, and its measurements were lost with the machine
(``19_release.rst``). Run 20 is the release run of release 1.1, commit
5896b79, with the same RTL, sign-off and every measurement
(``20_release.rst``). Run 21 adds the port activity check and runs the
hand mutants of ECO 1 against it, with no change to the layout
(``21_activity.rst``). Run 22 is the release run of release 1.1 at commit
ccd6ca9, which adds that check to run 20's commit (``22_release.rst``).
Run 23 is ECO 2, 276 clusters of spare cells on release 1.1's routed
layout, release 1.2, with its whole sign-off run in the working tree
(``23_eco2.rst``); its RTL is release 1.1's, and only its tie nets were
routed. Run 24 is the release run of release 1.2 at commit 198bb2c
(``24_release.rst``). Run 25 signs off releases 1.1 and 1.0 again on
their rebuilt layouts with their own configurations; its row gives
release 1.1's figures (``25_earlier_releases.rst``).
Run 26 is ECO 3 on release 1.2's routed layout, release 1.3, whose RTL is
release 1.1's with ``eco/eco3/rtl.patch`` at 699e5e4, made in metal and
via layers alone with 16 of release 1.2's spares, with its whole sign-off
run in the working tree at c1d9ccb (``26_eco3.rst``).
Run 27 is the release run of release 1.3 at commit 1ad5573
(``27_release.rst``).
Run 28 signs off releases 1.2, 1.1 and 1.0 again on their rebuilt layouts
with their own configurations after ECO 3; its row gives release 1.2's
figures (``28_earlier_releases.rst``).
Runs 29a to 29e are the five floorplans of release 2.0's compact outline,
judged at global route on the flow's timing with release 1.3's sources,
whose RTL is ECO 3's patched copy of 699e5e4 (``29_compact_floorplans.rst``).
Run 30 is release 2.0's whole sign-off with ``--record`` on the fifth
(``30_compact.rst``); its overflow is its global route's, which detailed
routing cleared to 0 DRC. Run 31 signs off releases 1.3 to 1.0 again on
their rebuilt layouts, with the hash check against run 27, after the feed
points moved into a table per outline; its row gives release 1.3's figures
(``31_earlier_releases.rst``). Run 32 is the release run of release 2.0,
commit 46f7091, from a fresh clone (``32_release.rst``).
Run 33 is ECO 4 on release 1.3's routed layout, release 1.4, whose RTL is
ECO 3's patched copy with ``eco/eco4/rtl.patch`` of c09b2d0, signed off
with ``--record`` (``33_eco4.rst``); like run 18's, its global route was
not run again. Run 34 is the release run of release 1.4, commit
fcf5e9d, from a fresh clone (``34_release.rst``). Run 35 signs off
releases 2.0 and 1.3 to 1.0 again after release 1.4's changes, with their
hash checks (``35_earlier_releases.rst``); its row gives release 2.0's
figures.
Run 36 lays out release 3.0, the RTL of ``rtl/`` with the function of
ECO 1, ECO 3 and ECO 4 and the intake's reset gate, in the compact
outline with release 2.0's flow, and signs it off with ``--record``
(``36_layout.rst``).
Run 37 is the release run of release 3.0, commit 2a96d1a, from a fresh
clone (``37_release.rst``).
Run 38 lays out release 3.1, the same RTL in the outline fixed at RTL
freeze with that outline's floorplan, power grid and utilization target,
and signs it off with ``--record`` (``38_layout.rst``).
Run 39 is the release run of release 3.1, commit 9fc8ce8, from a fresh
clone (``39_release.rst``).
Run 18 is ECO 1 on release 1.0's routed layout, release 1.1, whose RTL is
release 1.0's with ``eco/rtl.patch`` at 4cfb376; its global route was not
run again, since only the changed nets were routed incrementally.
Run 14 writes and reads back the hand-off views of run 12's layout, whose
figures it repeats, and run 15 adds the input port hold stage to the
routed ECO; its figures are the flow's own final report at each corner
alone.
Hold is the worst hold slack at FF from the clock trees on; runs 05 to 07,
13, 16 to 20, 22 to 24, 26 and 27 give the worst over both modes and all corners. DRC counts the router's violations after
detailed routing. Cell area counts standard cells and taps up to run 01,
and standard cells without taps and fill from run 02 on; utilization
adds the taps and macros over the core area. For runs 08 to 11 the cell
area is the flow's design area less the macros and taps, and utilization
is the flow's rounded figure. From run 09 on, WNS and hold are after the
routed ECO, whose threshold swap stops at 60 ps of setup slack. The flow
commits of runs 09 to 12 are listed in ``09_trees_and_eco.rst``, and run 15's flow
commit is 80040ec.
