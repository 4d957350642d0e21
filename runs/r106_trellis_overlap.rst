Trellis sequencing in the RTL
=============================

The RTL of the frozen revision gave 3.200 state steps a lane a cycle in the workload run (r90l), against the
goal of 3.6. The revised sequencing of *Hasp-FEC specification*, "Revised trellis sequencing", was put into the
sequencer, the cluster's turbo control and the bank, together with the test-mode bypass of the reset
synchronizers. The workload run now gives 3.620 (r106o, on commit a8368c3), and every run of the bench passes.

Changes
-------

* Sequencer. The next half-iteration starts at the first even edge m + 20 cycles after the last step command,
  with m = min(max(L, 14), 64), instead of after eight idle cycles of every cluster and the bank. The tail word
  goes two cycles before the half's first step, or inside the half on an even edge with no step command in it or
  the cycle before. A turbo block is pushed to the sequencer once its first L input words are written, and
  starts beside the unload of the block before it when both have the same W. It holds the last step of each
  sub-block until the unload has read its rows, shares cycles with the unload as check command 5, and waits
  with its tail word for its TLAST check. A block dropped at that check is abandoned and its words are freed
  one turnaround later. The sequencer follows the cluster's backward timetable to keep the unload reads off
  result write edges. A Viterbi group after a turbo block starts once the last turbo result is written, and
  the QPP constants are divided when the settings arrive.
* Lane cluster. A step opens a half-iteration, which ends at its last backward step. The final beta and the
  window end alpha are saved while the next half runs, the window start alpha is fetched during the last
  backward pass, and neither happens in a block's last half. A tail beta that comes after the last pass's fill
  replaces window 7 of its initial metrics. A write of register 2 or a change of mode closes a half still open.
* Message bank. Check command 5, unload reads in any mode, and no check store read for a step with zero a priori
  values.
* Top. In test mode each reset synchronizer, the core handshake, the FIFO flush and the pointer copies follow
  the reset pin of their own domain.

The first build of the fixed turnaround (r106a, commit f761a17) gave 3.485. Its second turbo block still
started at its TLAST beat, about 280 cycles after the first was decoded, because its last 68 words load only
once the first block frees its ring words. The early push recovered those cycles.

Workload figures
----------------

==================================  =========  =======  =======
Figure (``+test=workload +seed=1``) r90l       r106a    r106o
==================================  =========  =======  =======
``state_steps_per_lane_cycle``      3.2001     3.4848   3.6203
``check_updates_per_lane_cycle``    0.9070     0.9070   0.9070
workload end (ns)                   39,935.6   39,270.2 38,990
==================================  =========  =======  =======

Seeds 2 to 4 of the workload run gave 3.6147 to 3.6154 on commit d00d416, before the QPP change.

Findings of the bench and of the review
---------------------------------------

* The fixed turnaround of ls + 20 cycles was short for a half of fewer than 14 steps (K = 40 decoded wrongly),
  because its backward pass waits for the fill of its initial metrics. It counts such a half as 14 steps, and
  the specification and the interface say so.
