Filter datapath
===============

Each issued record runs one step of its channel's two-state Kalman filter. The state is the
phase of the channel's service clock in timestamp ticks and the deviation of its packet
interval from the profile's nominal interval. The step predicts both over the gap since the
channel's last record, compares the predicted phase with the record's timestamp, and
corrects phase, deviation and the 2x2 covariance with the Kalman gains. All arithmetic is
integer and bit-exact. The reference is ``model/filter.py`` (function ``step``), and this
document describes the same arithmetic.

Every quantity is an integer. Where a value is shifted by a data-dependent amount we write
``align(x, s, w, m)``: x times 2^s rounded down (an arithmetic shift), saturated to a
w-bit two's-complement word, where any s above m saturates every non-zero x. The limit m
keeps the shifters small. It only matters for profile mantissas far below full scale.

Number formats
--------------

=====================  ==========  ===================================================
Quantity               Bits        Format
=====================  ==========  ===================================================
phase (state word)     32          20.12 unsigned, ticks modulo 2^20
frequency deviation    32          4.28 two's complement, ticks per packet interval
nominal interval       32          16.16 unsigned, from the profile
frequency word         32          16.16, nominal + deviation rounded to 2^-16
predicted phase        40          20.20 unsigned, inside the pipeline only
phase error y          18          two's-complement integer ticks
covariance word        64          three mantissas, exponent and scale (below)
profile variance       24          18-bit mantissa and 6-bit exponent (below)
=====================  ==========  ===================================================

Profile fields
--------------

The four variance fields of a profile (``q_phase``, ``q_freq``, ``meas_noise`` and
``init_var``) share one layout. The mantissa is unsigned.

=========  ==========  ============================================
Bits       Name        Meaning
=========  ==========  ============================================
[17:0]     mantissa    unsigned integer M
[23:18]    exponent    unsigned integer X, bias 56
=========  ==========  ============================================

The value is M x 2^(X - 56). ``q_phase`` is in ticks^2 per packet interval, ``q_freq`` in
ticks^2 per interval^2 per interval, ``meas_noise`` and ``init_var`` in ticks^2. The
exponent range covers 2^-56 to 2^25 for a full-scale mantissa. Mantissas should have
bit 16 or bit 17 set, so that the shift limits never cut a value. A field of zero
switches that term off. Examples:

=================  ===========  ===============  ========
Value              Field        Mantissa         Exponent
=================  ===========  ===============  ========
1.0 ticks^2        0xA10000     65536            40
1e-12              0x01197A     72058            0
1e-6               0x510C6F     68719            20
=================  ===========  ===============  ========

The nominal interval is 16.16 unsigned ticks per packet interval (25,000 ticks is
0x61A8_0000).

Covariance word
---------------

The covariance P = [[p00, p01], [p01, p11]] is kept as one block exponent E and a scale k,
so that p11, which is many orders of magnitude below p00 in a settled filter, keeps its
precision. Bits 31:0 are in ``u_cov_ram0`` and bits 63:32 in ``u_cov_ram1``.

=========  =====  ==========================================================
Bits       Name   Meaning
=========  =====  ==========================================================
[17:0]     m00    two's complement, p00 = m00 x 2^(E - 56) ticks^2
[35:18]    m01    two's complement, p01 = m01 x 2^(E - 56 - k)
[53:36]    m11    two's complement, p11 = m11 x 2^(E - 56 - 2k)
[59:54]    E      unsigned block exponent, bias 56
[63:60]    k      unsigned scale, 0 to 15
=========  =====  ==========================================================

The write-back keeps the larger of m00 and m11 normalized with its leading one at bit 16,
and k is chosen so that the leading ones of m00 and m11 are at most one bit apart, as far as
0 to 15 allows (see Renormalization). A settled filter with a measurement noise of 1 tick^2
and a frequency noise of 1e-12 has k = 9 or 10. Since k cannot go below 0, a p11 far above
p00 leaves m00 with few bits. That happens for one record after a restart whose init_var
is far above meas_noise (see Accuracy).

Prediction
----------

