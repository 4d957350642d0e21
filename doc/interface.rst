Hasp-FEC interface
==================

Hasp-FEC takes LLRs and configuration in band on one 128-bit AXI4-Stream (``s_llr``, link clock) and returns
decoded bits and one status beat per packet on a 64-bit AXI4-Stream (``m_bits``, core clock). This note fixes
what is seen at the ports, the packet and settings formats, the order in which shared resources are granted, and
the buses between the four lane clusters, the message bank and the top. The RTL, the reference model and the
testbench are written from it. Where it gives a number, that number is the contract.

Bit ranges are written ``[msb:lsb]``. LLRs are 8-bit two's complement in [-127, 127], and a positive LLR means
that bit 0 is the more likely value. A hard decision is 1 when its LLR is negative and 0 otherwise.

Ports, clocks and resets
------------------------

Top-level ports
~~~~~~~~~~~~~~~

========================  =====  =====  ===========  ===========================================================
Port                      Dir    Width  Clock        Function
========================  =====  =====  ===========  ===========================================================
``clk``                   in     1      \-           core clock, 0.909 ns, south edge
``rst_n``                 in     1      async        core reset, active low, south edge
``link_clk``              in     1      \-           link clock, 1.356 ns, west edge
``link_rst_n``            in     1      async        link reset, active low, west edge
``s_llr_tdata``           in     128    link_clk     input beat
``s_llr_tvalid``          in     1      link_clk     input beat valid
``s_llr_tlast``           in     1      link_clk     last beat of a packet
``s_llr_tready``          out    1      link_clk     input beat accepted at this edge if ``tvalid`` is high
``m_bits_tdata``          out    64     clk          output beat, notch floor
``m_bits_tvalid``         out    1      clk          output beat valid
``m_bits_tlast``          out    1      clk          status beat (last beat of an output packet)
``m_bits_tready``         in     1      clk          receiver takes the beat at this edge
``scan_en``               in     1      \-           scan shift enable, south edge
``test_mode``             in     1      \-           test mode (clock gates pass their clock, resets follow their pins)
``scan_in``               in     32     \-           scan chain inputs, south edge
``scan_out``              out    32     \-           scan chain outputs, south edge
========================  =====  =====  ===========  ===========================================================

A transfer on either stream happens at a rising edge of its clock at which ``tvalid`` and ``tready`` are both
high. ``m_bits_tvalid`` never depends on ``m_bits_tready``, and once it is high the beat is held unchanged until it
is taken. Scan chains 0-5 lie in cluster 0, 6-11 in cluster 1, 12-17 in cluster 2, 18-23 in cluster 3, 24-29 in the
bank, 30 in the top's ``clk`` logic and 31 in the top's ``link_clk`` logic. In the RTL ``scan_out`` is tied low and
the chains are stitched after placement. ``scan_en`` and ``test_mode`` are low in functional operation.

Clocks
~~~~~~

``clk`` (1.1 GHz) runs everything but the write side of the input FIFO, which runs on ``link_clk`` (737.28 MHz).
The two are asynchronous. The only crossings are the FIFO's Gray pointers, the reset handshake signals and the
two reset inputs, all through ``sync_2ff``. Both clocks must run while either reset is asserted. Outside reset
either clock may stop for any time, and no beat is lost.

Input FIFO
~~~~~~~~~~

The FIFO holds 128 beats. Its data lies in the four two-clock macros, two macros side by side (bits [63:0] and
[127:64]) for entries 0-63 and two for entries 64-127. The TLAST bit of each entry is held in a 128-bit register
array written on ``link_clk`` and read on ``clk`` under the same pointers. The write side registers each accepted
beat at the pin and writes it into the macros on the next ``link_clk`` edge. Pointers are 8 bits (one wrap bit),
crossed in Gray code. ``s_llr_tready`` is low when the FIFO is full, that is when 128 entries are written and not
yet freed as seen through the read pointer's synchronizer.

Resets
~~~~~~

Each reset input passes a three-stage synchronizer in its own domain (``sync_2ff`` and one more flop). Its second
stage gives the early warning ``*_reset_early`` and its third the reset that every synchronous flop of the domain
uses. Let n be the first edge of the domain's clock that samples the pin low (one edge later if that sample is
metastable). The warning is asserted after edge n + 1 and the domain's logic is first reset at edge n + 3.

Three items live on the link side and survive a reset of either domain alone:

* ``inside``: the last beat that the link side took, written into the FIFO or discarded after a core reset, was
  not a TLAST beat.
* ``dropping``: the link side is discarding the rest of a packet cut by a core reset (below).
* the write pointer of the FIFO.

They are cleared only by both resets together, as defined below. The read pointer lives on the core side and is
set by the flush of every core reset.

**Link reset alone.** ``s_llr_tready`` is forced low from the warning on, so the last beat is taken at edge n + 1
at the latest and is still written into the FIFO at edge n + 2. The link logic is then reset, but the write
pointer, the FIFO contents and ``inside`` are kept. Nothing on the core side changes, and the parser keeps its
state. A link reset alone is therefore seen at the port as back-pressure, and the master continues the stream
where it stopped. If the master starts a new packet instead, the open packet ends at the new packet's TLAST with
the wrong length and is dropped (outcome ``DROP_LENGTH``), and the new packet is lost with it.

**Core reset alone.** The core logic must not enter reset while the link side still accepts beats, so a core reset
is a four-phase handshake with the link side:

1. The core raises ``core_req`` after its warning stage. The core logic keeps running.
2. The link side sees ``core_req`` through its synchronizer, forces ``s_llr_tready`` low, freezes its write
   pointer, and raises ``link_ack``.
3. The core sees ``link_ack``. From that edge on, the core logic is in reset. One ``clk`` cycle later it sets its
   read pointer to the synchronized write pointer, which empties the FIFO. The core logic stays in reset while its
   reset synchronizer is asserted. When both have happened, the core drops ``core_req`` and leaves reset in the
   same cycle.
4. The link side sees ``core_req`` low and drops ``link_ack``. It raises ``s_llr_tready`` when its synchronized
   read pointer equals its write pointer. The core starts a new handshake only after it sees ``link_ack`` low.

The flush discards every beat still in the FIFO. If ``inside`` is set, the stream was cut in the middle of a
packet, so the link side then accepts beats with ``s_llr_tready`` high and discards them up to and including the
next TLAST beat before it writes into the FIFO again. If ``inside`` is clear, the first beat after the reset is
taken as a header. A core reset alone drops every packet whose header had been read, the blocks in flight, their
output and both settings banks, and sends no status beat for any of them. An output packet that was being sent
is cut without its TLAST beat, so the receiver of ``m_bits`` must be reset with the core.

**Both resets together.** The link side clears ``inside``, ``dropping`` and its write pointer in every
``link_clk`` cycle in which its own reset (third stage) is asserted and it sees ``core_req`` high. That is the
definition of both resets together, and it holds from any start state. A link reset of any length that overlaps a
core reset's handshake therefore counts as both together, even if it began after ``link_ack`` rose: the rest of a
cut packet is then taken as a new header. In that case ``s_llr_tready`` is high at most 6 ``link_clk`` + 3 ``clk``
edges after ``link_rst_n`` rises or 4 ``clk`` + 3 ``link_clk`` edges after ``rst_n`` rises, whichever is later.
The first bound covers a write pointer first cleared at the third ``link_clk`` edge after the pin rises, which
reaches the core's read pointer 3 ``clk`` edges later and comes back to the link side 3 ``link_clk`` edges after
that. After both resets nothing else is dropped, and the first beat is taken as a header. At power-up both resets
must be applied together.

Because the write pointer may clear after the core first sampled it, the core sets its read pointer to the
synchronized write pointer in every cycle from the one after it sees ``link_ack`` until one cycle after it sees
``link_ack`` low. The FIFO is empty and the link accepts nothing meanwhile, so no beat is lost. This relies on the
link period being longer than the core period, so the first new write follows the fall of ``link_ack`` by at
least one link cycle. For a defined start, the core handshake is forced into its reset state (``core_req`` high,
core logic in reset) while its own reset is asserted and it has seen ``link_rst_n`` low for seven ``clk`` samples
in a row.

**Test mode.** With ``test_mode`` high each synchronized reset follows its pin: the core logic, the FIFO flush
and the registers that carry the core reset to the partitions take ``rst_n``, and the link logic takes
``link_rst_n``, without the synchronizers and without the handshake. The link-side items are then cleared while
``link_rst_n`` is low. These rules hold for scan and never in functional operation, where ``test_mode`` is low.
In test mode ``rst_n`` reaches only ``clk`` flops and ``link_rst_n`` only ``link_clk`` flops. The handshake's
request and acknowledge and the core's copy of the link reset still pass their ``sync_2ff``, so neither pin
reaches the other domain without a synchronizer. The tester changes either pin only while ``scan_en`` is high,
and holds it from the last shift edge before ``scan_en`` falls until after the capture edge, so in capture both
pins are static. With ``scan_en`` high the synchronous resets reach no flop, and a pin is seen only at the
output of its choice. With ``scan_en`` low and ``test_mode`` high the flops of its domain are held in reset while
the pin is low.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum length covers the synchronizers and the whole handshake, so that every pipeline and the FIFO are
cleared and the ports are in their reset state before the pin rises again. Each synchronizer counts one cycle
more than its stages for a metastable first sample.

