r112: the revised RTL with every flow change, through CI's checks
===================================================================

The revised trellis sequencing and the test-mode reset bypass (run records r105 to r111), the final timing on
extracted wires (r102), the top's clock balance across levels (r101), the bank's congestion floorplan (r100) and
revision B's levels (r103, r104) were put together and run as `make ci` in an empty build folder, on 15 cores,
with the top's mutant draw on one core beside the flow.

Function checks
---------------

The design, bench and coverage checks pass at every level. The workload reads 3.6203 state steps and 0.907
check updates a lane a cycle. The partitions' mutant draws pass both bars. The top's draw catches 24 of 30
(control 16 of 20), the same survivors as r106n, and the run is SIGNOFF OPEN on its pending row. The four-state
run passes in functional and test mode.

Flow
----

The first pass stopped in the top's ECO stage::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance port_buffer7395

Two hold buffers in a row were taken out in front of an input port buffer, which repair keeps. The stage now
releases a kept load while its input moves to the new net (2cf85d0), and the top's ECO stage then ran through.
The disk also filled during revision B's global route. Scratch builds were removed, and the flow part was run
again (`make ci-flow`) on the same build.

========================  ==========  =============================  ==================  ==========  ==========
Level                     Placed      Final setup SS / hold FF (ps)  Global route over   Router DRC  Utiliz.
========================  ==========  =============================  ==================  ==========  ==========
lane_cluster              +29.6       +13.4 / +7.0                   1,012               0           60.9%
message_bank              +63.3       -9.9 / +3.7                    6,526               0           51.6%
hasp_fec                  -227.2      -109.3 / -38.8                 not read            0           21.3%
message_bank_b            +66.9       -116.8 / -17.7                 3,755               0           58.2%
hasp_fec_b                -213.4      -232.8 / -7.4                  not read            0           20.9%
========================  ==========  =============================  ==================  ==========  ==========

The cluster reads exactly what the revised RTL gave before the flow changes, so none of them moved it. The
bank lost its margin on the forward rotator into the posterior output registers: the revised RTL read +2.1 ps
on the earlier floorplan, and the frozen RTL +2.3 ps on this one. At the top, the Viterbi sequencer's state
now feeds the broadcast parameter registers that run record r101 placed above the bank, across C0 on one
span, and those registers' outputs reach C3 too soon for hold. In revision B the retire unit's valid into a
clock gate's enable fails as well.

In shift mode both tops read about -1,800 ps from `link_rst_n` to `s_llr_tready`. The shift constraints give
each reset pin a maximum delay with no end, and the new test-mode bypass in the input FIFO makes a path from the
pin to that output, whose external delay then counts against it. The constraint must stop at the registers.

Every miss stands in signoff/pending with its figure, and CI's slack gate reads them as open.

Not run
-------

No whole sign-off of any level on the revised RTL, and none of the project's own checks that read sign-off
runs (flat timing, skew across levels, IR spread). The top's crossings check has not run on the bypass.
