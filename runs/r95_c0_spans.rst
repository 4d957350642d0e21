Spans across C0 on a comb
=========================

Every wire between the top's own region and the bank or C1 to C3 crosses C0 on M7 in one straight
segment, because C0 blocks M1 to M6 and the strips beside it have no rows. On the main build r93
382 signal nets, three clock nets and the two enable trees cross it. Sign-off's extraction makes
such a segment one resistor of about 4,200 ohm and puts its whole coupling capacitance at the far
node, so a span between neighbours at the least spacing reads 800 to 900 ps of slew against the
320 ps limit. The top had 273 pins over the limit and setup down to -221.4 ps at sign-off (r95a).

All runs below start from the synthesized netlist and partition views of r93 and rebuild the top
alone, on four threads. Each routed top was judged by
``signoff run signoff/hasp_fec.toml --only slack,electrical``.

Slew of one span
----------------

We extracted single 340 um M7 wires with neighbours at 1 to 6 tracks with the kit's rules and
timed a BUFx24 driving each into a BUFx4f at SS, on the network that sign-off's extraction gives
(coupling at the far node):

==================  ============  ==================  ==============
free tracks         spacing (um)  far-end load (fF)   slew (ps)
==================  ============  ==================  ==============
every track         0.032         87.2                866
one in two          0.096         38.8                393
one in three        0.160         30.2                309
one in four         0.224         25.8                265
one in five         0.288         14.2                151
==================  ============  ==================  ==============

One track in three meets the limit only if the span is no longer than C0 with its halos (303 ps at
335 um, 321 ps at 345 um). One in four would leave about 370 free tracks for 387 nets.

The fix
-------

- The comb (``flow/hasp_fec/spans.tcl``, at global placement): over C0 and the strips beside it,
  every M7 track but one in three gets an obstruction one wire wide, and the free tracks keep
  0.16 um from each other and from the M7 straps, which are read from the grid. This leaves 480
  free tracks. The one strap that ends 2 um into C0's band blocks its tracks only below its end.
- Buffers at both edges (``flow/hasp_fec/clock_tree.tcl``, after the tree): each signal net with
  pins on both sides of C0 gets a BUFx24 at the edge on its source side and a BUFx8 at the other,
  both FIRM and kept from repair with their span. Repair had left the spans 335 to 360 um long,
  with loads beyond the far edge on the same wire. The BUFx8 loads the far end with 0.8 fF, where a
  BUFx12f put 2.2 fF and most straight spans at 320 to 323 ps (r95c).
- The spans take the free tracks in the order of their wanted places, spread evenly, and both
  buffers of a span stand in the middle of the global router's column that holds its track. The
  scan and test enable trees keep their own spans, now without a spacing rule, and the clock nets
  across C0 lose the doubled M7 spacing of the tree's rule, which no free track offers.
- Global route: M7 gets no capacity held back at the top (with the common 25% a gcell kept three
  of its five free tracks and the route overflowed on 34,300 M7 edges over C0), and the top's
  global route may end with overflow. The last few edges over are spans that step between two
  neighbouring columns over C0, where nothing runs across; detailed routing keeps every span
  straight and ended with no violation in every run. Both settings are read by the common global
  route script only where a level sets them.

What did not work
-----------------

- Spans packed onto the free tracks nearest their wanted places (r95b): global route moved 176 of
  382 spans more than 5 um from their buffers, up to 94 um, and the way there and back in the
  channels ran on the span's own wire (``span_receiver_338/A`` at 717 ps).
- Buffers placed near their tracks and legalized freely: detailed routing left two spans on one
  track over C0 and diverged to 1,358 M7 shorts, and the run was stopped.
- Clocking the clusters 20 ps earlier and the bank 25 ps ahead of the mean (r95d) took the 17.4 ps
  miss out of C3 away but lost 130 ps into C3, since the new clock feed of C3 started at the root.
  The lags are as before.
- A trial global route at the clock tree stage, with the buffers of each span then moved under the
  column that the trial gave it (142 of 382 moved, r95f): the final route still left 5 spans 20 um
  or more from their buffers, and the slice's and C3's paths lost time (18 slew pins, setup
  -97.5 ps on 37 endpoints, output setup -59.8 ps). Not kept.

Results
-------

=====  ==========================================  ===============  ===================  =========  ================
run    flow                                        flow routed      sign-off setup       sign-off   sign-off slew
                                                   WNS / TNS (ps)   at SS (worst, ends,  hold       at SS (pins,
                                                                    total)                          worst)
