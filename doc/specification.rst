.. ---------------------------------------------------------------------------
.. specification.rst
.. Function, numerics, clocking, test and floorplan
.. ---------------------------------------------------------------------------

==============================
Ataraxy-GRK specification
==============================

1 Design
========

Ataraxy-GRK computes the G-RAKE combining weights of a dual-cell HSPA receiver.
Every half slot it takes, for each of two carriers, up to six propagation paths with
a complex gain per receive antenna, a noise floor, up to 28 finger delays over two
receive antennas and the pilot despreads of every finger. It builds the 28 x 28
impairment covariance from the parametric model, factors it as L D L^H, solves for
the weights against the net response and streams 28 complex weights per carrier.
Arithmetic is 16-bit fixed point with one block exponent per carrier and update.

The block is implemented in IHP SG13G2 at 140 MHz as one flat level named ``grk``
(top module ``grk_top``). Its synthesized netlist holds 64,931 cells, two MAC lanes
and 14 SRAM macros. The units are listed below in data-flow order, from the west edge
to the east edge. The estimate was made at two lanes before the RTL was written, and
the cell counts of the table are those of the synthesized netlist of the RTL of
commit 67d2347 without clock gating, as counted by the flow's unit report; the
clock gating step and the TAP and MBIST status registers of release 1.4 give the
64,931. Cells include the logic
of each unit's macro wrappers and collars, and the pivot unit is counted within the
MAC array.

.. list-table::
   :header-rows: 1
   :widths: 15 21 36 10 9 9

   * - Unit
     - Module
     - Function
     - Macros
     - Estimate
     - Cells
   * - Despread ingest
     - ``grk_ingest``
     - writes despreads into the slot history, sums the two completed slots into the
       net response at each update start
     - I0 to I3
     - 2,000
     - 3,620
   * - Record intake
     - ``grk_records``
     - decodes records, sets each carrier's block exponent, scales gains and noise,
       holds one update's parameter set
     - none
     - 2,500
     - 6,560
   * - Pulse builder
     - ``grk_pulse``
     - forms the pulse-weighted path-sum vector for each chip offset from -8 to +8,
       and the noise entries
     - P0, P1, V0, V1
     - 6,000
     - 7,833
   * - MAC array
     - ``grk_mac_array``, ``grk_mac_lane``
     - accumulates outer products and the noise term, LDL^H factorization, forward
       and back substitution
     - C0 to C3
     - 13,500
     - 46,051
   * - Pivot reciprocal
     - ``grk_pivot_recip``
     - clamps each pivot, computes its reciprocal and hands it to the lanes
     - none
     - 2,500
     - in the MAC array
   * - Sequencer
     - ``grk_seq``
     - starts updates, grants the macros to MBIST, status counters
     - none
     - 1,500
     - 603
   * - Weight stream
     - ``grk_weights``
     - ping-pong weight banks and the output stream
     - W0, W1
     - 500
     - 1,241
   * - Register port
     - ``grk_axi_regs``
     - AXI4-Lite register file and pulse-table window, on ``axi_aclk``
     - none
     - 1,500
     - 452
   * - MBIST
     - ``grk_mbist``, ``grk_mbist_collar``
     - March C- controller, and one collar at each macro port inside the unit that
       owns the macro
     - none
     - 1,500
     - 268
   * - TAP
     - ``grk_tap``
     - IEEE 1149.1 controller with IDCODE, BYPASS and the private registers
     - none
     - 400
     - 224
   * - Reset synchronizers
     - ``grk_reset_sync``
     - core and register-file resets
     - none
     -
     - 9
   * - Total
     -
     -
     - 14
     - 31,900
     - 66,861

The design is about twice the estimate. Nearly all of the excess lies in the MAC
array, which takes 46,051 cells against 16,000 estimated for the lanes and the pivot
unit. The estimate did not allow for the floating-point row multipliers and
substitutions of section 4, which keep the unscaled columns in the banks and carry an
exponent with every multiplier and solution element. Each lane therefore holds,
besides its four 16 x 16 multipliers, a rounding shift and a substitution accumulator
with its aligning shift, and comes to about 10,000 cells against 6,500. The finish
unit with its shared normalizer takes about 9,800 cells, and the array control, its
pipeline and the 28-entry vector register of 38 bits about 11,900 (Solver, section
10). Record intake and the pulse builder exceed their estimates mainly through the
1,878 registers that hold one update's parameters (First synthesis and lane count).
The control units (sequencer, register port, MBIST controller, TAP and resets) come
to about 1,500 cells together, against 4,900 estimated.

The number of MAC lanes, ``LANES`` in ``grk_pkg``, was planned at 3, to be set by the
first synthesis to the value from 2 to 4 whose cell count lies nearest 32,000. That
synthesis gave 87,867 cells at three lanes with about 9,300 cells a lane, which puts
two lanes at about 78,500 and four at about 97,200 (First synthesis and lane count).
Two lanes lie nearest the estimate, so ``LANES`` is 2, and the update-time limit is
that of two lanes, 17,000 cycles (section 3.2). The array has since been reduced to
the count above. Two lanes are the smallest accepted value, so the block cannot come
near the estimate, and its planned size is corrected to that netlist's 66,861
cells. The estimate stays in the table above for comparison. Each SRAM type, the
clock gate and the synchronizers have their own wrapper module.

Ports, registers, stream handshakes and ordering rules are specified in the document
Ataraxy-GRK interface and are not repeated here.

2 Function and data formats
===========================

2.1 Despreads and net response
------------------------------

A despread is one complex pilot symbol of one finger, ``{imag[11:0], real[11:0]}`` in
two's complement, tagged with its carrier, finger (0 to 27) and pilot symbol (0 to 9).
Ten pilot symbols make a slot, and a despread with ``dsp_last`` completes the slot of
its carrier. At 140 MHz a pilot symbol arrives every 9,333 cycles and a slot lasts
93,333 cycles. Despreads are accepted at all times outside reset and MBIST, whether an
update runs or not.

The block keeps three slots of each carrier: the slot being written and the two most
recently completed ones. At each update start the net response of every finger is
summed from the completed slots (section 4.4). A finger that was not delivered in a
symbol counts as 0, because each slot is zeroed before it takes its first despread.

2.2 Parameter records
---------------------

Path, finger and noise records arrive on ``path_data``. Their bit layout is given in
Ataraxy-GRK interface, section 4 Path records. The semantics are as follows.

* A path has a delay in eighth chips (0 to 1,023) and a complex gain per antenna in
  signed Q1.11. It is present on an antenna when its record for that antenna arrived
  in this update. Otherwise its gain on that antenna is 0. The path's delay is the
  last one received for that path.
* A finger has an antenna and a delay in eighth chips, and is present when its record
  arrived.
* The noise floor N0 of a carrier is unsigned, in units of 2^-16 of the power of a
  full-scale gain. A carrier without a noise record has N0 = 0.
* Where a set repeats the record of a path on one antenna, a finger or a carrier's
  noise floor, the last one received counts.
* The record with ``last`` closes the parameter set of both carriers. The set is
  emptied when an update takes it or when a refused update drops it.

2.3 Weights
-----------

Every update produces 56 weights, carrier 0 fingers 0 to 27 and then carrier 1
fingers 0 to 27. Each weight is a complex mantissa ``{imag, real}`` in Q1.15 with a
signed 6-bit exponent shared by the 28 weights of its carrier. Absent fingers get the
weight 0. With M the mantissa ``wgt_data`` (each component read as an integer) and
E the exponent ``wgt_exponent``, the weight W = M x 2^E solves R W = h. Here R is the
impairment covariance built from the unscaled path gains (a full-scale gain has unit
amplitude) and the noise floor, and h is the net response in despread LSBs. Section
4.8 gives the same rule in the solver's scaling.

3 Update schedule
=================

3.1 Update start and order
--------------------------

An update starts when all of the following hold: a complete parameter set is
pending, CTRL.enable is 1, no update is running, a weight bank is free, no MBIST
request waits for its grant and no run is granted. A pending MBIST request takes
precedence over a waiting parameter set. A set pending at the end of a run is
refused, since the run clears CTRL.table_valid. If CTRL.table_valid is 0 when the other conditions hold, the update is
refused. The parameter set is then dropped, STATUS.refused is set and no weights are
produced.

Record intake scales the gains and the noise floor of both carriers before the
parameter set becomes pending, which takes up to 85 cycles after the last record. An
update then proceeds in the order below.

#. The pulse builder forms the 17 vectors of carrier 0 (offsets -8 to +8) and hands
   them to the MAC array through V0 and V1 in alternation, starting with V0 at every
   update. It then sends carrier 0's 406 noise entries, row by row, column 0 to row.
   Carrier 1 follows in the same way.
#. Ingest sends the 56 net responses on the response stream, in parallel with the
   vectors. The MAC array keeps a working copy in the covariance banks, so that every
   update solves against an intact net response.
