Lane cluster RTL, first placement
=================================

The first RTL of the lane cluster that elaborates (commit c6f0c5c, taken from the commit and not from
the working tree, where the ACS array was being changed) went through the flow to a trial global
route. It has the two survivor macros, but not yet the forward-metric store with its four
``fakeram7_64x256``.

=============================  =================
synthesized cells, registers   44,750, 10,935
placed cells, area             48,375, 8,007 um2
SLVT share                     7.8%
placed WNS, TNS                +10.6 ps, 0
trial route WNS                +8.0 ps
overflowing gcell edges        0 (worst gcell at 95%)
scan chains                    6 x 1,823 flops
=============================  =================

Every floorplan check passes but utilization, which is 45.1% (8,007 um2 over 17,735 um2 free) because
the core keeps no room for the missing metric macros yet. With them, the free core shrinks to about
9,900 um2 and the same cells would fill it to 81%. For 62% the cluster needs about 219 um of height at
its 104.112 um width (12,915 um2 free, 29 um more), against 190.08 um now, and both cluster rows of
the tile grow with it. The height is left as it is until the metric store lands, because the store's
own logic will add to the area too.

Not run: clock tree, hold, detailed routing. The ACS loop met the clock at placement; its margin after
the tree is not known.
