Channel estimator and scrambling code
=====================================

The channel estimator despreads the user's DPCCH in every slot as the chips
arrive. It accumulates the pilot correlations over six chip taps for each of
the two antennas, scales them into the channel estimate h, and then decides
every remaining DPCCH symbol of the slot by maximum ratio combining with that
h. At the end of the slot it hands h and the ten DPCCH bits to the covariance
pass and the solver.

The uplink long scrambling code comes from ``scrambling_code``, which is
instantiated twice. ``u_code_live`` sits inside ``channel_estimator`` and
delivers one chip a cycle on request. ``u_code_replay`` belongs to the
residual window and delivers two chips a cycle. Both start a slot by jumping
from the frame start to the slot's first chip. ``u_code_replay`` is loaded
with the same slot once per covariance pass, and after its first pass it
restores the saved chip-0 state instead of jumping again.


1. Scrambling code
------------------

1.1 Definition
~~~~~~~~~~~~~~

The code is the uplink long scrambling sequence of 3GPP TS 25.213,
*Spreading and modulation (FDD)*, section 4.3.2.2. All arithmetic on bits
below is modulo 2.

The x sequence starts with x(0) to x(23) equal to bits 0 to 23 of the code
number and x(24) = 1, and continues as x(i+25) = x(i+3) + x(i). The y
sequence starts with y(0) to y(24) all equal to 1 and continues as
y(i+25) = y(i+3) + y(i+2) + y(i+1) + y(i). With z(i) = x(i) + y(i), the two
component codes are c1(i) = z(i) and c2(i) = z(i + 16,777,232).

The complex code is

   C(i) = c1'(i) (1 + j (-1)^i c2'(2 floor(i/2)))

where c' maps bit 0 to +1 and bit 1 to -1. C(i) is one of +-1 +-j.

The code restarts at every frame of 15 slots. Chip n of a slot with slot
number k and slot length S uses frame chip index i = k S + n. A shortened slot
therefore gives a frame of 15 S chips, and S = 2,560 gives the standard
frame.

1.2 Outputs
~~~~~~~~~~~

The generator outputs the signs of C(i) as bits, where 1 stands for -1:

   code_re = c1(i)

   code_im = c1(i) + (i mod 2) + c2(2 floor(i/2))

With ``CHIPS`` = 2 the chips come in pairs i, i+1 with i even, in bits 0 and
1 of ``code_re`` and ``code_im``. Both chips of a pair share c2(i). Every slot
starts on an even frame chip index, because S is a multiple of 256.

1.3 Slot jump
~~~~~~~~~~~~~

A ``load`` pulse starts the generator at x(0) and y(0) and applies a fixed
256-chip jump matrix to both registers once a cycle,
``slot_number`` x ``length_units`` times, which reaches frame chip index
k S. A final cycle registers the outputs for chip 0 and raises ``ready``. The
jump therefore takes N + 2 cycles from ``load`` to ``ready``, where
N = k S / 256, which is at most 14 x 10 = 140. c2 is taken from the register
contents through a fixed mask, which is the 16,777,232-chip advance of each
register written as a linear function of its 25 bits.

A load that repeats the code number, slot number and length units of the
previous load skips the jump, provided that the previous load has raised
``ready`` and no reset came in between. The generator then restores the
register contents for chip 0, which it saved in the cycle before ``ready``
rose, and raises ``ready`` 2 cycles after ``load``. Every other load jumps,
and the reset clears the saved state's valid flag.

The saved state takes 83 flops (two 25-bit registers, the 32 bits of the
fields and the valid flag), so it is built only when the parameter
``RESTORE`` is 1. ``u_code_replay`` uses the default of 1. ``u_code_live``
is built with 0, because the slot number moves on with every slot and the
chip FIFO already covers the longest jump (section 5.4).

The jump matrices and masks are generated from the recursions by
``scripts/gen_code_constants.py`` into ``rtl/scrambling_code_pkg.sv``, and
the script checks every matrix against a stepped register before it writes
the file.

