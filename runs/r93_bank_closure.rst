Bank closure after r90a
=======================

The bank's whole sign-off r90a missed three checks: VSS drop (0.818% against 0.8%), setup at SS
(-7.7 ps) and port skew at SS (60.4 ps against 45.45 ps). We closed them in the bank's own flow
scripts and judged each change with the check it aims at. Every build ran on three threads, and
each sign-off run had its own output folder.

Causes
------

IR drop. The macro row cuts the rows into pieces, and the core grid's M5 straps keep their 5.4 um
pitch across them. Where a strap stands over a piece's end by only part of its width, the grid
builder drops its vias to the rails::

    [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (275.8500 um, 70.4700 um) for VSS

The VSS rails of the piece between check macro 6 and posterior macro 3 were then fed 5.4 um from
their west end, where the macro's clock buffer and a leaf buffer of the tree stood. Other ends
between macro pairs that lie over 3 um from a strap read up to 4.1 mV in r90a, against 2.5 mV at
most away from the row ends.

Port skew. As run r92a found, setup and hold repair resized and moved the tree's own
cells after the tree builder had balanced them.

Setup. Placement is deterministic (the flow of d992892 rebuilt r90a's detailed placement exactly),
but any change to the floorplan places the bank anew. On the new placement that the straps gave,
the tightest input, ``m_bits_tready`` (642 ps outside the bank, 60 ps more than any other), missed
setup by 34.6 ps in the flow. Its buffer tree had been padded for hold at the root, one BUFx2 in
front of all 68 endpoints that it reaches::

    642.0  980.8 v input external delay
     33.1 1020.7 v port_buffer25124/Y (BUFx6f_ASAP7_75t_R)
     44.3 1065.0 v hold42555/Y (BUFx2_ASAP7_75t_R)
    ...
    -34.6   slack (VIOLATED)

The buffer came from the routing stages: the setup repair on global routes runs hold rounds of its
own (2,173 hold buffers there), on estimates that put the clock later than extraction does.

Changes
-------

- ``flow/message_bank/grid.tcl``: every row end that lies more than half a pitch (2.7 um) from its
  last M5 strap of a net gets a strap of that net next to the end. Rows under the pin-side
  blockages are left out, since their M5 tracks serve the macro pins. A trial build of the core
  grid, taken up again at once, gives the straps' places. Twelve straps are added (five VDD, seven
  VSS), kept one pair pitch (0.192 um) from any other strap: at the pairs' own spacing of 0.072 um
  the grid builder left a new strap out without a message.
- ``flow/message_bank/clock_tree.tcl``: every cell of the tree (``clkbuf_*``) is set dont_touch
  right after the tree is built, and so are the nets of ``m_bits_tready``'s buffer tree, so that
  hold padding goes behind the packer's gates, one register at a time. The ready tree's cells stay free
  for sizing.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Flow's routed WNS / TNS / hold (ps)
     - Sign-off
   * - r93b
     - r90a's placement, tree dont_touch
     - +4.7 / 0 / +15.1
     - setup -1.1 ps on 2 endpoints, hold +8.2 ps; clocks not judged (see below)
   * - r93h
     - straps at the floorplan, tree dont_touch
     - -34.6 / -1079.3 / +15.0
     - VSS drop 0.429% (3.0 mV), VDD 0.418%
   * - r93e
     - r93h, tready's buffer tree dont_touch (cells and nets)
     - -12.1 / -27.9 / +5.9
     - not run
   * - r93f
     - r93h, tready's buffer tree nets dont_touch
     - -8.8 / -9.5 / +7.5
     - setup +3.7 ps, hold +6.1 ps; VSS drop 0.441% (3.08 mV), VDD 0.415%; port skew 36.8 ps at SS
   * - r93g
     - r90a's placement, tree dont_touch, cells kept off the weak rail ends in the clock tree stage
     - stopped in detailed routing
     - not run

Every routed build had 0 router DRC violations. Global route overflow was 16,865 tracks on r90a's
placement and 11,720 to 11,879 on the new one, with no edge short of tracks.

Each of r93f's three checks fails only on its row in ``signoff/pending``, under which nothing fails
now. Sign-off's lines for r93f::

    FAIL  slack        36 of 37 items passed, 1519 s
            fail pending/setup/func/SS: nothing fails under the pending row message_bank:slack:setup/func/SS: remove the row
    figures: period_ns=0.909 setup_slack_ns=0.00371 hold_slack_ns=0.006051

    FAIL  clocks       10 of 11 items passed, 5696 s
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row message_bank:clocks:port_skew/func/SS/clk: remove the row
    pass port_skew/func/SS/clk: 0.036846 ns (at most 0.04545), perm_windows[12]$_DFF_P_/CLK at 0.3443, mean 0.3074; 0 of 2933 port registers over

and for the IR drop of r93h::

    pass drop/VDD: 0.41757 % (at most 0.8), 2.92 mV at clkbuf_leaf_25_clk (198.072, 118.26)
    pass drop/VSS: 0.42929 % (at most 0.8), 3 mV at clkbuf_leaf_25_clk (198.072, 117.99)

Sign-off read r93f's setup 12.5 ps better than the flow's own routed report, where r93b read
5.8 ps worse. On r93f the worst end is the same in both.

A second build from the floorplan with the committed scripts gave r93f's final DEF again.

Not done
--------

- No whole sign-off has run on r93f, so DRC, LVS, the bench and the other checks are not judged
  on it.

- The clocks check of r93b ended in an error after 63 minutes: the disk filled while its audit
  ran (``No space left on device``), so port skew was judged on r93f only (port skew 36.8 ps at
  SS, 23.0 ps at TT and 17.2 ps at FF).
- r93g was stopped once r93f passed slack. Its keep-outs took room that 446 hold fixes at the
  clock tree stage wanted (hold -0.6 ps there in the flow), so that route is not pursued.
- The hold margin of the flow's repair (15 ps) is not reached on r93f (+7.5 ps in the flow);
  sign-off read +6.1 ps.
- Moving early input registers to the registers' mean right after the tree was tried on r93h's
  placement and moved only 17 registers: the early arrivals come later, from repair and routing.
  It is not kept.
