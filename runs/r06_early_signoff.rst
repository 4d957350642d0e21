Early sign-off of the placed cluster
====================================

``signoff run signoff/lane_cluster.toml --early`` was run on two placed cluster DEFs: the trial netlist
of r01 and the RTL of r07. Both gave SIGNOFF PARTIAL with every early check passing: the lock, the tap
rule, and the constraints in both modes at every corner::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 10 s
            note: only taps were judged, by the rows and by the 48375 of 48375 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 125 s
    PASS  constrained  19 of 19 items passed, 125 s
    PASS  sdc          20 of 20 items passed, 126 s
    figures: timed_endpoints=45774 exceptions=5 excepted_endpoints=6

=======================  ===========  ===========
                         trial (r01)  RTL (r07)
=======================  ===========  ===========
timed endpoints          37,690       45,774
exceptions (endpoints)   5 (6)        5 (6)
run time                 55 s         126 s
=======================  ===========  ===========

The bank's early run (r08) first failed on its stream budgets and passed once they followed the
partition rule, with 53,824 timed endpoints. The early run judges no slack, clock latency or reference
pin, so the port budgets that count from the mean clock arrival are judged only in a whole run. The
top's early run was not made: its configuration reads the partitions' views from the shared build
folder, which this flow's runs do not write.
