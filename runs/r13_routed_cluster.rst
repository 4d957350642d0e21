Routed lane cluster
===================

We took the cluster past placement for the first time: clock tree, global route with repair,
detailed route, fill, and the final DEF, netlist and GDS, with its views written from the routed
database. The runs use the cluster RTL of 9d1ce5b; the figures below are from the flow of
3ae64ec on six threads.

Scan shift through inferred clock gates
---------------------------------------

Synthesis infers 735 of the cluster's 795 clock gates and ties their SE pin low, so in shift the
registers behind them were clocked only by their functional enables and every chain failed (r11).
The scan swap now joins SE of each such gate to the test enable (``test_mode | scan_en``) that the
``clock_gate`` wrapper already drives::

    SCAN SWAP: 795 clock gates, 735 of them with SE tied low, now on _027370_

``make lane_cluster-scanflush`` then shifted all six chains clean, on the stitched netlist and
again on the routed one (``SCAN_STAGE=10_final``), and the planted fault was caught::

    SCAN PASS: 6 chains, 6760 shift edges
    SCAN: chain 1 (length 3348) gave 1 after edge 3348, bit 1 of the pattern expects 0

With test mode now opening the inferred gates, the equivalence job holds ``test_mode`` low as well.
With ``scan_en`` alone held, the placed netlist differed from the RTL at
``u_turbo.u_input_store.u_macro.addr_in[0]``. With both held, it was proved in 31 s.

Congestion over the metric macros
---------------------------------

The first global route behind the clock tree stopped with overflow (GRT-0116). As in r10, the
congestion lay in the band above the two stacked rows of metric macros and in their shared pin
channel. The macros carry 2,231 data wires, and the lower row's wires had to cross the upper row,
over which only M5 runs upright. We raised the upper row by a strip of logic and put a
low-density band above each row, not only above the top one.

=====  =====================================  ===========  ========  ========
run    trial route of the placed cluster      edges over   tightest  die over
=====  =====================================  ===========  ========  ========
r13a   rows stacked, band above the top row   13,134       not read  not read
r13b   upper row 40 um higher                 8,780        139%      22.8%
r13c   upper row 80 um higher                 28,075       161%      16.2%
r13d   40 um higher, a band above each row    1,233        114%      12.1%
=====  =====================================  ===========  ========  ========

At 80 um the upper row stood in mid-die and blocked the upright wires between the logic above and
below it. The 40 um strip with both bands is kept. Every floorplan and scan check still passes on
the placed database (61.3% of the free core).

Clock tree
----------

The SRAM clock pins leave the clock net while the tree is built. Hung afterwards on the nearest
register leaf, they were up to 126 um from it and arrived 90 to 170 ps after the registers, with
up to 434 ps of slew. Each macro now gets a BUFx12f beside its clock pin, fed from the tree net
whose arrival and distance promise the registers' mean, and the best of six tries is kept::

    CLOCK TREE: registers' mean late arrival 447.0
    CLOCK TREE: u_turbo.u_input_store.u_macro from clknet_leaf_5_clk, 0.8 ps from the registers' mean
    CLOCK TREE: u_traceback.u_survivor_1.u_macro from clknet_leaf_8_clk, 14.1 ps from the registers' mean
    [INFO CTS-0901]  Latency 417.2 - 435.8 ps, skew 18.6 ps, largest slew at a register 53.1 ps

From the clock tree on, each stage loads the fast corner and the shift mode beside the slow
functional one, so that hold is repaired at both corners and on the scan paths. Hold repair added
9,492 buffers, most of them on the scan paths between neighbouring flops.

Sign-off findings and fixes
---------------------------

``signoff run --only slack,electrical`` on the routed cluster was run four times; each failure
led to a flow change.

==========================================================  =====================================================
finding                                                     fix
==========================================================  =====================================================
hold in shift, ``scan_in[5]`` to its first flop, -44 ps     shift mode timed and repaired from the clock tree on
16 input ports meet logic with no buffer                    every port that is not a clock gets a buffer
SE of clock gates and scan flops over the 320 ps slew       own trees for ``scan_en`` and the test enable, built
limit (up to 638 ps)                                        after the tree, 16 pins within 40 um a leaf, kept
                                                            from later repairs
hold at the fast corner, ``ctrl_mode[0]``, -0.4 ps          hold margin 15 ps (sign-off read the port path
                                                            10 ps worse than the flow)
==========================================================  =====================================================

The test control nets are constant in both modes, so the repair passes them by, and estimates
from placement read their slew far too low (47 ps where extraction gave 652 ps). A repair with the
controls free did not mend them, and later setup repair moved SE pins onto inverter chains of its
own, so the flow now builds those trees itself and marks them dont_touch.

Figures
-------

