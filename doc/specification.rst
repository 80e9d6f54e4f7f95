===========================
Serchio-ABW specification
===========================

1 Design
========

Serchio-ABW is the attention-backward score engine of one attention core. It is
placed between the core's shared operand buffer and its tensor engine. For each
pair of an 8-row query block and a 16-key block it recomputes S = q.k and
dP = dO.v over head dimension 64 and sends the two gradient operands

::

    P  = exp2(S - LSE)
    dS = P (dP - D)

in BF16 to the tensor engine. Queries arrive pre-scaled and LSE is given in
base 2, so the engine applies no scale factor. A packed batch holds up to 256
sequences end to end. The scheduler requests only the block pairs that share a
sequence and are not wholly above the causal diagonal, and the tiles mask the
remaining elements of those pairs to +0.

The engine is built in ASAP7 at 941 ps (1.0625 GHz) at the SS corner (0.63 V,
100 C), with hold also closed at FF. It is hardened in two levels: 16 instances
of the macro-free tile ``abw_tile`` and the top level ``serchio_abw``, which
contains one 256 x 32 SRAM. The tiles form an array of four tile rows by
``TILE_COLS`` tile columns. Sections 1 to 8 describe the planned array with
``TILE_COLS`` = 4, and section 9.1 gives the rule that can select 3. The ports
and registers are specified in the interface document.

1.1 Units
---------

The units, their level and their estimated size are listed in the following
table.

=========================  ==========  =============================================================  ===========
Unit                       Level       Function                                                       Cells (est.)
=========================  ==========  =============================================================  ===========
Scheduler                  top         walks the block pairs, issues descriptors on ``fd_``           2,500
Offset table               top         ``fakeram7_256x32`` behind ``abw_offset_table``                SRAM
Operand broadcast          top         ``op_`` input, beat staging, round launch, header bus          5,000
Drain                      top         result FIFOs, 128-bit beats on ``dr_``                         2,000
Configuration ring         top, ring   ring node, crossing, core-side registers                       2,000
Passing bus                top         neighbor's gradient-reduction bus, two stages, 546 flops        1,200
Reset and test             top         reset pipelines of both clocks, scan ports                     300
Lanes (4)                  tile        BF16 product, FP32 accumulate loop                             9,000
Accumulator file           tile        16 x 32 bits, 5 read and 4 write ports                         5,500
Mask and slot allocation   tile        sequence and causal mask, slot table                           1,500
Post unit                  tile        S - LSE, exp2, dP - D, product, BF16 rounding                  7,000
Result buffer and chain    tile        4 result words, registered valid/ready chain                   1,500
Tile control               tile        round and header decoding, clock-gate enables                  1,500
=========================  ==========  =============================================================  ===========

The tile units add up to 26,000 cells. The top units add up to 13,000 cells,
and the estimate of 14,000 for the top leaves 1,000 for clock buffers and hold
fixing. SRAMs, clock gates and synchronizers are instantiated behind the
wrappers ``abw_offset_table``, ``abw_clock_gate`` and ``abw_sync``.

1.2 Throughput
--------------

A pair is processed in 64 rounds, one for each head-dimension index d. In a
round each tile performs 16 multiply-accumulates on its 4 lanes in 4 cycles.
After the last round of a pair a 16-cycle gap lets each tile read its 16
accumulators into the post unit, so the sustained rate is 64 x 4 + 16 = 272
cycles a pair. A skipped pair costs no cycle because it is never requested.
The figures of one pair are given in the following table.

============================  =============================================
Item                          Value
============================  =============================================
Multiply-accumulates          2 x 8 x 16 x 64 = 16,384
Rounds                        64, of 4 cycles each
Post gap                      16 cycles
Input beats (256 bits)        2 header + 64 x 3 operand = 194, 71% of 272 cycles
Output beats (128 bits)       16 P + 16 dS = 32, 12% of 272 cycles
Cycles a pair                 272
============================  =============================================

2 Data formats
==============

2.1 Fetch descriptor
--------------------

The scheduler sends one 64-bit descriptor on ``fd_data`` for each pair that it
issues, in walk order (section 3.2). Its fields are given in the following
table.

=======  ===============================================================
Bits     Field
=======  ===============================================================
15:0     q block index i (query tokens 8i to 8i + 7)
31:16    k block index j (key tokens 16j to 16j + 15)
32       first pair of this q block
33       last pair of this q block
34       last pair of the batch
47:35    zero
63:48    pair number within the batch, counted from 0, modulo 65,536
=======  ===============================================================

2.2 Operand beats
-----------------

For each descriptor the operand buffer returns 194 beats on
``op_data``, in descriptor order. Query row r (r = 0 to 7) is token 8i + r of
q block i, and key n (n = 0 to 15) is token 16j + n of k block j. The beats of
one pair are laid out as follows, for d = 0 to 63.

============  ==========================================================================
Beat          Content of ``op_data``
============  ==========================================================================
0             [32r+31:32r] = LSE of row r, FP32
1             [32r+31:32r] = D of row r, FP32
2 + 3d        [16r+15:16r] = q[r][d] and [128+16r+15:128+16r] = dO[r][d], BF16
3 + 3d        [16n+15:16n] = k[n][d], BF16
4 + 3d        [16n+15:16n] = v[n][d], BF16
============  ==========================================================================

2.3 Drain beats
---------------

The drain sends 32 beats of 128 bits for each pair, with pairs in descriptor
order. Beat b (b = 0 to 31) carries tile row tr = b div 8, result word
w = (b mod 8) div 2 and half h = b mod 2. Bits [16m+15:16m] (m = 0 to 7) hold
the value for key 8h + m, so half 0 comes from tile columns 0 and 1 and half 1
from columns 2 and 3. The eight beats of one tile row are ordered as follows.

=========  =====  ====================================
b mod 8    Word   Content
=========  =====  ====================================
0          0      P of row 2tr, keys 0 to 7
1          0      P of row 2tr, keys 8 to 15
2          1      P of row 2tr + 1, keys 0 to 7
3          1      P of row 2tr + 1, keys 8 to 15
4          2      dS of row 2tr, keys 0 to 7
5          2      dS of row 2tr, keys 8 to 15
6          3      dS of row 2tr + 1, keys 0 to 7
7          3      dS of row 2tr + 1, keys 8 to 15
=========  =====  ====================================

3 Scheduler
===========

3.1 Offset table
----------------

Entry s (s = 0 to 255) of the offset table holds end(s), the cumulative end
offset of sequence s. Sequence s therefore holds tokens start(s) to end(s) - 1,
with start(0) = 0 and start(s) = end(s - 1). Only bits 16:0 of an entry are
used. Software must keep bits 16:0 of entries 0 to N - 1 non-decreasing and at
most 65,536. Bits 31:17 and the entries from N on are not used. Zero-length
sequences are allowed. The engine does not check these rules.

The sequence count N is held in SEQ_COUNT (0 to 256). The total length of the
batch is total = end(N - 1), or 0 when N = 0. A batch with N = 0 or total = 0
has no pair and completes at once.

3.2 Walk
--------

The sequence of token t is seq(t), the smallest s in 0 to N - 1 with
end(s) > t. A token is valid when t < total. The scheduler walks the batch as
follows.

::

    for i = 0 to ceil(total / 8) - 1
        s0 = seq(8i)
        for j = floor(start(s0) / 16) to floor(8i / 16)
            issue pair (i, j)

Each pair in this range has at least one unmasked element (section 3.3). The
other pairs have none, so they are skipped and not issued. Pair numbers
count the issued pairs of a batch from 0.

3.3 Token entries
-----------------