===================================================  ==========  ===============
Step of a core reset                                 clk cycles  link_clk cycles
===================================================  ==========  ===============
``rst_n`` from the pin to its synchronizer           2
``rst_n`` sampled, warning stage                     3
``core_req`` registered                              1
``core_req`` synchronized                                        3
tready low, pointer frozen, ``link_ack`` registered              1
``link_ack`` synchronized                            3
core logic in reset, flush one cycle later           2
total                                                11          4
===================================================  ==========  ===============

This is 11 x 0.909 + 4 x 1.356 = 15.4 ns. The pin's two cycles are the bound that the constraints put on
the wire from the south edge to the synchronizer. We set the minimum to 16 ``link_clk`` cycles (21.7 ns), which is 24
``clk`` cycles, to leave room for the clocks' phases.

================================  ============================  =====================================
Reset                             Minimum low time              Note
================================  ============================  =====================================
``link_rst_n`` alone              2 ``link_clk`` cycles         the core domain takes no part
``link_rst_n`` in a core reset    any length                    counts as both together (Resets)
``rst_n`` alone                   24 ``clk`` cycles             and at least 16 ``link_clk`` cycles
both together                     24 ``clk`` cycles and         both low over one common interval of
                                  16 ``link_clk`` cycles        that length, in either order
================================  ============================  =====================================

Between two core resets ``rst_n`` stays high for at least 8 ``clk`` and 4 ``link_clk`` cycles.

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ===================================================  ==========================================
Port                      During reset                                         After the pin rises
========================  ===================================================  ==========================================
``s_llr_tready``          low after the second ``link_clk`` edge that          high 3 ``link_clk`` edges after
                          samples ``link_rst_n`` low, or at most 3 ``clk`` +   ``link_rst_n`` rises (one more for a
                          3 ``link_clk`` cycles after ``rst_n`` falls          metastable sample), or 4 ``clk`` + 3
                                                                               ``link_clk`` edges after ``rst_n`` rises,
                                                                               if the FIFO is not full
