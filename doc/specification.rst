=================================
Holyhead-SWA Engine Specification
=================================

1 Design
========

Holyhead-SWA is a sliding-window attention engine with sink tokens. It is built as an ASAP7 hard macro,
swa_engine, that runs at 1.125 GHz (period 888.9 ps). The engine computes softmax(Q K^T) V for query blocks
of eight rows with head dimension 64, and Q, K and V are FP8 E4M3 values. Each row attends to a window of at
most 128 keys that ends at its own position, and to the 16 sink keys at the start of the sequence. The host
folds the factors 1/8 and log2(e) into Q, so a score is an exact base-2 dot product and the softmax works
with powers of two.

The engine contains eight identical tiles, one per row of a query block, and the top logic that feeds them.
The top receives Q, K and V over a 128-bit AXI4-Stream and keeps K and V in ring memories of 256 keys and in
sink memories of 16 keys. It streams the keys of each block through the tiles, with a mask bit per row. Each
tile keeps a running maximum, a row sum and 64 accumulators for its row. At the end of a block the top
collects the row sums and accumulators over a drain chain, divides each accumulator by its row sum, rounds
the result to BF16 and sends it out over a 64-bit AXI4-Stream. APB registers in a separate clock domain hold
the window length and the status. The ports, the stream formats and the registers are given in the
Holyhead-SWA Interface Specification.

The sizing parameter is LANES, the number of elements that a tile handles per cycle. Eight lanes are
planned, so a tile takes one key every CHUNKS = 64/LANES = 8 cycles. This interval is called the key period.
Section 15 gives the rule that fixes LANES. Cycle counts in this specification are for eight lanes.

2 Levels and Names
==================

The design has the two levels listed below. The tile is hardened once and placed eight times.

======  ==========  =========================================  ================================================
Level   Module      Instances                                  Build
======  ==========  =========================================  ================================================
tile    swa_tile    u_tile_0 to u_tile_7, placed west to east  hardened block, instantiated without parameter
                                                               overrides
engine  swa_engine  top level                                  hard macro, contains the tiles and the top logic
======  ==========  =========================================  ================================================

The top logic contains the units below, at the engine's west end.

===============  ==========================  ===================  ===================================================
Unit             Instances                   Module               Function
===============  ==========================  ===================  ===================================================
Reset control    u_core_reset, u_apb_reset   swa_reset_ctrl       reset synchronizer and reset register of one clock
                                                                  domain
Configuration    u_config_sync               swa_config_sync      core side of the configuration transfer
APB registers    u_apb_regs                  swa_apb_regs         register map, APB side of the configuration
                                                                  transfer, status synchronizers
Ingress          u_ingress                   swa_ingress          AXI4-Stream receiver, packet decoding, write
                                                                  requests, written-key counts, slot freeing
Ring control     u_kring_ctrl, u_vring_ctrl  swa_ring_ctrl        slot addressing, write buffer, bank multiplexer and
                                                                  read register of the K or V ring
Ring memories    u_kring_bank_0 to 3,        swa_sram_256x128     four banks per ring
                 u_vring_bank_0 to 3
Sink control     u_ksink_ctrl, u_vsink_ctrl  swa_sink_ctrl        sink addressing and write buffer
Sink memories    u_ksink, u_vsink            swa_sram_128x64      K and V of the 16 sink keys
Sequencer        u_sequencer                 swa_sequencer        block schedule, key order, masks, memory reads,
                                                                  query loads, feed register
Drain collector  u_drain                     swa_drain_collector  drain requests, room for answers, drain words from
                                                                  the chain
Normalizer       u_normalizer                swa_normalizer       reciprocal of the row sum, division and BF16
                                                                  rounding
Output           u_output                    swa_output           output FIFO and AXI4-Stream transmitter
===============  ==========================  ===================  ===================================================

SRAMs, clock gates and synchronizers are instantiated only through the wrappers below.

================  =========================================  ==================
Wrapper           Contains                                   Inner instances
================  =========================================  ==================
swa_sram_256x128  fakeram_256x128                            u_macro
swa_sram_128x64   fakeram7_128x64                            u_macro
swa_clock_gate    ICGx1_ASAP7_75t_R, test enable on scan_en  u_icg
swa_sync          two DFFHQNx1_ASAP7_75t_R                   u_stage1, u_stage2
swa_reset_sync    two DFFASRHQNx1_ASAP7_75t_R, asynchronous  u_stage1, u_stage2
                  clear, synchronous release
================  =========================================  ==================

3 Clocks, Modes and Configuration
=================================

3.1 Clocks and Modes
--------------------

The engine has two clocks, asynchronous to each other, and two modes. Their periods are listed below.

=====  ====  =========  ==========  ==============================
Clock  Port  Mode func  Mode shift  Domain
=====  ====  =========  ==========  ==============================
clk    clk   888.9 ps   10 ns       core logic, memories, tiles
pclk   pclk  5 ns       10 ns       APB registers, APB side of the
                                    configuration transfer
=====  ====  =========  ==========  ==============================

Either clock may run slower than its listed period in mode func, at any ratio of the two. The times of the
Holyhead-SWA Interface Specification, sections 4.4 and 4.5, in ns and in pclk cycles and edges, hold at the
listed periods. Both clocks run without stopping in mode func.

Mode func is normal operation with scan_en held at 0. Mode shift holds scan_en at 1 and shifts all scan
chains at 100 MHz. The clock uncertainty is 27 ps for setup and 8 ps for hold, on both clocks in both modes.
Timing is signed off at the SS (0.63 V, 100 C), TT and FF corners with 5% OCV. Setup is closed at SS, and
hold at SS and FF.

Each control signal that crosses between clk and pclk passes a two-stage synchronizer (swa_sync). The
configuration value itself crosses as a held bus that the synchronized request qualifies (section 3.2). Each
crossing is bounded to one clk period (888.9 ps) in timing.

3.2 Configuration Transfer
--------------------------

The window length is held in the three places listed below.

======================  ======  =======================================================
Copy                    Domain  Loaded
======================  ======  =======================================================
WINDOW register         pclk    by an accepted APB write, or set to 128 by an APB reset
core copy (cfg_window)  clk     by a configuration transfer
active copy             clk     from the core copy when a START packet is taken
======================  ======  =======================================================

A configuration transfer is a four-phase handshake between a request (req, pclk) and an acknowledge (ack,
clk), each of which is synchronized into the other domain:

1. The APB side starts a transfer when cfg_pending is set, req is low and the synchronized ack is low. It
   latches WINDOW into a hold register and raises req in the same cycle.
2. The core side loads the hold register into the core copy when it sees req high with ack low. It then sets
   cfg_loaded and raises ack.
3. The APB side lowers req when it sees ack high.
4. The core side lowers ack when it sees req low.

The hold register changes only when a transfer starts, so it is stable whenever the core can see req high.
It has no reset, because an APB reset that ends a transfer early must not change a value that the core may
be loading. The rules that set and clear cfg_pending are given in the Holyhead-SWA Interface Specification,
section 4.3. The core asks for the configuration with the level ~cfg_loaded, which is synchronized into pclk
and sets cfg_pending. A core reset clears cfg_loaded (section 10.3).

The core copy can change at any time, but the sequencer works only with the active copy, which is taken when
a START packet is accepted (section 6.5). A change of WINDOW therefore does not alter a sequence that has
started.

3.3 Error Clear Transfer
------------------------

protocol_error is held in the ingress, in the clk domain, and a STATUS write with pwdata[3] = 1 clears it
(Holyhead-SWA Interface Specification, section 4.5). The clear crosses from pclk to clk by a four-phase
handshake between a request (clear_req, pclk, in the APB registers) and an acknowledge (clear_ack, clk, in the
ingress), each of which passes a two-stage synchronizer into the other domain:

1. The APB side raises clear_req at the edge that completes a clear write, if clear_req is low and the
   synchronized clear_ack is low. Otherwise it sets clear_again, which holds one further clear.
2. The core side sees the synchronized clear_req (clear_sync) high with clear_ack low. At that edge it
   clears protocol_error, unless a stream error sets it at the same edge, and it raises clear_ack.
3. The APB side lowers clear_req when it sees clear_ack high.
4. The core side lowers clear_ack when it sees clear_req low.
5. With clear_req low and the synchronized clear_ack low again, a set clear_again raises clear_req and is
   cleared, and the handshake repeats.

The core acts on the level clear_sync high with clear_ack low, which follows each rise of clear_req once,
so a request that falls, as at an APB reset, clears nothing. A taken START has priority over a clear, and a stream
error has priority over a clear, so no error raised at the edge where a clear lands is lost. With each crossing
bounded to one clk period, a handshake takes at most ten pclk cycles from the rise of clear_req to the edge
at which the next one can rise. Each clear write takes at least two pclk cycles, so at most one clear waits in
clear_again while a handshake runs, and further writes merge into it.

Resets end a handshake cleanly on both sides. apb_rst clears clear_req and clear_again, and core_rst clears
clear_ack and protocol_error. A request whose clear_sync is high when core_rst clears acts at the next clk
edge. No beat can be taken in that cycle, because s_axis_tready leaves a register that core_rst held low, so
no error can be raised there and the late clear has no effect. A request that reaches clear_sync later acts
as an ordinary clear. A core reset that clears clear_ack before the APB side has seen it can leave a short
second acknowledge after the reset, which delays the next clear by at most one handshake.

4 Number Formats and Arithmetic
===============================

4.1 Formats
-----------

This section fixes the results bit for bit. The formats of the intermediate values are listed below.

==============================  ================  ====  =======================
Quantity                        Format            Bits  LSB
==============================  ================  ====  =======================
Q, K and V elements             FP8 E4M3          8     (floating point)
product magnitude               unsigned          36    2^-18
score S                         two's complement  43    2^-18
integer score F, running max M  two's complement  25    1
shift amount d                  unsigned          6     1
weight w                        unsigned, U1.11   12    2^-11
row sum L                       unsigned          20    2^-11
accumulator                     two's complement  32    2^-13
reciprocal r                    unsigned, U1.16   17    2^-16
normalizer product P            unsigned          48    (scaled by 2^(lz - 37))
output                          BF16              16    (floating point)
==============================  ================  ====  =======================

4.2 FP8 Decoding
----------------

An FP8 E4M3 byte b has the sign s = b[7], the exponent field e = b[6:3] and the mantissa field m = b[2:0].
It is decoded into a 4-bit significand sig and an exponent E::

    e = 0        sig = m        E = 1        (subnormal)
    e > 0        sig = 8 + m    E = e
    value        (-1)^s * sig * 2^(E - 10)

The two NaN encodings (e = 15 and m = 7, that is 0x7F and 0xFF) are read as zero in Q, K and V. sig is then
0 to 15 and E is 1 to 15. The largest magnitude is 448 and the smallest nonzero one is 2^-9.

4.3 Score
---------

Each product of a query element and a key element is formed exactly, in units of 2^-18::

    magnitude = (sig_q * sig_k) << (E_q + E_k - 2)       shift 0 to 28, magnitude < 2^36
    sign      = s_q XOR s_k                               a zero magnitude is zero whatever the sign

The score S is the sum of the 64 signed products, held as a 43-bit two's complement number with 18 fraction
bits. It is exact and cannot overflow, because abs(S) <= 64 * 225 * 2^28 < 2^42. Its integer part
F = S >>> 18 (an arithmetic shift, so the floor) is a 25-bit signed number, and frac6 = S[17:12] holds its
six leading fraction bits. The lower 12 fraction bits are not used further.

4.4 Online Softmax
------------------

Each row keeps a running maximum M (25-bit signed) and a row sum L (20-bit unsigned). Both are updated for
each key of a block in issue order::

    block-first key    M_old = -2^24, L_old = 0, whatever the mask
    unmasked key       M_new = max(M_old, F)
                       d     = min(M_new - M_old, 63)
                       e     = M_new - F
                       w     = exp2_frac(frac6) >> e, and w = 0 when e >= 12
    masked key         M_new = M_old, d = 0, w = 0
    every key          L_new = (L_old >> d) + w           logical shift, 0 when d >= 20

