Arithmetic specification
========================

The tracker lanes fit the resonator x0 = a1 x1 + a2 x2 + e to each nozzle's
ringing by two-coefficient recursive least squares with forgetting, and the
extractor turns the final coefficients into frequency, damping and amplitude.
Every step below is bit-exact, and the RTL and the reference model must give
the same integers. How the RTL spreads the steps over its pipeline is free.

Notation
--------

All quantities are integers. A format Qm.f is a two's-complement integer whose
value is the integer divided by 2^f. The operators are:

* ``a * b``, ``a + b``, ``a - b``: exact integer arithmetic, no wrap.
* ``a >>> s``: floor(a / 2^s), an arithmetic shift right.
* ``rnd(a, s)``: (a + 2^(s-1)) >>> s, rounding half up, for s >= 1.
* ``sat(a, n)``: a clamped to the range -2^(n-1) to 2^(n-1)-1.
* ``clamp(a, lo, hi)``: a clamped to lo to hi.
* ``isqrt(a)``: the largest integer y with y*y <= a, for a >= 0.
* ``fw(a, b, t)``: the fixed-width product of a and b, truncated below column t
  (section Fixed-width products).

Fixed-width products
--------------------

Most products of the update are rounded well above their lowest bit. They are
therefore formed as compensated fixed-width modified Booth products, which drop
the partial-product columns below a column t and take the compensation bias
from the Booth encoder outputs (Fixed-width modified Booth multiplier with
error compensation, sections 2 and 3).

The multiplier b, a two's-complement number of even width n, is recoded into
the radix-4 digits and sign flags::

    delta_i = b[2i-1] + b[2i] - 2*b[2i+1]      for i = 0 to n/2 - 1, b[-1] = 0
    s_i     = b[2i+1]

Each digit's partial product is truncated to a multiple of 2^t, toward minus
infinity, and added with the sign of its flag::

    fw(a, b, t) = sum over i of  (-1)^s_i * 2^t * ((|delta_i| * a * 4^i) >>> t)

A digit with 2i >= t keeps its whole partial product, so fw(a, b, 0) = a*b.
In hardware, the rows of the digits with 2i < t lose their columns below t,
and the carry-in that a negative row needs moves from column 2i to column t.
That carry-in is the compensation bias. It makes the truncation error
a*b - fw(a, b, t) the sum of the dropped parts, each with the sign of its
digit, so the parts of positive and negative digits offset each other. The
error's magnitude is below c * 2^t, c being the number of digits with 2i < t,
and it is 0 when a = 0. A digit 0 written as 111 (s_i = 1) adds 0 like any
other zero digit. The multiplier is always the second operand, at its own
width (x1 and x2 have six digits, their products twelve).

Formats
-------

==============  ======  ======  ============================================
quantity        bits    format  range
==============  ======  ======  ============================================
x0, x1, x2      12      Q0.11   samples, -1 to 1
a1, a2          16      Q2.13   coefficients, -4 to 4
p11, p12, p22   24      Q6.17   covariance, -64 to 64
p0              24      Q6.17   ``P_INIT``
g1, g2          20      Q7.12   gain vector P phi
e               16      Q2.13   prediction error, saturated
d               32      Q8.23   lambda + phi' P phi, at least 0.25
r               16      Q0.16   reciprocal of the normalized d
h11, h12, h22   25      Q7.17   g g' / 2^k
hf11 to hf22    26      Q8.17   h after forgetting
j1, j2          24      Q6.17   g e / 2^k
==============  ======  ======  ============================================

Tracker update
--------------

One update takes the state (a1, a2, p11, p12, p22) and the regressors
(x1, x2) of a nozzle and its new sample x0. F is ``TRACKER`` [3:0].

Gain and error::

    g1 = sat(rnd(fw(p11, x1, 11) + fw(p12, x2, 11), 16), 20)
    g2 = sat(rnd(fw(p12, x1, 11) + fw(p22, x2, 11), 16), 20)
    e  = sat(rnd(x0*2^13 - (a1*x1 + a2*x2), 11), 16)

