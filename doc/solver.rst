Solver
======

The solver (``lct_solver``) turns the 44 correlation results of a pass into
the damped Gauss-Newton step for the eight taps. It runs on clk_div2. It
scales each tap by its own power of two, adds the damping λI to the scaled
matrix, factors the 8x8 complex matrix as A = LLᴴ, solves by forward and
back substitution, and converts the solution into signed tap words. All
arithmetic is fixed point on 24-bit values. One real 24x24 multiplier,
pipelined, does every product of the factorization and the substitutions.
The reciprocal square root of each pivot comes from ``lct_rsqrt``, which
has a small multiplier of its own. The matrix, L, y and x are held in
flip-flops on a gated clock.

Every step of a new solve is written into the Jacobian history as a record
of 16 rows, so that the sequencer can ask for the same system to be solved
again with another λ after a rejected step.

The bit-accurate model is ``model/solver.py``. Its integer functions are the
reference for every rounding and saturation in this chapter.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Accumulator result, input
     - 36-bit two's complement integer
     - diagonal 0 to 2^35 − 1
   * - Tap scale s_k
     - 5-bit two's complement
     - −8 to 9
   * - Common exponent c
     - 6-bit two's complement
     - −32 to 31
   * - Scaled matrix, damped matrix, L, Jᴴr, y, x
     - Q6.18, 24-bit two's complement
     - −32 to 32 − 2^−18
   * - λ
     - unsigned Q4.12, 16 bits
     - 0 to 0xFFFF (15.9998)
   * - Reciprocal root mantissa r
     - unsigned Q2.21 in 24 bits
     - 1 to 2
   * - Reciprocal root shift q
     - 5-bit two's complement
     - −3 to 8
   * - Product
     - 48-bit two's complement
     -
   * - Sum of products
     - 56-bit two's complement
     -
   * - Step
     - 11-bit two's complement, tap LSB
     - −1023 to 1023

Two operations recur. R(v, n) is rounding by n bits with ties upward,
floor((v + 2^(n−1)) / 2^n) for n > 0 and v · 2^−n for n ≤ 0. S(v) saturates
to 24 bits, that is to [−2^23, 2^23 − 1].

Scaling
-------

Let D_k be the real diagonal entry (JᴴJ)_kk, E_ij the upper entry
(JᴴJ)_ij with i < j, and b_k the entry (Jᴴr)_k. Each tap gets the scale

   s_k = max(−8, floor((n_k − 17) / 2)),

where n_k is the bit length of D_k. The scaled diagonal is
Â_kk = R(D_k, 2s_k), which lies in [2^16, 2^18], or 0.25 to 1.0. Every
scaled diagonal is therefore within a factor of four of the others. The
off-diagonal entries are Â_ij = S(R(E_ij, s_i + s_j)), each component on its
own. They never saturate in practice, because the magnitude of Â_ij is at
most the geometric mean of Â_ii and Â_jj. A tap 2^12 weaker in amplitude than the
strongest has a diagonal 2^24 smaller and a scale 12 lower, and still gets
16 to 18 bits of diagonal.

The eight entries of Jᴴr share one exponent on top of their tap scales. For
every unmasked tap, m_k = max(B(Re b_k), B(Im b_k)) − s_k, where B(v) is the
bit length of v for v ≥ 0 and of −v − 1 for v < 0. With M the largest m_k
(−64 when every tap is masked),

   c = min(31, max(−32, M − 14)),

   b̂_k = S(R(b_k, s_k + c)).

The largest component of b̂ then has a magnitude between 2^13 and 2^14 LSB,
that is 1/32 to 1/16. The 9 bits above it are headroom for the growth of the
solution in the substitutions.

The common exponent is what lets a residual far above the dither solve
correctly. Take a residual of amplitude 1,024 and a dither effect of 32 in
phase on tap 0. Then D_0 = 512 · 32² = 2^19 and b_0 = 512 · 32 · 1024 =
2^24, which needs 26 bits with its sign. The scale is s_0 = 1 (Â_00 = 2^17,
or 0.5), m_0 = 25 − 1 = 24 and c = 10, so b̂_0 = R(2^24, 11) = 2^13. The
scaled solution is x_0 = 2^14 LSB, and the step after unscaling is
−2^14 · 2^(c − s_0 − 18) = −32 dither amplitudes, as expected.

Masking
-------

