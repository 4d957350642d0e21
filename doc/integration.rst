Hasp-FEC integration notes
==========================

Hasp-FEC is delivered as one hard block for each of the processor's two decoder tiles. It has one supply, two
clocks and two asynchronous resets, takes LLRs and settings on a 128-bit AXI4-Stream from the demapper on its west
edge, and hands decoded bits to the neighbouring HARQ buffer on the floor of its notch. These notes give what chip
integration needs to place, connect, clock, reset, power and check it. The port behaviour is in *Hasp-FEC
interface*, and the derivations behind the numbers are in *Hasp-FEC specification*.

Two revisions
-------------

The block comes in two revisions with the same RTL, the same synthesized netlists and the same ports:

* Revision A is the base revision. Its notch fits the HARQ buffer of the current stepping.
* Revision B is the late change for the next stepping, whose HARQ buffer is larger. The notch floor is 9.45 um
  further south, the message bank is laid out again 8.1 um less tall at 58% utilization, cluster 0 moves south
  with it, and the top is laid out again. The four clusters are the signed-off clusters of revision A.

We deliver both, because the neighbour's growth still awaits its own area approval, and either can be placed.
Every figure below names the run that made it. Revision B has not been laid out yet. Where a figure of revision
B is missing below, it comes from its first run of ``make signoff``.

Outline
-------

The block is an L: a bounding box with a notch at its north-east corner that the HARQ buffer fills. Both
revisions have the same bounding box and notch wall, so only the notch floor differs.

===========================  =====================  ==========================================
Item                         Revision A             Revision B
===========================  =====================  ==========================================
bounding box (um)            341.712 x 990.9        341.712 x 990.9
notch wall, x (um)           112.752                112.752
notch floor, y (um)          504.9                  495.45 (specification, Late change)
notch (um)                   228.96 x 486.0         228.96 x 495.45
block area (um2)             227,328                225,164
===========================  =====================  ==========================================

Revision A's outline is that of its final layout (run r98u, rebuilt byte for byte in r99), as read by the pin
comparison (r104c). Revision B's values follow from the specification's arithmetic, and its first run gives the
outline as built.

The notch is free of every layer, M1 to M9, and of placement. Nothing of the chip may route over the block on
M1 to M9 either, since the block uses M1 to M7 for signals and M8 and M9 for its power grid. Each revision's
top LEF carries its own L as a polygon on every blocked layer, so the neighbour can be placed into the notch and
abut the floor and the wall.

The block may be placed in R0 or mirrored, never rotated, because ASAP7's layers have fixed directions. Mirroring
moves the notch and the pins of the mirrored edges with it. Its origin must lie on a 0.432 um grid in x and a
2.16 um grid in y (a common multiple of the row height and the M4 pitch), so that its rows, its M4 pins on the
west edge and its M5 pins on the south edge and the notch floor land on the chip's rows and tracks.

Pins
----

The pins of revision A's final layout, as read by the pin comparison (r104c). Coordinates are pin centres from
the block's origin.

===========  =====  =====  ============  ====================================================================
Edge         Pins   Layer  Pitch (um)    Place (um)
===========  =====  =====  ============  ====================================================================
west         133    M4     0.192         x = 0.042, y = 905.148 (``link_clk``) to 930.492 (``s_llr_tvalid``),
                                         centred on the input FIFO
south        68     M5     0.144         y = 0.042, x = 5.34 (``scan_in[0]``) to 236.46 (``scan_out[31]``)
notch floor  67     M5     0.144         y = 504.612, x = 211.212 (``m_bits_tdata[0]``) to 220.716
                                         (``m_bits_tvalid``)
===========  =====  =====  ============  ====================================================================

No pin stands on the north or east edges or on the notch walls. Between the revisions every west and south pin
keeps its exact shape and layer. The ``m_bits_*`` pins keep their order and their x positions and move south
with the floor by 9.45 um, to y = 495.162 um. ``scripts/pin_compare.py`` checks this on the two final DEFs
(``make pin-compare``), and its table of moved pins is part of the hand-off.

===========================  =====================  ===========  ==============================================
Ports                        Edge, layer            Clock        Timing at the pin
===========================  =====================  ===========  ==============================================
``s_llr_tdata[127:0]``,      west, M4               link_clk     arrive at most 680 ps after the clock edge
``s_llr_tvalid``,
``s_llr_tlast``
``s_llr_tready``             west, M4               link_clk     leaves the block in time for 680 ps outside
``link_clk``                 west, M4               \-           clock
``link_rst_n``               west, M4               \-           asynchronous reset
``m_bits_tdata[63:0]``,      notch floor, M5        clk          leaves the block in time for 320 ps outside
``m_bits_tvalid``,
``m_bits_tlast``
``m_bits_tready``            notch floor, M5        clk          arrive at most 320 ps after the clock edge
``clk``, ``rst_n``           south, M5, between     \-           clock, and asynchronous reset
                             the first two
                             clusters
