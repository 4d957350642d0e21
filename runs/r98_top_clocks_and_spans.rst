The top's clocks, slews and last setup miss
===========================================

The top's whole run r97i (b79998b) failed clocks on the output slice and left setup (-5.4 ps) and one slew pin
open. This record follows each cause to its fix in the flow. All runs but r98a, r98n and r98o were made in a
scratch build with eight threads; the top alone takes about five minutes from floorplan to the ECO stage.

Where the slice stood
---------------------

Global placement left 37 of the slice's 136 registers over the bank (y = 415 um in r97h's
``4_global_place.def``), with the logic around them: the guide that keeps the top's cells above C0 (a partial
blockage at 5% density) also covered the strip between the bank and the notch floor, where the slice belongs,
and the strip held 72 um2 of its 93 um2. Legalization took 11 of them to the channel below the bank, 154 um
from the rest, which is why their leaf drove 154 um of clock wire (90.9 ps of clock slew at TT in r97i).

* r98b, the strip left out of the guide: other logic filled it (2,687 cells, 479 um2) and the detailed
  placement read -880 ps against -172 ps; 388 nets crossed C0 against 352. Stopped at the ECO stage.
* r98d, the slice fenced into the strip for global placement alone: its registers and the logic found
  through nets of at most 16 pins, up to four gates from a register (527 cells), in an exclusive region over
  the strip, the rest of the top in the L without it. All 136 registers stand between x = 169 and 317 um at
  y = 496 to 504 um. Committed as 0b73c4c.

The slice's clock on estimated wires
------------------------------------

