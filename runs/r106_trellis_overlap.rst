Trellis sequencing in the RTL, first pass
=========================================

The RTL of the frozen revision gave 3.200 state steps a lane a cycle in the workload run (r90l), against the
goal of 3.6. The revised sequencing of *Hasp-FEC specification*, "Revised trellis sequencing", was put into the
sequencer, the cluster's turbo control and the bank, together with the test-mode bypass of the reset
synchronizers. Run r106a is the top's bench check on the RTL of commit f761a17. The input FIFO took one more change after it (r106e), which the reset runs pass in the simulator.

Changes
-------

* Sequencer (``seq_turbo``, ``kernel_sequencer``). The next half-iteration starts at the first even edge
  m + 20 cycles after the last step command, with m = min(max(L, 14), 64), instead of after eight idle cycles of
  every cluster and the bank. The tail word goes two cycles before the half's first step, or inside the half on
  an even edge with no step command in it or the cycle before. A turbo block with the W of a decoded block that
  waits for its unload starts beside the unload, holds the last step of each sub-block until the unload has read
  its rows, and shares its cycles with the unload as check command 5. The sequencer follows the cluster's
  backward timetable to keep the unload reads off result write edges. A Viterbi group after a turbo block
  starts once the last turbo result is written.
* Lane cluster (``turbo_control``). A step opens a half-iteration, which ends at its last backward step. The
  final beta and the window end alpha are saved while the next half runs, the window start alpha is fetched
  during the last backward pass, and neither happens in a block's last half. A tail beta that comes after the
  last pass's fill replaces window 7 of its initial metrics.
* Message bank. Check command 5, unload reads in any mode, and no check store read for a step with zero a priori
  values.
* Top. In test mode each reset synchronizer, the core handshake and the FIFO flush follow their pins.

Workload figures
----------------

==================================  =========  =======
Figure (``+test=workload``)         r90l       r106a
==================================  =========  =======
``state_steps_per_lane_cycle``      3.2001     3.4848
``check_updates_per_lane_cycle``    0.9070     0.9070
workload end (ns)                   39,935.6   39,270.2
==================================  =========  =======

The bench check of r106a passes 15 of its 16 runs. The workload run fails on its own goal check::

    fail run/test=workload,seed=1: BENCH FAIL: state_steps_per_lane_cycle 3.4848 is below the specification's 3.6

The second turbo block of the workload does not start beside the first one's unload. Its last 68 words load only
after the first block frees its ring words, so its TLAST beat, at which the configuration decoder pushes it to
the sequencer, comes about 280 cycles after the first block is decoded. The early start that the specification
gives (the block reported once its first L input words are loaded, the tail word waiting for the load, and a
block dropped at its TLAST abandoned) is not in this RTL. The model puts that change at about 295 cycles of
the window. Survivor macro reuse after the traceback and the QPP set-up at commit are not in it either.

Synthesis
---------

Each level was synthesized on the RTL of commit 179a713 (the bank on 26d9289, unchanged since), against the
reference build of the frozen RTL:

==============  ==============  ==============  ==========================  ==========================
Level           Cells, r106     Cells, frozen   Worst slack, r106 (ps)      Worst slack, frozen (ps)
==============  ==============  ==============  ==========================  ==========================
hasp_fec        30,917          30,419          +6.3                        +2.9
lane_cluster    82,029          81,906          +2.6                        +2.5
message_bank    62,339          62,166          -1.2                        +0.4
==============  ==============  ==============  ==========================  ==========================

The bank's worst path is the packer's ``m_bits_tvalid`` register to its port (needed at 97.7 ps), which the
change does not touch. The frozen build reads +5.3 ps on the same path.

Not run or open
---------------

* The mutants of the top were not run, because the bench check does not pass.
* The early start of a turbo block before its TLAST beat, survivor reuse after the traceback and the QPP set-up
  at commit, so the trellis goal stays open.
* ``stat_check_idle`` is low at the first check read of a half (e' + 2). The last result is written at edge
  e + m + 21 in the simulator, one edge later than the interface's table.
* The four-state run passes with the functional resets (r106d). Its test-mode variant fails: after the short
  pulse of both reset pins ``s_llr_tready`` is unknown at 3 ``clk`` edges (12 before the link side ignored the
  handshake's request in test mode, r106e). Its full-rate check, the FIFO's fill level, depends on the read
  pointer that reaches the link side through its synchronizer.
* The partitions' function checks (r106b, r106c) fail only on the workload's trellis goal, like the top's.
* The monitor of the trellis cases was not run on this RTL.
* Neither partition was implemented again, and no level was placed.