A tap whose raw diagonal D_k is below mask_threshold (unsigned compare) is
masked. Its scale is 0, its scaled diagonal is 1.0 (2^18), its off-diagonal
entries and b̂_k are 0, its step is 0 and its bit in solve_masked is set.
Because the row and column are those of the identity, the other taps are
solved as if the masked tap did not exist. A dead tap (J_k = 0) has
D_k = 0, so any threshold above 0 masks it. With mask_threshold at 0 and λ
at 0, a dead tap leads to a zero pivot.

Damping
-------

The damped matrix is A = Â + λ · 2^6 · I, because λ in Q4.12 becomes Q6.18
by a shift of 6. The damping is added to every diagonal, masked taps
included. The largest damped diagonal is 2^18 + (2^16 − 1) · 2^6 < 2^23, so
Q6.18 carries 1 + λ_max with a sign bit and no overflow. In the units of the
raw matrix the damping on tap k is λ · 2^(2s_k + 18), between λ · D_k and
4λ · D_k.

Factorization and substitution
------------------------------

The factorization goes column by column, j = 0 to 7. Each column starts with
its pivot, then the seven or fewer entries below it. The forward
substitution runs i = 0 to 7 and the back substitution i = 7 down to 0. Every
element is formed the same way. The starting value times 2^18, less a sum of
exact products, is accumulated in 56 bits. The sum is rounded to Q6.18,
t = S(R(sum, 18)) per component. Except for a pivot, t is then multiplied by
the reciprocal root r of its column and rounded by 21 − q, giving
S(R(t · r, 21 − q)).

.. list-table::
   :header-rows: 1

   * - Element
     - Starting value
     - Sum subtracted
     - Multiplied by
   * - Pivot p_j
     - A_jj
     - Σ_{k<j} L_jk · conj(L_jk)
     - none, goes to the reciprocal root
   * - L_ij, i > j
     - conj(Â_ji)
     - Σ_{k<j} L_ik · conj(L_jk)
     - r_j · 2^(q_j − 21)
   * - y_i
     - b̂_i
     - Σ_{k<i} L_ik · y_k
     - r_i · 2^(q_i − 21)
   * - x_i
     - y_i
     - Σ_{k>i} conj(L_ki) · x_k
     - r_i · 2^(q_i − 21)

The diagonal of L is never formed. Its reciprocal, r_j · 2^(q_j − 21),
replaces it in storage, so the solver has no divider. L, y and x overwrite
the scaled matrix and b̂ in place.

A pivot p_j that is not positive after rounding stops the solve. The solver
sets solve_pivot_fail, returns a zero step and writes the record with
that step and the flag.

The saturation bit of the record is set when either saturation in forming
a y or x element takes effect, that of t or that of t · r. This can
occur only when λ is near 0 and the matrix is nearly singular (a condition
number of about 10^5 in the test case). The solver still finishes the solve,
but the step is not reliable in that case.

Reciprocal square root
----------------------

``lct_rsqrt`` takes a pivot p (Q6.18, 1 ≤ p < 2^23) and returns r (Q2.21)
and q with 1 / sqrt(p · 2^−18) ≈ r · 2^(q − 21).

1. With n the bit length of p, q = floor((18 − n) / 2), and
   u = p · 2^(5 + 2q) (a right shift by one, truncating, when 5 + 2q = −1).
   u lies in [2^21, 2^23) and stands for p · 4^q in [0.25, 1) in Q0.23.
2. The seed is r = T[u >> 17] · 2^13, from a table of 48 entries,
   T[i] = round(256 / sqrt((i + 0.5) / 64)) for i = 16 to 63 (257 to 504).
3. Two Newton steps follow. Each computes w = R(r · r, 22),
   v = R(u · w, 22), e = max(0, 3 · 2^21 − v) and
   r = min(2^23 − 1, R(r · e, 22)).

The relative error is below 2^−20 for every input. The unit multiplies four
bits of one operand a cycle, least significant digit first, and registers
each digit product before adding it. A product takes nine cycles including
the rounding, and one reciprocal root takes about 60 cycles.

Step
----

For an unmasked tap the step in tap LSB is, per component,

   step_k = max(−1023, min(1023, R(−x_k · d, 18 + s_k − c))),

where d is the dither amplitude in tap LSB. Before rounding and
saturation, −x_k · 2^(c − s_k − 18) is the step in dither amplitudes.
Masked taps and a failed pivot give 0. solve_step holds tap k at
[22k + 21 : 22k] as {ΔQ[10:0], ΔI[10:0]}.

Datapath and schedule
---------------------

