An ECO stage on the routed database
===================================

The flow gained a stage between detailed routing and fill (``flow/eco.tcl``, ``make LEVEL-eco``, database
``9_eco.odb``). It reads the routed database, extracts, makes its edits, routes only the nets that changed
(incremental global route, then detailed routing of those nets) and writes the database that fill reads.
It makes two kinds of edit.

Output ports of the bank
------------------------

The bank's whole sign-off r96l failed electrical on 14 output ports over the SDC's 80 ps output slew
(worst ``c2_post_out[2]`` at 127.8 ps). The flow's own report of the same database showed them too
(137.4 ps), and its routed repair found 17 slew violations and mended none. Each of these ports was driven by
a small buffer (BUFx2 or BUFx3) 30 to 50 um from its pin, with 30 to 70 um of wire. The clock tree stage
takes a port net's only buffer for the port's own buffer and keeps it from repair, and here that buffer had
been put in by an earlier repair far from the pin.

The stage gives every output port whose slew on the flow's extraction is over 72 ps (90% of the limit) a
port buffer of its own (the level's port buffer, BUFx6f at the bank) next to its pin, behind the old driver.
At the bank that was 46 ports; all were legalized within 8.8 um of their pins and routed with 0 violations.

* r97a, first try: the old driver was moved to the pin and resized instead. Its input then came over the long
  wire from an INVx1, and the output paths lost up to 75 ps (flow setup -19.8 ps, TNS -145.6 ps). Taken back.
* r97a, second try (committed): flow setup -8.8 ps as before the stage (the same internal path), TNS -11.4 ps,
  hold +7.5 ps, no output over 72 ps, 0 router violations. The cluster has no such port, and its final DEF
  came out byte for byte the same as before the stage.
* r97b (``--only slack,electrical,clocks`` on the bank): slack passes 36 of 36; electrical passes every
  item but the pending row of the old slew miss, which then went. The clocks check was stopped to make room
  for the whole run.
* r97c: the bank's whole sign-off on d29eedd, alone on the machine but for layout runs of the top (four
  threads, 66 minutes), with ``--record``. It ended::

      PASS  electrical   13 of 13 items passed, 1344 s
      PASS  slack        36 of 36 items passed, 1348 s
      PASS  ir           2 of 2 items passed, 2412 s
      PASS  clocks       10 of 10 items passed, 3409 s
      PASS  drc          3 of 3 items passed, 3732 s
      PASS  mutants      2 of 2 items passed, 3940 s
      figures: ... power_mw=158.86 period_ns=0.909 setup_slack_ns=0.00493 hold_slack_ns=0.005694 ...
      SIGNOFF PASS message_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  The bank is signed off: setup +4.9 ps, hold +5.7 ps, every output under the slew limit.

The stage was run again with its last script on the bank's and the cluster's routed databases in a scratch
folder: both wrote the same ``9_eco.def`` byte for byte as the signed-off builds.

Useful skew at the top
----------------------

The top's worst paths on the rebuilt bank (r96m flow -64.3 ps, TNS -1.08 ns; sign-off r96o -20.1 ps) are of
two kinds, and both have time to spare on the other side of a register:

* the sequencer's parameter registers for C1 to C3 sit by the clusters at y = 337 um, 600 um of wire from the
  logic that feeds them across C0, with 390 ps or more to spare on their outputs;
* the core reset register and the sequencer's control registers drive C3's inputs from the top's region, with
  200 to 500 ps to spare at their inputs.

Where the top's settings name a target (``eco_skew_target``, 15 ps), the stage walks the paths under it. A
register at a path's end has its whole leaf net moved later by a chain of buffers (BUFx2, the last one as
large as the leaf's own driver), so that the registers of a leaf keep their skew among themselves: the scan
chain's neighbours are mostly on the same leaf, and their hold would else bind. A register at a path's start
takes its clock from the net ahead of its leaf buffer. Each edit is bounded by the slack of the other paths of
every register it moves, setup at SS and hold at FF, in both modes: 30 ps of setup and 15 ps of hold are kept.
A scan input whose hold falls short behind a moved leaf gets hold buffers next to its register (its shift path
has 10 ns). The output slice's registers are the tile's port registers and are never moved.

The tries on the routed top of r96m (scratch build, 4 threads):

* hold room taken at every input and output of a register alone: one register moved; the scan neighbours'
  hold (27 ps) bound every other;
* registers of one leaf moved together, scan inputs counted at functional inputs only and padded: 56 registers
  later, 14 earlier, 34 scan inputs padded; flow setup -64.3 to -21.3 ps, TNS -1.08 ns to -68.6 ps, hold 14.3
  to 12.5 ps, 0 router violations.

