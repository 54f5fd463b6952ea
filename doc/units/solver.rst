==========================
Solver
==========================

1. Function
===========

The solver turns the 23 correlations of a slot and the channel estimate h
into the 12 equalizer weights and the output shift of the slot. It
normalizes the correlations to one exponent, builds the 12 x 12 Hermitian
block-Toeplitz matrix with diagonal loading, factors it by a bounded-pivot
Cholesky recurrence, solves L y = h and L^H w = y, and scales w so that the
equalizer output has about 128 LSB rms. The factor, the intermediate vectors
and the weights are written into one of two solver memories, selected by
``desc.bank``. The equalizer reads the weights of the other bank through
port 1 of the same memories.

Three modules take part. ``solver`` (``u_solver``) holds the sequencer, the
shared complex multiplier and the number formats. ``reciprocal_sqrt``
(``u_solver.u_rsqrt``) computes the reciprocal square roots.
``solver_ram`` (``u_solver.u_ram[0..1]``) wraps one
``sky130_sram_1kbyte_1rw1r_32x256_8`` each.

2. Operation
============

A ``start`` pulse begins a solve. ``desc``, ``h_re`` and ``h_im`` must be
held from ``start`` until ``done``, and the correlation bank must not
change in that time. A ``start`` is ignored from the cycle after the
accepted one up to the cycle before ``done``.

The solve runs the following steps in order, each after the previous one
has finished:

1. Read the 23 correlations and find the common exponent.
2. Read the two diagonal correlations and form the loading.
3. Factor the matrix, one column at a time.
4. Solve L y = h, then L^H w = y.
5. Form the output power, its reciprocal square root and the weights.
6. Write the weights and ``out_shift``.

``done`` is high for one cycle after the last memory write. ``clamp`` is
high for one cycle for every pivot raised by the pivot rule (section 3.4),
at most 12 times per solve. The cycle count is given in section 6.

3. Arithmetic
=============

All values are two's complement integers unless stated. The following
operators are used throughout.

======================  ==================================================
Operator                Meaning
======================  ==================================================
v >> k                  Arithmetic shift right, which is floor(v / 2^k)
shift(v, k)             floor(v x 2^k) for any integer k, so a left shift
                        for k >= 0 and v >> -k otherwise
rnd(v, k)               (v + 2^(k-1)) >> k for k >= 1, and v x 2^-k for
                        k <= 0
sat16(v)                Saturate to -32,768 to 32,767
nb(v)                   The smallest n >= 0 with -2^n <= v < 2^n
nb(z), z complex        max(nb(Re z), nb(Im z))
bits(v), v >= 0         Bit length of v, so bits(0) = 0 and bits(1) = 1
``|v|``                 True absolute value
======================  ==================================================

An operator applied to a complex value acts on its real and imaginary parts
alike. A complex product is (a + jb)(c + jd) = (ac - bd) + j(ad + bc),
computed exactly.

3.1 Normalization
-----------------

Correlation c (0 to 22) is read from the bank as ``rd_re`` and ``rd_im``,
36 bits each. Index c holds R0(0,0), R0(0,1) and R0(1,1) at 0, 1 and 2, and
Rm(a,b) at 3 + 4(m - 1) + 2a + b for lags m = 1 to 5. The imaginary parts
of R0(0,0) and R0(1,1) are ignored everywhere and taken as zero.

The common exponent is set by the largest component:

.. code-block:: text

   n = max of nb(v) over the 44 used components (real and imaginary parts)
   s = 28 - n                         s in [-7, 28]
   a_c = shift(R_c, s)                each component in [-2^28, 2^28)

For an all-zero bank n = 0 and s = 28. The normalized value of the
correlations is a = R x 2^s, and s is carried to the output scaling.

3.2 Matrix and loading
----------------------

Matrix entry (i, j) belongs to antenna i mod 2 at window position
floor(i / 2). With j1 = floor(i / 2), j2 = floor(j / 2), a = i mod 2 and
b = j mod 2, block (j1, j2) is R_{j1-j2} for j1 >= j2 and the conjugate
transpose of R_{j2-j1} otherwise. The factorization reads the lower
triangle only, as listed in the next table.

