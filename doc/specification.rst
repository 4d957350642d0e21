Hasp-FEC specification
======================

Hasp-FEC is the soft-decision decoder tile of the baseband processor. It decodes LDPC, LTE turbo and
tail-biting convolutional codes on 8-bit LLRs in ASAP7 at 1.1 GHz. LLRs and code settings arrive in band on a
128-bit AXI4-Stream in the link clock, and decoded bits and one status beat per packet leave on a 64-bit
AXI4-Stream in the core clock. The processor carries two tiles.

The tile is built as three hardened levels. Four copies of the lane cluster hold the arithmetic, 16 lanes each,
every lane with its add-compare-select butterflies for the trellis codes and an offset min-sum check-node unit.
The message bank holds the posterior LLRs and the compressed check messages, the two 512-bit rotators and the
turbo window permutation, and sends decoded bits out. The top holds the input FIFO, the packet parser, the
configuration decoder with its two settings banks, and the kernel sequencer that drives everything else.

The outline is an L. The modem's HARQ buffer sits in a notch at the north-east corner, and the decoded bits leave
on the notch floor, right above the bank. What is seen at the ports and on the partition buses is fixed in
*Hasp-FEC interface*. This document is the plan behind it: how the work is split, where the time and the wires go,
and how the tile is floorplanned, clocked, powered and verified.

Targets
-------

=====================================  ============================================================================
Item                                   Target
=====================================  ============================================================================
corner                                 SS, 0.63 V, 100 C with 5% OCV, and FF for hold
core clock ``clk``                     1.1 GHz (0.909 ns), setup uncertainty 27 ps, hold 8 ps
link clock ``link_clk``                737.28 MHz (1.356 ns), asynchronous to ``clk``
scan shift                             100 MHz on both clock pins
input delay, ``s_llr_*``               680 ps before the pin (link clock)
output delay, ``m_bits_*``             320 ps after the pin (core clock)
utilization at RTL freeze              62% lane cluster, 53% message bank (cells over core left free by macros
                                       and halos)
channels between partitions            12 um at most
routing                                partitions M1 to M6, top M1 to M7, M8 and M9 power only
SLVT share                             25% of the cells of each level at most
static IR drop                         2.5% a rail, 0.8% in each partition and 1.7% in the top
LDPC throughput                        0.9 check updates per lane per cycle (peak 1)
trellis throughput                     3.6 state steps per lane per cycle (peak 4)
LDPC loop                              a posterior written back at most d + 12 cycles after its read
=====================================  ============================================================================

Levels and units
----------------

=================  ================  ====================  ==============  ===========================================
Level              Module            Instances             Planned cells   Macros
=================  ================  ====================  ==============  ===========================================
lane cluster       ``lane_cluster``  ``u_cluster_0`` to    50,000 each     4 ``fakeram7_64x256``, 2 ``fakeram_256x64``
                                     ``u_cluster_3``
message bank       ``message_bank``  ``u_bank``            60,000          8 ``fakeram_256x128``, 8 ``fakeram_256x64``
top                ``hasp_fec``                            35,000 own      1 ``fakeram_256x64``, 4 ``fakeregfile_64x64``
=================  ================  ====================  ==============  ===========================================

That is 295,000 cells and 45 macros. The clusters take the parameter ``LANES`` (lanes per cluster, 8 to 16,
planned 16), with Z = 4 x ``LANES`` = 64. The top instantiates every partition without a parameter override.

The first synthesis of the full RTL gave 82,308 cells a cluster, 63,732 for the bank and 29,130 for the top's own
logic (run r12), against the estimates above. We keep ``LANES`` at 16 even so. A Viterbi block of K = 7 runs in one
cluster, and its 64 states take 16 lanes of four states, so fewer lanes would split a trellis across clusters and
take the state shuffle over the top's wires. The bank, the rotators and the posterior words are built for Z = 64 as
well. The partitions are sized for their utilization targets from the measured cell areas instead, which makes the
die taller than planned (see Floorplan).

The units of each level:

* Lane cluster: 16 lanes of four ACS butterflies with the state shuffle across the lanes, the branch metric
  stage, the check-node units with their Q FIFOs (depth 24, the largest row degree of 20 plus 4), the turbo
  extrinsic unit, the Viterbi feed, best-state search and traceback, the forward metric store and the survivor
  store, and the cluster control with two parameter sets.
* Message bank: the posterior store and its write-back pairing, the check store, the forward and reverse 512-bit
  cyclic rotators, the turbo gather and scatter networks, the load path and the output packer.
* Top: the input FIFO, the two reset synchronizers with the core reset handshake, the packet parser, the
  configuration decoder with the settings banks and the retire queue, the kernel sequencer with the schedule RAM,
  the retiming stages of the top's long wires, and the output slice in front of the ``m_bits`` pins.

Every partition port is registered inside its partition, right after an input pin and right before an output
pin, so that every top wire between two partitions is one register-to-register cycle. The buses are 128 bits a
direction a cluster for the posterior (``post_in``, ``post_out``) and the same for the check messages
(``msg_in``, ``msg_out``), plus sidebands and the sequencer's ``ctrl_*`` and ``stat_*`` signals (see
*Hasp-FEC interface*, "Partition buses").

In the bank no input register sits behind a clock gate. A gate's clock arrives well ahead of the registers' mean,
against which the port budget counts, so a gate enabled from a pin would lose that gap. Fields that the bank
decodes, such as the mode and the check operation, are registered as they come and decoded behind the register.
Two inputs keep a gate in front of their registers:

* The ``post_in`` registers also drive the return bus, and take the turbo results through a 2:1 choice whose
  select is a register. A port register of its own would add a cycle to the LDPC loop, which has none to spare
  for a row of D = d + 3.
