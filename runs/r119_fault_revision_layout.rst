Second RTL revision laid out at every level
===========================================

The mends of the five decoding faults (run records r113 and r114), their tests (r115, r118), the shift mode's
timing of the test controls (r116) and the ECO stage's SLVT swaps (r117) were merged and laid out once at all
five levels, in an empty build folder on 15 cores with `make flow-build`: the partitions side by side, then the
top beside revision B's bank, then revision B's top. The bank's RTL did not change, and its layout differs from
r112 only from the clock tree stage on (the shift constraints) and in the ECO stage.

Flow
----

Final timing on extracted wires, worst of both modes; shift mode in brackets:

================  ==========  =============================  ==========================  ==========  ==========
Level             Placed      Final setup SS / hold FF (ps)  Global route, total cong.   Router DRC  Utiliz.
================  ==========  =============================  ==========================  ==========  ==========
lane_cluster      +34.7       +8.0 / +7.5 (+3466.7 / +7.5)   1,279                       0           61.0%
message_bank      +63.3       +10.5 / +5.5 (+3462.8 / +5.5)  6,710                       0           51.6%
hasp_fec          -191.8      +28.3 / +15.0 (+365.6 / +15.0) 0                           0           21.3%
message_bank_b    not read    -76.9 / -21.8                  not read                    0           58.2%
hasp_fec_b        not read    -63.8 / -0.7 (+309.3 / -0.7)   not read                    0           21.0%
================  ==========  =============================  ==========================  ==========  ==========

Against r112 the top gained 137.6 ps of setup and 53.8 ps of hold. The path that failed there (the Viterbi
sequencer's state into the broadcast parameter registers) reads -75.2 ps on the same RTL with the old shift
constraints (r119a, a first build of the top before the constraints were merged) and now meets: the shift
constraints changed the clock tree stage's repair and so the draw. The top's margins are therefore those of one
draw, as before. The first build's worst path ran from C2's `stat_decisions` through eleven repair buffers and a
span across C0 into `u_sequencer.decisions_q[2]`, a register that faces a partition and may not move its clock
beyond the skew budget across levels.

The ECO stage swapped 151 cells to SLVT in the cluster and 764 in the bank. In revision B's bank it swapped 3,916
cells over four rounds and setup stayed at -74 ps on its own extraction: the worst path there is the forward
rotator into the posterior output registers, through the narrower bands of run record r103, and no threshold
closes it. Revision B's top misses setup on the input FIFO's core reset register into C3's `rst_n` across C0,
where C3's view asks 161.6 ps of setup, and hold by 0.7 ps at FF from `ctrl_post_side_1` into the bank.

Other checks on these layouts, all passing:

* equivalence of the routed netlist with the RTL at all five levels;
* the scan shift through every chain of the routed netlists (6, 6 and 32 chains in A; 6 and 32 in B);
* the floorplan and scan checks at placement, the pin comparison (268 pins, 67 notch pins moved in order) and
  the four-state run;
* the slack gate and the router gate of CI.

Sign-off
--------

Whole runs of the sign-off command on revision A's layouts, one level at a time, with `--record` for the bank and
the top, whose recorded figures the revision moved:

* lane_cluster: SIGNOFF FAIL on record alone, 28 checks passed (setup +4.8 ps, hold +9.7 ps; mutants 26 of 30 and
  16 of 20). The recorded figures were from before the trellis revision and the shift constraints::

      fail bench_state_steps_per_lane_cycle: 3.6203, recorded as 3.2001 (within 0.064)
      fail exceptions: 3, recorded as 5 (within 0.02)
      fail timed_endpoints: 1.0549e+05, recorded as 84606 (within 1.69e+03)

  A run of bench, constrained and exceptions with `--record` renewed them (all three pass).
* message_bank: SIGNOFF FAIL on rtl alone, 27 checks passed (setup +10.4 ps, hold +7.4 ps; mutants 27 of 30 and
  18 of 20). The kernel stopped both RTL readers for lack of memory while the cluster's renewal run, revision B's
  detailed route and a partial bank run shared the machine (``yosys exited with -9``; the kernel log shows the
  out-of-memory kills). A run of the rtl check alone
  was started later and stopped when it and the top's whole run left 6 GB of memory, to keep the top's run; it
  has not been run again.
* hasp_fec: the run failed crossings and slack. Slack had nothing left under the pending row of the earlier setup
  miss (setup +28.3 ps, hold +16.5 ps, both modes met), and the shift mode's crossings had no entries now that it
  holds neither test control::

      fail unlisted/shift: 313 crossings with no [[crossing]] entry: link_rst_n (asynchronous) to
      u_fifo.u_link_reset_core_sync.first_stage (clk), test_mode (asynchronous) to u_fifo.write_pointer[7] ...
      fail reset/rst_n: rst_n reaches u_bank.rst_n, which is no flip-flop ...

  The row went and the configuration got shift-mode entries and one for the reset bypass in functional mode;
  `--only crossings` then passed 12 of 12 and `--only slack` 36 of 36. Clocks, LVS, the RTL comparison,
  coverage, gatesim, routing and electrical passed, and IR is open as a fault of the command (pending row). DRC (700 windows)
  and the goals passed; levels failed on the partitions' verdicts above, and the mutant draw is open at 24 of 30
  with the same survivors as r106n. The run took 100 minutes on four threads.

Flat timing across revision A's levels, on the whole runs' parasitics (`make flat-timing -j 4`, about 16
minutes): setup +21.0 ps (C2's parameter register from `u_sequencer.ctrl_param_data[65]`) and hold +7.4 ps in
functional mode, +365.6 ps and +7.4 ps in shift mode, 0 violating endpoints; all four sessions PASS. Skew across
levels fails: 209 register paths over 30 ps at SS (worst +62.3 ps) and 1,548 at FF (worst +76.4 ps), against
759 and 95 in r101e. A first session, run before the top's whole run had written its report, failed on that
missing report as it should, with the same figures.

Not run
-------

Whole sign-off of revision B's bank and top, the IR stand-in, the scan reset pulses and `make release` were not
run on these layouts. The bank's rtl check was not run again after the kernel stopped it. The top's
placed setup (-191.8 ps) stays open against the placed stage's goal.