The clock tree stage read the slice 123 ps late on estimated wires in r97h and it came 99 ps early once
routed. Printing the registers' mean and the slice's arrival after each step of the stage (r97h's placement)
showed two errors:

* the partitions' clock feeds, which tap the tree's upper nets, moved the registers' mean from 977.5 to
  1063.4 ps after it had been measured;
* the slice's driver and leaf buffers were timed at their groups' centres, over the bank, and legalization
  then moved them up to 150 um: the slice went from 1100.7 to 952.0 ps.

The stage now measures the mean again before the slice, legalizes the slice's cells before timing them, and
groups the sinks by place (at most 24 within 40 um). r98d came out 3 ps from the mean at SS but 58 ps early at
FF: most registers take their clock over a span across C0, whose wire delay changes less between the corners
than a cell's, while the slice's own delay was RVT buffers. The slice's driver, leaves and delay buffers are
now SLVT (FF/SS delay ratio about 0.6, against about 0.5 for RVT and 0.63 for the registers' mean), and each
candidate feed with each count of delay buffers is judged by the larger of its errors at SS and FF (r98e:
+26.3 and -16.2 ps after routing).

Spans on kept tracks
--------------------

The test enable's span across C0 read 336 ps at its receiver in r97i, where the scan enable's read 280 ps with
the same cells: sign-off's extraction puts a span's coupling at its far end, and the test enable's span had
signal spans on both neighbouring tracks (7.8 fF each) where the scan enable's had one. In r98e a clock net
across C0 went round a loop in the strip beside C0 (340 ps at its receiver). The clock tree stage now keeps
eight of the 476 free M7 tracks over C0, each with the free tracks beside it blocked, so that its nearest
neighbours stand beyond the extraction rules' coupling tables. The three clock nets across C0 are placed on
them, both cells in the global router's column of the track, before any clock arrival is measured, and the
enable trees' spans are placed on them through a hook of the common clock tree script, with a BUFx8 receiver
at the far edge (r98g).

In r98g global route still took the enable spans 15 and 31 um aside, and their receivers read 353 and 430 ps.
The route hooks now hold the clock nets and enable spans across C0 to their cells' distance, as they hold the
signal spans (7c02ea5); from r98i on they run straight.

r98g was also the first draw with the clock spans on kept tracks, and its detailed route read +1.0 ps of
setup (TNS 0), against -85.2 ps for r97f's and -94.3 ps for r98c's: the clock spans had run with loops and
aside before.

The slice after routing
-----------------------

r98g's slice came 56 ps late at SS and 3 ps early at FF after routing: the estimates put the clock spans on M5
while they run straight on M7, so the registers' mean came 36 ps earlier once routed. The ECO stage now sets the
slice's delay again on extracted wires: it takes buffers out of the clock tree stage's chain or adds more,
whichever leaves the smaller of the larger errors at SS and FF, bounded by the setup and hold on both sides of
the slice. Two faults of the first version were found and mended on the way:

* the group's own registers were compared under their timer names with the layout's escaped names, so the
  slice's own scan paths counted as the paths around it (19.5 ps of hold at a slice register's scan input);
* the inputs into the slice had 10.8 ps of setup left, because hold repair had put eight buffers on
  ``m_bits_tready``: the flow reads the port budgets against one register at every corner, which stood 46 ps
  before the mean at FF, while sign-off takes the mean at each corner. Hold buffers on such a short input are
  now given up where the earlier clock raises the hold through them by as much as they take (r98h: two).

Where the bank's ``m_bits_tready`` input or another functional input after the slice has setup to spare
(120 ps), it gets hold buffers next to its pin instead of bounding the move.

Sign-off on r98i, and the last two edits
----------------------------------------

r98j (``--only slack,electrical,clocks`` on r98i)::

    OPEN  electrical   11 of 13 items passed: 1 pin over; worst scan_enable_buffer_90/A 0.3276 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed: setup/func/SS -0.001904 ns,
          u_bank/load_credit[2] to load_credit[2]$_DFF_P_/D; 1 of 21439 endpoints miss
    FAIL  clocks       16 of 18 items passed (the two pending rows of the slice are now stale)

The slew pin is an upper level of the scan enable's tree that spans the bank from below to the strip above it
(a BUFx12f driving 310 um of wire; 327.6 ps on sign-off's parasitics, 310.7 ps with a BUFx24 driver, measured
in a timer session of our own on r98j's SPEF). The ECO stage now gives such a tree buffer's driver a BUFx24
where the flow reads over 300 ps at its input. The setup miss is the bank's credit output into the register
beside it, whose leaf could not go later because another register on it had 5.2 ps of setup after it; a late
register whose leaf cannot move now takes a chain of its own, and an end register that cannot go late enough
has its start tried (r98f).

r98k, the same database through the ECO stage: the flow reads setup +11.3 ps (TNS 0) and hold +14.2 ps, with 0
router violations. r98l (``--only slack,electrical,clocks``)::

    slack        36 of 37 items passed (the pending setup row is stale)
    electrical   13 of 14 items passed (the pending slew row is stale)
    clocks       16 of 18 items passed (the two pending rows are stale)
      port_skew/func/SS/clk: 0.040453 ns (at most 0.04545), u_bits_slice.data_0[8] at 0.8568, mean 0.8163
      port_skew/func/FF/clk: 0.012114 ns; TT 0.0014706 ns
      slew/func/TT: 27.271 ps (at most 60)
    figures: setup_slack_ns=0.008641 hold_slack_ns=0.012654

Every item passes; the four stale rows went (7102540). The slice's SS margin is 5 ps: the flow's mean at SS
reads 30 ps later than sign-off's, and the ECO stage's bound on the slice's hold after it (the m_bits outputs,
37.6 ps at FF in the flow) allowed one buffer out of the chain, not two.

The committed flow rebuilt the top in the main build (r98m, 4 minutes 53 seconds) to a ``final.def`` byte for
byte that of r98k. The partitions, rebuilt from their clock tree stage with the changed common scripts (the
clock tree script's hook, the ECO stage and the route hooks), came out with the same ``9_eco.def``,
``final.def``, LEF and Liberty views byte for byte, and the bank's GDS the same by KLayout's layout comparison:
every change acts only at the top.

Flat timing, and the slice's inputs
-----------------------------------

r98o ran ``make flat-timing flat-skew`` on r98l's folder with the partitions' whole runs (r96i, r97c). Hold met
in both modes; setup missed on three endpoints, all ``m_bits_tready`` into the slice (worst -35.3 ps into
``u_bits_slice.out_valid``), which the flow read at +68.2 ps: flat timing reads the ports against the whole
tile's mean, which the clusters' 50 ps lag puts later than the top's own. That path ran through six hold buffers
that the flow's hold repair had put there against its one register at FF. The ECO stage now also keeps 130 ps
of setup on inputs from the ports into the slice where the hold through their buffers allows.

* r98q counted the hold of a path from a port against the registers' mean at its corner, as sign-off was
  thought to: four hold buffers went, the flow read -22.5 ps of hold at SS, and sign-off (r98r) read -15.1 ps at
  ``u_bits_slice.count[1]``: its register at SS stands 7.4 ps from the flow's, not at the mean. Taken back.
* r98s counts the flow's own hold: two buffers went (``hold7992``, ``hold7987``), and the flow reads setup
  +11.3 ps and hold +1.9 ps, with 0 router violations. Sign-off (r98t, ``--only slack,electrical,clocks``)
  passes every item: setup +8.6 ps, hold +8.8 ps, port skew 40.5 ps at SS, 12.1 ps at FF.
* r98w, flat timing on r98t's folder: setup -10.1 ps on one endpoint (``m_bits_tready`` into
  ``u_bits_slice.out_valid``; -35.3 ps in r98o), hold met in both modes. The flow's hold through the
  remaining four buffers bounds it. The skew between port registers across levels is as before: 2,904 register
  paths over 30 ps, worst +197.1 ps (the clusters' 50 ps lag and the ECO stage's useful skew).

The committed flow rebuilt the top in the main build as r98u, with a ``final.def`` byte for byte r98s's. The
scan shift through all 32 chains and equivalence with the RTL passed on r98m's routed netlists (r98p) and
again on r98u's (r98x). ``make ci-flow`` in a clean clone of afde45e, with a build folder of its own (r98y, 23
minutes, exit 0), rebuilt all three levels to final DEFs byte for byte those of r96i, r97c and r98u, and passed
its gates: the floorplan and scan checks, early sign-off, the slack and router gates, equivalence at every level
and the scan shift through all 32 chains.