* ``m_bits_tready`` (from a register of the top's output slice) selects between the head entry of the output
  queue and the one after it in front of the stream register, because a registered ready would repeat a beat.

Valid and command registers also keep their synchronous reset, so that no port takes a transfer while the logic
behind it is in reset.

Data flow
---------

Input and settings
~~~~~~~~~~~~~~~~~~

Beats are registered at the west pins in the link clock and written into the input FIFO (128 entries of 128 bits
on four two-clock macros). The parser reads the FIFO in the core clock, frames packets on TLAST and hands them to
the configuration decoder, which checks every field against the committed settings. Settings packets go into the
settings bank that is neither committed nor in use by a block in flight. If there is no such bank, the input is
held until a block retires. A packet commits only at a correct TLAST, so a dropped or rejected settings packet
never changes what later blocks are decoded with. Block packets are admitted into the posterior ring and queued
for the sequencer. Every packet, accepted or not, takes an entry in the retire queue in header order and gives
exactly one status beat. The formats and outcome codes are in *Hasp-FEC interface*, "Packets on s_llr".

LDPC
~~~~

The posterior store holds 512 words of 64 LLRs in two groups of four 256x128 macros. Block column b of a
codeword at ring base B lives at word B + b, so its home group is b mod 2. The macros read in even cycles and
write in odd ones, and each group serves one word a slot, so every read returns two columns of one codeword, one
from each group.

For each row of the schedule the sequencer reads the row's columns in pairs. The bank rotates each word by the
edge's rotation (lane i takes LLR (i + s) mod 64) and sends cluster c bits [128c + 127:128c]. The check store
sends the row's old record bytes ahead of the row. Each lane computes Q = L - R_old at 9 bits, tracks min1, min2,
their position and the sign product while the row streams in at one column a cycle, and then returns
L_new = Q + R_new, saturated to 8 bits, one column a cycle, together with the row's new record. The bank undoes
the rotation and writes each pair back to the rows it was read from. Two codewords (slots) take alternate rows, so
one codeword's row has the other's row in between to cover the loop latency. A codeword whose records do not fit
twice into the check store runs alone.

At the end of each row the clusters report whether the row's L_new signs satisfy the check and kept the signs
that were read. The sequencer ANDs these over an iteration. With early stop the codeword ends after the first
iteration that passes, otherwise after its maximum. Its output columns are then read once more and their sign
bits sent as data beats, one word a beat.

Turbo
~~~~~

A block of K bits runs in W windows of L = K / W steps, with W the largest of 32, 16, 8, 4, 2 and 1 that divides
K and leaves L >= 4. Every LTE size is a multiple of 8, so W is 8, 16 or 32 and L is at most 192. Window w runs in
cluster w div 8, eight windows of eight states filling the cluster's 64 ACS states. One cycle advances every
window of a cluster by one step of one recursion.

A half-iteration runs each window in sub-blocks of 64 steps: a forward pass that stores alpha (768 bits a step)
in three of the forward metric macros, then a backward pass that reads it back and emits the extrinsic values.
Window starts and sub-block ends take the boundary metrics saved by the previous pass of the same decoder. The
forward pass of the next sub-block runs interleaved with the backward pass of the current one, so a
half-iteration of L steps takes about 2L cycles. Systematic and parity-1 LLRs come from the posterior store, the
a priori values from the check store, which holds the extrinsic value of every index (row t for step t, item w
for window w).

The interleaved half needs, at step t, the value of index pi(wL + t) for every window w. Because L divides K,
pi(wL + t) mod L = pi(t) mod L, so every window reads the same check row o(t) = pi(t) mod L. The window that
holds the value follows from writing pi(wL + t) = pi(t) + L (f1 w + 2 f2 t w + f2 L w^2) mod K:

  sigma_t(w) = (b_t + a_t w + e w^2) mod W, with b_t = floor(pi(t) / L), a_t = f1 + 2 f2 t, e = f2 L,

all mod W. The w^2 term vanishes at K = 6144 (f2 L = 480 x 192 is a multiple of 32) but not in general. At
K = 1056 (f1 = 17, f2 = 66, L = 33) e = 2, and step 0 maps windows 0, 1, 2 to windows 0, 19, 10. A cyclic rotator
cannot give such a map, so the bank has a 32-port gather network for the a priori items and a matching scatter
network for the results, both set by a_t, b_t and e from the sequencer.

Viterbi
~~~~~~~

A group carries one to four blocks with the same settings, block j in cluster j, so four blocks decode at once.
The cluster advances its 64 states one step a cycle, the ACS recursion with the shuffle across all 16 lanes
closing in one cycle. Metrics are 12 bits and saturate. The normalization flag is registered and applied one step
later, because computing it in the same cycle would cost about 0.3 ns on this path. A block runs steps N - W to
N - 1, then 0 to N - 1, then 0 to W - 1, and with N + 2W <= 256 the whole run fits one 256-row survivor macro.
The traceback of one run then overlaps the forward pass of the next in the other survivor macro, and emits the
middle N decisions.

Output
~~~~~~

The output packer in the bank sits under the notch floor. It takes one command at a time from the sequencer, in
header order, so packets leave in input order whatever order blocks finish in. A dropped packet's status beat
leaves as soon as every earlier packet's output has left.

The packer's stream register feeds a two-entry register slice in the top, whose registers are placed in the strip
between the bank and the notch floor, next to the ``m_bits`` pins. The slice is a queue with registered pointers,
so ``m_bits_*`` come from its registers and ``m_bits_tready`` reaches only its pointer and count registers. We added it because the pin could not drive the bank's
stream register directly. That register is clocked about 280 ps behind the bank's clock pin, its ready input needs
73 ps of setup and 225 ps of hold at SS, and the top's clock reaches the bank through about 900 ps of tree with 5%
OCV on each side. Setup and hold together needed more than the cycle leaves, so no clock placement or buffering
could meet both (the top's sign-off timing of run r80d: setup -85.1 ps and hold -60.1 ps at SS, hold -13.4 ps at
FF). A first slice that held its output register fanned ``m_bits_tready`` out to all 65 data registers, and the
routed top missed setup there by 154 ps (run r90e). The slice adds one cycle of output latency and passes one beat
a cycle, so the throughput is unchanged. Its registers are tabled in *Hasp-FEC interface*, "Output slice".

Memories
--------

=================  =============================  =====  ===============================================================
Store              Macro                          Count  Organization
=================  =============================  =====  ===============================================================
posterior          ``fakeram_256x128``, bank      8      two groups of four macros, 512 words of 512 bits, macro 4g + j
                                                         holding slice j (cluster j's 16 LLRs) of group g, used as a
                                                         ring allocated by block size
check store        ``fakeram_256x64``, bank       8      one byte a lane an address, macro m for lanes 8m to 8m + 7,
                                                         holding LDPC records or turbo items (systematic LLR and
                                                         extrinsic value)
forward metrics    ``fakeram7_64x256``, cluster   4 x 4  three macros hold alpha (64 steps of 768 bits), the fourth the
                                                         backward pass's inputs
survivors          ``fakeram_256x64``, cluster    2 x 4  64 decisions a step, one Viterbi run each, or the saved turbo
                                                         boundary metrics
schedule           ``fakeram_256x64``, top        1      two halves of 128 entries, four 16-bit edges an entry, one
                                                         half for each settings bank
input FIFO         ``fakeregfile_64x64``, top     4      128 entries of 128 bits, two clocks, Gray pointers
=================  =============================  =====  ===============================================================

An LDPC record takes ceil((16 + d) / 8) bytes a lane for a row of degree d (5-bit min1, min2 and position, the
sign product, then d edge signs), starting on a byte boundary. One codeword's records must fit the 256 bytes, and
a code that needs more is rejected. Two slots need twice the sum over the rows, at most 256 bytes. Base graph 1
at Z = 64 needs 149 bytes a codeword and runs alone, and base graph 2 needs 128 and just fits twice. The record
is read and rewritten through a port of one byte a lane a cycle, that is 2 ceil((16 + d) / 8) cycles a row against
d cycles of streaming. This keeps up for d >= 6 and costs waits below that.

The posterior ring keeps blocks in header order. A turbo block at K = 6144 takes 290 words, so the next one can
load only 222 words while it decodes. The check store holds one turbo block's values, so the next turbo block
writes a row only after the current one's unload has read it (see "Trellis sequencing hazards").

Every macro is reached through its wrapper (``sram_64x256``, ``sram_256x64``, ``sram_256x128``,
``sram_2clk_64x64``). Read data is valid one cycle after the sampling edge and is held while the macro is idle.
A read and a write of one address never meet, because reads and writes use cycles of different parity. The
macros have a typical-only timing view, so their delays carry a 10% derate and every figure that rests on them is
an estimate. Who gets each store's port in which cycle is fixed in *Hasp-FEC interface*, "Shared resources".

LDPC loop budget
----------------

A row of degree d is read in p pairs and takes D = 2p slots on the posterior bus, one slot a cycle. With the
columns' groups alternating, D = d for even d and d + 1 for odd d. The configuration decoder rejects a schedule
with a row of D > d + 3. The stages for the column in slot k of a row whose first pair the macros sample at edge
R:

===========================================================  ==========================  ========
Stage                                                        Edge                        Level
===========================================================  ==========================  ========
macros sample the pair                                       R + 2 floor(k/2)            bank
read register                                                + 1                         bank
forward rotator to port register                             R + k + 2                   bank
top wire to cluster input register                           R + k + 3                   cluster
Q = L - R_old                                                R + k + 4                   cluster
minimum tracker takes the rest of the row                    to R + D + 3                cluster
final select and offset                                      R + D + 4                   cluster
L_new = Q + R_new, saturated, to port register               R + D + k + 5               cluster
top wire to bank input register                              R + D + k + 6               bank
reverse rotator to write register                            R + D + k + 7               bank
pair complete in the write register                          R + D + 2 floor(k/2) + 8    bank
macro write                                                  R + D + 2 floor(k/2) + 9    bank
===========================================================  ==========================  ========

Every column is therefore written D + 9 cycles after it was read, that is d + 9 or d + 10 for a balanced row and
d + 12 at most, against the limit of d + 12. The two spare cycles of the balanced case are not used for a
retiming stage, because every bank-to-cluster wire crosses one channel of about 10 um.

The write happens at a fixed edge only if the results never queue. A row behind a longer one would otherwise find
the return bus still busy, and a stall inside a row would hold back columns already read. We therefore never stall
a row once it has started, and instead delay its first read. The sequencer starts a row at the first read edge R
at which all of these hold:

#. The previous row in the stream has entered the lanes: R >= R_prev + D_prev.
#. Its results follow the previous row's without a gap: R + D >= R_prev + 2 D_prev. A row of degree 4 behind one
   of degree 10 waits 6 cycles here, which keeps its loop at D + 9.
#. Every column it reads has been written back by the earlier rows of its codeword: R + 2 floor(k'/2) > W_c,
   where W_c = R_q + 2 floor(k/2) + D_q + 9 is the write edge of that column at slot k of an earlier row q.
#. Its record bytes have been read, one a cycle, at check store edges that no record write takes.
#. With early stop, the first row of an iteration waits for the previous iteration's result.
#. It does not land on read edges taken by unload reads.

*Hasp-FEC interface*, "LDPC", gives the exact terms of each rule, and the model counts the waits of each rule
separately. For two slots of equal degree d, rule 3 reads d + 2 floor(k'/2) >= 2 floor(k/2) + 10 for a column at
slot k of one row and slot k' of the next row of its codeword. At d = 12 a column may keep its pair or move one
pair earlier from row to row, which leaves the schedule search room to remove nearly every wait. At d = 8 it must
move one pair later every row, so a column can appear in at most four consecutive rows of a codeword before a wait
is unavoidable. With one slot the next row of
the codeword follows directly, so a shared column needs 2 floor(k'/2) >= 2 floor(k/2) + 10, which base graph 1's
core rows cannot meet.

The schedule generator of the reference model orders the rows and each row's columns (groups alternating,
columns shared with the next row early, those shared with the previous row late) and then searches swaps that
lower the model's count of waits. The configuration decoder does not reorder anything. It only rejects rows that
would break the loop limit.

Throughput
----------

Figures
~~~~~~~

A lane completes one check-node update a cycle in LDPC mode and advances four trellis states a cycle in the
trellis modes, forward or backward. The workload run prints two figures, which the testbench measures at the
ports over a window that starts at the clock edge that takes the TLAST beat of the phase's first block packet
and ends at the edge that takes the phase's last status beat:

* ``check_updates_per_lane_cycle`` is the sum over the phase's LDPC blocks of the iterations in the status beat
  times the edges E of the block's settings, divided by the window in ``clk`` cycles. One edge-iteration is one
  update in each of the 64 lanes, so Z cancels. Goal 0.9.
* ``state_steps_per_lane_cycle`` is [sum over turbo blocks of 2 decoders x 2 recursions x 8 states x K x
  iterations + sum over Viterbi blocks of 64 states x (N + 2W)] / (64 x window cycles). Traceback and the turbo
  tails are not counted. Goal 3.6.

The window includes the input crossing of the first block and the unload of the last, so these figures can only
understate the sequencer's own rate. The workload also prints ``bg1_check_updates_per_lane_cycle`` and
``bg2_check_updates_per_lane_cycle``, which are reported and carry no goal, and ``workload_start_ns`` and
``workload_end_ns``, the window of the activity used for power.

The link carries 16 LLRs a ``link_clk`` cycle, 11.8 G LLR/s or 10.73 LLRs a ``clk`` cycle. Rate-1/3 Viterbi
needs 3 LLRs a step in each of four clusters, 12 a cycle, so the link bounds it at 4 x 10.73 / 12 = 3.58 state
steps, below the goal. The workload's trellis phase therefore uses turbo and rate-1/2 Viterbi.

Workload
~~~~~~~~

All codes use Z = 64. The LDPC codes are made by the project's own generator: a dual-diagonal parity part, every
row with its groups balanced. ``ldpc_r12`` has 12 rows of degree 8 over 24 columns (rate 1/2, 96 edges), and
``ldpc_r23`` 8 rows of degree 12 over 24 columns (rate 2/3, 96 edges). The base-graph-shaped codes have the
dimensions and row degrees of 5G base graph 1 (46 x 68, 316 edges, largest degree 19) and base graph 2 (42 x 52,
197 edges), with column positions and rotations from the same generator. The repository carries none of the
standard's tables.

The workload's two codes are given below as their settings packets carry them, every row in schedule order with
each edge as block column and rotation, and with the output columns that the goal's decoded bits come from.

.. Generated by scripts/workload_codes.py from the reference model. Do not edit by hand.

``ldpc_r12``, schedule order:

===  =========================================
Row  Edges (column/rotation)
===  =========================================
0    13/0 0/16 2/19 3/62 6/24 5/52 12/13 11/28
7    4/39 1/33 7/37 8/62 20/0 19/0 9/55 10/0
2    2/48 15/0 5/4 6/30 8/19 3/44 14/0 11/20
3    0/46 7/8 1/35 4/31 16/0 9/21 10/46 15/0
4    17/0 6/25 8/10 3/58 11/23 0/13 5/22 16/0
5    2/3 1/12 18/0 7/40 4/35 9/7 10/2 17/0
6    19/0 0/44 2/48 3/10 5/54 12/0 11/31 18/0
1    1/21 8/1 7/15 14/0 9/30 4/39 13/0 10/26
8    21/0 20/0 2/1 3/17 8/52 5/56 11/49 6/52
9    1/24 10/45 21/0 22/0 7/5 0/17 4/39 9/59
10   6/28 23/0 3/17 10/36 2/39 5/33 22/0 11/13
11   1/13 12/13 7/39 6/41 9/12 4/50 23/0 8/51
===  =========================================

Output columns 0 to 11 (12 information columns of 24), 96 edges.

``ldpc_r23``, schedule order:

===  ================================================================
Row  Edges (column/rotation)
===  ================================================================
0    15/61 14/50 17/0 0/10 5/36 10/62 13/30 4/5 11/9 12/17 7/24 16/60
1    2/48 1/26 6/20 3/56 8/55 9/23 18/0 11/26 0/53 15/23 14/11 17/0
2    4/31 5/4 6/36 19/0 8/0 1/38 10/63 9/62 2/39 13/52 18/0 3/50
3    12/19 7/58 20/0 5/10 0/58 11/62 4/0 1/40 6/53 9/33 8/51 19/0
4    2/54 3/61 10/5 15/16 12/14 21/0 14/43 7/44 16/0 13/26 20/0 5/50
5    22/0 15/35 0/27 9/46 2/41 11/1 6/29 7/10 10/49 3/6 12/18 21/0
6    1/43 4/5 13/54 8/6 23/0 14/36 7/16 2/7 15/30 10/36 5/8 22/0
7    0/8 11/34 12/39 3/54 16/60 9/25 4/2 13/14 6/1 1/17 8/47 23/0
===  ================================================================

Output columns 0 to 15 (16 information columns of 24), 96 edges.

.. End of the generated tables.

========================  ==================================================================================
Phase (case)              Packets
========================  ==================================================================================
LDPC                      settings ``ldpc_r12`` (two slots, offset 1, 6 iterations, early stop off), 16 blocks,
(``workload_ldpc``)       then settings ``ldpc_r23`` (the same), 16 blocks, sent behind them without a gap
base graph 1              settings of the base-graph-1 code (one slot, 3 iterations, early stop off), 4 blocks
(``workload_bg1``)
base graph 2              settings of the base-graph-2 code (two slots, 3 iterations, early stop off), 4 blocks
(``workload_bg2``)
trellis                   turbo settings K = 6144 (f1 = 263, f2 = 480, 4 iterations), 2 blocks, then Viterbi
(``workload_trellis``)    settings (rate 1/2, generators 133 and 171 octal, N = 192, W = 32), 4 groups of 4
                          blocks
========================  ==================================================================================

Iterations are fixed so that the figure measures the decoder rather than the channel. A block that stops after
one iteration would be bound by the link instead: a 24-column codeword is 96 beats, 143 ``clk`` cycles of link
time, against 96 cycles of decoding an iteration.

LDPC estimate
~~~~~~~~~~~~~

At full rate every read and write edge of both groups is taken by rows, so loading and unloading need gaps. A
two-cycle gap before a row frees one read edge and, a row later, one write edge in each group. A 24-column
codeword loads 24 words and unloads 12 or 16. If the load path can queue one word for each group and write a
word's four beats at one write edge, 12 gaps (24 cycles) a codeword carry the loads, and the unload reads fit
into the same gaps.

==================================================  ========================  ==================
Term, 32 codewords at 6 iterations                  Cycles                    Note
==================================================  ========================  ==================
decoding, 32 x 6 x 96                               18,432
load gaps, 32 x 24                                  768                       estimate
hazard waits of ``ldpc_r12``                        about 100                 estimate
first codeword alone until the second has loaded    about 70                  estimate
last row, unload and status beat                    about 40                  estimate
window                                              about 19,410
``check_updates_per_lane_cycle``                    about 0.95                estimate
==================================================  ========================  ==================

This rests on two rules that *Hasp-FEC interface* does not state yet. They are open points of the plan:

* The sequencer opens a two-cycle gap before a row when a load word waits and no write edge is free ahead of it.
  Without the gaps a load waits until the rows leave a write edge free, which at full rate happens only at the end
  of a codeword. The other slot then runs alone and takes hazard waits. Under the interface's rules as they stand,
  the model counts 0.838 for this phase (case list written by ``python3 -m model generate``), short of the goal.
* The bank takes eight load credits, one word for each group. With four, each gap carries one word, the gaps
  double to 1,536 cycles, and the estimate drops to 18,432 / 20,178 = 0.91, with little margin.

Base graph 2 loses about a third of its cycles to rule 2 (rows of degree 8 and 10 beside rows of 3 and 4) and to
the record reads of its many rows of degree below 6. Base graph 1 runs one slot and waits on nearly every core row
(rule 3). The model counts 0.646 and 0.665 for them. Neither figure has a goal.

Trellis estimate
~~~~~~~~~~~~~~~~

The workload's trellis phase has 7,168 cycles of work at the peak (two turbo blocks of 8 half-iterations of
384 ACS cycles, and four Viterbi runs of 256 steps), so the goal of 3.6 allows a window of 7,964 cycles. The RTL of
the frozen revision takes 8,959.3 (3.200, workload run of r90l). The timing model of the reference model
(``python3 -m model figures``, runs r105a and r108a) follows the same sequencing with the units' latencies as
that run records them, and gives 8,955 cycles. Its split of the cycles over the peak, with the revised column
from r108a, which the tail word and unload rules of r114 leave as it is:

==================================================  ==========  ==========  ==============================
Cycles over the peak, ``workload_trellis``          Frozen RTL  Revised     Change
==================================================  ==========  ==========  ==============================
TLAST to the first step command                     34          22          QPP set-up at commit
half-iteration turnarounds (15)                     818         313         fixed turnaround
turbo block change beyond a turnaround              296         0           late tail word, overlap
turbo to the first Viterbi run                      242         15          Viterbi beside the unload
Viterbi runs waiting for a survivor macro           68          59          reuse after the traceback
last run to the last status beat                    329         329
window                                              8,955       7,906
``state_steps_per_lane_cycle``                      3.202       3.627
==================================================  ==========  ==========  ==============================

The earlier estimate of this section (20 cycles of drain a half-iteration) was short of what the units take.
Between the last step command of a half-iteration and the first of the next the frozen RTL takes 117 cycles, of
which only 71 bring the last sub-block's backward pass through the cluster:

* The last result is written into the check store 14 cycles after the last backward step.
* The cluster then saves the final beta and the window end alpha and fetches the other decoder's window start
  alpha, one window a cycle, and reports idle 33 cycles after its last backward step.
* The sequencer sees ``stat_trellis_idle`` 4 cycles later, waits for eight idle cycles in a row and sends the
  tail word two cycles before the first step.

Between the two turbo blocks the second block waits for the 268 beats that did not fit into the ring beside the
first, which load only after the first has freed its words. The first block's unload (193 cycles) is hidden in
that wait. The first Viterbi run waits until the last turbo block has been unloaded and its status beat sent.
Every second Viterbi run waits until the decisions of the run before the last have been sent, because it writes
the same survivor macro. The phase ends with the last run's traceback (256 steps) and four decision sends.

The revised sequencing below removes most of these losses without a change of the workload. The model gives
3.627 with it, 58 cycles inside the goal's window. At K = 6144 the turnaround is the same 84 cycles for every
rule, and the second block's tail word costs two cycles inside its first half. Without the cluster's part of the fixed turnaround the
turnaround stays at about 102 cycles and the model gives 3.50, so the clusters must change too.

Revised trellis sequencing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision keeps every port, mode, packet format and decoding result. Only the order of work on the
partition buses changes, and one check store command is added. The output of every case is unchanged, so the
committed cases stay as they are (``python3 -m model generate`` rewrites them byte for byte).

Fixed turnaround. The sequencer issues the first step command of a half-iteration at a fixed count after the
last step command of the previous one, at the first even edge at least min(max(L, 14), 64) + 20 cycles later
(84 cycles for every L above 64, and L + 21 for 14 <= L <= 64). A half of fewer than 14 steps waits for the fill
of its backward pass's initial metrics, which the cluster starts with the first forward step, so it counts as
14. It no longer waits for ``stat_trellis_idle`` and
``stat_check_idle``, which stay as status. The count covers the last backward step for every L, since with a
short last sub-block the backward pass of the sub-block before it is still running when the input ends, and the
even edge keeps the posterior reads on read edges. The cluster takes the new half's forward input 20 cycles
after its last backward step at the latest. It therefore fetches the other decoder's window start alpha during
the last backward pass, saves the final beta and the window end alpha from capture registers while the new
half's forward steps run, and does neither after a block's last half. The edges are given in
*Hasp-FEC interface*, "Turbo".

Late tail word. The tail word may come at any even edge before an even step of its half with no step command
in the cycle before, at least four cycles before the last step command of its half, and the half's last even
step waits for it. It never comes between an even step and the odd step after it, because the odd step takes
the posterior word that the bank kept from the even step's read, in the read register that the tail word's
read would reload. It still goes two cycles before step 0 when the block is loaded by then. In the first half
of a block started beside an unload it goes after the load, inside the half, and the steps after it move by
two cycles (four in sub-block 0). It takes no cycle of the cluster's recursion. The cluster computes
the tail beta then and uses it only for the last sub-block's backward pass. A half-iteration is opened by its
first step (``post_in_first`` while the cluster has no half-iteration active), and the first step of each
decoder after a write of parameter register 2 opens the block's first iteration. A block can then start its
natural half as soon as its first L input words are in the ring. At K = 6144 the 222 words that load beside the previous block hold them, and the
tail word, the last of the payload, loads during that first half.

Next block beside the unload. When the block after a turbo block is a turbo block with the same window count
W, its first half-iteration starts after one fixed turnaround, while the previous block's decisions are
unloaded, provided that the previous block is the oldest block in flight. The two blocks may differ in L. Its
a priori values are zero, so its step commands read nothing from the check store, and the unload reads one row
in every cycle whose check store edge finds no result waiting in the bank's queue or arriving there. The hazards
of the overlap and their
rules are listed under "Trellis sequencing hazards".

First Viterbi run beside the unload. A Viterbi group after a turbo block may start its first run once the turbo
block's last result has been written, while the bank unloads it. The bank accepts unload reads in any mode.

Survivor macro reuse is not taken. A Viterbi run still waits until the decisions of the run two before it have
been sent, and not only for the end of that run's traceback. The cluster keeps one ended run waiting for its
decision register, so with the sends held a third run could end its forward pass while that place is taken. The
RTL that reused a macro after the traceback lost a run in the cases ``viterbi_cases`` and ``trellis_survivor``.
The model puts the change at 9 cycles of the workload's window.

QPP set-up at commit. The sequencer computes the division of the QPP set-up (g(0) and h in window and offset form)
when a turbo settings packet commits and keeps it with the settings bank, so a dispatched block starts three
cycles later instead of fifteen.

==============================================  ==========================================  =================
Change                                          RTL                                         Level
==============================================  ==========================================  =================
fixed turnaround                                ``seq_turbo``, ``turbo_control``            top, lane cluster
late tail word, half opened by its first step   ``seq_turbo``, ``turbo_control``            top, lane cluster
dispatch after L input words, block abort       ``config_decoder``, ``kernel_sequencer``    top
next block beside the unload, row hold          ``seq_turbo``, ``seq_output``               top
check command 5, unload in any mode             ``message_bank``                            message bank
first Viterbi run beside the unload             ``kernel_sequencer``                        top
QPP set-up at commit                            ``config_decoder``, ``settings_bank``       top
reset synchronizer bypass (see Resets)          ``input_fifo`` (its reset synchronizers)    top
==============================================  ==========================================  =================

Every level's RTL changes, so every level is synthesized, implemented and signed off again. The cluster is one
partition placed four times, so it is implemented once. The late revision's partitions are reused from the
base revision as it is signed off, so it follows this revision.

Trellis sequencing hazards
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two turbo blocks are in flight during the overlap: block N is decoded and unloads, block N + 1 runs its first
half-iteration. Each hazard below has the rule that avoids it.

* Check store rows against the unload. Block N + 1 writes row t only in the backward pass of t's sub-block. The
  sequencer holds the last step command of sub-block j of that half until block N's unload has read those rows
  of sub-block j that block N has (its L may be smaller), or has ended, because the backward pass that follows
  writes them. A stalled output stream therefore stalls the new block and never overwrites a decision.
* Blocks in flight. A turbo block overlaps only the unload of the oldest block in flight. Behind a stalled
  unload a short block can finish beside it, and the block after that then waits until the stalled block has
  retired, so a third turbo block never starts and the holds always count one unload.
* Check store port. An unload read never holds back a result write, for every L and in every half. The unload
  reads only at check store edges at which no result waits in the bank's queue or arrives there. The
  sequencer predicts the backward steps as the cluster takes them, a half of fewer than 14 steps after the fill
  of its initial metrics, and counts the queue, in which a step read of a later half moves a result write to the
  next edge without a read. The step commands of a zero a priori half read nothing. A step and an unload read in
  one cycle go as check command 5, which carries the unload row in ``ctrl_check_address`` and the step's write
  row in ``ctrl_turbo_info``.
* Metrics and survivors. The unload reads only the check store. The forward metric and survivor macros of the
  clusters hold only block N + 1, because block N's last result was written before N + 1's first step. The
  posterior words of block N are freed at its last result, after its last read.
* Unload packing. The bank packs W bits a row, so it keeps W of the unload at the unload's first row. Block
  N + 1 overlaps only when its W equals block N's, otherwise it waits for the unload.
* Settings banks. Two blocks may hold both settings banks. A settings packet that arrives during the overlap
  then finds no free bank and holds the input until block N retires, as the settings bank rule already says.
  The packet is behind block N + 1 in the stream, so N + 1 is loaded and the hold cannot stall it.
* Early start and its drop. Block N + 1 starts before its TLAST beat has been checked. Its tail word is the last
  word of the payload, so the tail word command waits for the block to be reported loaded, and a wrong TLAST is
  known before it. A block dropped then (``DROP_LENGTH``) is abandoned inside its first half: the sequencer
  issues no further step command, frees its words after one fixed turnaround, and its status beat carries the
  drop like any other. The cluster still has that half open, with forward steps of a sub-block whose last step
  never comes, so the next block's write of parameter register 2, or the change of mode for a Viterbi or LDPC
  block, closes it. The next block starts one fixed turnaround after the abandoned block's last step command,
  when every backward step of it has been taken and its results written. Block N + 1 starts early only while
  block N is in flight, so a block that arrives at an idle tile starts at its TLAST as before.
* Status order. The output unit sends the commands of one packet before any of the next, in header order, so
  block N's unload and status beat come before anything of block N + 1, whatever the overlap.
* Core reset in the overlap. It drops both blocks, their output and both settings banks and sends no status for
  either, as for any block in flight. The hold counters of the overlap are reset with the sequencer.
* Link reset in the overlap. It is back-pressure only. If block N + 1 is still loading, its tail word waits and
  its first half-iteration holds at its last step command until the load completes.
* Early stop. Turbo blocks run their set number of iterations. LDPC early stop is unaffected, because an LDPC
  block still waits until every earlier block has been retired.
* A block of another mode. A Viterbi group starts beside the last turbo block's unload (above), and its decisions
  leave only after the turbo block's status beat. An LDPC block waits until the turbo block has been retired,
  because its records use the check store. A turbo block after a Viterbi group waits as before.


Floorplan
---------

Macros and halos
~~~~~~~~~~~~~~~~

=========================  ===============  ========  ================================
Macro                      Size (um)        Area      Pins
=========================  ===============  ========  ================================
``fakeram7_64x256``        33.25 x 46.80    1,556.1   523, west edge, M4
``fakeram_256x128``        16.72 x 84.00    1,404.5   269, west edge, M4
``fakeram_256x64``         16.72 x 42.00    702.2     141, west edge, M4
``fakeregfile_64x64``      8.36 x 28.00     234.1     210, west edge, M4
=========================  ===============  ========  ================================

Every macro keeps a halo of 2 um, and 5 um on its pin side for the hold buffers that the macros' pins need (about
50 ps of hold at every corner). Macros are placed in mirrored pairs whose pin sides face each other, so that both
use one channel of 10 um that opens at both ends. The pin-side strip is a placement blockage until the clock tree
stage, which lifts it for the hold buffers. Macros are only mirrored, never rotated, because ASAP7's layers have fixed directions.
Utilization counts standard-cell area over the core minus every macro with its halo.

Partitions
~~~~~~~~~~

Each partition's core is its cells' area over the target utilization plus the area that its macros block:
core = A / u + blocked. The shapes below are those of the current tile geometry, set from trial synthesis. At RTL
freeze they are set again from the synthesized areas.

* Lane cluster, 104.112 x 330.48 um (core 103.896 x 329.94 = 34,279 um2). The four metric macros stand in two
  columns at the south-west corner, the west column mirrored so that both face a shared pin channel. The survivor
  macros are stacked at the south-east corner with their pins facing west to the traceback logic. Macros and
  halos block 9,770 um2 and leave 24,509 um2, which takes 15,196 um2 of cells at 62%. The placed cluster of run
  r12 holds 15,103 um2 (82,308 synthesized cells with 16 lanes). The lanes form a compact
  array along the north edge, because the ACS shuffle crosses all 16 lanes in one cycle. The metric wires (1,536
  data bits) come down over the metric columns on M5, and the survivor stack stands outside that band.
* Message bank, 333.072 x 149.04 um (core 332.856 x 148.50 = 49,429 um2). One row of macros runs along the
  middle: four pairs of posterior macros and two pairs of check stacks (two check macros stacked with one halo
  between), 47.44 um a pair with halos, spread over the bank's width about 13.6 um apart. From west to east
  the row holds the check stacks of clusters 0 and 1, under and over those clusters' pins, then the
  posterior pairs of slices 0, 1 and 2 (posterior macros m and m + 4 hold slice m), the check stacks of
  clusters 2 and 3, and slice 3. The message buses are not rotated and stay beside their clusters, while
  every rotated word crosses the middle anyway.
  Blocked: 25,416 um2, free 24,013 um2, which takes 12,727 um2 of cells at 53%. The placed bank of run r12 holds
  12,618 um2 (63,732 synthesized cells). Port registers fill the bands above and below the row, and the
  output registers of the cluster buses and of the stream are held behind their pins for global placement.
* Top's own region, 112.752 x 145.8 um above C0 (with the channel above C0). It holds about 6,500 um2 of the
  top's own cells at about 50%, beside the FIFO and schedule macros, so that the sequencer is not spread into the
  channels. Global placement keeps the top's own cells inside the region. The FIFO macros stand as two mirrored
  pairs beside the west pins, with room for the link-side input registers between them and the edge. The schedule macro sits in the
  region's north-east corner against the notch wall, its pins facing west.

The first synthesis gave 64% more cells a cluster than planned, with the lane count kept at 16 (see "Levels and units"), so
the partitions grew from the planned 190.08 and 120.42 um heights to the shapes above.

The bank's horizontal tracks across its middle set a second limit. Over the macro row only M6 is free (88 um, 1,375
tracks), and the bands add M2, M4 and M6. We count about 2,200 usable tracks after straps and local routing. The two
rotators as log shifters in LLR order would cross the middle with 2 x (2 x (1 + 2 + 4 + 8 + 16) + 64) x 8 = 2,016
wires. Bit-reversed order does not help, because the macros hold natural slices and each cluster takes its own
16 LLRs in place, so a reversal would be needed at both ends. Each rotator is therefore built as a choice of two
of the four input slices for each output slice followed by a window shift inside it, which crosses the middle
with 512 wires, the bisection bound. One reverse rotator serves both posterior write registers, and each rotator
shares its bus with the turbo window network of the same direction, since the two never run together.