``m_bits_tvalid``         may complete transfers until the core logic enters   low until the first output packet
                          reset (at most 10 ``clk`` + 4 ``link_clk`` cycles
                          after ``rst_n`` falls, one cycle more than the
                          handshake for the top's reset register), then low
``m_bits_tdata``,         undefined while ``m_bits_tvalid`` is low             undefined while ``m_bits_tvalid`` is low
``m_bits_tlast``
``scan_out``              low in functional mode                               low in functional mode
========================  ===================================================  ==========================================

The first edge at which ``s_llr_tready`` is high after a reset accepts a beat. ``m_bits_tready`` may be high or low
during reset.

Packets on s_llr
----------------

Framing and header
~~~~~~~~~~~~~~~~~~

Packets are framed by TLAST. The first beat of a packet is its header, the rest is its payload. A packet of
length n (payload beats) therefore has n + 1 beats with TLAST on the last one. Reserved header bits are ignored.

===========  ==========  ===============================================================================
Bits         Field       Meaning
===========  ==========  ===============================================================================
[3:0]        type        1 settings, 2 LDPC block, 3 turbo block, 4 Viterbi group; others unknown
[7:4]        reserved
[23:8]       tag         returned in the packet's status beat
[39:24]      length      payload beats, 0 to 65535
[41:40]      blocks      Viterbi group only: number of blocks minus one (1 to 4 blocks)
[127:42]     reserved
===========  ==========  ===============================================================================

A block packet (types 2 to 4) is decoded with the settings committed when its header is read. Its length must
equal the length that those settings give (below).

Settings packets
~~~~~~~~~~~~~~~~

A settings packet carries one code configuration. Its first payload beat is the parameter beat. An LDPC
configuration follows it with the schedule, two 64-bit entries a beat. A trellis configuration has the parameter
beat only, so its length is 1. Fields not listed for a mode are ignored.

Parameter beat, all modes:

=========  ===========  =========================================================
Bits       Field        Range
=========  ===========  =========================================================
[3:0]      mode         1 LDPC, 2 turbo, 3 Viterbi; others rejected
=========  ===========  =========================================================

LDPC (mode 1):

=========  ================  ===========================  ==================================================
Bits       Field             Range                        Meaning
=========  ================  ===========================  ==================================================
[10:4]     columns           2 to 127                     block columns nb of the codeword (words of Z LLRs)
[17:11]    rows              1 to 127                     block rows mb
[24:18]    output columns    1 to columns                 leading block columns returned as decoded bits
[34:25]    edges             2 to 512                     edges E of the schedule
[40:35]    max iterations    1 to 63
[43:41]    offset            0 to 7                       min-sum offset
[44]       early stop        0 or 1                       stop after the first iteration that passes
[45]       two slots         0 or 1                       request two codewords in flight
=========  ================  ===========================  ==================================================

Schedule beats: entry i (0 to ceil(E/4) - 1) lies in payload beat 1 + i div 2, bits [63:0] for even i and
[127:64] for odd i. Edge e (0 to E - 1) lies in entry e div 4, bits [16j + 15:16j] with j = e mod 4. Edges
beyond E in the last entry are ignored. Edges are in processing order: row by row in the order the rows are
decoded, and within a row in the order its columns enter the lanes.

=========  ==============  ====================================================================================
Edge bits  Field           Meaning
=========  ==============  ====================================================================================
[6:0]      column          block column b, 0 to columns - 1
[12:7]     rotation        s, 0 to 63: lane i of the row takes LLR (i + s) mod 64 of column b
[13]       last in row     1 on the last edge of a row
[14]       group           home macro group, must equal b mod 2
[15]       reserved        ignored
=========  ==============  ====================================================================================

A column may appear more than once in a row. Each such edge reads the posterior as it was before the row, and the
write-back of the last of them stands.

An LDPC configuration is rejected if the length is not 1 + ceil(ceil(E/4)/2), if the number of last-in-row flags
is not the row count, if edge E - 1 is not last in row, if a column is out of range or its group bit is wrong, or
if a row has fewer than 2 or more than 20 edges, or if a row's read slots break the loop limit (see LDPC below),
or if its check records take more than 256 bytes (the sum over rows of ceil((16 + d_r) / 8)). Two slots run if
they were requested and the check records of two codewords fit the check store, that is
2 x sum over rows of ceil((16 + d_r) / 8) <= 256 bytes. A two-slot request that does not fit is not rejected and
runs as one slot, which the status beat shows. Base graph 1 at Z = 64 (316 edges, 46 rows) needs more than
128 bytes a codeword, so it always runs as one slot.

Turbo (mode 2), LTE PCCC with the QPP interleaver pi(i) = (f1 i + f2 i^2) mod K:

=========  ============  ===========================  ================================================
Bits       Field         Range                        Meaning
=========  ============  ===========================  ================================================
[16:4]     K             40 to 6144, multiple of 8    block size
[29:17]    f1            1 to K - 1
[42:30]    f2            1 to K - 1
[46:43]    iterations    1 to 15
=========  ============  ===========================  ================================================

A K whose window length L exceeds 192 is rejected (every LTE size gives L <= 192).
f1 and f2 must form a permutation for K, as the standard's table gives them. The decoder does not check this;
other values give undefined decisions, but the block still completes and is reported.

Viterbi (mode 3), K = 7, 64 states, tail-biting:

=========  ============  ===========================  ================================================
Bits       Field         Range                        Meaning
=========  ============  ===========================  ================================================
[12:4]     N             1 to 256                     decoded bits per block
[20:13]    wrap W        1 to N, and N + 2W <= 256    wrap-around length
[21]       rate          0 rate 1/2, 1 rate 1/3
[28:22]    g0            any                          generator of code bit 0
[35:29]    g1            any                          generator of code bit 1
[42:36]    g2            any                          generator of code bit 2 (rate 1/3)
=========  ============  ===========================  ================================================

Generator bit 6 taps the current input bit u_n and bit 0 taps u_(n-6), so code bit j at step n is the parity of
g_j AND {u_n, u_(n-1), ..., u_(n-6)} (LTE rate 1/3 uses 133, 171, 165 octal). A configuration with N + 2W > 256
or W > N is rejected.

Settings banks and commit
~~~~~~~~~~~~~~~~~~~~~~~~~

There are two settings banks, each with its half of the schedule RAM. At any time at most one bank is committed,
that is used by block packets whose header is read now. Every block carries its bank index from its header to its
status beat, and a bank is in use while a block carrying its index is in flight. A settings packet is written
only into a bank that is neither committed nor in use. If no such bank exists when its header is read, the input
is held (at most 131 beats behind the header are taken, then ``s_llr_tready`` stays low) until one is free.

The packet commits at its TLAST beat if it had the right length and no field was rejected. The bank then becomes
the committed one from the next header on, and the other bank stops being committed (blocks still using it finish
with it). A packet that is rejected or dropped leaves the committed bank and its contents as they were. The
written bank is then free and its contents are never used. After a core reset no bank is committed.

LDPC block payload
~~~~~~~~~~~~~~~~~~

The payload is the codeword's nb words in column order, four beats a word, so its length is 4 nb. Beat 4b + j
holds LLRs 16j to 16j + 15 of column b, LLR 16j + k in bits [8k + 7:8k]. Punctured columns are sent as zero LLRs.
Beat j of a word is exactly the slice of cluster j (lanes 16j to 16j + 15) and exactly one 128-bit row of one
posterior macro, so the load path writes every beat with one plain macro write.

Turbo block payload
~~~~~~~~~~~~~~~~~~~

The block is decoded in W windows of L = K / W steps. W is the largest of 32, 16, 8, 4, 2 and 1 that divides K
with L >= 4 (K = 6144 and K = 1056 give 32 windows of 192 and 33 steps, K = 40 gives 8 windows of 5 steps, and
K = 48 gives 8 windows of 6). Window w holds indices wL to wL + L - 1. Windows 8c to 8c + 7 run in cluster c,
so for W < 32 the clusters above W/8 are idle.

The payload is a sequence of posterior words, four beats a word, beat c being the slice of cluster c. It is
ordered step-major, every window's LLRs for one step together:

1. L input words, one per step t = 0 to L - 1. In beat c, LLR k (k = 0 to 7) is the systematic LLR of index
   (8c + k) L + t and LLR 8 + k the parity-1 LLR of the same index.
2. ceil(L/2) parity-2 words, one per pair of steps t = 2m and 2m + 1. In beat c, LLR k is the parity-2 LLR of
   interleaved index (8c + k) L + 2m and LLR 8 + k that of (8c + k) L + 2m + 1. For odd L the second half of
   the last word is ignored.
3. One tail word. Beat 0 holds, as LLRs 0 to 11, x_K, x_(K+1), x_(K+2), z_K, z_(K+1), z_(K+2) (encoder 1) and
   x'_K, x'_(K+1), x'_(K+2), z'_K, z'_(K+1), z'_(K+2) (encoder 2). The rest of the word is ignored.

LLRs of windows W and above are ignored. The length is 4 (L + ceil(L/2) + 1), which is 1156 beats at K = 6144.
We chose step-major order because every payload beat then fills one whole row of one posterior macro, so the load
path writes it without a write mask (the macros have none) and without a read-modify-write. A read at step t then
also returns every window's inputs for that step, which the 32 windows consume in the same cycle. A window-major
order would scatter each macro row over beats L apart.

Viterbi group payload
~~~~~~~~~~~~~~~~~~~~~

A group holds B = 1 to 4 blocks of N steps with the same settings, block j running in cluster j. Each beat holds
S steps of one block: S = 8 at rate 1/2 (step k in bits [16k + 15:16k], code bit 0 in the low byte) and S = 5 at
rate 1/3 (step k in bits [24k + 23:24k], code bits 0, 1, 2 from the low byte up, bits [127:120] ignored). Word m
is B beats, beat j holding steps mS to mS + S - 1 of block j. Steps at N and above in the last word are ignored.
The length is B ceil(N/S).

Acceptance and outcome codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every packet, whether decoded, dropped or a settings packet, gives exactly one status beat. The header checks are
made in the order of the table, and the first that fails decides. A settings packet with a field out of range and
a wrong schedule is reported as ``REJECT_FIELD``. The TLAST check follows: TLAST on a beat before beat n, or no
TLAST on beat n, drops the packet. In the second case the parser discards beats up to and including
the next TLAST. A dropped block's posterior space is released and nothing of it is decoded. A dropped packet's
status beat is sent as soon as every earlier packet's output has been sent. It never waits for a later packet.

======  ======================  ============================================================================
Code    Name                    Cause
======  ======================  ============================================================================
0       ``DECODED``             block decoded (LDPC parity result in the status beat)
1       ``COMMITTED``           settings packet committed
2       ``DROP_LENGTH``         TLAST before or after beat n (header length) of the packet
3       ``DROP_TYPE``           unknown type
4       ``DROP_NO_SETTINGS``    block packet with no bank committed
5       ``DROP_MODE``           block type does not match the committed mode
6       ``DROP_SIZE``           block length differs from the length given by the committed settings
7       ``REJECT_FIELD``        settings field out of range (mode, sizes, iterations, L > 192, N + 2W, W > N)
8       ``REJECT_SCHEDULE``     schedule length, row count, last edge, column, group bit or row degree wrong,
                                or check records over 256 bytes
======  ======================  ============================================================================

A packet that fails a header check is discarded up to and including its own TLAST beat, whatever its length field
says. A settings packet whose TLAST is wrong is reported as ``DROP_LENGTH`` even if a field was also out of range.
A settings packet of length 0, or a trellis configuration whose length is not 1, is rejected with
``REJECT_FIELD``.

Decoding arithmetic
~~~~~~~~~~~~~~~~~~~

LDPC, layered offset min-sum, Z = 64, for every row r in schedule order and every lane i:

* Q_k = L_k - R_old,k for the row's edges k = 0 to d - 1, 9 bits, not saturated. In a codeword's first iteration
  R_old = 0.
* The magnitude of Q_k, clipped to 31, feeds min1 (smallest), its position pos (the first position with that value), min2
  (the next smallest, may equal min1), and the sign product of the Q_k (a zero Q counts as positive).
* R_new,k = sign_k x max(m_k - offset, 0), with m_k = min2 at pos and min1 elsewhere, and sign_k the sign product
  times the sign of Q_k.
* L_new,k = Q_k + R_new,k, saturated to [-127, 127]. Only L_new saturates.
* An iteration passes when, in every row, the signs of the row's L_new values XOR to 0 and no L_new has a
  different sign from the L read for it in that iteration. With early stop set, the block stops after the first
  iteration that passes. The decisions are the signs of the posteriors after the last iteration.

Viterbi, for 64 states. The state after step n is u_n 32 + u_(n-1) 16 + ... + u_(n-5), so the predecessors of
state s are p0 = 2 (s mod 32) and p1 = p0 + 1, and the input bit of the step is s div 32.

* Branch metric b = sum over code bits j of (127 + L_j) if the expected code bit is 0, else (127 - L_j).
* Candidate from p at step n: c_p = clamp(m(p) + b - a(n), 0, 4095). The new metric is max(c_p0, c_p1), and the
  decision bit is 1 only if c_p1 > c_p0 (after the clamp).
* The normalization flag is registered: F(n) = (some metric of m(n - 2) >= 2048) AND NOT F(n - 1), a(n) = 2048
  if F(n) else 0, with F(0) = F(1) = 0 at the start of a run. In hardware the OR of bit 11 of the metric
  registers, which hold m(n - 2) during the cycle that computes m(n - 1), is loaded into F at the same edge,
  gated by NOT F, so no two steps in a row subtract. A Viterbi cluster has one flag for its 64 metrics.
* All metrics start at 0. The run covers steps N - W to N - 1, then 0 to N - 1, then 0 to W - 1. Traceback starts
  from the state with the largest final metric (the lowest index on a tie), and the decisions of the middle N
  steps are the decoded bits u_0 to u_(N-1).

Turbo arithmetic is given with the trellis buses below.

Output stream m_bits
--------------------

Output packets
~~~~~~~~~~~~~~

Each input packet gives one output packet: its data beats, if any, then its status beat, which alone carries
TLAST. Settings packets and dropped packets give a status beat only.

========================  ======================  =============================================================
Packet                    Data beats              Bit order
========================  ======================  =============================================================
LDPC block                output columns          beat b holds the decisions of block column b, bit i = lane i
Turbo block               ceil(K / 64)            step-major: decision of index wL + t is sequence bit
                                                  p = tW + w, which is bit p mod 64 of beat p div 64
Viterbi group             B ceil(N / 64)          blocks in order 0 to B - 1, each starting a new beat; u_n is
                                                  bit n mod 64 of the block's beat n div 64
========================  ======================  =============================================================

Bits past the end of the data in the last beat of a block are 0. The turbo order is step-major because all
windows finish their steps together, so the decisions leave the check store in the order they were written,
without a transpose buffer. The receiver restores natural order with the formula above.

Status beat
~~~~~~~~~~~

===========  ==============  ====================================================================================
Bits         Field           Meaning
===========  ==============  ====================================================================================
[15:0]       tag             the packet's tag
[19:16]      outcome         outcome code
[23:20]      type            the packet's type field as received
[29:24]      iterations      LDPC or turbo iterations run; 0 otherwise
[30]         parity          LDPC: the last iteration passed (every check satisfied); 0 otherwise
[31]         two slots       LDPC block: two slots were requested and the code's records fit; 0 otherwise
[32]         bank            settings bank used (block) or written (settings packet)
[47:33]      reserved        0
[55:48]      data beats      number of data beats sent before this status beat
[63:56]      reserved        0
===========  ==============  ====================================================================================

For a dropped packet, the bank, iterations, parity and two-slot fields are 0.

Ordering, TLAST and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output packets leave in the order in which their headers were read, whatever the order in which blocks finish
decoding (two LDPC codewords with different iteration counts, for example). Within a Viterbi group the blocks
leave in block order. Beats of different packets never interleave. ``m_bits_tready`` may be held low for any time.
Then the output slice fills, the output packer holds its beat, unloading stops, decoding continues until blocks
wait for their unload, and finally the input FIFO fills and ``s_llr_tready`` falls. No beat is lost or repeated.
There is no gap requirement between beats, and the tile may insert idle cycles anywhere in an output packet.

Output slice
~~~~~~~~~~~~

The packer's beats reach the pins through a register slice of two entries in the top, placed next to the
``m_bits`` pins. The slice is a queue: the packer's beats are written into the entries in turn, and the pins show
the entry that the read pointer selects. ``m_bits_tvalid`` comes from a register, and ``m_bits_tdata`` and
``m_bits_tlast`` from the entries through one 2:1 multiplexer. ``m_bits_tready`` goes only into the pointer and
count registers. A beat reaches the pins one cycle after the packer's stream register, so the slice adds one cycle
to the tile's output latency. With ``m_bits_tready`` high it passes one beat a cycle.

====================  ========================================================================================
Register              Function
====================  ========================================================================================
``data_0``,           a beat, written from the packer when the write pointer selects the entry
``data_1``
``last_0``,           the beat's TLAST, cleared by the core reset
``last_1``
``write_pointer``     the entry that the packer's next beat goes into
``read_pointer``      the entry on the pins, advanced by each transfer on the pins
``count``             beats held (0 to 2)
``out_valid``         ``m_bits_tvalid``, high while a beat is held
``in_ready``          the bank's ``m_bits_tready``, high while an entry is free
====================  ========================================================================================

The packer sees the slice as an AXI4-Stream receiver whose ready is a register: a beat leaves the packer at an
edge where its valid and ``in_ready`` are both high. The core reset empties the queue and sets ``in_ready`` at
the same edge as the packer's own reset, so beats in the slice are dropped with the rest of the output.

Shared resources
----------------

Every store has one port, so the rules below decide who gets it in each cycle. Where two requests can never meet,
the table says why. The kernel sequencer is the only unit that issues reads. Writes follow from data that returns
with its own sideband, and load beats take whatever write cycle the other writes leave free.

==========================  ==========================================  ===========================================================
Resource                    Requesters                                  Rule and outcome
==========================  ==========================================  ===========================================================
posterior, each group       LDPC row reads, LDPC write-back, load       Macros read in even cycles and write in odd cycles (below).
                            beats, unload reads, turbo and Viterbi      Reads are only issued by the sequencer, one command a read
                            reads                                       cycle, at most one word per group. Write-back of a returned
                                                                        pair goes first. A load beat takes an odd cycle in which the
                                                                        write-back leaves its group free, else it waits
                                                                        (in its load slot). A read and a write of one address in
                                                                        one cycle cannot occur, because they use cycles of different
                                                                        parity. A read of a word with a write-back in flight is
                                                                        prevented by the row-start rule. A load beat never targets a
                                                                        word of a block in flight, because the ring hands out only
                                                                        free words (posterior ring, below).
check store                 LDPC record reads, record writes, zero      LDPC: record writes take the cycle in which their bytes
                            records, turbo reads and writes, turbo      arrive; the sequencer knows these cycles and never issues a
                            unload reads                                record read into them. Zero records use no port. Turbo:
                                                                        reads go first, returned items wait in a four-entry queue in
                                                                        the bank and are written in the next cycle without a read.
                                                                        A half-iteration's first check read samples at the edge
                                                                        after the previous half's last result write (fixed
                                                                        turnaround, below). A first half with zero a priori values
                                                                        reads nothing. An unload read takes only an edge at which
                                                                        no result waits in the queue and none arrives, in every
                                                                        half, so it never holds back a result write. A step read of
                                                                        a later half can move a result write to the next edge
                                                                        without a read. A result write of row t waits for no unload
                                                                        read of t, because the sequencer holds the step that starts
                                                                        t's backward pass until the unload has read row t.
