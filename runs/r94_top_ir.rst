Top IR drop
===========

The top's whole sign-off r90k failed its IR check. VDD was not in one piece (fixed in r90n), and
VSS dropped 13.746% (96.2 mV at ``u_bank``) against the top's share of 1.7% (11.9 mV at 0.7 V), fed
at the assumed bumps on M9. The report puts every partition and SRAM at one node in its middle, and
the largest currents ran in M8 near the bank's middle, as if the bank's 225 mA entered at one place.

How the check feeds a hardened block
------------------------------------

The sign-off check runs OpenROAD's static analysis, so we built a small case for it: a 43.2 um
block with eight VSS straps on M6 as its pins, the top's M7 to M9 straps over it and 32 M6-M7 vias on
its VSS pins. The analysis writes its network as SPICE (``write_pg_spice``). The block's whole
current sits at one node at the centre of its pin shapes, and that node is joined by 1 mOhm to one
point of each pin strap, the point nearest to it::

    R0 ITermNode_M1_43200_41144 Node_M6_43200_22244 R=1.000000e-03
    ...
    I0 ITermNode_M1_43200_41144 0 DC 2.043e-02

From there the current runs along the thin M6 pins to the vias, and 48% of it went through the 8
vias of the M7 column nearest to the centre. The SRAMs' M4 pins are fed the same way. A partition
draws its current through every via on its pins, spread by its own grid, so the check overstates
the drop at each hardened block and in the grid around it. On the bank (333 um wide, 840 vias a
rail) nearly all of the current enters at its middle, and the channel above the bank's middle read
43 mV in r90k for that reason.

We wrote our own check for this (``make ir-spread``, scripts/ir_spread.tcl). It reads the same
layout, instance power, partition power, bumps and kit resistances as the sign-off check. Each
partition and SRAM is taken off the supply net, its pins stay as wires, and a small sink on every
via that lands on its pins draws an equal share of its power. ``make ir-spread-fault`` keeps only
the bumps within 100 um of the south edge and must fail.

Cause
-----

With the current spread over the pins, the old grid still failed. On the r90k layout and bumps VSS
read 6.42% (44.95 mV at a FIFO macro) and the bank's worst via 21.1 mV. The M8 and M9 straps, 1.6 um
every 21.6 um, were too thin between bumps 43.2 um apart, and the top's SRAMs (the four two-clock
FIFO macros draw 7 mW each in 234 um2) reached M7 over one or two thin M5 straps each. Row ends in
the channels reached M7 only over long M2 rails.

Fix
---

- M8 and M9 straps 2 um wide with 1 um between them, a strap of each rail every 6 um. 2 um is the
  deck's widest M8 and M9, and 1 um its spacing for wide metal.
- Over the top's SRAMs, M5 straps every 1.08 um and M7 straps every 2.7 um, joined to M6 and M8.
- One more M6 pair in the channel between the bank and C0 (it runs under the notch floor too) and in
  the halo above C0, where it serves the row ends beside the strips. Its place follows the bank
  height and the notch gap, so the late change gets it too.
- M7 over the rest of the die keeps its width, pitch and offset, so the tracks between its straps
  over C0 are unchanged.
- The bump sites stay every 43.2 um with 16 um pads and none in the notch. They now lie on a lattice
  centred on the die, independent of the M9 straps, and each is fed along every strap of its rail
  whose centre line the pad covers (59 bumps a rail, 1590 and 1584 feed points).

We tried the changes one at a time on the r93 layout, with its grid rebuilt in OpenROAD and the
power of r90k taken by instance name (the master's average for the 235,312 instances whose names
changed), so these figures are estimates:

==============================================  ==========  ==========  ==============================
grid (own check, worst node)                    VDD (mV)    VSS (mV)    worst place
==============================================  ==========  ==========  ==============================
r93 grid                                        55.11       44.68       FIFO macros; bank 35.7
M8 and M9 2 um every 6 um                       20.88       19.28       FIFO macros; partitions 3.3
and SRAM M5 straps every 1.08 um                15.49       17.20       row ends above C0's east strip
and SRAM M7 straps every 2.7 um                 15.48       17.20       the same row ends
and an M6 pair above C0                         10.29       10.51       FIFO macro; channel under C0
and an M6 pair between the bank and C0          10.29       7.88        FIFO macro (committed)
==============================================  ==========  ==========  ==============================

Denser M6 straps over the SRAMs left some of their M5 straps unconnected (the analysis stopped on
the broken net) and were not kept.

Results
-------

r94a is the top routed on 784ee18 with the new grid, r94f on ce04b4f (the new grid and the main
flow of the time). The router reported no violation on either. r94b is the cluster's own power
run (57.706 mW), which the top needs.

==============================  ======================  ==========================================
check                           before                  after
==============================  ======================  ==========================================
own check, VDD                  7.873% (r93, estimate)  1.477%, 10.34 mV at a FIFO macro via (r94d)
own check, VSS                  6.383% (r93, estimate)  1.207%, 8.45 mV at a FIFO clock buffer (r94d)
partitions' worst via           23.3 mV (r93, est.)     3.27 mV at C0 (r94d)
sign-off ir, VSS                13.746% at u_bank       6.299%, 44.1 mV at u_bank (r94g)
sign-off ir, VDD                not judged              6.074%, 42.5 mV at u_bank (r94g)
sign-off ir, other nodes        43 mV (cells, r90k)     9.63 mV at a FIFO macro node (r94g)
==============================  ======================  ==========================================

The own check ran on the layout and power of r94c (r94d) and of r94g (r94h, 1.485% and 1.135%,
10.39 mV at the same FIFO macro). ``make ir-spread-fault`` failed as it must, at 114.2% (VDD) and
112.5% (VSS) (r94e).

The sign-off check of r94c gave the four clusters no power: it found no whole run of the cluster
and took 0 W without a note (``"u_cluster_0" "0.0"`` in its script), so its total was 204 mW where
the own check counted 435 mW. r94g judged r94f again with a scratch copy of the configuration that
adds ``macro_mw.lane_cluster = 57.706`` (r94b), not committed, and counted 436 mW. Its worst node is
still the bank's single node. The clusters' nodes read 2.8 to 7.8 mV, the worst other node 9.63 mV
(a FIFO macro) and the worst cell 8.56 mV (VSS, in the channel above the bank's middle)::

    fail drop/VDD: 6.0737 % (at most 1.7), 42.5 mV at u_bank (170.856, 419.127)
    fail drop/VSS: 6.2991 % (at most 1.7), 44.1 mV at u_bank (170.856, 418.743)

What stays open
---------------

- Sign-off's IR check fails at the partitions' nodes by the way it feeds a hardened block. The own
  check stands in for it there.
- The floorplan logs 55 PDN-0110 warnings (no M4-M5 via under the last SRAM M5 strap at the east
  edge of the schedule RAM) and 3 PDN-0257 warnings (rails in the SRAMs' halos with no via up over
  two strap pitches, since the SRAM grid's M5 replaces the core's there). The own check reads those
  rows within the limit, and the warnings stay.
- The deck has not run on the new grid (about 100 minutes on the top). M8 and M9 use the deck's
  largest width and its wide-metal spacing.
- Timing of the routed tops is not judged here. r94f read -341.2 ps setup and -26.7 ps hold in the
  flow's final report, against -477.4 ps and +7.4 ps for r96d on the old grid. The top's timing
  moves that much between runs of the same flow.
- The figures rest on the typical-only SRAM views and the specification's macro powers, so they are
  estimates.