r97d, the top rebuilt from its floorplan on the bank of r97a with the committed flow (96a4e09), is another
placement draw: its detailed route read -56.4 ps (TNS -510.2 ps, hold 6.0 ps). The stage moved 50 registers
later and 12 earlier and padded 33 scan inputs: setup -46.3 ps, TNS -177.2 ps, hold 7.0 ps. With a BUFx2 as
the chain's last buffer the hold had fallen to 4.0 ps at a scan input behind a delayed leaf (27.6 ps from that
buffer at FF), which is why the last buffer is now as large as the leaf's driver. The worst path left is a
sequencer register behind a clock gate into another clock gate's enable (``u_sequencer.u_output.state[0]`` to
``clockgate$_467``), which the stage does not move.

More of the same stage, and r97e
--------------------------------

r97e (``--only slack,electrical,clocks`` on r97d) read setup -34.8 ps on 6 endpoints (-51.2 ps in all),
worst a sequencer register into the enable of ``clockgate$_467`` across C0, hold +6.8 ps, 14 slew pins, and
failed clocks on the slice's port skew (115.5 ps early at SS, against 45.45 ps) and its clock slew (85.3 ps at
TT against 60). The stage then learned three more edits:

* a late clock gate gets a chain of its own, and the registers behind it count as its group;
* a register at a late path's start climbs more than one buffer up its tree, while the buffers stand within
  60 um of it, as far as its other paths allow (the least climb that closes the path);
* a functional input that a moved clock leaves short of hold gets hold buffers, where its own setup has room
  for them.

Spans across C0
---------------

The routed top's slew misses were span receivers (r96o: 7 of 8 pins). On r96m's layout ``span_net_5`` has its
buffers at x = 3.3 and 4.2 um and its M7 segment over C0 at x = 30.8 um, so each end takes a 26 um jog on M6
on the span's own wire; ``span_net_161`` jogs 35 um. Global route had moved spans to other free tracks. Each
span net is now held to the distance between its buffers and 4 um (a hook of the layout tool in global and
detailed routing). Spans whose M7 lies more than 2 um from their buffers: 38 on r97d (worst 33.6 um), none on
r97f (worst 1.2 um). The flow's slew violators fell from 12 span receivers and an enable buffer to the enable
buffer alone.

r97f is the top rebuilt with both (2b3123f). Its detailed route read -85.2 ps (TNS -705.6 ps), worse than r97d
on the controls into C3. The stage moved 82 clock pins later and 10 registers up to two buffers earlier, and
padded 33 inputs: setup -15.8 ps, TNS -126.6 ps, hold +12.8 ps, 0 router violations. r97g, its sign-off::

    OPEN  electrical   7 of 13 items passed: 1 pin over; worst test_enable_buffer_184/A 0.336 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed: setup/func/SS -0.00542 ns,
          u_sequencer.u_ldpc.previous_span[3] to u_sequencer.u_ldpc.term_previous[0]; 4 of 21439 endpoints miss
    FAIL  clocks       11 of 16 items passed
          port_skew/func/SS/clk: 0.099207 ns (at most 0.04545), u_bits_slice.data_1[45] at 0.9058, mean 1.005
          slew/func/TT: 85.346 ps (at most 60), u_bits_slice.data_0[36]/CLK; 11 of 8587 pins over

Sign-off setup went from -20.1 ps on 10 endpoints (r96o) to -5.4 ps on 4, hold is +12.7 ps, and 1 slew pin
is left of 8.

The slice's clock
-----------------

The clock tree stage put the slice's 136 registers on their own driver and read them 123 ps after the
registers' mean on estimated wires (``1100.7 ps against 977.5``); routed, the flow reads them 102 ps ahead
of it (996.5 against 1095.2 ps at SS), as sign-off does (99.2 ps). Their early clock made hold repair pad
every m_bits output path with 10 to 15 buffers (the outputs have 0 ps of hold outside), so the output paths
now keep only about 1.6 ps of setup: the stage's bound finds no room to delay them, and it leaves them. The
fix belongs in the clock tree stage, whose estimate of this driver's arrival is 200 ps off; it was not made
in this run record. Three of the slice's six leaves had 100 to 114 ps of clock slew at SS at the slice's registers. The stage
now splits such a leaf in two (r97h), which did not help: sign-off read 90.9 ps at TT where r97g read 85.3.
The leaves' sinks are the slice's clock gates, which stand above the bank at y = 496 to 502 um, while the
registers behind eleven of them stand below it at y = 342 um, so each ICGx1 drives 154 um of wire. A try that
cut a leaf's sinks by position and moved both drivers to their halves' centroids left them where they were, and
was taken back. The gates' placement beside their registers is the fix, and it is open.


