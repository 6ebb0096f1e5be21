.. ----------------------------------------------------------------------------
.. solver.rst
.. Solver numerics, storage and schedule
.. ----------------------------------------------------------------------------

==========
Solver
==========

1 Function
==========

The MAC array solves, for each carrier, the 28 x 28 system R w = h. R is the
impairment covariance built from the 17 pulse vectors and the noise entries,
and h is the net response of the 28 fingers. The array accumulates R in the
covariance banks, factors it in place as L D L\ :sup:`H`, runs forward
substitution, scaling by 1/D and back substitution, and writes 28 complex
weights per carrier with one exponent per carrier. Every step is defined
below in integer arithmetic. The reference model implements the same steps,
and the RTL matches it bit for bit.

The notation follows the front-end numerics of the specification.
``rnd(x, n)`` is ``(x + 2**(n-1)) >>> n`` for n > 0 and ``x << -n``
otherwise, ``>>>`` without rounding is the arithmetic shift, and ``sat16``
clamps to [-32768, 32767]. A complex product ``a * conj(b)`` is formed
exactly, with real part ``a.re*b.re + a.im*b.im`` and imaginary part
``a.im*b.re - a.re*b.im``. Rounding and saturation act on each component.

2 Number formats
================

Three formats are used. They are listed in the table below.

========================  ==================================  =========================================
Format                    Fields                              Value
========================  ==================================  =========================================
Entry                     re, im: signed 16 bits              (re + j im) / 2**15
Reciprocal                m: 15 bits in [16384, 32767],       m * 2**(n - 14)
                          n: 0 to 14
Float                     re, im: signed 16 bits, e: signed   (re + j im) * 2**(e - 15)
                          6 bits
========================  ==================================  =========================================

A float is normalized by ``normalize(x, q, emax)``, which takes a complex
integer x of value x * 2**q. Let b be the largest two's-complement width of
the two components (sign bit included) and s = b - 16. The mantissa is
``sat16(rnd(x, s))`` and e = q + 15 + s. If e exceeds emax, the mantissa
becomes ``sat16(m << (e - emax))`` and e = emax. If e is below -32, or x is
0, the result is zero, held as mantissa 0 with e = -32. Unless stated
otherwise emax is 31.

Two floats a and b are added by ``add(a, b)``: with t = max(a.e, b.e), the
sum ``rnd(a.m << 16, t - a.e) + rnd(b.m << 16, t - b.e)`` is normalized with
q = t - 31.

3 Covariance
============

3.1 Accumulation
----------------

Every entry of the lower triangle (row i, column k, i >= k) starts at 0. For
each of the 17 vectors v in turn, every entry becomes
``sat16(A + rnd(v[i] * conj(v[k]), 15))``. After the 17th vector, each noise
entry is added to the real part, ``A.re = sat16(A.re + n)``. The vectors
make the rows and columns of absent fingers 0.

3.2 Normalising shift
---------------------

Let M be the largest real part of a diagonal entry of a present finger after
the noise term. The shift is s = 15 - (bit length of M) when M > 0, and 0
otherwise. Every entry is used in factorization and substitution as
``sat16(A << s)``. In the RTL the shift is applied to the data read in the
first factorization step and to column 0 wherever it is read afterwards, so
that the stored column 0 keeps its unshifted value.

4 Factorization
===============

4.1 Pivot and clamp
-------------------

For column j = 0 to 27, the pivot is D = A\ :sub:`jj`.re, taken after all
updates of the earlier columns. With the floor f = ``cfg_clamp_floor``
limited to [1, 32767], a present finger with D < f gets D = f and counts one
clamp. An absent finger gets D = 32767 and never counts. The clamp count of
an update is the sum over both carriers and feeds ``clamp_event``.

4.2 Reciprocal
--------------

The reciprocal of D (1 <= D <= 32767) is computed as below.

#. n is the number of leading zeros of D in 15 bits, and d = D << n, so
   16384 <= d <= 32767.
#. The seed is x0 = (512 + T[d[13:7]]) << 5, with the 128-entry table
   T[p] = round(2**18 / (2p + 257)) - 512, which lies in [1, 508].
#. The error term is ``e = rnd(d * x0 - 2**29, 11)``.
#. One Newton step gives ``x1 = x0 - rnd(x0 * e, 18)``.
#. m = x1 limited to [16384, 32767].