The gap g is ``issue_gap`` (1 to 63). With F = [[1, g], [0, 1]] the prediction is
phase' = phase + g (nominal + deviation), p00' = p00 + 2g p01 + g^2 p11 + g q_phase,
p01' = p01 + g p11 and p11' = p11 + g q_freq.

The phase is computed in 20.20 so that the update can round once::

    phase_pred = (phase * 2^8 + g * nominal * 2^4 + floor(g * deviation / 2^8)) mod 2^40

The covariance terms are formed with G = 6 guard bits, in units of 2^(E - 56 - G) for p00,
2^(E - 56 - k - G) for p01 and 2^(E - 56 - 2k - G) for p11::

    Qp    = align(g * Mqp, Xqp - E + 6, 38, 21)
    Qf    = align(g * Mqf, Xqf - E + 2k + 6, 31, 14)
    Ra    = align(Mr, Xr - E + 6, 42, 25)
    A     = max(0, m00 * 2^6 + floor(2g m01 * 2^6 / 2^k) + floor(g^2 m11 * 2^6 / 2^2k) + Qp)
    B     = m01 * 2^6 + floor(g m11 * 2^6 / 2^k)
    C     = max(0, m11 * 2^6 + Qf)

A is at most 38 bits, B 31 bits signed and C 31 bits. The innovation variance is
S = A + Ra (42 bits), in the units of A.

Before the block is renormalized the scale moves by d, so that C, now in units of
2^(E - 56 - 2(k + d) - G), has its leading one next to that of A. With La and Lc the
positions of the leading ones of A and C (0 for zero)::

    d   = floor((La - Lc) / 2), limited so that 0 <= k + d <= 15
    L   = max(La, Lc + 2d)
    a00 = align(A, 22 - L, 24, 22)
    a01 = align(B, 22 - L + d, 24, 22)
    a11 = align(C, 22 - L + 2d, 24, 22)
    Ep  = E + L - 22
    kp  = k + d

The 24-bit words a00, a01 and a11 keep six guard bits, and the larger of a00 and a11 has its
leading one at bit 22. The update works at the scale kp. The products use the upper 18 bits
p00 = floor(a00 / 64) and p01 = floor(a01 / 64). After a long gap A grows by up to g^2
against C, and without the scale step a11 would keep only the top few bits of p11'.

Innovation
----------

The phase error is taken against the predicted phase rounded to whole ticks::

    pi = floor((phase_pred + 2^19) / 2^20) mod 2^20
    y  = (ts - pi) mod 2^20 as a signed 20-bit value, saturated to 18 bits
    y  = (ts - pi) mod 2^16 as a signed 16-bit value      (released record)

Only timestamp bits 19:0 (15:0 for a released record) take part.

Reciprocal and gains
--------------------

S is normalized to s in [2^16, 2^17) with Ls the position of its leading one (0 for zero),
s = align(S, 16 - Ls, 18, 16) with bit 16 forced to one (S = 0 gives s = 2^16). Bits 15:9
of s select a seed r0 from a 128-entry table, r0 = 256 x floor((2^18 + m) / 2m) with
m = 257 + 2 x index, which is 2^17/s at the middle of the interval with nine significant
bits. One Newton step refines it::

    P1 = s * r0                              (r0 has nine significant bits)
    e  = bits 26:9 of the one's complement of P1, as a signed 18-bit value
    P2 = r0 * e
    r  = r0 + floor((P2 + 2^23) / 2^24)

r is 2^33/s to within a relative 2.5e-5 and stays below 2^17, so it fits the signed
18-bit operand. Every s in [2^16, 2^17) was checked for both.

The gain mantissas and their common shift are::

    g0 = floor(p00 * r / 2^17)               (18x18 product)
    g1 = floor(p01 * r / 2^17)               (18x18 product)
    T  = Ls - L + 16

so that k0 = p00'/S = g0 x 2^-T and k1 = p01'/S = g1 x 2^(-T - kp) per interval. T is 16
or a little more for a settled filter.

Update
------