The weight w is a 12-bit unsigned U1.11 number close to 2^(S - M_new), and d is the 6-bit shift amount. The
initial maximum of -2^24 lies below any score, since abs(F) < 2^24. A block has at most 151 keys, so L stays
below 151 * 4052 < 2^20 and the row sum cannot overflow.

4.5 Accumulators
----------------

Accumulator j (0 to 63) of a row belongs to group c = j / LANES and to lane j mod LANES. Value chunk c of a
key holds the elements LANES*c to LANES*c + LANES - 1. When value chunk c of key n arrives, with the weight
w_n and the shift amount d_n of that key, each lane updates its accumulator of group c::

    acc_new = (acc_old >>> d_n) + P(w_n, v_j)          acc_old = 0 for the block-first key

The shift is arithmetic, so a shift of 31 or more leaves only sign bits. The product P takes the value v_j
decoded as in section 4.2, with NaN read as zero::

    mag = w * sig_v                                    16 bits, at most 4095 * 15 = 61425
    mag = mag << (E_v - 8)                             when E_v >= 8
    mag = mag >> (8 - E_v)                             when E_v < 8, truncating
    P   = s_v ? -mag : mag

An accumulator is a 32-bit two's complement number with an LSB of 2^-13, because w has 11 fraction bits and
v = sig * 2^(E - 10). Each product is at most 61425 * 128 in magnitude, and an arithmetic shift does not
increase a magnitude. Over a block of at most 151 keys the accumulator therefore stays within
151 * 61425 * 128 < 2^31, and no saturation is needed.

4.6 Normalizer
--------------

The normalizer receives the row sum L and the 64 accumulators of a row once the block has been drained. It
forms the reciprocal of L by leading-zero scaling and a table with a linear correction::

    lz  = leading zeros of L in 20 bits
    x   = L << lz                                      bit 19 is set
    idx = x[18:12]
    dx  = x[11:0]
    r   = recip_base(idx) - ((recip_slope(idx) * dx) >> 12)

The reciprocal r is a 17-bit U1.16 number on the chord of 1/x between two table points. For each accumulator
a the normalizer forms the 48-bit unsigned product P = abs(a) * r, with abs(a) taken as 32 bits. The output
is sign(a) * P * 2^(lz - 37), which equals a / (4 L) because the accumulator LSB is 2^-13 and the row sum
LSB is 2^-11. The result is rounded to BF16, to nearest with ties to even::

    P = 0        result = 0x0000
    t            index of the leading one of P, 0 to 47
    t <= 7       mantissa = (P << (7 - t)) & 0x7F, exact
    t > 7        mantissa = P[t-1:t-7], guard = P[t-8], sticky = OR of P[t-9:0] (0 when t = 8)
                 round up when guard AND (sticky OR mantissa[0])
                 a carry out of the mantissa adds 1 to the exponent and clears the mantissa
    exponent     t + lz - 37 + 127
    result       {sign(a), exponent[7:0], mantissa[6:0]}

The biased exponent lies between 90 and 156, so the result neither overflows nor becomes subnormal. If L is
0, all outputs of the row are 0x0000. A legal stream cannot give L = 0, because key p0 + r is not masked for
row r.

The division follows the table-based method of "A Fast and Low-Complexity Operator for the Computation of
the Arctangent of a Complex Number", sections "Range Reduction" and "Computation of the Reciprocal". The
leading-zero scaling brings the divisor into one octave, so that a small table covers it, and a multiplier
completes the division. Here a second table of slopes corrects the base value along the chord.

4.7 Tables
----------

The three tables are defined by the formulas below. The reference model and the RTL take them from one
generator.

===========  ============  ====  ==================================  ==============
Table        Index         Bits  Entry                               Range
===========  ============  ====  ==================================  ==============
exp2_frac    i = 0 to 63   12    round(2048 * 2^(i/64))              2048 to 4052
recip_base   i = 0 to 127  17    floor(2^23 / (128 + i) + 1/2)       65536 to 32897
recip_slope  i = 0 to 127  9     recip_base(i) - recip_base(i + 1),  508 to 129
                                 with recip_base(128) = 32768
===========  ============  ====  ==================================  ==============

5 Key Schedule and Masks
========================

A sequence has the positions 0 to N - 1, with N a multiple of 8. Block b covers the query rows p0 = 8b to
p0 + 7, and row r of the block is computed by u_tile_r. The window length W is the active copy of WINDOW (1
to 128). The keys of a block are issued in this order:

* the sinks 0 to min(15, p0 + 7),
* the window keys max(16, p0 - W + 1) to p0 + 7.

Row r masks key k when k > p0 + r (the diagonal), or when 16 <= k < p0 + r - W + 1 (the far edge of the
window). Sinks are never masked for their age, and a key below 16 is issued once, as a sink. The key counts
of a few blocks at W = 128 are listed below.

=============  ============  ==================  ====
p0             Sinks issued  Window keys issued  Keys
=============  ============  ==================  ====
0              0 to 7        none                8
8              0 to 15       none                16
120            0 to 15       16 to 127           128
136            0 to 15       16 to 143           144
144 and above  0 to 15       p0 - 127 to p0 + 7  151
=============  ============  ==================  ====

A block starts, which means that its first key chunk is issued, once all of these hold:

(a) its 32 query beats are in the tiles' next-block buffers,
(b) K and V of every key up to p0 + 7 are written,
(c) the previous block has issued its last key chunk.

Keys are then issued back to back, one key period apart. The last key of a block waits while the drain
collector still has drain requests of the previous block to issue (drain_pending), so that a tile's drain
buffer is read before it is overwritten. A key is issued whole and only once its K and V are written, so it
never stalls inside the tiles. Key chunk c of a key is issued c cycles after its key chunk 0, and value
chunk c follows (CHUNKS - 1) + VALUE_GAP + c cycles after key chunk 0, that is 17 + c cycles at eight lanes.

6 Memories and Ingress Flow
===========================

6.1 Memories
------------

The engine has the ten SRAM macros listed below, each behind its wrapper.

===================  ===============  ==================  ===========================================
Instance             Macro            Holds               Organization
===================  ===============  ==================  ===========================================
u_kring_bank_0 to 3  fakeram_256x128  K ring, 256 slots   address s of bank c holds elements 16c to
                                                          16c + 15 of the key in slot s
u_vring_bank_0 to 3  fakeram_256x128  V ring, 256 slots   as the K ring
u_ksink              fakeram7_128x64  K of sinks 0 to 15  address 8k + i holds elements 8i to 8i + 7
                                                          of sink key k
u_vsink              fakeram7_128x64  V of sinks 0 to 15  as u_ksink
===================  ===============  ==================  ===========================================

A key k of 16 or more is kept in ring slot k mod 256. Keys 0 to 15 are kept only in the sink memories. An
ingress beat holds 16 elements, so it fills one ring word or two sink words.

The macros have a typical view only (218 ps from clock to read data, 50 ps setup and hold), and timing
derates them by 10%. Any figure that rests on these views, such as the slack of a memory path, is an
estimate.

6.2 Reads
---------

A ring key is read from the four banks in turn, one read every two cycles, and each word serves two key
chunks. Each bank is therefore read once per key period. The bank multiplexer lies within the read cycle,
between the macros' outputs and one read register per ring. A macro's output is valid only in the cycle
after a read with the chip enable high, and is unknown after a cycle without one, so it is captured only in
that cycle. A sink memory is read on CHUNKS consecutive cycles per sink key, one word per key chunk.

6.3 Writes
----------

Each ring and each sink memory has a one-beat write buffer, and reads always take precedence over writes. A
ring beat is written in the first cycle in which its bank is not read, at most one cycle after it arrives. A
sink beat is written as two words in cycles without a sink read. A sink memory is read in every cycle while
a block issues its sinks, so a sink beat can wait up to 128 cycles. While a write buffer is full, the
ingress holds the next beat for that memory (Holyhead-SWA Interface Specification, section 2.4).

6.4 Written Keys and Slot Freeing
---------------------------------

The ingress counts the keys whose K and V have been written, which decides condition (b) of section 5. Keys
arrive in order, so one count per memory kind is enough.

A ring slot is free for key j (j >= 256) once the block with p0 = 8 * floor((j - 129) / 8) has issued its
last key chunk. That block is the last one that can issue key j - 256 at the largest window, and it reads
the value chunks of that key long before its last key chunk. The rule uses the largest window for any W,
which only delays writes when the window is shorter. Keys 16 to 255 of a sequence find their slots free.

6.5 Sequence Start
------------------

A START packet begins a sequence. The ingress takes it only when the sequencer is idle, which means that no
complete block waits to start and the last block that started has issued its last value chunk. Accepting
START has these effects:

* a partly loaded block is discarded,
* the position count restarts at 0,
* all ring slots are freed and the written-key counts are cleared, those of the sinks included,
* protocol_error is cleared,
* the core copy of the configuration becomes the active copy.

In engine_wide the ring controllers also take the sequence start, and each empties its one-beat buffer in
the cycle after START is taken (section 20.3).

The drain and output of the previous sequence's last block may still be running. They are not disturbed,
because the first block of the new sequence issues its last key only after the previous block's drain
requests (section 5).

6.6 Freedom from Deadlock
-------------------------

The ingress holds a beat only under the conditions given in the Holyhead-SWA Interface Specification,
section 2.4. A legal stream cannot deadlock on them, provided that the receiver of the output stream accepts
beats eventually. Each condition waits only for a block whose beats all lie earlier in the stream than the
held beat, so a block never waits for a beat that sits behind a held one:

* A query beat of block b waits while block b - 1 is complete and has not started. All beats of block b - 1
  precede it. Block b - 1 starts once block b - 2 has issued its last key, and block b - 2 was complete when
  it started.
* A K or V beat of key j waits for its slot until the block with p0 = 8 * floor((j - 129) / 8) has issued
  its last key, which is key j - 122 or lower. That block lies at least 16 blocks before the block of key j,
  and all of its beats precede the held one.
* A K or V beat waits for a full write buffer until its memory has a cycle without a read. That takes at
  most one cycle for a ring and at most 128 cycles for a sink memory.
* In engine_wide, the second beat of a ring word waits at most one cycle for a cycle without a read of its
  bank. A first beat held in the ring's buffer is never a pending write, so it cannot hold START, and a
  taken START or a core reset discards it (section 20.3).
* A START waits until the sequencer is idle. Any block that can still start already has all its beats.
* After a core reset, a beat waits only for the configuration, which needs no beat of the stream.

A started block issues its keys without further beats from the ingress. Its last key waits only for the
drain requests of the previous block, and these are issued as the output stream drains. By induction over
the stream order, each held beat is therefore taken after a bounded time.

7 Tiles
=======

7.1 Units
---------

Each tile holds the units below, all at full size for either value of LANES.

=======================  ======================================================================
Unit                     Contents
=======================  ======================================================================
Feed register            the single register stage of every feed field, by the west edge
Query register           64 FP8 elements in use and a next-block buffer of 64 more
Dot-product unit         LANES FP8 multipliers with exact fixed-point alignment, adder tree and
                         key accumulator
Online-softmax unit      running max, shift amount, weight from exp2_frac and a shift, row sum
Weight-times-value unit  LANES products of the weight and an FP8 value, aligned to the
                         accumulator LSB
Accumulators             64 accumulators of 32 bits in CHUNKS groups, one group per value
                         chunk, and one registered copy of w and d per lane
Drain buffer             row sum and 64 accumulators of the finished block, the word
                         multiplexer and the drain register by the east edge
=======================  ======================================================================

