Revision B: the late change's bank and top
==========================================

Revision B moves the notch floor south by 9.45 um and the bank's north edge by 8.10 um, with C0, and leaves the
die and the clusters as they are (specification, "Late change"). Its levels ``message_bank_b`` and
``hasp_fec_b`` are built by the same scripts as revision A with ``REVISION=b``, from revision A's synthesized
netlists and scan order. All runs were made in the worktree's own build on four cores (``FLOW_CPUS=8-11``).

Revision A after the change
---------------------------

The change touches ``flow/tile.tcl``, ``flow/global_place.tcl``, ``flow/scan_stitch.tcl``, the bank's settings
and the ECO stage, so every level of revision A rebuilds. Rebuilt with the committed flow (r103h), every level's
DEFs from floorplan to ``final.def`` and its LEF came out byte for byte those of r99's layouts, and so did the
partitions' timing views. The top was rebuilt last, after the ECO stage's change, from detailed placement to views. The top's timing views differ from those of the reference build, which
were written before its last final DEF, so they were not compared.

The bank placed on its own (r103a)
----------------------------------

The first build placed the bank from scratch in its outline and stitched the chains in revision A's order.
Placement read +65.7 ps and the floorplan check 58.5%, but the chain check read chain 1 open after 2,529 flops:
timing repair had put a CKINVDCx16 into the chain, and the check followed BUF, INV and HB cells only. The check
now follows the kit's clock inverters too, and all 16,150 flops are reached.

Global route then failed (GRT-0116) on 110,230 overflowing gcell edges, 187 of them short of raw tracks, where
revision A's bank ends with 11,879 over the adjusted capacity and none short. The half perimeter of the placed
nets showed the cause::

    revision A (r99)   all nets 1,288,070 um   chain nets 146,205 um
    r103a              all nets 1,490,859 um   chain nets 306,531 um

Revision A's chain order follows revision A's placement, and a placement that does not see the chains scatters
it.

Three ways to keep the chains short (r103b, r103c, r103e)
---------------------------------------------------------

* r103b mapped revision A's global placement into the new outline (x kept, y by a piecewise-linear map between
  the die's and the macros' edges) and ran an incremental global placement from it: 1,388,862 um, chain nets
  237,960 um, +48.5 ps at placement. The placer spread the cells far from their start. Not routed.
* r103c legalized the mapped placement without a global placement of its own: 1,282,532 um, chain nets
  162,677 um, +47.3 ps at placement, 57.6%.
* r103e joined the chains in revision A's order ahead of an ordinary global placement, so that the placer
  weighs them with the other nets: 1,328,119 um, chain nets 168,739 um, +56.0 ps at placement. Committed.

The trial global route (ahead of the clock tree) judged the two placements:

=================  ================================  ===============  ==================
Placement          Edges over the adjusted capacity  Wire (um)        Setup on the routes
=================  ================================  ===============  ==================
revision A (r99)   8,005                             1,673,830        -64.7 ps
r103c              40,921                            1,910,570        -383.6 ps
r103e              42,526                            1,794,442        -159.1 ps
=================  ================================  ===============  ==================

None of the edges was short of raw tracks. r103c also went through the clock tree and global route of the flow:
53,523 edges over the adjusted capacity, and hold at posterior macro 0's write data at -242 ps after repair,
because the clock wires to the macros detour round the congestion. It was not routed further.

The macro row (r103d)
---------------------

With the macro row centred, the south band loses 4 um of its 28 um, and it carried most of the overflow:

==============================  ===========  ==========  ===========
Horizontal overflow (tracks)    south band   macro row   north band
==============================  ===========  ==========  ===========
revision A (r99)                5,213        2,716       3,027
r103c, row centred              20,107       4,833       6,474
r103d, row at A's place         8,567        10,843      17,606
r103f, row centred              11,042       4,953       10,020
==============================  ===========  ==========  ===========

r103d kept the macro row at its distance from the south edge, so that the north band alone lost the 8.10 um.
Global route failed (GRT-0116) with 77,144 tracks of overflow, 24,516 edges short of raw tracks, tightest at
(41.0, 134.5) um in the north band under C0's bus. The row stays centred, as in revision A.

The routed bank (r103f)
-----------------------

r103f ran the flow with the chains joined from floorplan to views, 25 minutes on four cores. The floorplan check passes with
58.1% (12,376 um2 of cells over 21,309 um2), and every planted fault of ``make message_bank_b-check-faults`` is
caught. Detailed routing ends with no violation, but timing is far from closed::

    8_global_route   worst slack max -244.9   worst slack min -99.4
    9_detail_route   worst slack max -141.4   worst slack min -38.9
    10_final         worst slack max -141.4   tns max -37480.8   worst slack min -38.9

The worst setup paths start at ``forward_source`` registers at the bank's west end (x = 12 um) and end 200 to
300 um east in the turbo gather registers (``items``) and the cluster ports, through ten buffers along the south
band. The same registers stand as far apart in revision A, where those paths meet timing. Global route took
1,992,817 um of wire against 1,748,161 um in revision A, with 43,521 edges over the adjusted capacity against
11,482. Hold misses are at the posterior load beats (``u_posterior.g_load``).

The route's reserve (r103i, r103j)
----------------------------------

r103f's global route kept a quarter of every layer's tracks in reserve (``layer_adjustment`` 0.25, as in
revision A), and none of its 43,521 overflowing edges was short of raw tracks: the detours it took to respect
the reserve lengthened exactly the paths along the bands. r103i ran global and detailed routing again on
r103f's clock tree database with a reserve of 0.15 for revision B alone:

==================  ================================  ===========  ==================  ==================
Run                 Edges over the adjusted capacity  Wire (um)    Detailed route      Router violations
==================  ================================  ===========  ==================  ==================
r103f, 0.25         43,521                            1,992,817    -141.4 / -38.9      0
r103i, 0.15         3,597                             1,907,709    -130.5 / -4.0       0
==================  ================================  ===========  ==================  ==================

Setup and hold in ps after the detailed route stage's repair. The setting is committed for revision B, and
r103j rebuilt ``message_bank_b`` with it from floorplan to views in 28 minutes. Its detailed route is byte
for byte r103i's, and the final report reads::

    10_final   worst slack max -130.5   tns max -17219.9   worst slack min -4.0   tns min -7.6

The floorplan check reads 58.1% again, the routed netlist passes equivalence with the RTL and the scan shift
through its six chains.

The top (r103g, r103k)
----------------------

``hasp_fec_b`` joins revision A's top's chains (30 and 31) the same way before its global placement and reads
the clusters of ``build/lane_cluster``. r103g ran on r103f's bank, r103k on r103j's. In r103k the ECO stage had
first stopped on a net it had destroyed: it took out two hold buffers in a row, and the first one's output net was
still on the list of nets to reroute. The stage now drops such a net from the list before destroying it. With
that, r103k ran from floorplan to views in about 12 minutes. Its floorplan check passes: channels 10.37 um at
most, the notch clear on every layer, every pin on its side, both chains whole. Against revision A's last routed
top (r98u, the layout of r99):

================  ==================  ==================  ==================
Stage             hasp_fec_b (r103k)  hasp_fec_b (r103g)  hasp_fec (r98u)
================  ==================  ==================  ==================
placement         -129.3              -119.2              -188.5
clock tree        -422.3 / +2.6       -384.6 / +5.0       -404.4 / +3.4
global route      -48.6 / -20.0       -135.4 / -41.1      -10.4 / -37.5
detailed route    -34.5 / +17.4       -71.4 / +11.4       +0.7 / +16.8
ECO stage         +13.8 / +7.1        +3.8 / -17.4        +11.3 / +1.9
final             +13.8 / +7.1        +2.2 / -17.4        +11.3 / +1.9
================  ==================  ==================  ==================

Setup and hold in ps, at the slow and fast corners. Global route overflows by two tracks on two gcell edges
(revision A: one), and detailed routing ends with no violation. In r103g the ECO stage's useful skew had left a
hold miss of 17.4 ps at FF on the scan inputs of the turbo sequencer's idle counter, whose clock it delayed by
three buffers.

The routed netlists of r103j and r103k pass equivalence with the RTL (``make message_bank_b-equivalence``,
``make hasp_fec_b-equivalence``), and the scan shift runs through all 32 chains of ``hasp_fec_b`` with the
clusters and ``message_bank_b`` (``make hasp_fec_b-scanflush SCAN_STAGE=10_final``, 0 wrong bits), as they did
on r103f and r103g. Every pin of the top's final DEF on the west, north and south edges has revision A's coordinates,
and the 67 ``m_bits`` pins keep their x and their order, 9.45 um lower (compared by a scratch script, not the
project's pin comparison). ``make hasp_fec_b-bumps`` gives 56 VDD and 56 VSS sites, against 59 each in revision
A, since the grown notch takes three of each. The routed top is drawn in ``doc/images/hasp_fec_b_routed.png``
(``make hasp_fec_b-picture STAGE=final PICTURE_RESOLUTION=0.5``).

Figures
-------

========  ================  ===============  ===========  ===========  ==========================================
Run       Level             Stage            Setup (ps)   Hold (ps)    Note
========  ================  ===============  ===========  ===========  ==========================================
r103a     message_bank_b    global route     +65.7 (p)    \-           110,230 overflow, 187 short; stopped
r103b     message_bank_b    placement        +48.5 (p)    \-           incremental from A's mapped placement
r103c     message_bank_b    global route     -28.9 (ct)   +11.7 (ct)   A's placement legalized; 53,523 edges over
r103d     message_bank_b    global route     +0.9 (ct)    +5.6 (ct)    row at A's place; 77,144, 24,516 short
r103e     message_bank_b    trial route      +56.0 (p)    \-           chains joined; 42,526 edges over
r103f     message_bank_b    final            -141.4       -38.9        0 router violations, 58.1%
r103g     hasp_fec_b        final            +2.2         -17.4        on r103f's bank; 1 edge over
r103i     message_bank_b    detailed route   -130.5       -4.0         reserve 0.15 on r103f's clock tree
r103j     message_bank_b    final            -130.5       -4.0         committed flow; 3,597 edges over
r103k     hasp_fec_b        final            +13.8        +7.1         on r103j's bank; 2 edges over
========  ================  ===============  ===========  ===========  ==========================================

(p) at placement, (ct) after the clock tree.

Open
----

* ``message_bank_b`` misses setup by 130.5 ps (TNS -17.2 ns) and hold by 4.0 ps (r103j): at 58% the bank's
  bands must carry revision A's horizontal wires in 13% less height, and revision A's bank already overflowed
  its adjusted capacity. Neither split of the lost height between the bands serves. Not tried: another
  arrangement of the macro row, and placing the turbo gather registers nearer the rotators' sources.
* ``signoff run --early`` was run on ``message_bank_b``'s placed DEF with revision A's configuration
  (``--out build/signoff/message_bank_b.early``): SIGNOFF PARTIAL with placement, exceptions, constrained and
  sdc passing. Revision B's own configurations come from another branch, so CI's early runs on both B levels
  have not run. No sign-off check beyond that was run on revision B.