A complex multiply-accumulate is four real products, issued on consecutive
cycles into the one multiplier. The multiplier has three register stages:
the operands, two 24x12 partial products, and their 48-bit sum. The fourth
stage adds the product to one of two 56-bit sums (real and imaginary) or
rounds it into a result. The starting value of a sum also enters through
the multiplier, as value · 2^18, so the storage needs only two read ports.
Between elements the pipeline drains, because each element reads the one
before it.

The working registers are clocked through ``lct_clock_gate``, enabled
whenever the controller is not idle, with scan_en on the test enable. The
controller and the handshake outputs run on the ungated clock.

.. list-table::
   :header-rows: 1

   * - Phase
     - clk_div2 cycles
   * - Load of the 44 results (52 reads, two of them for Jᴴr)
     - 260
   * - Factorization, 8 pivots and 28 entries of L
     - 1,236
   * - Forward and back substitution
     - 464
   * - Step
     - 64
   * - History, per row
     - 4 plus the store's answer

With the block's own store, solve_ack rises on the 2,140th rising edge of
clk_div2 after solve_req rises for a new record (26.75 µs), and on the
1,851st for a solve from a record (23.14 µs). The count does not depend on
the data, and a failed pivot ends the solve earlier. That store raises
history_ack on the second edge after history_req rises and lowers it on the
first edge after history_req falls. A slower store adds its extra cycles at
each of the 16 accesses of a new record or the 12 of a solve from a record.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Source or use
   * - div2_clk, rst_div2_n
     - in
     - 1 each
     - clock, asynchronous reset (low)
   * - scan_en
     - in
     - 1
     - test enable of the clock gate
   * - solve_req
     - in
     - 1
     - sequencer, four-phase
   * - solve_from_record
     - in
     - 1
     - 1: solve again from the record in solve_slot
   * - solve_slot
     - in
     - 5
     - record slot
   * - solve_lambda
     - in
     - 16
     - λ, Q4.12
   * - record_taps, record_atten, record_energy, record_iteration
     - in
     - 160, 3, 33, 16
     - written into a new record
   * - mask_threshold
     - in
     - 32
     - masking threshold on the raw diagonal
   * - dither
     - in
     - 9
     - dither amplitude, tap LSB
   * - result_data
     - in
     - 72
     - {im[35:0], re[35:0]} of the selected entry
   * - history_rdata, history_ack
     - in
     - 192, 1
     - history store
   * - result_select
     - out
     - 6
     - entry number 0 to 43
   * - solve_ack
     - out
     - 1
     - four-phase
   * - solve_step
     - out
     - 176
     - step per tap
   * - solve_pivot_fail
     - out
     - 1
     - a pivot was not positive
   * - solve_masked
     - out
     - 8
     - masked taps
   * - history_req, history_write, history_addr, history_wdata
     - out
     - 1, 1, 9, 192
     - history store

Every output comes from a flip-flop. After reset solve_ack, history_req,
result_select and the step outputs are 0. A reset during a solve abandons
it.

Solve handshake
---------------

The solver accepts a request on a rising clk_div2 edge where solve_req is
high and solve_ack is low. It takes solve_from_record, solve_slot and
solve_lambda at that edge. The record inputs, mask_threshold and dither
must hold until solve_ack rises. solve_ack rises with solve_step,
solve_pivot_fail and solve_masked valid, and stays high until solve_req
falls. These outputs hold until the next request is accepted.

Correlation results
-------------------

The solver reads the diagonal entries first, because the scales of the
off-diagonal entries depend on them. The order is the eight diagonal entries
(0, 8, 15, 21, 26, 30, 33, 35), the 28 off-diagonal entries in row order
(1 to 7, 9 to 14 and so on), the eight Jᴴr entries (36 to 43) for the common
exponent, then the same eight again for their values.

result_select changes on a clk_div2 edge and then holds for at least five
cycles. The solver samples result_data on the second clk_div2 edge after the
change. result_data must show the new entry within three clk_core edges
after the change and must not move again until result_select changes. A
clk_core register that loads only while div2_last is low meets this with
one or two stages.

History handshake
-----------------

The store is a four-phase handshake on clk_div2.

1. The solver sets history_write, history_addr and, for a write,
   history_wdata, and raises history_req. They hold while history_req is
   high.
2. The store performs the access and raises history_ack. For a read,
   history_rdata must be valid while history_ack is high.
3. The solver samples history_rdata on the first edge where it sees
   history_ack high, and lowers history_req on that edge.
4. The store lowers history_ack once it sees history_req low. The solver
   raises the next request only after it has seen history_ack low.

