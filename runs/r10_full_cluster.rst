Full cluster RTL and the tile that follows
==========================================

With its turbo path (commit 23ad23d: step schedule, the four metric stores on ``fakeram7_64x256``,
boundary metrics and extrinsic unit) the cluster RTL synthesizes to 79,124 cells and 18,287
registers, about 12,000 um2 of cells where the plan counted 50,000 cells. In 104.112 x 190.08 um that
cannot place. ``scripts/size_floorplan.py`` asks for 313 um at 62%; the first run at 305.1 um placed
at 63.8%, inside the target, and the tile's cluster height is now 305.1 um. The die becomes
341.712 x 881.82 um, with the notch floor at 464.94 um and the notch still 31.7% of the box.

Metric wire band
----------------

The trial route of that cluster crowds in a band just above the metric macros and over their pin
edges, where the macros' 1,536 data wires leave the shared channel (the band of the design review's
case 8)::

    M5   779109  514770  66.07%   0 /  4 / 13039
    [INFO GRT-9011] Tightest area (28.5, 80.9) (30.8, 83.2) um: 163% of what detailed routing can fill; 15.8% of the die is above 100%.

A partial blockage over that band during global placement holds the cells there to a lower density.

=============================  ===========  ===========  ===========
band above the metric macros   none         20 um, 40%   30 um, 25%
=============================  ===========  ===========  ===========
placed WNS (ps)                +20.2        +18.6        +25.3
trial route WNS (ps)           +21.2        +19.1        +16.8
overflowing gcell edges        17,462       15,571       12,974
die above capacity             15.8%        13.8%        14.6%
=============================  ===========  ===========  ===========

The 30 um band at 25% is kept. Partial blockages steer global placement only: ``check_placement``
takes them for hard ones and fails on the taps under them (DPL-0033), so the stage removes them
before legalization. The worst gcells remain over the west metric column's pin edge at 162%.

All levels in the new tile
--------------------------

=============================  ==============  ==============  ==============
                               lane_cluster    message_bank    hasp_fec
=============================  ==============  ==============  ==============
RTL commit                     23ad23d         23ad23d         23ad23d
synthesized cells, registers   79,124, 18,287  54,334, 12,929  29,219, 9,180
placed cell area (um2)         13,987          10,664          6,560
utilization of the free core   63.9%           55.7%           27.6%
SLVT share                     15.2%           8.4%            15.1%
placed WNS (ps)                +25.3           +3.8            -369.8
trial route WNS (ps)           +16.8           +0.8            not run
overflowing gcell edges        12,974          182,414         not run
=============================  ==============  ==============  ==============

Every floorplan and scan check passes at all three levels. The bank RTL of this commit meets the
clock at placement (worst path from ``ctrl_perm_windows``); its congestion is as in r09, along the
south port band and at both ends, with 53% of the die above capacity.

The top misses by 370 ps, all inside the sequencer's LDPC row preparation (``u_prepare.fifo`` to
``s1_table_index``, a table read whose select fans out to 257 pins). In the 651.78 um tile of r09 the
same logic met the clock with +8.9 ps. In the taller tile the placer stretches the sequencer's
registers from the top's own region down the west column towards the partitions' control pins, and
the table's inner paths grow buffer chains. Tried and dropped:

=========================================  ==============================================
try                                        placed WNS
=========================================  ==============================================
own region 140.4 um tall (die +38 um)      -242.1 ps
inclusive region for the whole top logic   legalization failed (DPL-0036, region too full)
inclusive region for ``u_prepare``         -1030.9 ps
placement density 0.85 or 0.45 (of 0.60)   -253.3 ps, -297.9 ps (with high-effort repair)
timing repair at the tool's high effort    -107.9 ps (kept)
=========================================  ==============================================

The high-effort repair is kept for the top (``tools/hooks/detail_place.tcl``); the worst paths then
run from ``u_ldpc.rows`` to ``record_done`` and still through the row preparation.

A pipeline stage in the row preparation, or registers on the long control wires (the plan allows one
retiming stage on a top wire), would settle it; both are RTL changes. Not run: clock trees, hold,
detailed routing, the top's trial route.

The early sign-off run on the cluster of this record passed every early check with 77,512 timed
endpoints.
