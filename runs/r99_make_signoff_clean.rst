make signoff from a clean checkout
==================================

``make signoff`` had only run the sign-off command on whatever stood in ``build/``. It now rebuilds every level
to GDS and views, the ECO stage included, runs the command whole on each level, then the project's own checks
(floorplan and scan targets, the scan shift through every chain, the four-state run, flat timing, skew across
levels and the top's IR with the blocks' current spread), and writes the hand-off views into
``build/handoff/``. Every step runs into a log of its own under ``build/logs/signoff/``, and make fails at the
end if one failed (0e56116).

r99 ran it in a clean clone of 0e56116 with a build folder of its own, alone on the machine.

The flow
--------

The flow step rebuilt all three levels in 25 minutes, with final DEFs byte for byte those of r96i, r97c and
r98u (the GDS files differ only in their time stamps).

Partitions side by side
-----------------------

The first version ran the two partitions' sign-off side by side on seven cores each. The cluster passed::

    SIGNOFF PASS lane_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The bank failed one check::

    ERROR rtl          0 of 1 items passed, 247 s
            error run: read_verilog: yosys exited with -9: ...; read_slang: yosys exited with -9: no output
    SIGNOFF FAIL message_bank (not signed off): 26 passed; failed: rtl; ...

Exit -9 is the kernel's out-of-memory killer. At that moment 3.6 GB of 47 were left, with the cluster's sign-off
process alone at 17.9 GB. Every other check of the bank passed, with the figures of r97c (setup +4.9 ps, hold
+5.7 ps). ``make signoff`` now runs the levels one after the other (5cb0647), and the bank's whole run was
repeated alone (r99b, below).

The top
-------

The top's whole run (80 minutes on four threads) failed only ``levels``, since it reads the bank's verdict::

    FAIL  levels       1 of 2 items passed, 0 s
            fail message_bank: build/signoff/message_bank/report.json says FAIL
    OPEN  ir           0 of 2 items passed, 1515 s
            fail drop/VDD: 6.1104 % (at most 1.7), 42.8 mV at u_bank (170.856, 419.127) [open: tool: ...]
            fail drop/VSS: 6.3361 % (at most 1.7), 44.4 mV at u_bank (170.856, 418.743) [open: tool: ...]
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL hasp_fec (not signed off): 26 passed; failed: levels; open: ir, goals; ...

Its figures equal r98v's: setup +8.6 ps, hold +8.8 ps, the slice's port skew 40.5 ps at SS, clock slew 27.3 ps
at TT, DRC and LVS clean. The IR check was tried again with sign-off 1.6d and read the same one-node figures at
the bank as in r98a, so its row stays a fault of the command.

The mutants check passed both bars (86.7% and 90.0%), with a note that its proof of the survivors was stopped by
the out-of-memory killer. In r98v the command had not tried those proofs at all (the design is too large). The
survivors are listed in the run's report either way.

The project's own checks
------------------------

=================  ======  ==================================================================================
Step               Result  Figures
=================  ======  ==================================================================================
floorplan          pass    utilization 61.3% cluster, 51.4% bank; SLVT 7.9%, 7.4%, 5.7%; channels 10.37 um;
                           32 chains reach every scan flop
scan shift         pass    6 + 6 + 32 chains of the routed netlists
four-state         pass    no control output unknown after reset
flat timing        fail    setup -10.1 ps on one endpoint (``m_bits_tready`` into the output slice), hold met
                           in both modes, as in r98w
skew across        fail    2,904 register paths over 30 ps, worst +197.1 ps, as in r98w
levels
IR, spread         pass    VDD 1.490%, VSS 1.122% against 1.7% (1.485% and 1.135% in r94h)
hand-off           pass    GDS, LEF, three Liberty views, netlist, constraints and SS and FF parasitics for
                           each level
=================  ======  ==================================================================================

Flat timing and skew are listed in ``signoff/pending`` with their figures.

The bank alone, and the top again
---------------------------------

r99b repeated the bank's whole run alone on the same layout (eight threads, 59 minutes, its largest process at
29 GB)::

    PASS  rtl          6 of 6 items passed, 954 s
    PASS  slack        36 of 36 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 1394 s
    PASS  drc          3 of 3 items passed, 1326 s
    SIGNOFF PASS message_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Its figures are r97c's: setup +4.9 ps, hold +5.7 ps. The top's ``levels`` check then passes on the three runs
(``--only levels``, 2 of 2 items). r99c then ran the top's whole sign-off again alone (four threads, 85 minutes)::

    PASS  slack        36 of 36 items passed, 798 s
    PASS  clocks       16 of 16 items passed, 1041 s
    OPEN  ir           0 of 2 items passed, 1551 s
    PASS  mutants      2 of 2 items passed, 2932 s
    PASS  drc          3 of 3 items passed, 5110 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN hasp_fec (not signed off): 27 passed; open: ir, goals; ...

So the cluster and the bank pass, and the top is open only on the IR row, a fault of the command, and on the
trellis goal, as in r98v.

What was not run
----------------

Nothing of the flow or the sign-off was skipped. The pin comparison between revisions has nothing to compare
until the second revision exists.