For each issued pair the scheduler computes a 32-bit entry for each of its 8
query tokens and 16 key tokens, laid out as in the following table.

=======  ==============================================================
Bits     Field
=======  ==============================================================
15:0     token index t, its position in the packed batch
23:16    sequence ID, seq(t), or 0 for an invalid token
24       valid, 1 when t < total
31:25    zero
=======  ==============================================================

Element (query row r, key n) is unmasked when both tokens are valid, their
sequence IDs are equal and the key index is at most the query index. The valid
bit keeps the padding tokens at the end of the last blocks out of the result,
because their sequence ID alone could match a real one.

3.4 Example
-----------

A batch of four sequences of lengths 3, 30, 1 and 100 has the end offsets 3,
33, 34 and 134, so total = 134 and the q blocks are 0 to 16. The first six q
blocks are walked as shown below. The whole batch issues 57 pairs.

=========  ===========  ==============  ======================
q block i  seq(8i)      k blocks j      Pair numbers
=========  ===========  ==============  ======================
0          0            0               0
1          1            0               1
2          1            0, 1            2, 3
3          1            0, 1            4, 5
4          1            0 to 2          6 to 8
5          3            2               9
=========  ===========  ==============  ======================

3.5 Pair-information queue
--------------------------

Between the scheduler and the broadcast a queue of 4 entries holds each issued
pair's q block, k block, and the sequence IDs and valid bits of its 8 query and
16 key tokens. The scheduler issues a descriptor only while the queue has room
and pushes the entry when the descriptor transfers. The broadcast pops the
entry when it starts the pair's header.

4 Arithmetic
============

4.1 Formats
-----------

Inputs are BF16 (q, k, v, dO) and FP32 (LSE, D), and accumulation is in FP32.
In both formats an exponent field of 0 is read as a zero with its sign, so
subnormal inputs are flushed. A field of 255 is an infinity when the fraction
is 0 and a NaN otherwise.

A NaN result is always the canonical NaN, 0x7FC00000 in FP32 and 0x7FC0 in BF16.
Results whose rounded biased exponent is 0 or less are flushed to zero, so
subnormals never appear on either side of an operation.

4.2 Operations
--------------

Three operations are used. ``mul_exact`` multiplies two BF16 values into FP32
in the lanes. Its product of two 8-bit significands has at most 16 bits and
needs no rounding. ``fp32_add`` adds two FP32 values in the lanes and in the
post unit, and ``fp32_sub(x, y)`` is ``fp32_add`` of x and y with its sign bit
inverted. ``mul_bf16`` multiplies a BF16 P by an FP32 difference into BF16.
Their special cases are given in the following table, in which "sign xor" is
the exclusive OR of the operand signs.

=====================================  ===========================  ================================
Operands                               ``mul_exact``, ``mul_bf16``  ``fp32_add``
=====================================  ===========================  ================================
either is NaN                          NaN                          NaN
infinity and zero                      NaN                          the infinity
infinity and nonzero finite            infinity, sign xor           the infinity
two infinities                         infinity, sign xor           the infinity if the signs agree,
                                                                    else NaN
zero and nonzero finite                zero, sign xor               the nonzero operand, unchanged
two zeros                              zero, sign xor               -0 if both are -0, else +0
finite, exact result zero              (cannot occur)               +0
rounded biased exponent 255 or more    infinity, sign xor           infinity, sign of the sum
rounded biased exponent 0 or less      zero, sign xor               zero, sign of the sum
=====================================  ===========================  ================================

In all other cases ``fp32_add`` rounds the exact sum to 24 significant bits,
to nearest with ties to even, with an unbounded exponent, and then applies the
last two rows. ``mul_bf16`` rounds the exact product (8-bit by 24-bit
significands) once to 8 significant bits in the same way.

4.3 Accumulation
----------------

Each accumulator starts at +0 and adds the products in fixed head-dimension
order, rounding on every add:

::

    acc = +0
    for d = 0 to 63
        acc = fp32_add(acc, mul_exact(a[d], b[d]))

S[r][n] uses a = q[r] and b = k[n], and dP[r][n] uses a = dO[r] and b = v[n].

4.4 exp2
--------

P is computed from an FP32 x by ``exp2_bf16``. A NaN gives 0x7FC0, x >= 128
(+infinity included) gives +infinity (0x7F80), and x < -126 (-infinity
included) gives +0. Otherwise the result is formed from a 16-entry table and a
second-order polynomial in integer arithmetic:

::

    xi    = floor(x * 2^16)                      exact
    n     = floor(xi / 65536)                    arithmetic
    f     = xi - 65536 n                         0 to 65535
    i     = f >> 12                              0 to 15
    r     = f & 4095
    term1 = (r * 45426) >> 16
    term2 = (((r * r) >> 16) * 15743) >> 16
    e     = term1 + term2
    m     = T[i] * (65536 + e)                   2^31 <= m < 2^32

The constants are 45426 = round(ln 2 x 2^16) and 15743 = round((ln 2)^2 / 2 x
2^16). The table holds T[i] = round(2^(i/16) x 32768), as listed below.

=====  ======  =====  ======  =====  ======  =====  ======
i      T[i]    i      T[i]    i      T[i]    i      T[i]
=====  ======  =====  ======  =====  ======  =====  ======
0      32768   4      38968   8      46341   12     55109
1      34219   5      40693   9      48393   13     57549
2      35734   6      42495   10     50535   14     60097
3      37316   7      44376   11     52773   15     62757
=====  ======  =====  ======  =====  ======  =====  ======

The largest m is 4,294,775,295 (i = 15, r = 4095), below 2^32. The result has
sign 0 and biased exponent E = n + 127, with fraction m[30:24], round bit
m[23] and sticky bit OR(m[22:0]), rounded to nearest even. A carry out of the
fraction adds 1 to E, and E >= 255 gives +infinity. The following check
values follow from these rules.

==============  ==============  ===========
x               x (FP32)        P (BF16)
==============  ==============  ===========
0               0x00000000      0x3F80
1.0             0x3F800000      0x4000
-1.0            0xBF800000      0x3F00
0.5             0x3F000000      0x3FB5
-0.5            0xBF000000      0x3F35
0.1             0x3DCCCCCD      0x3F89
-3.3            0xC0533333      0x3DD0
127.9           0x42FFCCCD      0x7F6F
128.0           0x43000000      0x7F80
-126.0          0xC2FC0000      0x0080
-126.5          0xC2FD0000      0x0000
==============  ==============  ===========

4.5 Rounding points
-------------------

P and dS of an unmasked element are computed as follows. Masked elements give
P = dS = +0 (0x0000) whatever their accumulators hold.

=====================  =========================  ==========================================
Value                  Operation                  Rounding
=====================  =========================  ==========================================
q.k, dO.v products     ``mul_exact``              none
S, dP                  ``fp32_add``, 64 times     RNE to FP32 on every add
x = S - LSE            ``fp32_sub``               RNE to FP32
P                      ``exp2_bf16(x)``           floor of x to 2^-16, the two truncating
                                                  shifts of the polynomial, RNE to BF16
t = dP - D             ``fp32_sub``               RNE to FP32
dS                     ``mul_bf16(P, t)``         RNE to BF16, once, from the exact product
=====================  =========================  ==========================================

Note that dS uses the rounded BF16 value of P.

5 Tile
======

5.1 Elements and accumulators
-----------------------------