history_ack may rise in the cycle after history_req rises or any later
cycle. The solver has no timeout, so a store that never answers stops it.
The address is slot · 16 + row. Every access is one whole row. A new record
is written in the order rows 0 to 9 during the load, row 10 after it, and
rows 11 to 15 after the step. A solve from a record reads rows 0 to 10 and
writes row 11 only.

History record
--------------

Row n of slot s is at address 16s + n. Entries are packed from bit 0
upward. A complex entry is {im[23:0], re[23:0]}.

.. list-table::
   :header-rows: 1

   * - Row
     - Bits
     - Contents
   * - 0
     - [24k+23 : 24k]
     - Â_kk, scaled diagonal of tap k, without λ (1.0 for a masked tap)
   * - 1 to 7
     - [48p+47 : 48p]
     - Â_ij for off-diagonal number 4(n − 1) + p, in row order (0,1), (0,2)
       to (6,7)
   * - 8, 9
     - [48p+47 : 48p]
     - b̂_k for k = 4(n − 8) + p
   * - 10
     - [5k+4 : 5k]
     - s_k
   * -
     - [45:40]
     - c
   * -
     - [53:46]
     - masked taps
   * -
     - [56:54]
     - attenuator step (record_atten)
   * -
     - [89:57]
     - baseline energy (record_energy)
   * -
     - [105:90]
     - iteration (record_iteration, the count of completed iterations when
       the solve starts)
   * - 11
     - [175:0]
     - step, as on solve_step
   * -
     - [191:176]
     - λ of that step
   * - 12
     - [159:0]
     - tap words (record_taps)
   * -
     - [160]
     - pivot failure of the first solve
   * -
     - [161]
     - saturation of y or x in the first solve
   * - 13 to 15
     -
     - 0

Unused bits are written as 0.

Solving from a record
---------------------

With solve_from_record set, the solver reads rows 0 to 10 of the slot,
takes Â, b̂, the scales, c and the mask from them, adds the new λ and solves
as above. It rewrites row 11 with the new step and λ and leaves the other
rows alone, so row 12 keeps the flags of the first solve. Because the stored
values are the ones the first solve used, the only difference between the
two solves is λ.

Accuracy
--------

The fixed-point solve is compared with a float64 solve of the same 44
entries, with the same masking and the same damping λ · 2^(2s_k + 18). The
error of the scaled solution x is bounded by

   ``abs(Δx_k) ≤ 4 + κ · 2^−13 · max(abs(x))`` in Q6.18 LSB,

where κ is the condition number of the scaled damped matrix over the
unmasked taps. The term in κ
is the rounding of b̂ to 14 bits and of A to 18 bits, carried through the
solve, with a factor of two of margin. The constant covers the rounding in
the substitutions. The step may differ by 0.5 LSB plus that bound carried to
tap LSB. Because x is in scaled units, a weak tap has a coarser step
resolution in tap LSB but the same resolution in residual, which is what a
Gauss-Newton step needs. On every test case with κ below 10 each step
component is within 1 LSB of the float64 step.

The damping bounds κ. The scaled matrix without damping has eigenvalues
between 0 and 8, so κ ≤ (8 + λ) / λ, about 2,000 at the reset value of
LAMBDA_MIN. At λ = 0 a nearly singular matrix can give an arbitrary step or
a saturated x.

Verification
------------

``tests/test_solver.py`` runs the case files ``tests/cases/solver_*.json``
through the model and the float64 reference.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
   * - ordinary, damped
     - eight live taps, steps within 1 LSB
   * - dead_tap
     - J_3 = 0 is masked, step 0, the others within 1 LSB
   * - weak_tap
     - a tap 2^12 weaker keeps 16 to 18 bits of diagonal and solves
   * - lambda_max
     - λ = 0xFFFF fits the damped diagonal
   * - large_residual
     - Jᴴr = 2^24 against a diagonal of 2^19 solves to −32 dither amplitudes
   * - pivot_fail
     - a zero pivot gives the flag and a zero step
   * - saturation
     - a nearly singular matrix at λ = 0 sets the saturation bit

Each case is also solved again from its record at a second λ.

The unit testbench (``tests/solver/``) drives ``lct_solver`` with the case
files and random cases, using a behavioural source of correlation results
(one or two register stages on clk_core) and a history store that answers
after a random delay. It compares solve_step, solve_pivot_fail,
solve_masked and all 16 record rows bit for bit with the model, after the
new solve and after the solve from the record. ``run_bench.py`` writes the
vectors and runs the simulator.