The result differs from 2**15 / D by at most 1.2 units of the last place of
m over all 32,767 inputs.

4.3 Column update
-----------------

The array keeps the unscaled column A\ :sub:`ij` = L\ :sub:`ij` D\ :sub:`j`
in the banks and forms L\ :sub:`ij` only transiently. For each row
i > j, the row multiplier is the float
``B = normalize(A_ij * m, n - 29, 15)``, which is L\ :sub:`ij` with its own
exponent. Every entry k of the row, j < k <= i, is then updated with the
unscaled entry A\ :sub:`kj` of the pivot column:

``A_ik = sat16(A_ik - rnd(B.m * conj(A_kj), 15 - B.e))``

The update of the diagonal entry gives the next pivot. The imaginary part of
a diagonal entry is never read. The limit emax = 15 keeps the shift of the
update non-negative, and a row multiplier that reaches it indicates a
covariance far from positive definite.

5 Substitutions
===============

5.1 Accumulator
---------------

A substitution row sums products of entries and floats in an accumulator
(acc.re, acc.im, E) of value acc * 2**(E - 30). A term of value
p * 2**(e - 30), where p is an exact complex product of an entry and a float
mantissa, is added as

``t = max(E, e)``, ``acc = (acc >>> (t - E)) + rnd(p, t - e)``, ``E = t``.

Terms are added in the order in which the floats are produced. The
accumulator fits in 38 bits per component.

5.2 Forward substitution
------------------------

For row i = 0 to 27, the accumulator starts at 0 with E = 0 and adds the
products A\ :sub:`ik` * z\ :sub:`k` for k = 0 to i - 1. With h\ :sub:`i`
forced to 0 for an absent finger,

``y = normalize(rnd(h_i << 15, E) - acc, E - 30)`` and
``z_i = normalize(y.m * m_i, y.e + n_i - 29)``.

5.3 Back substitution
---------------------

For row i = 27 down to 0, the accumulator starts at 0 with E = -32 and adds
conj(A\ :sub:`ki`) * w\ :sub:`k` for k = 27 down to i + 1. Then

``c = normalize(-acc, E - 30)``,
``u = normalize(c.m * m_i, c.e + n_i - 29)`` and ``w_i = add(z_i, u)``.

6 Weights
=========

Let W be the largest exponent of a nonzero w\ :sub:`i` of the carrier, and
k the carrier's block exponent. The weight exponent is X = W + 2k + s. If X
lies outside [-32, 31], it is limited and the difference x is carried into
the mantissas. Each weight word is ``sat16(rnd(w_i.m, W - w_i.e - x))`` per
component, with ``wgt_exponent`` = X. A carrier whose weights are all 0
gives data 0 and exponent 0.

The weight wgt_data / 2**15 * 2**X therefore solves the covariance of the
unscaled path gains (Q1.11 full scale as 1.0) and the noise floor against
the net response taken as a Q1.15 value. It does not change with the block
exponent, and the combiner output keeps the scale of the SINR.

7 Accuracy
==========

Accuracy was measured with the reference model against a double-precision
solution of the same vectors and noise entries, as the loss of output SINR,
on random channels of one to six paths with fingers on a half-chip grid.
The table below gives the worst loss of each group of cases at the reset
clamp floor.

=================================================================  ==========
Case                                                               SINR loss
=================================================================  ==========
One path, one finger per antenna, gains 0.09 and 0.9, N0 0.002     < 0.001 dB
17 or 28 fingers, N0 0.002 or 0.02, antennas balanced              0.08 dB
28 fingers, N0 0.02, second antenna 20 dB down                     0.001 dB
17 fingers, N0 0.002, second antenna 36 dB down                    0.003 dB
28 fingers, N0 0.0005, second antenna 20 dB down                   4.9 dB
=================================================================  ==========

In the first case R00 = 0.0101, R10 = 0.081, R11 = 0.812, L10 = 8.0 and
D1 = 0.16, and z0 = 8.9 must be reduced to w0 = 0.11 by back substitution.
The float solution keeps 16 significant bits in z0, so w0 comes out at
0.112 against 0.110.

