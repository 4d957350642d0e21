Clock skew across levels and the placed top
===========================================

Flat timing of r98w missed setup by 10.1 ps, and 2,904 register paths across levels broke the specification's
30 ps budget for skew between port registers (Clocking), worst +197.1 ps. This record follows the skew to its
causes in the top's clock tree, the ECO stage's useful skew and the placed stage's ideal clock, and gives the
fixes and what they cost. All runs rebuilt the top alone in the scratch build on the reference partitions (r96i,
r97c), four cores, eight threads. Flat timing read the partitions' reference sign-off runs.

Where the skew came from
------------------------

From r98w's own tables (midway between early and late, partition registers against the mean of the top's
registers that face them):

=============  ==============  ==============  =========================
Partition      SS (ps)         FF (ps)         spread of its port
                                               registers, SS / FF (ps)
=============  ==============  ==============  =========================
``u_bank``     +92.3           +53.3           51.8 / 28.0
C0             +120.2          +44.0           30.8 / 19.8
C1             +32.5           +21.5           30.8 / 19.8
C2             +53.1           +28.7           30.7 / 19.8
C3             +23.8           +25.2           30.7 / 19.8
=============  ==============  ==============  =========================

A session of our own on the top's r99 parasitics and the partitions' views put the clock pins at 643.0 (bank) and
504.1 to 600.4 ps (clusters) at SS. Adding each view's mean insertion (294.2 ps for the bank, 373.7 ps for a
cluster) lands within 5 ps of the flat means of the partitions' port registers, so the views' insertion is a
sound reference. The errors were the top's:

* the feeds were balanced at SS alone, on estimated wires. Once routed, the taps came up to 67 ps later and the
  top's registers' mean 56 ps earlier;
* the clusters had 50 ps of lag on purpose;
* a cluster's insertion grows 1.73 times from FF to SS, the top's registers' mean about 1.6 times, and an RVT
  BUFx2 chain 2.0 times, so a feed right at one corner is off at the other;
* the ECO stage's useful skew moved the sequencer's controls into the clusters up to two buffers earlier.

The partitions' own spread sets a floor. For the buses between the bank and C1, the skews from the bank into C1
run from -83.9 to -35.5 ps and those back from +28.4 to +96.1 ps. Shifting C1 against the bank moves the two
sets oppositely, and with the second set's sign turned they span 67.7 ps against a window of 60 ps, so no
clock arrival brings them all within 30 ps at SS. C2 spans 65.4 ps and C3 67.4 ps; C0's 59.4 ps just fits.
Flat skew cannot pass at SS with these partitions.

Placed timing
-------------

Under ideal clocks the timer already takes a partition's pin early, by the clock tree path arcs of its view,
but the longest for a launch and the shortest for a capture. At C3's pin in r98u's placed top, launching and then
capturing::

    -426.2 -426.2   clock network delay (ideal)
    -344.0  565.0   clock network delay (ideal)

against a mean insertion of 373.7 ps, which favours both sides of every path across a level. The top's constraints
now read each partition's ``_slow.insertion`` beside its view and give the pin an early and a late latency that
bring it to minus that value, in the layout flow's stages ahead of the clock tree (a3edffd). The pins then read
``r -373.700:-373.700``. The worst placed paths stay where they were and are real: with the latency, r98u's
placement read -188.5 ps on the sequencer's parameter registers by the clusters, 600 um from their logic, and
-177.4 ps on the core reset into C3. Placements made with the latency read -268.5 (r101a) and -162.6 ps (r101e).

Clock tree stage
----------------

The feeds now aim at the mean of the 602 registers that face the partitions, at SS and FF together, and keep
100 ps of delay buffers in reserve for the ECO stage. Printed by the stage (pin against target, SS and FF):

======  ==================================  ======================  =======================
Run     Change                              Clusters                Bank
======  ==================================  ======================  =======================
r101a   both corners, all registers' mean,  +20.9 to +38.6 /        -5.4 / -16.5
        no lag, RVT delay buffers           -40.5 to -29.3
r101b   SLVT delay buffers                  +10.5 to +23.3 /        -4.7 / 0.0
                                            -24.1 to -16.2
r101c   the facing registers' mean          -3.5 to +10.1 /         -7.0 / +8.9
                                            -10.7 to -1.3
r101d   15 ps of lag at SS for every        -0.2 to +5.6 /          -7.4 / +17.7
        partition                           -5.0 to +2.4
======  ==================================  ======================  =======================

Once routed the partitions still moved by up to 62 ps against their targets, late in r101b and r101e and
early in r101c, so the ECO stage sets each feed again on extracted wires. r101c's routed top missed setup by
162.4 ps on the core reset and the controls into C3 with the partitions 30 ps early, which is why the lag came
back, at 15 ps, half the budget, and for the bank too, so that the buses stay balanced.

ECO stage
---------

The stage measures each partition against its target at SS and FF and adds delay buffers ahead of the feed
driver or takes some out, for the smaller of the larger errors. It then bounds useful skew: a register that
faces a partition moves only within 30 ps of that partition's registers. From r101e::

    ECO: u_bank registers +54.7 ps from their target at SS and +39.8 at FF; 12 delay buffers ahead of its feed (-3)
    ECO: u_cluster_0 registers +61.8 ps from their target at SS and +36.7 at FF; 18 delay buffers ahead of its feed (-4)
    ECO: skew u_sequencer.u_decoder.load_data\[87\]$_DFFE_PP_: 14.5 ps earlier at most, within the budget ...
    ECO: u_bank registers +4.8 ps from their target at SS and +12.0 at FF after the stage
    ECO: u_cluster_3 registers -12.0 ps from their target at SS and +6.0 at FF after the stage

