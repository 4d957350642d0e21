Hasp-FEC design review
======================

The plan was reviewed twice before design work, from the requirements and the plan alone, and a later change of
the architecture was reviewed the same way. Each row below is one failing case that a review showed, the fix, and
the testbench run or flow run that covers it. Runs named ``+test=...`` are those of the top-level testbench. Where the
covering check does not exist yet, the row says so. The rules themselves are in *Hasp-FEC specification* and
*Hasp-FEC interface*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the two codewords interleaved word by word, a row took 2(d - 1) cycles to enter the lanes. At d = 6
       the loop took 20 cycles against 18, at d = 19 it took 46 against 31.
     - serious
     - Two posterior groups with their own addresses, a home group per column, one read returning two columns of
       one codeword, codewords alternating row by row. Every column is written D + 9 cycles after its read.
     - ``+test=ldpc`` and ``+test=workload``, bit-exact, with the bank's assertion that every posterior is
       written back at most d + 12 cycles after its read, active in every run.
   * - 2
     - Cyclic rotators cannot carry the QPP interleaver: K = 512 in 8 windows needs the window order reversed at
       step 0, and K = 6144 needs w to 71w + q.
     - serious
     - W parallel windows, and a gather and a scatter network in the bank, set per step from the QPP formula.
     - ``+test=turbo`` (K = 512) and ``+test=workload`` (K = 6144), bit-exact; the network's unit bench.
   * - 3
     - Base graph 1 has 316 edges against 256 schedule entries, and its records for two slots need 292 bytes a
       lane against 256.
     - serious
     - Four edges an entry, 512 edges a settings bank. A code whose records do not fit twice runs as one slot.
     - ``+test=workload`` (base graph 1), ``+test=ldpc`` (base graph 1 asked for two slots runs as one, status bit
       31 low).
   * - 4
     - An LTE turbo block at K = 6144 (18,444 LLRs) did not fit the posterior half meant for it, and the
       extrinsic values had no store.
     - serious
     - The posterior is a ring allocated by block size (290 words at K = 6144). Extrinsic values live in the
       check store.
     - ``+test=workload``, two K = 6144 blocks back to back with the second loading while the first decodes.
   * - 5
     - A settings packet for code Y behind block N rewrote the schedule that N was still reading.
     - serious
     - Two settings banks with their schedule halves, a bank index carried by every block.
     - ``+test=ldpc`` (base graph 2 settings sent while an ``ldpc_r12`` block is in flight, both decoded),
       ``+test=workload`` (settings change in mid-phase).
   * - 6
     - Framing by the header's length alone: after a wrong length or a reset in mid-packet, LLR beats were parsed
       as headers and could reach the schedule.
     - serious
     - Framing on TLAST. A wrong length or unknown type drops the packet with a status beat, and settings commit
       only at a correct TLAST.
     - ``+test=packets`` (truncated, too long, unknown types, each followed by a good block), the reset runs.
   * - 7
     - With ``rst_n`` alone the FIFO accepted beats for 4 to 5 ns while the parser was in reset. With
       ``link_rst_n`` alone five Gray bits changed at once and the read side could take stale words.
     - serious
     - A four-phase reset handshake through the FIFO, a flush, and minimum reset lengths derived from the round
       trip.
     - ``+test=reset_link``, ``+test=reset_core``, ``+test=reset_both`` (minimum lengths, swept over a beat's
       crossing, first access at the first ready edge); ``reset_core`` starts from all ones and ``reset_both``
       from a random state.
   * - 8
     - The cluster's 2,304 metric and survivor wires had to cross about 2,220 vertical tracks above the macros.
     - serious
     - Metrics stored at 12 bits (1,536 wires). The survivor macros stand at the south-east corner, out of the
       band.
     - Trial global route of the cluster with its congestion map (``make lane_cluster-trial_route``): 12,974
       overflowing gcell edges in r10, 1,233 in r13d with the upper macro row 40 um higher and a low-density band
       above each row. The cluster then routed with no router DRC violation (r13).
   * - 9
     - Two 512-bit rotators in LLR order cross the bank's middle with 2,016 wires against about 2,200 tracks.
     - serious
     - Bit-reversed order does not fit, because the macros hold natural slices and each cluster takes its own 16
       LLRs in place, so a reversal is needed at both ends. Instead one reverse rotator serves both write
       registers, each rotator picks two of four input slices and shifts a window inside each output slice (512
       crossing wires, the bisection bound), the rotators share their buses with the window networks, and the
       macro pairs are spread over the bank's width.
     - Trial global route of the bank with its congestion map (``make message_bank-trial_route``): 182,414
       overflowing gcell edges in r10, 84,577 at the start of r20 and 16,268 in r21s, at most 3 tracks over on
       any edge. With clusters 0 and 1's check stacks at the west end and the output port registers at their
       pins, 5,110 (r100v), and the routed flow's global route ends on 7,488 (10,911 in r100a). The cut table
       of ``make message_bank-cuts`` shows every overflowing cut through a macro column. Open: no bank route
       without overflow yet, and revision B's height overflows on 29,908 or more (run record r100).
   * - 10
     - With the bank's top edge following the moved notch floor, the bank lost 13.1% of its free area and ran at
       61%, and C0's channel grew to 16.6 um.
     - serious
     - The bank height is a parameter of its own. Revision B's bank shrinks by 15 row pairs (8.10 um, 57.9% on
       revision A's cells) and C0 moves with it, while the notch floor moves 9.45 um.
     - The floorplan checks of revision B (``make message_bank_b-checks``, ``make hasp_fec_b-checks``): 58.1%
       and channels of 10.37 um at most in runs r103f and r103g. Planned: the pin comparison of the two
       revisions.
   * - 11
     - A synchronous reset behind a closed clock gate left its registers unknown.
     - minor
     - The clock gate wrapper ORs its domain's reset into the enable.
     - Netlist runs from random states. Planned: the four-state simulation after reset.
   * - 12
     - Saturating Q lost information: L = +127 and R = -20 gave L_new = 107.
     - minor
     - Q is 9 bits, and only L_new saturates.
     - ``+test=ldpc`` (LLRs at full magnitude with some signs wrong), the lanes' unit bench.
   * - 13
     - Viterbi segments of a block longer than 256 steps had no traceback depth at their ends.
     - minor
     - A block with its wrap fits one survivor macro (N + 2W <= 256), longer ones are rejected.
     - ``+test=viterbi`` (N = 254 with W = 1, N + 2W = 257 rejected, W > N rejected).
   * - 14
     - Areas left out the 5 um pin-side halos, so the bank would have run at 69%.
     - minor
     - Areas derived with the halos and the actual macro arrangement.
     - The floorplan checks' utilization on each placed level.
   * - 15
     - Rate-1/3 Viterbi is bound by the link at 3.58 state steps a lane a cycle, below the goal.
     - minor
     - None in the design, because the link sets the bound. The workload's trellis phase uses turbo and rate-1/2
       Viterbi.
     - ``+test=workload`` (figure), ``+test=viterbi`` (rate 1/3, function only).
   * - 16
     - Normalizing the trellis metrics in the same cycle costs about 0.3 ns on the ACS loop.
     - minor
     - The half-range flag is registered and applied one step later, never in two steps in a row.
     - The ACS unit bench, and placed timing of the cluster at SS (``make lane_cluster-place``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - K = 40 gives windows of 1.25 steps, and 61 of the 188 LTE sizes fail the same way. At K = 1056 step 0
       sends windows 1 and 2 to windows 19 and 10, where a*w + b gives 19 and 6, because the map has a w^2 term
       that vanishes only at K = 6144.
     - serious
     - W is the largest of 32, 16, 8, 4, 2 and 1 that divides K with L >= 4. The networks follow
       sigma_t(w) = b_t + a_t w + e w^2 with e = f2 L mod W.
     - ``+test=turbo`` (K = 40 in 8 windows of 5 steps, K = 1056), bit-exact.
   * - S2
     - Two codewords with rows of degree 8: the column at slot 4 of a row started at cycle 0 is written at cycle
       22, not 15. The next row of that codeword starts at 16 and reads it first, so it reads the old value and
       its write then discards the first row's update.
     - serious
     - The write edge counts the row's own length (R + 2 floor(k/2) + D + 9), and a read waits unless
       D_other + 2 floor(k'/2) >= 2 floor(k/2) + 10. Column order and throughput estimate rederived.
     - ``+test=ldpc`` and ``+test=workload``, bit-exact. Planned: the RTL's wait counts against the model's.
   * - S3
     - Block A in flight on bank 0, C1 commits to bank 1, then C2 overwrites bank 1 and is dropped at an early
       TLAST. The next block is decoded with a mixture of C1 and C2.
     - serious
     - A settings packet writes only a bank that is neither committed nor in use, and the input is held until one
       is free.
     - ``+test=ldpc`` (block A, C1, C2 cut early and held until A frees its bank, block B decoded with C1, then a
       rejected schedule and another block of C1); the configuration decoder's unit bench.
   * - S4
     - After the power-up resets the first configuration packet is dropped while the parser resynchronizes, and
       the first block is decoded without settings. A core reset while idle loses the next packet the same way.
     - serious
     - The link side keeps a flag of a packet cut in mid-stream. Only then are beats dropped up to the next TLAST,
       and only both resets together clear the flag.
     - Every run (its first settings packet follows the power-up resets), ``+test=reset_core`` (resets after a
       TLAST beat and inside a packet), ``+test=reset_both``.
   * - S5
     - A row of degree 4 behind one of degree 10 waits for the return bus until 20 + c and takes 20 cycles
       against 16. A stall inside a row delays the columns already read the same way.
     - serious
     - A row's first read waits until the whole row can stream and its results follow the previous row's without
       a gap. A row never stalls once started, and the model counts these waits.
     - ``+test=workload`` (base graph 2, with rows of degree 10 beside rows of 3 and 4), bit-exact. Planned: the
       loop assertion.
   * - S6
     - An idle decoder receives one short packet with tag 5 and the sender waits for its result. The error waits
       for a status beat that never comes. Two drops before the next block could not be told apart.
     - serious
     - Every packet gives its own status beat with its tag, sent as soon as every earlier packet's output has
       been sent.
     - ``+test=packets``, in lockstep: each packet goes only after the previous one's output has arrived,
       including two drops in a row.

Found while deriving the specification
--------------------------------------

Three points came up while the throughput and the floorplan were derived. They are open in the plan and listed
in *Hasp-FEC specification*:

* In LDPC mode at full rate no write slot is left for load beats. The workload's LDPC phase then reaches 0.838
  in the model, under the goal of 0.9, unless the sequencer opens gaps for waiting load words and the bank holds a
  word for each group ("LDPC estimate").
* The gap between two turbo blocks at K = 6144 (unload of the check store, load of the words that did not fit
  into the ring), the drain of every half-iteration and the wait at the change of mode put the committed trellis
  phase at about 3.42, under 3.6 ("Trellis estimate").
* Bit-reversed order in the bank does not reduce the rotators' crossings once the slices are gathered, so the
  rotators were rebuilt from slices instead (finding 9).

Review of the revised trellis sequencing
----------------------------------------

The revised trellis sequencing and the test-mode bypass of the reset synchronizers (*Hasp-FEC specification*,
"Revised trellis sequencing", "Trellis sequencing hazards" and "Resets") were reviewed from the requirements, the
specification, the interface and the change to the reference model alone, without the RTL of the change. The
fixes below are proposals. The rows stay open until the specification and the interface take them.

We recomputed the workload's trellis window from the interface's rules. A half-iteration at L = 192 runs 320
cycles from its first to its last step command (sub-block 0 one step a cycle, step 64 at the first even edge two
cycles later, then every even edge), where the model takes the frozen RTL's 321. The fixed turnaround is
64 + 20 = 84 cycles and lands on an even edge. The second block's first half holds 5 cycles at the end of
sub-block 0 for the unload, and 2 more for its tail word, which follows the load in sub-block 2. With the
model's other offsets (dispatch, unload and Viterbi, measured on the frozen RTL and not derived again here) the
window is about 7,908 cycles (3.63), against 7,921 (3.620) in the model's run r105a and the 7,964 that the goal
allows. The figure holds at K = 6144. Findings T1 and T2 concern other block sizes and leave it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - K = 3072 (L = 96, sub-blocks of 64 and 32). The last sub-block's forward steps leave sub-block 0's backward
       pass only 33 free cycles, so 63 backward steps are pending at the last forward input (e + 6). The last
       backward step falls at e + 69, not e + 6 + ls = e + 38, and the last result is written at e + 83. The
       fixed turnaround starts the next half at e + 52. Its check reads from e + 54 take results not yet
       written, and its forward inputs from e + 58, one a cycle for 64 cycles, hold off the 12 backward steps
       still pending. These then read alpha rows 52 to 63 after the new half has rewritten them. Every L above
       64 that is not a multiple of 64 fails (the last backward step is at e + 69 for two sub-blocks and e + 70
       for more), which is 62 of the 188 LTE sizes (K = 2112 to 6080 except 4096).
     - serious
     - Taken. The next half's first step is at the first even edge at least min(L, 64) + 20 cycles after the
       last step command (84 for every L above 64), and the last backward step is given as e + 69 for
       64 < L < 128 and e + 70 above (*Hasp-FEC interface*, "Turbo", fixed turnaround). The model's
       turnaround follows it, and its self-test checks it against the cluster's backward schedule for every
       K that the port takes. L = 192 keeps 84.
     - ``+test=turbo`` (case ``trellis_sizes``: K = 3072, 5120 and 1000, bit-exact) and ``make trellis-monitor``
       (turnaround of exactly 84 cycles). Fails on the RTL of run r109: the turnaround reads 52 cycles at L = 96
       and K = 3072 decodes wrongly (r109b).
   * - T2
     - For L <= 64 a half is one sub-block, one step a cycle from an even edge, so its last step command e is
       odd and e + ls + 20 is odd. At K = 40 (L = 5) one half's steps run at e0 to e0 + 4 and the next half's
       first step comes at e0 + 29. Its posterior read (the parity-2 word of an interleaved half's step 0, or
       the input pair of a natural half's) samples at e0 + 31, a write edge, where a load beat of a later block
       may also be written. Every K <= 2048 fails (124 of the 188 LTE sizes), and so does every L above 64 with
       an odd last sub-block (K = 1000, L = 125).
     - serious
     - Taken with T1: the rounding to an even edge is part of the one turnaround rule, which gives L + 21
       cycles for L <= 64 without holds.
     - ``+test=turbo`` (K = 40, 512 and 1056, bit-exact) and ``make trellis-monitor``, which requires every
       half-iteration to start on an even edge and K = 40 to turn around in L + 21 = 26 cycles. Fails on the RTL
       of run r109: K = 40 turns around in 34 cycles, and ``+test=turbo`` fails at a K = 512 block (r109a,
       r109b). K = 1056 reads 54 cycles and passes.
   * - T3
     - The fixed turnaround is stated twice with different numbers. The specification writes the last result
       at ls + 21 and takes the next forward input 19 cycles after the last backward step. The interface writes
       it at e + ls + 20 (last backward step e + 6 + ls, result 14 cycles later) and takes the input at
       e + ls + 26, 20 cycles after. The listed assertion that the last result was written at the edge before
       the first check read (e + ls + 22) then fails on RTL built to the interface. The assertion that
       ``stat_check_idle`` and ``stat_trellis_idle`` are high at that read names no point of observation, and
       ``stat_trellis_idle`` does not say whether the saves now deferred into the next half keep it low. The
       frozen cluster raised it only after its saves, 33 cycles after its last backward step.
     - minor
     - Taken. The edges are in one table of the interface ("Turbo"), and the specification refers to it.
       Both status bits are sampled at the partitions' output ports at edge e' + 2, the last write at least
       two edges before. Boundary saves and fetches do not hold ``stat_trellis_idle`` low, and none are made
       after a block's last half.
     - ``make trellis-monitor``: the last result at least two edges before e' + 2, and both idle flags high at
       the partitions' ports there. Fails on the RTL of run r109: ``stat_check_idle`` is low at e' + 2 in every
       case (r109b).
   * - T4
     - A tail word reaches the cluster input 5 edges after its command, like an LDPC word, and a step's inputs
       6 edges after theirs. A tail word at even edge e_t therefore meets a step command at e_t - 1 in the
       bank's ``cN_post_out`` register. The revised rule (a free even edge, the next step held two cycles)
       allows this. For L above 64 the only even edge without a step command inside a half is e0 + 64, right
       after step 63 at e0 + 63, and both words reach ``post_in`` at e0 + 69. For L <= 64 every even edge
       inside the half follows a step. The frozen rule kept step commands out of the two cycles before the tail
       word.
     - serious
     - Taken as proposed (*Hasp-FEC interface*, "Turbo"). The tail word goes at e' - 2 when the block is
       loaded, otherwise inside the half at a cost of two cycles, which the model now counts. It takes no
       cycle of the cluster's recursion.
     - ``make trellis-monitor``: no tail word command right after a step command, and no cluster input with a
       tail word and a step's items in one cycle, in every trellis case (``trellis_unequal`` puts the tail word
       inside a half). Never fired on the RTL of run r109 (r109b), but the cases that reach such an edge fail
       for other reasons.
   * - T5
     - The overlap needs the same W but not the same L, and the hold rule assumes the same L. (a) N at
       K = 2048 (L = 64), then N + 1 at K = 6144 (L = 192), both W = 32: the unload reads rows 0 to 63 and ends,
       and step 127 of N + 1 waits for rows 64 to 127, which N does not have. N + 1 never finishes. (b) N at
       K = 6144 with ``m_bits_tready`` low once its unload has passed row 63, then N + 1 and N + 2 at K = 2048,
       one iteration. N + 1 completes beside the stalled unload and waits for its own unload, and N + 2 starts
       one turnaround after N + 1's last step. Three turbo blocks are in flight, against the two that the
       hazard list assumes. If N + 2's holds count the unload in progress (N's, past row 63), its backward pass
       overwrites N + 1's decisions in rows 0 to 63 before they are sent. The rule says only "the unload".
     - serious
     - Taken as proposed, with L allowed to differ. The block overlaps the unload of the last turbo block
       before it that was not dropped, only while that block is the oldest in flight, and each hold waits for
       rows up to min(64j + 63, L - 1, L_P - 1) or the unload's end (*Hasp-FEC interface*, "Turbo", next
       block beside the unload).
     - ``+test=turbo`` (case ``trellis_unequal``: (a), and (b) with ``m_bits_tready`` low for 2000 cycles from
       row 64) and ``make trellis-monitor`` (no hold beyond the earlier block's rows). Fails on the RTL of run
       r109: an unknown ``m_bits`` beat (r109b). The listed one-iteration case can end its overlap in the last
       half-iteration only with the shorter block second, as in (b).
   * - T6
     - A Viterbi run waits for the rise of ``stat_decisions`` for the run two before it in every cluster, but a
       cluster without a block in the group raises none (register 0, bit 24). With three groups of one block
       each, the third run waits for rises from clusters 1 to 3 that never come. With groups of 4, 1, 4 and 4
       blocks, the rises counted in each cluster no longer match run numbers.
     - serious
     - Taken, stated per survivor macro: a run waits, in each cluster where it has a block, for the last
       earlier run with a block there on the same macro. ``stat_decisions`` is low for at least one cycle
       between two runs (*Hasp-FEC interface*, "Viterbi" and "Clusters to bank and sequencer").
     - ``+test=viterbi`` (cases ``trellis_survivor`` and ``trellis_groups``, sends held 300 cycles) and
       ``make trellis-monitor`` (each reuse after the rise of ``stat_decisions`` that ends the matching
       traceback). Passes on the RTL of run r109 (r109a, r109b), whose Viterbi sequencing is still the frozen
       one.
   * - T7
     - A block started early and dropped at its TLAST (``DROP_LENGTH``) is abandoned inside its first half. At
       K = 6144 the TLAST beat comes about 280 cycles after the block's first step, in sub-block 2, so the
       cluster holds forward steps of a sub-block whose last step never comes. Nothing closes that
       half-iteration: a first step opens one only while none is active, and a half ends with its last
       sub-block's backward pass. The next turbo block's first step therefore reaches a cluster with a half
       still active and does not open one. A Viterbi group as the next block meets the same state.
     - serious
     - Taken. A write of register 2 or a change of ``ctrl_mode`` closes the half, and drops only forward steps
       of the unfinished sub-block, since the writes come after e + 6 + m, when every backward step has been
       taken. The next block, or a Viterbi group's first run, comes one fixed turnaround after the abandoned
       block's last step command.
     - ``+test=packets`` (cases ``trellis_drop`` and ``trellis_drop_modes``: a Viterbi group and a K = 1056
       block after a dropped block). Passes at the ports on the RTL of run r109 (r109a), but no block started
       beside an unload there, so no half was abandoned, and ``make trellis-monitor`` fails on the idle flags
       (r109b).

Resets in the overlap. We worked a core reset of 24 ``clk`` cycles, a link reset of 2 ``link_clk`` cycles and both
together through the tail word's command, the first rows of the unload and the holds. The bank, the clusters and
the sequencer enter and leave reset at one edge. The next block's first natural half reads no a priori value, and
its first iteration takes every saved boundary as unknown, so stale check rows, metrics and survivors are never
read. A link reset alone only delays the load, and the tail word and the last step wait for it. A turbo block
followed by an LDPC block, and the QPP set-up at commit (12 cycles, against at least 4L + 1 = 17 parser beats
before any turbo dispatch), gave no failing case either.

Reset bypass. With ``test_mode`` low each choice passes the synchronizer's third stage or the handshake's output
unchanged, so every register has the next state of the frozen design, and the equivalence proof with
``test_mode`` low covers every register. In test mode the bypass adds two paths, each inside one domain:
``rst_n`` to the ``clk`` logic, the FIFO flush and the registers that carry the core reset to the partitions, and
``link_rst_n`` to the link logic. The handshake's own signals and the core's copy of the link reset still pass
their ``sync_2ff``, so neither pin reaches the other domain's flops without a synchronizer. The functional
constraints must set ``test_mode`` to 0, as stated, and the shift constraints must give ``rst_n`` an input delay
on ``clk`` and ``link_rst_n`` one on ``link_clk``, since in that mode both reach data inputs of scan flops. We
found no failing case.

Questions that the review could not settle:

* After a block's last half the cluster still has its deferred saves (the final beta and the window-end alpha,
  one window a cycle). A Viterbi run that starts at the last result writes its first survivor row at about
  e + ls + 30. Saves timed as the rule words them, while the next half's forward steps run, would go from
  e + ls + 26 for about 16 cycles into the same macros. Are they skipped after the last half (``post_in_info``
  [18]) or finished by then?
* Does a tail word's arrival take one of the cluster's backward cycles? The sequencer places unload reads (check
  commands 4 and 5) on edges without a result write by predicting those cycles, and a tail word in the middle of
  the first half shifts them by one if it does.
* Capture with ``test_mode`` high and ``scan_en`` low, the case that the bypass exists for, has no constraint mode
  of its own. Does the crossing check read the functional mode's ``test_mode`` of 0? Without it, the check sees
  ``rst_n`` and ``link_rst_n`` reach flops through the choice without a synchronizer.
* With ``scan_en`` high a synchronous reset reaches no flop, so the scan shift run can show the bypass only on
  the choice's output. The four-state run with ``test_mode`` high shows it at the flops. The four-state run with
  ``test_mode`` low is still needed for the functional reset.
