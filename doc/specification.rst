Ilkeston-SRQ specification
==========================

The soft-readout likelihood quantizer (SRQ) converts running-integrated IQ
points from the readout matched-filter bank into log-likelihood ratios (LLRs)
for the syndrome decoder. Each point is scored against three Gaussian class
models of its qubit (ground, excited, leakage). The block emits a 4-bit
excited-versus-ground LLR and a 3-bit leakage LLR for every point, one point
per tile per cycle. Once per error-correction round it collects the last point
of every qubit, accumulates decayed class statistics, refits the class models
and loads them back into the tiles.

The design is built on ASAP7 and closes at 1.0625 GHz (941 ps) at the SS
corner (0.63 V, 100 C). It has two levels. ``srq_tile`` serves one feedline of
eight qubits and is hardened once and placed sixteen times. ``srq_top`` holds
the tiles, the control spine, nine SRAM macros and an AHB-Lite slave.

The ports, registers, resets and ordering rules are in *Ilkeston-SRQ
interface*, and the review's findings in *Design review*. The reference model
is bit-exact to the arithmetic given here.

Sizing
------

``QUBITS_PER_TILE`` (Q) in ``rtl/srq_pkg.sv`` is the only source of the tile
size. The tile count is ceil(128 / Q) and every tile port width follows from
Q. ``srq_tile`` and ``srq_top`` both import the package, and elaboration
assertions in ``srq_tile`` hold its port widths and its shot record count to
it. Q is 8 unless the first synthesized tile at Q = 8 is under about 26,700
cells. Only Q = 8 divides 128. Any other Q leaves unused qubit slots in the
last tile, changes the tile count and the floorplan rows, and would be
decided at the first synthesis with a new review. The count at the first
synthesis and the choice of Q are recorded in
*Design review*.

Q = 8 is the lowest value that the review accepts, and the design is planned
at it. The planned size is about 34,400 cells for each tile and 50,500 for
the top's own logic, about 600,000 cells in all. The earlier estimates of
27,000 for a tile and 18,000 for the top were low, because scan, the
M-step's arithmetic and the registers around the SRAMs were not counted.

=========================  ==========  =====================================
Quantity                   Q = 8       Derivation
=========================  ==========  =====================================
Tiles                      16          ceil(128 / Q)
Parameter file flops       1,584       Q x (3 x 64 + 6)
Shot records per tile      8           Q
Points per cycle           16          one per tile
Throughput                 17.0 G/s    16 x 1.0625 GHz
=========================  ==========  =====================================

Number formats
--------------

All arithmetic is two's complement on integers. ``x >>> n`` is an arithmetic
right shift (floor division by 2^n) and ``x >> n`` a logical one on a value
known to be non-negative. ``msb(x)`` is the index of the highest set bit of a
positive integer. Every intermediate value below is computed without overflow
at the widths that the RTL uses, unless a saturation or clamp is stated.

IQ samples are 12-bit signed integers in ADC units (LSB). Scores and
log-likelihoods are signed integers in units of 1/32 nat.

Class record
~~~~~~~~~~~~

A class record is one 64-bit word. The tile's parameter file, the top's
parameter SRAMs and the update bus all carry this word unchanged.

========  ==========  ======  ====================================================
Bits      Field       Type    Meaning
========  ==========  ======  ====================================================
11:0      ``mean_i``  signed  class mean of I, LSB
23:12     ``mean_q``  signed  class mean of Q, LSB
33:24     ``inv_a``   uint    inverse covariance (I, I), 2^-18 per LSB^2
43:34     ``inv_b``   signed  inverse covariance (I, Q), 2^-18 per LSB^2
53:44     ``inv_c``   uint    inverse covariance (Q, Q), 2^-18 per LSB^2
63:54     ``const``   signed  constant term, 1/32 nat
========  ==========  ======  ====================================================

The inverse covariance is the matrix [[a, b], [b, c]] x 2^-18. The constant
term is

    const = round(32 x (ln(w) + 0.5 x ln(a x c - b^2)))

where w is the class weight as a fraction of the qubit's total weight and a,
b, c are the integer fields. The terms of the log-density that are equal for
all three classes (ln 2 pi and 18 ln 2 from the field scaling) are left out,
because only differences between classes are used.

Each qubit also has a 6-bit unsigned LLR scale (``scale``), in units of 1/8
output LSB per nat.

Tile datapath
-------------

A point is (qubit, I, Q). For each class k of that qubit, with record fields
(mu_i, mu_q, a, b, c, K):