Denominator. The quadratic form is taken from P and the regressors directly,
so it does not depend on the rounding of g. Its multipliers are the exact
24-bit products of the regressors. Only the columns from 22 up are kept,
since the normalization below keeps the 17 leading bits of d, and the error
of the dropped columns lies below 2^11 (section Ranges)::

    q   = (fw(p11, x1*x1, 22) + fw(2*p12, x1*x2, 22) + fw(p22, x2*x2, 22)) >>> 16
    lam = 2^23 - (2^23 >>> F)      if F > 0, else 2^23
    d   = max(lam + q, 2^21)

Normalization. k is the exponent of d, with d in [2^(23+k), 2^(24+k)), so k
lies between -2 and 8::

    k = bitlength(d) - 24
    m = d >>> (7 + k)              # Q1.16, 2^16 <= m < 2^17

Reciprocal by linear interpolation between the 32 table entries below::

    i   = (m >>> 11) & 31
    low = m & 2047
    r   = seed[i] - ((slope[i] * low) >>> 11)

Outer products, aligned by the exponent::

    h11 = sat(rnd(g1*g1, 7 + k), 25)
    h12 = sat(rnd(g1*g2, 7 + k), 25)
    h22 = sat(rnd(g2*g2, 7 + k), 25)
    j1  = sat(rnd(g1*e, 8 + k), 24)
    j2  = sat(rnd(g2*e, 8 + k), 24)

Forgetting multiplies P and the correction by 1 + 2^-F, which stands for
1/lambda. It is applied to all three covariance terms or to none: when any of
p11 + (p11 >>> F), p12 + (p12 >>> F) and p22 + (p22 >>> F) lies outside the 24-bit
range, or F = 0, the sample is taken without forgetting. This keeps P
symmetric and positive definite where scaling one term alone would not::

    if forget:
        pf = p + (p >>> F)         for p11, p12, p22
        hf = h + (h >>> F)         for h11, h12, h22
    else:
        pf = p,  hf = h

Update. The covariance terms are then bounded so that the diagonal terms are
not negative and p12 lies between -m and m, m being the smaller of them::

    u11  = sat(pf11 - rnd(fw(hf11, r, 14), 16), 24)
    u12  = sat(pf12 - rnd(fw(hf12, r, 14), 16), 24)
    u22  = sat(pf22 - rnd(fw(hf22, r, 14), 16), 24)
    p11' = max(u11, 0)
    p22' = max(u22, 0)
    m    = min(p11', p22')
    p12' = clamp(u12, -m, m)
    a1'  = sat(a1 + rnd(fw(j1, r, 16), 20), 16)
    a2'  = sat(a2 + rnd(fw(j2, r, 16), 20), 16)

Here the multiplier r is the 16-bit reciprocal read as an 18-bit
two's-complement number (nine digits). The outer products h and j are exact.

The regressors then move on: x2' = x1, x1' = x0. A sample that does not update
the fit (the first samples of a window, see the interface specification)
leaves a1, a2 and P as they are and only moves the regressors.

Note that lam = 1 - 2^-F while the scaling uses 1 + 2^-F. Their product
differs from 1 by 2^-2F, which is below the rounding of the update for F of 4
or more.

Ranges
~~~~~~