The shift amount is applied per group and not to all 64 accumulators at once. Group c is touched once per
key period, so its read, shift, add and write can take several cycles. Each lane holds a registered copy of
w_n and d_n, which replaces a fan-out of the shift amount to 2,048 multiplexer selects.

7.2 Value Gap
-------------

Value chunk 0 of key n is in the tile's feed register exactly VALUE_GAP cycles after key n's last key chunk
(section 8.2). By then the tile must have w_n and d_n in its lane copies. The planned stages are listed
below, counted from the cycle in which the last key chunk is in the feed register.

======  ===============================================================
Cycle   Work
======  ===============================================================
0       last key chunk (index CHUNKS - 1) in the feed register
1       products of the last chunk, aligned
2 to 3  adder tree
4       key accumulator gives the score
5       compare with the running max, new max and shift amount
6 to 7  exponent table and shift, weight and row sum
8 to 9  weight and shift amount staged towards the lanes
10      value chunk 0 in the feed register, lane copies of w and d load
======  ===============================================================

The lane copies of w_n and d_n load together with value chunk 0 of key n and hold for one key period. Group
c of key n therefore uses w_n and d_n, even when key n + 1 raises the maximum while the value chunks of key
n are still arriving.

7.3 Query and Drain Buffers
---------------------------

When the stored qsel[0] is 1, the tile loads qdata into its next-block buffer at the beat index qidx. The
query register in use loads the whole next-block buffer when key chunk 0 of a kfirst key is in the feed
register.

The row sum after the klast key and the 64 accumulators after the value chunks of the vlast key go into the
drain buffer. The drain buffer holds the complete block from DRAIN_READY cycles after the last value chunk
of the vlast key was in the feed register, until key chunk 0 of the next block's klast key is in the feed
register.

The accumulator groups, the next-block buffer and the drain buffer are clocked through clock gates, since
each of them loads rarely.

8 Feed and Drain Chains
=======================

8.1 Tile Ports
--------------

The tiles form two register chains. Feeds run west to east and drains east to west, each through one
register per tile. The tile's paired signal pins are listed below. Each west-edge pin has its partner at the
same offset on the east edge, so that neighbouring tiles connect with straight wires across a channel.

=================  ==================  ====  ==================================================
West edge (input)  East edge (output)  Bits  Contents
=================  ==================  ====  ==================================================
feed_in_rst        feed_out_rst        1     core reset as a feed field, active high
feed_in_kvalid     feed_out_kvalid     1     key chunk valid
feed_in_kidx       feed_out_kidx       3     key chunk index c, elements LANES*c and up
feed_in_kdata      feed_out_kdata      64    LANES FP8 key elements, lane l in bits [8l+7:8l]
feed_in_kfirst     feed_out_kfirst     1     key is the first of its block
feed_in_klast      feed_out_klast      1     key is the last of its block
feed_in_mask       feed_out_mask       8     per-row mask, bit 0 for this tile
feed_in_vvalid     feed_out_vvalid     1     value chunk valid
feed_in_vidx       feed_out_vidx       3     value chunk index
feed_in_vdata      feed_out_vdata      64    LANES FP8 value elements
feed_in_vfirst     feed_out_vfirst     1     value chunk of a block-first key
feed_in_vlast      feed_out_vlast      1     value chunk of a block-last key
feed_in_qsel       feed_out_qsel       8     per-row query-load select
feed_in_qidx       feed_out_qidx       2     query beat index, elements 16*qidx to 16*qidx + 15
feed_in_qdata      feed_out_qdata      128   16 FP8 query elements
feed_in_dsel       feed_out_dsel       8     per-row drain request
feed_in_didx       feed_out_didx       6     drain word index
drain_out_valid    drain_in_valid      1     drain word valid (drain runs east to west)
drain_out_data     drain_in_data       64    drain word
scan_in_e          scan_out_e          8     eastbound halves of the tile scan chains
scan_out_w         scan_in_w           8     westbound halves of the tile scan chains
=================  ==================  ====  ==================================================

clk and scan_en have their pins at mid-width on the north edge, on M5. All other signal pins are on M4, and
the supplies are the M5 straps. The tile has no parameter that the engine overrides.

8.2 Feed Rules
--------------

Every feed field passes exactly one register in each tile, the feed register by the west edge. A per-row
vector (mask, qsel, dsel) is stored as received, the tile uses bit 0 of the stored vector, and it drives
feed_out with the stored vector rotated right by one place. The other feed_out fields are the stored values.
The tiles thus stay identical and need no tile number. The vector rotates rather than shifts, so that no tile
output is a constant and every tile input is timed. The bit that comes round into bit 7 would reach bit 0
only after seven more tiles, past the last one, so it is never used.

The flags kfirst, klast and mask are constant over the key chunks of one key, and vfirst and vlast over its
value chunks. The tile resets synchronously from the stored rst field. Its valid bits (kvalid, vvalid, qsel,
dsel and the drain valid) are 0 while the stored rst is 1.

The timing constants of the chains are listed below.

===========  =====  ================================================================
Constant     Value  Meaning
===========  =====  ================================================================
CHUNKS       8      cycles per key period (64/LANES)
VALUE_GAP    10     cycles from a key's last key chunk to its value chunk 0, in any
                    feed register
DRAIN_LAT    2      cycles from a drain request in the feed register to the word in
                    the drain register
DRAIN_READY  8      cycles from the last value chunk of a block-last key in the feed
                    register to a complete drain buffer
===========  =====  ================================================================

8.3 Drain Rules
---------------

If the stored dsel[0] is 1 in cycle t, the tile's drain register holds a valid word, selected by the stored
didx, in cycle t + DRAIN_LAT. Otherwise the drain register takes drain_in each cycle. The drain words are
listed below.

===========  ===============================================
didx         Drain word
===========  ===============================================
0            {44'b0, L[19:0]}
i = 1 to 32  {acc[2i-1], acc[2i-2]}, two 32-bit accumulators
===========  ===============================================

At the engine the sequencer and the drain collector drive u_tile_0's feed inputs from registers, with
rst = core_rst. The feed outputs of u_tile_i drive the feed inputs of u_tile_i+1, the feed outputs of
u_tile_7 are left open, and the drain inputs of u_tile_7 are tied to 0. The drain collector reads u_tile_0's
drain outputs.

A request to row r that leaves the top's register in cycle T is answered at u_tile_0's drain output in cycle
T + 2r + 1 + DRAIN_LAT. The drain collector keeps this order rule:

* The requests of one block go to rows 0 to 7 in order, each row's row sum first and then its 32 accumulator
  pairs.
* After a request to row r, a request to a row r' < r waits at least 2(r - r') + 1 cycles.

The answers then arrive in request order and do not meet in a drain register. The drain collector starts a
block's requests DRAIN_READY cycles after the block's last value chunk has left the top's feed register, and
issues a request only while the normalizer and the output have room for its answer. The drain chain
therefore does not stall. drain_pending is high from the end of the block until the last request of the
block has been issued.

A neighbour's feed or drain path crosses one tile width and one channel before its capture register, because
the feed register stands by the west edge and the drain register by the east edge. This gives hold margin
where the eastern tile's clock arrives later. The tile's port budgets share it out. They count from the
mean clock arrival at the tile's own registers, at every corner and with the 5% derates. The launching
tile keeps each output steady for 45 ps after that arrival (20 ps of clock pin spread and a hold share of
25 ps), and the capturing tile takes the 25 ps share as its minimum input delay. The first routed tile held
its outputs for at least 54 ps at FF. The top's own paths into tile 0 and the turn registers' paths into
tile 7 are timed at the engine through the tile's model, which carries these budgets, and are repaired
there. The flat timing check measures every joined path across the tile ports at SS, TT and FF.

9 Throughput
============

In steady state (p0 >= 144, W = 128) a block has 151 keys and takes 151 key periods, which are 1,208 cycles
at eight lanes. Blocks run back to back. The next block's queries load into the next-block buffers while the
current block runs, and the finished row sums and accumulators wait in the drain buffers while the next
block runs. A steady-state block needs 96 ingress beats, 264 drain words and 128 output beats, all well
within its 1,208 cycles.

The measured figure block_cycles is the mean number of clk cycles between the last output beats of
consecutive steady-state blocks, over at least four blocks of 151 keys without an output stall. The goal is
block_cycles * LANES / (64 * 151) <= 1.05, which allows at most 1,268 cycles per block at eight lanes. The
workload run of the testbench measures it.

10 Resets
=========

10.1 Reset Path
---------------

Each reset pin is asynchronous and active low. It passes a reset synchronizer (swa_reset_sync) and then two
ordinary clocked registers, the last of which is the reset register of its domain. The reset registers are
core_rst in the clk domain and apb_rst in the pclk domain, both active high. The synchronizer's output asserts
as soon as the pin falls and releases on the second clock edge after the pin rises. The first register after
it takes the asynchronous fall and may go metastable, so the reset register samples only a settled value.

The reset register is the only reset of its domain. It resets the logic synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. It also gates the handshake outputs of the domain's ports.
s_axis_tready and m_axis_tvalid are ANDed with the inverse of core_rst, and pready with the inverse of
apb_rst. The gates and the logic use the same register, so no port accepts or offers a transfer while the
logic behind it is in reset, and the handshake outputs change only after clock edges.

10.2 Reset Timing
-----------------

The reset timing is listed below. Edges are rising edges of the domain's clock, counted from the change of
the pin.

=======  ==============  ===============================  ===============================  ================
Pin      Reset register  Set at                           Cleared at                       Minimum low time
=======  ==============  ===============================  ===============================  ================
rst_n    core_rst        second clk edge after the fall   fourth clk edge after the rise   4 clk periods
presetn  apb_rst         second pclk edge after the fall  fourth pclk edge after the rise  4 pclk periods
=======  ==============  ===============================  ===============================  ================

A transfer can therefore still complete on the first two edges after the pin falls, but on no later edge
until the register is cleared. When the pin falls within the setup window of an edge, the first register
can resolve one edge later, and the rule then holds from that edge.

At power-on both resets are low. rst_n must stay low until presetn has been low for its own minimum
length, so that the APB side of the configuration transfer holds known values before the core first
samples it. A core that left reset earlier could take an unknown request and hold value as its
configuration. After power-on either reset can be applied alone at any time.

The minimum low times let the reset register be set even when the pin falls within an edge's setup window,
and keep it set for at least two further edges. That is enough for all registers of the domain. The error
clear handshake (section 3.3) needs no longer reset. Its registers reset in one edge, its synchronizers
have the depth of the configuration transfer's, and at power-on clear_req is 0 before rst_n may rise, so
the core's synchronizer holds 0 by the edge that clears core_rst. The tiles
need no longer reset, because the core reset travels to them as a feed field (section 10.3). The
configuration transfer recovers by itself from a reset of either side, because the core loads only while req
is high, when the hold register is stable, and the hold register is not reset.

10.3 Reset of One Domain
------------------------

Either domain can be reset alone. What each reset clears and what it keeps is listed below.

================  ====================================================  =================================================
Reset             Cleared                                               Kept
================  ====================================================  =================================================
core reset alone  the top's core logic (ingress, ring and sink          the APB registers, and the memory contents, which
                  control, sequencer, drain collector, normalizer,      are not read again before they are rewritten
                  output FIFO), protocol_error, cfg_loaded, so that
                  the configuration is loaded again before any beat is
                  taken, and all tiles through the feed
APB reset alone   WINDOW, which returns to 128, and the APB side of     the whole core, its core copy and active copy
                  the configuration transfer. cfg_pending is set.       included, so a block in flight is not disturbed
both resets       both of the above                                     the memory contents
================  ====================================================  =================================================

Tile n stores core_rst n + 1 cycles after the reset register, and stays in reset for as long as core_rst was
set. A feed field that the top sends after core_rst is cleared travels behind the reset through the same
registers, so it reaches each tile after that tile has left reset.