1.4 Parameters and ports
~~~~~~~~~~~~~~~~~~~~~~~~

The parameters of ``scrambling_code`` are listed below.

===========  =======  =================================================
Parameter    Default  Function
===========  =======  =================================================
``CHIPS``    1        Chips per ``advance``, 1 or 2
``RESTORE``  1        Build the saved chip-0 state and its restore
===========  =======  =================================================

The ports of ``scrambling_code`` are listed below. All are on ``clk``.

===================  ========  =====  ==========================================
Port                 Width     Dir    Function
===================  ========  =====  ==========================================
``rst_n``            1         in     Asynchronous reset, active low
``load``             1         in     Start a jump to chip 0 of a slot
``code_number``      24        in     Code number, sampled with ``load``
``slot_number``      4         in     Slot number 0 to 14, sampled with ``load``
``length_units``     4         in     S / 256, 2 to 10, sampled with ``load``
``ready``            1         out    Outputs hold a chip of the loaded slot
``advance``          1         in     Step by ``CHIPS`` chips, ignored while
                                      ``ready`` is low
``code_re``          CHIPS     out    Sign of Re C for chips i and i+1
``code_im``          CHIPS     out    Sign of Im C for chips i and i+1
===================  ========  =====  ==========================================

``ready`` is high from cycle c + N + 2 when ``load`` is high in cycle c, or
from cycle c + 2 when the load restores the saved state (section 1.3), and
stays high until the next ``load``. The outputs then hold chip 0. An
``advance`` in a cycle with ``ready`` high moves the outputs to the next chip,
or pair of chips, in the following cycle. The outputs come straight from
registers.


2. DPCCH
--------

2.1 Slot formats
~~~~~~~~~~~~~~~~

The DPCCH is spread with the all-ones code of spreading factor 256 on the Q
branch, so the DPCCH chip is q(n) = j C(i), with Re q = -Im C and
Im q = Re C. Symbol s of the slot covers chips 256 s to 256 s + 255 and
carries one bit, with symbol value b = +1 for bit 0 and -1 for bit 1.

The slot formats are those of 3GPP TS 25.211, *Physical channels and mapping
of transport channels onto physical channels (FDD)*, section 5.2.1.1, table
2. The fields follow one another in the order pilot, TFCI, FBI, TPC, as the
next table shows.

======  ======  =====  =====  =====
Format  Npilot  NTFCI  NFBI   NTPC
======  ======  =====  =====  =====
0       6       2      0      2
1       8       0      0      2
2       5       2      1      2
3       7       0      1      2
4       6       0      2      2
======  ======  =====  =====  =====

A slot of S chips holds symbols 0 to S/256 - 1. The first
P = min(Npilot, S/256) of them are pilots, and the rest are decided. The
estimator treats the TFCI, FBI and TPC fields alike.

2.2 Pilot patterns
~~~~~~~~~~~~~~~~~~

The pilot bit patterns of TS 25.211, tables 3 and 4, were not available when
this unit was specified. The block uses the project's own patterns below.
They are not the standard's tables, and they have not been checked against
them. They follow the published structure of those tables, in which some pilot
bits are always 1 and the others follow frame synchronization words that
change from slot to slot.

Four words are used. Character k of each word, counted from the left from 0,
is the bit for slot number k.

====  =================
Word  Slots 0 to 14
====  =================
W1    100011110101100
W2    101001101110000
W3    110001001101011
W4    001010000111011
====  =================

These are the frame synchronization words C1 to C4 as published in the
claims of US patent 7,848,393. The pattern for each Npilot is given in the
next table, pilot bit 0 first, where Wm stands for the bit of word m for the
slot number.

======  ==================================
Npilot  Pilot bits 0 to Npilot - 1
======  ==================================
5       W1 W2 1 W3 W4
6       1 W1 W2 1 W3 W4
7       1 W1 W2 1 W3 W4 1
8       1 W1 1 W2 1 W3 1 W4
======  ==================================