Tile T(tr, c) holds query rows 2tr and 2tr + 1 and keys 4c to 4c + 3. Its local
row rr (0 or 1) and local key m (0 to 3) give element e = 4rr + m (0 to 7).
Each element has an S and a dP accumulator, numbered a = 8 kind + e with kind 0
for S and kind 1 for dP. The mask bit mask[e] is 1 when element e is
unmasked by the rule of section 3.3, applied to the tile's tokens.

5.2 Slot allocation
-------------------

With u = popcount(mask), the slot table assigns the S accumulators of the
unmasked elements in ascending e to slots 0 to u - 1, their dP accumulators in
the same order to slots u to 2u - 1, and leaves slots 2u to 15 idle. In each
round slot s is issued to lane s mod 4 in cycle s div 4 of the round, and an
idle slot leaves its lane idle with its stage valid bit at 0. The table is
fixed for the whole pair. For a tile whose elements 0 to 5 are unmasked
(u = 6) the table is as follows.

===========  ===============  ===============  ===============  ===============
Cycle        Lane 0           Lane 1           Lane 2           Lane 3
===========  ===============  ===============  ===============  ===============
0            slot 0, a = 0    slot 1, a = 1    slot 2, a = 2    slot 3, a = 3
1            slot 4, a = 4    slot 5, a = 5    slot 6, a = 8    slot 7, a = 9
2            slot 8, a = 10   slot 9, a = 11   slot 10, a = 12  slot 11, a = 13
3            idle             idle             idle             idle
===========  ===============  ===============  ===============  ===============

Because the assignment depends on the data, the read and write port of each
lane reach all 16 entries. A lane selects its operands in stage P1 as
A = (kind ? dO : q)[rr] and B = (kind ? v : k)[m].

5.3 Accumulator file
--------------------

The file holds 16 entries of 32 bits with read ports 0 to 3 (lanes), read
port 4 (post unit) and write ports 0 to 3 (lanes). Each port reaches all 16
entries, reads are combinational from the entries, and a write lands at the
rising edge that ends its cycle. A library register file is not used because
ASAP7 has none with nine ports, and the port count is what decides whether
such a mapping is possible (An Evaluative Study of RT Component Libraries,
section 5.3.2).

The file is built from library flops and multiplexers only. Each entry is 32
scan flops behind one integrated clock gate, and the write and read
multiplexers are AND-OR trees of library gates. Every port is single-cycle,
and neither level's SDC holds a timing exception that touches the file. The
checks that show each property are listed in the following table.

=====================================  ====================  ============================================
Property                               Check                 What it reads
=====================================  ====================  ============================================
library flops and multiplexers only    ``make acc-ports``,   cell types of ``u_acc_file`` in the tile's
                                       file structure        sign-off netlist (512 flops, 16 clock gates)
                                                             and of every other cell, which must be a
                                                             library gate, flop or clock gate, no latch
every port single-cycle                ``make acc-ports``,   worst setup and hold path of each port in
                                       port slack            the tile's sign-off netlist and parasitics,
                                                             timed to the next rising edge of ``clk``
no exception touches the file          ``make acc-ports``,   every exception of the constraints that
                                       exceptions            sign-off applied to both levels, in
                                                             ``func`` and ``shift`` at each corner
=====================================  ====================  ============================================

A false path from the top's chain inputs ends on the first flop of its chain,
which the check finds outside the file in the tile's chain order. The
constraints of the flow itself (neither sign-off mode) hold a multicycle path
from ``scan_en``, which reaches the test enables of the file's clock gates.
Both sign-off modes hold ``scan_en`` constant instead.

A read port's paths run from the entries through its multiplexer into the
data pins of the lane's L2 registers or of the post unit's input register. A
write port's paths run from the lane's registers into the data pins of the
entries and the enables of their clock gates. Scan hops between the file and
the lanes are not port paths and are left out. The worst path of each port
at SS (setup) and at FF and TT (hold) is given in the following table, which
``make acc-ports`` writes from the tile's sign-off run.

.. include:: acc_port_slack.rst

5.4 Lane pipeline and level budget
----------------------------------

Each lane forms the product in two stages (P1, P2) and accumulates in a loop of
four stages (L1 to L4). A slot issued in cycle C is in P1 in C, P2 in C + 1 and
L1 in C + 2, and its write lands at the end of L4 in C + 5. The same slot reads
the entry again in the L1 of the next round, four cycles after this round's L1,
so the loop closes in four cycles without bypass. Each slot carries a valid bit
down the stages, and each stage register is enabled by the valid bit of its
stage. A lane is not gated as a whole because its later stages still
carry earlier slots.

The time for logic and wire in one stage at SS follows from the 941 ps period.
The setup uncertainty of 28 ps leaves 913 ps, and the 5% derate takes 46 ps of
that. The clock-to-output (about 70 ps) and setup (about 20 ps) of an x1 flop
in the SS library, at typical slew and load, leave about 780 ps.

An x1 gate level costs 35 to 45 ps at SS, so 780 ps holds 17 to 22 levels.
Each stage is budgeted at 18 x1 levels or fewer, which meets timing unless the
levels of a stage average more than 43 ps. The stages are cut by depth as
follows.

=====  ======  =====================================================  ======  =======
Stage  Cycle   Contents                                               Budget  Arrival
=====  ======  =====================================================  ======  =======
P1     C       slot decode, operand select (4:1 and 8:1), operand     14      655
               classes, exponent sum, partial products and first
               two compression levels
P2     C + 1   last compression levels, 16-bit add, 1-bit             18      788
               normalize, exponent adjust, overflow and flush,
               special cases
L1     C + 2   16:1 read mux from the registered index (+0 in         16      736
               round 0), exponent difference both ways, swap
L2     C + 3   shift-count limit, alignment shift with sticky,        18      799
               28-bit add or subtract
L3     C + 4   exact leading-zero count, normalizing shift,           18      635
               rounding-range flags for L4
L4     C + 5   RNE decision and increment, exponent adjust,           18      753
               overflow to infinity, flush and special cases,
               write select into the entry
=====  ======  =====================================================  ======  =======

The arrival column gives the worst register-to-register arrival in ps of each
stage at the first synthesis, unplaced, in LVT at SS, with about 60 ps of
clock-to-output included. Every stage met 913 ps with at least 105 ps to spare.
The add moved from L3 to L2 and the leading-zero anticipation gave way to an
exact count in L3, because the exact count needs no one-bit correction and
saves 28 flops a lane. A stage of the product that misses is fixed by moving
work between P1 and P2, which keeps the schedule. A loop stage that misses is
fixed by moving work between loop stages, because the loop cannot be
lengthened without breaking the four-cycle revisit.

5.5 Pair schedule
-----------------

Cycles are counted at the registered tile inputs. C0 is the cycle in which
the registered ``ctl_round`` is 1, and R = C0 + 2 of the last round is the
first read cycle of the last round. The schedule around the end of a pair,
with the next pair following at full rate, is given in the following table.

==============  ====================================================================
Cycle           Event
==============  ====================================================================
C0 = R - 2      last round issues slots 0 to 3
R - 1 to R + 1  last round issues slots 4 to 15
R               slots 0 to 3 of the last round read the file (L1)
R + 3           slots 12 to 15 of the last round read the file (L1)
R + 6           final writes land at the end of this cycle
R + 7           post state loaded from current, post port reads a = 0
R + 7 + a       post port reads accumulator a (a = 0 to 15)
R + 18          next pair's round 0 at the registered inputs, current loaded from next
R + 20          next pair's slots 0 to 3 in L1, reading +0 and not the file
R + 22          post port reads a = 15, its last read
R + 23          next pair's first write lands at the end of this cycle
==============  ====================================================================

