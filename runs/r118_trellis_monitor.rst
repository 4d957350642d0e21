Trellis monitor at edge e' + 2 and the overlap runs
===================================================

``make trellis-monitor`` failed 9 of its 19 runs on the RTL of the current head (``aceb6e1``), although every run
ended in BENCH PASS. There were two kinds of failure: ``stat_check_idle`` low at edge e' + 2 (109 errors in 8
runs and ``turbo_unload_long``), and no result written beside an unload in ``trellis_drop_modes`` and
``trellis_reset_core``. We judged each against *Hasp-FEC interface*, "Turbo", and the specification's "Trellis
sequencing hazards". No RTL was changed.

Idle flags and the last result write
------------------------------------

The interface states that ``stat_trellis_idle`` is high at edge e' + 2 and that ``stat_check_idle`` is high
from edge e' + 2 on, because the bank's register takes the empty result queue at that edge. The last result is
written at most at e + m + 21, which is at least one edge before e' + 2. The monitor still checked the earlier
wording of the interface. It read ``stat_check_idle`` at the sample of edge e' + 2, which shows the register's
value from edge e' + 1, and it required the last result two edges before e' + 2. It also took a result's write
edge as one edge after the result appears at the bank's pins. In the bank the write comes four edges later
(port register, two stages, queue, write), so that rule did not check the interface's edge at all. In every
failing half the last write came at e' + 1, which the interface allows. The monitor was wrong here.

The monitor now checks three things at each half-iteration:

* every ``stat_trellis_idle`` is high at the sample of edge e' + 2,
* every result that reached a check store port before that sample has been written by that port's
  ``result_write`` at an edge before e' + 2,
* ``stat_check_idle`` is high from the next sample until a result of the new half reaches the bank's pins.

The specification's list of testbench cases gave the old wording too and now follows the interface.

Overlap runs
------------

``trellis_drop_modes``: the stimulus no longer made the overlap. The dropped K = 6144 block started beside the
first block's held unload (sample 3523) and waited at step 63 of its sub-block 0 until the unload had read row
63 (sample 3886), as the row hold requires. Its early TLAST was taken at sample 3742, so it was dropped before it
wrote anything. The dropped K = 1056 block never started, because its TLAST (sample 4542) came before its
predecessor's turnaround ended (about sample 4667). The specification asks for that drop inside sub-block 0. The
generator now puts an idle gap of 400 link cycles before each dropped block's last beat, and only this case
changes when the cases are regenerated. The K = 6144 block then commands step 63 at sample 3888 and writes 107
results beside the unload, which ends at sample 4120, before its TLAST at 4339. The K = 1056 block starts at
sample 5263 beside its predecessor's unload (rows 0 to 32 at samples 5267 to 5299) and is dropped inside
sub-block 0 at its TLAST (sample 5735). Seeds 2 to 5 give the same 107 results beside the unload.

``trellis_reset_core``: the expectation was wrong for this run. The sweep holds ``m_bits_tready`` low from the
first unload beat until the reset, so at most 10 beats leave the unload (the packer's 8 and the output slice's
2), which are 20 rows at W = 32. The interface holds the later block's last step of sub-block 0 until the
unload has read rows 0 to min(63, L_P - 1) or has ended. A result beside the unload needs those rows read while
row L_P - 1 is not, so L_P above 64 and 64 rows in 10 beats, which only W = 8 with L_P above 80 gives. The case
``trellis_reset`` has K = 6144 (W = 32), and the link reset sweep counts its beats, so the run cannot show it.
The run is written for core resets while the second block runs beside the held unload. The monitor now counts such resets,
and the run must show at least one. With seed 1, 6 of the 28 resets come after the second block's first step
(sweep iterations 22 to 27, at steps 21, 37 and four times at the hold of step 63). Iterations 0 to 21 come
before it, because its first 192 words are still loading. The bench's comment says that iterations 20 to 27
sweep the load of the last words and the tail word command.

Checks seen to fail
-------------------

The rules were run on copies kept outside the repository, with ``trellis_overlap``:

=====================================================  ============================================================
Copy                                                   Monitor
=====================================================  ============================================================
bank whose ``stat_check_idle`` takes ``&check_idle``   ``half-iteration 1: stat_check_idle is 0 after edge e' + 2``,
one edge late                                          once in each of halves 1 to 9 (BENCH PASS)
bank whose result queue takes each result a cycle      ``half-iteration 1: at edge e' + 2 check store port 0 has
late                                                   written 191 of the 192 results before it``, then
                                                       ``stat_check_idle`` low (BENCH FAIL)
reset expectation on ``trellis_overlap`` (no reset)    ``no core reset came while a later block ran beside the
                                                       unload``
RTL of 02025a9, ``turbo_unload_short``                 ``half-iteration 3: at edge e' + 2 check store port 0 has
                                                       written 252 of the 255 results before it``, besides the
                                                       unload reads that hold back a result (run record r115)
=====================================================  ============================================================

On 02025a9 the new monitor passes 8 of the 19 runs. The other 11 fail on the rules of run record r115 (unload
reads beside a waiting result, the tail word's place, the Viterbi word queues, ``stat_collision``), and
``turbo_unload_short`` also fails on the write rule above. No printed error on 02025a9 names
``stat_check_idle`` or ``stat_trellis_idle`` (the monitor prints the first 40 errors of a run).

Results
-------

``make trellis-monitor BUILD=/var/cache/hasp_fec/mon FLOW_CPUS=10`` on the current RTL (88 s):

=========================  ==========================  ==============================================
Run                        Before                      After
=========================  ==========================  ==============================================
``trellis_overlap``        FAIL, 9 idle errors         pass, 216 results beside the unload
``trellis_modes``          FAIL, 8 idle errors         pass
``trellis_drop``           FAIL, 11 idle errors        pass, 128 beside the unload
``trellis_survivor``       pass                        pass
``trellis_reset_core``     FAIL, 28 idle errors, no    pass, 6 resets beside the unload
                           overlap
``trellis_reset_link``     FAIL, 40 idle errors        pass, 216 beside the unload
``trellis_sizes``          FAIL, 3 idle errors         pass
``trellis_unequal``        FAIL, 6 idle errors         pass, 174 beside the unload
``trellis_drop_modes``     FAIL, 4 idle errors, no     pass, 107 beside the unload
                           overlap
``trellis_groups``         pass                        pass
five ``viterbi_*`` cases   pass                        pass
``turbo_tail_weak``        pass                        pass
``turbo_tail_bursts``      pass                        pass
``turbo_unload_short``     pass                        pass
``turbo_unload_long``      FAIL, 2 idle errors         pass, 101 beside the unload
=========================  ==========================  ==============================================

``+test=packets``, which plays the changed case, passes in the simulator with the monitor (BENCH PASS, TRELLIS
PASS).

Not run, and open points
------------------------

* The sign-off command's bench check and Verilator were not run. Of the bench's runs only ``+test=packets`` was
  run, in the simulator.
* The monitor reads ``result_write`` in the bank's ``g_check_port``, so that name must stay.
* The ``stat_check_idle`` rule ends at the first result of the new half at the bank's pins. The interface gives
  no end, and the flag's own definition lets it fall only when a result waits.
* In ``trellis_drop_modes`` the Viterbi group no longer starts beside the unload, because the dropped block now
  runs on until its drop. We did not check which other case starts a Viterbi group beside an unload.
* ``trellis_reset_core`` cannot reset while results are written beside the unload. A sweep that releases the
  unload partly, or a case of W = 8 with L above 80 of its own, could do so, and either needs a change of the
  bench.
