Whole sign-off runs on the layouts of r119
==========================================

The layouts of run r119 (the RTL with the five decoding mends and the shift constraints) went through the sign-off
command again, one whole run at a time on eight threads (``make signoff-level-LEVEL SIGNOFF_CPUS=0-7``), since a
bank run alone reached 44 GB of the machine's 47 GB. No layout changed. The configuration differs from r119's
runs only in the pending list and the top's crossing entries of r119.

Revision A
----------

* lane_cluster: **SIGNOFF PASS**, 29 checks passed, 45 minutes (setup +4.8 ps, hold +9.7 ps; state steps 3.6203,
  check updates 0.907 in the workload run).
* message_bank: **SIGNOFF PASS**, 29 checks passed, 76 minutes (setup +10.4 ps, hold +7.4 ps; mutants 27 of 30
  and 18 of 20). The RTL comparison, which the kernel had stopped in r119, passed.
* hasp_fec: `--only levels` now passes (2 of 2), as both partitions' reports say PASS. The top's whole run of r119
  stands for its other checks.

Revision B
----------

Revision B's levels had their first whole runs.

* message_bank_b: **SIGNOFF FAIL**, 25 checks passed, 52 minutes. A first start was stopped after four minutes,
  when the kernel killed one of its RTL readers for lack of memory beside our IR check; in the second start, run
  alone, the kernel killed one more reader after four minutes at 45.6 GB in use, and the RTL comparison still
  proved every item (16,154 registers). The failures:

  ====================  =========================================================================================
  Check                 What failed
  ====================  =========================================================================================
  slack                 setup -76.9 ps at SS (139 of 34,125 endpoints), hold -22.9 ps at FF (293) and -3.3 ps at
                        TT, one output 4.7 ps short of setup (open, the pending row of r119's flow figures)
  frozen                logic: 4,439 register and output cones differ from revision A's layout
  clocks                port skew 64.3 ps at SS (119 of 2,937 port registers) and 51.1 ps at TT, clock slew
                        63.1 ps at TT on 19 pins, against 45.45 ps and 60 ps
  electrical            slew 344.5 ps at SS at the input of the scan enable tree's scan_enable_buffer_1386
  record                no figures of message_bank_b in runs/signoff.csv
  ====================  =========================================================================================

  Mutants 27 of 30 and 18 of 20, DRC, LVS, IR (0.380%), power (161.4 mW), coverage, bench and gatesim pass.

The frozen logic is a new finding. Revision B is placed again from revision A's synthesized netlist, and the same
flow's timing repair restructures gates on the way (1,066 remapped cells in revision A's bank, 401 in revision
B's), where the frozen logic allows only sizes, buffers, inverter pairs, cloned gates and swapped pins. To keep
revision A's logic, revision B must start from revision A's routed netlist and be repaired by sizes and buffers
only. The port skew and the clock slew come from the long routed clock nets of the next section. Each failure now
has a row in the pending list.

* hasp_fec_b: **SIGNOFF FAIL** on levels alone, 25 checks passed, 111 minutes on four threads, DRC over 700
  windows and clocks (16 of 16) among them. The levels row named the bank's level, where the check names the
  bank's module (``message_bank``); with the row keyed so, ``--only levels,ir`` reads both open. Open in the whole
  run (hold meets, +4.9 ps):

  ====================  =========================================================================================
  Check                 What is open
  ====================  =========================================================================================
  slack                 setup -63.8 ps at SS, the input FIFO's core reset register into C3's ``rst_n`` (9 of
                        21,823 endpoints), and the bank's minimum period 74.1 ps short, from its view
  frozen                logic: 2,792 cones differ from revision A's layout, for the bank's reason
  ir                    VDD 6.783% at the bank's node (the command's one-node model of a block), VSS 10.02% on
                        the row under the notch floor
  mutants               24 of 30, the same six survivors as revision A's top
  record                no figures of hasp_fec_b in runs/signoff.csv
  ====================  =========================================================================================

The drop on VSS is a new finding, and a fault of the layout. In revision B the notch floor (y = 495.45 um) lies on
a VSS rail, and the grid keeps that rail's M1 and M2 followpins only west of the notch's west edge (x < 112.73 um).
The cells of the row below the floor east of it reach VSS only through their own abutted rail from the west, and
the whole row reads 70.1 mV. Our own check, which spreads the blocks' current over their pin vias, reads the same
row (``make ir-spread REVISION=B``)::

    PASS drop/VDD 1.470 % (at most 1.7), 10.29 mV at ir_sink_3343 at (23.1720, 920.7360)
    FAIL drop/VSS 10.135 % (at most 1.7), 70.94 mV at FILLER_1833_4182 at (225.9900, 495.4500)

The grid script must keep that followpin under the floor, which needs a new layout of revision B's top.

Our IR check of revision A's top, on the top's whole run of r119, passes (``make ir-spread``)::

    PASS drop/VDD 1.483 % (at most 1.7), 10.38 mV at ir_sink_3457 at (19.9320, 920.7360)
    PASS drop/VSS 1.121 % (at most 1.7), 7.85 mV at ir_sink_7651 at (22.9800, 888.0000)

Flat timing across revision B's levels, on these runs' parasitics (``make flat-timing -j 4 REVISION=B``, 22
minutes), fails with its bank: setup -76.9 ps and hold -22.9 ps in functional mode, shift setup passes and shift
hold reads -22.9 ps. Skew across levels (``make flat-skew REVISION=B``) fails on 428 register paths at SS (worst
+132.8 ps) and 864 at FF (worst +109.3 ps), against 209 and 1,548 in revision A (r119).

Useful skew in revision B's bank (r120a)
----------------------------------------

The bank of revision B misses setup on the forward rotator's paths from ``forward_source`` at the west end into
``post_out_data``. In r119 the launch clock reaches ``forward_source[112]`` at 352.5 ps and the capture clock
``post_out_data[8]`` at 280.7 ps at SS, so the tree takes 72 ps from a path that misses by 76.9 ps. The stage
after the clock gate ``u_forward_gate`` has two buffers of 58 ps each, which drive long routed wires.

A trial of the ECO stage in a scratch build took the top's useful skew to the bank: registers at the start of a
short path took their clock one buffer higher up the tree, the registers that face the bank's ports kept theirs,
and scan inputs short of hold got hold buffers. With leaves also delayed at the end of short paths, it padded 2,905
scan inputs and the router still had 158,451 violations in its seventh pass, so it was stopped. With early moves
only (35 registers) and scan inputs within 2 ps of hold (482), the router finished, but final timing read worse:

=================================  ==============  ==============
Bank of revision B, final timing   r119            r120a
=================================  ==============  ==============
setup at SS                        -76.9 ps        -105.4 ps
hold at FF                         -21.8 ps        -22.7 ps
=================================  ==============  ==============

A register moved onto the input net of its leaf buffer sits at the far end of that net's long wire, so its clock
came only 6.7 ps earlier, and its clock-to-output grew from 90 ps to 120 ps behind the slower clock edge. Hold went
to the scan inputs of the moved registers. The trial was not committed. The bank of revision B needs a clock tree
whose upper nets are short, or its forward rotator's registers nearer their loads, which means a new layout.

The summaries of the four whole runs, written from their reports by ``scripts/signoff_summary.py``, are in
``runs/r120_signoff/``.

Not run
-------

The top of revision A had no whole run on this configuration; its checks stand from the whole run of r119 and the
three checks run alone since. ``make release`` and the flat timing of revision A on these runs were not run. The
pending rows of revision B's frozen logic, electrical and clock checks were written from these runs, so the whole
runs of revision B have not yet read them.