The phase and the deviation take the gains directly::

    phase_step = align(g0 * y, 20 - T, 40, 20)              (k0 y, units 2^-20 ticks)
    freq_step  = floor((align(g1 * y, 29 - T - kp, 35, 29) + 1) / 2)   (k1 y, units 2^-28)
    phase_new  = floor((phase_pred + phase_step + ts[7:0]) / 2^8) mod 2^32
    dev_new    = deviation + freq_step, saturated to 32 bits

The low byte of the timestamp dithers the rounding of the phase to 20.12. Without it, the
fraction of g x (nominal + deviation) below 2^-12 ticks is lost in the same direction on
every record, and the filter settles with a deviation that is off by up to 2^-13 ticks per
interval (8 LSB of the frequency word). The measurement noise makes the low byte spread
evenly.

The covariance update has two forms for each term. Subtracting the correction from the
predicted term keeps full precision where the correction is small, as in a settled filter.
It cancels where the measurement removes most of the term, as in the first records after a
restart or a burst of losses, and there a form without the difference is used. Each result
v carries an exponent e in bits against the units of the predicted block at the scale kp.

For p00 and p01 the choice is k0 above one half, that is A > Ra. Below it::

    v00 = max(0, a00 - align(g0 * p00, 6 - T, 26, 6))       (p00' - k0 p00')
    v01 = a01 - align(g0 * p01, 6 - T, 26, 6), saturated to 26 bits
    e0  = 0

and above it, with rm = align(Ra, 16 - Lr, 18, 16) the measurement noise normalized (Lr the
position of its leading one, 0 for zero)::

    v00 = floor(g0 * rm / 2^10)                              (k0 R)
    v01 = floor(g1 * rm / 2^10)                              (k1 R)
    e0  = Lr - Ls

For p11 the form without the difference is (p11 (p00 + g q_phase + R) - p01^2) / S + g q_freq,
with p00, p01 and p11 the block before the prediction (the stored one, or the initial values).
The square of m01 is exact, and the bracket is normalized like rm::

    Z  = max(0, m00 * 2^6 + Qp + Ra)                         (units of A)
    z  = align(Z, 16 - Lz, 18, 16)                           (Lz its leading one, 0 for zero)
    W  = max(0, m11 * z - align(m01 * m01, 22 - Lz, 37, 22))
    w  = align(W, 16 - Lw, 18, 16)                           (Lw its leading one, 0 for zero)
    x  = Lw + Lz - Ls - 33
    c  = max(x, Lq - 23)                                     (Lq the leading one of Qf, 0 for zero)

w r 2^(x - 10) is the quotient in the units of C, and c is an exponent at which both it and
Qf fit in 24 bits. This form is taken when k0 is above one half and the leading ones put
the quotient below half of p11', that is Lw + Lz <= Ls + Lc + 8. Then::

    v11 = align(w * r, x - c - 10, 26, 6) + align(Qf, -c, 26, 23)
    e1  = c + 22 - L + 2d

and otherwise::

    v11 = max(0, a11 - align(g1 * p01, 6 - T, 26, 6))       (p11' - k1 p01')
    e1  = 0

With these choices a difference loses at most one bit to cancellation in p00 and p01 and
three in p11. A form without the difference is used only where the measurement removes at
least half of the term, so its rounding does not build up over records. A restart or gap
reset takes the subtracting forms with every product forced to zero, so the write-back is
the predicted block.

Renormalization
---------------

With l00 and l11 the leading-one positions of v00 and v11 (0 for zero), their levels are
h00 = l00 + e0 and h11 = l11 + e1. The scale moves as far as the levels ask, in one record::

    step = floor((h00 - h11) / 2), limited so that 0 <= kp + step <= 15
    step = 15 - kp if v11 is zero, -kp if only v00 is zero, 0 if both are
    top  = max(h00, h11 + 2 step), counting only non-zero terms (h00 if both are zero)

The terms are aligned to the new block and rounded::

    n00  = align(v00, 22 + e0 - top, 25, 24)
    n01  = align(v01, 22 + e0 + step - top, 26, 25)
    n11  = align(v11, 22 + e1 + 2 step - top, 25, 24)
    m00  = min(floor((n00 + 32) / 64), 2^17 - 1)
    m01  = floor((n01 + 32) / 64), saturated to 18 bits
    m11  = min(floor((n11 + 32) / 64), 2^17 - 1)
    E'   = Ep + top - 22, limited to 0 to 63
    k'   = kp + step