==========================  ============================================
Entry, i >= j               Value
==========================  ============================================
i = j, a = 0                Re a_0 + lambda
i = j, a = 1                Re a_2 + lambda
j1 = j2, i = j + 1          conj(a_1)
j1 > j2                     a_c with c = 3 + 4(j1 - j2 - 1) + 2a + b
==========================  ============================================

The loading lambda and the bound exponent G are formed from the two
diagonal correlations:

.. code-block:: text

   d00    = Re a_0
   d11    = Re a_2
   delta  = (d00 + d11) >> 13                  17-bit signed
   lambda = max((LOADING x delta) >> 4, 2^12)   LOADING = desc.loading, unsigned
   G      = bits(max(d00, d11, 0) + lambda)     13 to 30

lambda is LOADING x 2^-16 times the mean diagonal, with the mean diagonal
truncated to its upper 17 bits. The floor 2^12 lies between 2^-16 and
2^-15 of the largest normalized entry, so a loading register of zero still
leaves a positive loading and pivot floor. 2^G is the power of two above
the largest loaded diagonal, and stands for gamma in the pivot rule.

3.3 Accumulator and alignment
-----------------------------

Every sum of the factorization and the substitutions is formed in one
42-bit complex accumulator. A term is an integer P (a product or a shifted
input, at most 2^31 in magnitude per part) with an exponent e, and enters
the accumulator as

.. code-block:: text

   term(P, e) = shift(P, 6 - min(E - e, 63))

where E is the largest exponent among the terms of that sum, given with
each sum below. The accumulator therefore keeps six bits below the largest
term. In the factorization every exponent is 0, so a term is P x 64.

A nonzero accumulator value acc is normalized to a 16-bit mantissa:

.. code-block:: text

   u = 15 - nb(acc)                    u in [-26, 15]
   m = shift(acc, u)                   each part in [-2^15, 2^15)

At least one part of m then has a magnitude of 2^14 or more, and acc is m x
2^-u. A vector element in floating point is a pair (m, e) worth m x 2^e,
with m a 16-bit complex mantissa and e a 12-bit signed exponent. A zero
element has m = 0 and e = -1024, the zero exponent.

3.4 Factorization
-----------------

Columns j = 0 to 11 are factored in order. Column j forms every entry of
the column from the entries of the earlier columns of L:

.. code-block:: text

   for i = j to 11:
       acc = A(i, j) x 64 - sum over k < j of term(L(i,k) conj(L(j,k)), 0)
       c(i) = acc >> 6                   exact, each part below 2^35
       if i = j:  cd = Re c(j)
       if i > j:  (mc(i), uc(i)) = normalized acc, written to word 80 + i

The pivot of the column is then chosen:

.. code-block:: text

   theta = max of |Re c(i)| and |Im c(i)| over i > j    (0 for j = 11)
   v     = max(0, bits(theta) - 17)
   T     = theta >> v                                    17 bits
   bound = shift(T x T, 2v - G)                          below 2^60
   p     = max(|cd|, lambda, bound)
   clamp = (p > |cd|)

A pivot raised above ``|cd|`` is counted with one ``clamp`` pulse. The bound
keeps every part of L below 2^(G/2), at most 2^15, so the factor fits 16
bits even where the matrix is indefinite. The pivot's reciprocal square
root (section 3.5) gives R and e with 1/sqrt(p) = R x 2^-q, q = 25 + e, and
q is in 23 to 46. The column below the diagonal is then scaled:

.. code-block:: text

   for i = j + 1 to 11:
       L(i, j) = sat16(rnd(mc(i) x R, uc(i) + 6 + q))

The shift uc(i) + 6 + q is never below 3. L(i, j) is a fixed-point value on
the scale of the normalized matrix, so L L^H is close to A.

3.5 Reciprocal square root
--------------------------

``reciprocal_sqrt`` takes a positive integer z (up to 60 bits) and a
signed exponent f, and returns R and e with R x 2^-(25 + e) close to
1 / sqrt(z x 2^f). Pivots use f = 0. The steps are exact integer
operations on unsigned values:

.. code-block:: text

   e  = floor((bits(z) + f - 17) / 2)
   M  = shift(z, f - 2e)                 M in [2^16, 2^18)
   y  = SEED[M >> 12] x 2^8              SEED indexed 16 to 63
   repeat twice:
       t = (y x y) >> 17
       u = (M x t) >> 17
       v = (3 x 2^16 - u) >> 1
       y = (y x v) >> 16
   R  = min(y, 2^17 - 1)                 17 bits unsigned