The last case is limited by the 16-bit covariance entries. The noise
entries are about 16 LSB there, so the smallest pivots carry the rounding
of the 17 accumulations. A clamp floor of 0x0040 to 0x0100 brings the worst
loss of that group below 0.7 dB.

With N0 = 0 and more fingers than the rank of the vectors, pivots are
clamped and the weights follow the clamp floor. With the reset floor
(0x0010) such a carrier can reach the exponent limit of section 6. A floor
of 0x0100 or more keeps the exponent in range.

8 Storage
=========

The four covariance banks C0 to C3 hold both carriers. Entry (i, k) of
carrier c sits in bank (i + k) mod 4, so that entries in one column of
consecutive rows, and consecutive entries of one row, lie in different
banks. The addresses are given in the table below, with
R(i) = sum over i' < i of ceil((i' + 1) / 4).

====================  ===================  =====================================
Content               Bank                 Address
====================  ===================  =====================================
Entry (i, k)          (i + k) mod 4        112c + R(i) + floor(k / 4)
Net response i        i mod 4              224 + 7c + floor(i / 4)
Reciprocal i          (i + 2) mod 4        238 + 7c + floor(i / 4)
Unused                all                  252 to 255
====================  ===================  =====================================

A reciprocal word holds m in bits 14 to 0 and n in bits 18 to 15.

The net responses of both carriers arrive on the response port after each
update start and are written into their words whenever the lane writes
leave the bank port free, so every update solves against its own copy. The
pivot column and the solution vector are held in a 28-entry vector
register of 38 bits (mantissas and exponent) inside the array.

Port A of every bank carries the reads of entries, and port B carries the
lane writes. The response words and the reciprocal words are written on
port B in cycles that no lane write takes, and substitution reads them on
port B. An entry is read only after its previous write has been performed.
The array holds a factorization step until the writes of the same
carrier's previous step have left the lane pipelines, and it starts the
noise pass only after the last write of the 17th vector. A read and a
write of one address therefore never fall into one cycle, and no bypass is
needed.

9 Schedule
==========

The lanes work in groups of ``LANES`` rows, one row per lane, in lockstep
over the column index, so the rows of a group lie in different banks at
every step. The phases of an update are listed below.

#. Accumulation of carrier 0: 17 passes over the lower triangle, one per
   vector, from the bottom group of rows upwards. The vector element of the
   column is broadcast to every lane. Each lane takes the element of its
   next row from the broadcast, and the first pass ignores the old bank
   contents.
#. Noise pass of carrier 0: one entry per cycle as the noise stream
   delivers it. The pass also finds the largest diagonal entry and the
   first pivot.
#. The same for carrier 1.
#. Factorization: carrier 0 column j, carrier 1 column j, carrier 0 column
   j + 1 and so on. Each column first reads the pivot column into the vector
   register, two entries a cycle. The scaler at the centre of the lane band
   forms the row multipliers, one a cycle, and each lane queues up to two of
   them, so the multipliers of the next group are ready when the current
   group ends. The groups run from row j + 1 downwards. The single update of
   row j + 1 gives the next pivot, which is forwarded from the write register
   of lane 0 to the pivot unit.
#. Substitution of carrier 0, forward and back, then its 28 weight writes.
   A group of rows first sums over the elements already known, then each
   row in turn waits for the element of the row above.
#. The same for carrier 1. ``mac_done`` follows the 56th weight write.

The scaler takes each entry of the pivot column before the reciprocal is
known and shifts it to a full 16-bit width. Its product with the reciprocal
mantissa then needs a normalizing shift of 14 or 15 only, which gives the
float of section 4.3 bit for bit. A group issues in the cycle in which the
multiplier of its last lane is formed. Column elements skip the three
pipeline stages that only the vector reads need, and a multiplier that
arrives with the first element of its row goes straight into the lane's row
register. The pivot loop, from the lane result register that holds the
final D\ :sub:`j` to the first lane product with its row multiplier, is
listed below for two lanes.

=====  ==========================================================================
Cycle  Register stage
=====  ==========================================================================
0      lane result register holds D\ :sub:`j`
1      pivot unit input register, after the clamp, the leading-zero count and
       the normalizing shift
2      seed from the 128-entry table
3      Newton step, error term of d x\ :sub:`0`
4      Newton step, product x\ :sub:`0` e
5      rounding and limit, reciprocal register of the carrier
6      scaler product of the first row of the group
7      broadcast register with the first column element, while the multiplier of
       the second lane is rounded on its way into that lane