1. dI = I - mu_i and dQ = Q - mu_q, 13-bit signed.
2. u = a x dI + b x dQ and v = b x dI + c x dQ (24-bit signed).
   ut = u >>> 6 and vt = v >>> 6 (18-bit signed).
3. p = dI x ut + dQ x vt (32-bit signed).
4. q = p >>> 8, clamped to [-2^18, 2^18 - 1].
5. The score is s_k = K - q (20-bit signed).

The truncation in step 2 keeps the second multipliers at 13 x 18 bits. Its
error is below 1/32 nat while abs(dI) + abs(dQ) < 256, and it only grows where
the LLR has long since saturated.

Log-sum-exp
~~~~~~~~~~~

The correction table holds T[i] = round(32 x ln(1 + exp(-(i + 0.5) / 4))) for
i = 0 to 15, and T[16] = 0.

==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
20  17  14  11  9   7   6   5   4   3   2   2   1   1   1   1
==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

LSE2(x, y) = max(x, y) + T[min(abs(x - y) >>> 3, 16)], so each table step is a
quarter of a nat. With s_g, s_e and s_l the scores of ground, excited and
leakage:

- L_ge = LSE2(s_g, s_e)
- L = LSE2(L_ge, s_l)
- the log-posterior of class k is lp_k = s_k - L.

Responsibilities
~~~~~~~~~~~~~~~~

The responsibility of class k is a 4-bit count, r_k = the number of j in 1 to
15 with lp_k >= theta_j, where theta_j = round(32 x ln((j - 0.5) / 15)). This
rounds 15 x p to the nearest integer through fifteen comparisons.

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
j=1   2     3     4     5     6     7     8     9     10    11    12    13    14    15
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
-109  -74   -57   -47   -39   -32   -27   -22   -18   -15   -11   -9    -6    -3    -1
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The three responsibilities need not add up to 15.

Quantizer
~~~~~~~~~

- e = s_e - s_g (the excited-versus-ground LLR) and l = s_l - L_ge (leakage
  against the other two), both in 1/32 nat.
- Each is saturated to 12 bits signed, [-2048, 2047], and multiplied by the
  qubit's scale: y = sat12(x) x scale.
- The output is round(y / 256), rounded half away from zero, so that
  o = (abs(y) + 128) >> 8 with the sign of y. It is then saturated to
  [-7, 7] for ``llr_excited`` and [-3, 3] for ``llr_leakage``.

The saturation to 12 bits loses nothing, because abs(x) >= 2048 saturates the
output for every scale of 1 or more. Both LLRs are symmetric, and the codes
-8 and -4 are never produced.

Tile pipeline
~~~~~~~~~~~~~

The tile accepts one point every cycle and has no backpressure. Each stage
carries a valid bit, a round marker bit and a discard bit in ungated flops.
Data registers are clock-gated by the valid bit of the stage that loads them.

======  ====================================================================
Reg     Work ahead of it
======  ====================================================================
R1      IQ input register, qubit index in four copies
R2      8:1 read of the qubit's record and scale, dI and dQ of three classes
R3      partial products of u and v (operands split into low and high parts)
R4      u and v, truncated to ut and vt
R5      partial products of dI x ut and dQ x vt
R6      p
R7      q, clamp, score s_k
R8      L_ge, excited LLR e
R9      L, leakage LLR l
R10     lp_k, responsibilities, 12-bit saturation (shot buffer write)
R11     product with the scale
R12     rounding and saturation
R13     LLR output register, loaded with zero without a valid point in R12
======  ====================================================================

A point at the tile's IQ pins in cycle c is in R1 in cycle c + 1 and its LLR
is at the LLR pins in cycle c + 13. The top adds no register on either path,
so the block's latency is 13 cycles against the limit of 14. The fourteenth
stage is kept in reserve for a path that the placed timing shows. The point's
I and Q ride along to R10 for the shot buffer, and the scale read at R2 rides
along to R11, so a point uses the class words and the scale of one record.

Parameter file and updates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The parameter file holds Q records of three class words and one scale. An
update is three beats on the update port, classes 0, 1 and 2 in that order,
with ``upd_last`` on the third. A beat without ``upd_last`` writes
``upd_data`` into the staging slot ``upd_class`` (0 or 1), and a non-last
beat of class 2 is ignored. The beat with ``upd_last`` writes the whole
record of ``upd_qubit`` in one cycle: staging slot 0, staging slot 1,
``upd_data`` as class 2, and ``upd_scale``. A point that reads the record in
the commit cycle (the point is in R1) sees the old record, and the next point
sees the new one. No point sees a mix of old and new words. The staging
slots are written only by non-last beats, so a last beat of any class leaves
them as they are. Beats are ignored while ``core_rst_n`` is low, and the
record and staging contents are kept through a reset. Each qubit's record is
behind its own clock gate.