After a core reset the core asks for the configuration, and the ingress holds s_axis_tready low until the
core copy is loaded. The ingress then discards beats until a START packet (Holyhead-SWA Interface
Specification, section 2.6). After an APB reset the default WINDOW value is sent to the core, and it takes
effect at the next START.

11 Floorplan
============

11.1 Outline
------------

The engine is a strip of about 5:1 between the network interface to the south and the matrix array to the
north. The tiles sit west to east at full strip height, with tile 0 next to the west region that holds the
SRAMs and the top logic. The derivation below starts from the planned cell counts and the macro sizes, and
it is redone from the cell counts of the first synthesis.

==================  ===============================================================  ============
Item                Basis                                                            Estimate
==================  ===============================================================  ============
Tile cell area      6,400 scan flip-flops at 0.36 um2 and 19,600 other cells at      4,070 um2
                    0.09 um2
Tile area at 58%    4,070 / 0.58                                                     7,010 um2
Top cell area       2,000 flip-flops at 0.36 um2 and 13,000 other cells at 0.09 um2  1,890 um2
SRAM area           8 x 16.72 x 84 um and 2 x 16.72 x 21.6 um                        11,960 um2
West region at 52%  (11,960 + 1,890) / 0.52                                          26,630 um2
Facing pair         2 x 16.72 um of macro and a 12 um pin channel                    45.4 um wide
Ring SRAM row       four facing pairs, 84 um tall                                    182 um wide
Channels            seven channels of 6 um between tiles and an east margin of 6 um  48 um
==================  ===============================================================  ============

With a core height H, the core length is 26,630/H for the west region, 8 * 7,010/H for the tiles and 48 um
for the channels. Setting the length to 5H gives H of about 133 um, tiles of about 52.5 x 133 um and a west
region of about 200 um. The west region must also hold the ring SRAM row and a logic zone of about 20 um,
which needs 202 um, so the west region is 202 um wide and the core about 670 x 133 um. Top utilization is
measured over the west region and is then about 51%. Tile utilization is measured over the tile. The
channels of 6 um stay below the limit of 10 um.

11.2 Outline from the First Synthesis
-------------------------------------

The first synthesis gave 17,812 cells for the tile and 14,264 for the top's own logic, far fewer tile cells
than planned, because synthesis maps the datapath into larger cells. The outline was redone from the
synthesized cell areas with flip-flops counted at their scan size, as listed below.

==================  ============================================================  ===================
Item                Basis                                                         Result
==================  ============================================================  ===================
Strip height        5:1 outline solved for the synthesized areas                  131.76 um (H)
Tile cell area      synthesized tile, scan flip-flops                             3,715 um2
Tile width          3,715 / 0.58 / H, on the site grid                            48.816 um
Top cell area       synthesized top logic, scan flip-flops                        2,399 um2
West region width   (11,958 + 2,399) / 0.52 / H, on the site grid                 209.952 um
Engine outline      209.952 + 8 x 48.816 + 7 x 6.048 + 6.048 um                   648.864 x 131.76 um
==================  ============================================================  ===================

The outline is 4.92:1. The west region holds the ring SRAM row (182 um) and a logic zone of 28 um. Clock
trees, hold buffers and repair add cells after the floorplan, so the routed tile fills 64.9% of its core and
the routed west region about 55%, against 58% and 52% at the floorplan.

11.3 Outline at RTL Freeze
--------------------------

Utilization counts every standard cell except fillers and decaps, with taps, clock buffers and repair and
hold buffers included. The tile's is taken over the tile core, and the top's over the west region with its
SRAMs included. Cells of the top in the channels and the east margin are not counted. Both targets apply to
the routed database, where the project's targets check holds each within one point. At placement, before
the clock tree and hold repair, the floorplan check in CI holds the tile within five points and the west
region within three.

The die-area goals of the limits come from the routed cell areas of the first full pass at these targets,
about 7,200 um2 for a tile and 93,600 um2 for the engine with channels of 6 um, plus 1% for the placement
grid.

The cells that the first routed tile added to its scan netlist are listed below (6,432 um2 core).

=====================================  ======  ==========  ====================================
Cells added by routing                 Cells   Area (um2)  Share of the core
=====================================  ======  ==========  ====================================
taps                                   1,221   35.6        0.6 points
port buffers                           764     56.3        0.9 points
setup and slew repair                  1,325   102.9       1.6 points
clock tree                             368     77.9        1.2 points
hold buffers on scan links             1,500   117.2       1.8 points
hold buffers on neighbour inputs       645     about 51    0.8 points
other hold buffers                     92      about 7     0.1 points
=====================================  ======  ==========  ====================================

Two of these causes can be avoided. The chains were stitched by location alone, so 65% of the scan links
joined registers on different clock-gate branches, whose arrivals differ by up to 25 ps at FF. A branch is
the net at the registers' clock pins before the tree is built, which is a clock gate's output or the clock
root. The chains are now ordered as section 14 gives. The capturing tile also took no credit for the
crossing of the launching tile at the neighbour ports (section 8), so it buffered each input for the full
hold window.

The outline below was set with an estimated growth of 8% for the tile, the first tile's 12.1% less most of
the avoidable hold buffers, and of 38% for the top's own cells, taps included in both. The top's growth is
mostly repair buffers on the long nets to the ring SRAMs and tile 0 and the scan_en tree.

The outline is derived from these growth figures as listed below. The strip height stays at 131.76 um.

==================  ============================================================  ===================
Item                Basis                                                         Result
==================  ============================================================  ===================
Tile width          3,718.5 x 1.08 / 0.58 / H, on the 0.432 um grid               52.704 um
Tile area           52.704 x 131.76 um, goal at most 7,270 um2                    6,944 um2
West region width   (2,400 x 1.38 + 11,958) / 0.52 / H, on the grid               222.912 um
Engine outline      222.912 + 8 x 52.704 + 7 x 6.048 + 6.048 um                   692.928 x 131.76 um
Engine area         goal at most 94,500 um2                                       91,300 um2
==================  ============================================================  ===================

The outline is 5.26:1. The closure layout measured a growth of 9.4% for the tile and 38.5% for the top,
which gave 58.56% and 52.01% routed. The width's grid step absorbs the difference at the tile. In that
layout 670 of the 5,658 scan links that a trace through the tile's chains followed joined two branches
(12%). At placement the tile read 56.8% and the west region 51.3%.

11.4 Placement
--------------

The eight ring SRAMs stand upright in one row along the north side of the west region, as four facing pairs
whose pin edges share a 12 um channel for their address, data and hold buffers. From the west the pairs are
K banks 0 and 1, K banks 2 and 3, V banks 0 and 1, and V banks 2 and 3. The two sink SRAMs form a facing
pair (45.4 x 21.6 um) in the band of about 47 um south of the ring row, next to the logic zone. That band
also carries the ingress and its write-data bus. The logic zone between the ring row and tile 0 holds the
sequencer and feed driver, the drain collector, the normalizer and the output. The channels between tiles
hold only the top's clock and scan_en buffers. The east margin also holds the chains' eight turn registers
(section 14), each level with its chain's pins on u_tile_7.

The engine's pins are placed as listed below.

====================================  =====  =======================================
Ports                                 Edge   Position
====================================  =====  =======================================
s_axis_*                              south  under the south band of the west region
m_axis_*                              north  over the logic zone
clk, rst_n, pclk, presetn, APB, scan  west   along the west region
====================================  =====  =======================================

12 Clock Tree
=============

The engine's clock root is the clk pin on the west edge, and tile 7's clock pin lies about 660 um from it,
which is about 295 ps of repeated M6 trunk at SS. The trunk runs east on M6 and M7 over the tiles, with
buffers in the channels. It is balanced so that the tile clock pins are reached within 20 ps of each other
at both SS and FF. Western branches are padded with wire as well as cells, because wire delay does not scale
with the corner as cell delay does. Each tile builds its own tree from its north-edge pin.

The top's flip-flops and the SRAMs' clock pins are balanced to the mean arrival at the tile flip-flops. The
SRAMs' clock pins are connected to the register tree after the tree is built, so that they are not clocked
early. The chains' turn registers in the east margin are also left out of the tree builder, which would
otherwise pad a branch of their own at the far end and delay every tile pin by about 24 ps. They are
clocked from u_tile_7's clock pin through one chain of six clock buffers that all eight share, about the
delay of the tile's own tree at SS. Sign-off times the paths into and out of them in both modes at SS and
FF, and the flat timing check times them against flat tile 7 at SS, TT and FF.

The first routed engine reached the tile clock pins 307 ps after the root at SS, over the 270 ps first
budgeted, and the wider outline of section 11.3 adds about 20 ps of trunk. The budgets below are restated
from the tree of the closure layout, which measured 328.6 ps to the latest tile pin and 232.6 ps from a tile
pin to its latest register at SS, and keep 20 ps to the 600 ps limit. A script of the project measures these
figures on the flat routed design at SS and FF.

===========================================  ======  ============
Figure                                       Limit   Budget at SS
===========================================  ======  ============
engine root to any tile clock pin                    340 ps
tile clock pin to any tile flip-flop         350 ps  240 ps
engine root to any flip-flop                 600 ps  580 ps
skew within a tile                           80 ps   60 ps
spread of the tile clock pins, at SS and FF          20 ps
skew across the engine                       100 ps  80 ps
===========================================  ======  ============

13 Power Grid
=============

The grid of each level is listed below. M8 and M9 carry power only.

======  =============  =======================================================  ===============
Level   Signal layers  Grid                                                     Static IR share
======  =============  =======================================================  ===============
tile    M1 to M5       M1 and M2 rails, M5 straps, which are the tile's supply  1.2%
                       pins
engine  M1 to M7       M1 and M2 rails along every row outside the macros,      1.8%
                       M5 straps, M6 straps over the tiles onto their M5
                       pins, M7, M8 and M9 straps, macro grids over the
                       SRAMs' M4 supply stripes
======  =============  =======================================================  ===============

Static IR drop is at most 3% per rail. The drops of the two levels add, so the limit is shared out between
them as the table shows. The engine is fed from bumps at a pitch of at most 40 um, each modelled as source
points along the M9 straps under its pad, and the run record states the pitch that was used. The analysis
takes 4 mW for each 256x128 SRAM and 2 mW for each 128x64 SRAM. These budgets alone are 36 mW over about
26,600 um2 (about 1.35 W/mm2), and the drop near the SRAMs is an estimate because it rests on them.

14 Scan and Clock Gating
========================

Scan is full. Every flip-flop is a scan flip-flop except the first stage of each swa_sync and the two cells
of each swa_reset_sync, which have no scan twin, and the eight turn registers, which are chain elements
themselves and stay plain flip-flops outside chain 8. The spare first stages of engine_spare and engine_metal
are plain too (section 19.6). The ten chains are listed below. No chain crosses between clock domains.

======  =====  ==================================  ============================================================
Chain   Clock  Flip-flops                          Path
======  =====  ==================================  ============================================================
0 to 7  clk    tile flip-flops, shared evenly      scan_in[k], u_tile_0 to u_tile_7 through scan_in_e[k] and
               over the eight chains in each       scan_out_e[k], turn register scan_turn[k] in the east
               tile, and one turn register         margin, u_tile_7 to u_tile_0 through scan_in_w[k] and
                                                   scan_out_w[k], scan_out[k]
8       clk    the top's core flip-flops           scan_in[8] to scan_out[8]
9       pclk   the APB flip-flops                  scan_in[9] to scan_out[9]
======  =====  ==================================  ============================================================

The RTL ties the tiles' scan outputs and scan_out[8] and scan_out[9] to 0. The turn registers are plain
flip-flops in the RTL of the engine, so that no shift path leaves u_tile_7 and enters it again on the same
edge. Such a path launches and captures behind one tile tree, whose shared part a timing model cannot
credit, and the models read it up to 38 ps pessimistic. The chains are stitched after the first global
placement by nearest neighbour, with a step to another clock branch counted as 8 um of extra length, and the
scan shift simulation checks each of them on the netlist.