=====  ==========================================  ===============  ===================  =========  ================
r95a   main build r93 (committed flow)             -169.7 / -3333   -221.4 ps, 117,      +3.1 ps    273, 956 ps
                                                                    -5.089 ns
r95b   comb, BUFx24 and BUFx12f, packed tracks     -28.8 / -113     -22.1 ps, 7,         +4.2 ps    229, 717 ps
                                                                    -0.104 ns
r95c   r95b with spans spread evenly               +0.5 / 0         -17.4 ps, 5,         +14.6 ps   171, 478 ps
                                                                    -0.063 ns
r95d   r95c with BUFx8 receivers, gcell columns,   -128.4 / -3778   -129.6 ps, 57,       +15.5 ps   16, 426 ps
       lags 30 and -25 ps                                           -2.153 ns
r95e   r95d with the lags of r95a                  -8.1 / -8        -30.3 ps, 3,         +15.7 ps   14, 475 ps
                                                                    -0.036 ns
r95f   r95e with buffers moved after a trial       -89.5 / -2512    -97.5 ps, 37,        +10.0 ps   18, 416 ps
       global route                                                 -1.387 ns
=====  ==========================================  ===============  ===================  =========  ================

In r95a output setup also failed (-67.2 ps at ``m_bits_tdata[36]``); it passes in r95b, r95c and
r95e. The committed flow is that of r95e. Its sign-off reads::

    fail slew/func/SS: 14 pins over; worst span_receiver_380/A 0.4748 ns (at most 0.32), span_receiver_155/A 0.4393 ns
    fail setup/func/SS: -0.030344 ns (at least 0), u_cluster_3/stat_decisions to u_sequencer.decisions_q[3]$_DFF_P_/D; 3 of 21525 endpoints miss, by 0.03649 ns in all

On the current tree
-------------------

We repeated the top on the netlist, constraints, partition views and grid of ce04b4f, with this flow
(r95g) and without it (r95h). There global placement leaves cells over the notch and legalization
scatters them (run record r96), so part of the sequencer's output logic stands under the notch
floor and its worst paths cross C0 four times:

=====  =================  ===============  =========================  =====================  =========  ==============
run    flow               flow routed      sign-off setup at SS       output setup at SS     sign-off   sign-off slew
                          WNS / TNS (ps)   (worst, ends, total)       (worst, ends)          hold       at SS (pins,
                                                                                                        worst)
=====  =================  ===============  =========================  =====================  =========  ==============
r95h   without the spans  -341.2 / -21615  -297.2 ps, 132, -9.66 ns   -129.7 ps, 36          +0.2 ps    366, 1031 ps
r95g   with the spans     -821.8 / -21863  -811.0 ps, 110, -16.43 ns  -181.0 ps, 5           +13.0 ps   20, 447 ps
=====  =================  ===============  =========================  =====================  =========  ==============

The slew pins go from 366 to 20 (18 spans away from their buffers and the two enable spans). The
worst path, from ``u_sequencer.u_output.cluster[1]`` into ``cluster[0]``, loses about 150 ps at each
of its four crossings, since each now passes two buffers and runs in the channels to and from a
track that was chosen for the span's order, not for this path. Keeping cells off the notch during
global placement is open (run record r96).

Open
----

- In r95e, 11 of the 14 slew pins are spans that global route still put in a column 10 to 43 um
  away from their buffers, so that the span's wire goes there and back in the channels. Every span
  that runs straight between its buffers is within the limit. The other three are the far ends of
  the clock span of the gate ``_11801_`` (334.9 ps) and of the scan and test enable spans (322.6
  and 337.2 ps), whose neighbours are spans.
- Setup misses by up to 30.3 ps from C3's decisions into the sequencer and by 5.6 ps from the
  bank into the output slice. In r95d eleven of the slice's registers stood north of C0, so their
  data crossed C0 twice.
- On the current tree the top's setup is worse with the spans than without them (r95g, r95h),
  because of the paths that cross C0 several times.
- One track in three leaves little margin: straight spans read 320 to 323 ps into a BUFx12f
  (r95c), and the BUFx8, with 1.4 fF less at the far end, takes about 13 ps off. One in four does
  not fit the 387 nets.
- r95b to r95f used the constraints, partition views and grid of r93. Only the slack and
  electrical checks were run, and the whole sign-off of the new layout was not.
