===============
Covariance pass
===============

1. Design
=========

At the end of each slot the covariance pass reads the slot back from the
ring, subtracts the regenerated DPCCH from every chip and accumulates the 23
unique block-Toeplitz correlations of the residuals. Three units take part.
``residual_window`` (``u_residual``) runs the passes, replays the scrambling
code, forms the residuals and holds the six-chip window. ``covariance_lane``
(``u_lane[0..LANES-1]``) multiplies and accumulates one correlation per
pass. ``covariance_bank`` (``u_bank``) holds the 23 results for the solver.

The slot is read once per pass, and ``LANES`` correlations are formed in
each pass, so a slot takes P = ceil(23 / ``LANES``) passes. P is 4, 3 and 2
at 6, 8 and 12 lanes. ``LANES`` must lie between 6 and 12, because the pass
number is two bits wide.

2. Pass control
===============

A ``start`` pulse begins the passes for the slot described by ``desc``.
``desc``, ``h_re``, ``h_im`` and ``dpcch_bits`` must be held from
``start`` until ``done``. A ``start`` while ``busy`` is high is ignored.

Every pass runs the same sequence:

1. ``load`` is pulsed to the code replay (``u_code_replay``, a
   ``scrambling_code`` with two chips a cycle) with the code number, slot
   number and length of ``desc``.
2. The pass waits for ``ready``, which is sampled from the second cycle
   after ``load`` on.
3. The code is advanced two chips a cycle for S/2 + floor(offset / 2)
   cycles, and the ring is read two chips a cycle for S/2 cycles. The code
   runs floor(offset / 2) pairs ahead of the reads, so that chip n + offset
   is known when chip n is formed.
4. The next pass begins with step 1 in the cycle after the last read, while
   the lanes drain.

Read t of a pass (t = 0 to S/2 - 1) asserts ``rd_en`` with ``rd_addr`` =
(``ring_start`` + 2t - 1) mod 3,072, which is the ring address of chip
2t - 1. The buffer returns that chip on ``rd_data0`` and chip 2t on
``rd_data1``, and wraps the second address at 3,072 itself. Chip -1 of the
first read is the last word before the slot and is always discarded, so it
can hold anything. Chip S - 1 is never read, because no correlation term
reaches it.

3. Arithmetic
=============

All values are two's complement integers. rnd(v, k) is (v + 2^(k-1)) >> k
with an arithmetic shift, and sat_n saturates to n bits.

3.1 Regeneration
----------------

Chip i of the slot (0 to S - 1) has the code value C(i) and the DPCCH chip
q(i) = j C(i), so q_re = -C_im and q_im = C_re. The DPCCH symbol value is
b = +1 for bit 0 and -1 for bit 1 of ``dpcch_bits``, bit s holding symbol
s = floor(i / 256). The regenerated DPCCH chip is d(i) = b q(i) for i in
[0, S), and d(i) = 0 outside.

The DPCCH seen at antenna a is regenerated with the channel estimate in
Q.6 (1/64 of an input step):

   r_a(n) = sum over k = 0..5 of h(a,k) d(n - k + offset)

3.2 Residual
------------

The residual at chip n of antenna a is

   e_a(n) = sat_12(rnd(64 x_a(n) - r_a(n), 4))

with I and Q treated alike. x_a(n) is the 8-bit sample of the ring word
(antenna 0 I, antenna 0 Q, antenna 1 I and antenna 1 Q in bytes 0 to 3).
e is in Q.2 and is zero for n outside [0, S).

3.3 Correlations
----------------

The correlations are summed over even n only:

   R_m(a,b) = sum over even n in [0, S) of e_a(n) conj(e_b(n - m))

Index c numbers them as in the next table. For m from 1 to 5,
c = 3 + 4(m - 1) + 2a + b.