The first write of the next pair therefore lands one cycle after the last post
read, and the testbench checks this with back-to-back pairs and no idle round.
A pair's round 0 starts at least 20 cycles after the previous pair's last
round, and 20 at full rate, which gives 63 x 4 + 20 = 272 cycles a
pair.

Two waits protect this schedule, and neither costs a cycle at full rate:

- Round 0 of a pair waits until the pair's header has reached all tiles and
  the slot tables have been computed (the header timing rule of the interface
  document).
- The last round of a pair waits until the previous pair has fully drained on
  ``dr_``, because its post reads are about to refill the result buffers. A
  column's 16 result words need far less than 272 cycles, so at full rate the
  previous pair has drained long before. A stalled ``dr_ready`` turns into idle
  rounds ahead of a last round.

5.6 Per-pair state
------------------

Each tile holds three copies of its per-pair state, so that the header of the
next pair, the rounds of the current pair and the post reads of the previous
pair can overlap. They are listed in the following table.

========  ===============================  ==========================================
Copy      Content                          Loaded
========  ===============================  ==========================================
next      tokens, LSE and D of two rows    from header words, after the current pair's
                                           round 0
current   mask, slot table, LSE, D         from next, at the ``ctl_first`` round
post      mask, LSE, D                     from current, at R + 7
========  ===============================  ==========================================

5.7 Post unit and result words
------------------------------

The post port reads the accumulators in order a = 0 to 15. For a = 0 to 7 the
post unit forms P of element e = a, and for a = 8 to 15 it forms dS of
element e = a - 8 from the P of that element, as in section 4.5. The four
64-bit result words of a tile, in chain order, are:

- w0: P of local row 0, bits [16m+15:16m] for local key m
- w1: P of local row 1
- w2: dS of local row 0
- w3: dS of local row 1

5.8 Result chain
----------------

The result words flow south through the tiles of each column to the drain. The
order on a column is tile row 0's w0 to w3, then tile row 1's, tile row 2's and
tile row 3's. A chain head (tile row 0) sends its four words with the last
marker on w3. The other tiles first forward upstream words until they have
forwarded one marked last, which leaves with the marker cleared, and then
send their four words with the marker on w3.

Ready is registered at both ends of each hop. A sender loads a word into its
output register at the end of a cycle in which its register of the receiver's
ready holds 1, and the valid of the word is 1 for the next cycle only. The
receiver registers each incoming word and pushes valid words into a FIFO. The
FIFO depth follows from the loop, counted from the cycle t at the end of which
the receiver loads its ready:

- A word launched in cycle t' is on the wire in t' + 1, in the receiver's input
  register in t' + 2 and in the FIFO at the end of t' + 2.
- The ready loaded at the end of t is on the wire in t + 1 and in the sender's
  register in t + 2.
- When the receiver decides at the end of t, it has counted the word in its
  input register (launched in t - 2). The words launched in t - 1, t and t + 1
  on earlier ready values are not yet counted, and the ready that it loads now
  lets one more through in t + 2.

Up to four uncounted words can therefore reach the FIFO after each decision.
Each receiver, tile or drain, has a FIFO of 4 entries (``abw_result_fifo``)
and loads ready = 1 only when all 4 entries will be free at the end of the
cycle, counting the word in its input register. With two entries and ready
lowered while fewer than two are free, three words can arrive after ready falls
and one is lost.

6 Top level
===========

6.1 Operand broadcast
---------------------

The broadcast registers ``op_``, counts the beats of each pair (0 to 193), keeps
beats 0 and 1 for the header and stages the operand beats. A round launches when
its three beats (q/dO, k, v of one d) are present, and its 768 bits are held in
launch registers for 4 cycles. Rounds run in 4-cycle slots, so an input stall
inserts whole idle rounds and does not stop a round part way. Each tile row gets
a 64-bit q/dO bus and each tile column a 128-bit k/v bus, and each tile input is
one flop hop from a launch register.

The header of a pair has 20 words (interface document, section 7.3): the LSE
and D of the 8 rows from beats 0 and 1, and the token entries from the
pair-information queue. It is sent on a bus of its own to all tiles during the
previous pair's rounds, and each tile keeps the five words that concern it.

6.2 Drain
---------

The drain has one ``abw_result_fifo`` for each tile column and merges their
words into a 128-bit output register in the order of section 2.3. After beat 31
of a pair transfers on ``dr_`` it signals the broadcast that the pair has fully
drained.

6.3 Passing bus
---------------

The neighboring collective engine's gradient-reduction bus (256 data bits, 16
sideband bits and valid) passes through two pipeline stages in the top level,
so ``gr_out_`` equals ``gr_in_`` delayed by two core cycles. The data
and sideband registers load only while their valid is 1. The bus belongs to the
neighbor's ring, so it has no reset at all, and a core reset neither clears nor
stops it.

6.4 Configuration ring
----------------------

The ring node runs on ``ring_clk``. It forwards frames that are not addressed
to it and passes each access that it takes to the core-side registers through a
four-phase request and acknowledge crossing. The frames, the register map and
the outcome of each error are given in the interface document, sections 4 to
6. The crossing works as follows:

- The ring side holds the address, write data and read flag in registers with
  no reset, stable while request is 1.
- The core side performs the access when it sees the synchronized request, and
  returns read data in a register with no reset, held while acknowledge is 1.
- The ring side raises a request only while it sees the core out of reset
  with acknowledge at 0. An access that it takes while it sees the core in
  reset waits at most 3 ring cycles for the end of the reset to show. If the
  core still shows in reset, the access is settled as not performed:
  STATUS.LOST is set and a read is answered with 0.
- Each side observes the other side's reset through an ``abw_sync``. After its
  own reset or the other side's, it takes part in no transfer until it has seen
  the other side's request or acknowledge at 0. An access is therefore not
  performed twice, nor after the core reset that caught it.
- A completion toggle in the core domain, cleared only by a ring reset, flips
  in the cycle in which an access is performed, and is synchronized to the ring
  clock. When a core reset catches a raised request, the ring side drops the
  request as soon as it sees the reset, and in the next ring cycle compares the
  toggle with its value when the request was raised. The core performs nothing
  once its last reset stage is low, so the toggle stops no later than the
  reset that the ring side has seen, and the extra ring cycle lets the toggle's
  synchronizer settle. A changed toggle means that the access was performed,
  and a read returns the data held by the core side. An unchanged toggle means
  that it was not, so STATUS.LOST is set and a read returns 0.

The end of a core reset shows on the ring side at most 3 core cycles and 3
ring cycles (17.8 ns in function mode) after the first edge of ``clk`` that
samples ``rst_n`` high: 2 core cycles to the last stage of the core's reset
pipeline, a possible late resolution at its pin register, and the ring side's
synchronizer with a late resolution. A write or read whose first word is on
``ring_in_data`` in the first ring cycle after that edge enters the crossing 3
ring cycles later (a read) or 5 (a write), by which time the end of the reset
shows, so it is performed. In ``shift`` (both clocks at 10 ns) the same lag is
at most 5 ring cycles, which the 3-cycle wait of a read still covers.

A crossing takes about 30 ns (6 ring cycles) in function mode, two passes
through each side's synchronizer, and 40 ns (8 ring cycles) when both
synchronizers resolve a cycle late. The time from a frame's first word until
the node is free for the next frame is derived in the following table for
function mode, in ring cycles counted from the cycle of the first word (cycle
0). A frame whose first word is in cycle 16 has its header registered at the
edge that ends cycle 16, and the node must be free by then.