#. The MAC array accumulates each vector's outer product into the lower triangle of
   its carrier's covariance, one pass over the triangle a vector. The lanes work on
   groups of ``LANES`` rows, one row a lane, in lockstep over the column index, and
   the vector element of the column is broadcast to every lane. The noise pass adds
   one entry a cycle as the noise stream delivers it and finds the largest diagonal
   entry.
#. The two carriers are factored column by column in alternation, so that the pivot
   loop of one carrier is hidden behind the column work of the other. Each column
   first reads the pivot column into a vector register, two entries a cycle. The
   first group of rows starts with row j + 1, whose single update gives the next
   pivot. The row multipliers of the next group are scaled while the current group
   runs. The next pivot is forwarded to the pivot unit from the write register of
   lane 0.
#. Carrier 0 is solved by forward substitution, scaling by the reciprocals and back
   substitution, and its 28 weights are written into the free weight bank. Carrier 1
   follows. ``mac_done`` follows the 56th weight write, and the bank is then full and
   is streamed out while the other bank takes the next update.

``path_ready`` is 0 from the acceptance of the last record until the pulse builder has
read its last parameter, and while an update runs, so the next update's records are
taken once the running update has written its last weight. ``upd_active`` runs from the update start until the last weight is
written, and enables the clock gates of the MAC array, the pivot unit and the pulse
builder.

3.2 Update time
---------------

The update time counts from the acceptance of the update's last path record, or from
the acceptance of the previous update's last weight where that comes later, to the
acceptance of its 56th weight. A record set that arrives early waits for the update
before it, and that wait is not part of the update's own time. The limit is 17,000
cycles at two lanes, against 12,000 at three and 10,000 at four.

The work of an update is timed phase by phase in the MAC array, from ``upd_start``
to ``mac_done``, by a monitor bound to the array in the testbench's workload run
(Solver, section 9). ``make lanes-sim`` repeats that run with ``LANES`` at 2, 3 and 4
in a build copy of the package, and the weights are bit exact at each. The figures
below are from the RTL of commit 67d2347, whose datapath is that of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Phase
     - 2 lanes
     - 3 lanes
     - 4 lanes
   * - Accumulation and noise passes, both carriers
     - 8,333
     - 6,157
     - 5,069
   * - Factorization, carriers in alternation
     - 4,560
     - 3,468
     - 2,958
   * - Substitutions and weight writes
     - 2,155
     - 2,139
     - 2,089
   * - Total, ``upd_start`` to ``mac_done``
     - 15,048
     - 11,764
     - 10,116

The array's time is the same for every parameter set. The update time as defined
above (section 12.2) adds the parameter scaling before ``upd_start``, which takes
57 + (k0 + 4) + (k1 + 4) cycles with k0 and k1 the block exponents of the two
carriers (section 4.2), and the stream of the full weight bank after ``mac_done``,
59 cycles with a consumer that is always ready. The update time is therefore the
array's time plus 124 + k0 + k1 cycles. It is shortest with k = -4 on both carriers
(large gains) and longest with k = 11 on both (no path gain and no noise floor). The
workload run, with k0 = -2 and k1 = -1, measures the update times below, and the
extremes follow from them by the scaling term. Only two lanes are implemented.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Update time, cycles
     - 2 lanes
     - 3 lanes
     - 4 lanes
   * - Workload run
     - 15,169
     - 11,885
     - 10,237
   * - Shortest, k = -4 on both carriers
     - 15,164
     - 11,880
     - 10,232
   * - Longest, k = 11 on both carriers
     - 15,194
     - 11,910
     - 10,262
   * - Margin of the longest to the limit
     - 1,806
     - 90
     - -262

Four lanes would miss their limit. The figures hold while despreads arrive at the
rate of section 2.1. Despreads far above that rate hold off the net response
reads that the substitutions wait for, and 7,000 despreads into one bank during an
update took it to 17,082 cycles at two lanes.

Accumulation is the largest phase. The pulse builder needs 84 cycles for a vector,
less than the array spends on one at any lane count, so only the first vector of each
carrier is exposed.

3.3 Pivot loop
--------------

Column j can be scaled only when 1/D_j is at every lane, and D_j is final only after
the last update from column j - 1. The reciprocal must reach every lane within 10
cycles of that update, registers included. D_j is forwarded from the write register
of lane 0 and is never read back from a bank. The stages at two lanes are counted
below from the cycle in which the lane result register holds the final D_j.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register stage
   * - 0
     - lane result register holds the final D_j
   * - 1
     - pivot unit input register, after the clamp to the floor, the leading-zero count
       and the normalizing shift
   * - 2
     - seed x0 from the 128-entry table
   * - 3
     - Newton step, error term of d x x0
   * - 4
     - Newton step, product x0 x err
   * - 5
     - rounding and limit, reciprocal register of the carrier
   * - 6
     - scaler product of the first row of the group
   * - 7
     - broadcast register with the first column element, while the multiplier of the
       second lane is rounded on its way into that lane
   * - 8
     - lane input register
   * - 9
     - first lane product

The loop is 9 cycles at two lanes, so one cycle is spare. Each further lane of a group
adds one cycle, which makes the loop 10 cycles at three lanes, exactly the limit, and
11 at four, which would miss it (Solver, section 9). The reciprocal register is loaded
5 cycles after D_j in every column. Because the carriers are factored in alternation,
the loop is hidden behind the other carrier's column work. In the last columns the
read of the pivot column from the banks, not the loop, sets the pace, and the first
lane product follows D_j by 14 cycles at the least. In the test cases the lanes never
wait for a reciprocal. Each clamp pulses ``clamp_event``, which sets STATUS.clamp and
counts in CLAMP_COUNT.

A monitor bound to the array in simulation measures the loop in every column as the
cycles from the final D_j to the first lane product that uses its reciprocal, less the
cycles in which other work holds it. It reads 9 cycles in columns 0 to 25 and 8 in
column 26, whose group has one row, with the reciprocal register loaded after 5
cycles, in every factorization of the workload, stress, sparse, clamp, imbalance,
history and resets runs.

4 Numerics
==========

The front end and the solver are bit exact. The reference model (``model/grk_model.py``
and ``model/solver.py``) and the RTL give identical weights for every input.

4.1 Conventions and formats
---------------------------

Complex words are ``{imag, real}`` with the real part in the low half, in two's
complement. Rounding and saturation act on each component.

* rnd(x, n) is (x + 2^(n-1)) >>> n, rounding half up with an arithmetic shift. For
  n <= 0 it is x << -n. A plain >>> truncates.
* sat16(x) clamps x to [-32768, 32767].
* bitlen(x) is the number of bits of a positive integer x. width(x) is the number of
  bits of x in two's complement, sign included.
* a x conj(b) is formed exactly, with the real part a.re b.re + a.im b.im and the
  imaginary part a.im b.re - a.re b.im.

The solver uses the three formats listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Format
     - Fields
     - Value
   * - Entry
     - re, im: signed 16 bits
     - (re + j im) x 2^-15
   * - Reciprocal
     - r: 15 bits in [16384, 32767]; l: 0 to 14
     - r x 2^(l - 14)
   * - Float
     - m.re, m.im: signed 16 bits; e: signed 6 bits
     - m x 2^(e - 15)

norm(x, q, E) turns a complex integer x of value x x 2^q into a float, with the
exponent ceiling E (31 unless stated otherwise).

#. b = max(width(x.re), width(x.im)) - 16, m = sat16(rnd(x, b)), e = q + 15 + b.
#. If e > E, then m = sat16(m << (e - E)) and e = E.
#. If x = 0 or e < -32, the result is zero, held as m = 0 and e = -32.

Two floats a and b are added as add(a, b): with t = max(a.e, b.e), the sum
rnd(a.m << 16, t - a.e) + rnd(b.m << 16, t - b.e) is normalised with q = t - 31.

4.2 Block exponent and scaling
------------------------------

For each carrier at update start, with the gains g in Q1.11 integers:

* S_a = sum over the paths present on antenna a of (\|g.re\| + \|g.im\|).
* Q = max(S_0, S_1)^2 + (N0 << 6), in units of 2^-22.
* k is the largest integer in [-4, 11] with Q x 2^(2k) <= 2^21, and k = 11 when Q = 0,
  and k = -4 when no k in the range meets the bound.
* Each scaled gain is gs = sat16(g << (4 + k)) per component, in Q1.15.
* The scaled noise is ns = N0 << (2k - 1) if 2k - 1 >= 0, else rnd(N0, 1 - 2k),
  then limited to 32767.
* The block exponent of the carrier is k (signed, 5 bits).

The bound keeps every sum of scaled gain magnitudes on one antenna below 2^14.5, so
the vectors and the 17 accumulations run at full 16-bit scale with about one bit of
headroom.

4.3 Pulse table, vectors and noise entries
------------------------------------------

