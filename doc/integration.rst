Hasp-FEC integration notes
==========================

Hasp-FEC is delivered as one hard block for each of the processor's two decoder tiles. It has one supply, two
clocks and two asynchronous resets, takes LLRs and settings on a 128-bit AXI4-Stream from the demapper on its west
edge, and hands decoded bits to the neighbouring HARQ buffer on the floor of its notch. These notes give what chip
integration needs to place, connect, clock, reset, power and check it. The port behaviour is in *Hasp-FEC
interface*, and the derivations behind the numbers are in *Hasp-FEC specification*.

Outline
-------

The block is an L: a bounding box of 341.712 x 990.9 um with a notch at its north-east corner that the HARQ
buffer fills.

===========================  =====================  ==========================
Item                         Base revision (A)      Late-change revision (B)
===========================  =====================  ==========================
bounding box (um)            341.712 x 990.9        341.712 x 990.9
notch wall, x (um)           112.752                112.752
notch floor, y (um)          504.9                  495.45
notch (um)                   228.96 x 486.0         228.96 x 495.45
block area (um2)             227,328                225,165
===========================  =====================  ==========================

The notch is free of every layer, M1 to M9, and of placement. Nothing of the chip may route over the block on
M1 to M9 either, since the block uses M1 to M7 for signals and M8 and M9 for its power grid. The top abstract
carries the L, so the neighbour can be placed into the notch and abut the floor and the wall.

The block may be placed in R0 or mirrored, never rotated, because ASAP7's layers have fixed directions. Mirroring
moves the notch and the pins of the mirrored edges with it. Its origin must lie on a 0.432 um grid in x and a
2.16 um grid in y (a common multiple of the row height and the M4 pitch), so that its rows, its M4 pins on the
west edge and its M5 pins on the south edge and the notch floor land on the chip's rows and tracks.

Pins
----

===========================  =====================  ===========  ==============================================
Ports                        Edge, layer            Clock        Timing at the pin
===========================  =====================  ===========  ==============================================
``s_llr_tdata[127:0]``,      west, M4, 0.192 um     link_clk     arrive at most 680 ps after the clock edge
``s_llr_tvalid``,            pitch, centred on
``s_llr_tlast``              the input FIFO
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
``scan_in[30:0]``,           south, M5, 0.144 um    clk          582 ps in, 582 ps out
``scan_out[30:0]``           pitch
``scan_in[31]``,             south, M5              link_clk     582 ps in, 582 ps out
``scan_out[31]``
===========================  =====================  ===========  ==============================================

The timing assumes an x4 buffer driving each input and 5 fF beyond each output, with at most 80 ps of slew at the
output pins. No pin stands on the north or east edges or on the notch walls. ``m_bits_*`` stand in order along
the notch floor, straight above the block's own stream registers, so the HARQ buffer's pins should face them.
These registers form a two-entry register slice, so ``m_bits_tready`` drives registers only and the stream behaves
as any AXI4-Stream source whose valid comes from a register and whose data passes one 2:1 multiplexer after its
registers.

Clocks
------

``clk`` is the core clock, 1.1 GHz (0.909 ns), with 27 ps of setup and 8 ps of hold uncertainty allowed for the
chip's clock. ``link_clk`` is the demapper's 737.28 MHz (1.356 ns) and is asynchronous to ``clk``. Inside the
block the two meet only at the input FIFO's Gray pointers and the reset handshake, through two-flop synchronizers.
Each pin drives the block's own tree, balanced inside the block, and the insertion delay from each pin is in the
block's timing views. Both clocks must run while either reset is asserted. In scan shift both clock pins take the
100 MHz test clock.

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

Test
----

The block has 32 scan chains between ``scan_in[31:0]`` and ``scan_out[31:0]``. Chains 0 to 23 lie in the four
clusters, 24 to 29 in the message bank, 30 in the top's core logic and 31 in its link logic, the only one clocked
by ``link_clk``. With ``scan_en`` and ``test_mode`` high every clock gate passes its clock. The chains are stitched
by location, so their lengths follow placement (about 1,700 flops in a cluster chain and 6,500 in chain 30,
estimates), and the flops invert from one to the next. ``scan_out`` is low while ``scan_en`` is low.
``scan_en`` and ``test_mode`` must be low in functional operation.

Power
-----

There is one supply pair, VDD and VSS, with no power domains. The block's grid ends in VDD and VSS straps on M8
(horizontal) and M9 (vertical), 2 um wide with a VDD and a VSS strap every 6 um, over the whole L. Bumps land on
the M9 straps.

Of the 2.5% static drop allowed a rail, the block takes all of it internally: 0.8% in each partition and 1.7% from
the M9 bumps down. The package and bumps are therefore outside the block's budget. Our analysis assumes bump sites
every 43.2 um in both directions, VDD and VSS alternating and none over the notch. Chip integration must give the
real bump sites, and the block's drop is then computed again from them.

The sign-off command's IR check joins a partition's whole current at one node, which overstates the drop at the
partitions. ``make ir-spread`` draws each partition's and SRAM's power through every via on its supply pins instead
(run record r94).

For planning the chip's power, take about 0.3 W a block at 1.1 GHz (147 mW of macros and about 150 mW of logic,
an estimate until the workload's activity is analysed). The sign-off report of each revision gives the figure from
the workload run.

Views
-----

Each revision is delivered with these views, built by the Makefile from the repository:

=========================  =================================================================================
View                       Content
=========================  =================================================================================
GDS                        the whole block, partitions and macros merged
LEF                        the top abstract, with the L outline, pins and obstructions
Liberty                    timing views at the slow, typical and fast corners, each written on its own, with
                           scan_en and test_mode free so that the scan arcs are in the view
Verilog                    the routed netlist with scan, partitions as instances
SPEF                       parasitics at each corner
SDC                        the functional and shift constraints
sign-off reports           each level and each mode
pin comparison             every pin of the two revisions' top abstracts
=========================  =================================================================================

None of these has been built yet. Figures that rest on the SRAMs' typical-only timing views are estimates.

Late change
-----------

The HARQ buffer of the next stepping grows, and the notch floor moves south by 9.45 um, a strip of 2,164 um2
(9% of the message bank's area left free by macros and halos, rounded to whole rows). The block's RTL and netlists are frozen. The four
clusters are reused as signed off, and the message bank and the top are laid out again in the smaller outline.
Both revisions are delivered, because the growth still awaits its own approval, and either can be placed.

The pin rules between the two revisions are:

* every pin on the west, north and south edges keeps its exact coordinates,
* the ``m_bits_*`` pins on the notch floor keep their order and their x positions and move south with the floor,
* nothing else of the outline changes.

A script of the project compares the two top abstracts pin by pin and fails if a kept pin has moved or the order on
the notch floor has changed. Its report is part of the hand-off.