For example, slot 1 of format 0 has the pilot bits 1 0 0 1 1 0.


3. Estimator arithmetic
-----------------------

All values are integers. ``>>`` is an arithmetic shift, which rounds toward
minus infinity.

3.1 Despreading
~~~~~~~~~~~~~~~

x_a(m) is the received chip m of antenna a (I and Q, 8-bit signed), and is
zero for m outside [0, S). With ``offset`` from the descriptor, the despread
value for antenna a, tap k (0 to 5) and chip n is

   p(a,k,n) = x_a(n - offset + k) conj(q(n))

so Re p = Im x Re C - Re x Im C and Im p = -(Re x Re C + Im x Im C). Both
parts lie in [-256, 256].

3.2 Channel estimate
~~~~~~~~~~~~~~~~~~~~

The pilot correlation sums over the P pilot symbols, Npc = 256 P chips:

   acc(a,k) = sum over n in [0, Npc) of b(floor(n/256)) p(a,k,n)

where b(s) is the value of pilot bit s. Each part of acc fits in 21 bits
signed. The estimate is

   h(a,k) = (acc(a,k) RECIP(P) + 4096) >> 13

separately for the real and the imaginary part. RECIP(P) = round(1024 / P),
as listed in the next table. h is Q.6 (1/64 of an input LSB) and
approximates 64 acc / (2 Npc), since the squared magnitude of q(n) is 2. Its
magnitude stays below 8,210, well inside the 16-bit output.

===  =====  ======
P    Npc    RECIP
===  =====  ======
2    512    512
3    768    341
4    1024   256
5    1280   205
6    1536   171
7    1792   146
8    2048   128
===  =====  ======

RECIP differs from 1024 / P by at most 0.25%. The error scales all twelve
taps of a slot alike.

3.3 Symbol decisions
~~~~~~~~~~~~~~~~~~~~

Every symbol s from P to S/256 - 1 is decided from its own 256 chips:

   z(s) = sum over n in [256 s, 256 s + 256), a, k of
   (Re h(a,k) Re p(a,k,n) + Im h(a,k) Im p(a,k,n))

which is the sum of Re(conj(h) u) over the taps, with u the despread symbol.
The bit is 1 when z(s) < 0 and 0 otherwise. z is kept exactly in 36 bits.

3.4 Hand-over
~~~~~~~~~~~~~

``dpcch_bits`` bit s holds pilot bit s for s < P, the decided bit for
P <= s < S/256, and 0 for s >= S/256. ``h_re[a][k]`` and ``h_im[a][k]`` hold
h(a,k) as 16-bit two's complement.


4. Ports of the channel estimator
---------------------------------

The ports of ``channel_estimator`` are listed below. All are on ``clk``.

=================  ===========  =====  ==================================================
Port               Width        Dir    Function
=================  ===========  =====  ==================================================
``rst_n``          1            in     Asynchronous reset, active low
``chip_valid``     1            in     Chip FIFO holds a word at its head
``chip_ready``     1            out    Word at the head is taken in this cycle
``chip_data``      32           in     Antenna 0 I, 0 Q, 1 I, 1 Q in bytes 0 to 3
``chip_first``     1            in     Word is chip 0 of a slot
``chip_last``      1            in     Word is chip S-1 of the slot
``chip_abort``     1            in     Word ends the slot in progress, no chip
``chip_replaced``  1            in     Chip 0 at the head replaced by a later chip 0
``desc_in``        slot_desc_t  in     Descriptor of the slot whose chip 0 is at the head
``done``           1            out    One-cycle pulse, new ``h`` and ``dpcch_bits``
``h_re``           2 x 6 x 16   out    Re h(a,k), indexed [a][k]
``h_im``           2 x 6 x 16   out    Im h(a,k), indexed [a][k]
``dpcch_bits``     10           out    DPCCH bits of the slot, bit s for symbol s
=================  ===========  =====  ==================================================