schedule RAM                sequencer reads (committed or in-use        The sequencer's read goes first; the configuration decoder
                            half), configuration decoder writes         holds its entry and the parser until a cycle without a
                            (the other half)                            sequencer read. The two never touch the same half, so the
                                                                        order is free as far as data is concerned. The sequencer
                                                                        reads at most one entry in two cycles on average, so the
                                                                        decoder is never starved.
settings banks              configuration decoder writes, sequencer     Never the same bank, by the bank rule. When both banks are
                            reads                                       free and none is committed (only after a core reset), bank 0
                                                                        is written.
input FIFO entry            link-side write, core-side read             An entry is read only after the synchronized write pointer
                                                                        has passed it, at least two ``clk`` cycles after its write,
                                                                        and written again only after the synchronized read pointer
                                                                        has passed it. One entry is never read and written in one
                                                                        cycle.
return bus ``post_out``     LDPC posterior words, Viterbi decisions     One mode at a time.
return bus ``msg_out``      LDPC records, turbo items                   One mode at a time.
output stream               status beats, LDPC unload, turbo unload,    The packer takes one output command at a time, in packet
                            Viterbi decisions                           order. Its sources never overlap.
posterior ring              load of the next block, blocks in flight    Space is allocated in header order and freed in the same
                                                                        order. A header is admitted while a word is free and no
                                                                        earlier block waits for space. The words of its block past
                                                                        the free space are loaded one by one as the oldest blocks
                                                                        free theirs, so the next block loads while the last one
                                                                        decodes and no load beat meets a word in flight.
clusters                    LDPC, turbo and Viterbi blocks              One mode at a time. A block of another mode waits until
                                                                        every block before it has been retired (its status beat
                                                                        sent), except a Viterbi group after a turbo block, which
                                                                        starts once the turbo block's last result is written and
                                                                        runs beside its unload. The unload uses only the check
                                                                        store and the packer, and the group uses neither before
                                                                        its decisions, which leave after the turbo status beat.
==========================  ==========================================  ===========================================================

Posterior cycles
~~~~~~~~~~~~~~~~

The bank's ``write_phase`` register is low in the first cycle after the core logic leaves reset and toggles
every cycle. A read edge ends a cycle with ``write_phase`` low, and a write edge one with it high. The sequencer
keeps the same phase and issues a posterior read command at edge e only when edge e + 2, at which the macros
sample it, is a read edge. Write-back words and load beats use write edges. The bank's phase register takes the
core reset at the bank's ``rst_n`` pin, and the sequencer's ``rst_n`` is the same reset one register later (the
top's copy that matches the partitions' port registers). The sequencer's cycle count therefore restarts at 1, and
read edges end the cycles in which it is even.

Partition buses
---------------

The sequencer issues commands ahead of the data. The bank executes each command a fixed number of cycles after it
arrives and sends the data on with its sideband, and every unit after that works on the data in the order it
arrives. All latencies below count register edges. Edge e is the one at which the sequencer's output register
takes a command. Every partition port is registered at both ends, so a signal crosses the top in one cycle:
loaded into the sender's output register at edge x, it is in the receiver's input register at edge x + 1.

Parser to configuration decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the top, the parser frames packets and checks the type and TLAST. The top instantiates the kernel
sequencer (``u_sequencer``), which holds the configuration decoder, both settings banks and the schedule RAM and
has the parser bus, the load bus and every ``ctrl_*`` and ``stat_*`` signal below as its ports. The configuration
decoder makes every check that needs the settings, writes the settings banks and the schedule RAM, admits blocks
and drives the bank's load bus. A beat moves at an edge where ``parse_valid`` and ``parse_ready`` are both high.

=====================  =====  ===============================================================================
Signal                 Width  Meaning
=====================  =====  ===============================================================================
``parse_valid``        1      a beat is offered
``parse_ready``        1      from the decoder: the beat is taken
``parse_data``         128    the beat
``parse_header``       1      the beat is a header
``parse_end``          1      the packet ends with this beat
``parse_status``       2      with ``parse_end``: 0 correct end, 1 ``DROP_LENGTH``, 2 ``DROP_TYPE``
=====================  =====  ===============================================================================

For an unknown type the parser offers the header alone with ``parse_end`` and status 2. For a TLAST before beat n
it ends the packet on that beat with status 1. For a missing TLAST on beat n it ends the packet on beat n with
status 1. After a missing TLAST, and after an unknown type whose header carried no TLAST, it discards the beats up
to and including the next TLAST itself (an early TLAST has already ended the packet). A header of length 0 with
TLAST ends correctly (status 0). ``parse_ready`` comes from a register of the decoder, which holds up to two
beats, because it reaches the FIFO's read enable in the same cycle. The decoder decides the outcome from its own header checks first and takes the parser's
status only for a packet that passed them.