The larger of m00 and m11 has its leading one at bit 16, and the other is at most one bit
lower unless the scale is at a limit. An exponent below 0 or above 63 is held at the limit,
which scales the stored covariance (by at least 2 up or down). That needs p00 below about
2^-40 or above 2^23 ticks^2, far outside any usable profile.

Frequency word
--------------

::

    word = (nominal + floor((dev_new + 2^11) / 2^12)) mod 2^32

Restart and gap reset
---------------------

A restart (``issue_restart``) and a gap reset (``issue_gap_reset``) skip the update. The
record passes the pipeline with g = 0 and all update products forced to zero, so the
write-back is the initial state after renormalization.

=================  =====================================  =====================================
Field              Restart                                Gap reset
=================  =====================================  =====================================
phase              ts[19:0] x 2^12                        the same, or for a released record
                                                          phase[31:28], ts[15:0], 12 zero bits
deviation          0                                      kept (from the SRAM or the history)
covariance         m00 = m11 = floor(Mi / 2), m01 = 0,    the same
                   E = min(Xi + 1, 63), k = 0
frequency word     nominal                                nominal + deviation
=================  =====================================  =====================================

So p00 = init_var ticks^2 and p11 = init_var ticks^2 per interval^2 at scale k = 0, and
p01 = 0, except that an odd mantissa loses its last bit and an exponent of 63 is held, which
gives init_var / 2. A released record carries only 16 timestamp bits, so after its gap reset the
phase bits 19:16 are those of the old phase, and the next in-order record can see a
saturated error if they are wrong.

Pipeline
--------

The filter takes the issue fields in cycle ``STATE_READ`` = 4 and the SRAM data in cycle
``STATE_USE`` = 6, and its write-back and output registers are valid in cycle
``STATE_WRITE`` = 22. The frequency word port register follows in cycle 23, one cycle
inside the limit of 24. Every stage register is behind a clock gate that opens for a valid
record. Each cycle is planned for about 6.5 ns of logic at the slow corner.

======  ==================================================================================
Cycle   Work
======  ==================================================================================
4       issue fields registered, g = 0 for a restart or gap reset
5       g x nominal, g x Mqp, g x Mqf, history match against the history of cycle 6
6       state from SRAM, history or initial values, g x m01, g x m11, phase + g x nominal,
        noise shift amounts
7       g x deviation, g^2 m11 as g x (g m11), noise alignment, g m01 and g m11 scaled
        by k, B
8       g^2 m11 scaled by 2k, predicted phase, A, C, S and Z with the noise (one
        carry-save tree for A and S)
9       phase error y and the dither, clamps at zero, leading ones of S, A, C, Z, Ra and
        Qf, scale step d and L, choice of the forms for p00 and p01
10      normalization of s, the block, rm and z, seed table
11      s x seed (first Newton product), m11 z (11, 12)
12      seed x e with r0 and the rounding added, giving r, m01 m01 (12, 13)
13, 14  g0 = p00 r (13, 14), g1 = p01 r (14, 15), W (14)
15      g0 y and the v00 product (15, 16), leading one and normalization of W, exponent c,
        choice of the form for p11
16      g1 y, the v01 product and the v11 product (16, 17)
17      alignment of the k0 products
18      phase_new, v00, alignment of the k1 products and of Qf
19      dev_new, v01, v11, levels h00 and h11
20      scale step, top and the three shift amounts
21      shifts, rounding, frequency word and packing into the write-back and output
        registers
======  ==================================================================================

The seed is a 9-bit number times 2^8, so both Newton products are 9 x 18 bits and take one
cycle each. The second adds r0 and the rounding constant in its carry-save tree, since
r = floor((seed x e + seed x 2^24 + 2^15) / 2^16). The gains, the update products and the two
products of the p11 numerator use two-stage 18 x 18 multipliers (``mult18``). Products that
share a ``mult18`` sit in distinct cycles within a window of ``ISSUE_INTERVAL`` cycles. Since
records are at least that far apart, two records never meet on one multiplier, and the
schedule above is the same at every interval.

