Testbench of the revised trellis sequencing and the reset bypass
================================================================

We wrote the testbench cases of the revised trellis sequencing and of the reset synchronizers that follow their
pins in test mode, from *Hasp-FEC specification*, "Verification", and *Hasp-FEC interface*. Every run below was
made on the committed RTL of this branch, which is still the frozen RTL, so the cases that need the revision are
expected to fail.

Cases and runs
--------------

The reference model writes six new cases (``trellis_overlap``, ``trellis_modes``, ``trellis_drop``,
``trellis_survivor``, ``trellis_reset``, ``trellis_recovery``). ``python3 -m model generate`` leaves every
earlier case byte for byte. The bench gives each a run of the same name, plus ``trellis_reset_core`` and
``trellis_reset_link`` on ``trellis_reset``. The bench checks every beat at the ports, bit-exact:

* The unload of a turbo block is held with ``m_bits_tready`` low for 300 cycles from its first data beat, or
  toggled every cycle, by turns.
* ``trellis_reset_core`` applies 28 core resets of 24 ``clk`` cycles: 20 over the first 200 cycles after the first
  unload beat appears, 8 over cycles 250 to 650, where the second block's last words load and its tail word
  command falls. The unload stays held for 800 cycles, so any status beat of either block fails the run. A
  short turbo block follows each reset.
* ``trellis_reset_link`` applies 20 link resets over beats 1152 to 1156 of the second block.
* The workload run now fails when ``state_steps_per_lane_cycle`` is below 3.6 or
  ``check_updates_per_lane_cycle`` below 0.9.

The assertions on internal signals are in a monitor (``make trellis-monitor``), since the sign-off bench may not
reach into the design. It reads the bank's and the clusters' ports only:

* every check store result (``cN_msg_in_valid`` at the bank) into a row whose decisions the unload has not read
  yet (``ctrl_check_op`` 4 or 5) fails,
* at the first check read of every half-iteration ``stat_check_idle`` and every ``stat_trellis_idle`` must be high,
* the previous half's last result must be written at the edge before that read (for a block's first half only
  where it starts within 3 cycles of that write),
* in the overlap runs at least one result must be written beside the unload of an earlier block.

Results
-------

==============================  ====================  ==============================================================
Run                             Result                Note
==============================  ====================  ==============================================================
r107a, bench check              design PASS,          workload: ``state_steps_per_lane_cycle`` 3.2001 below 3.6, as
                                bench FAIL (15 of 16)  expected on the frozen RTL. LDPC figure 0.907 passes
r107b, trellis runs, Verilator  6 of 6 BENCH PASS     the ports behave as before on the frozen RTL
r107b, trellis monitor          TRELLIS FAIL          turnaround 38 edges against 1 on every half; no result beside
                                                      an unload, since the frozen RTL waits for it
r107c, scan shift               shift PASS,           see below
                                resets FAIL
==============================  ====================  ==============================================================

Lines from the monitor on the frozen RTL::

  TRELLIS: half-iteration 1: the last result of half-iteration 0 is written 38 edges before the first check read, not 1
  TRELLIS: no result was written while an unload was outstanding, so the overlap never happened

Each monitor check was seen to fail on a scratch copy of the frozen RTL: an unload that reads row 4 in place of
row 5 (``half-iteration 8 writes check row 5 before the unload has read its decisions``), and a sequencer that
starts the next half without waiting for idle (``stat_check_idle is 0 and stat_trellis_idle 0000``). The copies
are not kept.

Scan shift with reset pulses
----------------------------

The scan shift bench now loads an image into every chain and its inverse, pulses ``rst_n`` for 4 edges and
``link_rst_n`` for 2 in test mode, unloads, and fails on any flop that a reference reset of the same length sets
but the pulse does not. The reference is both pins together in test mode at the top and the pin in functional
mode in a partition. The chains are shifted through again afterwards. We ran it by hand on copies of the routed
netlists of r98u (frozen RTL), with the same command as ``make flow-scanflush``, because this branch has no routed
netlist of its own. Every chain still shifts (0 wrong bits). The reset check fails in both partitions: 2,917 flops
of the cluster and 546 of the bank hold their loaded value after the test-mode pulse, although the same pulse in
functional mode sets them. The cause is not found yet. At the top every chain shifts as well, and the reset check fails on 20,682 flops: 20,681 in the ``clk`` chains after the ``rst_n`` pulse (the frozen RTL has no bypass) and one of the 161 flops of chain 31 after the ``link_rst_n`` pulse. The top's reference also sets about a third to two thirds of each partition chain's flops without the bypass, so it counts flops that settle in four edges for other reasons, and the check's reading needs work before it can judge the revised RTL.

Not done
--------

* The four-state run with ``test_mode`` high, which the specification asks for.
* An assertion that a Viterbi run reuses a survivor macro only after its traceback has ended. The survivor case
  checks only that no decision is lost.
* The cases that the review of the revision adds (K = 3072 and 5120, a K = 2048 block before a K = 6144 one, Viterbi
  groups of 1 and of 4, 1, 4 and 4 blocks, a Viterbi group behind a dropped block, and the tail word assertion).
* The monitor takes the committed rule that the last result is written at the edge before the first check read.
  The review's restatement (at least two edges before) will need it changed.
* The sign-off bench check does not run an extra bench, so the six trellis runs run in sign-off only through
  coverage and mutants.