Measured on the global router's grid, a cut through a macro column has about 3,400 horizontal tracks after the
25% layer adjustment. The rotators, the window networks and the macros' own data wires, which leave a pair's
pin channel over a macro on M6, leave only 90 to 770 of them free on the cuts through macro columns
(``make message_bank-cuts`` on run r100p's global route, at least 169 on r100v's), so the bank's global route overflows by a few tracks
on many gcell edges while detailed routing ends clean. Revision B's bands are 8.1 um lower and lose about 340 tracks on every cut
(run record r100).

Die and channels
~~~~~~~~~~~~~~~~

The three south clusters stand in a row 4.32 um from the south edge, 10.368 um apart, with the bank 10.26 um
above them and as wide as the row (3 x 104.112 + 2 x 10.368 = 333.072 um). C0 stands 10.26 um above the bank's
west end, mirrored about X so that its bank pins face south. The top's own region lies above C0.

===================================  ======================================================================
Size                                 Derivation
===================================  ======================================================================
die width 341.712 um                 333.072 + 2 x 4.32
bank at y = 345.06 um                4.32 + 330.48 + 10.26
notch floor at y = 504.9 um          345.06 + 149.04 + 10.8 (gap under the floor for the ``m_bits`` wires)
C0 at y = 504.36 um                  345.06 + 149.04 + 10.26
die height 990.9 um                  504.36 + 330.48 + 10.26 + 145.8
notch wall at x = 112.752 um         4.32 + 104.112 + 4.32
notch 228.96 x 486.0 um              111,275 um2, 32.9% of the bounding box (338,602 um2)
===================================  ======================================================================

