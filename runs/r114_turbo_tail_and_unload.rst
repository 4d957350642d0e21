Turbo tail word and unload reads beside a new block
====================================================

Two faults of the turbo sequencing were reproduced at the tile's ports on the RTL of 02025a9, with cases that
the reference model wrote into a scratch folder (not committed) and a scratch copy of the bench that runs one
named case with a chosen share of idle link cycles. A scratch monitor counted unload reads that met a waiting
result in the bank's queue, and compared the sequencer's predicted result edges with the results that reached
the queue.

Tail word between an even and an odd step
-----------------------------------------

Two weak K = 408 blocks (W 8, L 51, 2 iterations, LLR magnitude 6 with noise 30) went back to back with the
master idle in about 10% of link cycles, so that the second block started beside the first block's unload and
its tail word loaded during its first half. The second block and its copy sent behind it decoded wrongly in
8 of 8 cases::

    mismatch: tail408_0 packet 2 (type 3, tag 0x0003), data beat 0: got last 0 9a2496b8888339d1,
    expected last 0 a221d638288738d1

The sequencer sent the tail word at the first even edge after the load with no step command in the cycle
before. In sub-block 0 that edge can follow an even step whose odd partner is still to come. The odd step reads
no posterior word and takes the word kept in the read register of one group (the second word of a natural pair,
or the parity-2 word in the interleaved half), and the tail word's read reloaded that register whenever it lay
in the same group. Strong K = 48 blocks (L 6, LLR 30 with noise 10, idle link cycles in bursts) failed the same
way in 6 of 18 runs, in one to three blocks of 20.

The tail word now goes only before an even step, and the half's last even step waits for it. In sub-block 0
such a tail word moves the later steps by four cycles, in later sub-blocks by two as before. The unload also
leaves the tail word's cycle, because the interface gives the tail word check store operation 0. On the RTL of
02025a9 one tail word of ``trellis_unequal`` went with an unload read as operation 4, and the trellis monitor,
which knows tail words by operation 0, counted 13 of its 14.

Unload reads that held back result writes
-----------------------------------------

Input A was one K = 1000 block (L 125), then two K = 40 blocks (L 5), all of one iteration with LLR 30 and
noise 10. The first K = 40 block decoded wrongly, and 100 unload reads met a waiting result::

    mismatch: unload_a packet 3 (type 3, tag 0x0004), data beat 0: got last 0 000000ce48055972,
    expected last 0 000000ce6c053899
    UNLOADCHECK: 135 unload reads, 100 held back a result write, 0 collision cycles

Input B was one K = 6144 block, then one K = 3200 block (L 100). The unload ran into the second block's
interleaved half, the bank's result queue overflowed, and the top's assertion on ``stat_collision`` fired in 23
cycles (59 unload reads met a waiting result).

The unload avoided only the edges that the sequencer predicted for result writes. A half of fewer than 14 steps
runs its backward steps only after the fill of its initial metrics, 14 cycles after its first step command, and
the prediction put them right after the last step. The predicted edges of the L = 5 and L = 6 halves missed the
queue by 1 to 9 cycles. In a later half a step's a priori read takes the edge of a result write, the bank moves
that write to the next edge without a read, and the unload took that edge.

The sequencer now starts its predicted backward steps no earlier than 14 cycles after the half's first step,
counts the results in the bank's queue as the bank does (a step read of a later half holds one back), and lets
the unload read only at an edge at which none waits or arrives. The bank is unchanged. Every result of every
scratch run now reaches the queue exactly one cycle after its predicted edge.

Results
-------

================================================  ==========================  ==========================
Run (simulator, scratch cases unless named)       RTL of 02025a9              RTL of fa27651
================================================  ==========================  ==========================
K = 408 weak, 8 cases, 10% idle                   8 FAIL (7 to 14 beats)      8 PASS
K = 48 strong, 20 blocks, 18 idle patterns        6 FAIL (1 to 3 beats)       18 PASS
input A (K = 1000, two K = 40)                    FAIL, 100 reads held back   PASS, 0
input B (K = 6144, K = 3200)                      stat_collision, 23 cycles   PASS, 0
``+test=workload +seed=1``                        3.6205, 0.9070              3.6205, 0.9070
``+test=turbo``, ``modes``, ``packets``,          PASS                        PASS
``reset_core`` (seeds of the design file)
trellis monitor, ten cases                        2 PASS, 8 FAIL              the same 2 and 8, the same
                                                                              errors
model's trellis figure                            3.627                       3.627
================================================  ==========================  ==========================

The other bench runs of the design file (``ldpc``, ``viterbi`` twice, ``ldpc_decode``, ``reset_link``,
``reset_both``, ``stalls``) pass on the new RTL, and so do the sequencer's unit benches. The timing model now
places the tail word before an even step and the unload at edges without a waiting result. Its workload figure
is unchanged, because the second block's tail word goes before step 170, in sub-block 2.

Open points
-----------

* The trellis monitor fails on both RTLs with the same errors. It requires ``stat_check_idle`` high at the
  sample of edge e' + 2 (109 errors), where the bank's register only takes the empty queue at that edge. It
  counts the turnaround of a half with L below 14 as L + 20 where the interface counts 14 + 20 (five errors in
  ``trellis_modes``, 34 against 26 cycles at L = 5). It finds no result beside an unload in
  ``trellis_drop_modes`` and ``trellis_reset_core``.
* The committed bench has no case that sends a tail word inside sub-block 0 or runs an unload into a later
  half, so these faults stay unseen by sign-off until the testbench takes such cases.
* The sequencer's RTL changed, so the top must be synthesized, implemented and signed off again. No synthesis,
  layout or sign-off run was made here.
