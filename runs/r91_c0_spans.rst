Spans across C0
===============

Every wire between the top's own region and the bank or C1 to C3 crosses C0 on M7 in one span of
330 um or more, with no repeater, because C0 blocks M1 to M6 and the strips beside it have no rows.
Sign-off of r80d read 301 pins over the 320 ps slew limit, nearly all at the far ends of these
spans, and the flow's own routed report read far fewer. We looked at why the two extractions
differ, rebuilt the scan enable and test enable trees, and tried a spacing rule on the spans.

The runs below start from the placed top of the main build (the netlist and partition views of that
build, before the output slice of 8d75ef8) and redo the clock tree, global route, detailed route
and fill, on four threads at most. Each routed top was judged by
``signoff run signoff/hasp_fec.toml --only slack,electrical``.

Extraction
----------

On the r80d layout the flow's extraction and sign-off's agree net by net in total resistance and
capacitance. On the 362 nets that cross C0 the flow's resistance is 0.998 of sign-off's and its
capacitance 1.03 (medians), so via resistance is not the cause. The timing still differs, because
the networks differ. Sign-off's extractor makes a straight segment one resistor and puts the whole
coupling capacitance of the segment at one end. The flow's extraction spreads it along the wire.
For the span driven by ``rebuffer2513`` sign-off has one 4,150 ohm resistor and both 40 fF
couplings at its far node (Elmore delay 389 ps), the flow 206 ps. A hand-made layout with single M7
wires of 330 um showed the same network. The extraction rules, the resistance limit, the coupling
reach and the older extraction engines of the flow do not change this.

We now extract with M7's coupling 1.75 times the rules' own (a run-time copy of the kit's rules,
written by the timing hook). On the r80d layout, with one timer and each extraction:

======================================  ==========  ==========  =========
C0 nets (353 load pins)                 before      after       sign-off
======================================  ==========  ==========  =========
wire delay, median ratio to sign-off    0.699       1.025       1
mean error of wire delay                41.6 ps     7.3 ps
pins over 320 ps of slew                82          306         292
======================================  ==========  ==========  =========

A sample of 3,930 other nets reads the same before and after (error under 2.5 ps). The worst spans
read:

==============================  ==========================  ==========================
driver to load                  wire delay (ps),            slew (ps),
                                before / after / sign-off   before / after / sign-off
==============================  ==========================  ==========================
rebuffer2513 to rebuffer2512    164.1 / 269.4 / 297.9       491.3 / 805.3 / 900.1
rebuffer4936 to rebuffer4939    161.4 / 268.0 / 294.8       484.2 / 803.2 / 890.9
rebuffer5175 to rebuffer5173    120.3 / 195.6 / 212.5       361.1 / 586.5 / 642.2
==============================  ==========================  ==========================

The scaled rules count only in extraction, that is in the routed repair and the final reports.
The clock tree and global route stages estimate wires by layer values, not by the rules.

Control trees
-------------

The old trees grouped the enable pins of both sides of C0 together, so that ``scan_en`` ran from
its south pin to the top's region in one 866 um net, back south across C0 and north again, from
weak buffers (1.77 ns at ``scan_enable_buffer_1064/A``). The trees are now built apart in each
region of rows that the partitions cut off. Each region is reached from the driver along the
cheapest path over a grid of the die, with a BUFx12f every 100 um where rows stand. A wire over a
partition is driven by a BUFx24 and kept 0.288 um from its neighbours on M7, and each tree crosses
C0 once::

    CLOCK TREE: 2 regions with rows between the partitions
    CLOCK TREE: scan_enable_buffer over 2 regions, 1 spans over partitions
    CLOCK TREE: test_enable_buffer over 2 regions, 1 spans over partitions

No enable pin is over the limit in r91d. The worst of the 11,847 pins of both trees is 223.5 ps at
SS (``test_enable_buffer_174/A``, read with sign-off's parasitics). The cluster's and the bank's
trees come out identical to before (every cell, name and location, rebuilt on their own clock tree
databases).

Spacing rule on the data spans
------------------------------

The rules file gives M7 one width, so sign-off's extraction gives a 0.16 um wire the same
resistance and coupling as a 0.032 um one, and a wide rule gains nothing there. Spacing does. A
330 um span has 88 fF with neighbours at the least spacing on both sides, 34.2 fF at 0.16 um and
27.5 fF (no coupling left) from 0.288 um. C0 is 104.112 um wide, which is 1,626 M7 tracks, of which
the M7 straps take about 170 (by their pitch). 354 signal nets cross it, so a 0.16 um rule (three
tracks a net) fits.

It did not pay. Given before the clock tree stage's repair (r91b), repair moved about half the
spans onto new nets without the rule. Given after it, with the spans kept from later repair
(r91c), the router tapered 141 of the 352 spans back to the default rule. The 211 that kept it
have a median coupling of 16.5 fF, against 35.7 fF for the tapered ones, yet 129 of them still
read over 320 ps. Detailed routing took 12 to 18 minutes instead of under a minute, and setup got
worse. The rule is not in the flow.

Results
-------

=====  ===========================  ===============  ==============================  ============  ===================
run    flow                         flow routed      sign-off setup at SS            sign-off      sign-off slew
                                    WNS / TNS (ps)   (worst, endpoints, total)       hold at SS    (pins, enable pins)
=====  ===========================  ===============  ==============================  ============  ===================
r91    as committed before          -161.8 / -368    -171.8 ps, 39, 2.162 ns         +15.4 ps      293, 9 (1.769 ns)
r91a   scaled M7 coupling           -134.3 / -540    -121.2 ps, 14, 0.593 ns         -17.3 ps      315, 9 (1.772 ns)
r91b   and trees, span rule early   -152.5 / -4047   -163.6 ps, 52, 2.885 ns         -2.8 ps       304, 0
r91c   span rule late, spans kept   -188.6 / -2454   -310.3 ps, 22, 2.330 ns         +6.8 ps       262, 2
r91d   scaled coupling and trees    -168.5 / -891    -154.4 ps, 20, 0.651 ns         +2.3 ps       281, 0
=====  ===========================  ===============  ==============================  ============  ===================

The worst setup of r91, r91a and r91d and the hold miss of r91a are ``m_bits_tready`` into the
bank, which the output slice of 8d75ef8 now takes. The committed flow is that of r91d, except that
the control trees' nets are named as before (``scan_enable_buffer_net_N``).

Open
----

- 281 pins stay over the slew limit at the far ends of the data spans, and spans into the
  sequencer's control registers and into C3 still miss setup by up to 71.7 ps
  (``u_sequencer.ctrl_mode[0]`` to ``u_cluster_3``). Most spans that kept the 0.16 um rule in r91c
  were still over the limit, so the fix needs repeaters nearer C0's middle (rows in the strips
  beside it) or fewer, shorter spans.
- Global route of r91d ended with 3,489 tracks over the adjusted capacity on 1,165 M7 edges over
  the west half of C0, where the two control spans run, two of them short of tracks (r91: 3
  edges). Detailed routing ended with no violation in 39 s, but the overflow is new and not yet
  explained.
- The runs used the netlist before 8d75ef8 and were not repeated on the frozen RTL.