The top's whole sign-off
------------------------

r97i ran every check on r97h (b79998b, four threads, 97 minutes, ``--record``), after the cluster's r96i and
the bank's r97c::

    PASS  equiv        6 of 6 items passed, 86 s
    FAIL  crossings    5 of 6 items passed: static/u_bank.scan_out matches no crossing that an earlier entry has not taken
    OPEN  electrical   7 of 13 items passed: 1 pin over; worst test_enable_buffer_184/A 0.336 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed: setup/func/SS -0.00542 ns; 4 of 21439 endpoints miss
    FAIL  clocks       11 of 16 items passed
          port_skew/func/SS/clk: 0.098648 ns (at most 0.04545), u_bits_slice.data_0[30] at 0.9064, mean 1.005
          slew/func/TT: 90.905 ps (at most 60), u_bits_slice.data_0[31]$_DFFE_PP_/CLK; 11 of 8587 pins over
    PASS  lvs          7 of 7 items passed, 1239 s
    OPEN  ir           0 of 2 items passed: drop/VDD 6.1103 % at u_bank, drop/VSS 6.3366 % at u_bank (the tool row)
    PASS  mutants      2 of 2 items passed, 2946 s
    FAIL  drc          3 of 4 items passed, 5472 s: nothing fails under the pending row hasp_fec:drc:*
    FAIL  levels       2 of 3 items passed: nothing fails under the pending row hasp_fec:levels
    SIGNOFF FAIL hasp_fec (not signed off): 21 passed; failed: crossings, drc, clocks, levels;
        open: ir, slack, electrical, goals

The deck ran on 700 windows of the top's merged GDS in 91 minutes and found nothing, so the rows for DRC and
levels went. The crossings entry for the partitions' scan outputs was left over from before the top held them
at 0 in functional mode; with it gone the check passes 5 of 5 (r97j, 9459419). What stands between the top and
sign-off: setup -5.4 ps on 4 endpoints, one enable buffer over the slew limit, the slice's port skew and clock
slew, the IR check's model of a partition (the tool row), and the trellis goal.

Flat timing and skew across the levels
--------------------------------------

r97k: ``make flat-timing flat-skew`` on the whole runs r96i (cluster), r97c (bank) and r97i (top), 572,732 cells,
four sessions of one thread side by side (21 minutes, 8.2 GB each at most)::

    Level          Instance           Flat (ps) Violating   TNS (ps)    Own (ps)  Flat - own
    hasp_fec       (own logic)             -5.4         4      -14.9        -5.4        -0.0
    message_bank   u_bank                 +16.2         0       +0.0        +4.9       +11.3
    lane_cluster   u_cluster_0            +15.7         0       +0.0       +15.7        +0.0
    lane_cluster   u_cluster_3             -6.9         2      -10.7       +15.7       -22.6
    func_setup   FAIL worst setup slack -6.9 ps
    func_hold    PASS
    shift_setup  PASS
    shift_hold   PASS
    func_setup   FAIL 2541 register paths across levels have more than 30 ps of skew, worst +194.3 ps
    func_hold    FAIL 865 register paths across levels have more than 30 ps of skew, worst -105.7 ps

Flat setup misses by 6.9 ps into C3 (``ctrl_param_select[1]`` to ``param_select_q[1]``) and by 3.9 ps on the
core reset into C3, where the top's own run read the partition's pin at -5.4 ps at worst; hold passes in both
modes (r90r: setup -238.1 ps on 123 endpoints). The skew across levels is far over the specification's 30 ps:
the partitions are clocked 50 ps after the top's registers by design (the clusters' lag), and the ECO stage's
useful skew moves the top's control registers into the clusters up to two buffers earlier, which is where the
worst figures lie (``ctrl_mode`` into C0 +194.3 ps, into C1 +176.5 ps). The skew budget and useful skew at the
partitions' edges are at odds, and this run record does not settle it.

Rebuilt from a clean clone
--------------------------

``make ci-flow`` in a clean clone of f0926ed, with a build folder of its own (31 minutes, exit 0), rebuilt all three levels from the
RTL; the final DEFs of the cluster, the bank and the top came out byte for byte the same as those of r96i,
r97c and r97h, which the whole runs judged. The top's flow report read setup -15.8 ps, TNS -126.2 ps and hold
+12.2 ps, as r97h did.
Its gates passed: the floorplan and scan checks and early sign-off at every level, the slack gate (the bank's
-8.8 ps and the top's -15.8 ps listed), 0 router violations at every level, equivalence proved at every level,
and the scan shift through all 32 chains of the routed netlists.