SEED[i] = floor(2^11 / sqrt(i + 0.5) + 0.5), a 9-bit value. The table is
listed below, eight entries a line from index 16.

.. code-block:: text

   16:  504 490 476 464 452 442 432 422
   24:  414 406 398 391 384 377 371 365
   32:  359 354 349 344 339 334 330 326
   40:  322 318 314 311 307 304 300 297
   48:  294 291 288 285 283 280 277 275
   56:  272 270 268 266 263 261 259 257

All intermediate values stay below 2^18 except the product M x t, which
stays below 2^36, and v stays positive. The relative error of R is below
2.21 x 10^-5 over every M.

3.6 Substitution
----------------

h_i is ``h_re[a][j]`` + j ``h_im[a][j]`` for i = 2j + a, in Q.6. The
forward solve gives y in floating point:

.. code-block:: text

   for j = 0 to 11:
       E   = max(-15, ey(0), ..., ey(j-1))
       acc = term(h_j x 2^15, -15) - sum over k < j of term(L(j,k) my(k), ey(k))
       (my(j), ey(j)) = scaled(acc, j, E)

The back solve gives w the same way, with y_j as its first term:

.. code-block:: text

   for j = 11 down to 0:
       E   = max(ey(j) - 15, ew(j+1), ..., ew(11))
       acc = term(my(j) x 2^15, ey(j) - 15)
             - sum over k > j of term(conj(L(k,j)) mw(k), ew(k))
       (mw(j), ew(j)) = scaled(acc, j, E)

scaled(acc, j, E) applies 1/sqrt(p_j) = R_j x 2^-q_j of column j:

.. code-block:: text

   if acc = 0:  return (0, -1024)
   (m, u) = normalized acc
   z      = m x R_j
   return (sat16(rnd(z, 17)), E + 11 - u - q_j)

A nonzero acc gives a mantissa with a part of at least 2^13 in magnitude,
so a zero mantissa occurs only for a zero acc. The exponents of nonzero
elements stay within -600 to 400, far inside the 12-bit range.

3.7 Output scaling
------------------

The solve gives w^H (L L^H) w = h^H w = ||y||^2 = Q, and L L^H is the
normalized matrix a = R x 2^s plus the loading. The equalizer input has the
per-chip covariance R / (8 S), because the residuals are in Q.2 and the
correlations sum S / 2 chips. Weights W = w x 2^(out_shift + 7) / sqrt(X)
with X = Q x 2^-s / (8 S) therefore give an output power of 2^14, or 128
LSB rms, apart from the DPCCH share of the input, which the residuals
exclude. Q is formed from y, so it is never negative:

.. code-block:: text

   EQ  = 2 x max(ey(0), ..., ey(11))
   acc = sum over j of term(|Re my(j)|^2 + |Im my(j)|^2, 2 ey(j)),  with E = EQ

If acc is zero, every weight is zero and ``out_shift`` is 31. Otherwise:

.. code-block:: text

   (mq, uq) = normalized acc                     real, mq in [2^14, 2^15)
   zx       = mq x RECIP[desc.length_units]
   (Rg, eg) = reciprocal square root of (zx, EQ - uq - s - 33)
   zw(i)    = mw(i) x Rg                         for every i
   top      = max of nb(zw(i)) + ew(i) over i with mw(i) nonzero
   out_shift = min(max(33 + eg - top, 1), 31)
   k(i)     = max(1, 18 + eg - ew(i) - out_shift)
   W(i)     = sat16(rnd(zw(i), k(i))), 0 where mw(i) = 0

RECIP[L] = floor(2^16 / L + 0.5) for L = S / 256, listed in the next
table. A value of ``length_units`` outside 2 to 10 uses the entry for 10.

======  =====  =====  =====  =====  =====  =====  =====  =====
2       3      4      5      6      7      8      9      10
======  =====  =====  =====  =====  =====  =====  =====  =====
32768   21845  16384  13107  10923  9362   8192   7282   6554
======  =====  =====  =====  =====  =====  =====  =====  =====