Clock gates are ICGx1 cells behind swa_clock_gate, with their test enable on scan_en, so that gated
registers shift. The SRAMs' chip enables are held off while scan_en is high.

15 Size Budgets and LANES
=========================

The size budgets of each level are listed below.

=========================================================  =======================  =======================
Item                                                       Tile                     Engine (own logic)
=========================================================  =======================  =======================
planned cells                                              26,000                   15,000
cells setting in the limits, twice the plan                52,000                   30,000
largest synthesized count accepted, 1.5 times the setting  78,000                   45,000
utilization                                                58%                      52% of the west region
SLVT cells                                                 at most 35%              at most 35%
setup slack after placement, before routing                within 5% of the period  within 5% of the period
=========================================================  =======================  =======================

LANES is set after the first synthesis to 8 or 4, whichever gives a tile nearer to 26,000 cells. No other
value in that range divides 64. At four lanes the key period is 16 cycles and a steady-state block takes
2,416 cycles. If the tile is still off its estimate with LANES set, the planned size is corrected in this
specification, and the design is neither padded nor cut.

The first synthesis gave 17,812 tile cells at eight lanes and 14,878 at four, so LANES is 8. The frozen RTL
gives 17,883 tile cells, 31% under the plan's 26,000, and 14,187 cells of the top's own logic, and these
counts replace the planned sizes. The size limits of both levels are not changed by this.

16 RTL Freeze
=============

The RTL was first frozen at commit e7c8351, after the first full pass of both levels through sign-off. The
turn registers of section 14 changed the engine's RTL, for the reason given there, and the RTL is frozen
again at commit 13b3aca. The tile's RTL did not change. A later RTL change needs a reason from a report, a
review or a failing test, and a change asked for as an ECO is a patch on the frozen design.

17 Speed Grade of 1.25 GHz
==========================

17.1 Grade
----------

The 1.25 GHz grade runs clk at 800 ps and is a drop-in for the 1.125 GHz engine. It has the function of
release 1.2, the same SRAMs, and at both levels the same outline, pin positions and pin order. Its levels
are named tile_fast and engine_fast, and engine_fast hardens eight copies of tile_fast. The limits that
change with the grade are listed below. Every other figure of this specification holds for both grades.

==========================  ==================  ===================  ==========================
Item                        1.125 GHz           1.25 GHz             Rule
==========================  ==================  ===================  ==========================
clk period (func)           888.9 ps            800.0 ps
crossing and reset bound    888.9 ps            800.0 ps             one clk period
ingress port budget         355 ps              320 ps               40% of the period
output stream port budget   400 ps              360 ps               45% of the period
tile launch share           400 ps              360 ps               45% of the period
tile input budget (max)     430 ps              390 ps               launch share + 30 ps
tile output budget (max)    461.9 ps            413 ps               period - 27 ps - share
==========================  ==================  ===================  ==========================

The tile budgets follow the rule of the tile constraints, in which the launching tile's share of a joined
path between neighbours is 45% of the period, the channel 10 ps and the spread of tile clock pins 20 ps.
APB, scan shift, uncertainty, clock latency and skew bounds, the SLVT share, the IR drop shares and the
utilization targets are unchanged. Threshold flavours share a footprint in ASAP7, so the outline is held
while paths are sped up by flavour, and an upsized level is listed with its utilization rather than grown.

17.2 Release 1.2 at 800 ps
--------------------------

The final layouts of release 1.2 were timed at SS with the grade's constraints (run 12: the tile's final
database, and the ECO engine's with the tile's release views). The path classes are listed below, with the
worst slack, the failing endpoints and the cells on failing paths. Classes that pass are listed with their
worst slack when the plan names them.

======  =======================================================  ==========  ========  =====  ======
Level   Class (start to end)                                     Worst (ps)  Failing   Cells  Stages
======  =======================================================  ==========  ========  =====  ======
tile    weight times value (feed register to product)            -58.5       166       867    27
tile    dot product (terms, partial sums, key score)             -58.5       47        385    23
tile    softmax (score to running max, shift, row sum)           -51.5       9         81     20
tile    drain buffer (group values, drain word)                  -15.1       22        91     18
tile    accumulators (group values, shift)                       -7.5        19        98     18
tile    ports (feed and drain chains, scan)                      +45.2       0         0      0
engine  normalizer (reciprocal, products, rounding)              -61.8       83        698    28
engine  output ready (m_axis_tready to output entries)           -23.1       89        304    14
engine  sequencer (cursor)                                       -22.9       1         20     20
engine  ingress to sequencer (head type to query feed)           -20.2       11        37     17
engine  ring address (sequencer to SRAM)                         +38.4       0         0      0
engine  ring read (SRAM through the bank multiplexer)            +185.5      0         0      0
engine  K and V feed (west region to tile 0)                     +260.4      0         0      0
======  =======================================================  ==========  ========  =====  ======

The value gap of section 7.2 is a count of cycles between the tile's stages, and no path in it is a
multicycle path. Its stages are timed in the dot-product and softmax classes, and the gap stays ten cycles.

17.3 Timing Plan
----------------

Each class must reach a setup slack of 0 ps or more at SS after routing and in sign-off, with hold met at
SS and FF. The fix of each class is listed below, in the order in which the fixes are tried. An RTL change
is the last step, as a patch of its own with the report that calls for it.

=====================  ===================================================================================
Class                  Fix
=====================  ===================================================================================
tile arithmetic        Synthesis at 800 ps with RVT, LVT and SLVT, so that the adder and multiplier
                       structures are chosen for the period, then the flow's repair at the tree and after
                       routing, which sizes cells and swaps flavours. Next, a placement region for the
                       product and dot-product cones.
tile ports             None. The budgets scale with the period and keep the release margin.
normalizer             As the tile arithmetic. Next, a region for the normalizer beside the drain input.
output ready           Synthesis at 800 ps and the port buffer. Next, the output entries placed towards the
                       north pins, so that m_axis_tready reaches them in 440 ps less the clock latency.
sequencer, ingress     As the tile arithmetic.
ring, K and V feed     None. Each keeps at least 38 ps at 800 ps.
clock tree             Unchanged. The tile and engine trees already meet the latency and skew bounds.
=====================  ===================================================================================

The SLVT share must stay at or below 35% of each level's cells, and the utilization near 58% in the tile
and 52% in the west region.

17.4 Power Grid of the Grade
----------------------------

The grade draws more power than the 1.125 GHz engine (206.1 mW against 188.2 mW at FF in run 14). With the
grid of section 13 the engine's VSS drop at FF reached 1.89% in run 13, over its 1.8% share, so the grade's
engine has its M7 straps at a pitch of 5.4 um in place of 10.8 um. Every other layer of both grids, the
bumps and the M9 supply pins are those of section 13, and the tile's grid is unchanged.

17.5 Workload Power of the Grade
--------------------------------

Power is the sign-off power check at TT over the workload test of the locked bench. The tile's activity is
taken in tile 0, which carries the drains of all eight tiles, and its ports are driven by BUFx4 and loaded
with 10 fF. The activity comes from a simulation without cell delays, so glitch power is not counted. The
engine's figure adds eight times the tile's power, the SRAMs' typical views (3.5 mW each, whatever their
accesses) and the SRAM budget of the limits (36.0 mW) to the power of its own cells. Release 1.3 draws
11.48 mW in each tile and 174.8 mW in the engine; release 1.4 must reach 10.8 mW and 169.0 mW.

The breakdown below was taken from the power runs of release 1.3's layouts (the final databases of run 14)
by scripts/power_groups.py. A cell's own part is its internal and leakage power, its net part the switching
power of the net that it drives, so a removed driver moves most of its net part to another cell. A register
is behind a gate when a clock gate lies on its clock path. The tile's groups are listed first.

========================  ======  ========  ========  ========  =====
Tile group                Cells   Own (mW)  Net (mW)  Total     Share
========================  ======  ========  ========  ========  =====
registers outside gates   1,526   2.983     0.467     3.450     30.0%
other combinational       11,131  1.471     1.749     3.220     28.0%
registers behind a gate   5,284   1.533     0.014     1.547     13.5%
clock tree                374     0.564     0.898     1.462     12.7%
repair buffers            1,386   0.202     1.145     1.347     11.7%
port buffers              764     0.095     0.254     0.349     3.0%
hold buffers              740     0.050     0.056     0.106     0.9%
total                                                 11.480
========================  ======  ========  ========  ========  =====

A combinational cell carries no unit name after flat synthesis, so it is counted in the unit that owns most
of the registers that it reaches. The tile's units are listed below.

==================  ======  ========  ========  ========
Tile unit           Cells   Own (mW)  Net (mW)  Total
==================  ======  ========  ========  ========
accumulators        6,734   2.382     1.696     4.078
dot product         3,778   1.797     0.977     2.774
clock tree          374     0.564     0.898     1.462
weight times value  2,366   0.494     0.380     0.873
drain buffer        3,798   0.753     0.064     0.817
feed register       580     0.582     0.076     0.657
ports               1,123   0.127     0.418     0.545
softmax             658     0.190     0.065     0.255
query register      1,794   0.010     0.009     0.018
==================  ======  ========  ========  ========

The engine's own cells draw 11.84 mW of its 46.96 mW, the rest being the SRAMs' views. Its groups and the
units above 0.2 mW are listed below.

========================  ======  ========  ========  ========
Engine group or unit      Cells   Own (mW)  Net (mW)  Total
========================  ======  ========  ========  ========
registers outside gates   3,481   5.470     0.160     5.630
clock tree                225     1.364     1.963     3.328
repair buffers            7,626   0.590     1.103     1.692
other combinational       10,739  0.490     0.558     1.048
hold and port buffers     1,850   0.092     0.047     0.139
normalizer                6,980   1.646     0.458     2.104
sequencer                 2,427   1.049     0.306     1.355
output                    2,280   1.005     0.065     1.070
key and value rings       3,473   1.178     0.598     1.777
ingress                   2,038   0.683     0.066     0.749
key and value sinks       1,567   0.652     0.050     0.702
drain collector           322     0.193     0.020     0.213
========================  ======  ========  ========  ========

Every register that the clock reaches draws 1.5 to 2.5 uW from its clock pin, whether its data change or
not, so a register outside a gate that rarely loads is the largest loss. In the tile, 298 such registers
change on fewer than 2% of cycles and draw 0.44 mW. In the engine, 1,900 do and draw 2.75 mW, among them the
output entries (520 bits, 0.79 mW), the sinks' buffers (256 bits, 0.39 mW) and the sequencer's query feed
(128 bits, 0.19 mW). The classes, their causes and fixes, and the savings expected are listed below. A
register added for a fix costs as much as about ten buffers, and cells added in the tile are paid for by
cells removed, because it fills 58.88% of an outline whose band ends at 59%.

==================================  ========  ==============================================  ===============
Class (figure in release 1.3)       Cause     Fix                                             Saving expected
==================================  ========  ==============================================  ===============
tile, rarely loaded registers       clock     clock gates on each register's own load         0.3 mW
(298, 0.44 mW)                      pins      condition (query feed, selects, softmax state)
tile, pipeline registers            idle      enables on the valid where a gate pays for      0.1 mW
(1,228, 3.0 mW)                     cycles    itself (valids high on 93% of cycles)
tile, drain buffer (2,068 behind    data      none: the data pins follow the accumulators'    0
gates, 0.59 mW)                     pins      sum, and a gate on each bit does not fit
tile, repair buffers (1.35 mW)      wide      power recovery of slack above the margin;       0.05 mW
                                    selects   most of the figure is the nets' own load