==============================================================  =======  =======
Step                                                            Write    Read
==============================================================  =======  =======
Words on ``ring_in_data``, then the frame's end registered      4        2
Node takes the access                                           1        1
Request raised, after at most 2 further cycles that see the     3        3
core in reset
Acknowledge seen (both synchronizers late), data captured       4        4
Request drop seen by the core, acknowledge low seen; node free  4        \-
Read: response pending, header and 2 words on
``ring_out_data``, 1 idle cycle; node free                      \-       5
Cycles until the node is free                                   16       15
==============================================================  =======  =======

A core reset only shortens these sequences. An access that sees the core in
reset for 3 cycles is settled there, in place of raising its request. When a
core reset catches a raised request, the ring side sees it at most 4 ring
cycles after the request was raised, since the core performs an access within
6 core cycles of the request and nothing once its reset has begun, and
settles the access 2 ring cycles later. A write then leaves the node free after
14 cycles, and a read's response has left the node, and the node is free, by
the end of cycle 16. A read is therefore answered by the end of cycle 16
however long the core reset lasts, and the master sends nothing to the ring
before the response has returned. Frames to one node must therefore start at
least 16 ring cycles apart in function mode. In ``shift`` a crossing takes
longer than 16 ring cycles of 10 ns allow, so this spacing holds only at the
``func`` clock periods.

Ring writes to the offset table and to the other registers that the scheduler
reads are accepted only while the engine is idle (section 5 of the interface
document), so the scheduler's walk cannot meet a ring access on the SRAM or on
its registers.

6.5 Memory
----------

The offset table is one ``fakeram7_256x32`` (8.36 x 42 um) behind
``abw_offset_table``, with a single port and read data one cycle after the
enable. Only a typical Liberty view exists for it, so sign-off derates it by
10% and each figure that rests on it is marked as an estimate. The kit's
behavioral model ORs a write into the old contents, so simulation uses the
project's model with plain writes.

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The two clocks are given in the following table. They are asynchronous to each
other.

=========  ============  ====================  ===========  ==============================================
Clock      Port          ``func``              ``shift``    Domain
=========  ============  ====================  ===========  ==============================================
core       ``clk``       941 ps (1.0625 GHz)   10 ns        everything except the ring node's side
ring       ``ring_clk``  5 ns (200 MHz)        10 ns        ring node and its side of the crossing
=========  ============  ====================  ===========  ==============================================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 100 MHz. Setup uncertainty is 28 ps and hold uncertainty 8 ps in
both modes. Each path between the two clocks ends on the first stage of an
``abw_sync`` or on a register that samples crossing data held stable by the
handshake. These paths are limited to 941 ps, one core period, so that held
data has settled before the synchronized request or acknowledge that follows
it can be seen.

7.2 Reset pipelines
-------------------

Both resets are synchronous and active low: ``rst_n`` for the core clock and
``ring_rst_n`` for the ring clock. Each is registered at its pin and pipelined
to its users. The core reset reaches each tile, which registers ``rst_n`` once
more. From the pin register to the farthest flop, tile registers
included, the core reset pipeline is at most 8 core cycles deep and the ring
reset pipeline at most 3 ring cycles. All flops are rising-edge, and none has
an asynchronous reset.

7.3 Minimum reset lengths
-------------------------

``rst_n`` must be held low for at least 64 core cycles. The length covers the
reset pipeline, one full turn of the 4-cycle accumulate loop and the round
trip through the ring side's synchronizer, as derived in the following table
for function mode.

=====================================================================  ===========
Step                                                                   Core cycles
=====================================================================  ===========
Reset pipeline, pin to the farthest tile flop                          8
Accumulate loop held with its valid bits clear for a full turn         4
Ring side sees the core reset, 3 ring cycles (15 ns)                   16
Ring side drops its request, 1 ring cycle, and the core's
synchronizer settles, 3 core cycles (7.8 ns)                           9
Sum                                                                    37
Minimum, with margin for late synchronizer resolution                  64
=====================================================================  ===========

The ring side compares the completion toggle one ring cycle after it has seen
the core reset, by which time the toggle's synchronizer has settled, and it
settles any access within 3 ring cycles of seeing the reset (section 6.4), so
no access waits for the end of a reset.

``ring_rst_n`` must be held low for at least 16 ring cycles, derived in the
same way in the following table.

=====================================================================  ===========
Step                                                                   Ring cycles
=====================================================================  ===========
Reset pipeline, pin to the farthest ring flop                          3
Core side sees the ring reset, 3 core cycles (2.8 ns)                  1
Core side drops acknowledge, 1 core cycle, and the ring side's
synchronizer settles, 3 ring cycles                                    4
Forwarding pipeline of the ring node emptied                           2
Sum                                                                    10
Minimum, with margin for late synchronizer resolution                  16
=====================================================================  ===========

In ``shift`` both clocks run at 10 ns, and the same counts are longer than
either round trip.

7.4 Effect of each reset
------------------------

The effect of each reset alone is given in the following table. Both resets
together have the effects of both columns, and the crossing then starts idle.

=================================  ===============================  =================================
Part                               ``rst_n`` alone                  ``ring_rst_n`` alone
=================================  ===============================  =================================
Scheduler, pair queue, broadcast,  cleared, every pair in flight    run on
drain and tiles                    discarded
``op_ready``, ``fd_valid``,        0 (interface document,           unchanged
``dr_valid``                       section 3.5)
Offset table contents              kept                             kept
SEQ_COUNT, PAIR_COUNT              0                                kept
STATUS.BUSY, STATUS.DROPPED        0                                kept
STATUS.CORE_RESET                  set when the core leaves reset   kept
STATUS.OVERRUN, COLLISION, LOST    kept, LOST can be set            0
Ring node                          forwards as before               ``ring_out_valid`` = 0, frames
                                                                    in flight lost, input ignored
                                                                    after release until
                                                                    ``ring_in_valid`` is seen at 0
Access in the crossing             performed or not, LOST set if    performed at most once, not
                                   not; one taken while the ring    reported
                                   side sees the reset is not
                                   performed unless the reset's
                                   end shows within 3 ring cycles
Completion toggle                  kept                             cleared
Held crossing data                 kept                             kept (no reset)
Passing bus                        runs on                          runs on
=================================  ===============================  =================================

A ring reset clears the ring-side status, so the master must read a register
back to learn whether an access that the reset caught was performed. A core
reset also resets the shared operand buffer and the tensor engine, which must
discard every pair in flight with it.

8 Scan, clock gating and cell mix
=================================

8.1 Scan
--------

The design is full scan, with separate chains for each clock domain. The top
has 9 chains and each tile 2, as listed in the following table.

============  =======  ===============================================================
Top chain     Clock    Passes through
============  =======  ===============================================================
2c            core     tile chain 0 of T(0, c) to T(3, c), north to south, and a share
                       of the top's core flops (c = 0 to 3)
2c + 1        core     tile chain 1 of the same tiles, and a share of the top's core flops
8             ring     the ring-clock flops of the top
============  =======  ===============================================================

The chains of a tile enter on its north edge (``scan_in[1:0]``) and leave on its
south edge (``scan_out[1:0]``). No chain ends on the first stage of a
synchronizer, so that a metastable first stage cannot drive a port. The RTL
ties ``scan_out`` low, and the chains are stitched after global placement,
by location within each level.

At the top, chain 2c + k enters the tile of row 0 straight from its input
pin, as the RTL wires it. In ``func`` the paths from ``scan_in[0..7]`` into
the tiles are false: the tiles' timing views cannot see ``scan_en``, and the
timer keeps a scan flop's SI arcs timed under case analysis on SE.
``make flat-timing`` gives the proof on the final netlists, timed flat: with
the exception lifted, every path from these pins ends at the SI pin of a
scan flop whose SE the case analysis holds at 0, so the flop captures D and
nothing launched at the pin reaches a register's state. In ``shift`` the
same check must find every such entry live (SE at 1), which shows in each
run that the check tells the two apart. The top's own flops follow the tiles
in groups that share a clock net, which keeps most scan hops inside one
branch of the clock tree. The tile's chains follow location only.