8      lane input register
9      first lane product
=====  ==========================================================================

Each further lane of a group adds one cycle, so the loop is 10 cycles at
three lanes and 11 at four, as the pivot-loop monitor measured at every lane
count in the runs below. The
reciprocal register is loaded 5 cycles after D\ :sub:`j` in every column,
and the first lane product follows the issue of a group by 3 cycles. In the
test cases the lanes never wait for a reciprocal. Alternating the carriers
hides the loop in every column, and in the last columns the read of the
pivot column from the banks sets the pace, so that the first lane product
follows D\ :sub:`j` by 14 cycles at the least.

The cycle counts of the phases are measured by ``make lanes-sim``, which runs
the workload test of the testbench with ``LANES`` set in a build copy of the
package and a monitor bound to the array. The monitor counts from
``upd_start`` to ``mac_done``. The factorization begins with the first step
wait and the substitution with the wait before the first pass. The vectors
and noise entries come from the pulse builder, which leaves the array waiting
232 cycles for vectors and 48 for noise entries in each update at every lane
count. The weights are bit exact at every lane count. The figures below are
from the RTL of commit 67d2347, whose datapath is that of release 1.4.

=================================  ===========  ===========  ===========
Phase                              2 lanes      3 lanes      4 lanes
=================================  ===========  ===========  ===========
Accumulation and noise passes      8,333        6,157        5,069
Factorization                      4,560        3,468        2,958
Substitution and weights           2,155        2,139        2,089
Total                              15,048       11,764       10,116
=================================  ===========  ===========  ===========

10 Structure and area
=====================

10.1 Lanes
----------

Each lane holds four 16 x 16 multipliers, the complex sum, the rounding
shift, the read-modify-write adder and the substitution accumulator, in the
register stages of section 9. The mode of an element (accumulation,
factorization update or substitution term) is set in the broadcast register
and travels with the element through the lane, so that no decode of the
sequencer state reaches a multiplier. In the substitutions the row multiplier
register is loaded with the bank entry of the element, so that both
multiplier operands come straight from registers. The complex sum adds or
subtracts each product by inverting it with a carry in, and the conjugate of
the sum needs no negation of its own.

10.2 Finish unit
----------------

The finish unit forms the row multipliers of the factorization and the row
results of both substitutions. It holds one two-stage normalizer. A
substitution row uses it three times, for the response minus the row total
(1 cycle after the flush), for the product with the reciprocal (4 cycles
after) and in back substitution for the sum with the forward solution
(8 cycles after). Each operand is held for both stages. A flush waits for the
result of the row before, so flushes are at least 16 cycles apart and the
three uses never overlap.

The widths follow from the numerics. The normalizer chooses its shift so
that each component fits in 16 bits, so the rounded value needs only
17 bits, and it rounds by shifting twice the value and adding one. The
alignment of the response and the alignment of the smaller operand of the
back-substitution sum add their rounding increment in the subtraction or
addition that follows. The pivot unit registers only the 9-bit table entry
of the seed, and for every pivot the error term fits in 12 bits and its
product with the seed in 22 bits.

10.3 Area and timing
--------------------

The table below gives the cells of the MAC array at two lanes, synthesized
alone for the 7.14 ns clock. The covariance banks are counted as macros and
not as cells. The figures are estimates of synthesis.

==============================================  =========  =========
Part                                            Cells      Registers
==============================================  =========  =========
Array control, pipeline and vector register     11,880     2,212
Lane 0                                          10,169     638
Lane 1                                          9,799      638
Finish unit                                     9,768      502
Pivot unit                                      1,649      124
Bank wrappers and collars                       2,242      440
Clock gates                                     2          0
Total                                           45,509     4,554
==============================================  =========  =========

Synthesis spends spare time on area, so its estimate at the clock always
shows little slack (0.12 ns at 7.14 ns). Synthesized for a 6.84 ns clock,
0.3 ns short of the period, the array meets it with 0.07 ns to spare at the
same area, which gives the margin of the array at 7.14 ns.

The pivot loop is 9 cycles at two lanes as listed in section 9, and an
update takes 15,048 cycles in the array at two lanes, 11,764 at three and
10,116 at four.
