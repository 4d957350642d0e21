Message bank RTL: height and congestion
=======================================

The bank RTL of commit c6f0c5c synthesizes to 53,308 cells with 11,445 registers and all sixteen
macros. In the planned 333.072 x 120.42 um outline it placed at 70.0% of the free core, against the
specification's 53%, and its trial route had two thirds of the die above capacity. The bank height,
which is a parameter of the tile for the late change, was therefore sized from this netlist: at
134.46 um the cells take 53.3% (10,206 um2 over 19,160 um2 free) and every floorplan check passes.

======================  ============  ============  ============  ============
Run                     120.42 um     134.46 um     134.46 um,    134.46 um,
                                                    density 0.52  row 7 um N
======================  ============  ============  ============  ============
utilization             70.0%         53.3%         53.3%         53.3%
placed WNS (ps)         -31.4         -53.1         -42.0         -123.5
placed TNS (ps)         -5,638        -4,407        -1,877        -18,129
trial route WNS (ps)    -30.6         -50.2         -37.7         -127.6
overflowing edges       300,951       147,353       210,673       182,970
die above capacity      66%           47%           55%           44%
======================  ============  ============  ============  ============

The 134.46 um outline with the plan's centred row and a placement density of 0.62 is kept
(``flow/tile.tcl``). A lower density spread the cells no wider, since the port bands and the ends are
the only room, and moving the row north to widen the south band lost timing for little gain.

The crowding stays in the west end and along the south port band, where the placer gathers the
shifters' logic next to the clusters' pins::

    M6   694936  615758  88.61%   4 /  0 / 43079
    [INFO GRT-9011] Tightest area (25.1, 21.7) (27.4, 23.9) um: 149% of what detailed routing can fill; 47.3% of the die is above 100%.

The plan expects the shifters to spread along the bank in bit-reversed LLR order and to cross the
macro row on M6. Nothing in the floorplan asks for that order yet, and the RTL's gates carry no names
that would let regions ask for it, so the bank does not route at this stage.

The worst placed path of the kept outline (-53.1 ps) starts at ``rst_n``: the bank's RTL uses the
reset port straight on 11,445 registers, so the reset tree must fit the 300 ps that the port budget
leaves inside. Grouped apart, the register-to-register paths read -40.6 ps::

    max_delay/setup group reset
    u_scatter.square_term[9][4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  823.3  872.4  -49.2 (VIOLATED)
    max_delay/setup group clk
    items[98]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  850.3  891.0  -40.6 (VIOLATED)

The partition rule registers every port right after its pin; a reset register at the pin would give
the tree a whole cycle. Until then the bank misses the -45 ps target on its reset input alone. A
repair at the layout tool's high effort did not help (-57.4 ps).

The early sign-off run on the 134.46 um placement failed its constraint check on the stream ports,
which had 380 ps outside against the partition rule of at least 582 ps::

    FAIL  sdc          18 of 20 items passed, 274 s
            fail input_delay/func: m_bits_tready: [0, 0.38] ns as written at SS (min at most 0, max at least 0.582)
            fail output_delay/func: m_bits_tdata[0], m_bits_tdata[10], m_bits_tdata[11] and 63 more: [0, 0.38] ns ...

The decoded bits now take 582 ps, which still leaves the top's 320 ps met, and the ready 642 ps. The
early run on the placement of r09 then passed every early check (lock, taps, exceptions, constrained
endpoints, constraints in both modes). Not run: clock tree, hold, detailed routing.