A word moves in a cycle in which ``chip_valid`` and ``chip_ready`` are both
high. ``chip_ready`` depends on the flags of the word at the head in the same
cycle. ``h_re``, ``h_im`` and ``dpcch_bits`` change only in the cycle in which
``done`` is high and hold until the next ``done``. They are undefined until
the first ``done`` after reset.

The estimator uses these fields of ``desc_in``: ``code_number``,
``slot_number`` and ``length_units`` for the code, and ``format``, ``offset``,
``length_units`` and ``slot_number`` for the despreading. The code fields are
sampled when the word with ``chip_first`` reaches the head, and the others when
that word is taken, so ``desc_in`` must hold from the one to the other.


5. Operation
------------

5.1 Slot sequence
~~~~~~~~~~~~~~~~~

A slot starts when a word with ``chip_first`` reaches the head while no slot
is being received. The estimator then loads ``u_code_live`` and holds
``chip_ready`` low for that word until the code is ready and the previous
slot has been handed over. It takes the slot's words from then on and ends
reception with the word that carries ``chip_last``, which must be chip S-1.

Words at the head while no slot is being received, other than one with
``chip_first``, are taken at once and dropped. A word with ``chip_abort``
taken during reception ends the slot without ``done``, and so does a word with
``chip_first`` that reaches the head during reception, which then starts the
next slot. The outputs keep the last handed-over slot in both cases.

When ``chip_replaced`` is high, the chip 0 at the head has been replaced by
the chip 0 of a later slot, and a code load made for the old word is void.
The estimator loads the code again for the new word in the next cycle. A
word is never replaced in the cycle in which it is taken.

Ending a slot also clears the decisions still in flight. A slot 0 needs no
jump and takes its chip 0 3 cycles after the end, while the last decision of
the dropped slot is written 5 cycles after it and would overwrite that bit of
the new slot, a pilot bit for example.

5.2 Chip schedule
~~~~~~~~~~~~~~~~~

The estimator works in rounds of 12 cycles, one cycle for each pair of
antenna and tap. One complex accumulator and one pair of multipliers serve all
twelve pairs. Each round shifts one received chip into a six-chip window and,
in the same round, despreads the chip n whose window is complete, which is
the chip received 5 - ``offset`` rounds earlier. A round starts only when its
received chip is at the head, and a word is taken in the last cycle of the
round before, except chip 0, which is taken as soon as the code is ready and
restarts the rounds. After chip S-1, 5 - ``offset`` further rounds shift in
zeros and finish the slot.

The round after the last pilot chip scales the twelve accumulators by RECIP
and writes h back in their place. No chip is taken in that round. The rounds
of the data symbols then accumulate z, and the sign of z is kept at the end of
each symbol.

No carry runs further than 7 bits in one cycle, so that every stage meets
the 92.16 MHz clock in its smallest form. The accumulators are added to in
three 7-bit pieces, one cycle apart. The multipliers form
nibble products and reduce them to a sum and a carry word. A scaling round
adds the two words 7 bits a cycle and writes h back 6 cycles after the
entry's multiplier cycle. z is kept as a sum and a carry word, and its sign
is found from the carries of 7-bit pieces in the two cycles after the
symbol's last product.

5.3 Latency
~~~~~~~~~~~

``done`` is high 32 + 12 (5 - ``offset``) cycles after the cycle in which chip
S-1 is taken, and 12 cycles later when the slot holds pilot symbols only
(S/256 <= Npilot). A word at the head waits up to 11 cycles for the end of a
round. From chip S-1 at the head to ``done`` the estimator therefore takes at
most 103 cycles at offset 0 and at most 43 cycles at offset 5, and 12 more for
a slot of pilots only.

5.4 Chip FIFO depth
~~~~~~~~~~~~~~~~~~~

The estimator takes one chip in 12 cycles at most, while chips arrive at
most one in 19 cycles, so it catches up after every stall. A stall is the
code jump of a new slot, at most 142 cycles for slot 14 at S = 2,560,
preceded by up to 12 cycles when the new chip 0 has to end a slot that is
being received.