8.2 Clock gating
----------------

Clock gates are library integrated clock gates (``ICGx2_ASAP7_75t_L``) behind
``abw_clock_gate``, whose test enable is ``scan_en``, so gated clocks run in
``shift``. A gate is used for register groups of 16 bits or more with a common
enable. The stage registers of the lanes are gated by their valid bits, and the
data registers of the passing bus by their valid.

A gate's clock input leads its registers by the depth of its gated branch,
130 to 270 ps at the top, which its enable path loses. Registers whose enable
comes from an input port within the cycle (the operand input register and the
pair-information queue) therefore use enables instead of gates.

8.3 Threshold-voltage mix
-------------------------

SLVT cells must make up at most 32% of the cells at each level. LVT is the main
flavor and is not restricted.

9 Floorplan
===========

9.1 Tile count
--------------

The tile count sets the size most. With a placed tile of C cells and the top's
14,000, the total is 16C + 14,000 for 16 tiles and 12C + 14,000 for 12 tiles.
The 16-tile total is the nearer to the planned 430,000 while
16C - 416,000 < 416,000 - 12C, that is while C < 29,714.3. The array has 16
tiles when a placed tile stays under 29,715 cells and 12 tiles (12-key blocks)
otherwise. At the estimate of 26,000 the 16-tile total is exactly 430,000.
Throughput per pair is the same for both counts. The counts at the first
synthesis are given in the following table.

.. table:: Cell count at first synthesis

   ================================  ===========  ===========
   Level                             Estimate     Measured
   ================================  ===========  ===========
   ``abw_tile``, one tile            26,000       26,134
   ``serchio_abw``, own cells        14,000       15,531
   Engine, 16 tiles and top          430,000      433,675
   Engine, 12 tiles and top          326,000      329,139
   ================================  ===========  ===========

The measured column counts standard cells in the synthesized netlists of the
first synthesis, before scan, placement buffers and the clock tree. The 16-tile
total lies 3,675 cells from 430,000 and the 12-tile total 100,861, so
``TILE_COLS`` is 4. A placed tile must stay under 29,715 cells for 16 tiles to
remain the nearer choice, and the placed counts are tracked in the run records.
The outline is frozen at RTL freeze.

9.2 Tile outline
----------------

Tiles start at 58% utilization. An average cell of about 0.11 um\ :sup:`2`
(an estimate that the first synthesis replaces) gives 26,000 x 0.11 / 0.58 =
4,930 um\ :sup:`2`, a tile about 70 um square. All tile pins are on the north
and south edges on M5, and all tiles are placed in R0.

The tile's aspect ratio follows ``TILE_COLS`` so that the die stays
near-square. The top's bands also add more height than width: the first top
floorplan (run top-gp-1) has about 95 um of north band, channels, spine and
south band across the four tile rows, against 32 um of west band, channels and
margins across the four tile columns. The 16-tile array is therefore made of
tiles 1.23 times as wide as high (``TILE_ASPECT``), which evens the two sides. With 12 tiles the tile is wider than it is high. At 29,715 cells,
for example, it is about 93 um wide and 61 um high, which gives a die of about
323 um square.

9.3 Top outline
---------------

The floorplan follows the data flow from north to south, as sketched below (not
to scale).

::

                   fd_ (west part)      clk  rst_n      op_ (centre)
             +-------------------+------------------------------------------------------+
             |+------+           | north band 23 um: op_ register, beat staging,        |
             ||      | scheduler | round launch registers, header bus                   |
             || SRAM |           |+----------+  +----------+  +----------+  +----------+|
             || 8.36 |           ||  T(0,0)  |  |  T(0,1)  |  |  T(0,2)  |  |  T(0,3)  ||
             || x 42 |           |+----------+  +----------+  +----------+  +----------+|
             |+------+           |               channel 12 um                          |
     ring_ ->| ring node         |+----------+  +----------+  +----------+  +----------+|
             | crossing,         ||  T(1,0)  |  |  T(1,1)  |  |  T(1,2)  |  |  T(1,3)  ||
             | registers         |+----------+  +----------+  +----------+  +----------+|
             +-------------------+------------------------------------------------------+
     gr_in ->| spine 16 um:    gr stage 1 near W/4          gr stage 2 near 3W/4        | -> gr_out
             +-------------------+------------------------------------------------------+
     scan_ ->| scan ports        |+----------+  +----------+  +----------+  +----------+|
             | reset pipelines   ||  T(2,0)  |  |  T(2,1)  |  |  T(2,2)  |  |  T(2,3)  ||
             |                   |+----------+  +----------+  +----------+  +----------+|
             |                   |               channel 12 um                          |
             |                   |+----------+  +----------+  +----------+  +----------+|
             |                   ||  T(3,0)  |  |  T(3,1)  |  |  T(3,2)  |  |  T(3,3)  ||
             |                   |+----------+  +----------+  +----------+  +----------+|
             +-------------------+------------------------------------------------------+
             | south band 12 um: result FIFOs, drain, dr_ register                      |
             +--------------------------------------------------------------------------+
                                               dr_

The die is 335 um wide: a 20 um west band, four 70 um tile columns, three
10 um channels and a core margin of 2.5 um on each side. It is 360 um high: a
23 um north band, four 70 um tile rows, two 12 um channels, a 16 um spine, a
12 um south band and the two margins. Its aspect ratio is 1.07.
These are the plan's estimates. The floorplan script derives the same bands
from the synthesized netlist and the tile's abstract, and with the tile of
run tile-route-3 (88.56 by 73.44 um, scan flops in) it gives a die of 384.5 by
380.7 um: a 15.1 um west band, 2.16 um channels between tile columns,
11.34 um channels between tile rows, a 22.1 um spine, a 20.5 um north band and
a 17.3 um south band.

The outline is frozen with the RTL, at the sizes in the following table. The
tile is sized at the required 58% utilization of its core, scan flops
included, and ends at 65.5% after clock tree, repair and routing.

==========================  =====================  ==================
Outline                     Width x height (um)    Area (um\ :sup:`2`)
==========================  =====================  ==================
``serchio_abw`` die         384.48 x 380.70        146,372
``serchio_abw`` core        380.16 x 376.38        143,085
``abw_tile`` die            88.56 x 73.44          6,503.8
``abw_tile`` core           87.70 x 71.28          6,251.0
==========================  =====================  ==================

The die's aspect ratio is 1.01.

The bands are sized from routing and pins rather than from cell area:

- The west band holds the SRAM (8.36 um wide), a 2 um halo and a strip of
  logic east of it. The SRAM is flush with the west core edge and mirrored
  (MY), so that its pin edge, the west edge in its abstract, faces the
  scheduler.
- About 580 signals cross the middle of the north band: the row buses, the k
  and v of two tile columns and the header bus. M4 and M6 give about 36
  horizontal tracks a micrometer, so 23 um holds them at about 70% of the
  tracks, and M2 is left to the cells.
- The spine carries the 273 bits of the passing bus west to east. On alternate
  tracks of M4 and M6 a 16 um edge offers 166 + 125 = 291 pin sites, enough for
  the 273 ``gr_`` pins on each edge.
- Vertical channels carry only clock, reset and scan branches and hold buffers,
  so 10 um is enough. Horizontal channels also hold the result-chain hops and
  the pin access of two tile edges, so they get the full 12 um.
