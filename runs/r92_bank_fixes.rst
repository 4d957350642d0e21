Bank sign-off misses of r90a
============================

The bank's whole sign-off r90a (commit 544953e) failed three checks and passed every other one:

- ir: VSS dropped 0.818% (5.72 mV) against 0.8% at the clock buffer of check macro 6.
- slack: setup at SS was -7.7 ps on 21 endpoints (-62 ps in all), from the scatter map's target
  registers into the check port result entries, and on some port paths.
- clocks: port skew at SS was 60.4 ps against 45.45 ps (5% of the period). 322 of 2933 port
  registers were over, with ``side_0[3]`` latest at 348.8 ps against a mean of 288.4 ps.

We rebuilt the bank from its placed database in a build of its own, from the clock tree stage on,
with the flow of 015507d. Its routed database matched r90a's byte for byte (final DEF), so r90a
serves as the baseline.

Causes
------

Port skew. The late port registers all hang on one branch of the tree, which runs through a chain
of repeaters to the port bands along the bank's far edges. The flow's own timing after the tree
builder showed no port register more than 20 ps after the mean. At the end of the clock tree
stage, after setup and hold repair, the same branch arrived up to 69 ps after the mean (placement
parasitics, 273 of 2595 port registers over 45 ps), close to what sign-off read. Repair had resized
and moved the tree's cells, which the flow leaves free.

IR drop. The six nodes over 5.6 mV lie on a 9.4 um row fragment between check macro 6 and
posterior macro 3 of group 0. The rail of that fragment is fed near its middle (1.56 mV there), and
the BUFx12f that drives the macro's clock pin stood at its west end, beside a leaf buffer of the
tree. r92a shows that the buffer's size is not the cause (see below), so the weak end of the rail
is::

    clkbuf_macro_u_check_g_macro_6_u_sram_u_macro,VSS,M1,276.4260,70.4700,0.005725
    FILLER_260_5112,VSS,M1,276.2100,70.4700,0.005701
    clkbuf_leaf_38_clk,VSS,M1,276.3180,69.9300,0.004673

Setup. The worst paths launch from the scatter map's registers behind their clock gate, whose
subtree put them 50 ps after the mean, and are captured early at the check results::

    ^ u_scatter.g_split.g_map[21].g_binary.target_q[0]$_DFF_P_/CLK   0.3385
    ^ g_check_port[3].u_results.g_entry[0].data[52]$_DFF_P_/CLK      0.2687 (next cycle)
      -0.0077   slack (VIOLATED)

Changes tried in r92a
---------------------

- The bank's clock tree step sets every cell of the tree (``clkbuf_*``) dont_touch right after the
  tree is built, so that later repairs neither resize nor move them.
- The macro clock buffer of the bank is a BUFx4f (R) in place of the flow's BUFx12f. It drives one
  macro clock pin.
- Setup repair in the clock tree and routed stages aims at 10 ps of margin in place of 0.

None of them is committed, because no check was seen to pass with them (see below). A rebuild with
the final wording of the changed files gave the same final DEF as r92a.

Results
-------

The rebuild took 11.3 minutes from the clock tree to the GDS on three cores, and the abstract and
both timing views were written. Sign-off ran ``--only slack,clocks`` and ``--only ir`` on the
routed bank, side by side on the same three cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - r90a
     - r92a
   * - flow's routed setup WNS / TNS (ps)
     - -9.1 / -104.2
     - -8.9 / -17.5
   * - flow's routed hold (ps)
     - +15.1
     - +15.1
   * - router DRC violations
     - 0
     - 0
   * - global route overflow (gcell edges)
     - 15,173
     - 14,083
   * - hold buffers at the clock tree stage
     - 12,834
     - 10,306
   * - sign-off setup at SS (ps)
     - -7.7 (21 endpoints)
     - -11.8 (27 endpoints, -133.9 ps in all)
   * - sign-off hold (ps)
     - +7.6
     - +8.4
   * - sign-off port skew at SS (ps)
     - 60.4 (322 over)
     - not judged
   * - VSS drop
     - 0.818% (5.72 mV)
     - 0.834% (5.83 mV)

The clocks check had not ended after 56 minutes, when the runs were stopped, so port skew was not
judged. The slack check's sink arrivals put the port registers between 254.4 and 311.3 ps at SS,
against a mean of 278.7 ps, which would be inside the 45.45 ps limit. That is our reading, not the
check's.

The IR drop got worse, at the same place, with the BUFx4f in the buffer's place::

    fail drop/VSS: 0.83357 % (at most 0.8), 5.83 mV at clkbuf_macro_u_check_g_macro_6_u_sram_u_macro (276.156, 68.31)

The scatter map's paths into the check results now meet. Every endpoint that misses is an input
port path: 15 from ``m_bits_tready`` into the output packer's data registers, 11 from
``c0_msg_in_info`` into ``msg_in_map`` (worst -8.1 ps) and one from ``ctrl_perm_square``. The
output packer's registers are captured 31 ps before the registers' mean, and the path from
``m_bits_tready`` (port buffer, a fanout of 33 and a hold buffer, 176 ps) no longer fits the
582 ps budget::

    0.6420    0.9430 v input external delay
    ^ u_packer.m_bits_tdata[33]$_DFF_P_/CLK  0.2478 (next cycle)
      -0.0118   slack (VIOLATED)

Not done
--------

- Port skew was not judged by the clocks check. The tree's dont_touch is the change to try first
  again, alone, with the clocks check run on its own cores.
- IR is open. The fix must feed the west end of that row fragment (a strap or a via over it) or keep
  cells off it. The grid script is shared, so this was not tried.
- The setup miss on the three input ports is open. Port registers captured early could be pulled
  to the mean after the tree, or repaired on the routed database with sign-off's parasitics.
- The setup margin of 10 ps was not tried apart from the other two changes.
