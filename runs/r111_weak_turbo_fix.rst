Weak-LLR turbo block beside a long unload
=========================================

Two K = 512 turbo blocks with weak LLRs (magnitude 0 to 2, 30% wrong signs, 3 iterations) were added to the case
``turbo_sizes``, behind its two K = 6144 blocks. The revised RTL decoded the first of them wrongly, while the
frozen RTL and the reference model agree on it::

    BENCH FAIL: turbo_sizes packet 40 (type 3, tag 0x0029), data beat 0: got last 0 84b1100d24b6e04c,
    expected last 0 a409380a2610aa42

The wrong bits changed with the bench's seed (r111a, seeds 1 to 4), and all 8 data beats of the block differed.

Cause
-----

We simulated the revised and the frozen RTL with the same bench and compared cluster 3 step by step. The
initial metrics of every pass agreed up to the block's second half-iteration (decoder 1, iteration 1), and the
step inputs showed why: its a priori values were the previous block's extrinsic values instead of those that
the first half had just written. The K = 512 block has the same W as the K = 6144 block before it, so it
starts beside that block's unload of 192 rows. Its first half has only 16 steps, so the unload was still
running when the second half began, and the sequencer sent each step that met an unload read as check command
5. Command 5 stands for a step with zero a priori values, so the bank read the unload row and nothing for the
step, and the cluster took stale data from the check store port.

Strong LLRs hid the fault in the earlier cases, and the second weak block passed because the unload before it
is only 16 rows long.

Fix
---

The sequencer lets an unload read take a cycle with a step command only in the block's first half-iteration.
In later halves the unload reads only in cycles without a step command (and without a result write edge, as
before). The step commands themselves are unchanged, so the cycle behaviour of every half is unchanged. The
interface document's text on the unload beside a new block now says this.

Results
-------

=========================================  ====================  ======================================
Run                                        before (r111a)        after (r111b)
=========================================  ====================  ======================================
``+test=turbo``, seeds 1 to 3              FAIL, packet 40       PASS
state steps a lane a cycle (workload)      3.620 (r106w)         3.6203
check updates a lane a cycle               0.907 (r106w)         0.907
``signoff run --only design,bench``        not run               design 14 of 14, bench 16 of 16 (80 s)
=========================================  ====================  ======================================

Open points
-----------

* The hold of a sub-block's last step (``row_ok``) compares the unload row with the natural step count. In an
  interleaved half the backward pass writes the QPP rows of its steps, which can lie beyond that count, so a
  block with more than one sub-block whose unload before it runs into its second half could overwrite a row
  that the unload has not read. No case reaches this yet, and no fix was made here.
* The mutant draw and the workload run were not repeated apart from the bench's own figures.