Round end and shot forwarding
-----------------------------

A round end at the top is a cycle in which ``round_end`` is 1 and was 0 in
the cycle before, so a strobe held for several cycles counts once. The top
sends it to every tile through a registered path of equal depth, so that the
tile's ``round_end`` pin is high for one cycle exactly D_round = 4 cycles
after the top's strobe cycle. A point belongs to the ending round if it stood
at the IQ ports no later than the strobe cycle plus D_round.

The top also sends ``round_end_discard`` with the strobe. It is set when the
round's shots will not be accumulated: a refresh, push or clear is running
(an overrun), or accumulation is suspended (``CTRL.suspend``).

In the tile, a ``round_end`` in cycle c puts a marker beside the point of
cycle c in R1, whether that point is valid or not. The marker moves through
the stages in ungated flops, beside the valid bits.

The shot buffer holds two sets of Q records: the live set and the send set.
A record is (I, Q, r_g, r_e, r_l, seen). When a valid point stands at R10,
the live record of its qubit takes its I, Q and responsibilities and sets
seen. When the marker stands at R10:

- without discard, with send-full clear and no send in progress, the send set
  takes the live set merged with that cycle's write, send-full is set, and
  every live seen bit clears;
- otherwise (discard, send-full set, or a send in progress) only the live
  seen bits clear.

In the marker cycle the clear wins for every qubit, the point at R10 included,
so that point goes to the send set or nowhere.

The next round's first point reaches R10 one cycle after the marker, so no
point is counted in the wrong round. A record that has not been sent is never
overwritten.

On ``shot_req`` (one cycle high in cycle c) the tile sends its Q records in
cycles c + 1 to c + Q, qubit 0 first, with ``shot_valid`` set. A record's
seen bit is the send set's seen bit and send-full. A record that is not seen
is sent with its other fields zero. Send-full clears after the last record.
A send is in progress from its request to its last record, in cycles c to
c + Q, and a ``shot_req`` in cycles c + 1 to c + Q is ignored. ``shot_data``
is zero in every cycle without ``shot_valid``,
so the spine's OR chain needs no further gating.

Shot record (``shot_data``, 40 bits at Q = 8):

=========  ==============================================
Bits       Field
=========  ==============================================
11:0       I of the last point
23:12      Q of the last point
27:24      r_g
31:28      r_e
35:32      r_l
38:36      qubit index within the tile
39         seen
=========  ==============================================

Statistics
----------

Each qubit has two statistics words per class, held in the six 1R1W SRAMs
(word A and word B of classes 0, 1 and 2, address = global qubit index).

====  ========  ======  ================================================
Word  Bits      Type    Field
====  ========  ======  ================================================
A     19:0      uint    W, sum of r x 1024 (units of 1/15360 point)
A     41:20     signed  S_I, sum of r x I
A     63:42     signed  S_Q, sum of r x Q
B     20:0      uint    S_II, sum of (r x I x I + 1024) >> 11
B     42:21     signed  S_IQ, sum of (r x I x Q + 1024) >>> 11
B     63:43     uint    S_QQ, sum of (r x Q x Q + 1024) >> 11
====  ========  ======  ================================================

W carries ten fraction bits because its terms (0 to 15) are small against the
decay's rounding step. Without them the weight is off by up to 2^(s-1) units
against the other sums, and the refitted mean and variance are biased by the
same ratio.

E-step
~~~~~~

At every accepted round end, each of the 128 qubits gets one record from the
shot collection. With the decay shift s (``CTRL.decay``, 0 to 6) and r = r_k
for a seen record and r = 0 for an unseen one, every field X of both words of
each class is updated as

    X' = X - ((X + 2^(s-1)) >>> s) + t_X     for s >= 1
    X' = t_X                                 for s = 0

