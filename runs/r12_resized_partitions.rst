Partitions resized to the grown RTL
===================================

The cluster RTL grew to 82,308 cells (20,214 registers) with its turbo pipelines and timing copies,
and the bank to 63,732 cells (16,908 registers) with its load slots and registered selects. In the
outlines of r10 the cluster placed at 69.3% and the bank at 57.1%, both outside the floorplan check's
3% band::

    FAIL utilization          69.3% (15156 um2 of cells over 21872 um2 free), target 62.0% +- 3.0
    FAIL utilization          57.1% (12683 um2 of cells over 22217 um2 free), target 53.0% +- 3.0

``scripts/size_floorplan.py`` asked for a cluster 330.48 um tall. For the bank it asked for
143.64 um, which still placed at 57.1%, because the bank's repair grew its cells 7% over the
script's estimate; 149.04 um (ten more row pairs) was then taken from the placed area.

==========================  ==============  ==============  ==============
run of commit 37a4012       lane_cluster    message_bank    hasp_fec
==========================  ==============  ==============  ==============
outline (um)                104.112 x       333.072 x       341.712 x
                            330.48          149.04          947.16 (L)
synthesized cells           82,308          63,732          29,130
utilization of free core    61.9%           52.5%           27.6% (none)
SLVT share                  9.0%            5.8%            16.9%
placed WNS (ps)             +18.5           +2.9            -289.2
widest channel (um)                                         10.37
==========================  ==============  ==============  ==============

Every floorplan and scan check passes at the three levels, and the early sign-off passes at each,
the top's with partition views at all three corners. The top misses the clock in the sequencer's
LDPC row preparation (``u_sequencer.u_ldpc.u_prepare.fifo`` to its column table read), as in r10,
now by more because the die is 65 um taller. Not run: trial routes, clock trees, hold.
