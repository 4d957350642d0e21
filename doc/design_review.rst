Hasp-FEC design review
======================

The plan was reviewed twice before design work, by engineers who had no part in it and worked from the
requirements and the plan alone. Each row below is one failing case that they showed, what we changed, and the
testbench run or flow run that covers it. Runs named ``+test=...`` are those of the top-level testbench. Where the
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
     - The bank height is a parameter of its own and shrinks by 14 rows (3.78 um, 58.0%). C0 moves with it.
     - Planned: the floorplan checks (utilization, channels) and the pin comparison on both revisions.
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