with t_W = r x 1024, t_SI = r x I, t_SQ = r x Q, t_SII = (r x I x I + 1024) >>
11, t_SIQ = (r x I x Q + 1024) >>> 11 and t_SQQ = (r x Q x Q + 1024) >> 11.
The decay rounds to nearest so that it adds no bias. The sums wrap at their
field widths. From cleared statistics and s <= 6 no field can reach its limit,
because each field settles within 2^(s-1) of 2^s times its term, and the
largest terms (15,360 for W, 30,720 for the others) then stay below 2^20 and
2^21. The statistics are cleared only by the clear command, so software must
clear them after power-up.

M-step
------

The M-step computes one class record every second cycle, qubit-major (qubit 0
classes 0, 1, 2, then qubit 1), 384 records in all. For class k of qubit n it
reads word A of all three classes, word B of class k, and the previous record
P from the parameter SRAM of class k. The tables are:

- RECIP[f] = round(2^23 / (128 + f + 0.5)), f = 0 to 127 (16-bit values).
- E64[e] = round(64 x e x ln 2), e = 0 to 23.
- LT64[f] = round(64 x ln(1 + (f + 0.5) / 64)), f = 0 to 63.

A reciprocal from the table alone, RECIP[((x << 7) >> m) & 127] x
2^-(16 + m) with m = msb(x), is good to 0.4%. That is enough for the inverse
terms but not for the weight, because the variance is a difference of two
large moments. The weight's reciprocal therefore takes one Newton step. The
natural logarithm of a positive integer x in units of 1/64 nat is
LN64(x) = E64[m] + LT64[((x << 6) >> m) & 63].

The steps for one record, with W_tot = W_0 + W_1 + W_2:

1. If W_k is 0, or W_k >> 10 is below ``WFLOOR``, keep P.
2. n = msb(W_k) and M = (W_k << 15) >> n, so that 2^15 <= M < 2^16.
   y0 = RECIP[(M >> 8) & 127] and y1 = (y0 x (2^32 - M x y0)) >> 23, which
   is 2^39 / M to about 2 x 10^-5.
3. The means with eight fraction bits are
   x_I = (S_I x y1 + 2^(5 + n)) >>> (6 + n), clamped to [-2^19, 2^19 - 1],
   and x_Q likewise. mu_i = (x_I + 128) >>> 8, clamped to [-2048, 2047], and
   mu_q likewise.
4. m_II = (S_II x y1 + 2^(2 + n)) >> (3 + n), clamped to [0, 2^24 - 1], and
   m_QQ likewise. m_IQ = (S_IQ x y1 + 2^(2 + n)) >>> (3 + n), clamped to
   [-2^23, 2^23 - 1].
5. v_I = m_II - ((x_I^2 + 2^15) >> 16) + ``VFLOOR``, clamped to
   [1, 2^24 - 1], and v_Q likewise.
   cov = m_IQ - ((x_I x x_Q + 2^15) >>> 16).
6. D = v_I x v_Q - cov^2. If D <= 0, keep P.
7. m = msb(D), rD = RECIP[f] of D. For a value z, let
   R(z) = (z x rD + 2^(m - 3)) >>> (m - 2) when m >= 3, and
   R(z) = (z x rD) << (2 - m) otherwise. Then a = R(v_Q), b = R(-cov) and
   c = R(v_I).
8. If a or c is outside [1, 1023], b is outside [-512, 511], or
   a x c <= b^2, keep P.
9. E = a x c - b^2. K = (2 x (LN64(W_k) - LN64(W_tot)) + LN64(E) + 2) >>> 2.
   K always fits its field: LN64(E) is at most 887 and LN64(W_tot) at most
   958, so K lies in [-479, 222].
10. Otherwise the new record is (mu_i, mu_q, a, b, c, K).

The variance floor in step 5 bounds the inverse terms for a class whose
points are clipped at full scale. The fields can hold standard deviations
from about 16 to 512 LSB. A class with no spread needs a floor of about
350 LSB^2 to refit, 257 for the field and the rest for the error below.

The refitted variance still carries a small error from the decay's rounding,
which leaves W up to 2^(s-1) units off the value that matches the other sums.
The variance is then off by that fraction of the squared mean, about
3 x 10^-5 x mu^2, or about 70 LSB^2 at a mean of 1,500 LSB. It is below the
floor's own share, and the means are unaffected to within 0.5 LSB. Step 8
checks the rounded integers, because
rounding can turn a barely positive-definite form into an indefinite one
(for example a = 1.4, b = 1.6, c = 2.4 rounds to 1, 2, 2). The log-weight in
step 9 is the class's share of the qubit's total weight, so refitted and
kept records compare on the same footing however the total grows after a
clear.

