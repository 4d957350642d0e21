Continuous-integration run of d252a49
=====================================

We ran the test command of the README (``.ci/run``, which calls ``make ci``) on a fresh clone of d252a49 with
an empty home folder, on 15 cores. It ended with exit 0 after 68.5 minutes, most of it the top's mutants. It is
the first run in which the cluster is routed, the mutants of every level are drawn, and the last netlist of
each level is proved equal to its RTL.

==================================  ===========================================================================
Step                                Result
==================================  ===========================================================================
design descriptions                 unchanged
lock, design, bench, coverage       pass at every level, about 7 minutes; coverage at least 99.1% of lines
                                    and branches
four-state run (``packets``)        pass, no control output unknown after the core reset
mutants, lane cluster               25 of 30, control 15 of 20, 8 minutes at six jobs (open)
mutants, message bank               24 of 30, control 17 of 20, 4 minutes at six jobs (open)
mutants, top                        24 of 30, control 17 of 20, 52 minutes on one core beside the flow (open)
cluster: placement to routed GDS    setup +0.4 ps, hold +15.1 ps (flow figures), no router DRC violation
bank: placement and views           setup +16.1 ps, 51.5% of the free core
top: placement on those views       setup -41.9 ps, TNS -115.9 ps (listed)
floorplan and scan checks           pass at every level
early sign-off                      pass at every level
equivalence of the last netlists    proved: cluster routed, bank and top placed
scan shift                          6, 6 and 32 chains shifted clean
==================================  ===========================================================================

The top's worst paths end at the clusters' pins: the core reset register to C3's reset pin (-41.9 ps) and the
sequencer's ``ctrl_send`` and ``ctrl_param_*`` registers to the clusters. The cluster's views now come from its
routed database and carry a clock insertion delay of about 345 ps, while the top's clock is still ideal, so each
path into a cluster loses that delay::

    -344.9  564.1   clock network delay (ideal)
            707.8   data arrival time
            -41.9   slack (VIOLATED)

The top's clock tree is meant to balance each partition's clock pin against its insertion delay, which gives
the delay back. Until the top is built that far, the figure stands in the open items. With the cluster's placed
views (run r40, one placement) the same top placed at +53.6 ps.

Not run: the top's and the bank's clock trees and routing in this run (the bank's routed trial is r13f), flat
timing across the levels, and the whole sign-off of any level (the cluster's is r13e).

A second run on cb5703d, after the equivalence targets were renamed, gave the same figures at every step through
the scan shift. Its draw of the top's mutants was still running when this record was written.