===========  ===================================================
c            Correlation
===========  ===================================================
0            R_0(0,0)
1            R_0(0,1)
2            R_0(1,1)
3 to 6       R_1(0,0), R_1(0,1), R_1(1,0), R_1(1,1)
7 to 10      R_2 in the same order
11 to 14     R_3
15 to 18     R_4
19 to 22     R_5
===========  ===================================================

Correlation c is formed in pass p = floor(c / ``LANES``) by lane
l = c mod ``LANES``. A lane with p ``LANES`` + l above 22 repeats R_0(0,0)
in that pass, and the bank drops its result. Each result is a complex sum
with 36-bit real and imaginary parts and cannot overflow for S up to 2,560.

3.4 Implementation of the regeneration
--------------------------------------

Every d(i) inside the slot is one of ±1 ± j, which is (1 + j) rho with rho
one of 1, -1, j and -j. rho is d_re when d_re equals d_im, and -j d_re
otherwise. The regeneration first sums h(a,k) rho over the six taps, which
takes one signed term of h_re or h_im per tap for each part, and then forms
r = (1 + j) sum in the residual stage. Negated terms enter the sums as
ones' complement, and their carries are added once per sum. The result
equals section 3.1 exactly.

The flags of a chip (inside the slot, negated, rho real) are decoded into
selects when the chip enters, and the selects shift with the chip. For each
of the two sums they tell whether the term is h_re, whether it is h_im and
whether it is negated. There is one copy for each chip of the pair, antenna
and sum, so that a select drives the 19 bits of one sum. The copies are
equal on purpose and are kept apart in synthesis.

3.5 Intermediate widths
-----------------------

The model does not need the widths below. Every one holds its full range,
so nothing wraps, and the only rounding and saturation are those of
section 3.2.

=======================================  =======  ==================
Value                                    Bits     Range
=======================================  =======  ==================
h(a,k) I or Q                            16       input
Sum of h rho, I or Q                     19       ±196,608
64 x_a(n) - r_a(n) + 8                   20       ±401,416
e_a(n) I or Q                            12       -2,048 to 2,047
Partial product with e_b[11:6]           18       signed
Partial product with e_b[5:0]            18       signed
Product I or Q                           25       ±2^23
Accumulator I or Q                       36       ±1.08 x 10^10
=======================================  =======  ==================

4. Window
=========

The window holds e_a(n - j) for both antennas at positions j = 0 to 5, I
and Q. It advances by two chips a cycle. Position 0 takes e(2t) of read t
and position 1 takes e(2t - 1), while positions 2 to 5 take positions 0 to
3 of the cycle before. Outside a pass the residual register holds zero.
Every pass is preceded by at least three cycles without a read, so the
window is clear when a pass begins and positions that reach before chip 0
read zero.

The window is replicated so that no net drives every lane. Copy k is a
shift register of its own, fed from the residual register and placed
beside lanes 2k and 2k + 1, so there are ceil(``LANES`` / 2) copies. A
copy holds only the positions that its two lanes read in some pass, and
the positions before them in its shift chain. Its other outputs are tied
to zero. The residual register drives two loads per copy, and each window
bit drives two lanes. The copies are equivalent registers on purpose. They
carry the ``keep`` attribute, and synthesis must not merge them.

The control outputs (``win_valid``, ``pass_start``, ``pass_end``,
``pass_index``) are not replicated. ``pass_index`` is constant during a
pass and changes at least three cycles before the first window of the next
pass.

5. Lane and bank
================

A lane selects its two operands by ``pass_index`` from its window copy,
e_a(n) at position 0 and e_b(n - m) at position m, registers them and forms
e_a conj(e_b). The product takes two more stages. The first forms the
eight 12 x 6 partial products from the upper and lower halves of e_b, and
the second adds them into the 25-bit I and Q products. The accumulator
loads the first product of a pass (``clear``) and adds the others. It has
no enable and adds a product in every cycle, because a pass reads the ring
without a gap and the products outside a pass are zero, as position 0 of
the window is. In the cycle after the last product, ``acc_valid`` is high
for one cycle with the pass number on ``acc_pass``. Every lane flags its
result in the same cycle.