Each record, new or kept, is written back to its parameter SRAM and sent to
its tile as one update beat. The scale of qubit n goes with class 2.

M-step schedule
~~~~~~~~~~~~~~~

The M-step takes one class record every second cycle, so 384 records take
768 cycles. The arithmetic is exactly as above. The gap lets each multiplier
serve two products of the same record that stand an odd number of stages
apart, because records are two cycles apart and never stall, so no record
stands at stage s + 1 (or s + 3, s + 5 and so on) while one stands at stage s.
Most pairs are one stage apart, and the first product's result is held one
more cycle, so that both reach the next step together. The pairs are:

================================  ==============================  ===========
First product                     Second product                  Widths
================================  ==============================  ===========
M x y0 (Newton)                   (2^32 - M x y0) x y0            32 x 16
S_I x y1                          S_Q x y1                        22 x 24
S_II x y1                         S_QQ x y1                       22 x 24
S_IQ x y1                         -cov x rD                       25 x 22
x_I x x_I                         x_Q x x_Q                       20 x 20
x_I x x_Q                         none                            20 x 20
v_I x v_Q                         cov x cov                       24 x 24
v_Q x rD                          v_I x rD                        25 x 16
b x b                             a x c                           10 x 10
================================  ==============================  ===========

The second Newton product needs the first one's carry-propagated result, so
it can start two stages later at the earliest. At that even distance it would
meet the next record's first product, so the two stand three stages apart.
Each multiplier forms radix-4 Booth partial products and reduces
them to a carry-save pair, which is registered. The carry-propagate sum is
formed in the next stage. A 25 x 22 product then needs two stages at SS
where nibble products needed three. Each record still needs about 7,150
partial-product bits, but the multiplier arrays that serve them shrink to
about 4,360 bits before Booth recoding halves their rows.

The M-step pipeline is at most 48 stages deep. Each parameter SRAM is read
once every six cycles for the previous record P and written once every six
cycles. With L the depth from the read of P to the write of its record,
L mod 6 != 0 keeps the single port from serving both in one cycle.

Round-end sequence
------------------

The sequencer (``srq_update_seq``) runs three kinds of job: a statistics
clear, a push of the master copy, and the refresh of an accepted round end.
One job runs at a time. Jobs own the SRAMs and the scale file while they run,
and AHB accesses to them wait with ``ahb_hreadyout`` low.

A round end is accepted when no job runs and ``CTRL.suspend`` is 0. It is then
sent to the tiles without discard. A round end while ``CTRL.suspend`` is 1 is
sent with discard and not counted, whatever runs. Otherwise a round end that
comes while a refresh, push or clear runs is an overrun. It is counted in
``OVERRUN`` and sent with discard, so its shots are never accumulated and the
tiles keep their parameters. A refresh never waits behind another job, so its
deadline holds for every accepted round end. A refresh runs from its round end
until its last update beat leaves the sequencer, when ``REFRESHES``
increments. The round-end edge detector resets to "high", so a strobe held
high through a reset is not a round end. A push or clear command while any job
runs is refused with an AHB ERROR.

Software pushes and clears only while suspended (see *Loading a
calibration*), so in normal operation no round end meets a push or a clear.

The refresh of an accepted round end, in cycles after the port strobe S,
with the M-step's depth at its bound of 48 stages:

==========================================================  ===============
Step                                                        Cycle
==========================================================  ===============
strobe reaches the tiles (D_round)                          S + 4
marker in R10, send set loaded                              S + 14
first shot request leaves the sequencer                     S + 8
first record reaches the sequencer (11-cycle round trip)    S + 19
last record reaches the sequencer (128 records)             S + 146
last statistics read of the E-step                          S + 147
first M-step read                                           S + 148
last M-step read (384 records, two cycles apart)            S + 914
last record leaves the M-step                               S + 962
last update beat committed in the farthest tile             S + 974
==========================================================  ===============

The M-step's first read follows the E-step's last read, because the E-step
uses the read port of every statistics SRAM in each cycle of the collection.
The E-step's writes of the last qubits land before the M-step reads them,
which it does about 250 cycles later. The bound leaves 26 cycles against the
limit of 1,000. The tiles are requested in order 0 to 15. Tile 0 (row 0)
receives its request at S + 16, two cycles after its marker reaches R10 at S +
14. A tile in row 2 or above, if it were requested first, would receive its
request before its marker.