==============  ===========  ==================================================================
Interval        Multipliers  Sharing
==============  ===========  ==================================================================
1               9            none
2               5            {m11 z, m01 m01}, {g0, g1}, {g0 y, g1 y}, {v00, v01}, {v11}
3               4            {m11 z, m01 m01, g0}, {g1, g0 y, g1 y}, {v00, v01}, {v11}
==============  ===========  ==================================================================

The nine products fall in cycles 11 to 16, three of them in cycle 16. At interval 3 the
three multipliers that take those can hold nothing before cycle 14, so four is the least
number that the rule allows there, as five is at interval 2. Each of the v00, v01 and v11
products selects its operands by the chosen form. The two Newton products have their own
small multipliers at every interval.

Fields that wait two or more cycles for their use (channel, nominal interval, deviation,
predicted phase, innovation, p00, p01, p11, shift amounts and several prediction terms) are
held in small register files of ceil(distance / ``ISSUE_INTERVAL``) entries instead of a
register per stage. A field with several uses has one read pointer per use. At interval 1
they are plain register chains, which take as many flops and need no read multiplexers.

Write-back history
------------------

The write-back register and the older write-backs that a forward can still need, each with
its channel, form the history. That is (``STATE_USE`` - ``STATE_READ``) / ``ISSUE_INTERVAL``
older entries, rounded down: two at interval 1, one at 2 and none at 3. A record with
``issue_forward`` takes the newest entry of its channel in cycle 6. The match is done in
cycle 5 against the history as it will be in cycle 6, so cycle 6 sees only a registered
select. A record issued 16 to 18 cycles after its channel's previous record finds that
record in the history, and one issued 19 or more cycles later reads the SRAM, which was
written at the end of cycle 22 of the previous record.

Word widths
-----------

The widths follow from the normalized inputs. Stored mantissas are below 2^17, so with
g < 2^6 and g^2 < 2^12 the terms of A are below 2^23, 2^30 and 2^35, and Qp saturates at
2^37, which bounds A below 2^38. B is below 2^23 + 2^29, C below 2^23 + 2^30 and Z below
2^42. L is at most 37 and never below Lc + 2d, so no term of the block is shifted left by
more than 22, and T lies between -21 and 57. The gains are at most 2^17 because p00 and r
are. Since k0 = g0 2^-T is at most 1 (up to the rounding of S and r), g0 is zero whenever T
is negative, which is why the left shifts of the update products can be limited as above.
The products g0 rm, g1 rm and w r are below 2^34, so the forms without a difference give
words below 2^24 (2^25 for v11 with Qf). The exponents e0 and e1 lie between -74 and 95 and
the shift amounts of the renormalization within 10 bits.

Worked example
--------------

Profile 0 of the testbench: q_phase = 0, q_freq = 1e-12 (0x01197A), meas_noise =
init_var = 1.0 (0xA10000), nominal 25,000 ticks. A restart with timestamp 1,000 writes
phase 0x003E_8000 (1000.0), deviation 0, covariance 0x0A10_0000_0001_0000 (m00 = m11 =
65,536, m01 = 0, E = 40, k = 0, so p00 = p11 = 1.0) and the word 0x61A8_0000.

The next record has gap 1 and timestamp 26,001.

==============================  ===============================  =========================
Step                            Integers                         Meaning
==============================  ===============================  =========================
predicted phase                 27,262,976,000                   26,000.0 ticks in 20.20
phase error y                   26,001 - 26,000 = 1              1 tick
A, B, C                         8,388,608, 4,194,304, 4,194,304  p00' = 2, p01' = p11' = 1
Ra, S                           4,194,304, 12,582,912            R = 1, S = 3
La, Lc, d, L                    23, 22, 0, 23
Ls, T, Ep, kp                   23, 16, 41, 0
a00, a01, a11                   4,194,304, 2,097,152, 2,097,152
s, r                            98,304, 87,380                   1.5, 2^17/1.5 = 87,381.3
g0, g1                          43,690, 21,845                   k0 = 0.66666, k1 = 0.33333
phase_step                      699,040                          0.66666 ticks
freq_step                       89,477,120                       0.33333 ticks/interval
Lr, rm, e0                      22, 65,536, -1                   A > Ra, so k0 R and k1 R
v00, v01                        2,796,160, 1,398,080             k0 R = 2/3, k1 R = 1/3
Z, Lz, W, Lw                    8,388,608, 23, 2^32, 32          Lw + Lz > Ls + Lc + 8
v11, e1                         2,097,152 - 699,040, 0           p11' - k1 p01' = 2/3
h00, h11, step, top, E'         20, 20, 0, 20, 39
m00, m01, m11                   87,380, 43,690, 87,382           2/3, 1/3, 2/3
==============================  ===============================  =========================