* A block's steps after a hold lost their phase, and the last step of a first half was taken on an odd edge
  (the bank's read phase fault at K = 512). Steps now keep the parity of their timetable.
* The kernel dropped the odd steps of an overlapped half, because its posterior command path passed only check
  command 3. It passes command 5 too.
* The row hold counted only an unload in progress, so a block overwrote the rows of a decoded block whose
  unload had not started (K = 512, two iterations). It now counts every decoded block that waits.
* Reusing a survivor macro after the traceback alone lost a Viterbi run when the sends stalled
  (``viterbi_cases`` and ``trellis_survivor``). The rule was left as it was, and the specification says why.

Synthesis
---------

Each level was synthesized on the RTL of commit a8368c3 (r106t) against the reference build of the frozen RTL.
The top synthesized to the same count and slack on 7eed081, which only narrows two registers:

==============  ==============  ==============  ==========================  ==========================
Level           Cells, r106t    Cells, frozen   Worst slack, r106t (ps)     Worst slack, frozen (ps)
==============  ==============  ==============  ==========================  ==========================
hasp_fec        31,142          30,419          +1.3                        +2.9
lane_cluster    81,992          81,906          +2.3                        +2.5
message_bank    62,339          62,166          -1.2                        +0.4
==============  ==============  ==============  ==========================  ==========================

The top's worst path runs inside the Viterbi unit, which the change does not touch. The bank's is the packer's
``m_bits_tvalid`` register to its port, also untouched, which the estimate now starts from an ideal clock
(0 ps against 24.8 ps) and needs at 97.7 ps against 124.0 ps. The frozen build reads +5.3 ps on that path.

Checks
------

=========  ==============================================  =================================================
Run        Check                                           Result
=========  ==============================================  =================================================
r106o      top, design and bench                           PASS, 16 of 16; 3.6203 and 0.907
r106w      top, design and bench on 7eed081                PASS, 16 of 16; 3.6203 and 0.907
r106p      lane cluster, design and bench                  PASS, 15 of 15
r106q      message bank, design and bench                  PASS, 15 of 15
r106r      four-state run, functional and test mode        FOURSTATE PASS and BENCH PASS in both
r106s      design descriptions                             unchanged
r106v      unit testbenches (sequencer, top, cluster,       every bench passes, the input FIFO's after its
           bank) on 911279a                                 test_mode was tied low (it failed at seeds 1 and
                                                            2 with the input open)
=========  ==============================================  =================================================

Runs r106a to r106m were made on earlier commits of the change and are kept in the table of runs.

The trellis monitor (r106u, ``make trellis-monitor`` on a8368c3) passes ``trellis_survivor`` and
``trellis_groups`` and fails the other eight cases, all of which pass the bench at the ports:

* ``stat_check_idle`` is low at edge e' + 2 of every half-iteration (109 samples)::

      TRELLIS: half-iteration 3: at edge e' + 2 stat_check_idle is 0 and stat_trellis_idle 1111

  The bank writes a result 15 cycles after its backward step, not 14, so the last result of a half is written
  at e' + 1 and the status register takes the empty queue at e' + 2. The interface now says so (b2dfb35). The
  monitor still holds the earlier edges.
* A half-iteration at K = 40 (L = 5) starts 34 cycles after the last step of the one before, not 26. The
  specification counts a half of fewer than 14 steps as 14 (f761a17), and the monitor holds the earlier count.
* In ``trellis_drop_modes`` and ``trellis_reset_core`` no result was written while an unload was outstanding.
  The unload of the block before ended before the new block's first backward pass, so the case did not reach
  the overlap that the monitor expects there.

Mutants
-------

The top's draw on a8368c3 (r106n, one thread, 50 minutes) fails its first bar and passes the second::

    FAIL  mutants      1 of 2 items passed, 3012 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

16 of the 20 in control logic were caught (survivors 90, 95, 106 and 107). The draw follows the changed text,
so it differs from that of the frozen RTL (26 of 30 in r98v). The six survivors of the first bar:

=========  =====================================================  ==================================================
Survivor   Mutant                                                 Note
=========  =====================================================  ==================================================
4          ``viterbi_traceback``: ``trace_slot`` stuck at 0 in    unchanged logic
           the read enable of survivor macro 0
9          ``seq_turbo``: ``abandon_pending`` set when a block    new logic. The flag is cleared at the next
           dropped before its dispatch is taken                   dispatch and acts only outside S_IDLE, so we
                                                                  found no input that shows it
14         ``turbo_candidates``: a constant bit of a difference   unchanged logic
18         ``input_fifo``: ``~test_mode`` inverted in the reset   new logic. In functional mode the link side's
           of the link side's read pointer copy                   copy then clears with ``link_rst_n`` and is
                                                                  sampled again before tready rises
22         ``settings_bank``: lost reset of ``square_q``          unchanged logic
29         ``seq_column_table``: a bit of the LDPC table          unchanged logic
=========  =====================================================  ==================================================

These stand as misses for better tests of the bench. No test was written for them here.

Not run or open
---------------

* The top's mutant bar of 26 of 30 is missed (24 of 30, above).
* Survivor macro reuse after the traceback is not in the RTL (see above), and the model's window keeps it.
* The constraints of the shift mode still time ``rst_n`` and ``link_rst_n`` with an unclocked maximum delay.
  Through the test-mode choice both now reach data inputs of flops in their own domain.
* The crossings check could not run on the top in this build, for want of the partitions' Liberty views.
* No equivalence proof was run on the changed levels, and no level was placed or implemented again.