The bank holds the 23 results as 36-bit I and Q registers, in one group for
each lane. Only the head register of a group reads its lane, so that an
accumulator bit drives one bank register and not one for each pass. The
groups are clocked by one ``clock_gate`` for each pass, opened by
``acc_valid`` of lane 0. Gate 0 clocks the heads at the end of every pass.
Gate p (p > 0) opens with ``acc_pass`` = p and clocks register p of every
group, which takes the head while the head still holds the result of
pass p - 1. A lane without a correlation in the last pass keeps its head in
that pass. After the last pass the registers of lane l hold the results
listed below, with P_l the passes in which lane l has a correlation.

==========================  ==========================================
Register of lane l          Correlation
==========================  ==========================================
Head                        (P_l - 1) ``LANES`` + l
p, for p = 1 to P_l - 1     (p - 1) ``LANES`` + l
==========================  ==========================================

While the passes of a slot run, the bank holds a mix of old and new
results, and it holds all 23 results of the slot from ``done`` on. The
heads are written once per pass and the other registers once per slot, and
none needs an enable but the heads of lanes without a correlation in the
last pass. ``scan_en`` opens every gate in scan shift. The read port
returns correlation ``rd_index`` one cycle after the index, and zero for an
index above 22.

6. Ports
========

The ports of ``residual_window`` are listed below. Arrays are packed, with
the first index the highest, for example ``h_re[a][k]`` and
``win_e_re[copy][a][j]``.

==================  ===============  ===  ==========================================
Port                Width            Dir  Meaning
==================  ===============  ===  ==========================================
``clk``             1                in   Core clock
``rst_n``           1                in   Core reset, active low
``start``           1                in   Begin the passes of a slot
``desc``            ``slot_desc_t``  in   Slot descriptor
``h_re``, ``h_im``  2 x 6 x 16       in   Channel estimate, Q.6
``dpcch_bits``      10               in   DPCCH bits, bit s for symbol s
``rd_en``           1                out  Ring port 1 read
``rd_addr``         12               out  Chip address of the first chip of a pair
``rd_data0``        32               in   Chip at ``rd_addr``
``rd_data1``        32               in   Following chip
``win_valid``       1                out  Window holds even chip n of the slot
``pass_start``      1                out  First window of a pass
``pass_end``        1                out  Last window of a pass
``pass_index``      2                out  Pass of the window
``win_e_re``        C x 2 x 6 x 12   out  Window I, C = ceil(``LANES`` / 2)
``win_e_im``        C x 2 x 6 x 12   out  Window Q
``busy``            1                out  From the cycle after ``start`` to ``done``
``done``            1                out  The bank holds all 23 results
==================  ===============  ===  ==========================================

``busy`` is the enable of the lanes' clock gate, together with the core
reset. It stays high in the cycle of ``done``, so that every ``acc_valid`` is
low before the gate closes.

The ports of ``covariance_lane`` are listed in the next table. Its
parameters are ``LANES`` and ``LANE`` (0 to ``LANES`` - 1), and its window
ports connect to copy floor(``LANE`` / 2).

======================  =============  =====  ===================================
Port                    Width          Dir    Meaning
======================  =============  =====  ===================================
``clk``                 1              in     Lane clock, gated by ``busy``
``rst_n``               1              in     Core reset, active low
``valid``               1              in     ``win_valid``
``clear``               1              in     ``pass_start``
``last``                1              in     ``pass_end``
``pass_index``          2              in     ``pass_index``
``win_e_re``            2 x 6 x 12     in     Window copy, I
``win_e_im``            2 x 6 x 12     in     Window copy, Q
``acc_re``, ``acc_im``  36             out    Result
``acc_valid``           1              out    Result complete
``acc_pass``            2              out    Pass of the result
======================  =============  =====  ===================================

