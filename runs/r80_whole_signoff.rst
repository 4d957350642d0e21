Whole sign-off runs
===================

We ran the sign-off command whole, with ``--record``, on each routed level once its flow had
settled. Each run reads the RTL and benches of a clean clone of the named commit and the layout of
the build that the flow made from it.

r80a: lane cluster
------------------

The cluster was routed again on the flow of af102ce, which keeps the port buffers from later
repairs, and signed off on 93937a4 (cluster RTL and flow unchanged since), on three threads in
88 minutes. Every check passed except the mutant bar, which signoff/pending lists::

    PASS  lvs          7 of 7 items passed, 536 s
    PASS  slack        36 of 36 items passed, 2572 s
    PASS  ir           2 of 2 items passed, 2784 s
    PASS  routing      6 of 6 items passed, 3577 s
    PASS  drc          3 of 3 items passed, 4789 s
    OPEN  mutants      1 of 2 items passed, 5268 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    figures: ... power_mw=57.699 period_ns=0.909 setup_slack_ns=0.015689 hold_slack_ns=0.008748
    SIGNOFF OPEN lane_cluster (not signed off): 25 passed; open: mutants

The figures went to runs/signoff.csv, which the command writes. The flow's own routed report gave
setup +1.0 ps and hold +15.0 ps; sign-off's extraction read setup 14.7 ps better and hold 6.3 ps
worse. The routed cluster uses 67.9% of its free core (floorplan checks on 10_final), against 61.3%
at placement, where the utilization target is judged.

r80b: lane cluster with the new cases
-------------------------------------

The same routed cluster was signed off again on 687cc41, whose bench carries the new turbo case at
the sub-block boundary and the other new cases. The mutant bar now passes, and the verdict was FAIL
only because signoff/pending still listed the mutant bar as open::

    FAIL  mutants      2 of 3 items passed, 5365 s
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
            fail pending/all: nothing fails under the pending row lane_cluster:mutants:all: remove the row
    SIGNOFF FAIL lane_cluster (not signed off): 25 passed; failed: mutants

Every other check passed with the figures of r80a, and runs/signoff.csv was unchanged. The row was
removed afterwards. The run was not repeated, so SIGNOFF PASS on the cluster has not been seen yet.

r80c: the bank's mutants on the frozen RTL
------------------------------------------

The bank's draw on the RTL of 5e33aea with the bank port bench (``--only mutants``, six threads,
252 s) passes both bars, so its pending row is removed::

    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught

r80d: the flow through detailed routing at every level
------------------------------------------------------

``make ci-flow`` in the main build on 32d6c08 (the cluster already routed, the bank and the top from
synthesis, the top on the routed bank with port registers) took 24.8 minutes and passed its gates,
with the misses that signoff/pending lists::

    PASS lane_cluster: worst routed setup slack +1.0 ps
    OPEN message_bank: worst routed setup slack -9.1 ps (listed in signoff/pending)
    OPEN hasp_fec: worst routed hold slack -69.4 ps (listed in signoff/pending)
    OPEN hasp_fec: worst routed setup slack -74.8 ps (listed in signoff/pending)
    PASS hasp_fec: no router DRC violation
    [hasp_fec] equivalence PASSED
    SCAN PASS: 32 chains, 16358 shift edges

The bank repeated r50i to the last digit. At the top, the worst setup and the only hold miss are
the tile's ``m_bits_tready`` input into the bank, whose registers are clocked by the bank's own
insertion delay after the tile's ports, and the next setup misses are the bank's outputs into the
sequencer's credit registers (-59.9 ps). The routed top's report also shows the ``scan_en`` tree
over the slew limit (1,248 ps at one buffer), which the flow's gates do not judge. Global routes
ended with 15,828 (bank) and 4 (top) gcell edges over the adjusted capacity, none short of raw
tracks.

Utilization at placement (floorplan checks): cluster 61.3%, bank 51.5%, top's own region 20.6% of
its free core (no target). Outlines: cluster 104.112 by 330.48 um, bank 333.072 by 149.04 um, die
341.712 by 990.9 um (a bounding box of 338,601 um2, of which the notch takes 32.9%).

r80e: the top's mutants on the frozen RTL
-----------------------------------------

The top's draw on 32d6c08 (``--only mutants``, one thread, 48 minutes) passes both bars, so its
pending row is removed::

    all: 86.667 % (at least 85), 26 of 30 caught
    control: 90 % (at least 70), 18 of 20 caught

The survivors are those that the testbench notes argue unreachable (the traceback's extra read
enable, the turbo candidate constant, the settings table reset, the column table entry) and two in
control logic (the posterior word valid and the emit count condition).
