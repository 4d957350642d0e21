Scan arcs in the partitions' views, and cells over the notch
=============================================================

Scan outputs at the top
-----------------------

The top's whole sign-off r90k found the 30 scan outputs of the partitions' chains unconstrained in both
modes. The partitions' timing views were written under the functional constraints, which hold scan_en
low, so each scan output was a constant of the view with no arc from the clock. The views are now
written with scan_en and test_mode free (flow/abstract.tcl). The cluster's slow view gained the
clock-to-scan_out arcs (686 ps at SS into the smallest load), and its LEF came out unchanged.

At the top, functional mode holds the partitions' scan outputs at 0, as it does the top's own, since
every chain leaves its level through an AND with scan_en. The scan shift bench now checks every scan
output low for eight edges with scan_en low. It passes on the routed cluster, and the fault target
``make lane_cluster-scanflush-gate-fault``, which ties one output gate's enable high in a copy of the
netlist, is found.

r96c (``--only constrained,slack,electrical`` on the top rebuilt with the new views, 0713480's
parent) then passed constrained in both modes, and the pending row went. It showed a new cost::

    fail slew/shift/SS: 359 pins over; worst scan_out[27] 1 ns (at most 0.08), scan_out[3] 0.9122 ns

The flow's wire estimates leave constant nets out (``estimate_parasitics -placement`` gave
``scan_out[27]`` 0 fF of wire under the case analysis and 99.8 fF without it), so repair never buffered
these wires of 300 to 500 um. The flow now takes them as false paths in functional mode and sign-off
keeps them constant (0713480). In the rebuilt top (r96d) every such net ends at a repair buffer at its
port. The top has not been signed off with it.

Cells over the notch
--------------------

r96d's flow read setup -477.4 ps at ``m_bits_tready`` into ``u_bits_slice.count[0]``, against -169.7 ps
for the build before it, at both 4 and 8 threads. Its slice registers were spread from the notch floor
to y = 842 um, above C0::

    u_bits_slice.count\[0\]$_DFF_P_ 103.518 842.13
    CLOCK TREE: 136 port registers kept on the tree at 977.3 ps against 866.5 (their own driver gave 1225.2)

Global placement had left 618 cells over the notch, which has no rows (``count[0]`` at 236, 710), and
legalization took each to the first free site that it found. We tried two corrections between global
placement and legalization, in a scratch build on the same netlist:

=====  =========================================================  ==========  ==========  ==========  ===============
run    cells over the notch go                                    flow WNS    flow TNS    flow hold   slice clock
=====  =========================================================  ==========  ==========  ==========  ===============
r96d   where legalization takes them                              -477.4 ps   -8,519 ps   +7.4 ps     977 against 866
r96e   straight down under the notch floor (622 cells)            -327.3 ps   -13,040 ps  +11.2 ps    816 against 812
r96f   to the side nearer their connections (150 west, 472 down)  -547.1 ps   -76,977 ps  -152.6 ps   1007 against 974
=====  =========================================================  ==========  ==========  ==========  ===============

The slice clock column is the mean arrival at the slice's registers against the registers' mean at the
clock tree stage, in ps at SS.

r96e puts the slice at the registers' mean, but the sequencer's output logic that had drifted over the
notch then sits under its floor, 350 um from the rest of the sequencer, and its credit paths miss by
327 ps. Neither is committed. The fix must keep cells from the notch during global placement itself.

A lower overflow target for global placement halved the cells over the notch (575 to 298). A fence that
holds the top's cells in the L for global placement alone left 70, at the notch's edge, and is committed
(91a1d90). The fence stops two rows short of the die's top, because the placer refuses a fence that leaves
its top level no free row (GPL-0303), and it is removed before legalization, which would keep repair
buffers out of it. On 91a1d90, with the spans across C0 on their comb (run record r95):

=====  ==================================================  ==========  ==========  ==========  ===============
run    build                                               flow WNS    flow TNS    flow hold   slice clock
=====  ==================================================  ==========  ==========  ==========  ===============
r96j   top of 91a1d90 on the bank of r90a                  -189.7 ps   -2,367 ps   +16.4 ps    880 against 838
r96m   the same on the rebuilt bank (run record r93)       -64.3 ps    -1,083 ps   +14.3 ps    768 against 781
=====  ==================================================  ==========  ==========  ==========  ===============

r96j and a build on four threads of the same commit came out identical. Sign-off of r96j (r96k,
``--only slack,electrical,constrained,clocks,ir,routing``)::

    fail setup/func/SS: -0.13829 ns, u_sequencer.ctrl_mode[1]$_DFFE_PP_/QN to u_cluster_3/ctrl_mode[1]; 30 of 21439 endpoints miss
    fail slew/func/SS: 15 pins over; worst span_receiver_155/A 0.4819 ns (at most 0.32)
    fail port_skew/func/FF/clk: 0.056027 ns (at most 0.04545), u_bits_slice.data_1[1]$_DFFE_PP_/CLK at 0.4571, mean 0.5132
    fail drop/VSS: 6.2991 % (at most 1.7), 44.1 mV at u_bank   (the check's one-node model, run record r94)
    PASS constrained, routing; output setup and hold met, hold +17.3 ps

The slice's registers stayed on the tree in r96j, because their own driver came out 6 ps later than the
tree at SS. Their short local tree then runs early at FF. r96m has not been signed off.

Whole runs
----------

Two whole sign-off runs of the cluster on the final RTL (r96a, r96b) were stopped by the kernel's
out-of-memory killer: the sign-off process alone held 16 GB, while other runs shared the machine. The
second empty start removed r90b's reports from the build folder, so the cluster's power for the top's
IR check was made again by ``--only power`` (r96h, 57.7 mW). A third run into a folder of its own, with no
other sign-off beside it, passed (r96i, 65 minutes on four threads)::

    SIGNOFF PASS lane_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures lie within 2% of runs/signoff.csv, so the record did not change.

The bank's whole sign-off on its rebuilt layout (r96l, the committed bank flow of run record r93, 65 minutes on
six threads) passed every check but one::

    fail slew/func/SS: 14 pins over; worst c2_post_out[2] 0.1278 ns (at most 0.08), c2_post_out[11] 0.1048 ns (at most 0.08)
    figures: ... power_mw=158.83 ... setup_slack_ns=0.00371 hold_slack_ns=0.006051
    SIGNOFF FAIL message_bank (not signed off): 26 passed; failed: electrical

The 14 are output ports over the SDC's 80 ps limit, each driven by a small repair buffer some way from its pin
(``c2_post_out[2]`` from a BUFx3 12 um away). The bank's closure runs did not include the electrical check. IR,
setup, hold, port skew, DRC, LVS and the function checks pass, and runs/signoff.csv holds the new figures.

The top on the rebuilt bank (r96m, its flow at -64.3 ps) was signed off for slack, electrical and clocks
(r96o)::

    fail setup/func/SS: -0.020056 ns, u_sequencer.u_viterbi.state[0]$_DFFE_PP_/QN to u_sequencer.ctrl_param_data[125]$_DFF_P_/D; 10 of 21439 endpoints miss
    fail slew/func/SS: 8 pins over; worst span_receiver_161/A 0.4246 ns (at most 0.32)
    PASS clocks (port skew within 5% at every corner); hold +13.8 ps

With the bank's new views the top's worst paths moved from the controls into C3 to the sequencer's own region.