``scan_en``, ``test_mode``   south, M5              clk          arrive at most 582 ps after the clock edge
``scan_in[30:0]``,           south, M5              clk          582 ps in, 582 ps out
``scan_out[30:0]``
``scan_in[31]``,             south, M5              link_clk     582 ps in, 582 ps out
``scan_out[31]``
===========================  =====================  ===========  ==============================================

In scan test both clock pins take the one test clock (see "Clocks"), and every test input changes after its
edge. ``scan_en`` and ``test_mode`` are timed there at 582 ps after the edge and held from it, against ``clk`` and,
for chain 31 and the link logic, against ``link_clk`` as well. The scan ports and both reset pins take 3000 ps,
30% of the 10 ns shift period, which covers the 582 ps above. In test mode each reset pin is a synchronous input
of its own clock, because the synchronizers are bypassed, and the tester changes it only while ``scan_en`` is
high (*Hasp-FEC interface*, "Resets"). The routed levels of run r119 meet these budgets in the shift mode, the
top with the partitions' views (+365.6 ps setup and +15.0 ps hold in revision A, +309.3 ps and -0.7 ps in
revision B, whose hold miss is a functional path that the shift mode times too).

The timing assumes an x4 buffer driving each input and 5 fF beyond each output. ``m_bits_*`` stand straight
above the block's own output register slice, so the HARQ buffer's pins should face them. ``m_bits_tready``
drives registers only, and the stream behaves as any AXI4-Stream source whose valid comes from a register and
whose data passes one 2:1 multiplexer after its registers.

Clocks
------

``clk`` is the core clock, 1.1 GHz (0.909 ns), with 27 ps of setup and 8 ps of hold uncertainty allowed for the
chip's clock. ``link_clk`` is the demapper's 737.28 MHz (1.356 ns) and is asynchronous to ``clk``. Inside the
block the two meet only at the input FIFO's Gray pointers and the reset handshake, through two-flop synchronizers.
Both clocks must run while either reset is asserted. In scan shift both clock pins take the 100 MHz test clock.

Each pin drives the block's own tree, balanced inside the block. The top's ``clk`` tree feeds each partition's
clock pin early by that partition's own insertion, so that registers of every level see the clock together.
The mean clock arrival at the top's registers, which the chip's clock tree sees as the block's insertion delay:

============  ========  ========  ========
Clock         SS        TT        FF
============  ========  ========  ========
``clk``       816 ps    626 ps    505 ps
``link_clk``  155 ps    107 ps    80 ps
============  ========  ========  ========

These are revision A's, from its top's whole sign-off run (r99c). Revision B's come from its first run.

Timing views
------------

Each level's Liberty views come from its routed database at the slow (SS, 0.63 V, 100 C), typical and fast
corners, each written in a session with that corner's cells alone. ``scan_en`` and ``test_mode`` are left free,
so that the scan arcs are in the views. The SRAM macros have typical-only timing views, which the block's views
take with a 10% derate, so every figure that rests on them is an estimate.

The parasitics are those of each level's sign-off extraction at SS and FF. ASAP7 has one set of RC rules, so
both files hold the same wires.

Revision A's top passes setup (+8.6 ps) and hold (+8.8 ps) in every mode at every corner in its sign-off
(r99c). Timed flat across the levels it misses setup by 10.1 ps at one endpoint, ``m_bits_tready`` into the
output slice, and the skew between port registers across levels reaches 197.1 ps against the 30 ps budget
(r99, as in r98w). Revision B's figures come from its first run.

Power and IR drop
-----------------

There is one supply pair, VDD and VSS, with no power domains. The block's grid ends in VDD and VSS straps on M8
(horizontal) and M9 (vertical), 2 um wide with a VDD and a VSS strap every 6 um, over the whole L. Bumps land on
the M9 straps.

Revision A draws 437.0 mW on the workload run's activity (r99c), of which the macros and partitions count
424.1 mW and the top's own logic the rest. Power rests on the SRAMs' stated power, so it is an estimate.

Of the 2.5% static drop allowed a rail, the block takes all of it internally: 0.8% in each partition and 1.7%
from the M9 bumps down. The package and bumps are therefore outside the block's budget. We assume bump sites
every 43.2 um in both directions on a lattice centred on the die, VDD and VSS alternating, none over the notch
(``signoff/hasp_fec.bumps.toml`` and ``signoff/hasp_fec_b.bumps.toml``). Revision A has 59 VDD and 59 VSS bumps.
Revision B loses six bumps of the row at y = 495.45 um, whose pads its lower floor puts over the notch, and keeps
56 of each. Chip integration must give the real bump sites, and the drop is then computed again.

