Equivalence, four-state and scan shift checks
=============================================

We built the three levels from the RTL of 58e4619 to detailed placement and ran the three checks
of the flow's results on them, each also against its planted fault. The cluster was placed at a
height of 305.1 um (``CLUSTER_HEIGHT``), because at the committed 190.08 um its cells take 145% of
the rows and global placement stops.

=========================================  ============  ============  ============
Check                                      cluster       bank          top
=========================================  ============  ============  ============
equivalence of the placed netlist          proved, 34 s  proved, 22 s  proved, 13 s
scan shift of the stitched netlist         failed        failed        failed
scan shift, clock gates' SE on scan_en     passed        passed        passed
=========================================  ============  ============  ============

The four-state run of the tile failed. The figures above are from one run each, with the netlists
that ``make LEVEL-equivalence`` and ``make LEVEL-scanflush`` write. The scan shift at the top holds the
partitions' netlists, so its row covers all 32 chains from the tile's ports. Its runs took about
5 s for a partition and 70 s for the top.

Planted faults
--------------

=============  ========================================================  =====================================
Check          Fault                                                     Result
=============  ========================================================  =====================================
equivalence    cluster netlist, its first AND2x2 made an OR2x2           difference at msg_out[124], after 8 min
                                                                         (3 threads); no answer within 1200 s
                                                                         on a repeat with 2 threads
equivalence    bank netlist, the same change                             difference at c2_post_out[4], 81 s
equivalence    top netlist, the same change                              difference at the write enable of an
                                                                         input FIFO macro, 77 s
four-state     cluster without the reset of stat_row_valid (copy)        unknown in all four clusters at the
                                                                         first edge after the core reset
scan shift     cluster chain 1 without its 100th flop, on the copy       chain 1 wrong in 1744 of 3432 bits,
               whose clock gates have SE on scan_en                      the other five chains clean
=============  ========================================================  =====================================

A check that ends without an answer fails too, so the changed cluster netlist never passed, but
the search in the cluster is slow and its length varies. Synthesis writes no hints of the clock
gates it infers, which the checker then has to pair by search, and that is the likely cause.

The scan fault was run by hand on that copy, because no chain passes on the netlist as stitched
(below)::

    SCAN chain  0:  3367 flops,  3432 bits checked,     0 wrong
    SCAN chain  1:  3367 flops,  3432 bits checked,  1744 wrong
    SCAN: chain 1 (length 3367) gave 0 after edge 3367, bit 1 of the pattern expects 1
    SCAN FAIL: 1744 wrong bits

Clock gates in scan shift
-------------------------

Synthesis infers clock gates of its own (755 in the cluster, 120 in the bank and 1378 in the top's
own logic), and ties their SE pin low. Only the gates of ``clock_gate`` take ``test_mode | scan_en``.
With scan_en high, a register behind an inferred gate is clocked only while its functional enable
is high, which nothing controls in shift, so every chain fills with unknown bits::

    SCAN chain  1:  3367 flops,  3432 bits checked,  3432 wrong
    SCAN FAIL: 20593 wrong bits

With SE of those gates joined to scan_en in a copy of each netlist, all 32 chains shifted the
pattern exactly, inverted where a chain's length is odd. The connection belongs in the flow (the
scan swap can join the SE pin of every clock gate to the test enable, as ``clock_gate`` does); it
also opens those gates for capture in test mode. Until then ``make LEVEL-scanflush`` fails at every
level and ``make LEVEL-scanflush-fault`` refuses to run.

Four-state run
--------------

In the ``packets`` run from an unknown start, ``ctrl_turbo_info[18]`` at the bank's port is unknown
at all 20,230 edges after the core reset. It carries ``last_half`` of the turbo sequencer, which
compares the half count with the iteration setting, and neither is set by the reset. The bank's
``stat_collision`` is unknown at one edge, the bank collision assertion of ``hasp_fec`` fails at
409.5 ns, and the third packet (a Viterbi block, tag 0x0012) never leaves::

    FOURSTATE: u_bank.ctrl_turbo_info unknown at 20229 edges
    FOURSTATE: u_bank.stat_collision unknown at 1 edges
    BENCH FAIL: no beat in or out for 20000 clk cycles: output missing for packets packet 2 (type 4, tag 0x0012)

The same run in two states from all zeros passes (30 packets, 3689 cycles), so the stall rests on
values that no reset sets. A probe inside the bank's output packer shows the loop that keeps the
unknown. ``decision_source`` has no reset and is loaded from the command list at
``decision_read_next``, which follows ``decision_take``, and that reads
``decision_valid[decision_source]``. So once the Viterbi command is queued (404 ns), take, finish and ``decision_read_next`` are
unknown and ``decision_source`` never settles. The first decision beat (407 ns) then makes
``decision_unclaimed``, and with it ``stat_collision``, unknown. Hardware is not caught there, since
``decision_source`` takes the queued entry one clock after it is written, whatever its start value,
but the simulation is. A reset of ``decision_source`` would clear it. Every top output and every valid, first and last
at the partitions' ports was known throughout.

Not checked
-----------

* Equivalence of a routed netlist, since no level is routed yet.
* The four-state run of the other bench runs, and the scan shift after the repairs of detailed
  placement (the check reads the stitched database).
* Capture in test mode, and shift timing, since the bench runs without delays.
