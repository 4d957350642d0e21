All three levels from the RTL
=============================

With the tile top in the RTL (commit 1171baa, taken from the commit), every level went through the
flow: the cluster and the bank to a trial global route and their views, the top to detailed placement
on those views. The tile is 341.712 x 651.78 um with the bank at 134.46 um (r08).

=============================  ==============  ==============  ==============
                               lane_cluster    message_bank    hasp_fec
=============================  ==============  ==============  ==============
synthesized cells              44,750          54,354          28,904
registers                      10,935          12,003          9,180
placed cells (no taps)         48,375          70,025          36,211
placed cell area (um2)         8,007           10,402          6,275
utilization of the free core   45.1%           54.3%           29.5%
SLVT share                     7.8%            11.2%           8.0%
placed WNS (ps)                +10.6           -52.3           +8.9
placed TNS (ps)                0               -3,599          0
trial route WNS (ps)           +8.0            -51.9           not run
overflowing gcell edges        0               206,604         not run
scan chains (flops)            6 x 1,823       6 x 2,001       8,880 and 300
=============================  ==============  ==============  ==============

Every floorplan and scan check passes at the top (channels of 10.37 um at most, nothing in the
notch, no partition net bent by more than 2.5 um) and at the bank. The cluster fails only its
utilization, because its metric store and four macros are not in the RTL yet (r07).

The bank's worst path is still its unregistered reset input (r08). Its trial route has 49% of the die
above capacity, worst at 253% in the 26 um west end, where the placer puts the gather permutation
network next to cluster 0's and cluster 1's pins (270 of the 512 ``items`` registers lie there, and
``u_scatter`` sits at the east end the same way).

The top's own worst path runs inside the sequencer's configuration decoder (``committed_index`` to
``ring_used``, 28 gates). The top has no utilization target; its own region could shrink once the
clusters' final height is known. Not run: clock trees, hold, detailed routing, the top's trial route
and early sign-off of the top (its sign-off configuration reads the partitions' views from the shared
build folder).

Permutation networks held in the north band
-------------------------------------------

The north band carries little but cluster 0's ports, so one run held the gather network's registers
over its west half and the scatter network's over its east half, as inclusive regions. Both tries
made the bank worse, because the networks' inputs and outputs lie at the check macros and at the
south pins: with the control registers alone the overflow rose to 367,279 edges (placed WNS -162.9 ps),
with the 512 item registers as well to 547,113 edges (-197.6 ps). The regions were dropped.