The write-back is phase 0x0659_0AAB (26,000.667), deviation 0x0555_5000 (0.33333) and
covariance 0x09D5_5562_AAA9_5554, and the word is 0x61A8_5555 (25,000.33333). The exact
filter gives k0 = 2/3, k1 = 1/3 and p00 = 2/3, p01 = 1/3, p11 = 2/3.

Accuracy
--------

``model/convergence.py`` runs the fixed-point filter beside a double-precision Kalman
filter on the same integer timestamps, with the phase error rounded to whole ticks in
both. The criterion is that the frequency word's rms error against the true interval in the
second half of the run is at most 10% (plus one LSB) above the double-precision filter's,
and that p11 stays within 10% of the double-precision p11 after the first 16 records and
never reaches zero.

Two long runs from a restart with init_var = 1 hold the settled filter. The true interval
is 25,000.005 ticks with a random walk of the given frequency noise, and the measurement
noise is 1 tick^2.

==============================  ================  ================  ==================
Run                             Word error (rms)  Double (rms)      p11 ratio (worst)
==============================  ================  ================  ==================
q_freq 1e-12, 200,000 records   2.60 LSB          2.58 LSB          1.004
q_freq 1e-6, 50,000 records     447.6 LSB         447.3 LSB         1.000
==============================  ================  ================  ==================

The final words were 25,000.005035 (true 25,000.005032) and p11 settled at 1.42e-9 with
k = 10 in the slow run. With ``--self-test`` the frequency state is rounded to 16.16 after
every record, the old format. The slow run then fails with 9.9 LSB against 2.6 LSB, because
its gain k1 of about 1e-6 moves the deviation by less than half an LSB of 2^-16.

The restart runs take 600 records at 25,000.5 ticks per interval, with a random walk of
q_freq and a measurement noise of meas_noise, and one gap of 2 to 63 intervals before
record 1, 2 or 3 after the restart (record 0). Every profile runs every gap at each
place, 187 runs. Over so few records the word error of a single run depends on where the
two filters round a predicted phase differently, so the word criterion is applied to the
rms over the runs of a profile, and the p11 criterion to every run. Profiles are written
(meas_noise, init_var, q_freq, q_phase) in the units of Profile fields.

Four profiles are those of the testbench's restart run. The first lies above the profile
range of the interface document (Profiles) by its init_var and the third by its
meas_noise, and both meet the criterion all the same.

==============================  =====  ================  ================  ==================
Profile                         Runs   Word error (rms)  Double (rms)      p11 ratio (worst)
==============================  =====  ================  ================  ==================
(1, 10^4, 10^-12, 0)            187    18.9 LSB          18.9 LSB          1.001
(100, 10^4, 10^-10, 0)          187    264.8 LSB         264.5 LSB         1.001
(10^4, 10^6, 10^-10, 0)         187    2,685 LSB         2,651 LSB         1.001
(1, 1, 10^-12, 0)               187    17.7 LSB          17.7 LSB          1.001
==============================  =====  ================  ================  ==================

A grid of 72 more profiles spans the range. It takes meas_noise 1, 100 and 10^3 tick^2,
init_var 10^-4, 10^-2, 1 and 10^2 times meas_noise, q_freq 10^-14, 10^-10 and 10^-6 times
meas_noise, and q_phase 0 or its upper limit (0.01, 1 and 1). That holds every corner of
the range, and meas_noise 100 is where the limit of q_phase turns from 10^-2 meas_noise
to 1. The worst word rms is 1.050 times the double-precision filter's, for
(100, 10^4, 10^-8, 1), and the worst p11 ratio is 1.022, for (100, 10^4, 10^-4, 0) with a
gap of 58 before record 2. The script prints both on its ``grid`` line and ends in PASS
after about four minutes.

