Whole sign-off at every level
=============================

We ran the sign-off command whole, with ``--record``, on the bank and the cluster, and then on the top
built on the frozen RTL. The top's own timing took most of the work in between: its port paths and the
bank's credit outputs could not be closed by the clock tree alone, which led to the last RTL changes.

r90a: message bank
------------------

The bank's routed layout of r80d, signed off on 544953e (four threads, 70 minutes). The first attempt
failed the structure check on 46 interface inputs that the bank does not read. They are now allowed in
the bank's configuration with their reasons, and the run was started again. Every other check passed,
except three::

    FAIL  slack     setup/func/SS: -0.007678 ns, 21 of 34117 endpoints miss, by 0.06237 ns in all
    FAIL  ir        drop/VSS: 0.81786 % (at most 0.8), 5.72 mV at clkbuf_macro_u_check_g_macro_6_u_sram_u_macro
    FAIL  clocks    port_skew/func/SS/clk: 0.060392 ns (at most 0.04545), 322 of 2933 port registers over
    PASS  drc, lvs, equiv, rtl, gatesim, bench, coverage (99.5% lines, 99.6% branches), mutants, power (157.9 mW)
    SIGNOFF FAIL message_bank (not signed off): 24 passed; failed: ir, slack, clocks

The IR miss is one row fragment between check macro 6 and a posterior macro, next to the BUFx12f on the
macro's clock pin. Only six nodes are over the limit and the average drop is 0.35 mV. The setup misses are
the scatter map's target registers into the check ports' result entries. All three are listed in
signoff/pending.

r90b: lane cluster
------------------

The cluster's routed layout of r80a, signed off on 134b8af (five threads, 58 minutes)::

    SIGNOFF PASS lane_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first attempt beside r90a was stopped when free memory fell to 2 GB; two whole runs do not fit this
machine together. The figures went to runs/signoff.csv.

r90c to r90j: the top's ports and credits
-----------------------------------------

Sign-off timing of the routed top of r80d (``--only slack,electrical``, r90c) read setup -103.3 ps on
the bank's ``load_credit`` into the sequencer's credit counter, and setup -85.1 and hold -60.1 ps at
``m_bits_tready`` into the bank. The bank's pin needs 73 ps of setup and 225 ps of hold at SS, because its
stream register sits about 280 ps of its own tree behind the pin, and no clock placement meets both.

=====  ==================================================================  ==============  =========
Run    Change                                                              Setup (flow)    Hold
=====  ==================================================================  ==============  =========
r90d   bank clocked at the mean instead of 50 ps after it                  -161.8          +10.8
r90e   register slice on m_bits (8d75ef8), credit register (26d19cc)       -154.1          +16.1
r90f   slice as a queue with registered pointers (2294636)                 -129.8          +15.4
r90g   m_bits_tready at 320 ps outside; slice registers on own driver      -65.8           +15.4
r90h   flow extraction with sign-off's M7 coupling; control trees by       -188.1          +5.8
       region (run record r91)
r90j   Viterbi fix (7b9c7bb), the frozen RTL                               -184.7          -1.8
=====  ==================================================================  ==============  =========

In r90d the bank moved 56 ps earlier, but repair then padded ``m_bits_tready`` for hold and setup read
-161.8 ps there. The first slice (r90e) held its output register, so the pin fanned out to all 65 data
registers through six levels of buffers. The queue (r90f) takes the pin into five registers, and sign-off
then showed why the 582 ps budget could not work: the reference register's and the slice's early and late
arrivals differ by 251 ps at SS over the top's 950 ps tree with 5% OCV, while the cycle leaves 250 ps for
both. The HARQ buffer's ready comes from its own register over the same short wire as the decoded bits, so
it now takes their 320 ps (r90g). From r90h on, the flow's own extraction reads the spans across C0 as
sign-off does, so the flow's figures fell to sign-off's.

r90k: the top
-------------

