Message bank global route overflow
==================================

The bank passed its whole sign-off (r97c), but its global route ended over the adjusted capacity on about
11,000 gcell edges, none short of raw tracks. We looked for where the overflow sits and why, moved what the
floorplan lets us move, and measured the result at both bank heights. The global route still overflows.
The row in ``signoff/pending`` stays, with the new figures.

Where and why
-------------

Run r100a is the build of the committed flow as it stood (the layout that r97c signed off). Its trial route
overflows on 8,005 gcell edges and the routed flow's global route on 10,911 at its end. The congestion
report puts nearly all of it on the horizontal layers::

    M2              783718        406932           51.92%             2 /  0 / 1556
    M3             1128943        534623           47.36%             0 /  3 / 71
    M4              843777        533084           63.18%             3 /  0 / 3337
    M5             1202760        472226           39.26%             0 /  1 / 46
    M6              769560        518455           67.37%             2 /  0 / 3288

The map of each layer (the router's gcell grid read per layer) shows it in the south band from x = 40 to
220 um, in the north band from 35 to 105 um and on M6 over posterior macros 4 and 5. The cause is the
capacity of a vertical cut through the macro row. The row blocks M2 to M4 over 84 of the bank's 149 um, so
a cut through a macro column keeps the two bands (M2, M4 and M6 over 61 um) and M6 over the macros, about
3,400 tracks after the 25% layer adjustment. ``make message_bank-cuts`` (new) tables the tracks left on
each cut. On r100a's global route 21 cuts overflow, every one through a macro column, with 86 to 650
tracks left of about 3,400 (``CUTS: 21 cuts with overflow; fewest tracks left, 86, at x = 65.0 um``).

The maps of each layer, the pin-to-pin boxes and the split of a cut's nets below come from one-off reads of
the gcell grid, the route guides and the placed DEF, which are not kept in the repository; the cut table is.
Three kinds of net fill these cuts:

* The crossbars. The forward rotator and the gather network take each of the four read slices to every
  cluster's port, and the reverse rotator and the scatter network bring every cluster's return to every
  slice. Clusters 0 and 1 both face the west third of the bank, so each crossbar crosses the cut between
  them and cluster 2 with about 1,024 wires. The pin-to-pin boxes of r100a's placement cross the macro
  columns between x = 45 and 175 um 3,000 to 3,350 times.
* The macros' own data. A mirrored pair puts its 538 signal pins into one 10 um channel that holds no
  cells, so the registers on them stand in the cell gaps behind the macros, and their nets cross a macro on
  M6. Over posterior macro 5 and the west check stack, 55 to 70% of the M6 demand across a cut is on
  ``rd_out`` and ``wd_in`` nets.
* Port registers away from their pins. Placed freely, cluster 1's output registers stood at x = 130 um
  against pins at 1 to 82 um, and cluster 2's message registers beside its check macros.

The router stops its rounds once no edge is short of raw tracks, whatever the limit on rounds:
r100b's trial route ended after the same 10 rounds with ``-congestion_iterations 100``. So the route is
as good as the placement's demand lets the first passes be.

Changes
-------

* Clusters 0 and 1's check stacks stand at the west end of the row, under and over those clusters' pins,
  with slice 0's pair next to them. Their message buses are not rotated, and slice 0 then sits nearer the
  middle, which every rotated word crosses anyway. Clusters 2 and 3's stacks keep their place between slices
  2 and 3.
* The output registers of the cluster buses (``c*_post_out``, ``c*_msg_out``) and of the stream
  (``m_bits_*``), 1,090 of them, are held behind their pins, in eight rows along the edge, for global
  placement, and released to legalization and repair after it. A port path has only what the port budget
  leaves of the cycle, while the register's input has a whole cycle to cross the bank.
* ``make LEVEL-cuts`` (``scripts/route_cuts.tcl``) writes the cut table of a global route. It fails on a
  database without one, as it did on ``6_detail_place``.

No pin moved, and the outline, macros, halos, pin channels, utilization target, layers and route settings
are as they were.

Runs
----

Trial route overflow is in gcell edges over the adjusted capacity. Seeds 2 and 3 changed only the global
placer's seed (``-random_seed``), in a scratch copy of the scripts that was not committed, because single
placements of this bank differ by up to a factor of two. The committed flow runs seed 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Trial route, seeds 1 / 2 / 3
     - Global route at its end
   * - r100a
     - committed (ec53eca)
     - 8,005 / 10,608 / 13,020 (r100a, r100e, r100f)
     - 10,911
   * - r100b
     - both check pairs at the row's ends
     - 6,727 / 6,605 / 9,977 (r100b, r100g, r100h)
     - 7,960
   * - r100o
     - west pair at the west end, east pair between slices 1 and 2
     - 6,334 / 7,987 / 9,058
     - not run
   * - r100n
     - west pair at the west end
     - 6,484 / 8,313 / 5,325
     - 8,532
   * - r100p
     - r100n with the cluster buses' output registers behind their pins
     - 4,138 / 6,979 / 4,749
     - 8,214
   * - r100v
     - r100p with the stream register behind the ``m_bits`` pins too (committed)
     - 5,110
     - 7,488

Tried and dropped, each on r100b's floorplan:

* r100c, the pairs abutted with no cells between them: 16,745. The bands cannot take the gaps' cells.
* r100d, every macro data register held at the nearer end of its pin channel: 32,147. The channels' M3
  and M5 overflowed (1,140 and 1,938 tracks) as well as the bands.
* r100k, only the posterior read registers held there: 9,737 and 18,281 (seeds 1 and 2).
* r100j, the row 2 um north of the centre: 6,505 and 36,974.
* r100l, without the north band guide: 8,521 and 11,677. r100m, with a second guide in the south band
  (x = 60 to 160 um, 40%): 26,842 and 15,262.
* r100q, the input port registers held behind their pins too (on r100p): 9,088 and 7,506.

The trial routes show the gain more than the global route after the clock tree does: the tree and the
hold buffers add 2,400 to 4,000 edges, and the routed flows of r100b, r100n, r100p and r100v end between
7,488 and 8,532, each on one draw. On r100p's global route 19 cuts still overflow, the worst at x = 65 um
(76 tracks over, in the south band under posterior macro 0), 135 um (73, under the channel of slice 1) and
265 um (50, under the east check stacks). On r100v's, 19 cuts overflow with at least 169 tracks left
(``CUTS: 19 cuts with overflow; fewest tracks left, 169, at x = 145.0 um``).

Routed results
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Detailed route, setup / TNS / hold (ps)
     - After the ECO stage
     - Router violations
   * - r100a
     - -8.8 / -9.5 / +7.5
     - -8.8 / -11.4 / +7.5 (sign-off r97c: +4.9 / +5.7)
     - 0
   * - r100b
     - +0.4 / 0 / +15.0
     - -32.5 / -225.1 / +14.9, 32 port buffers
     - 0
   * - r100n
     - -7.7 / -23.5 / +15.0
     - -31.8 / -71.6 / +15.0, 30 port buffers
     - 0
   * - r100p
     - -15.0 / -198.2 / +15.0
     - -15.0 / -199.7 / +15.0, 3 port buffers (sign-off r100t: setup -30.0 ps, hold +13.0 ps)
     - 0
   * - r100v
     - +2.3 / 0 / +7.7
     - +2.3 / 0 / +7.7, no port buffer (sign-off r100w: setup +15.9 ps, hold +1.6 ps)
     - 0

With both check pairs at the ends (r100b), cluster 2's message registers stood beside its check macros at
x = 256 um, 123 um from their pins, and the port buffer that the ECO stage put at the pin left
``c2_msg_out[14]`` at -32.5 ps. Holding the cluster buses' output registers at their pins removed that
(3 ports need a port buffer, against 30 to 46 before). r100p's worst path then was ``m_bits_tready`` into
the packer's stream register, the bank's tightest input (642 ps outside the bank). The stream register had been
placed in the macro row at x = 170 to 221 um and y = 27 to 102 um, up to 120 um from its pins, and
sign-off's slack check on r100p (r100t, ``--only slack,electrical``) failed on it::

    FAIL  slack        35 of 36 items passed, 589 s
            fail setup/func/SS: -0.030022 ns (at least 0), m_bits_tready to u_packer.m_bits_tdata[3]$_DFF_P_/D; 116 of 34117 endpoints miss, by 1.275 ns in all
    PASS  electrical   13 of 13 items passed, 588 s

With the stream register held behind the ``m_bits`` pins as well (r100v), the flow reads setup +2.3 ps and
hold +7.7 ps on the routed bank, and no output port is over the ECO stage's slew mark. The floorplan
checks pass on r100v's placed database: utilization 51.4% (12,344 um2 of cells over 24,007 um2 free),
SLVT 6.6%, keep-outs, pin sides, macro orientation, routing layers and scan chains. No bank pin moved: the
signal pins of r100v's abstract are those of r100a's.

Sign-off on r100v (r100w, ``--only slack,electrical,clocks``) passes all three::

    PASS  electrical   13 of 13 items passed, 948 s
    PASS  slack        36 of 36 items passed, 949 s
    PASS  clocks       10 of 10 items passed, 2595 s
    figures: period_ns=0.909 setup_slack_ns=0.015867 hold_slack_ns=0.001621

Setup reads +15.9 ps and hold +1.6 ps, against +4.9 ps and +5.7 ps for the earlier floorplan (r97c). The
worst setup path is now an input, ``c0_msg_in_info[10]`` into ``msg_in_map[52]``. The worst hold path is
``m_bits_tready`` into the stream register at FF, which now stands next to its pin. Port skew reads
37.4 ps at SS against 45.45 ps (36.8 ps in r93f), and no clock pin is over the slew limit.

Revision B
----------

Revision B's height follows from the floorplan check's figures on r100b. The cells take 12,340 um2, so 58%
needs 21,276 um2 free, 2,731 um2 less than the 24,007 um2 of revision A. Only the bands lose area, at the
core's width of 332.856 um, which takes 8.20 um off the height. In whole row pairs that is 140.94 um
(``BANK_HEIGHT=140.94``), where the check measures 57.6% (12,284 um2 over 21,309 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Scripts
     - Trial route
     - Global route, first and at its end
   * - r100i
     - r100b's
     - 24,164
     - 32,549 and 29,908
   * - r100r
     - r100n's
     - 30,802
     - 40,615 and 39,819
   * - r100s
     - r100p's
     - 40,286
     - 38,236 and 37,183
   * - r100x
     - r100v's (committed)
     - 42,754
     - 39,678 and 40,717

Holding the output registers behind their pins takes eight rows off bands that are 4 um lower at revision
B, and r100s and r100x are the worst. The global route's setup estimate read -241.3 ps in r100x (-113.8 ps
in r100i). The bands lose 8.1 um, about 340 tracks on every cut (10%), while the cuts through macro
columns keep only 90 to 770 of their 3,400 tracks free on r100p's global route at revision A. No floorplan
change tried here gains that much.

What limits it
--------------

The demand across a macro column is set by the crossbars, which the frozen RTL fixes, and by the macros'
own data, which can leave a mirrored pair's channel only over a macro or through the channel's ends, and
r100c, r100d and r100k showed that the bands and channels cannot take more. A route without overflow at
either height needs more horizontal capacity over the macro row than the floorplan gives. The ways to it
that we see lie outside this work, and each would need its own review:

* cells between the pin halos of each pair (r21b did better by this), which the specification's shared pin
  channel and the floorplan check's ``macro_orientation`` rule forbid,
* a wider M6 strap pitch over the macro row, which the IR check must judge,
* a smaller layer adjustment over the macros, where no cell pins need room for access.

Not done
--------

* Sign-off ran on r100p (slack and electrical, r100t) and on r100v (slack, electrical and clocks, r100w)
  only, the verdict of r100w being SIGNOFF PARTIAL for the checks left out. No whole run has judged the new layout: DRC, LVS, IR, the bench on its netlist, equivalence and
  the rest are not run on it, and the top has not been rebuilt against its abstract.
* The floorplan check's scan chain trace stops at clock inverters (``CKINVDCx20``) that repair puts into
  a chain's fan-out, so it reads chains as open on routed databases (chain 4 of r100a's final, chain 1 of
  r100p's, chain 3 of r100i's placement). It passes on the placed database of revision A, which is where CI
  runs it. The project's scan shift simulation judges routed netlists, and it was not run on r100v. The
  tracer is unchanged.
* Revision B's utilization check fails against the revision A target of 53%, as it must. Its scan chain
  check failed on r100i's placed database for the same tracer reason.