Three faults of the new steps were found on the way and mended: a call that replaced the extracted
parasitics with placement estimates after the partition edits (r101c), two trimmed hold buffers in a row that
left a destroyed net to reroute (r101c), and a feed behind an inverted tap whose pins carry the rising edge as a
fall (r101e).

The controls into C1 to C3
--------------------------

With the bound in place, r101d's sign-off missed setup by 104.3 ps on 15 endpoints, all from the eight registers
that drive every one of C1 to C3 (``ctrl_mode``, ``ctrl_param_select``, ``ctrl_param_valid``, the core reset)::

    fail setup/func/SS: -0.10433 ns, u_sequencer.ctrl_mode[1]$_DFFE_PP_/QN to u_cluster_3/ctrl_mode[1]

They sit in the top's region and reach C3 over about 600 um: 192 ps across C0's span and 13 repeaters beyond.
The ECO stage found about 200 ps or more of setup ahead of each of them. For r101e they join the slice's fence in the
strip above the bank for global placement, so that the span falls on their inputs (0d605b7). Sign-off setup went
to -9.8 ps on 2 endpoints, the sequencer's load data into the bank, whose registers the bound held to 14.5 ps of
earlier clock.

Results
-------

========================================  ====================  ==================  ==================
Figure                                    before (r98u, r98v,   r101d               r101e
                                          r98w)
========================================  ====================  ==================  ==================
placed setup (flow)                       -188.5                -268.5              -162.6
routed setup, TNS (flow)                  +11.3, 0              -128.9, -1033.1     -36.3, -132.3
routed hold (flow)                        +1.9                  +13.3               +8.9
sign-off setup                            +8.6                  -104.3 (15)         -9.8 (2)
sign-off hold                             +8.8                  +13.0               +7.8
sign-off clocks                           pass                  pass                pass
port skew at SS (sign-off)                40.5                  39.1                20.6
top's clock skew, latency (sign-off)      181.9, 816            123.0, 825          101.2, 994
flat setup (endpoints)                    -10.1 (1)             -109.9 (35)         -20.5 (4)
flat hold                                 +5.7                  +1.8                +5.7
flat setup in shift mode                  +335.0                +353.9              +359.5
skew over 30 ps at SS, worst              2,904, +197.1         488, +114.1         759, +75.2
skew over 30 ps at FF, worst              1,579, +89.5          1,076, +86.7        95, +36.0
========================================  ====================  ==================  ==================

Figures in ps; flat hold is the same in both modes. ``make flat-timing flat-skew`` on r101e::

    func_setup   FAIL worst setup slack -20.5 ps
    func_hold    PASS
    shift_setup  PASS
    shift_hold   PASS
    func_setup   FAIL 759 register paths across levels have more than 30 ps of skew, worst +75.2 ps
    func_hold    FAIL 95 register paths across levels have more than 30 ps of skew, worst +36.0 ps

Both planted faults were caught on r101e's runs (``make flat-timing-fault flat-skew-fault``)::

    FAIL 25946 loaded nets without full parasitics, over 0; worst setup slack -121.1 ps
    flat-timing-fault: caught
    FAIL 1170 register paths across levels have more than 30 ps of skew, worst +102.4 ps
    flat-skew-fault: caught

The skew check fails without the fault too, so its fault shows as 411 more paths over the budget rather than a
pass turned into a fail.

In r101e the partitions' registers stand from +3.5 (C3) to +28.1 ps (bank) after the facing
registers' mean at SS and from -2.5 to +16.9 ps at FF, and the facing registers themselves spread over 72 ps at
SS (176 ps in r98w). The remaining skew at SS lies on the buses between the bank and the clusters (up to
+62.8 ps from C3 into the bank), which the partitions' own spread bounds as above, and on the sequencer's
``ctrl_post`` and ``ctrl_turbo`` registers into the bank (+75.2 ps), which the tree clocks early.

Flat setup misses on ``m_bits_tready`` into the slice (-20.5 ps; the port path, whose budget flat timing counts
from the whole tile's mean) and on ``load_data[87]`` into the bank (-13.1 ps). The top's tree came out 180 ps
deeper in r101e than in r101d, with a long chain of small cells above the sequencer's leaves (5% of it is 9 ps
on each side of a path); the cause was not looked into.

What failed or was not run
--------------------------

* Flat skew fails in every session, and cannot pass at SS with the signed-off partitions.
* Flat setup and the top's own sign-off setup fail (above). Sign-off setup is 18.4 ps worse than r98v's, hold
  1.0 ps worse; the clocks check passes.
* Only ``--only slack,clocks`` of the sign-off command ran on r101d and r101e, not the whole run; equivalence,
  the scan shift and the router's checks of the new netlists were not run beyond the flow's own 0 violations.
* The partitions' ECO stage, whose script changed, was not rerun. By the script, the new steps find no
  partition below a partition and change nothing there, but no run shows it.