The routed top of r90j, signed off on 5c35e78 (four threads)::

    FAIL  crossings    176 crossings with no [[crossing]] entry (FIFO synchronizers, TLAST flags, partitions' scan outputs)
    FAIL  electrical   slew/func/SS: 347 pins over; worst load_slew7760/A 1.206 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.23814 ns, 58 of 21525 endpoints; output_setup/func/SS: -0.1156 ns, 55 of 67;
                       hold/func/SS: -0.010974 ns at m_bits_tready; min_period/func/SS: -0.009081 ns at u_bank/clk
    FAIL  grid         connected/VDD: 27 pins and shapes are cut off (rows touching the strips beside C0)
    FAIL  lvs          gds/cells: u_cluster_0 is not at its place in the GDS
    FAIL  constrained  endpoints/func and shift: 30 endpoints unconstrained (scan_out of the partitions' chains)
    FAIL  clocks       port_skew/func/SS/clk: 69.1 ps early (at most 45.45), TT 114 ps, FF 125 ps;
                       slew/func/TT: 122.65 ps at the slice's registers (at most 60)
    FAIL  ir           VDD not in one piece; drop/VSS: 13.746 % (at most 1.7), 96.2 mV at u_bank
    PASS  lock, size, structure, design, equiv, placement, parasitics, corners, rtl, exceptions, sdc, coverage,
          routing, power, bench, macros, gatesim, mutants

Fixed since, each seen on a rebuilt or partial run:

* crossings: the FIFO's synchronizers, its TLAST flags as qualified FIFO words and the partitions' gated
  scan outputs are listed with their reasons (r90m, ``--only crossings``: 6 of 6 passed).
* grid: the pieces in the strips of the two rows that touch the strips' ends are cut (r90n, on the top
  rebuilt in a scratch folder: grid 7 of 7 passed).
* lvs: the GDS merge drew the flipped C0 from its placement point downward, over the channel. It now places
  each block from its DEF orientation and size (r90n).
* clock slew and port skew at the slice: its 136 registers are split over leaf buffers of 24. On the top
  rebuilt with the committed flow (r90o, ``--only clocks,slack,electrical``) the clocks check passes 16 of 16
  items, output setup and hold pass, setup reads -76.6 ps at SS (14 endpoints, the load bus into the bank
  across C0) and 261 pins are over the slew limit. LVS passes on the rebuilt top with the merge fixed (r90n,
  7 of 7 items).

Two RTL changes came after r90k's layout, both in the top. The bench's Viterbi run failed at 21 of seeds 1
to 26: behind a long group, the next run's first word reached the clusters' two-word feeds while they still
held the run before, and one word was lost. The sequencer now holds a run's first word until then
(7b9c7bb, the RTL of r90j and r90k), and ``+test=viterbi +seed=1`` is a bench run. The four-state run then
found ``m_bits_tlast`` unknown for 20 edges after the core reset, because the queue's TLAST flags had no
reset; they now have one (c57c2dc). The top's design and bench checks pass on the new bench, before that
change (r90l) and after it (r90p, 16 of 16 items each), and the four-state run passes.

Open, in signoff/pending:

* Setup on the wires across C0 (-238 ps at SS). The strips beside C0 have no rows, so every wire between
  the top's region and the bank or C1 to C3 crosses C0 on M7 in one span, up to 600 um. Repeater rows in the
  strips, or fewer and shorter spans, are the fix; a spacing rule on M7 did not help (run record r91).
* Output setup of the slice (-115.6 ps): after the queue, the read pointer fans out to the 65 output
  multiplexers, and hold repair padded each output by up to 350 ps for the 0 ps minimum outside.
* Port skew of the slice: its registers arrive 69 ps early at SS and 125 ps early at FF after routing,
  while they were at the mean at the clock tree stage. Their short local tree scales with the corner
  unlike the top's long wire-dominated tree.
* The partitions' timing views leave their scan outputs without a clock, so 30 scan outputs are
  unconstrained at the top in both modes.
* IR at the top: 13.7% on VSS at the bank and 6.2% in the channel above it, where no bump stands under
  the notch. The grid over the bank and the channel needs its own work.
* Slew: 347 pins over, the far ends of the spans across C0.
* drc: the deck ran on 700 windows at the top in 105 minutes and failed 47 rules, with markers in the
  channel under C0, where the misplaced C0 of the merged GDS lay over the channel's cells. The merge is
  fixed, but the deck has not run again.
* levels: the bank's run failed, and both partitions' runs predate the top's last RTL changes, which their
  benches include.

The run ended::

    FAIL  drc          2 of 49 items passed, 6332 s
    FAIL  levels       0 of 2 items passed
    OPEN  goals        bench_state_steps_per_lane_cycle: 3.2001 (at least 3.6)
    figures: ... synth_cells=30079 power_mw=435.49 setup_slack_ns=-0.23814 hold_slack_ns=-0.010974
    SIGNOFF FAIL hasp_fec (not signed off): 18 passed; failed: crossings, grid, ir, drc, lvs, slack, clocks,
    electrical, constrained, levels; open: goals

The flow's CI target, run in a clean clone of b9ddac3, built every level from the RTL in 30 minutes and
passed its gates, but the top's slice registers came out 330 ps after the mean there and the outputs missed
setup by 433 ps. The slice's registers now go back on the tree when their own driver brings them no nearer
the mean; with that (5f26c2a) the same clone's top reads -206.2 ps setup and +4.5 ps hold in the flow, with
no router violation, equivalence proved and scan shift passing (r90q). The top's routed setup moves between
-65 and -433 ps from one build to another, all on the spans across C0.

r90r: flat timing across the levels
------------------------------------

``make flat-timing flat-skew`` on the whole runs r90a, r90b and r90k, each level's final netlist with its
sign-off parasitics, one corner a session. Every session fails on its own first line, because r90k had not
yet written its report when they started, so the figures below are read from an unfinished top run::

    Level          Instance           Flat (ps) Violating   TNS (ps)    Own (ps)  Flat - own
    hasp_fec       (own logic)           -238.1        66    -3377.9      -238.1        -0.0
    message_bank   u_bank                 -55.2        34     -459.2        -7.7       -47.5
    lane_cluster   u_cluster_1           -144.8         1     -144.8       +15.7      -160.5
    lane_cluster   u_cluster_3            -96.3        12     -814.5       +15.7      -112.0
    worst setup slack -238.1 ps, 123 violating endpoints (func, SS)
    worst hold slack +4.2 ps, 0 violating endpoints (func, FF)

Inside the partitions, the flat misses are their input registers, fed by the top's wires across C0 and
the bank's outputs. Hold meets at every level. The shift sessions meet setup, and the shift hold session and
the skew check had not finished at this stop.