The RTL's M-step has 29 stages. The products S_IQ x y1 and -cov x rD are 13
stages apart, so they share one multiplier. A record's previous word P is read
one cycle before the record is written (L mod 6 = 1). Word B of its class is
read seven cycles after word A, in an odd cycle that no issue uses, and word A
of the class is read again in the same cycle for the first sums. The read data
of the parameter SRAMs is not registered. Its users take it straight from the
SRAM, which holds it until its next access. The E-step has four stages. It
reads the statistics one cycle after a record arrives and writes the updated
words three cycles after the read, from its adders without a register. The
M-step's first read follows the E-step's last read by one cycle. The first
shot request leaves the sequencer eight cycles after the port strobe. With
these depths a refresh takes at most 955 cycles at the ports (top testbench,
runs workload and rounds). The refresh ends at S + 945, so a round end at
S + 946 or later is accepted.

The shot collection requests the tiles one after another, Q cycles apart.
Every tile has the same number of registers from ``shot_req`` to its records'
arrival at the sequencer (the requests to the near rows are delayed to
match), so the records arrive one a cycle with no gap and no overlap. The
E-step reads and writes all six statistics SRAMs for each record, one qubit a
cycle.

Push and clear
~~~~~~~~~~~~~~

A push reads the three parameter SRAMs for all 128 qubits and sends 384
update beats, qubit-major, with each qubit's scale on its class 2 beat. A
clear writes zero to every word of the six statistics SRAMs in 128 cycles.

Loading a calibration
~~~~~~~~~~~~~~~~~~~~~

Software sets ``CTRL.suspend``, waits for ``STATUS.busy`` to read 0, and
writes the parameter words and scales. It clears the statistics if it wishes
and waits for ``STATUS.busy`` to read 0, then pushes and waits again, and
only then clears ``CTRL.suspend``. A command written while a job runs is
refused, and a suspend cleared during a push makes the next round end an
overrun. Rounds may run throughout. While suspended, round
markers only clear the tiles' live buffers, so no refit can overwrite the new
records.

Spine
-----

The spine carries two buses per tile column, each passed through one spine
stage (``srq_spine_stage``) per tile row. The update bus (valid, tile index,
qubit, class, last, data and scale, 81 bits) runs from the sequencer to the
rows, and each stage raises ``upd_valid`` for its own tile when the bus's tile
index matches its row and column. The shot bus (valid and record, 41 bits)
runs the other way as an OR chain, and each stage ORs in its tile's record
only when ``shot_valid`` is set. The update path needs no padding, because a
beat is addressed to one tile and beats to different tiles never need to
arrive together. The shot requests do need equal round trips, and their
one-bit paths are padded at the near rows. The update bus enters both columns
at row 0 and runs north, and the shot OR chain runs from row 7 south to row 0.
Row r delays its request by 8 - r registers, so every round trip from request
to record is 11 cycles. The round-end strobe and its
discard bit do not pass through the row chain. They take a registered fan-out
of their own, four registers from the port to every tile including the edge
detector.

Clocks and resets
-----------------

==============  ==============  ========  ========================================
Clock           Source port     Period    Domain
==============  ==============  ========  ========================================
``core_clk``    ``core_clk``    0.941 ns  tiles, spine, SRAMs, sequencer, M-step
``fabric_clk``  ``fabric_clk``  4.0 ns    AHB-Lite slave, asynchronous to core
==============  ==============  ========  ========================================

``fabric_clk`` may run at any period from 4.0 ns to 10 ns. In scan shift
mode (``scan_en`` = 1) both clocks run at 5.0 ns. Uncertainty is
28 ps for setup and 8 ps for hold in both modes. Derates are 5% early and late
on cells and nets, and 10% on the SRAM macros, whose only timing view is
typical. Hold is met at SS and FF.

Resets are active low and synchronous inside the design. ``core_rst_n`` and
``fabric_rst_n`` enter the top asynchronously, and each passes a two-flop
reset synchronizer in its own domain. The core reset then reaches the tiles
through two more registers, so a tile's ``core_rst_n`` pin follows the top's
port by D_reset = 4 core cycles. Data registers have no reset. Valid bits,
seen bits, markers, state and control registers do. A register with a reset
is on an ungated clock, or behind a clock gate whose enable includes the
reset.

The two domains meet only in the AHB crossing, where each side synchronizes
the other side's reset (*Ilkeston-SRQ interface*, Crossing).

Scan
----

