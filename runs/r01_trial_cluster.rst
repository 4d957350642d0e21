Lane cluster on the trial netlist
=================================

The flow was first run end to end on a trial netlist of the lane cluster, written for the flow's
development and not kept in the repository: the cluster's port list, its six SRAMs, the ACS array of
the RTL and a min-sum lane array, 36,623 cells with 8,700 registers after synthesis. It decided the
first cluster outline and showed where the cluster's wires crowd.

Runs
----

The first global placement read -283 ps: the worst path ran through an ``INVxp33`` of 421 ps, which the
placer's repair had chosen because the layout stages did not yet bar the cells that synthesis bars. The
flow now applies the same dont-use list in every stage. The trial netlist also held an extrinsic sum
from the metric macros straight to the output registers in one cycle; that path was pipelined in the
trial netlist, as the RTL does it.

==========================  ===========  ===========  ===========
Stage                       first run    dont-use     final
==========================  ===========  ===========  ===========
global placement WNS (ps)   -283.0       -151.9       -170.7
detailed placement WNS      not run      +4.1         +11.1
trial global route WNS      not run      not run      +7.9
==========================  ===========  ===========  ===========

In 104.112 x 190.08 um the placed cells take 62.1% of the free core (6,162 um2 over 9,922 um2), the
specification's 62%. SLVT is 9.4% of the cells after repair.

Congestion
----------

The trial global route ends with 1,319 overflowing gcell edges, 3.2% of the die above what detailed
routing can fill, worst at 117% in the pin channel between the two metric columns::

    M3   421324  199171  47.27%   0 /  3 / 598
    M5   487044  250083  51.35%   0 /  2 / 473
    M6   304985  122037  40.01%   2 /  0 / 388
    [INFO GRT-9011] Tightest area (35.3, 80.9) (37.6, 83.2) um: 117% of what detailed routing can fill

The map (``make lane_cluster-congestion``) shows the crowding at the mouth of the channel between the
stacked metric macros and along the survivor macros' pin edge, and nowhere in the lane array. Clock
tree, hold and detailed routing were not run.
