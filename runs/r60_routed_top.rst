Routed top
==========

We took the top past placement for the first time: clock tree, global route with repair, detailed
route, fill, the final DEF, netlist and GDS with the partitions' GDS merged in, and the top's own
views. The top's RTL is that of af102ce. The cluster's views come from its routed database (the
flow of af102ce). The bank's views come from a routed database of its committed RTL, which still
misses its own setup by 55 ps; they stand in until the bank's port fix is routed, so every figure
below that involves the bank is an estimate. Runs used four threads.

Partition clock pins
--------------------

Each partition's view step now writes the mean clock arrival at its registers behind its clock
pin, at each corner. At the slow corner it is 373.7 ps for the cluster and 446.0 ps for the bank.
The top's registers sit in its region above C0, about 850 um from the clock pin on the south edge,
and their mean arrival is 883 ps. A partition's pin must therefore be fed well inside the top's
tree, not ahead of it. After the tree is built, each partition's pin is fed from the latest
register tree net that can still reach it in time, through repeaters along the channels (a wire
may cross a partition in one span) and a driver beside the pin. Delay buffers ahead of that
driver then bring the arrival within half a buffer of the target::

    CLOCK TREE: registers' mean arrival 883.2 ps at the slow corner
    CLOCK TREE: u_bank from clknet_2_0_0_clk (310.0 ps) through 2 repeaters and 1 delay buffers, 489.4 ps at its pin against 487.2
    CLOCK TREE: u_cluster_3 from clknet_2_0_0_clk (314.7 ps) through 4 repeaters and 1 delay buffers, 569.7 ps at its pin against 559.5

A partition on placed views has no tree of its own and stays on the register tree with the SRAMs.
Its clock pin then carries the whole clock net of the partition (1,549 fF for the placed bank),
and the bank's pin arrived 900 ps late. That is why the bank's routed views stand in here.

The shared stage first stopped on the top, because it followed no CKINV inverter, aimed the input
FIFO's link_clk pins at the core clock's registers, and could not name a second buffer for a
two-clock macro. The flow's fix (9c96a25) came in during these runs.

Balanced exactly, the paths from the sequencer to the clusters failed by up to 284 ps after the
tree. They launch from registers at the late end of the top's tree (1,118 ps against a mean of 944
ps), and their wires run from the top's region across C0 and the bank. The paths out of the
clusters had 120 ps or more to spare. The partitions are therefore clocked a common 50 ps after
exact balance. The lag is the same for every partition, so the buses between them keep their hold
margins of 9 to 63 ps.

The strips beside C0
--------------------

The first global route (r60a) stopped with overflow on 28,118 gcell edges (GRT-0116), all in the
4.3 um strips beside C0::

    [WARNING GRT-1285] 676 nets must cross the edge of the area from (107.7, 586.5) to (253.7, 751.8) um,
    but at these settings the router counts 358 tracks across it

Repair had put the buffers of every wire that passes C0 into the strip between C0 and the notch
wall: about 1,400 buffers between 2,449 tap cells. The strips now have no rows. The router then ran each
long wire down a strip on M3, at three times the resistance of M7, and the sequencer's load data
reached the bank 626 ps after its last buffer. The strips are now also kept out up to M6, so every
wire past C0 crosses it on M7.

The tree builder sized its cells for wires on M5, and the spans past C0 and over the bank came out
with cells as small as INVx1 (240 ps in one stage). Tree cells that drive a span of 100 um or more
now get the largest cell of their kind, which took the registers' mean arrival from about 940 to
860 to 880 ps.

The first routed top (r60b) had 67 spacing violations on M5, between the decoded-bit pins and the
notch keep-out above them. A wide shape needs 0.072 um on M5 and the pins stood 0.048 um away. They
now stand 0.144 um below it.

Results
-------

=================================  ===================  ==================  ==================
top                                r60a                 r60b                r60c, r60d
=================================  ===================  ==================  ==================
partition lag                      none                 100 ps              50 ps
strips beside C0                   rows                 kept out to M6      kept out to M6
global route overflow (edges)      28,118 (stopped)     2                   3
worst setup, routed (ps)           not routed           -176.4              -46.3
total negative setup (ps)          not routed           -543.1              -117.2
worst hold, routed (ps)            not routed           -2.4                -41.5
router DRC violations              not routed           67                  0
=================================  ===================  ==================  ==================