Load bus (top to bank)
~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===============================================================================
Signal                 Width  Meaning
=====================  =====  ===============================================================================
``load_valid``         1      a payload beat for the posterior
``load_address``       11     word address [10:2] (group = bit 2), macro of the group [1:0]
``load_data``          128    the beat, written unchanged into one 128-bit macro row
``load_credit``        4      from the bank: number of beats written into their macros at this edge (0 to 8)
=====================  =====  ===============================================================================

Both ends register the bus, so it runs on credits. The bank queues up to eight load beats in order and moves the
head beat into a slot of its own macro when that slot is free, one beat a cycle. At every write edge it writes the
beat of each full slot whose group has no write-back, so one free edge in both groups takes two whole words. The
decoder starts with eight credits, spends one for every beat it sends and gets back ``load_credit`` of them. It
reports a block to the sequencer as loaded when all eight credits are back after the block's last beat, so every
word of the block is in the macros. For a turbo block it also reports when its first L input words are in the
macros, after the credits of word L - 1 are back, which lets the block start beside the previous turbo block
(see "Turbo"). The decoder also tells the sequencer when it holds a load beat and has no credit left (rule 7 of
the LDPC row start).

Sequencer to bank (``ctrl_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One command word per cycle. The posterior fields describe one read of up to two words, the check fields one
check store access, and the output fields one output command.

==========================  =====  ===============================================================================
Signal                      Width  Meaning
==========================  =====  ===============================================================================
``ctrl_mode``               2      0 idle, 1 LDPC, 2 turbo, 3 Viterbi; changes only with no block decoding
``ctrl_post_read``          2      read group 0 and/or group 1 at edge e + 2
``ctrl_post_row_0``         8      row address of group 0
``ctrl_post_row_1``         8      row address of group 1
``ctrl_post_first_group``   1      group whose word passes the forward rotator first
``ctrl_post_rotation_0``    6      rotation of the group-0 word (LDPC, turbo tail)
``ctrl_post_rotation_1``    6      rotation of the group-1 word
``ctrl_post_target``        2      0 clusters, 1 output packer (unload), 2 turbo parity register
``ctrl_post_write_back``    1      LDPC: the words return and are written back to the rows read
``ctrl_post_side_0``        12     sideband of the first slot: [0] valid, [1] first, [2] last, [3] slot,
                                   [11:4] ``post_in_info`` [7:0]
``ctrl_post_side_1``        12     sideband of the second slot, same format
``ctrl_turbo_info``         20     turbo: ``post_in_info`` of the step, sent with its check command
``ctrl_check_op``           3      0 none, 1 LDPC record read, 2 LDPC zero record, 3 turbo read,
                                   4 turbo unload read, 5 turbo step with zero a priori values and
                                   an unload read of row ``ctrl_check_address`` in the same cycle
``ctrl_check_address``      8      check store row
``ctrl_check_side``         3      record first byte, record last byte; turbo: zero a priori
``ctrl_perm_square``        5      turbo, per block: e = f2 L mod W (a and b of each step are in
                                   ``ctrl_turbo_info``)
``ctrl_perm_windows``       3      turbo, per block: log2 W
``ctrl_out_valid``          1      an output command
``ctrl_out_op``             1      0 status beat, 1 Viterbi decisions of cluster ``ctrl_out_cluster``
``ctrl_out_status``         64     the status beat (op 0)
``ctrl_out_cluster``        2      op 1
``ctrl_out_beats``          3      op 1: beats to take from the cluster
==========================  =====  ===============================================================================

======================  =====  ===================================================================================
Signal (bank to top)    Width  Meaning
======================  =====  ===================================================================================
``stat_out_taken``      1      a beat left the packer for the output slice (credit for the packer's queue)
``stat_check_idle``     1      turbo: no item waits in the write queue
``stat_collision``      1      a posterior write-back word was lost or a check write met a read (never expected;
                               the testbench fails on it)
======================  =====  ===================================================================================

Bank to clusters (``post`` and ``msg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cluster c takes bits [128c + 127:128c] of every 512-bit word after rotation, lane i of the cluster bits
[8i + 7:8i] of its slice. The sideband travels with the data through the bank, so the clusters need no command
of their own for the data they receive.

=======================  =====  ============================================================================
Cluster input            Width  Meaning
=======================  =====  ============================================================================
``post_in``              128    the cluster's slice of a rotated posterior word
``post_in_valid``        1      the slot carries data (0 in a bubble slot of an LDPC row)
``post_in_first``        1      LDPC first slot of a row; turbo first step of a sub-block; Viterbi first word
                                of a run
``post_in_last``         1      LDPC last slot of a row; turbo last step of a sub-block; Viterbi last word
``post_in_slot``         1      LDPC codeword slot; turbo decoder (0 natural, 1 interleaved); Viterbi
                                survivor macro and parameter set
``post_in_info``         20     mode-dependent (below)
``msg_in``               128    LDPC record bytes (lane i in bits [8i + 7:8i]); turbo items
``msg_in_valid``         1      the cycle carries record bytes or items
``msg_in_first``         1      first byte of a record
``msg_in_last``          1      last byte of a record
=======================  =====  ============================================================================

``post_in_info`` by mode:

=========  =========  ==========================================================================================
Mode       Bits       Meaning
=========  =========  ==========================================================================================
LDPC       [2:0]      offset of the row's codeword (with the first slot)
LDPC       [3]        the row is the last of an iteration
turbo      [7:0]      check store row of the step (the write address of its result)
turbo      [12:8]     a of the step's window map
turbo      [17:13]    b of the step's window map
turbo      [18]       last half-iteration (results are decisions)
turbo      [19]       tail word (``post_in`` holds the tail LLRs of this half's decoder in lanes 0 to 5)
Viterbi    [2:0]      first valid step in the slice
Viterbi    [6:3]      number of valid steps in the slice (1 to 8)
=========  =========  ==========================================================================================

Clusters to bank and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ============================================================================
Cluster output           Width  Meaning
=======================  =====  ============================================================================
``post_out``             128    LDPC L_new of the slot; Viterbi decisions in [63:0]
``post_out_valid``       1      the slot carries data
``post_out_first``       1      LDPC first slot of a row; Viterbi first decision beat
``post_out_last``        1      LDPC last slot of a row; Viterbi last decision beat
``post_out_slot``        1      LDPC codeword slot
``msg_out``              128    LDPC new record bytes; turbo result items
``msg_out_valid``        1      the cycle carries bytes or items
``msg_out_first``        1      first byte of a record
``msg_out_last``         1      last byte of a record
``msg_out_info``         18     turbo: ``post_in_info`` [17:0] of the step, returned with its result
``stat_row_valid``       1      LDPC: the last result of a row leaves in this cycle
``stat_row_pass``        1      LDPC: in every lane the row's L_new signs XOR to 0 and none changed sign
``stat_trellis_idle``    1      turbo: no half-iteration active and no step, tail word or result in the
                                pipeline (boundary saves and fetches do not count); Viterbi: forward and
                                traceback done
``stat_decisions``       1      Viterbi: decisions of the last run are held and ready to send. Low for at least
                                one cycle between two runs' decisions, since it falls when they have been sent
                                and the next traceback into the decision register waits for that
=======================  =====  ============================================================================

=======================  =====  ============================================================================
Cluster control input    Width  Meaning
=======================  =====  ============================================================================
``ctrl_mode``            2      as for the bank
``ctrl_param_valid``     1      write a parameter register
``ctrl_param_select``    4      register: set (bit 3) and register index
``ctrl_param_data``      32     value
``ctrl_send``            1      Viterbi: send the held decisions on ``post_out`` now
=======================  =====  ============================================================================

Cluster parameter registers (``ctrl_param_select`` [2:0]), with two sets (``ctrl_param_select`` [3]) for the
Viterbi ones, each set written only while no run uses it. The turbo registers are written at the start of every
block and register 3 holds different values in each cluster. The clusters are identical and do not know their own
index, so register 3 tells each one its role. The first step of each decoder after a write of register 2
opens the block's first iteration, in which every saved boundary of that decoder is unknown. A write of
register 2 also closes a half-iteration still active (see "Turbo" below).

==========  ====================================================================================================
Register    Fields
==========  ====================================================================================================
0           Viterbi: [8:0] N, [23:16] W, [24] this cluster has a block in the group (a cluster without one
            ignores the run and raises no ``stat_decisions``)
1           Viterbi: [0] rate 1/3, [14:8] g0, [22:16] g1, [30:24] g2
2           turbo: [7:0] L, [10:8] log2 W
3           turbo: [0] this cluster holds window 0, [1] this cluster holds window W - 1
==========  ====================================================================================================

LDPC
~~~~

A row of degree d is read in pairs, two columns of one codeword a read, one from each group. The sequencer walks
the row's edges in schedule order: an edge is read together with the next edge of the row if their groups
differ, and alone otherwise, which leaves a bubble slot. With p reads the row takes D = 2p slots, one slot a
cycle. The configuration decoder computes D for every row by the same rule and rejects a schedule with a row of
D > d + 3 (``REJECT_SCHEDULE``), because that row would break the loop limit. Every LDPC posterior command gives
exactly two slots on ``post_in``: the first word, then the second word or a bubble.

Rows of one codeword follow the schedule order. With two slots the next row comes from the codeword that did not
give the previous row, unless that codeword is waiting for an iteration result or its slot is empty, in which
case it comes from the same codeword as before. The row-start rule below then fixes its first read.

Timing of one row whose first pair is read at edge R (R = e + 2):

===========================================================  ====================  ========
Stage                                                        Edge (slot k)         Level
===========================================================  ====================  ========
macros sample the pair's addresses                           R + 2 floor(k/2)      bank
read register holds both words                               + 1                   bank
forward rotator to port register ``cN_post_out``             R + k + 2             bank
top wire to cluster input register ``post_in``               R + k + 3             cluster
Q = L - R_old in the Q register                              R + k + 4             cluster
row minimum tracker takes slots 1 to D - 1                   to R + D + 3          cluster
CNU final: last slot, select and offset                      R + D + 4             cluster
R_new, L_new = Q + R_new, saturated, to ``post_out``         R + D + k + 5         cluster
top wire to bank input register ``cN_post_in``               R + D + k + 6         bank
reverse rotator to write register                            R + D + k + 7         bank
second word of the pair in its write register                R + D + 2 floor(k/2)  bank
                                                             + 8
macro write                                                  R + D + 2 floor(k/2)  bank
                                                             + 9
===========================================================  ====================  ========

Every column of the row is therefore written D + 9 edges after its read. The limit d + 12 holds because
D <= d + 3 (the rejection rule above), and D = d or d + 1 for a row with balanced groups gives d + 10. A write
edge R + D + 9 + 2j is odd when R is even, because D is even.

The cluster's latency from ``post_in`` to ``post_out`` is exactly D + 2 cycles for every slot, the returned slots
keep the input's valid pattern and sideband, and rows return in the order they entered. The bank keeps one
write-back descriptor per pair (rows, groups, order, rotations) in a 16-entry queue and writes the pair at the
edge after the second word enters its write register. The new record of the row leaves the cluster on
``msg_out`` at edges R + D + 5 + j (byte j), reaches the bank at R + D + 6 + j and is written at R + D + 7 + j.
``stat_row_valid`` and ``stat_row_pass`` leave the cluster at edge R + 2D + 4 and reach the sequencer at
R + 2D + 5.

Record reads: a record byte read at edge X is in the cluster's ``msg_in`` register at X + 3. The cluster holds
two record buffers, used by consecutive rows in turn. All bytes of row r's record arrive after the first slot of
the row before it and before row r's first slot, that is X in [R_prev, R_r - 1]. In the first iteration of a
codeword the bank sends zero records (``ctrl_check_op`` 2) with the same timing and no macro access.

**Row-start rule.** The sequencer starts row r at the smallest read edge R_r that satisfies all of:

1. R_r >= R_prev + D_prev, where prev is the row before it in the stream (input slots are never shared).
2. R_r + D_r >= R_prev + 2 D_prev, so the row's results follow the previous row's on the return bus without a gap
   in either row and without waiting. Together with 1 this keeps every loop at exactly D + 9. Also
   R_r + D_r >= R_prev + D_prev + bytes_prev, so the previous row's record has left the clusters on ``msg_out``
   (one byte a lane a cycle) before this row's record starts (this binds only for D = 2).
3. For every edge of the row at slot k whose column was last written by one of the four rows of the same
   codeword before it, with its write-back at edge W_c: R_r + 2 floor(k/2) > W_c. The write edge of a column at
   slot k of a row started at R is R + 2 floor(k/2) + D + 9. With two slots and rows of the other codeword
   (D_other) in between, this means D_other + 2 floor(k'/2) >= 2 floor(k/2) + 10 for a column at slot k of the
   earlier row and slot k' of the later. Rows of the same codeword five or more rows back must have finished all
   their writes: R_r > R_q + 2 D_q + 7 and R_r > R_q + D_q + 6 + bytes_q for each such row q. (With two slots
   this never binds for codes whose rows alternate with rows of equal degree.)
4. The row's record bytes are read one a cycle at the free check store edges from R_prev + 1 on (edges that are
   not record write edges R_q + D_q + 7 + j of earlier rows), and all before R_r. For the first row of a
   codeword they start when the row is prepared. For a codeword of four rows or fewer, the reads start only after
   the record writes of the same row in the previous iteration. In the first iteration the zero records take
   the same edges without a macro access.
5. With early stop, the first row of an iteration waits for the ``stat_row_*`` results of the previous iteration
   of its codeword, which reach the sequencer at R_last + 2 D_last + 5. Its record reads then begin at edge
   R_last + 2 D_last + 10 at the earliest, and rule 4 places them. While it waits, its codeword is passed over
   when the next row is chosen.
6. Unload reads and the other slot's rows do not take the read edges R_r + 2j (j < D_r / 2). An unload read
   takes any read edge at which no row is streaming, and a row whose start would fall on it moves on by two
   cycles. The order between unload reads and row starts is otherwise free, because they never touch the same
   words.
7. Load gap. When the row could start at R_r by rules 1 to 6, the decoder held a load beat without a credit in
   cycle R_r - 4 (two cycles before the decision, through its register), and no write edge between R_r - 2 and R_r + D_r + 9 has a group
   without write-back, the row starts two cycles later. The two-cycle hole in the read stream leaves one write edge
   free in both groups D_r + 9 cycles later, where the bank writes queued load beats. Without this rule two
   codewords of equal row degree take every write edge, and the next block would never load.

The first read of a row waits until it satisfies all of these, and after that the row streams without a stall.
The model counts these waits (each rule separately), and the workload's throughput figure rests on them. The
sequencer prepares each row (pairing, hazard terms) one row ahead of its codeword while earlier rows stream. The
preparation unit takes one row at a time, about 3 + ceil(d / 2) cycles a row, and starts the next row of a codeword
once the previous one has been taken for issue, so with two codewords of degree 4 or more it keeps ahead of the
stream. A row whose preparation is not finished when the rules would let it start waits for it; the workload's
codes never cause such waits.

**Early stop.** The sequencer ANDs ``stat_row_pass`` of the four clusters over all rows of an iteration of a
codeword. If the iteration passed and early stop is set, or the iteration was the last, the codeword is done and
waits for its unload.

**Unload.** When every earlier packet's output has been sent, the sequencer reads the output columns of the
codeword, up to two a read edge, with ``ctrl_post_target`` 1. The bank takes the sign bits of each word in lane
order (LLR i to bit i) into the packer queue, the group-0 word first. Then the sequencer sends the status
beat.

Turbo
~~~~~

Window w runs in cluster w div 8, as two lanes of four states. One cycle advances all eight windows of a cluster
by one step of one recursion, forward or backward. Each window is split into sub-blocks of 64 steps (the last one
shorter), and one half-iteration runs as follows:

* Phase 0: forward steps of sub-block 0, one a cycle, the first on an even edge.
* Phase s, s = 1 to n - 1: the forward steps of sub-block s on even edges only, the first of sub-block 1 at the
  first even edge at least two cycles after the last step of sub-block 0. The cluster runs the backward steps
  of sub-block s - 1 in the cycles without input.
* Phase n: no input. The cluster runs the backward steps still pending, one a cycle.

Every even step therefore has its command on an even edge, where it can carry the posterior read. Without a hold
the last step command of a half comes L - 1 cycles after its first for L <= 64 and 2L - 64 cycles after it for
L > 64 (320 at L = 192).

The cluster runs a backward step in every cycle without a forward input while backward work is pending, in
sub-block order, so only the sequencer's input spacing sets the timetable. Every cycle a lane advances four states
of one recursion, forward or backward, and both recursions count as state steps in the throughput figure. A half-iteration of L steps takes
about 2L cycles. A step that reaches a cluster with no half-iteration active opens one, and the half stays active
until its last backward step. A tail word in the input registers is not a forward input. It takes no cycle of
the recursion, so a backward step may run in the cycle in which the tail word arrives, and the sequencer
predicts the backward cycles (and the result write edges) without counting tail words.

**Fixed turnaround.** The next half-iteration starts at a fixed count, because the interleaved half reads results
of every step of the natural one and the other way round. Let e be the last step command of a half and
m = min(max(L, 14), 64). The bank writes the result of a backward step taken at cycle b at edge b + 15 (its
result queue takes the items two cycles after they reach the port register). The edges of every turnaround are
these, and no other rule states them:

=====================================================  ==========================================================
Event                                                  Edge
=====================================================  ==========================================================
last backward step of the half (b_last)                e + 6 + L for 14 <= L <= 64, e + 20 for L < 14, e + 69 for
                                                       64 < L < 128, e + 70 for L >= 128; at most e + 6 + m
last result written into the check store               b_last + 15, at most e + m + 21
first step command of the next half (e')               the first even edge at or after e + m + 20
first check read of the next half                      e' + 2, at least one edge after the last result write
first forward input of the next half at the cluster    e' + 6, at least 20 cycles after b_last
=====================================================  ==========================================================

For L > 64 the last step command is on an even edge, so e' = e + 84 whatever ls is (84 at K = 6144). For
14 <= L <= 64 and a half without holds, e + L + 20 is odd and e' = e + L + 21. A half of fewer than 14 steps is
one sub-block whose backward pass waits for its initial metrics, which the cluster fills one window a cycle from
the first forward step's ACS cycle on (14 cycles after the first step command plus 6), so its last backward step
is e + 20 whatever L is. The bound on b_last holds because, for
L > 64, the backward pass of the second to last sub-block has as many free cycles as the last sub-block has
forward steps (one more when these are sub-blocks 0 and 1), so 64 backward steps are pending at the last forward
input (63 for 64 < L < 128) whatever the length of the last sub-block. A hold only adds free cycles before the
last input and never makes b_last later than e + 6 + m.

``stat_trellis_idle`` of every cluster is high at the partitions' output ports at edge e' + 2 of every
half-iteration, and ``stat_check_idle`` of the bank from edge e' + 2 on, the register taking the empty result
queue at that edge. Both are status only, and the sequencer does not wait for them.

In every half but the last of a block, the cluster fetches the window start alpha of the other decoder during
the last backward pass, and saves the final beta and the window end alpha from capture registers, one window a
cycle, while the next half's forward steps run. Neither the fetch nor the saves hold ``stat_trellis_idle`` low.
In the last half-iteration (``post_in_info`` [18]) the cluster neither fetches nor saves, because the next block's
first iteration takes every saved boundary as unknown. Its survivor macros are therefore free from its last
backward step on, and a Viterbi run can write them from then.

The sequencer issues one command per forward step, with the step's check row and ``ctrl_turbo_info``, and with
the posterior read that the step needs (a pair read of words t and t + 1 in the natural half, the bank keeping
the second word for step t + 1). The step's inputs reach the cluster input registers together at edge e + 6,
where e is the step's command edge, in both halves:

* ``post_in[127:64]`` parity LLRs of the cluster's windows 0 to 7 (byte k for window 8c + k), ``post_in[63:0]``
  unused.
* ``msg_in`` eight 16-bit items, item k in bits [16k + 15:16k]: systematic LLR in [7:0], a priori value in
  [15:8]. In the natural half the bank builds the items from the posterior's systematic LLRs and the stored
  extrinsic values (zero in the first iteration); in the interleaved half they come from the check store
  through the window permutation.

The natural half at step t reads posterior word B + t and check row t. The interleaved half at step t reads
check row o(t) and, every second step, the parity-2 word B + L + t div 2, which the bank keeps for the two
steps and of which it sends slice bits [63:0] (even t) or [127:64] (odd t) as ``post_in[127:64]``. With q(t) = f1 t + f2 t^2, o(t) = q(t) mod L, and the window map is

  sigma_t(w) = (b_t + a_t w + e w^2) mod W, with a_t = (f1 + 2 f2 t) mod W, b_t = floor(q(t) / L) mod W,
  e = (f2 L) mod W,

so that pi(wL + t) = sigma_t(w) L + o(t). The item of interleaved window w at step t is the item stored for
natural window sigma_t(w) in row o(t) (gather), and its result is written back to the same place (scatter). The
w^2 term is zero at K = 6144 but not in general (K = 1056 gives e = 2). The sequencer computes q, o, a and b for
each step incrementally and sends them with the step.

In every half the sequencer sends one tail word: a command with ``ctrl_check_op`` 0, a read of word
B + L + ceil(L/2) with ``ctrl_post_target`` 0, both rotations (64 - 16 c_tail) mod 64, ``ctrl_post_side_0`` valid
with the decoder in its slot bit, and ``ctrl_turbo_info`` [19] set. It goes on an even edge e_t with no step
command at e_t - 1 or e_t, before an even step of its half and never between an even step and the odd step after
it, at least four cycles before the half's last step command, and only once the block is reported loaded. The
half's last even step command waits for it, and so does the last step command. A step commanded at e_t - 1
would reach the cluster input at e_t + 5 like the tail word, and both would meet in the bank's ``cN_post_out``
register. An odd step reads no posterior word and takes the word that the bank kept from the even step before
it, in the read register of one group. The tail word's read would reload that register whenever the tail word
lies in the same group. When the block is loaded by then, the tail word goes at e' - 2, two cycles before the
half's first step, where it costs nothing. Otherwise (the first half of a block started beside an unload, whose
tail word loads during that half) it goes at the first edge after the load that meets the rule, and the even
steps wait for it from the load on. The next even step and every later step of the half then move by two
cycles, or by four in sub-block 0, where the odd step before the tail word takes edge e_t - 3 at the latest.
The cluster computes the tail beta from it and uses it only in the last sub-block's backward pass. The
bank passes it to the clusters like an LDPC word (edge e_t + 5) with ``post_in_info`` =
``ctrl_turbo_info``, so its first 16 LLRs reach the cluster c_tail that holds window W - 1. The natural half uses
tail LLRs 0 to 5 and the interleaved half 6 to 11. Every step command carries its sideband in
``ctrl_post_side_0`` ([0] valid, [1] first step of a sub-block, [2] last step, [3] decoder), also when it reads
no posterior word, and ``ctrl_check_side`` [2] set in the first natural half (zero a priori values).

Each backward step returns, on ``msg_out``, eight items of the same format (systematic LLR and the new extrinsic
value, or in the last half-iteration the saturated a posteriori LLR whose sign is the decision), with the step's
``post_in_info`` on ``msg_out_info``. All four clusters return a step in the same cycle. The bank writes the
items to check row ``msg_out_info`` [7:0], through the scatter permutation in the interleaved half.

Unload: the sequencer reads check rows 0 to L - 1 with ``ctrl_check_op`` 4, with ``ctrl_check_side`` [1] set on
row L - 1. The bank takes bit 15 of the items of windows 0 to W - 1 of each row and packs them, W bits a step,
into 64-bit beats, and sends a partial last beat after row L - 1. It keeps W of the unload from its first row.

Next block beside the unload. Let P be the last turbo block before a new turbo block in header order that was
not dropped. The new block starts its first half-iteration while P is unloaded when P has the same W and P is
the oldest block in flight (every block before P has retired). It starts at the first even edge at least one
fixed turnaround after P's last step command at which these hold and its first L input words are loaded, and it
starts before its own TLAST beat only then. Otherwise it waits until P has retired. At most two turbo blocks
with results are therefore in flight, and the unload that the holds below count is always P's. L may differ
between P and the new block.

An unload read never holds back a result write. It samples only at a check store edge at which no result
waits in the bank's result queue and none arrives there, in every half of the new block and for every L. The
sequencer predicts the cluster's backward steps for this, including the wait of a half of fewer than 14 steps
for its initial metrics (b_last = e + 20 above), and it counts the results in the bank's queue. The new block's
step commands read nothing from the check store (zero a priori values), so each goes as ``ctrl_check_op`` 5 when
an unload row is ready and its edge is free in this sense, and as 3 otherwise. The unload reads alone (op 4) in
cycles without a step command or tail word whose edge is free. A long unload can run on into the new block's later
half-iterations, whose step commands read their a priori values. It then reads only in cycles without a step
command. A step read that takes the edge of a result write moves that write to the next edge without a read,
where it waits in the queue, so the unload leaves that edge to it as well. With L the new
block's and L_P P's window length, the sequencer holds the last step command of sub-block j
(step min(64j + 63, L - 1)) until P's unload has read rows 0 to min(64j + 63, L - 1, L_P - 1) or has ended,
because the backward pass that follows writes rows 64j to min(64j + 63, L - 1). Rows from L_P on hold nothing of
P, so a sub-block beyond them is never held.

The sequencer writes registers 2 and 3 for a turbo block after edge e + 6 + m of the turbo half before it, if
any (its last backward step), and before the block's first command, whether a step or a tail word. A write of register 2, or a
change of ``ctrl_mode``, closes a half-iteration that is still active: the cluster drops the forward steps of a
sub-block whose last step never came and writes the results of the backward steps it has taken. It drops no
backward step, because all of them have been taken by e + 6 + m.

If the block is dropped at its TLAST beat (``DROP_LENGTH``), the sequencer sends no further step of it and no
tail word. The drop is always known inside the block's first half, before its tail word, so no saves of it are
pending. The next block's first step (or for a Viterbi group, its first run and the change of ``ctrl_mode``)
comes no earlier than the first even edge at or after e + m + 20, e the dropped block's last step command, when
every result of it has been written. The output unit sends the unload and status beat of P first, as header
order requires.

Turbo arithmetic:

* RSC state 4 s1 + 2 s2 + s3 (s1 newest). Input u gives a = u XOR s2 XOR s3, parity z = a XOR s1 XOR s3 and next
  state (a, s1, s2).
* V = Ls + La (9 bits, not saturated). Branch metric g(s, u) = (u agrees with V ? abs(V) : 0) + (z agrees with
  Lp ? abs(Lp) : 0). A bit agrees with an LLR when it is 0 and the LLR positive or 1 and the LLR negative, and a zero
  LLR gives 0. g is at most 381.
* Forward and backward metrics are 12 bits with the normalization of the Viterbi metrics below, one flag per
  window and recursion. The forward recursion of a window is one run over the whole half-iteration (alpha and its
  flag carry across sub-blocks); each backward pass over a sub-block is a run of its own, starting from a loaded
  beta with F = 0. A known state is 1024 with the others 0, and an unknown boundary in the first iteration is
  all 0.
* alpha runs on across the sub-blocks of a window. The beta that starts a sub-block's backward pass is the beta at
  the start of the following sub-block from the previous pass of the same decoder (the next window's first
  sub-block for the last sub-block of a window, the tail beta for window W - 1). The alpha that starts window
  w > 0 is the alpha that the previous pass of the same decoder ended window w - 1 with. Each decoder has its own
  saved metrics. Window 0 starts in the known state 0.
* A cluster keeps the saved metrics of its own windows only, and no bus carries them to another cluster. A
  boundary between two clusters is therefore unknown (all 0) in every iteration: window 8c (c > 0) starts with an
  unknown alpha, and window 8c + 7 ends with an unknown beta unless it is window W - 1.
* Tail: beta_K from the 3 tail steps, each state taking its one tail branch (u = s2 XOR s3) from beta_(K+3) =
  known state 0. The tail has no a priori value.
* Extrinsic: x = max over transitions with u = 0 of (alpha + parity metric + beta), minus the same for u = 1, so
  that the a posteriori LLR is V + x. Stored extrinsic = sign(x) floor(3 abs(x) / 4), saturated to [-127, 127].
* The natural half uses La = stored extrinsic of the interleaved decoder (0 in the first iteration), the
  interleaved half Ls'(i) = Ls(pi(i)) and La'(i) = Le1(pi(i)). Every iteration runs both halves.
* Decision of bit pi(i): 1 when V'(i) + x2(i) < 0 in the last interleaved half (unscaled). That half stores
  the a posteriori LLR saturated to [-127, 127] in place of the extrinsic value.

Viterbi
~~~~~~~

Block j of a group runs in cluster j. The sequencer reads the group's words in the order of the run (steps
N - W to N - 1, 0 to N - 1, 0 to W - 1), one word for each slice of up to S steps, with ``post_in_info``
giving the first step and the count. The word reaches the cluster input register at edge e + 5 through the
rotator at rotation 0. The cluster processes the steps of the words it receives back to back at one step a
cycle. The sequencer sends word k of a run at the last even edge not after T_k, or two cycles later when the
word before it took that edge. T_0 is two cycles after the run's two parameter writes, or the cycle after the
last step of the run before if that is later. With S_k the edge at which word k went,
T_(k+1) = max(T_k, S_k) + (steps in word k), so a late word delays every later word of the run, and the next
run, as much as it delays the cluster's steps. Every word therefore reaches the cluster at most one cycle
before the cluster's step for it, and the cluster holds at most two words. A word that arrives in the cycle in
which the cluster takes the last step of the word two before it takes that word's place in the queue. The
survivor macro and parameter set are ``post_in_slot``, which the
sequencer alternates from run to run, so run r uses survivor macro r mod 2 in each cluster in which it has a
block. A run starts only when the decisions of the run two before it have been sent. The end of that run's
traceback alone is not enough: the cluster keeps one ended run waiting for the decision register, so with the
sends held a run that started after the traceback could end its forward pass while that place still holds the
run before it, and one of the two would be lost. The first run of a group after a turbo block starts once the turbo block's
last result is written (edge e + m + 20 after its last step command, also for a dropped block).

After the run, the cluster traces back from the best final state (N + 2W steps at one a cycle), keeps the middle
N decisions and raises ``stat_decisions``. The traceback of one run overlaps the forward pass of the next in the
other survivor macro. When the group is next in output order, the sequencer sends ``ctrl_send`` to cluster 0,
then 1 and so on. Each cluster sends ceil(N/64) beats on ``post_out`` [63:0] (u_n at bit n mod 64 of beat
n div 64) on consecutive cycles, first beat three edges after ``ctrl_send`` reaches it. The bank passes them to
the packer (``ctrl_out_op`` 1 tells it how many to take from which cluster). A cluster drops
``stat_decisions`` when it has sent them, and the next traceback into its decision register waits for that.


Output packer
~~~~~~~~~~~~~

The packer holds a queue of 8 beats in front of the output slice. Beats enter in the order of the commands that
make them: a status beat (``ctrl_out_op`` 0) with TLAST, an LDPC unload word (a posterior read with
``ctrl_post_target`` 1), a turbo unload beat (check reads with ``ctrl_check_op`` 4) or a Viterbi decision beat
(``ctrl_out_op`` 1) without it. The sequencer keeps a credit count that starts at 8, takes one for every beat it
commands and gives one back for every ``stat_out_taken``. It commands a beat only while it holds a credit, so the
queue never overflows, and the output order is the command order. The sequencer
issues the commands of one packet before any of the next, in header order (the retire queue below).

Sequencer order of work
~~~~~~~~~~~~~~~~~~~~~~~

The configuration decoder enters every packet in a retire queue of 16 entries in header order: settings
outcomes and drops with their status ready, blocks with a pointer to their slot. The sequencer sends the output
of the head entry only, so a status beat for a drop goes out as soon as every earlier entry is done, and never
waits for a later block. The input is held while the queue is full.

Memory maps
-----------

Posterior
~~~~~~~~~

Word address A[8:0]: group A[0] (macros 0 to 3 for group 0, 4 to 7 for group 1), row A[8:1]. Macro 4g + j
holds LLRs 16j to 16j + 15 of the words of group g, LLR 16j + k in bits [8k + 7:8k], so load beat j of a word
is one macro row.

The 512 words form a ring. Each block takes a contiguous run of words from an even base B, modulo 512, rounded up
to an even count. Blocks are allocated at the head in header order and freed at the tail in the same order.

=========  ==================================  ========================================================
Block      Words                               Contents
=========  ==================================  ========================================================
LDPC       nb                                  column b at word B + b (home group b mod 2). Freed after
                                               its unload.
turbo      L + ceil(L/2) + 1                   input word t at B + t, parity-2 word m at B + L + m,
                                               tail word at B + L + ceil(L/2). Freed after the last
                                               half-iteration.
Viterbi    ceil(N/S)                           word m at B + m, beat j for block j. Freed after the run.
=========  ==================================  ========================================================

At K = 6144 a turbo block takes 290 words, so the next one loads 222 words while it decodes and the rest as its
predecessor's words are freed after the last half-iteration. Three base
graph 1 codewords at Z = 64 take 204 words.

Check store
~~~~~~~~~~~

Row address 0 to 255. Macro m holds lanes 8m to 8m + 7 (LDPC) or items 4m to 4m + 3 (turbo), so cluster c
reads and writes macros 2c and 2c + 1.

LDPC: each lane keeps a byte stream. The record of a row takes ceil((16 + d) / 8) bytes (rows start on a byte
boundary, so no write ever merges two rows): bits [4:0] min1, [9:5] min2, [14:10] pos, [15] sign product,
[16 + k] sign of Q_k for k = 0 to d - 1, the rest 0. Byte j of a record is bits [8j + 7:8j]. The records of a
codeword follow the schedule's row order from row address 0 (slot 0) or 128 (slot 1, two-slot mode).

Turbo: check row t holds natural step t of every window, item of window w in bits [16(w mod 4) + 15:16(w mod 4)]
of macro w div 4 (systematic LLR in the low byte, extrinsic value or decision LLR in the high byte). Rows 0 to
L - 1 are used (at most 192).

Schedule RAM
~~~~~~~~~~~~

Address 128h + i holds entry i of settings bank h, four edges in the edge format (edge j in bits
[16j + 15:16j]). Only LDPC configurations use it.

Forward metric and survivor macros (cluster)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ============  ==================================================================================
Macro               Mode          Use
==================  ============  ==================================================================================
64x256 macros 0-2   turbo         alpha of one step, window k state s in bits [12(8k + s) + 11:12(8k + s)] of the
                                  768-bit row. Step j of an even sub-block at row j, of an odd sub-block at row
                                  63 - j, so that the next sub-block's forward pass writes each row right after the
                                  backward pass has read it.
64x256 macro 3      turbo         the step's inputs for the backward pass (V and Lp for eight windows) and the
                                  step's ``post_in_info``, at the same row
256x64 survivors    Viterbi       run step n at row n, bit s = decision of state s. Runs alternate between the two.
256x64 survivors    turbo         saved boundary metrics of both decoders, two rows a window and boundary
==================  ============  ==================================================================================
