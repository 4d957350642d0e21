Tests for five decoding faults
==============================

Five faults of the RTL of 02025a9 were reproduced at the tile's ports: Viterbi words lost in a cluster's
two-word queue, a late turbo tail word that replaces the word an odd step takes without a read, unload reads
that hold back turbo result writes, LDPC check records larger than the check store, and a settings bank that
stays in use when an LDPC block is dropped in the cycle in which an earlier block retires. We wrote a case for
each from the interface and the reference model, added them to the bench's runs, and gave the trellis monitor
rules that catch three of them at their cause. The tests were run on 02025a9 and on the mends of b966eae and
0843331 merged with them.

Cases and bench
---------------

The model takes the record size rule of 7a6aeb2 (its model part only), so ``ldpc_records`` expects
``REJECT_SCHEDULE``. The cases are those of the bench's "Cases at exact timing" table. Two bench features came
with them:

* Idle gaps. An input line that starts with 2 keeps the master idle for the given link cycles. The K = 48
  blocks take their bursts from it, and each ``drop_retire`` case its gap G.
* Aligned reset. The cases start after both resets at a whole number of 452 ``clk`` and 303 ``link_clk``
  cycles, with no random gap and ``m_bits_tready`` high, so that a case meets the same clock phases in any run.

The ``drop_retire`` pairs come from a sweep of G = 0 to 63 and K = 4, 12, 20, 28 and 36, each case alone in
Verilator (320 cases). Exactly the five pairs with G + K = 54 hung, all of them at the Viterbi settings' status
(packet 7). The problem report's pair (58, 20) does not hang with this bench's timing. Before the reset was
aligned the hanging pairs were those with G + K = 55.

Three Viterbi shapes of the first draft passed alone on 02025a9 (N = 50, W = 2 and N = 37, W = 2 at the two
rates, and the same-settings groups of N = 33, W = 4 at rate 1/3). A sweep of such shapes showed that W must be
odd there, and those three were replaced by N = 50, W = 3, N = 32, W = 3 and N = 39, W = 10. Every shape of the
committed cases now fails alone on 02025a9.

Monitor rules
-------------

The monitor now reports a tail word command between an even step and the odd step after it, an unload read at
a check store port of the bank whose result queue is not empty, a Viterbi word written into a feed entry that
still holds a word and is not freed at that edge, a written word that is not held at the next edge, and
``stat_collision``. It also recognizes a tail word command beside an unload read (check operation 4), which it
had missed, and its turnaround bound now takes m = min(max(L, 14), 64) as the interface does. Before that the
K = 40 and K = 48 halves were reported as 8 cycles late on every RTL.

Results
-------

Each case alone, in Verilator (the bench built with every RTL file of ``designs/hasp_fec.json``), and the
monitor's first report for the same case in the simulator:

=============================  ============================================================  =================  ========
Case                           Failing line on 02025a9                                       Monitor on         merged
                                                                                             02025a9            mends
=============================  ============================================================  =================  ========
``viterbi_n10_w1``             no beat in or out for 20000 clk cycles: output missing for    word not held      PASS
                               packet 1 (type 4)
``viterbi_n137_w42``           packet 1, data beat 0: got 5c31cce3d7264776, expected         word not held      PASS
                               cce3d72647761ddf
``viterbi_n66_w2_third``       packet 1, data beat 1: got 0000000000000001, expected         entry still full   PASS
                               0000000000000003
``viterbi_short_words``        packet 1, data beat 0: got 000000000002a841, expected         word not held      PASS
                               00000000000168fb
``viterbi_same_settings``      packet 2, data beat 0: got 000000bb17850ddb, expected         word not held      PASS
                               00000bc286edcabb
``turbo_tail_weak``            packet 2, data beat 0: got e67fcf67d9f9e958, expected         tail word          PASS
                               667f4f67d979e959                                              between steps 24
                                                                                             and 25
``turbo_tail_bursts``          packet 9, data beat 0: got 00004d78bf1d247a, expected         tail word          PASS
                               00000778bf1d247a                                              between steps 4
                                                                                             and 5
``turbo_unload_short``         packet 3, data beat 0: got 000000c750629c87, expected         unload read of     PASS
                               000000c75462ed02                                              row 25 holds back
                                                                                             a result
``turbo_unload_long``          hasp_fec.v:505: Assertion failed (``stat_collision``)         unload read holds  PASS
                                                                                             back a result
``ldpc_records``               packet 0, status beat: got outcome 1 (``COMMITTED``),         not run            PASS
                               expected outcome 8 (``REJECT_SCHEDULE``)
``drop_retire_18_36`` to       no beat in or out for 20000 clk cycles: output missing for    not run            PASS
``drop_retire_50_4``           packet 7 (type 1), in each of the five
=============================  ============================================================  =================  ========

With each mend alone (the simulator, cases alone): the mends of b966eae pass the five Viterbi cases,
``ldpc_records`` and the five ``drop_retire`` cases and fail the four turbo cases, and those of 0843331 pass the
four turbo cases and fail the other eleven, with the failing lines above.

The sign-off command's bench check (``signoff run signoff/hasp_fec.toml --only bench -j 4``):

=======================================  ==========================================  ====================
Run                                      02025a9 with the tests                      merged mends
=======================================  ==========================================  ====================
``+test=turbo +seed=2``                  FAIL, ``turbo_tail_weak`` packet 2          PASS
``+test=ldpc +seed=3``                   FAIL, ``ldpc_records`` packet 0             PASS
``+test=viterbi``, seeds 4 and 1         FAIL, ``viterbi_n10_w1`` packet 1 missing   PASS
``+test=packets +seed=5``                FAIL, ``drop_retire_42_12`` packet 7        PASS
                                         missing
the seven other runs                     PASS                                        PASS
bench items                              11 of 16                                    16 of 16
state steps, check updates (workload)    3.6203, 0.907                               3.6203, 0.907
=======================================  ==========================================  ====================

In the simulator, each of the five runs that carry a new case fails on 02025a9 at the same case, except
``+test=packets``, which hangs at ``drop_retire_18_36``.

Open points
-----------

* Inside ``+test=packets`` Verilator passes the first three ``drop_retire`` cases and hangs at the fourth,
  while each hangs alone and behind ``trellis_drop_modes`` alone. Some state that both resets leave after the
  run's earlier cases moves the case's timing by a cycle. It was not traced.
* ``turbo_unload_long`` decodes correctly on 02025a9. Only the top's assertion on ``stat_collision`` fails it,
  and the monitor's rules.
* Apart from the new rules, the trellis monitor fails alike on 02025a9 and on the merged mends:
  ``stat_check_idle`` is low at edge e' + 2 in 8 of the 10 earlier runs and in ``turbo_unload_long``, and the
  overlap that ``trellis_reset_core`` and ``trellis_drop_modes`` must show never happens. The new cases pass the
  monitor on the merged mends, except ``turbo_unload_long`` on the first of these rules. The runs were made with
  the commands of ``make trellis-monitor`` from a script, one case at a time.
* The tail word rule follows the mended interface, so on 02025a9 it also fires where the tail word and the odd
  step's word lie in different groups and the decisions are right (``trellis_overlap``, ``trellis_unequal``,
  ``trellis_reset_link``).
* The monitor reads ``u_feed`` in the clusters and ``g_check_port`` in the bank, so those names must stay.
* Coverage, mutants, the gate-level runs and the four-state run were not run.