The figures are the flow's own routed report on extracted wires, slow corner for setup and fast for
hold. A second build from the committed flow (r60d) gave the same figures to the last digit. Setup
fails on 11 endpoints and hold on 18. The worst of both is one port of the bank::

    u_bank/m_bits_tready (message_bank)  1497.66 1544.01  -46.35 (VIOLATED)    setup
    u_bank/m_bits_tready (message_bank)   867.55  826.06  -41.49 (VIOLATED)    hold
    u_sequencer.ctrl_param_data[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1590.75 1603.16  -12.42 (VIOLATED)
    u_cluster_1/ctrl_param_data[2] (lane_cluster)  475.15  463.95  -11.20 (VIOLATED)

The port reaches a clock gate's enable inside the bank, so setup and hold cannot both be repaired
at the top; the bank's port fix removes that arc. The other setup misses are ten sequencer
registers, by 12.4 ps or less. The other hold misses are 16 of the clusters' ``ctrl_param_data``
pins (C1 and C2) and one sequencer register, by 11.2 ps or less, which the routed repair left. In
r60b, with the lag at 100 ps, the same repair left hold at -2.4 ps.

``make hasp_fec-scanflush SCAN_STAGE=10_final`` shifted all 32 chains of the routed top and the
partitions clean::

    SCAN PASS: 32 chains, 16358 shift edges

``make hasp_fec-equivalence``, which now takes the top at 10_final, proved the routed netlist equal to
the RTL in 16 s::

    [hasp_fec] equivalence PASSED

Sign-off slack and electrical
-----------------------------

We ran ``signoff run signoff/hasp_fec.toml --only slack,electrical`` on r60d (7 minutes, two jobs).
Both fail, and setup reads far worse than in the flow's own report::

    fail setup/func/SS: -0.17683 ns (at least 0), u_sequencer.u_turbo.state[0]$_DFFE_PP_/QN to
        u_sequencer.ctrl_param_data[67]$_DFF_P_/D; 25 of 21190 endpoints miss, by 1.631 ns in all
    fail hold/func/SS: -0.05145 ns (at least 0), m_bits_tready to u_bank/m_bits_tready
    fail hold/func/FF: -0.011722 ns (at least 0), u_sequencer.ctrl_param_data[64]$_DFF_P_/QN to u_cluster_2/ctrl_param_data[0]
    fail min_period/func/SS: -0.03324 ns (at least 0), u_bank/clk
    fail slew/func/SS: 335 pins over; worst scan_enable_buffer_1058/A 2.231 ns (at most 0.32)

The same path reads -12.4 ps in the flow. Timed in one session on each set of parasitics, the
difference is one net, the 600 um wire from the top's region across C0 (84 fF in the flow, 90 fF in
sign-off)::

    flow extraction      rebuffer4907/Y (BUFx3_ASAP7_75t_SL)  221.8 ps   slack  -12.4
    sign-off SS.spef     rebuffer4907/Y (BUFx3_ASAP7_75t_SL)  395.5 ps   slack -176.8

The flow's extraction puts about half the resistance that sign-off finds on such a wire, so its
repair leaves every unbuffered span past C0 short by up to 170 ps and over the slew limit. Most of
the 335 slew misses are the far ends of those spans; 15 are the scan and test enable trees, whose
buffers are placed by location and also cross C0 in one span. The bank's minimum period comes from
its own view, which misses by 55 ps inside. Keeping the strips free of cells is what makes these
spans. They need repeaters partway, which the 4.3 um strips cannot hold without the overflow of
r60a.

Views and GDS
-------------

The merged GDS holds one top cell. Each partition's cell takes its own GDS, with every kit cell
defined once: the 266 cells below the cluster and the 242 below the bank matched the kit's by
bounding box. The top's LEF keeps the bounding box as SIZE (341.712 by 990.9 um). The technology
LEF defines no OVERLAP layer, so each of the 16 blocked layers carries the L as one polygon, and
no pin or blockage lies in the notch. OpenROAD reads that polygon as two rectangles. The Liberty
views come from one session a corner, each with the partitions' views of that corner, from the
SDC without driving cells.

The IR check's sources are written by ``make hasp_fec-bumps`` from the final DEF: 56 VDD and 59
VSS bumps, 10 points on each strap under a pad. Three sites under the notch floor are left out,
because the straps of their net stop short of the pad. Read back against the routed database, each
of the 1,150 points lies on an M9 strap of its own net (a one-off check in the layout tool, which
flagged a point moved by 3.2 um). ``signoff validate`` reads the file through the configuration's
include list. The IR check itself was not run.

Not run and open
----------------

- Global route still ends with 1 to 5 overflowing gcell edges, with layer adjustments from 0.05 to
  0.25 as well. They are M6 jogs over C0, which has no M6 capacity, or the channel corner at the
  notch wall. The wires to the bank's north pins under the notch crowd the east 50 um of C0 and the
  channel beneath the notch floor.
- The top has not been run on the bank's fixed views, nor through the sign-off command's IR check
  or the rest of its checks. Flat timing across the levels was not run here.
- With a lag of 30 ps (r60e) the flow read -90.3 ps setup and met hold, with six overflowing edges,
  so the lag stays at 50 ps. Single runs of this flow move by tens of picoseconds.
- The lag and the tap choice rest on placement estimates. A top rebuilt on other partition views
  will choose other taps.
