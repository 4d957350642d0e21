Trellis throughput and the revised sequencing
=============================================

The workload's trellis figure was 3.200 against the goal of 3.6 (r90l). We ran the testbench's workload run
again on the frozen RTL in the simulator with a probe of the sequencer, the clusters and the check store (not
committed), and built a timing model of the phase into the reference model to find where the cycles go and what
the revised sequencing gains.

Measurement
-----------

The rerun gave the same window as r90l, 8,959.3 clk cycles (``FIGURE state_steps_per_lane_cycle 3.2003``), and
these events, in cycles from the first turbo block's TLAST beat:

==================================================  ========
Event                                               Cycle
==================================================  ========
first step command of block 0                       34
each half-iteration, first to last step command     321
last step command to the next half's first          117
last step to the cluster's last backward step       71
last step to the last check store write             85
last step to the cluster idle                       104
block 0 decoded, ring words freed                   3,537, 3,539
block 1 loaded (268 beats), first step command      3,817, 3,834
block 1 decoded, unload done                        7,337, 7,536
first Viterbi run, last run's last word read        7,538, 8,631
last status beat                                    8,960
==================================================  ========

Of the 1,792 cycles over the peak (1,787 in the model, which splits them), 818 go to the turnarounds between half-iterations (54 each), 296 to the
change between the turbo blocks, where the second waits for its last 68 words, 242 to the change to Viterbi,
which waits for the turbo unload, 329 to the last run's traceback and sends, 68 to Viterbi runs that wait for a
survivor macro, and 34 to the first dispatch. The specification's earlier estimate took 20 cycles for a
turnaround.

Model
-----

r105a is ``python3 -m model figures`` on 064edee. With the interface's rules the model gives 8,955 cycles
(3.202), 4 cycles under the measured window. With the revised sequencing it gives 7,921 (3.620):

================================================  =======  ======
Rules                                             Window   Figure
================================================  =======  ======
interface rules (as the RTL)                      8,955    3.202
+ fixed half-iteration turnaround                 8,433    3.400
+ tail word late, next block beside the unload    8,138    3.523
+ first Viterbi run beside the turbo unload       7,942    3.610
+ survivor macro reused after its traceback       7,933    3.614
+ QPP set-up at commit                            7,921    3.620
================================================  =======  ======

The turnaround of the revision needs the cluster to take the next half's input 19 cycles after its last
backward step. With the turnaround that the clusters allow today (about 102 cycles) the model gives 3.50. The
LDPC rules are unchanged, and the model's ``workload_ldpc`` figure stays 0.924 (port window). ``python3 -m model
generate`` rewrote every committed case byte for byte, and the model's self-test passes (43 checks).

Not run
-------

No RTL was changed, so the figure of 3.620 rests on the model alone. Its latencies inside the units are those
of the frozen RTL, and the cluster's turnaround of 19 cycles and the bank's command 5 are requirements on RTL
that does not exist yet. The margin is 43 cycles of the 7,964 that the goal allows.