Every flop is a scan flop. Chains never mix clock domains and never end on
the first stage of a synchronizer. The tile has four chains of about 1,000
flops. At the top, the four tiles of each half-column are joined in row order,
chain by chain, into sixteen chains of about 4,000 flops. The south
half-columns run from row 0 up to row 3 and the north ones from row 7 down
to row 4, so that every chain ends at most about 500 um from its output pin
on the south edge, and the long leg of a north half-column is its input. The top's own core
flops form three chains and its fabric flops one. Clock gates are the kit's
ICG cell behind ``srq_clock_gate``, with the test enable on ``scan_en``, so
every gated register shifts.

``scan_en`` is timed as one transition of the shift clock. The tester changes
it once per transition, within the budget of each clock at its port: no
earlier than that clock's mean arrival at the registers and no later than half
of the 5 ns shift period after it. The core clock's mean arrival is the later
of the two at every corner, so a transition is never earlier than the core
clock's mean, and never later than 2.5 ns after the fabric clock's. It is
timed from the port into every scan flop's SE pin, every clock gate's test
enable and the tiles' ``scan_en`` pins, for setup against the next shift edge
and for hold against the same edge of the clock that takes it. A setup or hold
check from one clock's budget into the other clock's flops would time a
transition that the budgets do not allow, and is not made, so the AHB
crossing's bound from the fabric clock does not reach the enable at the core
side's request registers. The flow and the flat timing
read these constraints with ``scan_en`` free, and the flow's hold repair
covers the enable in every session after the clock tree. Sign-off holds
``scan_en`` at its value in each mode.

