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