Run r13e, lane_cluster, flow of 3ae64ec. Setup is at the slow corner and hold at the fast one.
WNS and hold come from the flow's own timing, where the wires are estimated up to global route
and extracted after it.

=================  ==============  =========  =========  ===================================  =====
stage              area (um2)      WNS (ps)   hold (ps)  routing                              DRC
=================  ==============  =========  =========  ===================================  =====
6_detail_place     22,803          +30.7      not run
trial route        22,803          -5.1       not run    1,233 edges over the adjusted
                                                         capacity
7_clock_tree       24,086          +6.3       +11.5
8_global_route     24,094          -70.4      -27.7      1,165 edges over the adjusted
                                                         capacity, none short of tracks
9_detail_route     24,159          +0.4       +15.1      0 violations                         0
10_final           24,159          +0.4       +15.1      285,165 fill cells                   0
=================  ==============  =========  =========  ===================================  =====

Area is that of every instance with the macros. Global-route estimates put the clock 40 to 80 ps
later than extraction does, so the setup and hold misses at 8_global_route are not real. Hold is
therefore not repaired there, and setup and hold are repaired again on the detailed routes.

The sign-off command's own run (``--only slack,electrical``) on r13e passed both groups::

    PASS  electrical   13 of 13 items passed, 392 s
    PASS  slack        36 of 36 items passed, 393 s
    figures: period_ns=0.909 setup_slack_ns=0.002778 hold_slack_ns=0.009011

The routed database holds 104,874 cells at 66.9% of the free core, against the 61.3% that was
placed. The floorplan check holds the placed figure to the specification's 62% and fails the
routed one.

The routed netlist (the equivalence stage set to ``10_final``) was proved equal to the RTL in 27 s, with
``scan_en`` and ``test_mode`` held low.

Whole sign-off
--------------

The whole sign-off ran once on r13e, with three jobs on six cores, in 80 minutes and with at most
about 23 GB of the machine's memory in use by it. Every layout, timing and power check passed::

    PASS  placement, grid, macros, routing, drc, lvs, ir, power, parasitics, corners
    PASS  slack, electrical, clocks, sdc, constrained, exceptions, crossings
    PASS  design, size, equiv, rtl, gatesim, bench, coverage
    FAIL  structure    unread inputs not listed under [[allow]]: ctrl_param_data[15], ctrl_param_data[31]
    FAIL  mutants      73.333 % (at least 85), 22 of 30 caught
    ERROR record       runs/signoff.csv has no row for lane_cluster

==========================  ===========
figure                      r13e
==========================  ===========
setup slack                 +2.8 ps
hold slack                  +9.0 ps
clock latency (slow)        406 ps
clock skew                  57 ps
port skew                   34 ps
clock slew                  36 ps
cell area                   16,387 um2
utilization with macros     70.5%
wire length                 1.05 m
router and DRC violations   0 and 0
power                       57.4 mW
IR drop                     0.43% (3.0 mV)
==========================  ===========

The deck's 46,709 markers lie in 14 rules that stock blocks break too, and the deck ran on 75 of
the die's 374 windows. Power and IR drop rest on the SRAMs' stated power, and the SRAM paths on
their typical-only views, so those figures are estimates. The run's root was a copy of the
repository's tree whose build folder held this run, so the lock check had no lock to compare.

The three failures are not the layout's. Two inputs of the cluster are unread in its RTL, the
bench lets eight of thirty mutants survive (three of them on the clock gates' test input and the
port reset), and the run was not recorded with ``--record``.

Message bank on the same flow
-----------------------------

Run r13f took the bank of 65560ab (the bank's own floorplan work of that commit) through the same
stages, with the same route settings. Its trial route still had 15,555 edges over the adjusted
capacity, none short of tracks, and the routed one 23,234. Detailed routing ended clean, but the
bank does not close::

    9_DETAIL_ROUTE: Design area 31712 um^2 64% utilization., worst slack max -55.0, tns max -15262.1, worst slack min 2.8
    fail setup/func/SS: -0.052728 ns (at least 0), c0_post_in_valid to g_input[0].u_post_gate.u_cell/ENA; 705 of 34545 endpoints miss
    fail port_buffers: 31 ports meet logic with no buffer or pad between: c0_post_in_valid, c1_post_in[0], ...

The worst paths run from input ports straight into clock gate enables. A gate's clock arrives
well before the registers' mean, from which the port budget counts, so such a port loses that
gap. The repair of those paths took out the port buffers that the clock tree stage had put in,
which the cluster's run did not show. Keeping the port buffers from repair is the next change to
the clock tree stage; the paths themselves want a register at the port, as the plan has it.

Not checked
-----------

* Timing at the top on the routed views.
* The bank's whole sign-off, since its slack and port buffers fail.
