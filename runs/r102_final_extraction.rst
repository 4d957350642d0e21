Final timing on extracted parasitics
====================================

The flow's routed report read the bank's setup at -8.8 ps where sign-off read +4.9 ps on the same
final DEF, and CI's slack gate read the flow's figure. The final stage timed the layout in the
layout tool, on its own extraction, with the constraints read before the wires were extracted.
We traced the gap on the bank's final layout of run r97c (the same DEF as r99b), moved the final
timing to OpenROAD with the kit's extraction, and timed every level's final layout again.

Causes
------

On the bank's worst path (``m_bits_tready`` into ``u_packer.m_bits_tvalid``) the flow and sign-off
differ in three ways (r102a):

- The reference register of the port budgets. The SDC's ``at_mean_arrival`` chose
  ``u_posterior.g_group[1].data_q[0]`` while the constraints were read, before extraction, in a
  session with both corners and both modes. On the extracted wires its clock arrives 9 ps after the
  registers' mean at SS. Sign-off chose ``perm_square[22]``, 0.01 ps from the mean. This moved the
  input's launch by 11.5 ps.
- The timer. With sign-off's own SPEF and ``perm_square[22]`` fixed as the reference, the layout
  tool read the path at +0.1 ps and OpenROAD at +4.9 ps, exactly sign-off's figure. The difference
  is in the net delays (``_090421_``, an AO32x1 behind a fanout of 36, took 42.5 ps against 37.9).
  The tool also counts an output budget from the reference register's early arrival with
  reconvergence credit, where OpenSTA counts it from the late arrival: ``c2_msg_out[8]`` read
  -17.1 ps against +15.4 ps on the same files.
- The extraction. The layout tool's SPEF, timed in OpenROAD, read setup +4.4 ps and hold at SS
  +26.4 ps against +4.9 and +30.7 ps. OpenRCX with the kit's rules but without via resistance (the
  technology LEF gives the cuts none) read setup +7.6 ps. With the kit's via values set on the cut
  layers, it gives the same figures as sign-off's SPEF at every scene.

The derates (5% on cells and wires, 10% on the SRAMs) and the propagated clocks were the same in
both. The partitions' views at the top are the same files in the flow and in sign-off.

Fix
---

- ``flow/final_timing.tcl`` times the final DEF in OpenROAD, in one session for each mode. Each
  session defines its slow and fast scenes first and reads the constraints behind the parasitics,
  so the port budgets count from the mean arrival on the extracted wires.
- ``flow/parasitics.tcl`` holds the extraction: the kit's via resistances on the cut layers,
  ``extract_parasitics`` with the kit's rules, one SPEF (``final.spef``), read under a name that the
  scenes of both corners take. The kit's rules hold one model, so one SPEF serves both corners.
- ``make LEVEL-route`` runs it after the final stage, into ``reports/10_final_timing.txt``, and the
  slack gate reads that report and takes the worst of its modes.
- The timing command is ``TIMING_RUN`` in ``tools/tools.mk``, and ``tools/README.rst`` gives the
  figures that made the layout tool give way here.

Runs
----

All on the final layouts of r99 (the same DEFs as r96i, r97c and r98u), two threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Before: flow's routed report (setup / hold, ps)
     - After: flow's final timing (setup SS / hold SS / hold FF)
     - Sign-off, same DEF (setup SS / hold SS / hold FF)
   * - message_bank (r102b)
     - -8.8 / +7.5
     - +4.5 / +30.0 / +4.4
     - +4.9 / +30.7 / +5.7 (r99b)
   * - lane_cluster (r102c)
     - +1.0 / +15.0
     - +13.1 / +22.0 / +5.5
     - +15.7 / +22.0 / +8.7 (r99)
   * - hasp_fec (r102d)
     - +11.3 / +1.9
     - +8.6 / +12.4 / +11.7
     - +8.6 / +8.8 / +12.7 (r99c)

The bank's final timing with sign-off's own SPEF in place of its extraction gave the same figures to
0.1 ps (+4.5, +30.0, +4.4), so the rests below lie in the timing session, not in the wires:

- On the bank, setup at SS reads 0.4 ps low. A session with both corners chooses one reference register for
  both, the one nearest the mean at the worse of the two.
- On the bank, hold at FF reads 1.3 ps low on the scan paths into ``msg_out_data`` (``g_post_out_side[3].info[18]``
  to ``msg_out_data[469]/SI`` reads +4.4 ps, sign-off +6.7 ps). The cause was not found.
- On the cluster, setup reads 2.6 ps low and hold at FF 3.2 ps low (the SI paths into
  ``u_extrinsic.side_2``, +8.7 ps at sign-off). Hold at SS agrees to 0.1 ps.
- On the top, setup agrees (+8.6 ps) and hold at SS reads 3.6 ps high: on ``m_bits_tready`` into
  ``u_bits_slice.count[1]`` the two-corner session took ``u_sequencer.u_decoder.edges_q[1]`` as the
  reference (746.0 ps at SS) where sign-off took ``u_sequencer.u_ldpc.u_prepare.g_table[1].u_table.index[121][1]`` (742.5 ps).
  This is the one place where the flow reads better than sign-off. Sessions of one corner each
  would remove it, at two more sessions a level.
- On the bank, shift-mode hold at FF reads +11.4 ps where sign-off reads +5.7 ps. In shift mode every clock gate
  has its test enable high, and OpenSTA then passes no rising edge through the ICG, so the
  registers behind the gates are left untimed in this session while sign-off times them. Their
  functional hold, which the same session does time, covers the same scan paths.

``extract_parasitics`` on the bank took about 2 minutes, and each mode's session about 4 to 5
minutes on two threads, most of it in reading the SPEF and in ``at_mean_arrival``.

Slack gate
----------

``scripts/slack_gate.py`` now reads ``reports/10_final_timing.txt``. A copy of the bank's report with
the shift mode's hold set to -0.7 ps failed as it must::

    FAIL message_bank: worst routed hold slack -0.7 ps, not listed as 'message_bank routed_hold_slack'

On the three final layouts the gate reads::

    PASS lane_cluster: worst routed hold slack +5.5 ps
    PASS lane_cluster: worst routed setup slack +13.1 ps
    PASS message_bank: worst routed hold slack +4.4 ps
    PASS message_bank: worst routed setup slack +4.5 ps
    PASS hasp_fec: worst routed hold slack +11.7 ps
    PASS hasp_fec: worst routed setup slack +8.6 ps

so the rows ``message_bank routed_setup_slack`` and ``hasp_fec routed_hold_slack`` leave
``signoff/pending``. ``make message_bank-route lane_cluster-route hasp_fec-route`` ran only the new
timing step, in 18 minutes on two threads; the final DEFs are those of r99.

Not done
--------

- The ECO stage still decides on the layout tool's own extraction (``extract_parasitics
  -for_timing`` with M7's coupling scaled at the top). Sharing ``flow/parasitics.tcl`` with it would
  change the ECO stage's edits and so the layouts, and needs the levels rebuilt from the ECO stage
  and signed off again.
- The final stage (``flow/final.tcl``) still writes its own extracted report into
  ``reports/10_final.txt``. It was left as it is because a change of that script restarts every
  partition's views and so the top from its floorplan. The report is no longer read by any gate.
- No sign-off run was made in this work; the sign-off figures are those of r99, r99b and r99c on the
  same DEFs.
