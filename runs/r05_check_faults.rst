Floorplan checks against their faults
=====================================

``make LEVEL-check-faults`` makes one faulty copy of a level's placed database for each check
(``scripts/floorplan_check_faults.tcl``) and requires that check to fail on it. All twenty-one faults
were caught, on the placed trial databases of r01 to r03::

    seen:   FAIL utilization          111.7% (11085 um2 of cells over 9922 um2 free), target 62.0% +- 3.0
    seen:   FAIL slvt_share           76.2% of 39793 cells, limit 25%
    seen:   FAIL keepouts             1 cells in macro halos, 0 buffers in pin-side halos
    seen:   FAIL pin_sides            624 pins, 1 on a wrong side ({ctrl_command[18]}), 0 partition nets not straight
    seen:   FAIL macro_orientation    6 macros, 2 wrong ({g_fwd\[0\].u_fwd.u_macro:no partner} ...)
    seen:   FAIL routing_layers       ... over: {ctrl_command[18]:M7}
    seen:   FAIL scan_chains          6 chains of {1450 1450 1450 1450 1290 1450} flops, 8540 of 8700 scan flops reached, broken: 4:open
    seen:   FAIL keepouts             ... notch: 1 instances, 0 rows, 0 supply shapes, unblocked layers {}   (top)
    seen:   FAIL channels             6 facing pairs, widest 14.37 um, limit 12 um                        (top)

==================  ============  ============  ============
Check               cluster       bank          top
==================  ============  ============  ============
utilization         failed        failed        no target
slvt_share          failed        failed        failed
keepouts            failed        failed        failed (notch)
pin_sides           failed        failed        failed
macro_orientation   failed        failed        failed
channels            top only      top only      failed
routing_layers      failed        failed        failed
scan_chains         failed        failed        failed
==================  ============  ============  ============

The top has no utilization target in the specification, so that check only reports there. The
routing-layer fault raises a pin; a route above the top layer is judged from the trial route's guides,
which no fault exercised.

Repeated on the placed RTL databases of r10, the orientation fault slipped through on the cluster::

    missed: macro_orientation

Mirrored about its origin, the faulted survivor macro had moved onto free core, where its pins
faced logic, which the rule allows. The fault now mirrors the macro within its own outline, so that
its pins face the core edge, and all twenty-one faults are caught on the RTL databases too::

    seen:   FAIL macro_orientation    6 macros, 1 wrong ({u_traceback.u_survivor_0.u_macro:pins face the core edge})
    seen:   FAIL utilization          100.1% (21897 um2 of cells over 21872 um2 free), target 62.0% +- 3.0
    seen:   FAIL channels             6 facing pairs, widest 14.37 um, limit 12 um

The orientation check does not look for overlapping macros; the sign-off command's macro check does.
