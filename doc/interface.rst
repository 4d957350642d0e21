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
``test_mode``             in     1      \-           test mode (clock gates pass their clock)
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
two reset inputs, all through ``sync_2ff``. Both clocks must run while either reset is asserted.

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

Two flags live on the link side and survive a reset of either domain alone:

* ``inside``: the last beat written into the FIFO was not a TLAST beat.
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

**Both resets together.** The link side clears ``inside`` and its write pointer in the cycle in which it raises
``link_ack`` while its own reset is asserted. That is the definition of both resets together. A link reset that
begins after ``link_ack`` has risen, or ends before it, counts as a link reset alone. After both resets nothing is
dropped, and the first beat is taken as a header. At power-up both resets must be applied together.

The write pointer changes at or before the edge on which ``link_ack`` rises, and the core samples the synchronized
write pointer one cycle after it first sees ``link_ack``, so the flush never takes a pointer that is still
settling.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum length covers the synchronizers and the whole handshake, so that every pipeline and the FIFO are
cleared and the ports are in their reset state before the pin rises again. Each synchronizer counts one cycle
more than its stages for a metastable first sample.

===================================================  ==========  ===============
Step of a core reset                                 clk cycles  link_clk cycles
===================================================  ==========  ===============
``rst_n`` sampled, warning stage                     3
``core_req`` registered                              1
``core_req`` synchronized                                        3
tready low, pointer frozen, ``link_ack`` registered              1
``link_ack`` synchronized                            3
core logic in reset, flush one cycle later           2
total                                                9           4
===================================================  ==========  ===============

This is 9 x 0.909 + 4 x 1.356 = 13.6 ns. We set the minimum to 16 ``link_clk`` cycles (21.7 ns), which is 24
``clk`` cycles, to leave room for the clocks' phases.

================================  ============================  =====================================
Reset                             Minimum low time              Note
================================  ============================  =====================================
``link_rst_n`` alone              2 ``link_clk`` cycles         the core domain takes no part
``rst_n`` alone                   24 ``clk`` cycles             and at least 16 ``link_clk`` cycles
both together                     24 ``clk`` cycles and         both low over one common interval of
                                  16 ``link_clk`` cycles        that length, in either order
================================  ============================  =====================================

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ===================================================  ==========================================
Port                      During reset                                         After the pin rises
========================  ===================================================  ==========================================
``s_llr_tready``          low from at most 2 ``link_clk`` edges after          high at most 4 ``link_clk`` cycles after
                          ``link_rst_n`` falls, or at most 5 ``clk`` + 4       ``link_rst_n`` rises (link alone), or 4
                          ``link_clk`` cycles after ``rst_n`` falls            ``clk`` + 4 ``link_clk`` cycles after
                                                                               ``rst_n`` rises, if the FIFO is not full
``m_bits_tvalid``         may complete transfers until the core logic enters   low until the first output packet
                          reset (at most 9 ``clk`` + 4 ``link_clk`` cycles
                          after ``rst_n`` falls), then low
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

An LDPC configuration is rejected if the length is not 1 + ceil(ceil(E/4)/2), if the number of last-in-row flags
is not the row count, if edge E - 1 is not last in row, if a column is out of range or its group bit is wrong, or
if a row has fewer than 2 or more than 20 edges. Two slots run if they were requested and the check records of
two codewords fit the check store, that is 2 x sum over rows of ceil((16 + d_r) / 8) <= 256 bytes. A two-slot
request that does not fit is not rejected and runs as one slot, which the status beat shows. Base graph 1 at
Z = 64 (316 edges, 46 rows) needs more than 128 bytes a codeword, so it always runs as one slot.

Turbo (mode 2), LTE PCCC with the QPP interleaver pi(i) = (f1 i + f2 i^2) mod K:

=========  ============  ===========================  ================================================
Bits       Field         Range                        Meaning
=========  ============  ===========================  ================================================
[16:4]     K             40 to 6144, multiple of 8    block size
[29:17]    f1            1 to K - 1
[42:30]    f2            1 to K - 1
[46:43]    iterations    1 to 15
=========  ============  ===========================  ================================================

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
is held (the parser reads no further beat) until one is free.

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
made in the order of the table, and the first that fails decides. The TLAST check follows: TLAST on a beat before
beat n, or no TLAST on beat n, drops the packet. In the second case the parser discards beats up to and including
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
7       ``REJECT_FIELD``        settings field out of range (mode, sizes, iterations, N + 2W, W > N)
8       ``REJECT_SCHEDULE``     schedule length, row count, last edge, column, group bit or row degree wrong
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
* Candidate from p: c_p = clamp(m(p) + b - a, 0, 4095), with a = 2048 if in the previous step some state's metric
  was 2048 or more, else 0. The new metric is max(c_p0, c_p1), and the decision bit is 1 only if c_p1 > c_p0.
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
[31]         two slots       LDPC: the block ran with two codewords in flight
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
Then the output packer holds its beat, unloading stops, decoding continues until blocks wait for their unload,
and finally the input FIFO fills and ``s_llr_tready`` falls. No beat is lost or repeated. There is no gap
requirement between beats, and the tile may insert idle cycles anywhere in an output packet.