``out_shift`` is chosen so that the largest weight part lies in
[2^14, 2^15), which keeps 15 bits of each weight. The shift k(i) falls
below 1 only when ``out_shift`` is held at 1, and the weight then saturates
in any case, so the limit spares the datapath a left shift. The equalizer forms
sat10(rnd(sum of conj(W_i) x_i, out_shift)).

4. Memory map
=============

Both banks use the same word map, listed in the next table. Complex words
hold the imaginary part in bits 31:16 and the real part in bits 15:0.
Exponents are written as 32-bit two's complement. Words not listed are
never written.

=============  ===========================================================
Word           Content
=============  ===========================================================
i(i+1)/2 + k   L(i, k) for k < i, complex (factor, row by row, 0 to 77)
i(i+1)/2 + i   Reciprocal of the pivot of column i: R in 16:0, q in 22:17
80 + i         mc(i) of the last column that had row i below its diagonal
96 + j         my(j)
112 + j        mw(j)
128 + j        ey(j)
144 + j        ew(j)
240 + i        Weight W(i), complex
252            ``out_shift`` in 4:0, other bits zero
=============  ===========================================================

Word 80 + i is scratch. After a solve it holds mc(i) of column i - 1, for
i = 1 to 11.

5. Special cases
================

An all-zero bank gives a = 0 and lambda = 2^12, so every pivot is lambda
and the factor is the scaled identity. With h also zero, every y is zero,
the weights are zero and ``out_shift`` is 31.

With identical antennas and zero loading the matrix is singular. Pivots of
the second antenna fall to rounding noise and are raised to lambda or to
the bound, which limits the weights along the null direction.

A strong interferer makes the matrix indefinite in most slots, because the
lags are summed over every second chip. The bound then raises the pivot to
theta^2 / 2^G, which keeps every part of L below 2^15 (the case of a
narrowband interferer with lags of 1.00 and 1.02).

6. Implementation
=================

6.1 Datapath
------------

One complex multiplier serves every product. Its operands are 18-bit
signed. They load in every cycle and are read only by a launched term, and
the first word of a product pair waits in a staging register for the second
read. Every conjugated operand is a memory word, so its negation is formed
from the read data. The multiplier takes two stages. The first forms twelve
partial products, each part of the first operand with three six-bit slices
of each part of the second, and the second sums them into the four real
products. The alignment stage forms the real and imaginary parts, or takes
the loaded matrix entry of a bank term, and applies term(P, e). It also
serves rounding, because rnd(P, k) equals (shift(P, 1 - k) + 1) >> 1, with
the increment and shift in the accumulator stage. A subtracted term leaves
the alignment stage inverted, and the accumulator adds the carry that
completes its negation. A normalizer of two stages follows the accumulator.

The stages of a term are listed in the next table, one cycle each, counted
from the cycle in which the sequencer issues it.

=====  ==========================================  ===========================================
Cycle  Registers loaded at the end of the cycle    Work
=====  ==========================================  ===========================================
t      ``tag_issue``, ``exponent_issue``           Memory address, exponent for the alignment
t + 1  ``tag_wait``, ``shift_wait``                Alignment shift sum
t + 2  ``tag_data``, ``rd_index``                  Shift limited to 0 to 63, bank index
t + 3  ``operand_*``, ``staged_a_*``               Operand select
t + 4  ``partial_*``, ``bank_re``                  Partial products, bank entry
t + 5  ``product_rr`` to ``product_ir``            Real products, bank entry scaled by s
t + 6  ``aligned_re``, ``aligned_im``              Complex parts or loaded entry, term(P, e)
t + 7  ``acc_re``, ``acc_im``                      Accumulation
t + 8  ``count_*``, ``column_re``                  Bit count, magnitudes of a column entry
t + 9  ``norm_*``, ``weight_top``, ``theta``       Normalized mantissa and exponent, theta
=====  ==========================================  ===========================================

The operands of the shift sum in cycle t + 1 (the row maximum, the power
exponent, the gain exponent, ``out_shift`` and q) stay fixed through the
loop that issues them. The row maximum is set in the cycle of the row's
first issue. Values that a step reads at its start are registered in every
cycle from inputs that settle at least two cycles before that step, because
a drain or a memory read lies between them. These are delta, the loaded
diagonal, the bound's mantissa and shift, the pivot candidates, the row
offset and exponent, and the gain exponent. The largest part below the
diagonal (theta) is taken in cycle t + 9 and the largest weight exponent in
cycle t + 10, both inside the drain that precedes the step that reads them.