The bound keeps every P that an update writes positive semidefinite:
p11 >= 0, p22 >= 0 and \|p12\| <= min(p11, p22), so p12^2 <= p11 p22. Without
it, the rounding of a nearly singular P, as after a constant or alternating
input, can leave a small negative eigenvalue, which forgetting then grows
during samples without ringing until h leaves its range and P is no longer a
covariance. Before the rounding, the update (1 + 2^-F) (P - g g' / d) is
positive semidefinite whenever P is, since d = lam + phi' P phi exceeds
phi' P phi. The bound is stricter than that: it also cuts p12 where P is
strongly correlated and its diagonal terms differ, which happens in the first
updates after the settle.

For a positive semidefinite P, which is every P read from the state bank
except the start value p0 I with p0 < 0 and the undefined state of a nozzle
that has had no restart window, the formats above hold every
intermediate value, and no saturation but that of e and of the final a1, a2
and P can act:

* P phi lies between -128 + 2^-16 and 128 - 2^-5, since \|x\| <= 1, a
  positive sample is at most 1 - 2^-11 and every term of P lies below 64. The
  fixed-width products of g err by less than 12 * 2^11 in Q.28, which is 3/8
  of g's last bit, so the rounded g stays inside Q7.12 and differs from
  P phi by less than 7/8 of its last bit.
* phi' P phi >= 0, and the fixed-width products of q err by less than
  33 * 2^22 in Q.39, which is 2112 units of d. With lam >= 1/2,
  d >= 2^22 - 2112 and k >= -2, where k = -2 needs F = 1 and
  phi' P phi < 2^-12. Also q < (p11 + p22) \|phi\|^2 + 2^-12 <= 256, so
  d < 2^32.
* (P phi)_i^2 <= p_ii phi' P phi by the Cauchy-Schwarz inequality for P, and
  d < 2^(k+1), so h_ii = g_i^2 / 2^k < 2 g_i^2 / d. With q <= 256 and
  lam >= 1/2, 2 p_ii q / d < 127.76, and g's error adds less than 0.01, so h11
  and h22 lie below 128, the range of Q7.17. \|h12\| <= sqrt(h11 h22) lies
  below 128 too, and hf lies below 1.5 * 128 = 192, the range of Q8.17.
* \|e\| <= 4, so \|j_i\| < 4 (sqrt(p_ii q) + 2^-12) / 2^k. For k >= 0 this
  is below 4 sqrt(128) 2^(-k/2) + 2^-10 < 46; for k = -1, q < 2^-F and it is
  below 64 * 2^(-F/2) + 2^-9 < 46; for k = -2 it is below 2. j stays inside
  Q6.17.

The gain and the correction therefore always match P to within their
rounding, and P keeps tracking
whatever the samples, window lengths, forgetting shifts and warm or restart
windows. A start value p0 < 0 is not a covariance: its first update may
saturate h and j, the bound then writes a positive semidefinite P, mostly 0,
and such a window gives no useful fit. p0 = 0 keeps P at 0 and the
coefficients where they are.

Covariance floor (revision B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B can hold the two diagonal terms above a floor of 1/256 of their
start value. The floor is taken from p0, the 24-bit ``P_INIT`` read as a
two's-complement number, and rounds toward minus infinity::

    floor = p0 >>> 8
    p11w  = max(p11', floor)       if clamp, else p11'
    p22w  = max(p22', floor)       if clamp, else p22'

clamp is ``CONTROL`` [1]. The floor acts on the values written to the state
bank, after the saturation and the bound of the update, and on nothing else: p12, a1 and a2
are written as computed, and the update of the same sample uses the
unfloored terms. A slot that does not update the fit writes its P through the
floor too, so the first slot of a restart window writes max(p0, floor).

=====================  =================  ======================================
p0                     floor              note
=====================  =================  ======================================
0x100000               0x001000 (4096)    reset value, 8.0
0x7FFFFF               0x007FFF (32767)   largest start value
0x000100               0x000001 (1)       smallest positive floor
0x000001 to 0x0000FF   0                  a positive term is never changed
0x000000               0                  P stays 0, the floor changes nothing
0xFFFFFF               0xFFFFFF (-1)      -1 to -256 all give -1
0xFFFF00               0xFFFFFF (-1)
0xFFFEFF               0xFFFFFE (-2)
0xF00000               0xFFF000 (-4096)   -8.0
0x800000               0xFF8000 (-32768)  smallest start value
=====================  =================  ======================================

A negative p0 gives a floor above p0 itself, so the first slot of a restart
window writes the floor in place of p0, and the diagonal terms never fall below
it afterwards.

Reciprocal table
~~~~~~~~~~~~~~~~

seed[i] = min(65535, floor(65536 / (1 + i/32) + 0.5)) and
slope[i] = floor(65536 (1/(1 + i/32) - 1/(1 + (i+1)/32)) + 0.5):

=====  =====  =====  ======  =====  =====  =====  =====  =====  ======  =====
i      seed   slope  |       i      seed   slope  |      i      seed    slope
=====  =====  =====  ======  =====  =====  =====  =====  =====  ======  =====
0      65535  1986   |       11     48771  1108   |      22     38836   706
1      63550  1869   |       12     47663  1059   |      23     38130   681
2      61681  1762   |       13     46603  1013   |      24     37449   657
3      59919  1664   |       14     45590  970    |      25     36792   634
4      58254  1574   |       15     44620  930    |      26     36158   613
5      56680  1492   |       16     43691  892    |      27     35545   592
6      55188  1415   |       17     42799  856    |      28     34953   573
7      53773  1344   |       18     41943  822    |      29     34380   555
8      52429  1279   |       19     41121  791    |      30     33825   537
9      51150  1218   |       20     40330  761    |      31     33288   520
10     49932  1161   |       21     39569  733    |             
=====  =====  =====  ======  =====  =====  =====  =====  =====  ======  =====

Extractor
---------

The extractor takes a completion entry (a1, a2, x1, x2, valid) and gives the
frequency, damping and amplitude, each 16 bits unsigned.

Oscillation test. The poles are a1/2 +- j sqrt(-a2 - a1^2/4), so the fit is
oscillatory when the discriminant is positive::

    disc = (-a2) * 2^13 - ((a1 * a1) >>> 2)      # Q.26
    oscillatory = disc > 0

A window that is invalid or not oscillatory reports verdict 3 and zero
measures. Otherwise:

Pole angle and radius by CORDIC vectoring on (a1/2, sqrt(disc)), both in Q.14.
The angle unit is pi / 2^16::

    y = isqrt(disc)                 # Q.13
    X = a1,  Y = 2*y,  z = 0        # a1 read as Q.14 is a1/2
    if X < 0:  X, Y, z = Y, -X, 32768
    for i = 0 to 15:
        if Y >= 0:  X, Y, z = X + (Y >>> i), Y - (X >>> i), z + T[i]
        else:       X, Y, z = X - (Y >>> i), Y + (X >>> i), z - T[i]
    frequency = clamp(z, 0, 65535)

with T = 16384, 9672, 5110, 2594, 1302, 652, 326, 163, 81, 41, 20, 10, 5, 3,
1, 1 (floor(65536 atan(2^-i) / pi + 0.5)). Both assignments of a step use the
X and Y from before the step. X ends at the CORDIC gain (1.6468) times the
radius, which is removed with 39797 = floor(65536 / 1.646760 + 0.5), from the
gain of sixteen steps::

    radius  = (X * 39797) >>> 16           # Q.14
    damping = clamp(65536 - 4*radius, 0, 65535)

Amplitude. The quadratic form x1^2 - a1 x1 x2 - a2 x2^2 is the squared
envelope times sin^2 of the pole angle for a damped sinusoid. It is formed in
Q.35::

    s = x1*x1*2^13 - a1*x1*x2 - a2*x2*x2
    amplitude = 0                                   if s <= 0
    amplitude = min(65535, isqrt(min(s >>> 3, 2^32 - 1)))   otherwise

The amplitude is therefore in Q0.16 of full scale and depends on the ringing
frequency, which is harmless because it is only compared with the same
nozzle's baseline.

Classifier
----------

For a valid, oscillatory window with measures (f, dm, am) and a record with
baseline (bf, bd, ba), fault count c and valid flag v::

    out = |f - bf| > TOL_FREQ  or  |dm - bd| > TOL_DAMP  or  |am - ba| > TOL_AMP
    verdict = 2 if not v, else 1 if out, else 0
    c' = min(c + 1, 255) if verdict = 1, else c
    if learn:  record = (f, dm, am, 0, valid)
    else:      record = (bf, bd, ba, c', v)

The result reports c' (or 0 after a learn). For verdict 3 the record is
unchanged and the result reports its count c.