The pulse table T[0..192] holds the chip pulse autocorrelation at (t - 96) / 8 chips in
signed Q1.15. Software writes it through the table window into both copies P0 and P1.
Entries 193 to 255 are writable and unused. The reference model uses the raised
cosine with roll-off 0.22, scaled to a peak of 32767 and rounded half up.
Tx(o) = T[o + 96] for -96 <= o <= 96, and 0 otherwise.

For carrier c, chip offset m from -8 to +8 in that order, and a present finger f on
antenna a(f) with delay d_f, the vector entry is

    v_m[f] = sat16(rnd(sum over paths p of gs[p][a(f)] x Tx(d_f - tau_p - 8m), 15))

with the sum of products held in full precision before the rounding. The entry of an
absent finger is 0, and a path absent on the finger's antenna contributes 0.

The noise entry of row i and column j <= i, both fingers present on one antenna, is
n_ij = rnd(ns x Tx(d_i - d_j), 15). It is 0 for fingers on different antennas or an
absent finger.

4.4 Net response
----------------

The net response of finger f of carrier c is the sum of the despreads of f over all
ten symbols of the two most recently completed slots of c at the update start, then
h_f = sat16(rnd(sum, 1)) per component. A finger not delivered in a symbol counts 0,
and a slot not yet completed counts 0. Despreads with a finger above 27 or a symbol
above 9 are accepted and dropped, and set STATUS.despread_error. Despreads accepted
before the update start are included. Fewer than two completed slots of either carrier
at the update start set STATUS.history_short. A refused update does not read the slot
history and sets no history_short. The twenty 12-bit values sum to at most
17 bits, so the rounded response always fits in 16 bits.

4.5 Covariance accumulation and normalising shift
-------------------------------------------------

The covariance of each carrier is the lower triangle A_ik, i >= k, of 406 complex
entries, which starts at 0. Each of the 17 vectors v is added in offset order, and
the noise entries follow:

    A_ik = sat16(A_ik + rnd(v_i x conj(v_k), 15))

    A_ik.re = sat16(A_ik.re + n_ik)

The saturation acts after every addition, so this order is part of the result. The
vectors leave the rows and columns of absent fingers at 0.

The normalising shift is s = 15 - bitlen(M), where M is the largest A_ff.re of a
present finger after the noise term, and s = 0 when M <= 0. Factorization and
substitution use every entry as sat16(A_ik << s). The RTL applies the shift to the
data read in the first factorization step, and to column 0 wherever it is read later,
so the stored column 0 keeps its unshifted value.

4.6 Factorization
-----------------

The floor F is CLAMP_FLOOR limited to [1, 32767], sampled at the update start. For
column j = 0 to 27 the pivot is D = A_jj.re, taken after all updates of the earlier
columns. A present finger with D < F gets D = F and counts one clamp. An absent finger
gets D = 32767, a unit diagonal, and never counts. The clamps of both carriers feed
``clamp_event``.

The reciprocal (r, l) of D is computed as follows.

#. l is the number of leading zeros of D in 15 bits, and d = D << l, so
   16384 <= d <= 32767.
#. The seed is x0 = (512 + S[d[13:7]]) << 5, with the 128-entry table
   S[p] = floor((2^19 + q) / (2q)) - 512 for q = 2p + 257, which lies in [1, 508].
#. The error term is err = rnd(d x x0 - 2^29, 11).
#. One Newton step gives x1 = x0 - rnd(x0 x err, 18).
#. r is x1 limited to [16384, 32767].

Over all 32,767 inputs the result differs from the exact reciprocal by at most 1.02
units in the last place of r.

The banks keep the unscaled column A_ij = L_ij D_j, and L_ij is formed only in the
lanes, with its own exponent. For each row i > j the row multiplier is the float
B_i = norm(A_ij x r, l - 29, 15). Every entry k of the row, j < k <= i, is then updated
with the unscaled entry A_kj of the pivot column:

    A_ik = sat16(A_ik - rnd(B_i.m x conj(A_kj), 15 - B_i.e))

The update of the diagonal entry gives the next pivot. The imaginary part of a
diagonal entry is never read. The ceiling of 15 keeps the shift of the update
non-negative, and a row multiplier that reaches it indicates a covariance far from
positive definite.

4.7 Substitutions
-----------------