Every partition faces another across one channel of 10.26 or 10.368 um, inside the 12 um limit. Partition origins
lie on a 0.432 um grid (a common multiple of the site width and the M3 and M5 pitches), so that partition pins
land on the top's tracks, and heights are whole row pairs (0.54 um), so that C0 keeps its rail order when
mirrored. The notch is kept out on every layer: no rows, cells, wires or grid.

::

   y=990.9 +--------------+...........................................+
           | top: FIFO,   |                                           :
           | parser,      |                 notch                     :
           | sequencer    |              (HARQ buffer)                :
           +--------------+                                           :
           | C0 (MX)      |                                           :
           | pins south   |                                           :
   y=504.9 +--------------+-------------------------------------------+  notch floor: m_bits_*
           |                 message bank, pins north and south       |
           +--------------------+---------------------+---------------+
           | C1 (R0)            | C2 (R0)             | C3 (R0)       |
           | pins north         | pins north          | pins north    |
   y=0     +--------------------+---------------------+---------------+
           x=0        south edge: clk, rst_n, scan_en, test_mode, scan_*     x=341.7

Pins
~~~~

=====================  ===============================================================================
Edge                   Pins
=====================  ===============================================================================
west                   ``link_clk``, ``link_rst_n``, ``s_llr_*`` (133 pins), centred on the input FIFO,
                       M4, 0.192 um pitch