The top's whole sign-off
------------------------

r98v ran every check on r98u (1c09bdc, four threads, 99 minutes, ``--record``), alone on the machine. A first
attempt (r98n, on r98m) was stopped by the kernel's out-of-memory killer while flat timing ran beside it. It
ended::

    PASS  equiv        6 of 6 items passed, 591 s
    PASS  electrical   13 of 13 items passed, 630 s
    PASS  slack        36 of 36 items passed, 632 s
    PASS  clocks       16 of 16 items passed, 1063 s
    OPEN  ir           0 of 2 items passed, 1377 s
          fail drop/VDD: 6.1104 % (at most 1.7), 42.8 mV at u_bank [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 1440 s
    PASS  gatesim      24 of 24 items passed, 1944 s
    PASS  mutants      2 of 2 items passed, 3142 s
    PASS  drc          3 of 3 items passed, 5566 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        1 of 2 items passed: bench_state_steps_per_lane_cycle 3.2001 (at least 3.6)
    figures: ... power_mw=436.96 period_ns=0.909 setup_slack_ns=0.008641 hold_slack_ns=0.008791 ...
    SIGNOFF OPEN hasp_fec (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

No check fails. The top is open on the IR row, a fault of the command, and on the trellis goal.

The IR tool row, tried again
----------------------------

r98a ran the IR check alone with sign-off 1.6d on r97h: 6.110% (VDD) and 6.337% (VSS) at u_bank's node, the
same one-node model of a partition as before. The row stays as a fault of the command; ``make ir-spread``
stands in.