- The south band holds the four result FIFOs and the output register beside
  the 130 ``dr_`` pins.

Each tile column has its own column bus from the north band on M7, running
south over the column's tiles. It carries the column's 128 bits of k and v, the
64 bits of q and dO for each tile row, and the header and round control, about
460 signals against the 1,090 M7 tracks over a 70 um tile. Each q and dO
element is thus driven to the four tiles of its row, and each k and v element
to the four tiles of its column. The passing bus runs inside the spine on M6
and lower layers, so it crosses the broadcast only orthogonally (M6 against
M7).

The two passing-bus stages are placed near a quarter and three quarters of the
die width. Each end hop then has 941 - 470 - 28 = 443 ps for about 84 um, and
the middle hop has the full 913 ps for about 168 um, so all three hops need
about the same delay per micrometer.

9.4 Pins
--------

The pin groups are placed by edge as follows. The timing budget of each group
is given in the interface document, section 2.

=======  ======  ==========================================================
Edge     Count   Pins
=======  ======  ==========================================================
north    326     ``fd_`` (west part), ``clk``, ``rst_n``, ``op_`` (centre)
south    130     ``dr_``
west     328     ``gr_in_`` at spine height, ``ring_`` and ``scan_`` clear of the SRAM
east     273     ``gr_out_``, each pin level with its ``gr_in_`` pin
=======  ======  ==========================================================

9.5 Layers
----------

Tiles route signals on M1 to M5 and the top on M1 to M7. The top's power grid
uses M5 to M9. Odd layers run vertically and even layers horizontally. The
pitch is 36 nm on M1 to M3, 48 nm on M4 and M5, 64 nm on M6 and M7 and 80 nm
on M8 and M9. The tile's pins and supply pins are on M5. At the top, M4
carries the SRAM pins, M4 and M6 the ``gr_`` pins, M5 the north and south
pins, M6 the passing bus and M7 the column buses, while M9 holds the bump
feed points. The power straps take about 11% of the M6 tracks and 5% of the
M7 tracks.

9.6 Power grid and IR drop
--------------------------

The top's grid is a mesh of M8 and M9 straps fed from the bumps, with M6 and
M7 landing straps under it that reach the tiles' M5 supply pins and the M5
straps of the bands. The straps of the top are given in the following table.
Each row holds one strap of each rail at the pitch.

=====  ===========  ===========  ===========================================
Layer  Width (um)   Pitch (um)   Connects
=====  ===========  ===========  ===========================================
M5     0.12         5.4          M2 rails of the bands, spine and channels
M6     0.544        10.624       tile supply pins and M5 straps, cuts at 114 nm
M7     0.288        21.504       M6, bar cuts on V6
M8     1.6          5.3          M7, a pair astride each tile row's centre
M9     1.92         6.0          M8, bump feed points
=====  ===========  ===========  ===========================================

M6 is held to 0.544 um because the M6 width rule allows no wider strap across
the track, and a direct stack from M5 to a wide M8 strap would leave an M6
pad that breaks it. M7 is as wide as the kit's bar cuts on V6, which must be
as wide as the metal above them. The SRAM's rails are on M4, so it gets its
own M5, M6 and M7 straps at 2.16, 2.688 and 4.032 um with multi-cut arrays up
to the M8 mesh, and 3 mW is used for it in the drop analysis.

The supply is fed at 121 bumps on a 35 um checkerboard of 11 by 11, 61 for
VDD and 60 for VSS, so that every band and edge lies within half a pitch of
a bump of each rail. Each bump is given to sign-off as the feed points on the
M9 straps under its pad.

The static drop limit of 2% a rail is shared between the levels, because their
drops add: 1.6% for the top, from the bumps to the tile supply pins, and 0.4%
inside a tile. The static IR-drop check at both levels gives the figures.

9.7 Clock tree
--------------

The core clock enters on the north edge. The top-level tree reaches the clock
pin of each tile earlier than the top registers by the insertion delay of the
tile, taken from its timing view, with a skew target at the tile clock pins. The
one-hop paths between the north band and the tiles then see the same clock at
both ends, and a late tile clock pin would otherwise need hold buffers on the
tile inputs at FF. The remaining hold buffers are budgeted in the bands and
channels. The ring clock enters on the west edge and has a small tree in the
west band.

The tree is built in three parts. The tree builder clocks the top's registers
and clock gates with SLVT buffers, with the tiles and the SRAM disconnected.
A tree of its own leaves the register trunk after the port's repeater and
reaches the 16 tile clock pins through one buffer for each half and each
quadrant and one above each tile's pin. The SRAM gets a branch of its own
from the trunk. A balancing pass then measures every leaf at the slow and the
fast corner and adds SLVT buffers until every register leaf and every tile
pin plus the tile's insertion delay meets the latest leaf, with each
shortfall centred between the corners. The tile's insertion delay is read
for each corner from its timing view, as the midpoint of the minimum and
maximum clock-tree arcs. Leaf and upper tree nets whose sinks lie in two
groups get a buffer for each far group. The SRAM's clock leads the
registers that write it by about 120 ps at SS, so that its 50 ps input hold
needs no buffers, as review finding B4 requires.

The register latency that results is 568.2 to 610.3 ps at SS in run
top-route-7b, after the ECO's trim below, with the tile branch and the latest
register leaves setting it.