tile and engine, clock tree         leaf      leaves moved behind the new gates, tree         0.2 mW
(1.46 mW and 3.33 mW)               loads     settings that keep latency and skew
engine, rarely loaded registers     clock     clock gates on each register's own load         1.5 mW
(1,900, 2.75 mW)                    pins      condition (output entries, sinks, rings)
==================================  ========  ==============================================  ===============

The engine's figure falls by eight times the tile's saving and by the saving in its own cells. The SRAM
clocks stay ungated, because the typical views give each macro the same power whatever its accesses. No
register stage is removed and no cycle count changes, so the value gap of section 7.2 and the throughput of
section 9 stay as they are.

17.6 Engine Clock Tree of the Grade
-----------------------------------

The clock gates of section 17.5 put the tile's latest flip-flop behind a gate, 238 ps from its clock pin at
SS, and the engine's tree of release 1.3 reached tile 7's pin in about 358 ps, so that the root reached the
latest flip-flop in about 597 ps, over the 580 ps budget of section 12. The engine's tree of the grade is
therefore built from SLVT clock buffers, and the clock gates that synthesis maps in the engine take the SLVT
flavour too. The tile's tree keeps LVT cells, since SLVT cells there cost more clock power than the tile's
goal allows. The chain of clock buffers that clocks the turn registers from tile 7's clock pin stands by the
northmost turn register, next to that pin, so that tile 7's pin does not carry the wire down the east
margin and the tile clock pins stay within the 20 ps spread of section 12. The budgets of section 12 and the
limits of section 17.3 are unchanged.

The release's grid (section 13) would hold the engine's drop at FF within its 1.8% share with the power of
release 1.4, by a small margin, but the grade keeps its M7 straps at the pitch of section 17.4.

18 Engine in Two Rows
=====================

18.1 Derivative
---------------

