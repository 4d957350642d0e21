Testbench of the revised trellis sequencing, second round
========================================================

We added the cases that the review of the revised trellis sequencing asks for, folded every trellis case into
the design file's runs so that the sign-off bench check plays them, restated the monitor's turnaround rule, added
the four-state run with ``test_mode`` high and reworked the scan bench's test-mode reset check. Every run was made
on the RTL as it stands in this branch's work tree: the committed RTL plus the revision in progress (uncommitted
edits to ``hasp_fec``, ``input_fifo``, ``kernel_sequencer``, ``seq_turbo``, ``message_bank``, ``lane_cluster``
and ``turbo_control``). Failing runs below are misses of that RTL, unless said otherwise.

Cases and runs
--------------

``python3 -m model generate`` writes four new cases and leaves every earlier case byte for byte:
``trellis_sizes`` (K = 3072, 5120 and 1000), ``trellis_unequal`` (K = 2048 then 6144, then K = 6144 with
``m_bits_tready`` low for 2000 cycles from row 64 of its unload and two one-iteration K = 2048 blocks),
``trellis_drop_modes`` (a dropped block followed by a Viterbi group, a K = 1056 block dropped behind another) and
``trellis_groups`` (Viterbi groups of 1, 1, 1, 4, 1, 4 and 4 blocks, sends held).

The design file holds its limit of twelve runs, so each trellis case now runs inside a related run, after both
resets: ``+test=turbo`` (sizes, unequal), ``+test=modes`` (overlap, modes), ``+test=packets`` (drop,
drop_modes), ``+test=viterbi`` (survivor, groups, in both of its seeds), ``+test=reset_core`` and
``+test=reset_link`` (the 28 and 20 resets in the overlap). The extra bench is gone from the sign-off
configuration. Each case also runs alone under its own name for the monitor.

Results
-------

===============================  ==========================  ========================================================
Run                              Result                      Note
===============================  ==========================  ========================================================
r109a, ``--only design,bench``   design PASS, bench FAIL     workload 3.4848 against 3.6 (3.2001 in r107a);
                                 (13 of 16)                  ``+test=turbo`` fails at ``turbo_sizes`` packet 33
                                                             (K = 512), before its trellis cases; ``+test=modes``
                                                             fails on the RTL's ``stat_collision`` assertion in
                                                             ``trellis_overlap``. Packets, both Viterbi seeds and
                                                             both reset runs pass with their trellis cases
r109b, ``make trellis-monitor``  2 of 8 pass                 ``trellis_survivor`` and ``trellis_groups`` pass (8
                                                             survivor reuses each). The others fail, see below
r109c, checks on bad input       every new check fails       see below
r109d, ``make fourstate``        functional PASS, test       ``s_llr_tready`` unknown for the 12 edges in test mode
                                 mode FAIL                   after the 4-cycle pulse
r109e, scan shift, frozen        shift PASS, resets FAIL     see below
netlists
===============================  ==========================  ========================================================

``rtl_simulation_s`` of r109a is 38.0 s (20.3 s in r107a), with two runs ending early. Once they pass, the twelve
runs will take more than the 40 s that the design file gives.

Lines from the monitor (r109b)::

  TRELLIS: half-iteration 1 starts 52 cycles after the last step command of half-iteration 0, not 84 (L = 96)
  TRELLIS: half-iteration 3 starts 34 cycles after the last step command of half-iteration 2, not 26 (L = 5)
  TRELLIS: half-iteration 1: at edge e' + 2 stat_check_idle is 0 and stat_trellis_idle 1111
  TRELLIS: half-iteration 5: at edge e' + 2 stat_check_idle is 1 and stat_trellis_idle 0000

=======================  ==================================================================================
Case                     Monitor (r109b)
=======================  ==================================================================================
``trellis_sizes``        K = 3072 decodes wrongly; turnaround 52 cycles at L = 96; results after the next
                         half's first step; ``stat_check_idle`` low at e' + 2
