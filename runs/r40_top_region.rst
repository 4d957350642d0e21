Top's own region grown to 145.8 um
==================================

The flow of commit 9d1ce5b placed every level again. The partitions stayed near r12 (cluster +17.8 ps,
bank -18.0 ps), and the top improved from -289.2 to -226.0 ps with the row preparation's column tables
read from registered copies of the head edges. The top still failed 592 endpoints, all in its own logic::

    worst slack max -226.0
    tns max -32465.6
    u_sequencer.u_ldpc.candidate_slot  354 endpoints  -279.9 ps
    u_sequencer.now                     46 endpoints  -279.0 ps
    u_sequencer.u_schedule (SRAM read)  35 endpoints  -224.5 ps

The paths spent 400 to 800 ps in buffer chains. Synthesis gives 30,427 cells and 6,510 um2 of cell area for
the top's own logic, and the region above C0 (112.75 x 102.06 um) left about 9,100 um2 beside the FIFO and
schedule macros, so the cells alone would fill it to 71% before scan and repair. The placer put most of the
sequencer into the 4.3 um strips beside C0, the gap under the notch floor and the channels between the
partitions, up to 500 um from the units that they talk to.

We raised ``TOP_HEIGHT`` to 145.8 um, which adds 4,930 um2 to the region and brings the top's own cells to about
50% of it. The die grows to 341.712 x 990.9 um and the notch to 32.9% of the bounding box. The run below
placed the top on the partition views of the 9d1ce5b run, with the sequencer's pipelining in progress in the
same tree, so part of the gain is the RTL's.

==============================  ================  ================
top, detailed placement         r40a (102.06 um)  r40b (145.8 um)
==============================  ================  ================
worst setup slack (ps)          -226.0            -168.4
total negative slack (ps)       -32,466           -16,549
failing endpoints               592               257
==============================  ================  ================

The first run also placed reset ``rst_n`` 63 ps late into the input FIFO's core-reset synchronizer, about
950 um from the pin. That path now has a bound of two core periods, which the minimum reset length counts
(*Hasp-FEC interface*, "Minimum reset lengths"). Not run: trial routes of the top, clock trees, hold.

Even in the taller region, global placement put about half of the top's own cells outside it. A partial
blockage over everything south of the region during global placement (``flow/hasp_fec/place_guides.tcl``) keeps
them in; it is removed before repair and detailed placement. On the RTL of 3fa2b4f the top then placed at
+53.6 ps with no failing endpoint (r40c), and eight placements with small neutral changes to the netlist gave
+24 to +54 ps, against -18 to -471 ps without the guide.