The ports of ``covariance_bank`` are listed in the next table. Its
parameter is ``LANES``.

======================  =============  =====  ===================================
Port                    Width          Dir    Meaning
======================  =============  =====  ===================================
``clk``                 1              in     Core clock, not gated
``scan_en``             1              in     Opens every clock gate in shift
``acc_re``, ``acc_im``  LANES x 36     in     Lane results, lane l at index l
``acc_valid``           1              in     From lane 0
``acc_pass``            2              in     From lane 0
``rd_index``            5              in     Correlation c
``rd_re``, ``rd_im``    36             out    Correlation c, one cycle later
======================  =============  =====  ===================================

7. Timing
=========

The pipeline from a read to the bank is set out in the next table, with
each step counted from the cycle of read t. The ring data arrives three
cycles after the address, as the sample buffer documents, and this latency
is the local parameter ``READ_LATENCY``.

===================================  =====
Step                                 Cycle
===================================  =====
``rd_en``, ``rd_addr``               0
Sum of h rho registered              3
``rd_data0``, ``rd_data1`` valid     3
Residual register                    4
Window (``win_valid``)               5
Operands                             6
Partial products                     7
Products                             8
Accumulator, ``acc_valid``           9
Bank written, ``done``               10
===================================  =====

The regeneration runs a stage ahead of the ring data, because it needs
only the code and h.

Let J be the number of cycles from ``load`` to ``ready`` of the code
replay. The first pass jumps to the slot, so J = 2 + ``slot_number``
``length_units``. Every later pass repeats the load and restores the saved
chip-0 state, so J = 2. A pass then occupies S/2 + floor(offset / 2) + 3 + J
cycles, and with ``start`` in cycle 0, ``done`` is high in cycle

   P (S/2 + floor(offset / 2) + 5) + ``slot_number`` ``length_units`` + 10

For a full slot at offset 5 this is 3,871 cycles in slot 0 and 4,011 cycles
in slot 14 at 8 lanes, and 5,158 and 5,298 cycles at 6 lanes. The lanes
drain a pass while the next pass loads the code, so only the last pass of a
slot waits for them.

8. Reset
========

``rst_n`` clears the pass control, ``busy``, the read address, the tap
selects, the valid pipeline and the lanes' flags. A pass in
progress is abandoned, and the bank keeps its old contents. The residuals,
the window, the sums, the lane datapath and the bank are not reset. The
residual register is written with zero in every cycle without a read, so
the window is clear four cycles after reset ends, and the accumulators
and the bank are written before they are read.

The lane clock is gated off while ``busy`` is low, but the top holds its
gate open while the core reset is asserted. The lanes' flags are therefore
cleared at a clock edge as well, even when the reset is already low at
power-up and never falls.

9. Verification and size
========================

The unit testbench (``tests/units/covariance``) drives slots through the
sample buffer and the code replay at 6, 8 and 12 lanes, with ring starts
at the wrap, every offset, slot numbers up to 14 and saturating residuals.
It compares the 23 results with the reference model, checks the cycle
count above, and resets the units in the middle of a pass. Sample writes
to the ring go on beside every pass.

The sizes below come from synthesis of each unit alone on the ss Liberty,
with the 10.850 ns clock, which every unit meets. They are cells before
scan insertion, and the residual window is counted without its code replay
(617 cells and 147 flops). The residual window grows with the number of
window copies, and the lane varies by a few tens of cells with its operand
multiplexer.

=====================  ========  ========  ========  ===========  =======
Unit                   6 lanes   8 lanes   12 lanes  Area at 8    Flops
=====================  ========  ========  ========  ===========  =======
``residual_window``    5,741     6,086     6,693     64,870 µm²   1,147
``covariance_lane``    2,565     2,602     2,595     23,709 µm²   333
``covariance_bank``    2,804     2,874     2,936     44,055 µm²   1,728
All units              23,935    29,776    40,769    298,597 µm²
=====================  ========  ========  ========  ===========  =======