The balancing pass works from placement estimates, and the routed tree
spreads further: 81.9 ps of register skew at SS and 70.8 ps at FF in run
top-route-5 before its ECO. The routed ECO stage
(``flow/scripts/eco_route.tcl``, run three times after the first final
report, each round on the parasitics of the report before it) therefore
starts with a trim of the register tree: where registers of ``clk`` arrive
more than 43 ps before the latest at either corner of the session, the tree
buffer nearest the root above them whose registers all stay below the
latest at both corners moves from SLVT to LVT or RVT. Lifting the registers
leaves the tiles early, so buffers that feed tiles alone then move to a
slower Vt, one at a time and timed again after each swap, until each tile's
registers (its clock pin plus the midpoint of its view's tree arcs) lie
within 20 ps of the register mean at both corners. Buffers above the SRAM's
clock pin are left alone. In top-route-5 the first two rounds moved 59
register-tree and 8 tile-branch buffers and left the registers within
41.5 ps at SS and 45.5 ps at FF, and the tiles within -18.3 to +16.2 ps of
the mean at SS. The third round leaves the tree, so that the ports'
reference, the mean clock arrival, is read on the final tree.

The same rounds mend the last setup, hold and slew misses, in the flow by
threshold-voltage swaps only, which keep every footprint and wire: cells of
a failing setup path move to SLVT where their hold slack allows, until each
endpoint is at +4 ps at SS. Cells of a failing hold path and its launching
flop move to a slower Vt where their setup slack allows, until each hold
endpoint is at +4 ps at FF, and where the SRAM's read paths still miss hold,
the SRAM branch's own buffers move one Vt step slower, nearest the SRAM
first, while its input hold and read setup keep their targets. The driver of
a net over 300 ps of slew moves to SLVT. Flat timing times the ports against
the same reference as the top's own timing (the register nearest the mean
of the top's registers), so the ports need no margin of their own.

The ECO's own session loads SS and FF together. There the SDC's
``at_mean_arrival`` takes the register nearest the mean over both corners,
and keeps it while the trim moves the tree, whereas sign-off and flat
timing take, at each corner alone, the register nearest the mean on the
final tree. The two can lie several ps apart (8 ps at FF in run
top-route-7, where 31 hold paths from input ports that the session read at
+4.5 ps missed by 3.5 ps at sign-off). The ECO therefore measures, at each
corner, the offset of sign-off's reference register from the session's, on
the tree as it stands, and asks for the paths from input ports one corner at
a time with their slack moved by that offset: a later reference lengthens
an input's hold and shortens its setup. Its setup and hold repairs judge
these paths so. The trim keeps, for every register that an input port
reaches, the hold slack of those paths as sign-off reads them, and takes no
swap that would leave one below the +4 ps target, or lower than it stood if
it was below already, counting the move of the reference register that the
swap causes. In run top-route-7b the trim turned down 46 candidate swaps so
over its two rounds, and hold from the input ports is +3.3 ps at FF at
sign-off (-3.5 ps in top-route-7). The trim works at the slow corner's
targets, and its slower Vt adds more delay at SS than at FF, so registers
under RVT and LVT branches end up early at FF: the register skew at FF is
above the 47 ps target in top-route-7b, which stays open.

The script's route mode can also take
hold buffers out of setup paths, put delay buffers in and size drivers up,
and then routes the changed nets again; its detailed route on the routed top
checks the whole die (about 25 minutes a pass) and stopped with DRT-1231, so
the flow does not use it.

9.8 Tile clock tree and hold repair
-----------------------------------

The tile's tree builder runs without its latency balancer, and a balancing
pass then delays every register leaf that lies more than 15 ps early
against the latest leaf at SS. Each balancing buffer is the weakest of
``BUFx2`` to ``BUFx24`` whose delay leaves no leaf more than 5 ps past the
target, with the clock pins' slew under 45 ps at SS, so that a small
shortfall costs a small buffer.

Both levels repair hold after the tree and after global routing to 10 ps
beyond the SDC's 8 ps of hold uncertainty, with the library's hold delay
cells (``HB1xp67`` to ``HB4xp67``) allowed in those repairs only. The
margin covers the flow's estimates at the two repairs, which can be
optimistic against sign-off's extracted timing. On the tile of run
tile-route-7 the global-route estimate was at most 9.0 ps optimistic at FF
(6.0 ps at the 1% point, 5.8 ps among the endpoints that it left under
15 ps), and the flow's final extraction equalled sign-off's.
At the top the routed ECO's clock-tree swaps move arrivals after the last
repair, and the routed ECO's hold swaps mend what the margin leaves.
``make hold-gap`` repeats the measurement on any build.

10 Verification
===============

A Python model (``abw_model``) is the reference for the testbench's expected
results. The tile has a testbench of its own and signs off first. The top's
testbench runs the whole engine with models of the operand buffer and the
tensor engine that reset with ``rst_n``. Each run prints
``FIGURE gr_latency_cycles``, which must be exactly 2, and the workload run
(``test=workload``) prints ``FIGURE cycles_per_pair`` from a packed batch that
contains skipped pairs, which must be at most 272.

Each run also checks the latency of every valid beat on the passing bus, and
prints it with the figure, on the RTL and in gatesim. The resets are tested at
the minimum lengths of section 7.3 by the runs in the following table.

=====================================================  ==================================
Case                                                   Run (``test=``)
=====================================================  ==================================
both resets together at the minimum from the start     every run, and in gatesim from
state                                                  three random starts and all ones
``rst_n`` alone in mid-traffic                         ``resets``, ``reset_mid_pair``
``ring_rst_n`` alone in mid-traffic                    ``resets``, ``reset_mid_pair``
both together in mid-traffic, ring reset 0 to 16 ring  ``reset_mid_pair``
cycles behind
``rst_n`` in each core cycle of a ring-to-core write   ``resets``
and read
``ring_rst_n`` in each ring cycle of a ring-to-core    ``resets``
write and read
both in each ring cycle of a ring-to-core write        ``resets``
``ring_rst_n`` within a write frame                    ``ring_errors``
``rst_n`` for 418 core cycles from each ring cycle     ``reset_ring``
from 3 before a ring write to 20 after it, with a
read 16 ring cycles behind the write and writes
every 16 ring cycles while the reset lasts, then at
the minimum and at random lengths: every write
performed or LOST set, every read answered by ring
cycle 16 with its data or with 0 and LOST, no frame
discarded
access in the first ring cycle after ``rst_n`` ends    ``resets`` (a write, and a START),
                                                       ``reset_ring`` (a write or a read
                                                       in each round)
frame whose header is sampled at the first rising      ``resets``
edge of ``ring_clk`` that samples ``ring_rst_n``
high (ignored whole), and one whose header is
sampled at the next edge after a ``ring_in_valid``
of 0 at the first (taken, a write and a read)
=====================================================  ==================================

Mid-traffic resets start at random points of a batch with the status polled,
so the engine is in an arbitrary state of its walk, rounds and drain. The
design review document names the run that covers each fault found in review.

Some slot tables of section 5.2 arise only from particular masks, and the runs
in the following table build them on purpose. The batch that the ``masks`` run
adds after its case is built by the testbench itself. Its operands are small
integers in head indices 0 and 1 and its LSE and D are integers, so every sum
and product is exact and the testbench forms P and dS without the model. The
tile's ``tile_masks`` run repeats a pair in which its tile has all eight
elements unmasked, with some of the tile's tokens marked invalid, and expects
the pair's own results with the newly masked elements at +0.

=============================  ================================  ==========================================
Run                            Masks of the tile                 Purpose
=============================  ================================  ==========================================
``masks``, built-in batch      {3, 7} in one pair, then {3}      lanes 2 and 3 idle, lane 1 accumulating
(tile column 0, each row)                                        entry 11, which lane 2 wrote last
``tile_masks`` (tile bench)    {0, 1, 2, 4, 5, 6}, {4, 5, 6},    writes that no walk produces: entry 13
                               {0, 3, 4, 7}                      from lanes 0 and 2, entries 12 and 14
                                                                 from lanes 1 and 3, entry 4 from lane 2
=============================  ================================  ==========================================

No mask gives entry 15 to lanes 0 and 2, entry 0 to lanes 1 to 3, entry 1 to
lanes 2 and 3 or entry 2 to lane 3, so those write decodes are never
exercised.

Sign-off's mutation check leaves three mutants of the top alive, from
mutants drawn on the RTL of commit ``2a12055``. No test can catch them, for
the reasons given in the following table. The tile has no survivor.

====  =============================================  ====================================================
No.   Mutation                                       Why no test can catch it
====  =============================================  ====================================================
32    ``abw_lane_swap``, bit 1 of the augend         The addend is the lane's product of two 8-bit
      inverted in the magnitude compare (tile 0,2,   significands, so its fraction bits 7:0 are 0. The
      lane 1)                                        compare with bit 1 of the augend inverted differs
                                                     only when the two are within two units and the
                                                     addend's bits 1:0 are not 0, so every output is
                                                     unchanged.
96    exp2 ``f_valid`` stuck at 1 (tile 3,0)         Stage G then rewrites, each cycle, the P field of
                                                     the element that stage F last held with that
                                                     element's own P, or after a core reset with a P of
                                                     the discarded pair. Every pair writes all eight P
                                                     fields through stage F before its dS gathers read
                                                     them and before its result words are sent.
109   exp2 ``c_valid`` set rather than cleared by    One stale element leaves stage D in the first cycle
      the reset (tile 3,3)                           after the reset, and its P lands in one field of
                                                     the result buffer about four cycles later. The
                                                     next pair writes that field before its dS gather
                                                     reads it and before its words are sent, and the
                                                     reset has cleared the chain's full flag, so no
                                                     word leaves in between.
====  =============================================  ====================================================