The level engine_fold is the 1.125 GHz engine for a near-square slot. It has the function of release 1.2
(the ECO engine's RTL), the same ports and the same hardened tile, and every target of this specification
except the outline, which is two rows of four tiles beside a west region of full height. It is synthesized
and laid out afresh at 888.9 ps. The tile is the release tile, placed in the south row in a mirrored
orientation (FN, mirrored about the y axis), and its GDS, abstract and models are read as released. The
grade of section 17 is not applied.

18.2 Outline
------------

The outline is derived below from the routed figures of the strip (section 11.3 and the release layouts),
with the tile as it is. The two rows share one height, so the die is two tiles and the central channel
tall, and the west region takes the strip's routed area over that height.

======================  ==============================================================  ===================
Item                    Basis                                                           Result
======================  ==============================================================  ===================
Tile                    release tile                                                    52.704 x 131.76 um
Central channel         24 rows, a multiple of eight rows (section 18.3)                6.48 um
Row pitch               131.76 + 6.48                                                   138.24 um
Die height              2 x 131.76 + 6.48                                               270.0 um
West region area        the strip's, 222.912 x 131.76 um, 52.05% routed                 29,371 um2
West region width       29,371 / 270.0, on the 0.432 um grid                            108.864 um
South row offset        four sites, half an M5 pitch off the grid (section 18.3)        0.216 um
Tile rows               4 x 52.704 + 3 x 6.048                                          228.96 um
East margin             U-turn of the feed, drain and scan nets (section 18.4)          8.64 um
Engine outline          108.864 + 0.216 + 228.96 + 8.64                                 346.68 x 270.0 um
Engine area             goal at most 94,500 um2                                         93,604 um2
Aspect                  346.68 / 270.0, target 1.3:1 within 0.1                         1.28:1
======================  ==============================================================  ===================

The west region's width also follows from the synthesized top with the growth of section 11.3,
(2,403 x 1.38 + 11,958) / 0.52 / 270.0 = 108.8 um, which rounds to the same grid step. The channels between
tiles, the central channel and the east margin are all below the 10 um limit.

18.3 Placement
--------------

The north row holds u_tile_0 to u_tile_3 from west to east in the released orientation, with their y origin
at 138.24 um. The south row holds u_tile_4 to u_tile_7 from east to west in orientation FN, so that tile 4
stands under tile 3 at the east end and tile 7 under tile 0 next to the west region. Feeds run west to east
in the north row and east to west in the south row, and drains the other way, each through exactly one
register in each tile as before.

Every tile pin must land on its layer's routing track, because the router allows no off-track pin access.
The tile's M4 pins are on track for a y origin on a multiple of eight rows, which holds for both rows. The
tile's M5 pins (clk and scan_en) are on track in orientation N for an x origin on the 0.432 um grid, and in
FN only for an x origin 0.024 um off the 0.048 um M5 pitch, so the south row stands 0.216 um east of that
grid. The floorplan check tests every pin of every tile against its layer's tracks.

The west region holds the eight ring SRAMs in two tiers of two facing pairs at its north end, with the K
ring above the V ring, 91.8 um wide and 168 um tall. Each pair's 12 um pin channel runs the height of both
tiers and opens to the south. The logic zone of about 17 um between the rings and tile 0 holds the drain
collector, normalizer and output, under the north edge. The sink pair (45.9 x 21.6 um) and the ingress sit
in the south band by the south edge, 6.48 um clear of the turn registers. The chains' eight turn registers
stand in the west region 2.5 um west of tile 7's west-facing edge, each level with its chain's pins.

The engine's pins are placed as listed below, with the pin order of the strip.

====================================  =====  =======================================================
Ports                                 Edge   Position
====================================  =====  =======================================================
s_axis_*                              south  under the west region, west of the sink SRAMs
m_axis_*                              north  over the logic zone between the ring SRAMs and tile 0
clk, rst_n, pclk, presetn, APB, scan  west   below the ring SRAMs
====================================  =====  =======================================================

18.4 East Margin
----------------

The 382 feed, drain and scan nets between tiles 3 and 4 turn in the east margin. Each spans one row pitch
(138.24 um) and its stubs, about 155 um and 27 fF, where the tile's weakest output reaches its 320 ps
transition limit at SS at about 42 fF. In a margin of 8.64 um, M3 and M5 give about 420 vertical tracks
less the M5 supply straps, and M7 over tiles 3 and 4 carries the rest. Router detours in the margin can
lengthen a net well beyond the straight run, so the repair after routing releases the U-turn nets, which
the flow otherwise keeps out of every repair as it keeps the other nets between tiles. That repair buffers a
routed U-turn net that exceeds 320 ps at SS or the tile models' largest input slew index, and it also
buffers every other U-turn net against crosstalk into and over the tiles, which no limit asks for (Runs 19
and 20: Engine in Two Rows). Each repeater takes a place in the margin's rows and two of its tracks. Released at placement, the nets
were buffered before the clock tree and spread the tile clock pins by 90 ps (Runs 19 and 20: Engine in Two
Rows, trial B).

18.5 Clock Tree
---------------

The clk pin stands on the west edge below the ring SRAMs. The tree runs up the logic zone to the tile clock
pins, which face the north edge in the north row and the central channel in the south row, with its buffers
in the logic zone and the channels. The farthest tile pin (tile 3) is about 560 um of Manhattan distance
from the root, against about 660 um for tile 7 in the strip (section 12). The budgets of section 12 apply,
restated for the shorter tree as listed below.

===========================================  ======  ============
Figure                                       Limit   Budget at SS
===========================================  ======  ============
engine root to any tile clock pin                    300 ps
tile clock pin to any tile flip-flop         350 ps  240 ps
engine root to any flip-flop                 600 ps  560 ps
skew within a tile                           80 ps   60 ps
spread of the tile clock pins, at SS and FF          20 ps
skew across the engine                       100 ps  80 ps
===========================================  ======  ============

The eight turn registers stand in a column by tile 7's west edge and take tile 7's clock through the chain of
six clock buffers of the strip. The chain stands by the northmost register, next to tile 7's clock pin on the
central channel, and its last buffer, which drives the registers, stands at their centre, so that the wire
down the column does not take a clock pin past the 60 ps transition limit.

18.6 Power Grid
---------------

The grid of section 13 is laid over the new outline, with M8 and M9 straps over the whole die and the macro
grids over the SRAMs and the tiles' M5 supply pins, in both orientations. The M7 straps stand at 5.4 um, half
the release pitch, as in section 17.4: the fold carries the strip's power on fewer bumps, and with the release
pitch its first layout's static drop at FF reached 1.92% on VDD and 1.95% on VSS. The bumps keep a pitch of 40
um in x and 30 um in y for each rail, with VDD and VSS alternating in x, and their feed points are written for
the outline by the project's bump script. The static drop must stay within the engine's 1.8% share at SS, TT
and FF.

19 Spare Cells and Metal-Only Changes
=====================================

19.1 Levels
-----------

The level engine_spare is the ECO engine of release 1.2 with a pool of spare cells in free sites of its final
database. Its function, ports, pins, pin order, outline and the place of every cell of the ECO engine are
those of release 1.2, and it is the base revision from which a chip tapes out. The level engine_metal is
revision 2 of the register file (Holyhead-SWA Interface Specification) made on engine_spare's final database
in wires and vias alone: every cell, fill cell and tap keeps its master and its place, and the spares are
its only logic. The tile carries no spare cells. Its utilization band (58% within one point) leaves about
31 um2 over the routed 58.56% of its 6,944 um2 core, while clusters of the content below at the engine's
reach (section 19.4) would need at least three over the tile, about 50 um2. A fix inside the tile therefore
stays an all-layer change of the tile master.

19.2 Masters
------------

The pool's masters are taken from the cell types of release 1.2's ECO cone and of the top's netlist, each at a
small drive and in the regular threshold flavour, which holds 89% of the top's placed cells and leaks least.
The kit has no multiplexer cell, so AO22 takes that role. The scan flip-flop is the design's own (SDFHx1). A
synchronizer's first stage has no scan twin (section 14), so the pool also holds the plain DFFHQNx1 for it.
Tie cells (TIELOx1) hold the spares' inputs.

19.3 Cluster Content
--------------------

The count of each master comes from a synthesis of release 1.2's ECO onto the pool's masters alone. Its
cones of the nine changed and new registers hold 146 gates. A cluster holds that count of each master, and
at least two of every logic master, so that one change of release 1.2's size finds a spare of its own master
for each gate in one cluster. Its seven new registers give five scan flip-flops and two first stages. The
content below is generated from that synthesis, and the project's content check rebuilds it and compares.

======================  ==========  =======
Master                  Cone gates  Cluster
======================  ==========  =======
INVx1                   29          29
BUFx2                   0           2
NAND2x1                 3           3
NOR2x1                  13          13
AND2x2                  29          29
OR2x2                   44          44
AOI21x1                 1           2
OAI21x1                 1           2
AOI22x1                 1           2
OAI22x1                 2           2
AO21x1                  4           4
OA21x2                  11          11
AO22x1                  4           4
OA22x2                  0           2
XOR2x1                  3           3
XNOR2x1                 1           2
SDFHx1                  5           5
DFFHQNx1                2           2
======================  ==========  =======

A cluster holds 161 spares with 323 inputs to tie. At 16 inputs on each tie cell, it takes 21 tie cells, 182
cells and 16.74 um2 in all.

19.4 Grid and Reach
-------------------

The registers of the top's logic in the west region lie in two zones: the south band under the ring SRAMs
(y up to about 48 um, x from 0 to 192 um) and the logic zone between the ring SRAMs and tile 0 (x from 183
to 222.9 um). Eight clusters stand on a grid over them, listed below. Along the band the pitch is 36 um at
the band's middle height, and up the logic zone it is 38 um. The centres are clear of the tiles, the
channels, the sink SRAMs' halos and the ring SRAMs' pin channels.

=======  ===============  ==============================================
Cluster  Centre (um)      Zone
=======  ===============  ==============================================
1        18, 32           south band, by the APB registers
2        54, 32           south band
3        90, 32           south band
4        126, 32          south band
5        162, 34          south band, over the sink SRAMs, by the sequencer
6        203, 32          logic zone
7        203, 70          logic zone
8        203, 108         logic zone
=======  ===============  ==============================================

The reach is the largest Manhattan distance from a register of the top's logic in the west region to the
centre of a cluster with a free spare of each master. A register lies at most half a pitch (18 um) along the
band and about 19 um across it from the nearest centre, so the reach is about 37 um. The pool check holds it
within 45 um, which leaves room for the spread of a legalized cluster. The eight turn registers in the east
margin are chain elements outside the west region, about 464 um from any cluster, and the margin takes no
spares. The pool check names them with that reason.

19.5 Size, Leakage and Utilization
----------------------------------

The pool holds 8 x 161 = 1,288 spares and 168 tie cells, 1,456 cells and about 134 um2. That is 0.46 point
of the west region (29,371 um2), against about 279 um2 of room between the ECO engine's routed 52.05% and 53%,
so the top stays at 52% within one point. The gates' inputs are held low, so they only leak. The spare
flip-flops' clock pins toggle with their leaf nets, and that clock power is reported beside the pool's
leakage.

19.6 Tie-Off, Clocks and Scan
-----------------------------

Every input of a spare gate and the data input of every spare flip-flop is tied low through a tie cell, 16
inputs to a tie cell at most, and no input is left floating. Gate outputs stay open. The structure check of
the sign-off command sees no undriven input and no constant output in the pool, so it needs no listed
entry.

Each spare flip-flop takes the clock that most of its eight nearest registers have, and the leaf net of one
of the three nearest registers of that clock in turn, so that no leaf takes a whole cluster. The five spare
scan flip-flops of a cluster form one run of chain 9 (pclk) in cluster 1 and of chain 8 (clk) in the others,
cut in after the nearest register of that chain whose output feeds the next scan input, with scan_en on their
scan enable and only their data input tied. Chain 8 grows by 35 and chain 9 by 5. A flip-flop taken by a
later change then needs no clock or chain wiring in metal, and scan stays full. The two spare first stages
of a cluster are clocked the same way and stay off the chains, as a synchronizer's first stage does.

19.7 Placement
--------------

The spares of a cluster start on a square of 9 um about its centre. Fill is taken out, every cell of the ECO
engine is locked, and the legalizer moves only the spares into free sites. The tie cells are then placed at
the centre of their inputs and legalized the same way, the changed nets are routed again, and fill is put
back. No cell of the ECO engine moves or goes. The engine's repair after routing then runs as on the ECO
engine.

19.8 Metal-Only Change
----------------------

A metal-only change is a stage of its own on the base's final database, in these steps:

1. The new RTL is synthesized, and its netlist is compared with the ECO engine's synthesis register by
   register. Each register whose next state differs, and each new register, is carried by the change.
2. The new RTL is synthesized again onto the pool's masters alone, and the fan-in cones of those registers
   are taken from it, up to registers, ports and macros.
3. Each cone cell takes the free spare of its own master nearest to the mean of the pins that it meets, and
   a new register takes a free spare scan flip-flop that is clocked in its domain. A taken spare keeps its
   name. Its inputs leave their tie net, and its pins join the cone's nets.
4. The changed registers' data inputs move to the new cones. The old next-state logic stays in place, and
   each net that has lost every load is taken off its driver, as is a tie net that no spare uses any more.
   Tie cells stay in place.
5. The changed nets are routed again. Fill stays in, no cell is added, removed, resized or moved, and an
   antenna violation stops the stage, because a diode would be a new cell. There is no repair after it.

Revision 2 changes eight registers (prdata bits 0, 1, 4, 7, 12, 22 and 27, and pslverr) and adds apb_error.
Its cones hold 78 gates on 78 new nets. They meet 55 nets of the base at registers and ports, take inputs off
20 tie nets and open 8 nets (seven old next-state nets and one tie net), 161 nets in all. The sign-off bound
on rerouted nets is half as much again, 240, for neighbours' wires that the router moves. If a change finds
no free spare of a master within the pool, the pool is resized in the base and both levels are built again.
A change is never made with an added cell.

20 Ring Buffers in 256x256 SRAMs
================================

20.1 Derivative
---------------

The level engine_wide is the strip engine with each ring buffer in two 256x256 SRAMs (fakeram7_256x256,
33.25 x 84 um, 523 signal pins on the west edge at a pitch of 0.144 um on M4, no write mask) in place of four
256x128 SRAMs. It is a drop-in for the ECO engine: the same outline (692.928 x 131.76 um), ports, pins and pin
order, the release tile as it is in orientation N, and the function of revision 2 of the register file
(Holyhead-SWA Interface Specification), whose registers software reads unchanged. Every target of this
specification applies. Only the ring memories, their controller and the floorplan of the west region change.
The level is synthesized and laid out afresh at 888.9 ps.

20.2 Memories
-------------

The engine has the six SRAM macros listed below.

===================  ================  ==================  ===========================================
Instance             Macro             Holds               Organization
===================  ================  ==================  ===========================================
u_kring_bank_0, 1    fakeram7_256x256  K ring, 256 slots   address s of bank c holds elements 32c to
                                                           32c + 31 of the key in slot s
u_vring_bank_0, 1    fakeram7_256x256  V ring, 256 slots   as the K ring
u_ksink              fakeram7_128x64   K of sinks 0 to 15  as section 6.1
u_vsink              fakeram7_128x64   V of sinks 0 to 15  as section 6.1
===================  ================  ==================  ===========================================

Each ring macro stands behind the wrapper swa_sram_256x256 as u_macro, which holds its chip enable off while
scan_en is high, as swa_sram_256x128 does in the strip. Beats 2c and 2c + 1 of a KEY or VALUE packet make one word of bank c, beat 2c in bits 0 to 127. The macro's
views are those of the 256x128 macro (218 ps from clock to read data, 50 ps setup and hold, 1.345 pJ on every
clock edge whatever the chip enable does, and 128.9 uW of leakage), so the analysis budget grows with the
word width to 8 mW a macro, and the four ring macros keep the ring row's 32 mW. The views give no access
energy, so no power figure can show a saving from fewer reads.

20.3 Writes
-----------

The macro has no write mask, so a word is always written whole, never by a read-modify-write. Each ring has
a one-beat buffer that takes beat 2c of a key. Beat 2c + 1 is not buffered: the ring takes it only in a cycle
in which bank c is not read, and then writes it with the held beat as one word at the key's slot. Until then
the beat waits at the ingress, as a beat waits for a full write buffer in section 6.3. Reads take precedence
as before.

Ring reads come only on even phases of the key read stage (section 20.4), so a bank is never read in two
consecutive cycles, and beat 2c + 1 waits at most one cycle with either read plan of section 20.4. The
ingress is busy with ring beats for 64 of the 96 beats of a block, about 96 of the 1,208 cycles that a block
takes in steady state with the queries counted, so the wait costs no throughput.

The rules of the buffer are these:

* Beat 2c is taken when the buffer is empty. In a legal stream the buffer is always empty then, because
  beat 2c - 1 emptied it or beat 2c is the first ring beat of the key.
* The word is written in the cycle in which beat 2c + 1 is taken, and that empties the buffer.
* A key counts as written in the cycle after its second word is written, so the written-key counts and the
  slot rule of section 6.4 move by whole keys as before.
* A held beat is never a pending write, so it does not hold back START (section 6.5).
* A taken START empties the buffer in the following cycle, as a core reset does. A new sequence's first ring
  beat follows its 32 query beats and its sinks, so it always finds the buffer empty.

Without the last two rules, a sequence dropped after beat 0 or beat 2 of a ring packet (START is always
expected, Holyhead-SWA Interface Specification, section 2.5) would leave a lone beat that waits for a
partner that never comes. Counted as busy, it would hold START for ever, with s_axis_tready low until rst_n.
Kept but not counted, it would block or pair with the next sequence's beat 0.

20.4 Reads
----------

Bank 0 holds key chunks 0 to 3 and bank 1 chunks 4 to 7. Two read plans keep the feed schedule:

* one read of each bank per key period into a 256-bit read register, which halves the ring reads and adds
  128 flip-flops to each ring,
* two reads of each bank per key period into today's 128-bit read register, at the phases and with the read
  count of today.

The views charge the same energy on every clock edge, so the choice rests on area and on the read cycle's
path. The derivative takes the second plan. It adds no flip-flop, and its read path is today's: the macro's
output through a four-way multiplexer (bank and half word) into the 128-bit read register, within the read
cycle. The first plan shortens the multiplexer to two ways but doubles the register and its clock load. With
the second plan the sequencer keeps its two-bit bank index, whose upper bit selects the macro and whose
lower bit the half word. The feed register sees every chunk in the cycle in which it sees it in the strip, so
the tiles' schedule, the value gap and the throughput do not change (1,208 cycles for a block in the bench).

20.5 Area
---------

The area figures below start from the strip's routed west region (section 18.2).

======================================  ====================================================  ============
Item                                    Basis                                                 Result
======================================  ====================================================  ============
SRAM area, strip                        8 x 16.72 x 84 + 2 x 16.72 x 21.6 um                  11,958.1 um2
SRAM area, derivative                   4 x 33.25 x 84 + 2 x 16.72 x 21.6 um                  11,894.3 um2
West region                             222.912 x 131.76 um, 52.05% routed in the strip       29,371 um2
Macros                                  63.8 um2 less over 29,371 um2                         -0.22 points
256-bit read register in each ring      2 x 128 x 0.3645 um2 x 1.38 over 29,371 um2           +0.44 points
West region, two 128-bit reads          52.05 - 0.22                                          about 51.8%
West region, one 256-bit read           52.05 - 0.22 + 0.44                                   about 52.3%
======================================  ====================================================  ============

Both plans lie within the band of 52% within one point, and the outline is kept.

20.6 Floorplan
--------------

The four ring macros stand upright along the north side of the west region as two facing pairs, the K banks
at the west and the V banks east of them. The west macro of a pair is mirrored about the y axis (FN), so that
its pin edge faces its partner's across the pair's channel. A channel now meets 2 x 523 pins in place of
2 x 267, and about 790 nets leave it (2 x 256 read data, 256 write data shared by both banks, 16 address, 4
enables and 2 clock nets) against 406 in the strip.

The channel's width is derived below from the vertical tracks that these nets need at its south end, with
the supply straps' tracks taken off, and from the strip's routed ECO engine (release 1.6 build), whose
busiest channel (K banks 2 and 3) carried 409 nets across its south end in 12.0 um.

=====================================  =============================================================  =============
Item                                   Basis                                                          Result
=====================================  =============================================================  =============
M3 tracks                              pitch 0.036 um, no straps                                      27.8 per um
M5 tracks                              pitch 0.048 um, less a pair of 0.12 um straps every 4.32 um    18.9 per um
M7 tracks                              pitch 0.064 um, less a pair of 0.544 um straps every 10.8 um   13.8 per um
Vertical tracks                        M3, M5 and M7                                                  60.5 per um
Strip, busiest channel                 409 nets (193 on M3, 140 on M5, 76 on M7) over 12.0 um         56% of tracks
Derivative                             790 nets at the strip's 34.1 nets per um                       23.2 um
Channel                                on the pair's step                                             24.0 um
Pair                                   2 x 33.25 + 24.0 + 0.432 um gap, on the 0.054 um grid          90.936 um
Ring row                               two pairs                                                      181.872 um
=====================================  =============================================================  =============

The row is 1.728 um narrower than the strip's 183.6 um, and the logic zone between the row and tile 0 is
41.04 um wide. The read registers and the write buffer stand at the south end of their pair's channel, by
the data they meet.

The strip's floorplan spreads the north and south pins over spans taken from its ring row and places the
sink pair from the ring macro's width, so a narrower row would move all 67 north and 133 south pins. Within
a span the pins take the M5 tracks that no supply strap blocks, and the macro grid's straps over the ring
macros lie elsewhere in the narrower row, so the strip's spans alone still moved 128 south pins (Run 25:
Ring Buffers in 256x256 SRAMs). The derivative therefore takes every signal pin's layer, edge and offset from
the strip's floorplan, and keeps the sink pair's place (x from 137.7 um, with its own 12 um channel). The
floorplan check holds the ring pairs and the sink pair each to its own channel width. Everything else stays as the strip has it: the ingress in
the south band, the logic zone by tile 0, the clock root on the west edge, the tiles, channels, east margin
and turn registers.