The sign-off command's IR check joins a partition's whole current at one node, which overstates the drop there.
In revision A it reads 6.11% (VDD) and 6.34% (VSS) at the bank's node (r99), where every other node was within
1.4% when it was first seen (r94g). We list this as a fault of the command. ``make ir-spread`` stands in: it
draws each partition's and each SRAM's power through every via on its supply pins, and reads 1.490% (VDD) and
1.122% (VSS) against 1.7% for revision A (r99). ``make ir-spread REVISION=B`` does the same for revision B on its
first run.

Scan chains
-----------

The block has 32 scan chains between ``scan_in[31:0]`` and ``scan_out[31:0]``. Chains 0 to 23 lie in the four
clusters, 24 to 29 in the message bank, 30 in the top's core logic and 31 in its link logic, the only one clocked
by ``link_clk``. With ``scan_en`` and ``test_mode`` high every clock gate passes its clock. The chains are stitched
by location, and the flops invert from one to the next. ``scan_out`` is low while ``scan_en`` is low, and
``scan_en`` and ``test_mode`` must be low in functional operation.

==========  ============================  ====================================
Chains      Level                         Flops a chain (revision A)
==========  ============================  ====================================
0 to 23     clusters, six each            3,348 (the sixth 3,346)
24 to 29    message bank                  2,692 (the last 2,690)
30          top, ``clk``                  8,287
31          top, ``link_clk``             300
==========  ============================  ====================================

The lengths are those of revision A's final layouts (r96i, r97c and r98u, rebuilt in r99), and shifting through
all 32 chains of the routed netlists passes (r99). Chain 30 sets the shift time. Revision B stitches the bank and
the top again by location, so its chain lengths there come from its first run.

Resets
------

``rst_n`` and ``link_rst_n`` are asynchronous and active low, each synchronized inside the block in its own
domain.

* At power-up both must be low together, over one common interval of at least 24 ``clk`` cycles and 16
  ``link_clk`` cycles.
* ``rst_n`` alone must stay low for at least 24 ``clk`` cycles and 16 ``link_clk`` cycles. It drops every packet
  whose header was read, without status, and cuts an output packet without its TLAST beat, so the HARQ buffer's
  receiving side must be reset with it. The demapper need not be reset: it finishes the packet it has begun, and
  the block discards the rest of a cut packet itself.
* ``link_rst_n`` alone must stay low for at least 2 ``link_clk`` cycles. The demapper sees it as back-pressure and
  continues the stream where it stopped.

What each port does during and after each reset is tabled in *Hasp-FEC interface*, "Ports during and after
reset".

Views
-----

``make handoff`` writes each revision's views under ``build/handoff/A/`` and ``build/handoff/B/``, one folder a
level named by its module (``lane_cluster``, ``message_bank``, ``hasp_fec``). Revision B's ``lane_cluster``
folder holds the same files as revision A's.

=========================  =================================================================================
View                       Content
=========================  =================================================================================
GDS                        the level's layout; the top's has the partitions merged in
LEF                        the abstract; the top's with its L outline, pins and obstructions
Liberty                    timing views at SS, TT and FF
Verilog                    the routed netlist with scan, partitions as instances at the top
SPEF                       parasitics of the sign-off extraction at SS and FF
SDC                        the functional and shift constraints with their common environment
sign-off summary           the verdict, every check's status, the items not passed and the main figures
pin comparison             ``pin_comparison.txt``: every pin of the two revisions' tops, with the moved ones
=========================  =================================================================================

``make release`` then runs the sign-off command with its release bars on every level of both revisions and logs
each verdict in ``build/logs/release/``. A release fails while any item is open.

Open items
----------

Revision A's clusters and bank pass sign-off (r96i, r97c, repeated in r99 and r99b). Its top is SIGNOFF OPEN
(r99c) on two items, and two of the project's own checks fail:

* the sign-off IR check, as a fault of the command (see "Power and IR drop"),
* the trellis throughput goal: 3.20 against 3.6 state steps a lane a cycle on the workload run (r90l),
* flat timing across the levels: setup -10.1 ps at ``m_bits_tready`` into the output slice (r99),
* skew between port registers across levels: 197.1 ps against 30 ps (r99).

Revision B keeps the RTL, so the trellis goal stays open there too, and the IR check's fault is expected to
repeat. Its sign-off configurations compare its bank and top with revision A's final layouts: logic and ports
unchanged at both levels, and at the top every pin and the pin order unchanged but for the ``m_bits_*`` pins.
These checks passed on stand-ins made from revision A's layouts (r104a, r104b). Whether revision B passes
sign-off, and with what figures, is known only from its first run.
