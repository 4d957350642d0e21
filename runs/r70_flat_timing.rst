Flat timing and skew across the levels
======================================

The tile is now timed flat by its own check. One sta session for each mode and corner reads every
level's final netlist from that level's sign-off run and links ``hasp_fec`` with its four clusters
and the bank. It then reads the parasitics and the top's SDC, and reports setup at SS and hold at FF
by level, next to each level's own sign-off figure. The same session takes every register path
through a partition pin. For each path it reads the clock arrival at the launching and capturing
registers, midway between early and late, and judges the skew against the 30 ps of the
specification (Clocking). Both checks run from ``flow/checks.mk`` (``make flat-timing``,
``make flat-skew``).

Boundary nets
-------------

In the first hierarchical session each copy's SPEF was read with ``read_spef -path``. The timer then
keeps the top's part and the partition's part of every boundary net apart, so the loads behind the
partition pins had no parasitics::

    loaded nets without full parasitics: 6243 (at most 0)
        u_cluster_0/port_buffer13107/A

``scripts/stitch_spef.py`` now joins the parts into one SPEF before the read. Each net that crosses
a partition edge is written once, as the top's net, with the partition's parts joined at the pin.
After that, no loaded net lacked parasitics (5,151 nets joined and 4 unconnected partition ports
left alone). The bound is 0. The session also copies the sequential Liberty without the clock gate's
arc condition, which would otherwise leave the registers behind held gates untimed in shift mode.

Runs
----

=====  ==============================================  ===================  ==================
run    inputs                                          setup SS (ps)        hold FF (ps)
=====  ==============================================  ===================  ==================
r70a   cluster alone, sign-off run r13e                +0.6 (own +2.8)      +9.0 (own +9.0)
r70b   clusters r13e, bank r13f, early routed top      -161.5               -6.1
r70c   r70a with the SPEF cut off halfway (fault)      caught               not run
r70d   r70b with C2's tree 25% slower (fault)          caught               not run
=====  ==============================================  ===================  ==================

In r70a, shift setup read +6535.4 ps where the sign-off read +6533.7 ps, and shift hold agreed at +9.0 ps.
Functional setup differs by 2.1 ps on the same input-port path (``ctrl_mode[0]``). The SDC counts
port budgets from the mean clock arrival, and in sta the helper cannot tell macros from registers,
so the SRAM clock pins count into the mean.

r70b is not a verdict on the tile. Its top is an early routed database of the top's flow, taken
while the top's tree was still being balanced and before any sign-off run of the top. Its SPEF was
extracted for this run. The bank is the r13f bank, which misses setup on its own. The figures by level
(func mode):

==============  ===========  ============  =================
level           setup (ps)   hold (ps)     own sign-off
==============  ===========  ============  =================
top own logic   -161.5       -1.9          none yet
u_bank          -117.6       +1.5          -52.7 / +1.1
u_cluster_0     +9.4         +8.6          +2.8 / +9.0
u_cluster_1     +0.6         -6.1          +2.8 / +9.0
u_cluster_2     +9.4         -1.4          +2.8 / +9.0
u_cluster_3     +9.4         +9.0          +2.8 / +9.0
==============  ===========  ============  =================

The hold misses run from the sequencer's ``ctrl_param_data`` registers into the clusters'
``param_data_q`` registers. These paths are timed only when the levels are timed flat. The skew across
levels is far over the budget on this top. At SS, capture minus launch reaches +183.3 ps from the top
into the bank (``rst_n``, ``ctrl_*``), +75 to +140 ps into the clusters, and -181.9 ps from the clusters'
``post_out`` registers into the bank's ``post_in`` registers. The bank's ``c0_msg_in`` registers alone
spread over 168 ps. At FF the worst was -106.7 ps (bank ``stat_check`` into the top).

Faults: r70c reported ``56137 loaded nets without full parasitics, over 0``. r70d reported
``1803 register paths across levels have more than 30 ps of skew, worst -249.1 ps`` against 1,329
paths in r70b. The interfaces into C2 moved from about +80 to +125 ps to +156 to +207 ps, and the
other copies' interfaces did not move. Note that r70b already fails the skew check, so r70d shows the
shift of C2 rather than a pass turned into a fail.

Run time and memory on one core: cluster alone, 127 to 154 s and 2.0 GB a session. Whole tile,
1,107 to 1,187 s and 7.8 GB a session (stitch and read 370 to 434 s, timing about 275 s, boundary
paths about 90 s).

Not run: the shift-mode sessions of the whole tile, and any run on a top that has its own sign-off
run (the top's ``report.json`` is missing in r70b, which fails the timing check by itself). Coupling
capacitance between a partition and the top's wires is in neither SPEF.