20.7 Clock Tree, Power Grid and Scan
------------------------------------

The ring macros' four clock pins, in place of eight, are hung on the register tree after the tree is built,
as in section 12, and the budgets of section 12 stand: 340 ps from the root to any tile clock pin, tile pins
within 20 ps of each other, and 580 ps from the root to any flip-flop at SS under the 600 ps limit. The tree
takes the two settings of the 1.25 GHz grade (section 17.6): leaf clusters of at most 30 um, which keep the
branch to the tiles free of padding buffers, and clock buffers and clock gates of the SLVT flavour. Without
them the first layout reached tile 7's pin in 357.2 ps and its latest flip-flop in 591.8 ps at SS.

The power grid is the strip's (section 13), with the macro grids over the wide macros' M4 supply stripes and
the strip's bumps. The analysis takes 8 mW for each 256x256 SRAM and 2 mW for each 128x64 SRAM, the strip's
36 mW in all, and the static drop must stay within the 1.8% share at SS, TT and FF.

The top's core flip-flops stay on chain 8, whose length and shift time against the other chains are given
in the run record of the derivative.

21 Area-Recovered Tile and Engine
=================================

21.1 Levels
-----------

The level tile_compact is swa_tile rebuilt for area at the same function, ports, pin order, clock, targets
and power, in an outline of 50.112 x 131.76 um (116 steps of 0.432 um, six columns narrower than the released
52.704 um). Every west-edge pin keeps its released offset, and its partner on the east edge keeps the same
height, so tiles still abut pin to pin across the channels. clk and scan_en stay in the 2 um at the middle
of the north edge and move with it, by 1.296 um to x = 24.540 and 25.548 um.

The level engine_compact is engine_wide's top (revision 2's function with the ring buffers in 256x256 SRAMs,
section 20) with eight tile_compact in orientation N, west to east as in the strip. Its west region, channels
(6.048 um) and east margin (6.048 um) are engine_wide's, so the outline is 672.192 x 131.76 um and only its
east end moves, by 20.736 um. Every signal pin keeps engine_wide's layer, edge and offset. The released levels
stay as they are.

21.2 Area of the Released Tile
------------------------------

The table below divides the released tile's routed cells (release 1.1 layout, rebuilt unchanged in every
release since) by unit and by cause. A register, clock gate or tap belongs to its unit by name. Every other
cell is shared among the units of the registers that it feeds, in proportion to their number, and a cell that
feeds only output ports belongs to the ports. The columns are registers (Regs), clock gates (Gates),
synthesized logic (Comb), setup and slew repair (Repair), gates remapped by repair (Remap), hold buffers
(Hold), port buffers (Port) and clock tree buffers (Tree), in um2. Points are percent of the core of
52.704 x 131.76 um (6,944.28 um2). Synthesis of the frozen RTL gives 17,883 cells, and the routed database
holds 17,532 of them.

==================  ======  =====  ======  ======  =====  =====  =====  =====  ======  ======
Unit                Regs    Gates  Comb    Repair  Remap  Hold   Port   Tree   Total   Points
==================  ======  =====  ======  ======  =====  =====  =====  =====  ======  ======
accumulators        894.1   2.4    347.9   36.6    22.5   21.6   0.1    29.7   1355.0  19.51
dot product         220.9   0.0    324.1   9.3     0.8    0.1    0.0    5.3    560.6   8.07
weight times value  70.1    0.0    214.0   4.4     1.0    0.4    0.0    1.9    291.7   4.20
softmax             34.3    0.0    61.2    1.1     1.8    0.1    0.0    0.8    99.4    1.43
query register      373.2   1.3    27.4    8.1     0.0    3.8    0.0    9.8    423.6   6.10
feed register       109.8   0.0    1.6     2.1     0.0    24.8   24.4   2.6    165.2   2.38
drain buffer        780.0   2.4    211.7   29.7    21.5   4.9    5.5    18.2   1073.9  15.46
ports               0.0     0.0    10.2    13.6    0.0    2.1    28.1   0.0    54.0    0.78
taps and row ends                                                                42.7    0.62
total               2482.5  6.0    1198.2  104.9   47.7   57.8   58.1   68.2   4066.2  58.56
==================  ======  =====  ======  ======  =====  =====  =====  =====  ======  ======

Registers take 61% of the routed area, all of them SDFHx1 (0.3645 um2), and the synthesized logic 29%.
Three cells make up 39% of the logic: OA332x1 and AO32x1 in the multiplexers that read the accumulators,
the drain words and the query chunks (1,459 and 1,684 cells, 430 um2), and the full adders of the sums.
The platform bars every cell of its small-drive range (``*xp*`` and ``*x1p*``), which holds the smaller
inverting forms of these gates.

21.3 Candidates
---------------

Each candidate below was judged before it was built, with its estimated saving in the routed tile and what it
costs. An estimate marked "trial" comes from a layout through the clock tree in a scratch folder (Run 27:
Area-Recovered Tile and Engine). The others are counted from the released routed netlist.

=====================================  ==============  ==================================================
Candidate                              Saving (um2)    Cost and decision
=====================================  ==============  ==================================================
C1 small-drive cells in synthesis      107 (trial)     Synthesis falls from 3,222.1 to 3,051.0 um2. The
                                                       latest path by synthesis's estimate is 30 ps
                                                       later, and placement adds 45 um2 more repair.
                                                       The saving is the released tile's 4,041.7 um2
                                                       at the clock tree less the trial's 3,934.6 um2.
                                                       Smaller input loads lower the power. Taken.
C2 one weight and shift copy           46              The eight lane copies of the 12-bit weight and
                                                       6-bit shift (144 registers) hold the same value
                                                       from the same gated clock. One copy of 18
                                                       registers serves every lane through 18 nets of
                                                       fan-out 8. Fewer gated clock pins. Taken.
C3 narrow align stage                  67              The align stage of the dot product holds eight
                                                       37-bit terms (296 registers). Holding the 8-bit
                                                       product, 5-bit exponent and sign instead (112
                                                       registers) moves the shift into the part-sum
                                                       cycle, which has some 400 ps to spare at SS. The
                                                       latency stays four cycles. Fewer ungated clock
                                                       pins. Taken.
C4 port buffers                        up to 30        Of 382 input buffers, 261 drive only a hold buffer
                                                       and 35 only a register. Of 382 output buffers,
                                                       252 are the only load of their driver. Without
                                                       them a neighbour sees whatever stands behind the
                                                       pin, and each input loses about 10 ps of hold
                                                       delay that hold buffers give back. Held in reserve.
C5 repair beyond the slack             under 20        Most repair is slew and load repair of the nets
                                                       that select 256 multiplexer inputs. Setup repair
                                                       keeps a 5 ps margin, which the +35.7 ps slack of
                                                       the released tile does not need, but little of
                                                       the repair is setup repair. Not taken.
C6 hold buffers                        under 20        413 sit on scan links between clock-gate branches,
                                                       248 on neighbour and port inputs, where the hold
                                                       window shared with the neighbour needs them, and
                                                       63 elsewhere. The hold buffers of 13 scan inputs
                                                       are counted with the scan links, which is why C4
                                                       finds 261 input buffers that drive only a hold
                                                       buffer. The chains already keep to one branch
                                                       where they can. Not taken.
C7 load multiplexers to clock gates    about 10        111 registers load under an enable (the score and
                                                       its flags in the dot product, 65 in the softmax).
                                                       Two clock gates (0.52 um2) replace about 11 um2 of
                                                       multiplexers and add two branches whose scan links
                                                       take hold buffers. Not taken.
=====================================  ==============  ==================================================

No unit, lane, register stage that a target needs, or clock gate is removed. C2 and C3 are the registers
that the function does not need at this clock: C2 holds one value eight times, and C3 registers a term that
the next cycle can form from fewer bits. The accumulators' shifted sums, the query and drain buffers and the
feed register are the function's own storage and stay.

21.4 Outline
------------

The core of 50.112 x 131.76 um holds 6,602.8 um2. The band of 58% within one point allows at most 3,895.6 um2
of routed cells at 59%, 170.6 um2 (4.2%) under the released 4,066.2 um2. The next column (50.544 um) gives
6,659.7 um2 for the tile and 89,023 um2 for the engine, over both area goals, so the goal admits this width
alone.

The table below gives the routed cell area that the taken candidates reach, from the trials of Run 27.

==============================  ==========  ===========
Layout                          Cells       Utilization
==============================  ==========  ===========
released tile, routed           4,066.2     58.56%
C1 at 50.112 um, clock tree     3,934.6     59.59%
C1 to C3, clock tree            3,821.3     57.87%
C1 to C3, routed                3,846.3     58.25%
==============================  ==========  ===========

C1 to C3 save 219.9 um2 in the routed tile, 49 um2 more than the goal needs. C4 stays in reserve for a
layout that misses the band.

21.5 Power
----------

The goal holds the tile's workload power at TT at the released 10.2945 mW. C1 lowers the switched
capacitance of the logic. C2 and C3 take 310 clock pins off the tree, 184 of them on the ungated clock, and
C3 moves the shift's toggling from 37-bit terms to 14-bit fields ahead of the register. No candidate raises
the power by estimate, and the trial's own power run decides.

The engine's power counts each tile at its own run's power, so a tile that saves power would hide a rise in
the top. The top's own power (the engine's power less the power of its macros, tiles and SRAMs) of
engine_wide and engine_compact is reported beside each other. The top's netlist is engine_wide's, so a rise
is a fault to be found and fixed.

21.6 Engine Outline, Power Grid and Bumps
-----------------------------------------

The engine is placed as engine_wide, from the tile's width: 222.912 um of west region, eight tiles of
50.112 um, seven channels and the east margin of 6.048 um each, 672.192 um in all (5.10:1). The clock root
and every signal pin stay in the west region or on the west edge. The tiles' origins stay on the 0.432 um
grid, so their M5 straps meet the engine's grid as before.

At 672.192 um the last M9 strap of each rail and the VDD bump column at 686.6 um fall off the die. The bump
sources of the power analysis are generated again for the new width at the same pitch (40 um along the
strip, 30 um across), and the hand-off names the bump map. The static drop must stay within the 1.8% share at
SS, TT and FF.

21.7 As Built
-------------

C1 to C3 were built, and C4 to C7 were not needed. The routed tile holds 3,846.4 um2 of cells with taps
(58.25% of the core), 219.8 um2 under the released tile, and the engine's west region 51.91%. Both levels
meet every target of the specification and the locked goals, by their recorded sign-off runs and the
project's own checks (Run 27: Area-Recovered Tile and Engine).

==============================  ================  ================
Figure                          tile_compact      engine_compact
==============================  ================  ================
die area                        6,602.8 um2       88,568 um2
setup slack at SS               +42.9 ps          +37.3 ps
hold slack at FF                +8.3 ps           +9.9 ps
power at TT (goal)              8.819 mW          136.53 mW
                                (10.2945 mW)      (148.267 mW)
SLVT share                      4.8%              6.1%
tile pin to latest flip-flop    234.1 ps at SS    565.1 ps root to
                                                  latest, at SS
==============================  ================  ================

The workload power of the tile fell by 1.475 mW (14%), where section 21.5 had given only its direction. The top's
own power rose by 0.066 mW over engine_wide's, from repair after global routing and not from the netlist
(Run 27, section 9).