Inside the top, ``scan_en``
reaches about 7,400 pins of the top (scan flops, clock gates and the sixteen
tiles' ``scan_en`` pins) through a buffer tree of four levels built at
placement, leaves of at most 32 pins and groups of at most 8 buffers above,
rooted beside its port. The tile's timing views carry the setup and hold of
its ``scan_en`` pin, so that the top's hold repair covers the enable into
the tiles' clock gates.

Timing budgets
--------------

==================  ======  ======================================
Interface           Mode    Budget
==================  ======  ======================================
``iq_*``            func    350 ps input delay of 941 ps
``llr_*``           func    470 ps output delay
``round_end``       func    470 ps input delay
``ahb_*``           func    2.0 ns each way of 4.0 ns
every port          shift   2.5 ns each way of 5.0 ns
==================  ======  ======================================

Budgets count from the mean clock arrival at the registers, so the top's
tree is balanced to the tiles' insertion delay as their Liberty views give it.

The tile's own maximum budgets follow from the top's. An IQ input has
941 - 350 - 28 = 563 ps at the top for the port buffer, the wire to the tile pin and the
tile's input path to R1. The strip buffer and about 10 um of wire take about
40 ps, so the tile gets an input delay of 390 ps. An LLR output has 471 ps
after the clock, less the uncertainty, for R13's clock-to-output, the tile's
output wire and the strip buffer, so the tile gets an output delay of 510 ps.
The pins toward the spine (update, shot, round end, reset) are registered on
both sides at the spine stage, and the tile gives them 50% of the period each
way. Every minimum input and output delay of the tile is 0, because an
abutting flop at the FF corner can drive a pin within a few picoseconds of the
clock, so the tile meets hold on its own pins with no credit from outside.

Floorplan
---------

The tile is square at 58% starting utilization of the synthesized scan
netlist's cell area, a 94.5 um square. Its die area is held as a goal of
at most 8,931 um2. IQ pins are on the lower half of its west edge and LLR
pins on the upper half. Every other pin is on the east edge. Each bus runs
north from bit 0 on M4, one pin every second track on the west edge and
every tenth on the east, so that the top's die-edge IQ and LLR pins, which
stand level with the tile pins that they feed, come out in bit order too.
The spine buses run north from the clock pin, ``scan_in`` and ``scan_en``
stand at the south end of the east edge and ``scan_out`` at its north end. The point flows
east from R1 through the parameter read and the three evaluator lanes and
returns west through the log-sum-exp and quantizer to R13. The parameter file
stands in the middle with its staging register toward the east edge, and the
shot buffer is near the east edge. The tile routes on M1 to M6 and its supply
pins are its M6 straps.

The top is two columns of eight tiles around a central spine. West-column
tiles are placed R0 and east-column tiles MY, so that every tile's IQ and LLR
pins face the die edge and its other pins face the spine. Tile t stands in
row t mod 8, west for t < 8. Channels between tiles are 6 um against the limit
of 12. A strip about 5 um wide between each tile column and the die edge
holds the IQ and LLR port buffers. The spine runs the full height and is
54.7 um wide: a 6 um channel in front of the west tiles' pins, the SRAM
column and a 30 um logic column, wide enough for the logic south of the
SRAM stack to reach north past it. The die is 253.8 x 818.6 um, held as a
goal of at most 207,800 um2 of die area. The nine
SRAMs stand along its west side over the middle rows, about one every 50 um,
with their pins (all on one edge, M4) facing the spine's logic column. The
sequencer, E-step and M-step sit in the logic column beside them, a spine
stage beside each tile row, and the AHB slave at the south end next to its
pins.

The top routes signals on M1 to M7. A third of the M7 tracks is reserved for
the decoder's syndrome bus as bands of 8 tracks in every 24 across the die.
The bands are M7 routing blockages in the database, and the top's LEF
obstructs all of M7 except the bands. The power grid is M8 and M9, a VDD and
VSS pair every 10.8 um on each (neither carries signals), joined to the
tiles' M6 straps through M7 straps in the spans between the bands. Each SRAM
has M5 straps across its M4 supply pins, which the core's M6 straps cross.
The static IR drop of 3% per rail is shared as 0.5% in the
tile and 2.5% at the top, with 3 mW per SRAM macro.

Vt mix
------

Cells are mapped with SLVT, LVT and RVT available, flops and clock buffers
RVT. The mix is recovered after closure by a scripted swap to RVT by slack,
and measured before and after with the TT leakage. Each tile and the top must
have SLVT at most 28% and RVT at least 30% of their cells, with timing met.

The figures are read by ``flow/lib/vt_mix.tcl`` on the databases before and
after recovery, without taps, fill, decap, ties and macros. In the full
build top_route_8 (release 1.0) the top's recovery ran and was undone by its
guard, since hold at FF read -0.0 ps after it against +0.07 ps before, so
its figures there are the same before and after; the recovered figures of the top come from a probe
of the stage on an earlier routed top (top_eco_4).

==========  ================  ==========================  ==========================  =================
Level       Run               Before: SLVT, LVT, RVT      After: SLVT, LVT, RVT       TT leakage (uW)
==========  ================  ==========================  ==========================  =================
srq_tile    tile_route_9      15.3%, 7.2%, 77.5%          12.6%, 4.2%, 83.2%          78.0 to 67.0
srq_top     top_route_8       11.4%, 12.0%, 76.6%         undone                      108.6
srq_top     top_eco_4         9.2%, 11.7%, 79.2%          5.2%, 4.7%, 90.0%           85.7 to 57.8
==========  ================  ==========================  ==========================  =================

The top's leakage counts its own cells, without the tiles and SRAMs.

RTL freeze
----------

The RTL is frozen at commit 9f26079, whose tile units are unchanged since
commit 6f81f5b. A later change under ``rtl/`` needs a reason from a report, a
review finding or a failing test, and its commit message names it.

Revisions
---------

Release 1.0 (commit 5ebb5fd) is the first release. Release 1.1 is built
again from its RTL at both levels, placed, clocked and routed anew.

=======  =========  ====================================================  ==========================================================
Release  Level      Change                                                Reason
=======  =========  ====================================================  ==========================================================
1.1      srq_tile   ``llr_qubit``, ``llr_excited`` and ``llr_leakage``    the decoder can OR or compare LLR slices without
                    are 0 in every cycle without ``llr_valid``, reset     qualifying them by ``llr_valid``
                    included
1.1      srq_top    read-only ``REVISION`` register at 0x0020, 0x0101     software tells a 1.1 block from a 1.0 block, which
                                                                          answers ERROR at 0x0020
1.1      srq_top    a round end accepted in the cycle in which the core   with round ends every 946 cycles, or at any period that
                    side takes a waiting window access no longer holds    divides 946, such an access was never answered
                    the access back
1.1      srq_top    ``STATUS`` bits 1 to 3 count a job from the cycle     busy could read 1 with no job bit set
                    in which it is taken, as busy does
=======  =========  ====================================================  ==========================================================

In the tile the R13 registers of the LLR slices load zero unless R12 holds a
valid point and the core reset is high, and their two clock gates (the
quantizer's R13 gate and the carried qubit index's) also open in the cycle
after a valid point and while the core reset is low. The latency stays 13
cycles. At the top the revision number is decoded on the fabric side like
``ID``, from sixteen tie cells that synthesis keeps, so that a metal-only
change can give a later release its number. No scan chain, port or pin is
added or removed at either level.