``trellis_unequal``      unknown ``m_bits`` beat; ``stat_check_idle`` low at e' + 2; turnarounds 84 and 85
``trellis_overlap``      the second block decodes wrongly and its clusters stay busy (``stat_trellis_idle``
                         0000 at e' + 2); 84 cycles inside each block
``trellis_modes``        K = 40 turns around in 34 cycles, not 26; ``stat_check_idle`` low at e' + 2
``trellis_drop``         bench passes; no block starts beside an unload; ``stat_check_idle`` low at e' + 2
``trellis_drop_modes``   bench passes; no block starts beside an unload; K = 1056 reads 54 cycles
``trellis_survivor``     PASS
``trellis_groups``       PASS
=======================  ==================================================================================

Checks seen to fail (r109c)
---------------------------

The turnaround, the last-write lead and the idle flags fail on the RTL itself (above). The others were made to
fail on inputs that are not kept: a copy of ``seq_viterbi`` that lets a third run start before two runs' decisions
are sent (``cluster 0: run 2 of the cluster starts on survivor macro 0 before the traceback of its run 0 on that
macro has ended``), and forces at the bank's and cluster 0's ports of a tail word command right after a step and
of a tail word beside a step's items (``a tail word command right after a step command``, ``cluster 0 input
carries a tail word and a step in one cycle``). The hold check beyond the earlier block's rows and the odd-edge
checks were not seen to fail.

Four-state run in test mode (r109d)
-----------------------------------

``make fourstate`` now runs the four-state run twice. With functional resets it passes (BENCH PASS, FOURSTATE
PASS). With ``+reset_in_test_mode`` both pins are low for 4 ``clk`` cycles with ``test_mode`` high: the
partitions' reset ports equal ``rst_n`` at all 16 edges, but ``s_llr_tready`` is unknown at the 12 edges after the
pulse, so the link side does not reach a known state from its pin in test mode. With the pins low for 24 cycles
in test mode (``+test_reset_clk=24``, run by hand) the run passes with no unknown value, so the link side needs a
longer pulse than the core side, and the specification states no minimum length of a reset pulse in test mode.

Scan bench's reset check (r109e)
--------------------------------

The check of r107 compared a test-mode pulse from one image and its inverse with a reference from another image
and its inverse. A flop that follows loaded data gives the same value from an image and its inverse about half the
time, so the reference counted many data flops as set by the reset and the pulse found about half of them unset.
That was most of r107's 2,917 cluster and 546 bank flops. The check now starts the reference and the pulse from
the same four loads (two images and their inverses), and a flop counts as set only when all four give one known
value. At the top the reference forces each partition's reset port to ``rst_n``, which is what the specification
requires of the choice, and only the partitions' chains are compared. The bench also requires the partitions'
reset ports to equal ``rst_n`` at every edge in test mode, in shift and in capture, and ``s_llr_tready`` to be low
from the first edge of a ``link_rst_n`` pulse. The pulse is now 2 edges: the partitions' port registers, then their
logic.

============================  =================  =================  =================
Frozen netlist (r98u)         r107c              r109e, 4 edges     r109e, 2 edges
============================  =================  =================  =================
lane cluster                  2,917              727                819
message bank                  546                63                 470
top, reset ports follow pin   not checked        not run            fails at every sample
============================  =================  =================  =================

The top fails for the stated reason: with ``rst_n`` toggled during shift its partitions' reset ports stay at the
handshake register's value (``the partitions' reset ports (bank, clusters 3 to 0) are 00000 with the rst_n pin
1``), since the frozen RTL has no bypass. Its flop comparison of the partitions' chains (2 edges, against the forced
reference) gave 1,643 of 19,742 flops unlike the reference when we stopped reading the run, about what the
partitions give alone, so on the frozen netlist the comparison does not show the missing bypass and only the port
check does. The partitions still fail. The flops left are data registers without a
reset behind clock gates (``branch_q``, ``window_candidate_q``, ``parked_q``, the saved window metrics), and test
mode holds every gate open. We did not establish why these settle in the functional reference and not in test
mode. Two causes are likely and neither is checked: the partition benches leave the data inputs open, so an open
gate loads unknown values in test mode, and the reference opens the gates only through their reset term. Until
this is settled, the partitions' flop comparison does not judge the reset path alone. The revised RTL was not
routed here, so the check was not run on it.

Not done
--------

* The trellis runs of ``+test=turbo`` were not reached in the bench check, because the run fails earlier.
* ``trellis_reset_core`` and ``trellis_reset_link`` were not run under the monitor. They pass at the ports in r109a.
* No case forces a block's tail word to load during its sub-block 0 beside an unload. ``trellis_unequal`` loads it
  in sub-block 2.
* The monitor does not check that a Viterbi run after a dropped block waits one fixed turnaround.