Memory port 0 takes one access per cycle. Writes of results have priority,
and the sequencer waits for a cycle in which no result is written. Read
data is used from the register after the capture register of the wrapper,
so a read issued in cycle t reaches the operand registers in cycle t + 3.

6.2 Ports
---------

The ports of ``solver`` are listed in the next table. ``h_re`` and
``h_im`` are packed with the antenna as the first index, as in
``h_re[a][j]``.

================  ===============  =====  ==================================================
Port              Width            Dir    Function
================  ===============  =====  ==================================================
``clk``           1                in     Solver clock, gated by the top
``ram_clk``       1                in     Core clock, free running, for the memories
``rst_n``         1                in     Core reset, active low
``scan_en``       1                in     Scan shift, holds the memory selects inactive
``start``         1                in     Begin a solve
``desc``          ``slot_desc_t``  in     Slot descriptor (``bank``, ``loading``, ``length_units``)
``h_re``          2 x 6 x 16       in     Channel estimate I, Q.6
``h_im``          2 x 6 x 16       in     Channel estimate Q, Q.6
``rd_index``      5                out    Correlation index to the bank
``rd_re``         36               in     Correlation I, one cycle after ``rd_index``
``rd_im``         36               in     Correlation Q
``busy``          1                out    From ``start`` to the cycle after ``done``
``done``          1                out    Weights and ``out_shift`` written
``clamp``         1                out    One pulse per raised pivot
``wt_en``         1                in     Weight read
``wt_bank``       1                in     Bank of the weight read
``wt_addr``       8                in     Word of the weight read
``wt_data``       32               out    Word read, three cycles after ``wt_en``
================  ===============  =====  ==================================================

The top's clock gate in front of the solver must be open in the cycle in
which ``start`` is high, so its enable is ``start`` or ``busy``. It is also
held open while the core reset is asserted, so that the solver's control
flops are cleared at a clock edge even when the reset never falls. The
memories and the weight read path run on ``ram_clk``, because the
equalizer reads weights while the solver is idle. A weight read presented
in cycle c is registered by the macro at the end of cycle c, captured at
the end of cycle c + 1 and passed through the bank select into a register,
so ``wt_data`` holds it in cycle c + 3. Port 1 of a bank is selected only
for a read of that bank.

Each port of a bank takes ``ram_clk`` through a ``clock_gate`` of its own in
``solver_ram``, enabled by the port's select, so it sees a clock edge only at
the end of a cycle that selects it, and both gates are open while
``scan_en`` is 1. The capture registers load at every edge, and a stopped
port keeps its last word. The solver takes port 0 data only in the cycle
that the tag of a read marks (``tag_data``), and the equalizer takes a
weight only when its ``weight_valid`` pipeline marks the cycle of the read,
so a stale word is never used.

6.3 Cycle count
---------------

The schedule does not depend on the data, apart from the output power. The
measured counts from ``start`` to ``done`` are given in the next table,
against the budget of 3,150 cycles for the solver's steps.

==================================  ======
Case                                Cycles
==================================  ======
Any solve with a nonzero y          2,590
Every y zero (gain root skipped)    2,552
==================================  ======

The factorization takes most of the count, because each column waits for
its pivot's reciprocal square root before it is scaled, and the next
column reads the scaled entries. The reciprocal square root of a pivot
starts 105 cycles after ``start`` for column 0, and each one takes 25 of
the cycles of its column (section 6.4).

6.4 Reciprocal square root
--------------------------

``reciprocal_sqrt`` takes ``value`` and ``exponent`` in the cycle in which
``start`` is high, and must not see another ``start`` before ``done``. Its
multiplier has three stages, partial products over six-bit slices of the
second operand and then two sums, so each of the six products of section
3.5 takes four cycles. The operands of the next product load in the cycle
in which a product is ready. ``done`` is high for one cycle, 25 cycles after
the cycle of ``start``. ``root`` and ``root_exponent`` are valid in that
cycle only.