A strobe that drops the slot being tracked (a strobe at a wrong count) takes
back every word of that slot still in the FIFO and writes its own chip 0 in
their place. Where the dropped slot's chip 0 is still at the head, it is
replaced there and ``chip_replaced`` voids its code load. A stall therefore
never holds more than one jump, whatever the pattern of strobes, runs of
strobes at a wrong count included.

In the worst case chip 0 of the new slot is written in cycle t0 and is at
the head in t0 + 1 while the dropped slot is being received. That round
ends by t0 + 12, the jump is loaded by t0 + 13 and the code is ready in
t0 + 155, when chip 0 is taken. Chips 1 to 8 are written by t0 + 152 and
chip 9 not before t0 + 171, so the FIFO holds at most 9 words. When no slot
is being received the jump is loaded in t0 + 1 and the FIFO holds at most 8
words. The handover of the previous slot ends at the latest 104 cycles after
its chip S-1 was taken, before either jump ends, so it never lengthens a
stall. A FIFO of 9 words is therefore enough, with 16 cycles to spare. An
assertion of the top level fails on a word written into a full FIFO.

5.5 Resets
~~~~~~~~~~

``rst_n`` clears the control state of both units. The estimator then waits
for a word with ``chip_first``, and ``done`` stays low until the first slot
has been handed over. The window, the accumulators and the outputs are not
reset. Each slot overwrites every accumulator and window entry before it uses
them.


6. Unit testbench
-----------------

The unit testbench in ``tests/units/estimator`` builds both units with
Verilator and checks them against the reference model. ``run.sh`` first checks
that the generated package matches its script. It then lints both units with
every warning fatal, the code at both widths with and without the restore,
and runs the two benches. The checks are listed in the
next table.

=====================  ==============================================================
Bench                  Checks
=====================  ==============================================================
``code_bench``         Chips of both widths, and of a build without the restore,
                       against a register model stepped one chip at a time, which
                       also checks the model's own code. 22 cases of code number, slot
                       number and slot length, up to a whole slot of 2,560 chips.
                       ``ready`` exactly as in section 1.4, with repeated loads, a
                       change of each field, and repeats after a reset and after a
                       jump cut short, which both jump
``estimator_bench``    h and ``dpcch_bits`` of every handover against the model, for
                       every format and offset and slot lengths of 512 to 2,560.
                       Chips every 19 cycles through an 8-word FIFO that must never
                       overflow, the latency of section 5.3 at every handover, outputs
                       held between handovers, slots cut by the next chip 0 in a pilot
                       and in the round that ends data symbol 5 (decided 1, while the
                       next slot 0 holds pilot bit 0 there), a slot ended by an abort
                       word, orphan words, full-scale input, two slots at 24 cycles
                       a chip whose last symbol turns on its first chip, and a last
                       slot that no input follows
=====================  ==============================================================

At 24 cycles a chip every round that despreads a chip is followed by a round
without one, so these two slots check that z(s) of section 3.3 keeps the
products of chip 256 s across that round. They are format 2 at S = 1,536
with offset 0, where symbol 5 follows the pilots at once, and format 0 at
S = 2,560 with offset 3. In each, antenna 1 repeats antenna 0 and is
negated from the chip after the one that tap 0 of chip 256 s reads, so the
other products of the last symbol cancel between the antennas as far as h
is equal at both. ``make_vectors.py`` sets the sign of that chip and draws
the slot again until the model decides bit 1 with the whole sum and would
decide bit 0 without chip 256 s. An estimator that restarts the metric in
the round after chip 256 s decides bit 0 there in both slots, with every
seed from 1 to 4.

With seeds 1 to 4 both benches pass. The FIFO reaches 8 words on the jump to
slot 14 at S = 2,560, and a 7-word FIFO overflows there. The estimator bench
fails when the hand-over is moved one phase earlier, which is too early for
the last decision of a slot and for the last scaled entry of a slot of
pilots only.