south                  ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` in the gap between C1 and C2, and each
                       partition's scan ports under a south cluster (C0's and C1's under C1, C2's and the
                       bank's under C2, C3's and the top's under C3), M5, 0.144 um pitch
notch floor            ``m_bits_*`` (67 pins) straight above the bank's own stream pins, M5, with the top's
                       output slice between them
north, east, notch     none
walls
=====================  ===============================================================================

A cluster has all its pins on its north edge (the bank side): the bus pins lane by lane, then clock, reset, scan,
control and status. The bank's pins for each cluster lie on the edge that faces it at the same x offset, so that
every bus wire crosses the channel straight. The bank's control and load pins lie on its north edge east of C0,
where the top's wires come down past C0, and its stream pins under the notch floor. At 0.144 um pitch a cluster's
624 pins take 90 um of its 104 um edge, a third of the M5 tracks.

The top crosses a partition only on M7, which runs north and south, so its long east-west wires (the sequencer's
``ctrl_*`` to C1 to C3, about 600 um from the top's region to C3) run in the channels and may take one retiming
stage there.

Clocking
--------

``clk`` enters on the south edge between C1 and C2. Each partition builds its own tree first. The top's tree then
runs north through the gap between C1 and C2 into the channel under the bank, where C1 to C3 have their clock
pins, climbs past the bank's west end into the channel between the bank and C0, where the bank's and C0's clock
pins face each other, and goes on past C0 to the top's own region. It arrives at each partition's clock pin early
by that partition's own insertion delay, taken from the partition's timing view, so that registers of every level
see the clock together. We expect about 250 to 300 ps of insertion inside a partition (a BUFx12 tree with M5 wire
parasitics), which the top's tree must match with its own trunk (estimate). Every bus wire runs from a port
register in one partition to one in another, so we budget 30 ps of skew between such registers across levels,
and the project's skew script measures it.

The reference for the partitions is the mean clock arrival at the top's registers that face them (those with a
path to or from a partition pin). Each view step writes the partition's mean insertion at each corner beside its
timing view, and the top's feed to each clock pin is balanced at SS and FF together against that mean, with the
partitions 15 ps later at SS. That lag helps the sequencer's controls into C1 to C3, which run about 600 um in one
cycle, and takes half of the budget. The bank shares it, so the buses between the bank and the clusters stay
balanced. The eight registers that drive all of C1 to C3 are placed in the strip above the bank, so that the
wire across C0 falls on their inputs, which have time to spare. A cluster's insertion grows 1.73 times from FF to SS and the facing registers' mean about 1.6 times, so
the feeds use SLVT delay buffers, whose delay grows less. The ECO stage sets each feed's delay again on extracted
wires, and its useful skew moves a register that faces a partition only within the 30 ps budget of that
partition's registers. Before the tree, the layout flow gives each partition clock pin an ideal latency of minus
its insertion, so that placement times the paths across levels as the tree will build them.

The budget cannot hold for every path with the signed-off partitions. At SS the bank's port registers spread over
52 ps and a cluster's over 31 ps. On the buses between the bank and C1 the skews of the two directions, one of
them with its sign turned, span 68 ps, wider than the 60 ps window. No arrival at the clock pins brings all of them within 30 ps
(run record r101).

SRAM clock pins are not left to the tree builder, which would put them on a macro tree of their own and clock
them well ahead of their registers. In every level they are taken off the clock net before the tree is built and
hung on leaf nets of the register tree afterwards. That covers the eight posterior and eight check macros, the six
macros of each cluster, the schedule macro and the read side of the FIFO macros.

``link_clk`` enters on the west edge beside the FIFO and clocks only the top's link side: the input registers at
the pins, the FIFO's write side (write clocks of the four macros on the register tree), the write pointer and its
Gray code, the ``inside`` flag, the link reset synchronizer and the synchronizers of the core's request and read
pointer. The only crossings are the Gray pointers and the reset handshake, each through ``sync_2ff``, bounded by
one core period.

In scan test both clock pins run at 10 ns and ``test_mode`` is high, so every ``clock_gate`` passes its clock
through its test enable. The shift constraint mode times shift and capture together at that period. It holds
neither test control by case analysis, because the timer passes no rising edge through a clock gate whose test
enable is held high, which would leave the registers behind every gate untimed. ``scan_en`` and ``test_mode`` are
inputs of ``clk`` at the tile's pins, changing at most 582 ps after the edge, and their hold after the edge is
timed against both clocks. So the fall of ``scan_en`` before the capture edge and its rise after it are timed from
the pin through its buffer tree to every SE pin, to the clock gates' test enable and to the gates that hold
``scan_out`` low. Clock trees use M4 to M6 in the partitions and M4 to M7 in the top.

Scan
----

There are 32 chains, each inside one level and one clock domain:

==========  ===============  ============  ==========================================
Chains      Level            Clock         Flops a chain (estimate, 20% of the cells)
==========  ===============  ============  ==========================================
0 to 5      ``u_cluster_0``  ``clk``       about 1,700
6 to 11     ``u_cluster_1``  ``clk``       about 1,700
12 to 17    ``u_cluster_2``  ``clk``       about 1,700
18 to 23    ``u_cluster_3``  ``clk``       about 1,700
24 to 29    ``u_bank``       ``clk``       about 2,000
30          top              ``clk``       about 6,500
31          top              ``link_clk``  about 500
==========  ===============  ============  ==========================================

Each partition has ``scan_in[5:0]`` and ``scan_out[5:0]``, and the top joins chain 6c + j to cluster c's chain j and
chain 24 + j to the bank's chain j. Scan flops are swapped in after the floorplan and stitched by location after
the first global placement. A chain never ends on the first stage of a synchronizer. ASAP7's scan flop has only
QN, so chains invert along their length, which the scan shift simulation counts. ``scan_out`` is gated by
``scan_en``, so it stays low in functional mode. ``scan_en`` reaches every level through a buffer tree from its
south pin.

Chain 30 holds every ``clk`` flop of the top's own logic and is about four times longer than a partition's chain,
so it sets the shift time (about 65 us a pattern at 100 MHz, estimate). The chain count is fixed, so we accept
this.

Power
-----

=============  ===========================================================================================
Level          Grid
=============  ===========================================================================================
partitions     M1 and M2 rails along the rows, M5 straps 0.12 um wide and M6 straps 0.288 um wide, both at
               5.4 um pitch. The M6 straps are the partition's power pins. Over each macro, M5 straps join its
               M4 supply pins.
top            the same rails and M5 and M6 straps in its own region and channels, with one more M6 pair in
               the channel between the bank and C0 and one above C0. M7 straps 0.544 um wide at 10.8 um pitch
               over the whole L join the partitions' M6 pins. M8 and M9 straps 2 um wide and 1 um apart, a
               VDD and a VSS strap every 6 um, fed at the bumps on M9. Over the top's SRAMs, M5 straps every
               1.08 um and M7 straps every 2.7 um
=============  ===========================================================================================

The 2.5% static drop a rail is shared out because the drops of the levels add: 0.8% inside each partition,
measured from its M6 pins, and 1.7% in the top, from the bumps to the partitions' pins. The package's bumps are not
known yet. For analysis we assume bump sites every 43.2 um in both directions on a lattice centred on the die, VDD
and VSS alternating, none over the notch, and model each bump as the M9 strap points under a 16 um pad. A bump as one
point overstates the drop on this thin M9.

==========================  ==========  ======  ==========  =========
Macro                       Power       Count   Level       Sum
==========================  ==========  ======  ==========  =========
``fakeram7_64x256``         3 mW        16      clusters    48 mW
``fakeram_256x64``          3 mW        8       clusters    24 mW
``fakeram_256x64``          3 mW        8       bank        24 mW
``fakeram_256x64``          3 mW        1       top         3 mW
``fakeram_256x128``         5 mW        8       bank        40 mW
``fakeregfile_64x64``       2 mW        4       top         8 mW
total                                   45                  147 mW
==========================  ==========  ======  ==========  =========

These macro powers are estimates given for the IR analysis. For the logic we take 0.5 mW a thousand cells at
1.1 GHz with the clock tree included, about 150 mW, so about 0.3 W in all, or 2 W/mm2 over the L's 0.149 mm2
(estimate). A cluster then draws about 43 mW and the bank about 94 mW. The sign-off power comes from the workload
run's activity between ``workload_start_ns`` and ``workload_end_ns``.

Resets
------

``rst_n`` (south edge) and ``link_rst_n`` (west edge) are asynchronous pins. Each passes a three-stage synchronizer
in its own domain, and every other flop with a reset value resets synchronously, since ASAP7's scan flops have no
asynchronous reset. Data registers that are written before they are read have no reset.
The ``clock_gate`` wrapper ORs its domain's reset into the enable, so registers behind a closed gate still see the
reset.

* A link reset alone is seen at the port as back-pressure. The FIFO's write pointer, its contents and the
  ``inside`` flag (the last beat that the link side took, written into the FIFO or discarded after a core reset,
  was not a TLAST beat) survive it, and the core side does not notice.
* A core reset alone is a four-phase handshake with the link side. The link side lowers ``s_llr_tready`` and
  freezes its pointer first, and only then does the core logic enter reset and flush the FIFO. If ``inside`` is
  set, the link side discards the rest of the cut packet up to its TLAST. Otherwise the next beat is a header, so
  a packet that arrives after an idle reset is never lost. Everything behind the parser is dropped without status.
* Both resets together clear ``inside`` and the pointers. They must be applied together at power-up.

The minimum low time is 2 ``link_clk`` cycles for a link reset alone and 24 ``clk`` cycles (and at least 16
``link_clk`` cycles) for a core reset or both, derived in *Hasp-FEC interface*, "Minimum reset lengths". The top
registers the synchronized core reset on its way to every partition like any other port, and the bank must leave
reset at the same edge as the sequencer, because both derive the posterior's read and write phase from it
(*Hasp-FEC interface*, "Posterior cycles"). The top's reset distribution gives both paths the same number of
register stages.

In test mode each synchronized reset follows its pin. A 2:1 choice behind the last stage of each of the two reset
synchronizers takes the pin when ``test_mode`` is high, and the core reset handshake passes ``rst_n`` straight to
the core logic and the FIFO flush. Full scan needs the reset of every core and link flop under the control of the
pins, and a synchronizer or a handshake in between would hide it. The registers that carry the core reset to the
partitions are scan flops like the rest. Only the top's RTL changes (the reset synchronizers and the handshake in
``hasp_fec``), and the partitions keep theirs. In functional mode ``test_mode`` is low and the choice is a
constant, so equivalence is proved with ``test_mode`` low as before. The functional constraints set ``test_mode``
to 0, and the crossing check runs in the functional mode only, so it sees each reset pin only through its
synchronizer. The bypass adds no crossing, because each pin reaches only flops of its own domain (*Hasp-FEC
interface*, "Resets"). The shift constraints give each reset pin an input delay of its own clock, like the other
test inputs, so capture through the choices is timed at the shift period, its hold after the edge included. In
shift the path of ``link_rst_n`` into the core's synchronizer of the link reset takes a bound of one shift period
from the link edge in place of the functional crossing's. With ``scan_en`` high the resets reach no flop, so the
scan shift run can observe the bypass only at the choice's output, and the four-state run with ``test_mode`` high
observes it at the flops.

Late change
-----------

After the base revision signs off, the neighbour's HARQ buffer grows, and the notch floor moves south by a strip
whose area is 9% of the bank's free area F. The RTL and netlists stay frozen and the clusters are reused as signed
off. The bank and the top are implemented again from their frozen netlists in the smaller outline, the bank at
58%. Both revisions are delivered, since the neighbour's growth still awaits approval:

=========  ==================================  =====================================================
Revision   Levels                              Build
=========  ==================================  =====================================================
A (base)   ``message_bank``, ``hasp_fec``      ``build/message_bank``, ``build/hasp_fec``
B (late)   ``message_bank_b``, ``hasp_fec_b``  ``build/message_bank_b``, ``build/hasp_fec_b``, with
                                               the clusters of ``build/lane_cluster``
=========  ==================================  =====================================================

Revision B is built by the same scripts as revision A, with ``REVISION=b``, from revision A's synthesized
netlists and scan order. The tile geometry holds the two figures derived below, and everything else follows
from them.

Outline
~~~~~~~

We derive the outline from the floorplan check's measure of revision A's placed bank (run r99): F = 24,007 um2
of core left free by macros and halos, with 12,339 um2 of cells on it (51.4%).

====================================  ========================================================================
Step                                  Arithmetic
====================================  ========================================================================
strip                                 0.09 x 24,007 = 2,161 um2
notch floor moves south               2,161 / 228.96 = 9.44 um, rounded to whole rows: 35 x 0.27 = 9.45 um,
                                      floor from 504.9 to 495.45 um
free area at 58%                      12,339 / 0.58 = 21,274 um2, so the bank loses 2,733 um2, 8.21 um of
                                      its core's width of 332.856 um
bank height                           15 row pairs less (8.10 um): 149.04 to 140.94 um, 21,311 um2 free, 57.9%
                                      (16 pairs would give 58.4%)
C0 moves south                        8.10 um, from 504.36 to 496.26 um, so its channel to the bank stays
                                      10.26 um
top's region grows                    145.8 + 8.10 = 153.9 um, so the die keeps its 341.712 x 990.9 um box
gap under the notch floor             10.8 - 9.45 + 8.10 = 9.45 um, for the output slice and the ``m_bits``
                                      wires
====================================  ========================================================================

If the bank's top edge followed the floor, it would lose 9.45 x 332.856 = 3,146 um2, 13.1% of F, and run at
59.1%. That is why the bank height is a parameter of its own. The placed bank of run r103f measures 58.1%
(12,376 um2 of cells over 21,309 um2).

The clusters, the bank's south edge and everything south of it keep their places. The bank's macro row stays
centred, so both bands lose about 4 um. Every channel between partitions stays 10.26 or 10.368 um wide, and the
floorplan check holds ``message_bank_b`` to 58% and both levels' channels to 12 um.

Pins
~~~~

Pins on the west, north and south edges keep their exact coordinates, and the notch-floor pins keep their order:

* The west pins are centred on the input FIFO, and the FIFO keeps its place in both revisions. The top's region
  grows at its south end, next to C0.
* The south pins follow the clusters' x positions, which do not change. The north edge has no pins.
* The ``m_bits`` pins stand above the bank's stream pins, so they keep their x positions and move south with the
  floor by 9.45 um.
* The bank's pins keep their x positions on both edges, so the clusters' buses still cross their channels
  straight. Its north-edge pins move south with the edge.

A script of the project compares every pin of the two revisions' top abstracts and fails on any moved pin of a
kept edge or any change of order on the notch floor.

Scan chains and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B's sign-off compares its final netlist with revision A's (``[frozen]``, keeping the logic), which
allows only sizes, buffers, inverter pairs, cloned gates and swaps of like pins to differ. Chains stitched by location in the new placement
would connect other flops to each other. Revision B therefore takes its chain order from revision A's stitched
database: ``flow/base_revision.tcl`` traces every chain there from its scan input, and the scan stitch stage of
revision B connects the same flops in the same order, with the same output gates. It fails if a scan flop is
missing from that order.

That order follows revision A's placement. Placed without the chains in view, the bank's chains in that order
took twice the wire (307,000 against 146,000 um of half perimeter, run r103a) and its global route overflowed
tenfold. Revision B's global placement stage therefore joins the chains in revision A's order before it places,
so that the placer weighs them with the other nets (169,000 um in run r103e).

Power grid and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~

The grid, the M7 comb over C0, the channel straps, the fences and the ECO stage follow the new outline from the
same scripts. The assumed bump lattice stays centred on the same die, but sites whose pad would reach into the
grown notch are left out, so revision B's feed points are generated from its own final DEF
(``make hasp_fec_b-bumps``, ``signoff/hasp_fec_b.bumps.toml``).

Verification
------------

The reference model (``model/``) is bit-exact for the three decoders and the packet stream, and holds the cycle
model of the LDPC sequencer that counts the waits of each row-start rule. It writes every case's input and
expected output beats into ``tests/cases/``, and its generator is committed with them (``make cases``). Units are
tested by their own benches under ``tests/unit/``. The top-level testbench ``tb/hasp_fec_tb.sv`` is written from
this document and *Hasp-FEC interface*, independently of the RTL. It drives the two streams with
random gaps and back-pressure, checks every beat and every port rule at the pins, and tests the partitions where
they stand.

==========================  ===================================================================================
Run                         Covers
==========================  ===================================================================================
``+test=workload``          the four workload phases and their figures, and the activity for power
``+test=turbo``             K = 512, 40 (8 windows of 5 steps) and 1056 (the w^2 term), bit-exact
``+test=ldpc``              base graph 1 asked for two slots (runs one), settings between two blocks of
                            different codes, saturated LLRs, a settings packet cut behind a committed one and a
                            rejected schedule
``+test=viterbi``           the longest block (N = 254, W = 1), rejected N + 2W = 257 and W > N, rate 1/3,
                            long output back-pressure; seed 1 also a short group right behind a long one
``+test=packets``           every drop and reject outcome, a header-only packet, two drops in a row, each
                            status beat arriving without a later packet
``+test=reset_link``        link resets in mid-traffic, swept over the cycles of a beat's crossing
``+test=reset_core``        core resets in mid-traffic at the minimum length, swept the same way, with a packet
                            cut and one not cut, and an access at the first ready edge after each
``+test=reset_both``        both resets together at the minimum length with random skew between the pins
``+test=stalls``            ``m_bits_tready`` patterns (single-cycle pulses and dips, alternate cycles, long
                            stalls, low as a packet's first beat appears), core resets into a full output
                            slice, no output change between edges and full rate after a long hold
==========================  ===================================================================================

The sign-off command runs these on the RTL, on the synthesized and on the final netlists (the netlists from three
random start states and from all ones), measures line and branch coverage, and draws mutants. Each level's last
netlist is proved equal to its RTL.

The bank asserts on every LDPC posterior that its write edge comes at most d + 12 cycles after its read. The
project's own scripts shift a pattern through all 32 chains of the routed netlists, run a four-state simulation in
which no control output may be unknown after reset, time the tile flat from each level's final netlist and
parasitics, and measure the clock skew at the port registers across levels.

The revised trellis sequencing needs these cycle-level cases in the testbench, each checked bit-exact and at the
ports, and with the named assertion where one is given:

* Two K = 6144 blocks back to back with ``m_bits_tready`` low for 300 cycles from the first unload beat. The new
  block holds at the last step of its sub-block 0, and no decision of the first block changes.
* The same with ``m_bits_tready`` toggling every cycle, so that the hold releases in every sub-block.
* An assertion on every check store write of a first half-iteration: its row has been read by the unload.
* An assertion at the first check read of every half-iteration (edge e' + 2 of *Hasp-FEC interface*, "Turbo"):
  the previous half's last result was written at an earlier edge, every cluster's ``stat_trellis_idle`` is high
  at the partitions' output ports at that edge, and the bank's ``stat_check_idle`` from that edge on.
* K = 3072 (L = 96, a last sub-block of 32 behind one of 64), K = 5120 (L = 160) and K = 1000 (f1 = 3,
  f2 = 10, L = 125, an odd last sub-block, not an LTE size but allowed at the port), each of two iterations or
  more and bit-exact, with the turnaround monitor reading 84 cycles.
* A bank assertion that no cycle at a cluster input carries both a tail word and a step, and a block beside an
  unload whose tail word loads during sub-block 0, so that it goes inside the half.
* K = 2048 then K = 6144, both W = 32, the second beside the first's unload, whose sub-blocks 1 and 2 are never
  held.
* K = 6144 with ``m_bits_tready`` low from row 64 of its unload, then two K = 2048 blocks of one iteration: the
  third block waits until the first has retired, and no decision of the first two changes.
* Two turbo blocks of different W (K = 6144, then K = 40), where the second waits for the unload.
* A turbo block whose TLAST beat comes one beat early or late behind a turbo block in flight: it is abandoned
  with ``DROP_LENGTH``, the next block decodes and the first is unloaded intact. The same with a Viterbi group as
  the next block, and with the dropped block at K = 1056 (dropped inside sub-block 0).
* A settings packet right behind the second turbo block, for a Viterbi code, then a Viterbi group: the input
  holds until the first block retires and the group decodes with the new settings.
* A core reset at the minimum length in the overlap, swept over the first 200 cycles of the unload and over the
  tail word command, then a good block. No status beat for either turbo block.
* A link reset in the overlap while the second block's last words load, swept over the tail word's beats.
* A turbo block followed by a Viterbi group and by an LDPC block, with the unload stalled as above: the Viterbi
  decisions and the LDPC block follow the turbo status beat.
* A turbo block of one iteration behind another, so that the overlap ends in the block's last half-iteration.
* Four Viterbi groups with ``m_bits_tready`` low during the sends: a run reuses a survivor macro only after its
  traceback has ended, and no decision is lost.
* Three Viterbi groups of one block each, and groups of 4, 1, 4 and 4 blocks with ``m_bits_tready`` low during the
  sends: every run starts and decodes bit-exact.
* The workload run with its figures: ``state_steps_per_lane_cycle`` at least 3.6 and
  ``check_updates_per_lane_cycle`` at least 0.9.
* In the scan shift and the four-state runs, each synchronized reset following its pin with ``test_mode`` high.

Planned and not yet in place:

* an assertion that the RTL's count of waits by rule equals the model's for the workload phases,
* the RTL runs of the reset sweeps from a random start state (the netlist runs already start so),
* the pin comparison of the two revisions.

The congestion maps of the trial global routes of the cluster and the bank come from the project's own script.
The floorplan checks (utilization, SLVT share, keep-outs including the notch, pin sides, macro orientation,
channels, routing layers and scan chains) run in CI on each level's placed database.

No figure in this document comes from a sign-off run yet. Sizes come from the tile geometry, throughput and power
from the arithmetic above, and they are estimates until the flow and the workload run replace them.