A substitution row sums products in an accumulator (acc, t) of value
acc x 2^(t - 30). A term of value p x 2^(e - 30), where p is the exact complex product
of an entry and a float mantissa of exponent e, is added in the order in which the
floats are produced:

    t' = max(t, e), acc = (acc >>> (t' - t)) + rnd(p, t' - e), t = t'

The accumulator fits in 38 bits per component. A scaling by the reciprocal of row i
takes a float (m, e) to norm(m x r_i, e + l_i - 29).

Forward substitution runs over rows i = 0 to 27. The accumulator starts at acc = 0,
t = 0.

#. acc sums A_ik x z_k for k = 0 to i - 1.
#. y = norm(rnd(h_i << 15, t) - acc, t - 30), with h_i = 0 for an absent finger.
#. z_i is y scaled by the reciprocal of row i.

Back substitution runs over rows i = 27 down to 0. The accumulator starts at acc = 0,
t = -32.

#. acc sums conj(A_ki) x w_k for k = 27 down to i + 1.
#. c = norm(-acc, t - 30), and u is c scaled by the reciprocal of row i.
#. w_i = add(z_i, u).

4.8 Weight words
----------------

Let T be the largest exponent of a nonzero w_i of the carrier, k the carrier's block
exponent and s its normalising shift. The unlimited weight exponent is
X = T + 2k + s. If X lies outside [-32, 31], the excess a (X - 31 or X + 32) is carried
into the mantissas, and otherwise a = 0. Each weight mantissa is
sat16(rnd(w_i.m, T - w_i.e - a)) per component, and ``wgt_exponent`` is X - a. A
carrier whose solution is all zero gives mantissas 0 and exponent 0.

With M and E as in section 2.3, the weight M x 2^(E - 15) therefore solves
R W = h x 2^-15, with R built from the unscaled path gains (full scale 1.0) and the
noise floor, and h the net response. It does not change with the block exponent.

4.9 Accuracy
------------

Accuracy is stated as the loss of output SINR of the reference model's weights
against a double-precision solution of the same vectors and noise entries. The table
below gives the worst loss of each group of random channels (one to six paths,
fingers on a half-chip grid) at the reset clamp floor.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Case
     - SINR loss
   * - One path, one finger per antenna, gains 0.09 and 0.9, N0 0.002
     - below 0.001 dB
   * - 17 or 28 fingers, N0 0.002 or 0.02, antennas balanced
     - 0.08 dB
   * - 28 fingers, N0 0.02, second antenna 20 dB down
     - 0.001 dB
   * - 17 fingers, N0 0.002, second antenna 36 dB down
     - 0.003 dB
   * - 28 fingers, N0 0.0005, second antenna 20 dB down
     - 4.9 dB

In the first case R_00 = 0.0101, R_10 = 0.081, R_11 = 0.812, L_10 = 8.0 and
D_1 = 0.16, and z_0 = 8.9 is reduced to w_0 = 0.11 by back substitution. The float
solution keeps 16 significant bits in z_0, so w_0 comes out at 0.112 against 0.110.

The last case is limited by the 16-bit covariance entries. Its noise entries are
about 16 LSB, so the smallest pivots carry the rounding of the 17 accumulations. A
clamp floor of 0x0040 to 0x0100 brings the worst loss of that group below 0.7 dB.
With N0 = 0 and more fingers than the rank of the vectors, pivots are clamped and the
weights follow the floor. With the reset floor (0x0010) such a carrier can reach the
exponent limit of section 4.8, and a floor of 0x0100 or more keeps the exponent in
range.

The model's self-test compares every test case with a clamped solve of the same
covariance in decimal floating point. It fails on a different clamp count, and on a
relative error above 1e-2 unless an entry of that solve leaves the 16-bit format. A
reference weight beyond the weight format requires weights at its limit.

4.10 Covariance bank ports
--------------------------

Port A of every covariance bank carries reads and port B carries writes. The exceptions
are the net-response writes, which take a free port B cycle, and the reads of pivot and
response words during substitution, which use port B. A read of an entry is issued
only after the previous write of that entry has been performed. The array holds each
factorization step of a carrier until the writes of that carrier's previous step have
left the lane pipelines, and the two carriers alternate. A read and a write of one
address therefore never fall into one cycle, and no bypass is needed. The testbench's
macro model flags any cycle in which both ports access one address with a write.

5 Memories
==========

5.1 Macros
----------

The block holds 14 SRAM macros with 18 clock ports. They are listed below with their
contents.

.. list-table::
   :header-rows: 1
   :widths: 10 30 6 16 28 10

   * - Name
     - Macro
     - Count
     - Size (um)
     - Contents
     - Words used
   * - I0 to I3
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 4
     - 596.48 x 118.78
     - 3 slots x 2 carriers x 28 fingers x 10 symbols, two despreads a word
     - 840 of 1,024
   * - P0, P1
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 2
     - 236.80 x 118.78
     - pulse table, one copy each
     - 193 of 256 each
   * - V0, V1
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2
     - 784.48 x 64.36
     - one vector each, ping-pong
     - 14 of 64 each
   * - C0 to C3
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - 702.83 x 136.97
     - 2 x 406 covariance entries, working copy of the 56 net responses, the 56
       pivot reciprocals
     - 924 of 1,024
   * - W0, W1
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 2
     - 416.64 x 118.78
     - 56 weights of one update each, ping-pong
     - 56 of 256 each

The macros take 924,700 um2. In the covariance banks, entries in one column of
consecutive rows, and consecutive entries of one row, lie in different banks, so the
lanes working on a group of rows never meet on a bank. The pivot column and the
solution vector are held in a 28-entry vector register inside the array.

5.2 Word maps
-------------

The word maps are given below. Complex entries are ``{imag[15:0], real[15:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Macro
     - Word map
   * - I0 to I3
     - Slot s (0 to 2) of carrier c owns rows 35 x (3c + s) to 35 x (3c + s) + 34 of
       every bank. Word w = 5 x finger + symbol / 2 of a slot lies in bank w mod 4 at
       row w / 4 of the slot. The even symbol is in bits 23:0 and the odd symbol in
       bits 47:24. Rows 0 to 209 are used.
   * - P0, P1
     - Address t holds table entry t in bits 15:0.
   * - V0, V1
     - Word k (0 to 13) holds ``{entry 2k+1, entry 2k}`` of the vector, entry f
       being finger f.
   * - C0 to C3
     - Entry (i, k) of carrier c lies in bank (i + k) mod 4 at address
       112c + R(i) + floor(k / 4), with R(i) the sum over i' < i of
       ceil((i' + 1) / 4). Net response i of carrier c lies in bank i mod 4 at
       address 224 + 7c + floor(i / 4). The reciprocal of row i of carrier c lies in
       bank (i + 2) mod 4 at address 238 + 7c + floor(i / 4), with r in bits 14:0
       and l in bits 18:15. Addresses 252 to 255 are unused.
   * - W0, W1
     - Address ``{carrier, finger}`` (6 bits) holds the weight mantissa
       ``{imag, real}``. The two exponents of a bank are held in registers beside
       it.

A despread slot is zeroed before it takes its first despread, after reset, after MBIST
and after the previous slot of its carrier completes. The clear steps through the 35
rows of the slot in all four banks at once, in cycles that no despread write or read
needs. Despreads wait meanwhile, so ``dsp_ready`` can fall for about 40 cycles after
a despread with ``dsp_last``. Slots are cleared one at a time, so ``dsp_ready`` can
stay 0 about 40 cycles for each completed slot not yet cleared.

5.3 Access timing
-----------------

Read data arrive 5.0 to 5.6 ns after the clock at the slow corner, and up to 5.85 ns
with the 5% late derate. Every ``DOUT`` bit therefore goes straight into a register
placed at its pin, clocked by the port's gated clock, and all other logic, the MBIST
compare included, follows that register. Read data are usable in the second cycle
after the request and are held until the next read's data arrive.

Address and data inputs need up to 1.08 ns of hold at the slow corner and 0.42 ns at
the fast one. The macro ports are clocked with the registers, with no intentional
lead, and hold is met by the layout flow's hold repair, which inserts delay cells with
a margin of 0.1 ns. This leaves about 5 ns of setup on those inputs. The layout of
run 18 ends with a hold slack of +0.046 ns over all paths (Routing, section 4).
``A_DLY``, ``B_DLY``, ``BM`` and ``BIST_BM`` are tied high. Each port's ``CLK`` and
``BIST_CLK`` pins share one gated clock net.

6 Clocks, modes and port budgets
================================

6.1 Clocks and crossings
------------------------

The block has three clocks, listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - Clock
     - Period
     - Source
     - Logic
   * - ``clk``
     - 7.14 ns
     - core clock pin
     - all but the register file and the TAP
   * - ``axi_aclk``
     - 14.28 ns
     - ``clk`` divided by 2 outside the block, rising edges aligned at the pins
     - register file
   * - ``tck``
     - 50 ns
     - asynchronous
     - TAP

``axi_aclk`` is declared as a clock generated from ``clk`` at its own pin, so every
path between the register file and the core is a timed synchronous path with no
synchronizer. Core status is sampled directly by the register file, and every status
level is held for at least two core cycles. A W1C clear reaches the core as a pulse of
one ``axi_aclk`` cycle (two core cycles), which acts in its first core cycle only. Table-window writes cross with a four-phase
handshake, and the AXI write response waits for the core's acknowledge.

``tck`` is asynchronous to both. The MBIST request level enters the core through a
two-flop synchronizer in the MBIST controller. The MBIST done flag returns through a
two-flop synchronizer in the TAP, and pass, fail and the macro index return as held
data qualified by that flag. Every such crossing and the core reset input are bounded
by a maximum delay of one core period (7.14 ns) and have no hold check.

The scan-mode flop in the TAP drives the test multiplexers directly. It is reset only
by ``trst_n`` and changes only while ``clk`` is stopped, so it is a static signal held
by case analysis in every mode. It is not on a scan chain and has no copy on
``rst_n``.

Uncertainty is 0.21 ns for setup and 0.05 ns for hold on every clock. Timing uses a
5% derate on cell and net delays, late and early.

6.2 Modes
---------

The block is timed in four modes, each with its own constraint file. The table below
gives the clocks of each mode and the signals that each holds by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 10 50

   * - Mode
     - ``clk``
     - ``axi_aclk``
     - ``tck``
     - Held by case analysis
   * - ``func``
     - 7.14 ns
     - 14.28 ns
     - 50 ns
     - scan mode 0; ``scan_en`` and ``scan_in`` 0; ``BIST_EN`` and ``BIST_MEN`` of
       every macro port 0
   * - ``shift``
     - 40 ns
     - 40 ns, same edges as ``clk``
     - 50 ns
     - scan mode 1; ``scan_en`` free and timed, so shift and capture paths are both
       timed at 40 ns
   * - ``capture``
     - 7.14 ns
     - 14.28 ns
     - 50 ns
     - scan mode 1; ``scan_en`` 0
   * - ``mbist``
     - 7.14 ns
     - 14.28 ns
     - 50 ns
     - scan mode 0; ``scan_en`` and ``scan_in`` 0; functional ``MEN`` of every macro
       port 0

In ``capture`` the scan outputs have a multicycle path of five core periods for setup
and four for hold. The proof is in the test procedure. ``scan_out`` is the last
register of its chain gated by scan mode, and that register changes in capture only
at the capture edge. The tester strobes ``scan_out`` only during shift, at the end of
a 40 ns shift cycle, so the first strobe after a capture edge comes at least 40 ns
(5.6 core periods) after it, and the next capture edge, which could change it again,
comes only after the whole chain has been shifted. The scan simulation of the final
netlist asserts this on its tester timing. After a launch and a capture pulse at
7.14 ns it checks that every strobe comes at least five core periods after the last
capture edge, that each chain's first strobe gives the register captured, and that
``scan_out`` holds until then.

6.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. The backward signal
of each stream takes the budget of its forward signals, because the adjacent block
spends the same share of the cycle on it. The budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``dsp_*``
     - ``clk``
     - 2.9 ns
     - 2.9 ns
   * - ``path_*``
     - ``clk``
     - 3.9 ns
     - 3.9 ns
   * - ``wgt_*``
     - ``clk``
     - 2.5 ns
     - 2.5 ns
   * - ``s_axi_*``, ``axi_aresetn``
     - ``axi_aclk``
     - 6.4 ns
     - 6.4 ns
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - ``tck``
     - 20 ns
     - 20 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, in ``shift`` and ``capture``
     - 20 ns
     - 20 ns

Minimum input and output delays are 0. Inputs are driven by ``sg13g2_buf_4`` and the
clock pins by ``sg13g2_buf_8``, and each output drives 20 fF. ``rst_n`` is bounded as
an asynchronous input (section 6.1).

7 Resets
========

Each clock domain has its own reset, as listed below. What each reset alone does at
the ports is given in Ataraxy-GRK interface, section 2 Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 14 18 26 42

   * - Port
     - Domain
     - Minimum pulse
     - Path
   * - ``rst_n``
     - core
     - 4 ``clk`` cycles, ``clk`` running
     - two-flop synchronizer, asserts and releases on ``clk``
   * - ``axi_aresetn``
     - register file
     - 2 ``axi_aclk`` cycles, ``axi_aclk`` running
     - two-flop synchronizer, asserts and releases on ``axi_aclk``
   * - ``trst_n``
     - TAP
     - one ``tck`` period
     - asynchronous, no synchronizer

The synchronized resets both assert and release two cycles after their port, on the
domain clock, so no reset edge crosses untimed between ``clk`` and ``axi_aclk``. They
drive the asynchronous reset pins of the domain's registers and are timed as recovery
and removal. A second core output follows one cycle later and resets only the
``BIST_EN`` registers, so that ``MEN`` and ``BIST_MEN`` are already 0 for a cycle when
``BIST_EN`` falls on a reset abort. In scan mode both synchronizers are bypassed and
the ports drive the resets directly. ``trst_n`` resets the TAP asynchronously and is
released without a synchronizer, so the TAP takes the first TMS edge after release.

A core reset alone loses the update in progress, the pending parameter set, the slot
history, both weight banks, the sticky status bits, the counters and the MBIST
result. The pulse table
keeps its contents, because no reset touches a macro, and CTRL.table_valid keeps its
value unless the reset aborts an MBIST run, which had already cleared it. A table write
waiting in the register file is performed after the core leaves reset.

A register-file reset alone returns CTRL and CLAMP_FLOOR to their reset values. The
sticky status bits, the counters and the MBIST status are held in the core and are
kept. An update in progress completes, because the core samples its configuration at
the update start. A table write interrupted by the reset may or may not have been
performed, and table_valid is 0 afterwards in any case.

A TAP reset alone withdraws the MBIST request, which aborts a run in progress, and
clears the scan-mode flop. The TAP does the same in Test-Logic-Reset reached through
``tms``. The scan-mode flop has no other reset, so the TAP must be reset at power-up,
by ``trst_n`` or by ``tms`` at 1 on five ``tck`` edges, before the block is used.

While a domain is in reset, none of its ports accepts a transfer: ``dsp_ready``,
``path_ready``, ``wgt_valid`` and every AXI ready and valid output are 0. The AXI
ready and valid outputs follow the ``axi_aresetn`` pin itself, so they are 0 from the
first cycle of its reset, as the protocol requires. A transfer
offered in the first cycle after a reset ends waits for its ready, and nothing is
lost.

8 Test
======

8.1 Scan
--------

Every register but those clocked by ``tck`` is replaced by ``sg13g2_sdfrbpq_1`` and
stitched into eight chains, with one ``scan_en`` for all and ``scan_in[c]`` and
``scan_out[c]`` for chain c. The spare registers of section 10.4 are the exception:
they are created after the stitch and join no chain. The rules are the following.

* The chains are cut from one placement order and differ in length by one register at
  most. In run 44 the 8,741 registers outside the TAP form five chains of 1,093 and
  three of 1,092.
* A clock branch is the clock pin, or the first clock gate below the trunk that feeds
  a register, whether the RTL or the gating step placed it. A gate behind another
  gate belongs to the upper gate's branch. After global placement one walk goes from
  register to nearest register over all branches, starting at the southernmost
  register, and a step into another branch counts 100 um longer than it is. The walk
  is shortened by 2-opt under the same measure, so a chain changes branch, and takes
  a lockup latch, only where that saves more than 100 um of wire. In run 44 the mean
  distance between neighbours is 17.5 um after global placement, with 277 changes of
  branch.
* Each of the eight pieces of the walk is given to the port pair, and runs in the
  direction, that brings its ends nearest to its ``scan_in`` and ``scan_out`` pins.
* A lockup latch (``sg13g2_dllrq_1``, reset tied inactive) is inserted wherever a
  chain passes from one clock or clock branch to another. It is transparent while the
  launching register's clock is low, so the next register samples a value held
  through the high phase.
* No chain ends on the first stage of a synchronizer, whose output must reach only
  its second stage.
* ``scan_out[c]`` is the chain's last register ANDed with scan mode, so it is 0
  outside scan mode.
* The TAP, including the scan-mode flop, stays off the chains.

Scan mode is set through the TAP's SCAN_MODE register while ``clk`` is stopped. It
holds every clock gate open, bypasses both reset synchronizers, forces ``MEN``,
``BIST_MEN`` and ``BIST_EN`` of every macro to 0 and enables ``scan_out``. A ``rst_n``
pulse during the test does not leave scan mode. Shift runs at 25 MHz (40 ns) with
``clk`` and ``axi_aclk`` driven alike, and capture at 140 MHz with ``axi_aclk`` at
half that rate. The registers at the macro read pins capture the held outputs of
disabled macros, which are unknown after power-up, so patterns must treat them as
unknown. Scan nets take less than 8% of the routed signal wirelength.

8.2 MBIST
---------

One controller runs March C- (10N operations) through the BIST port of every macro at
140 MHz. The elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and
up r0, over addresses 0 to 255. The controller broadcasts address, operation and
background on the MBIST bus, registered in the controller and again in each collar. A
collar ignores addresses at or beyond its macro's depth, compares its registered read
data with the expected background two cycles after a read and keeps a sticky fail
bit.

The macros are tested in two groups. The A ports of all 14 macros run in parallel, and
then the B ports of C0 to C3. Each group takes 2,560 cycles. The testbench's MBIST run
measures 5,150 cycles from the TAP write that starts the run to the register read
that first shows done (section 12.2), against the limit of 20,000. If the MBIST power
sets the IR drop (section 11), the A ports are split into two groups, which brings a
run to about 7,700 cycles.

A run follows the sequence below. The sequencer grants it only when no update runs
and both weight banks are empty with no weight offered, so MBIST never destroys
unsent weights and ``wgt_valid`` is never withdrawn. A weight consumer that stops
therefore holds off MBIST as well as the updates.

#. On the grant the ports are held, so ``dsp_ready``, ``path_ready`` and ``wgt_valid``
   are 0 until the run ends. ``mbist_active`` rises, which clears CTRL.table_valid ten
   cycles before the first macro access.
#. After 4 cycles MBIST owns the macros. The port clock gates open and the
   functional ``MEN`` is forced 0. The sticky fail bits are cleared.
#. Two cycles later ``BIST_EN`` rises, and two cycles after that the March elements
   run with ``BIST_MEN``.
#. After the last operation ``BIST_MEN`` is 0 for two cycles before ``BIST_EN``
   falls, and four cycles later MBIST lets go of the macros.
#. Ingest empties its slot history, and the result (pass, fail and the lowest
   failing macro index) is set one cycle before done rises.

``BIST_EN`` changes only in a cycle in which ``MEN`` and ``BIST_MEN`` are 0, with both
0 in the cycles before and after, on start, on completion and on abort, as the macro
datasheet requires. Each port's clock gate stays open for a cycle after MBIST lets go
and after ``BIST_EN`` falls, so that the macro sees an idle edge after every change.

A falling request (a 0 written to MBIST_START, or ``trst_n``) aborts the run through
the same closing steps. A core reset aborts it at once: ``BIST_MEN`` falls with the
reset and ``BIST_EN`` one cycle later, by the late reset of section 7. After either
abort the slot history is empty and the table is invalid, and the result is not set.
Done stays 1 while the request stays 1 after a finished run. A finished run is not
repeated until the request has been withdrawn. A core reset clears this, so a request
at 1 when the core leaves reset starts a run.

The result registers change only at the end of a run that was not aborted. Done
falls with the request or at a core reset. A core reset and the start of a run clear
the register port's view of the result, but neither changes the registers themselves. The TAP takes done
through a two-flop synchronizer and captures the result only with that copy, which
lags done by two ``tck`` edges. From done falling to the next change of the result
registers a run takes over 5,100 cycles (36 us), so the TAP never captures them while
they change unless ``tck`` pauses that long between the edge that enters
Select-DR-Scan and the capture edge.

8.3 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its instructions
(IDCODE, BYPASS, MBIST_START, SCAN_MODE and MBIST_STATUS) are listed in Ataraxy-GRK
interface, section 8 TAP and MBIST. ``tdo`` changes on the falling edge of ``tck`` and
is 0 outside Shift-IR and Shift-DR. Test-Logic-Reset, reached through ``trst_n`` or
through ``tms``, clears the MBIST request and the scan-mode flop. The TAP's copy of done is forced 0 from a
MBIST_START write of 1 until the synchronized core done has been seen low, so a second
run never reads the first run's flag. The MBIST status is readable through the TAP
and through the register port.

9 Clock gating and clock tree
=============================

Every clock gate is the latch-based ``sg13g2_slgcp_1``. The RTL's gates stand behind
their wrapper, with the test enable driven by scan mode. The gates of the RTL and
their enables are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Gate
     - Enable
   * - Each of the 18 macro ports
     - a request in this or the previous cycle, MBIST active now or in the previous
       cycle, or ``BIST_EN`` high now or in the previous cycle
   * - Each MAC lane, the pivot unit and the array's solve datapath
     - ``upd_active``
   * - Pulse builder datapath
     - ``upd_start`` or ``upd_active``
   * - Record intake, each finger's and each path's registers
     - a record for that finger or path accepted, or the clearing of the set
   * - Record intake, each path gain of each antenna
     - a path record for that antenna accepted, the scaling of its carrier, or the
       clearing of the set
   * - Record intake, noise floors and scaling
     - a noise record accepted, the scaling steps, or the clearing of the set

The ingest datapath has no gate of its own, because despreads arrive at all times.
I0 to I3 are clocked only on a despread write, a read or a slot clear, and the C-bank
ports open for each net-response write.

A gating step ahead of synthesis adds gates on register enables, under the rules
below. The RTL is not changed.

* Every enable shared by four register bits or more gets a gate, for registers
  clocked from the ``clk`` trunk and for those behind the gates of the MAC lanes, the
  solution datapath and the pulse builder datapath, where the new gate is a second
  one in series. A group of more than 512 registers is split by the clock tree stage
  as the RTL's gates are.
* The TAP (the whole ``tck`` domain) gets no gate, since its instruction and data
  registers must load only in their own states while scan mode is set. The register
  port on ``axi_aclk`` gets none either, so that its tree stays balanced to the core
  tree's.
* The MAC array's own control registers, the pivot unit, the records' gated groups,
  the SRAM read-data registers and the macro collars get no gate.
* The test enable of every new gate is ``scan_en``, not scan mode. Shift opens every
  new gate, capture runs on the functional enables, and with ``scan_en`` at 0 the
  gated netlist equals the RTL.
* An enable must meet the gate's setup check at the slow corner. The gating step
  does not look at timing, so sign-off's timing, which checks each gate's enable pin,
  decides. An enable that missed would keep its multiplexer.

The netlist of release 1.2 has 58 such gates over 1,273 registers, listed below by
unit. Two gates were left without a register once synthesis had removed the unread
registers behind them, and the floorplan removes them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Gates
     - Registers
   * - Ingest
     - 16
     - 235
   * - Record intake
     - 3
     - 51
   * - Pulse builder (behind its datapath gate)
     - 11
     - 349
   * - MAC lanes (behind the lane gates, both lanes)
     - 12
     - 240
   * - MAC solution datapath (behind the solve gate)
     - 7
     - 283
   * - Weight buffer
     - 2
     - 55
   * - Sequencer
     - 3
     - 48
   * - MBIST controller
     - 2
     - 12

The core tree has an insertion delay of at most 3.0 ns and a skew of at most 0.6 ns
over all registers, lockup latches and the 18 macro clock ports, in all four modes at
the slow corner with the 5% late derate. The despreader and combiner balance to the
same tree. The ``clk`` pin sits on the south edge under the channel between the
covariance columns. The tree is budgeted as below, and each clock gate drives at most
512 registers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Section
     - Budget
   * - Root buffer and trunk from the ``clk`` pin to the clock gates
     - 1.6 ns
   * - Clock gate and the levels below it
     - 1.0 ns
   * - Late derate and margin
     - 0.4 ns

The ``axi_aclk`` tree is built to the core tree's mean insertion delay, so the two
clocks keep the edge alignment they have at the pins. Its root is delayed by delay
cells and a trim buffer until its mean arrival lies within 0.05 ns of the core tree's.

The clock tree stage splits every clock gate of more than 512 registers by place into
copies before the tree is built, since the gates of the solve datapath, the lanes and
the pulse builder each drive more. The tree drives each cluster of up to eight sinks
with the kit's 2x buffer or inverter. A gate of the gating step adds a level on its
branch: behind the lane, solution-stage and pulse-datapath gates it is a second gate
in series, which the budget above allows only while the whole tree keeps within the
skew limit. The figures of releases 1.2 (layout run 35), 1.3 (layout run 38) and 1.4
(layout run 44) are listed below, at the slow corner with the 5% late derate, over all registers, lockup latches and macro clock
ports, from ``make clock-insertion`` on the hand-off DEF and SPEF, and the largest
gate from the clock tree stage's report. The four modes give the same figures, since
no case analysis cuts a clock path.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Run 35
     - Run 38
     - Run 44
     - Limit
   * - Core insertion delay
     - 1.928 ns
     - 1.915 ns
     - 1.910 ns
     - 3.0 ns
   * - Core skew
     - 0.343 ns
     - 0.330 ns
     - 0.324 ns
     - 0.6 ns
   * - ``axi_aclk`` mean arrival against ``clk``
     - 0.073 ns
     - 0.072 ns
     - 0.033 ns
     - within 0.30 ns
   * - Registers on the largest clock gate
     - 430
     - 430
     - 432
     - 512

After clock tree synthesis, with placement parasitics, the tree gave 1.968 ns and
0.311 ns. Release 1.1 gave 2.106 ns and 0.460 ns.

10 Floorplan
============

10.1 Outline
------------

The outline is derived from the synthesized area. Every register is counted at the
size of the scan register that replaces it, and the standard cells are grown by 10%
for timing repair, the clock tree and hold buffers. The core then holds that area and
the macros at 52% utilization, 1.4 times as wide as it is high, and the die adds a
10 um margin on each side. The derivation below is that of the gated netlist of
release 1.4, whose clock gates replace the feedback multiplexers of their registers,
as the floorplan reports it. The RTL is that of commit 18d1ef6.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area or size
   * - Standard cells of the netlist
     - 962,735 um2
   * - Scan registers in place of 8,791 registers
     - 127,447 um2
   * - Growth of 10%
     - 109,018 um2
   * - 14 macros
     - 924,676 um2
   * - Design area
     - 2,123,876 um2
   * - Core at 52%
     - 4,084,377 um2
   * - Core, width sqrt(1.4 x area) on the site grid, height on the row grid
     - 2,391.36 x 1,708.56 um
   * - Die, with a 10 um margin
     - 2,411.36 x 1,728.56 um

The rows start on the site and row grid inside the margin, so the core holds
4.076 mm2. Cell and macro area, the spare cells of section 10.4 included, came to
53.0% of it on the final database of release 1.4, and the die is 1.395 times as wide
as it is high. The die of 4,168,180 um2 is 0.4% larger than that of releases 1.2 and
1.3 (2,407.04 x 1,724.78 um), whose netlist had 955,681 um2 of standard cells, and
1.0% smaller than that of releases 1.0 and 1.1 (2,420.96 x 1,736.12 um). The floorplan of section 10.2 keeps its order, and its stacks and
channels shrink with the core. The outline is larger than the estimate of
2,150 x 1,541 um made before the RTL, because the design is twice the estimated cell
count (section 1).

10.2 Macro stacks and channels
------------------------------

The floorplan follows the data flow from the west edge to the east edge, and every
SRAM's pins face the logic that uses them. The macros block Metal1 to Metal4 and
Metal5 runs east to west, so no signal crosses a macro row from north to south. The
macros are therefore placed in back-to-back pairs around interface strips that open
onto named channels. The regions are listed below, with positions in die coordinates
from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Region
     - Contents
     - Place
   * - Ingest stack
     - I0 (R0) over strip A over I1 (MX), then I2 (R0) over strip B over I3 (MX)
     - north-west, x 10 to 607 um, y 1,105 to 1,720 um
   * - West channel
     - 335.5 um between the ingest stack and C0, C2
     - north to south
   * - Covariance column
     - C0, C1 (R0) on the north edge over the lane band over C2, C3 (MX)
     - north-east, x 942 to 2,408 um, y 429 to 1,720 um
   * - Lane band
     - lanes, pivot unit and array control
     - between the bank rows, 1,017 um high
   * - Centre channel
     - 60 um between C0 and C1 and between C2 and C3
     - clock trunk and the lane band's south exit
   * - Corridor
     - 60 um under C2 and C3
     - joins both channels to the stacks below
   * - Vector stack
     - V0 (R0) over the vector strip over V1 (MX)
     - under the corridor at the west end of the covariance column, x 942 to
       1,727 um
   * - Weight stack
     - W0 (R0) over the weight strip over W1 (MX)
     - under the corridor on the east edge, x 1,991 to 2,408 um, 264.5 um east of the
       vector stack
   * - Table stack
     - P0 (R0) over the table strip over P1 (MX), strip in line with the vector
       strip
     - west edge, x 10 to 247 um, y 126 to 423 um, path pins beside it
   * - Records and pulse builder
     - record intake, pulse builder
     - south-west, between the table and vector stacks
   * - Control
     - sequencer, register port, TAP, MBIST controller
     - south, over the pin window

Every bank that the pivot broadcast reads has its pins on the lane band's edge, so
the broadcast never crosses a macro.

The stack sizes follow from the macro sizes, with 60 um strips and channels and a
10 um halo around each macro. They are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stack
     - Width
     - Height
   * - Covariance column
     - 2 x 702.83 + 60 = 1,465.7 um
     - 2 x 136.97 + 1,017.1 (lane band) = 1,291.0 um
   * - Ingest stack
     - 596.5 um
     - 4 x 118.78 + 2 x 60 + 2 x 10 = 615.1 um
   * - Vector stack
     - 784.5 um
     - 2 x 64.36 + 60 = 188.7 um
   * - Weight stack
     - 416.6 um
     - 2 x 118.78 + 60 = 297.6 um
   * - Table stack
     - 236.8 um
     - 2 x 118.78 + 60 = 297.6 um

The core width is the ingest stack, the west channel and the covariance column,
596.5 + 335.5 + 1,465.7 = 2,397.7 um on the core of releases 1.0 and 1.1. The core
height holds the covariance column, the corridor and the weight stack,
1,291.0 + 60 + 297.6 = 1,648.6 um, and leaves a strip of about 61 um under the
weight stack for control and the south pins. The smaller core of release 1.2
(2,387.04 x 1,704.78 um) narrows the west channel by 13.9 um and the strip by
11.3 um, and the stacks keep their sizes. The lane band takes what remains of the core height. At the placement density of 62% over the
column width less two halos, the MAC array's 1,059,355 um2 of cells would need a band
of 1,202 um. The band gets 1,017 um, which the array would fill to 73%, so its cells
are not fenced into the band, and part of the array spreads west and south of the
column.

The floorplan differs from the first floorplan, drawn before the RTL, in the points
below.

* The vector stack takes the west end of the covariance column instead of standing
  60 um west of the weight stack. The gap between the two stacks, which every net
  from the lane band to the south-east passes, is 264.5 um wide. At 60 um it had
  offered 175 tracks to 232 nets (First placements, section 4).
* The ingest stack stays in the north-west corner. The larger die leaves a west
  channel of 335.5 um, where the estimate left 68 um, so the move to the south-west
  that a smaller die would have needed does not arise.
* The despread pins take a window of the west edge under the ingest stack instead of
  the ingest strips (section 10.3).
* The die margin is 10 um. Wider margins were tried, and a west margin of 40 um
  filled with despread nets and overflowed (Routing, sections 3 and 4).
* The lane band carries no fence, as above.

The track counts of the channels against their nets are given in First placements,
section 4, for the two-lane placement of run 4. The implemented layout (run 18) ends
global routing without overflow (Routing, section 4). Utilization is measured as cell
and macro area over core area on the final database.

10.3 Pins
---------

The signal pins are placed as follows. The west edge carries 87 pins. The 37 despread
pins lie in a window from 200 um to 10 um under the ingest stack, beside the despread
registers and the ingest logic placed there, and the 50 record pins lie beside the
table strip. The east edge carries the 47 weight pins beside the weight strip. The
south edge carries 132 pins: ``clk`` within 20 um of the centre channel's axis,
``rst_n`` within 60 um of it, and the register port, the TAP and scan along the rest
of the edge. The north edge carries no signal. Signals route on Metal2 to Metal5,
with east and west pins on Metal3 and south pins on Metal2.

10.4 Spare cells
----------------

From release 1.3 the base layers hold spare cells, so that a later change of
function can be made in the metal and via layers alone. The spares stand in
clusters, and every cluster holds the cells below. The lockup latch, the delay cell
and the diode serve a new register at a change of clock branch, a hold repair and a
long new connection.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - inversion
   * - ``sg13g2_buf_4``
     - 1
     - drive of a long or loaded net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - two-input logic
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - logic and selection
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - register, the chain register of section 8.1, so that it can join a chain
   * - ``sg13g2_dllrq_1``
     - 1
     - lockup latch for a new register at a change of clock branch
   * - ``sg13g2_slgcp_1``
     - 1
     - clock gate
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold delay
   * - ``sg13g2_antennanp``
     - 1
     - antenna diode, pin unconnected
   * - ``sg13g2_tiehi``
     - 1
     - constant 1, output unconnected
   * - ``sg13g2_tielo``
     - 6
     - ties of the cluster's inputs

Every input of a spare but the diode's is tied low by one of the cluster's own six
``sg13g2_tielo`` cells. A cluster has 43 such inputs, the clock, reset and gate pins
included, and each tie cell drives at most 8 of them, the Liberty fanout limit. The
registers and the latch are therefore held in reset with their clock or gate low, and
the clock gate's output stays low. Spare outputs, the ``sg13g2_tiehi`` output and the
diode's pin are left unconnected. The cells are named ``spare_<column>_<row>_<cell><n>``
and their tie nets ``tie_spare_<column>_<row>_<n>``, so ``spare_*`` names the spares
and their tie cells and nothing else. A cluster stands on four rows, 34.56 um wide and
15.12 um high. Its spares cover 342.9 um2 and its tie cells 43.6 um2, 386.5 um2 in all.

The clusters are placed on a grid over the core, so that every standard cell lies
within 250 um, in x plus y, of a cluster's centre. The bound is the longest new
connection that a change should need. On the fitted slow-corner wire values a 250 um
connection is 0.30 kOhm and 42 fF, or 47 fF with sign-off's 1.12 capacitance factor,
which slows a ``sg13g2_nand2_1`` from 0.11 ns to 0.46 ns, 5% of the 7.14 ns period.
The cluster's ``sg13g2_buf_4`` drives such a net in 0.26 ns. The grid divides the core
of 2,391.36 x 1,708.56 um into 12 columns and 8 rows, a pitch of 199.3 x 213.6 um,
and its points are the centres of the parts. A cell in a part then lies at most
206.4 um from its point, and 43.6 um are left for points that must move. A point on a
macro or its halo, in a named channel (the west channel beside the banks, the centre
channel and the corridor of section 10.2) or within 15 um of the core's edge, where
the pin windows and port buffers lie, moves to the nearest legal place within half
a pitch. The three points on the ingest stack have none and are dropped. Four
clusters take the grid point nearest the ports of their unit instead, as listed
below, and the design has 93 clusters. On the final database of layout run 44 the
farthest cell lies 239.6 um from a cluster's centre.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Unit
     - Ports
     - Cluster
     - Distance
   * - Ingest logic
     - ``dsp_*`` on the west edge
     - ``spare_0_4``
     - 46.7 um
   * - Weight stack
     - ``wgt_*`` on the east edge
     - ``spare_11_0``
     - 47.0 um
   * - Control block
     - register port, TAP and scan pins on the south edge
     - ``spare_4_0``
     - 33.7 um
   * - Lane band
     - its south exit, the mouth of the centre channel at the south banks
     - ``spare_8_2``
     - 31.5 um

Distances run from the cluster's centre to the nearest port of the unit, in x plus
y, and are bounded by 100 um. The 93 clusters hold 1,860 spares and 558 tie cells,
35,941 um2 in all. The spares are 2.41% of the design's 77,109 standard cells,
fillers not counted, against a required 1%.

The outline of section 10.1 is sized from the synthesized netlist, which holds no
spare, and its 10% growth is kept for repair, the clock tree and hold cells. The
spares therefore raise utilization, from 52.1% in release 1.2 to 52.7% of the same
core on the final database, within the floorplan check's band of 52% plus or minus
2. The die, the core, the macros and every pin are those of release 1.2.

The clusters are created after global placement, after the scan swap of the gating
step and after the scan stitch, so no chain takes a spare. They are placed FIXED, and
detailed placement legalizes the logic around them. The combinational spares, the
tie cells and the tie nets are ``dont_touch``, so no repair, recovery or buffer
removal sizes, removes or buffers them. The spare registers, latch and clock gate
are not, because a ``dont_touch`` register stops the clock tree builder, and the
project's spare check covers them. Every flow script that finds cells by master
leaves ``spare_*`` out.

11 Power grid and IR drop
=========================

11.1 Grid
---------

The grid is listed below by layer.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Layer
     - Straps
     - Use
   * - Metal1
     - 0.44 um rails
     - standard-cell rows, joined to TopMetal1 by via stacks
   * - Metal5
     - 2.0 um at 16 um pitch
     - over each SRAM only, across its Metal4 supply pins (``VDD!`` and
       ``VDDARRAY!`` to VDD, ``VSS!`` to VSS), joined to TopMetal1
   * - TopMetal1
     - 2.2 um at 75.6 um pitch
     - north to south over the whole core
   * - TopMetal2
     - 2.2 um at 75.6 um pitch
     - east to west, stopping short of the edge straps
   * - TopMetal2 edge straps
     - VDD 9 um, VSS 10 um, 5 um apart
     - one VDD and one VSS strap along each of the north and south edges, VDD
       nearer the die edge

The 16 um pitch over the SRAMs lets a 2 um VDD strap land on the ``VDDARRAY!`` window
of the 64 x 64 macro, which covers only 18.9 um of its height.

11.2 Supply pins
----------------

Each rail has six pins on TopMetal2, three on each of the north and south edges. Every
pin is a TopMetal2 rectangle 20 um along the edge that starts at the die edge and
reaches across its edge strap, and the same rectangle is drawn as metal of its net.
VSS has a pin at each end of its strap, where the VSS strap reaches beyond the VDD
strap, and one in the middle of the edge. The middle pin is a finger from the VSS
strap through a cut in the VDD strap to the die edge. VDD has a pin at each end of its
strap and one at the west end of the cut. The power-grid script draws the straps, the
cut, the finger and the pins (``flow/pdn.tcl``, ``flow/pdn_pins.tcl``), and stops if
any two wide TopMetal2 shapes of the two rails lie closer than 5 um. Release 1.0 had
20 x 10 um pins on the straps, none at the die edge, and its VDD strap covered the
middle VSS pin of each edge. Release 1.1 drew the same pins as release 1.2 by a
metal-only ECO, with the VDD straps narrowed to 9 um.

The sizes come from the kit's TopMetal2 rules, listed below with what each sets.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Rule
     - Value
     - Sets
   * - TM2.a
     - width at least 2.00 um
     - no shape of the edge is narrower than 10 um
   * - TM2.b
     - space at least 2.00 um
     - every space between the rails, which is at least 5 um
   * - TM2.bR
     - 5.00 um between lines where one is wider than 5 um and they run in parallel
       for more than 50 um (recommended)
     - the space between the edge straps, and between each pin or finger and the
       other rail
   * - TV2.a, TV2.b, TV2.c, TV2.d
     - cut 0.90 um, space 1.06 um, enclosure 0.50 um
     - five cut rows under each 10 um strap, 5 x 0.90 + 4 x 1.06 + 2 x 0.50 = 9.74 um
   * - DC current
     - 16 mA a micrometre of width on TopMetal2
     - the finger's width

Both edge straps are 10 um wide with 5.0 um between them, so the pair's pitch is
30 um, and their TopVia2 arrays keep five cut rows. The finger is as wide as a pin,
20 um, and carries up to 320 mA, far more than one rail draws at 1.25 times the
sign-off power (section 11.3). The cut leaves 5.0 um between the finger and each half
of the VDD strap, so it is 30 um long, and the TopVia2 array inside it is removed.
Both halves of each VDD strap stay joined to VDD through the TopMetal1 straps under
them, each with 15 TopVia2 arrays. The middle VDD pin ends at the cut, 5.0 um from
the finger. The pins of release 1.2 are listed below, in um from the south-west
corner of the 2,407.04 x 1,724.78 um die.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - Net
     - Pin
     - x
     - y, south edge
     - y, north edge
   * - VDD
     - west
     - 84.58 to 104.58
     - 0 to 18.34
     - 1,694.34 to 1,724.78
   * - VDD
     - middle
     - 1,184.68 to 1,204.68
     - 0 to 18.34
     - 1,694.34 to 1,724.78
   * - VDD
     - east
     - 2,334.78 to 2,354.78
     - 0 to 18.34
     - 1,694.34 to 1,724.78
   * - VSS
     - west
     - 46.78 to 66.78
     - 0 to 33.34
     - 1,679.34 to 1,724.78
   * - VSS
     - middle (finger)
     - 1,209.68 to 1,229.68
     - 0 to 33.34
     - 1,679.34 to 1,724.78
   * - VSS
     - east
     - 2,372.58 to 2,392.58
     - 0 to 33.34
     - 1,679.34 to 1,724.78

The cut in each VDD strap runs from x = 1,204.68 to 1,234.68 um. The edge straps lie
at y = 8.34 to 18.34 um (VDD) and 23.34 to 33.34 um (VSS) on the south edge, and at
1,679.34 to 1,689.34 um (VSS) and 1,694.34 to 1,704.34 um (VDD) on the north edge.
The abstract leaves every pin open on TopMetal2 from the die edge, so the chip can
feed all twelve.

11.3 IR drop
------------

Static IR drop must stay within 2% of the supply per rail at 1.25 times the higher
power of back-to-back updates and a full MBIST run. Because the drop scales with the
power, this is 1.6% at the workload's own power, which is the limit that sign-off
checks. The sign-off workload is whichever of the two runs draws more, and the other
is reported alongside. The limit is the block's whole share, and the chip's grid
outside the supply pins adds its own drop. Power and drop figures are estimates. Each
SRAM is represented by its abstract and its Liberty power, and the drop inside a macro
is not included. The layout flow's own estimate on run 14, with the flow's default
activity in place of the workload's, gave 25.2 mV on VDD and 18.4 mV on VSS (2.1% and
1.5% of 1.2 V) (Routing, section 5). The sign-off drop check with the workload's power
decides.

The sign-off check feeds each rail only at its six pins. With the pins of section
11.2, release 1.4 drops 0.61% (7.29 mV) on VDD and 0.50% (5.96 mV) on VSS at the
workload's power, so the chip's grid has 1.24% and 1.38% of the supply left at 1.25
times that power. Releases 1.2 and 1.3 dropped 0.57% and 0.48%, and 0.57% and 0.47%.

11.4 Power
----------

The workload power of the block at the typical corner is listed below by class,
before and after the clock gating of section 9, as sign-off measures it on the
locked workload of two back-to-back updates. The limit is 58.0 mW, a tenth below
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - Clock network
     - 15.30 mW
     - 11.23 mW
     - 11.16 mW
     - 12.28 mW
   * - Registers and latches
     - 33.22 mW
     - 27.68 mW
     - 27.67 mW
     - 28.00 mW
   * - Combinational cells
     - 9.78 mW
     - 9.57 mW
     - 9.45 mW
     - 9.57 mW
   * - SRAM macros
     - 6.15 mW
     - 6.14 mW
     - 6.14 mW
     - 6.15 mW
   * - Total
     - 64.44 mW
     - 54.62 mW
     - 54.43 mW
     - 56.00 mW

From release 1.1 to 1.2, registers and latches draw 5.54 mW less and the clock
network 4.07 mW less. Layout runs 33 and 34, which differ only in the clock tree's 2x leaf drivers
(section 9), drew 57.26 and 54.50 mW. In release 1.3 the 2,418 spare and tie cells
draw 0.44 uW of leakage at the typical corner and nothing else, and the recovery
stage's downsizing resized 3,298 cells, where it resized none in release 1.2. Release
1.4 draws 1.57 mW more than release 1.3: its clock tree has 3,430 cells against
2,915 and draws 1.12 mW more, and its 276 lockup latches, against 144, some 0.27 mW
more. The MBIST run draws 39.10 mW, less than the workload.

12 Verification data
====================

12.1 Test case files
--------------------

Each test case is a folder ``tests/cases/NAME`` written by the case generator from the
reference model. All files are hexadecimal, one value a line, and are read by the
testbench from the project root. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - File
     - Lines
     - Content
   * - ``table.hex``
     - 256
     - 4 digits, pulse table entries 0 to 255 (193 to 255 are 0000)
   * - ``events.hex``
     - up to 8,192
     - 13 digits, [51:48] event kind and the payload below, ending with kind F
   * - ``expected.hex``
     - 56 an update
     - 10 digits, [37:32] ``wgt_exponent`` and [31:0] ``wgt_data``, in stream order
   * - ``config.hex``
     - 4
     - clamp floor, number of updates, expected total clamp count, expected
       history_short (0 or 1)

The event kinds are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Kind
     - Event
     - Payload
   * - 0
     - despread
     - [34] last, [33] carrier, [32:29] symbol, [28:24] finger, [23:0] data
   * - 1
     - path record
     - [47:0] record
   * - 2
     - idle on the despread stream
     - number of cycles
   * - 3
     - idle on the record stream
     - number of cycles
   * - F
     - end
     -

The testbench splits the events into two queues (kinds 0 and 2, kinds 1 and 3) and
drives each in its own order and independently, each item waiting for its port's
ready.

12.2 Measured figures
---------------------

The testbench prints two figures that sign-off checks against the limits. They are
defined and measured as listed below, in the workload and MBIST runs at 7.14 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 50 14 16

   * - Figure
     - Definition
     - Measured
     - Limit
   * - ``update_cycles``
     - ``clk`` cycles from the acceptance of an update's last path record, or of the
       previous update's last weight where that comes later, to the acceptance of its
       last weight, for the worst update of the run
     - 15,169 (15,194 for the longest set, section 3.2)
     - 17,000 at two lanes
   * - ``mbist_cycles``
     - ``clk`` cycles from the falling ``tck`` edge of the Update-DR that writes 1 to
       MBIST_START to the register read of MBIST_STATUS that first shows done
     - 5,150
     - under 20,000

``update_cycles`` is the number of ``clk`` cycles from the edge that accepts the
record, or the previous weight, to the edge that accepts the last weight, that is
the difference of the two edges' cycle numbers.
``mbist_cycles`` includes the request synchronizer and up to one register read. The
workload's second record set arrives early and waits for the first update, and that
wait is not counted. The UPDATE_CYCLES register counts in the same way from the last
record alone, so
each test case checks that it equals the plain latency of its last update, which the
testbench prints beside the figure.

The sign-off limits bound ``update_cycles`` at 17,000 cycles, the figure for two
lanes, and ``mbist_cycles`` below 20,000.