The filter's arithmetic scales with meas_noise, so profiles whose fields keep the same
ratios to it give nearly the same p11 figures. Two limits of the covariance word act on
those ratios:

- The block exponent follows the larger of p00 and p11, and k cannot go below 0. After
  record 1, p11 is about init_var/2 while p00 is near meas_noise, so Qf is aligned to units
  of about init_var x 2^-23 and g q_freq below that unit is lost. After a gap before
  record 2 the new p11 is about 2 meas_noise/g^2 + g q_freq, and the lost part can be a
  large share of it. With init_var 10^4 meas_noise and q_freq 10^-6 meas_noise, a gap of
  63 leaves p11 20% low (a ratio of 1.205, the same at meas_noise 1, 100 and 10^4). The
  miss begins near init_var 10^3 meas_noise (1.186), and at 10^2 meas_noise the worst is
  1.022. At that ratio m00 keeps 11 bits after record 1. Far above the range, at
  init_var 10^6 meas_noise, record 1 writes m00 = m01 = 0 (design review, D2).
- Qp saturates at 2^37 units of A. Right after a restart the block is init_var, so a gap
  before record 1 saturates Qp where g q_phase is above 2^15 to 2^16 times init_var,
  depending on its mantissa. With q_phase 10^4 times init_var (100, 10^-2, 10^-10, 100), a
  gap of 63 gives a p11 ratio of 1.12. In the range g q_phase is at most 6,300 init_var.

The third limit is the deviation's, 8 ticks per interval, which the double-precision
filter does not have. Where the measurement noise is large and init_var lets the first
records move the deviation further than that, a run can reach the limit. The difference
then decays over hundreds of records, and a q_phase above 1 tick^2 slows that further, so
a few such runs decide a profile's rms. With (10^3, 10^5, 10^-9, 10) the word rms is
2,164 LSB against 1,945 LSB, and 38 of its 187 runs are above the bound alone, each with
the deviation at its limit. At a measurement noise of 10^4 tick^2 the outcome depends on
the draw of the noise even with q_phase 0. For (10^4, 100, 10^-10, 0) the script's own
seeds give 1.081 times the double-precision rms, and five other seed sets gave 1.040 to
1.267, two of them above the bound. A single run at that noise can be far off, as
(10^4, 10^6, 10^-10, 0) with a gap of 48 before record 1 shows at 2,292 LSB against
1,460 LSB. Up to 10^3 tick^2 with q_phase at most 1, two other seed sets over the whole
grid gave a worst word rms of 1.057 times the double-precision filter's.

The range starts at a measurement noise of 1 tick^2. Timestamps are whole ticks, so
rounding alone gives 1/12 tick^2, and a packet network adds far more. With meas_noise 0,
q_phase 0 and init_var 1, the process noise of record 2 aligns to 0 at the prior's
exponent, the whole block is written as 0 and the word stays about one tick per interval
off (65,536 against 3.4 LSB over 3,000 records).

Verification
------------

``tests/filter/run_tests.py`` builds the filter with Verilator at intervals 1, 2 and 3 and
runs 4,000 records each from ``tests/filter/gen_vectors.py``, which computes the expected
write-backs and words with the model. The stream covers restarts, gap resets, released
records, gaps of 1 to 63, phase and timestamp wraps at 2^16, 2^20, 2^24 and 2^32 ticks,
saturated phase errors, forwards from each history depth that the interval allows and
records at exactly ``ISSUE_INTERVAL`` spacing, with profiles that include random and
unnormalized fields. Eight channels run restarts followed by a gap of 2 to 63 before record
1, 2 or 3, with the profiles of the restart runs above, and the generator counts the records
that take the forms k0 R and k1 R, the direct form of p11 and a scale move of two or more.
A second run at interval 2 with one wrong expected word must fail.
