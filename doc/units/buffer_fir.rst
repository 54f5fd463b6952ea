===============================
Sample buffer and equalizer FIR
===============================

1. Design
=========

Every accepted input word is written to a ring of 3,072 chips. The ring is
read back twice for each slot, once by the covariance pass at two chips a
cycle and once by the equalizer FIR, which emits one equalized chip every 19
or 20 cycles. Three units take part. ``sample_buffer`` (``u_buffer``) holds
the ring and its read and write control. ``buffer_ram`` (``u_buffer.u_ram[m]``,
m = 0 to 5) wraps one SRAM macro. ``equalizer_fir`` (``u_fir``) runs the
output timer and the 12-tap complex filter.

Each ``buffer_ram`` holds one ``sky130_sram_2kbyte_1rw1r_32x512_8`` macro of
the PDK, with one 32-bit chip per word. The simulation model of the macro is
taken from ``$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/``.

2. Ring buffer
==============

2.1 Address map
---------------

Chip address a (0 to 3,071) lies in macro m = 2 floor(a / 1,024) + (a mod 2)
at row (a mod 1,024) / 2, so two consecutive addresses are always in
different macros. The map is given in the next table.

=======  ================================  ======
Macro    Chip addresses                    Row
=======  ================================  ======
0        Even, 0 to 1,022                  a[9:1]
1        Odd, 1 to 1,023                   a[9:1]
2        Even, 1,024 to 2,046              a[9:1]
3        Odd, 1,025 to 2,047               a[9:1]
4        Even, 2,048 to 3,070              a[9:1]
5        Odd, 2,049 to 3,071               a[9:1]
=======  ================================  ======

In hardware the macro is selected by ``{a[11:10], a[0]}`` and the row is
``a[9:1]``. Addresses 3,072 to 4,095 must never be presented.

2.2 Ports of the buffer
-----------------------

Port 1 of the macros (read only) serves the covariance pass. Port 0 (read and
write) serves the sample writes and the FIR reads. The ports of
``sample_buffer`` are listed in the next table.

===============  =====  ====  ================================================
Port             Width  Dir   Function
===============  =====  ====  ================================================
``clk``          1      in    Core clock
``rst_n``        1      in    Core reset, active low
``scan_en``      1      in    Scan shift enable, keeps the macros idle
``wr_en``        1      in    Write ``wr_data`` at ``wr_addr``
``wr_addr``      12     in    Chip address of the write
``wr_data``      32     in    Sample word
``rd_en``        1      in    Pair read on port 1
``rd_addr``      12     in    Chip address a of the first chip of the pair
``rd_data0``     32     out   Chip at a
``rd_data1``     32     out   Chip at (a + 1) mod 3,072
``fir_req``      1      in    FIR read on port 0, held until granted
``fir_addr``     12     in    Chip address of the FIR read
``fir_grant``    1      out   The FIR read is taken in this cycle
``fir_data``     32     out   Chip of the granted FIR read
===============  =====  ====  ================================================

The requests are not registered in the buffer, so every request input must
come straight from a register of its unit. ``fir_grant`` is
``fir_req`` and not ``wr_en`` in the same cycle. A write therefore wins, and
a FIR read that meets it is taken one cycle later. Writes are at least 19
cycles apart, so a FIR read is never refused twice in a row.

2.3 Timing
----------

Timing is stated in rising edges of ``clk``. The macros register address and
control at a rising edge and deliver read data after the following falling
edge. Every macro output is captured at the next rising edge by a register in
``buffer_ram``, with no logic between the macro pin and that register. The
buffer then selects the addressed macro into a second register, so the data
reaches the requesting unit from a full-cycle stage. The latencies are given
in the next table for a request sampled at edge t.

==================================  ===========================  =========
Request at edge t                   Result                       Edge
==================================  ===========================  =========
``wr_en``                           Word written in the macro    t + 1
``rd_en``                           ``rd_data0``, ``rd_data1``   t + 3
``fir_req`` with ``fir_grant``      ``fir_data``                 t + 3
==================================  ===========================  =========

The read data stays unchanged until the data of the next read on the same
port arrives. A read sampled at edge t + 1 or later returns a word written by
a ``wr_en`` sampled at edge t. A port 1 read of the address that is written
at the same edge returns an undefined word, and the covariance pass never
does this.

2.4 Memory wrapper
------------------

The pins of ``buffer_ram`` are listed in the next table. They follow the
macro's two ports, with active-high enables.

=============  =====  ====  =============================================
Pin            Width  Dir   Function
=============  =====  ====  =============================================
``clk``        1      in    Clock of both macro ports, each through its gate
``scan_en``    1      in    Holds both chip selects inactive when 1
``p0_en``      1      in    Port 0 access
``p0_write``   1      in    Port 0 write, read when 0
``p0_addr``    9      in    Port 0 row
``p0_wdata``   32     in    Port 0 write data, all four bytes written
``p0_rdata``   32     out   Port 0 read data, from the capture register
``p1_en``      1      in    Port 1 read
``p1_addr``    9      in    Port 1 row
``p1_rdata``   32     out   Port 1 read data, from the capture register
=============  =====  ====  =============================================

Each port's clock passes through a ``clock_gate`` of its own
(``u_clock0_gate``, ``u_clock1_gate``), enabled by ``p0_en`` or ``p1_en``, so
a port sees a clock edge only at the end of a cycle that selects it. The
macro draws its clock energy at every edge, selected or not, which the gate
saves in the idle cycles. While ``scan_en`` is 1 the gates are open and the
chip selects are driven inactive, so the macros neither read nor write during
scan shift.

The capture registers load at every edge and have no reset. A stopped port
keeps driving the word of its last read, so a capture is meaningful only at
the edge that follows a read. The buffer takes it only there: a FIR word
under ``fir_pending[1]`` and a pair under ``pair_pending[1]``, each selecting
the macro by the tag of its own read.

3. Equalizer FIR
================

3.1 Function
------------

The FIR filters one slot at a time. A slot is started by a ``start`` pulse,
which carries the slot descriptor ``desc`` (``slot_desc_t``). The FIR then
emits S outputs, where S = 256 ``desc.length_units``, from its own chip timer
and independently of the input.

Output k reads window positions j = 0 to 5, where position j holds chip
c = k - offset + j of the slot at ring address (``desc.ring_start`` + c) mod
3,072. Each chip gives x_0 (bytes 0 and 1, antenna 0) and x_1 (bytes 2 and
3, antenna 1), each 8-bit signed I and Q. A chip with c outside [0, S) is
zero and is never read from the ring. Weight i = 2j + a belongs to antenna a
at position j. The output is

   acc = sum over i = 0..11 of conj(w_i) x_a(c)

   y = sat_10(rnd(acc, out_shift))

for the real and the imaginary part alike. rnd(v, n) is (v + 2^(n-1)) >> n
with an arithmetic shift (round half up), and rnd(v, 0) is v. sat_10
saturates to -512 to 511. ``eq_slot`` is 1 with output 0 only.

3.2 Weights
-----------

The weights and the output shift are read from the solver memory bank
``desc.bank`` through port 1 of the solver memories. The words used are
listed in the next table.

=========  ===================================  ====================
Word       Bits 31:16                           Bits 15:0
=========  ===================================  ====================
240 + i    w_i imaginary part, 16-bit signed    w_i real part
252        Unused                               ``out_shift`` in 4:0
=========  ===================================  ====================

``out_shift`` is read once per slot, in the cycle after ``start``. The twelve
weights are read again for every output, so the bank must hold them from
``start`` until the last output of the slot. The read data is expected on
``wt_data`` exactly ``WEIGHT_LATENCY`` edges after ``wt_en`` is sampled,
where ``WEIGHT_LATENCY`` is a parameter of 1 to 4 and is 3 for the solver
memory.

3.3 Ports
---------

The ports of ``equalizer_fir`` are listed in the next table.

===============  =====  ====  =============================================
Port             Width  Dir   Function
===============  =====  ====  =============================================
``clk``          1      in    Core clock
``rst_n``        1      in    Core reset, active low
``start``        1      in    Start of a slot, taken only while ``ready``
``desc``         67     in    Slot descriptor, sampled with ``start``
``flush``        1      in    Drops all work at once
``ready``        1      out   A ``start`` would be taken
``active``       1      out   Work in progress or ``eq_valid`` high
``rd_req``       1      out   Ring read request, held until ``rd_grant``
``rd_addr``      12     out   Chip address of the ring read
``rd_grant``     1      in    Ring read taken
``rd_data``      32     in    Ring read data
``wt_en``        1      out   Solver memory read
``wt_bank``      1      out   Solver memory bank
``wt_addr``      8      out   Solver memory word
``wt_data``      32     in    Solver memory read data
``eq_i``         10     out   Output I
``eq_q``         10     out   Output Q
``eq_valid``     1      out   Output valid, one cycle per output
``eq_slot``      1      out   Output 0 of a slot
``clipped``      1      out   Output clipped, high for one cycle (3.7)
===============  =====  ====  =============================================

Every output except ``ready`` and ``active`` comes straight from a register.
While ``eq_valid`` is 0, ``eq_i``, ``eq_q`` and ``eq_slot`` are 0.

3.4 Output timing
-----------------

With ``start`` sampled at edge s, output k is sampled from ``eq_*`` at edge

   s + 27 + 19 k + floor(k / 2)

so output 0 follows ``start`` by 27 edges and the outputs are 19 and 20
edges apart alternately, 19 first. The top level issues ``start`` 27 edges
before an output 0 is due.

``ready`` is 0 from edge s + 1 and is 1 again for a ``start`` sampled at
edge s + 19.5 S, seven edges before the last output of the slot. That ``start`` gives
its output 0 exactly 20 edges after the previous slot's last output, which
continues the alternation, so slots can follow each other without a gap. A
``start`` sampled while ``ready`` is 0 is ignored. The next slot's own bank,
offset and ring start are used from its first read on, while the tail of the
previous slot is still in the pipeline.

``active`` is 1 from edge s + 1 until the last ``eq_valid`` has been cleared,
so a clock gate in front of the FIR must be open while ``start``, ``flush``
or ``active`` is 1. The top also holds it open while the core reset is
asserted, so that the FIR's flags are cleared at a clock edge.

3.5 Schedule of one output
--------------------------

The work for output k starts in cycle τ_k, the cycle after edge
s + 19 k + floor(k / 2). The cycles of each step are listed in the next
table, counted from τ_k, for ``WEIGHT_LATENCY`` = 3. Window position j
holds weights i = 2j and 2j + 1.

=======================================  ==================================
Step                                     Cycle after τ_k
=======================================  ==================================
``rd_req`` for position j                1 + 2j, one cycle longer if refused
``rd_data`` for position j               4 + 2j or 5 + 2j
``wt_en`` for weight i                   2 + i
``wt_data`` for weight i                 5 + i
Operands of weight i                     6 + i
Nibble products                          7 + i
Sum and carry words of conj(w_i) x       8 + i
Accumulator                              9 + i
Sum of the accumulator, 7 bits a cycle   20 to 24
``eq_*``                                 26
``clipped``                              26
=======================================  ==================================

For ``WEIGHT_LATENCY`` = n the weight reads move to cycle 5 - n + i. The
multiplier runs 12 of every 19 or 20 cycles, so outputs never compete for
it. No carry runs further than 7 bits in one cycle anywhere on the
product's way, so that every stage meets the 92.16 MHz clock in its
smallest form. The weight parts are cut into four nibbles and the sample
parts into two, the lower ones unsigned and the top one signed, and the
first stage forms the 32 nibble products. The second stage reduces the 16
products of each part of conj(w_i) x to a sum and a carry word with full
adders alone. Each product enters as 9 bits with its sign bit inverted, and
the im x re products also with the other bits inverted, which subtracts
them. The constants that this adds are taken out by the accumulator's start
value. The accumulator keeps a sum and a carry word as well, and after the
last weight the two words are added 7 bits a cycle, lowest first, in five
cycles. The product stages have no load enable, and a product outside an
output adds 0.

The accumulator starts each output from 2^(out_shift - 1), which makes the
rounding of section 3.1 a plain arithmetic shift in the output stage. The
accumulator is 32 bits wide and cannot overflow, because the magnitude of acc
stays below 12 x 2^23 + 2^30. The output stage takes ``out_shift`` as it was
when the sum began, because a following slot's shift can arrive in the five
cycles of the sum.

3.6 Flush
---------

A ``flush`` sampled at edge f drops the slot in progress and every output in
the pipeline. No ``eq_valid`` is sampled at edge f + 1 or later until a new
slot starts, a pending ``rd_req`` is withdrawn, and ``ready`` is 1 from edge
f + 1. A ``start`` sampled together with ``flush`` is ignored.

3.7 Saturation count
--------------------

The FIR flags the outputs that the output stage clips, for the
``SATURATIONS`` count. A part (I or Q) is clipped when the shifted
accumulator, rnd(acc, out_shift) of section 3.1, is above 511 or below -512.
A value of exactly 511 or -512 passes unchanged and is not clipped.

The flag ``clipped`` is loaded at the same edge as the output register, from
the same condition (a finished sum without ``flush``) and a clip of either part,
so an output sets it once however many parts are clipped. It is high for one
cycle, since it is set only with ``eq_valid``, which holds the gated clock
open for the edge that clears it. An output dropped by ``flush`` before its
output register is loaded does not set it. The flag is cleared by the core
reset.

The count itself lies outside the FIR, beside the other status counters on
the core clock. Its 8-bit counter adds one at each edge at which ``clipped``
is 1, stops at 0xFF and is cleared by the core reset only. It crosses to the
register clock as the top field of the status snapshot
(``u_crossing.snapshot.saturations``) and is read at address 0x0E.

4. Unit testbench
=================

The unit testbench (``tests/units/fir/``) runs ``sample_buffer`` with the
PDK's memory model and ``equalizer_fir`` against a behavioural solver memory
in Verilator. ``run.sh`` lints the units with every warning fatal, generates
the vectors, builds the testbench and runs it. ``make_vectors.py`` computes
the expected outputs from section 3.1 and checks them against
``model/roughy/fir.py`` before the run.

The testbench fills the ring and then runs eight slots of 512 to 2,560
chips. They cover every tap offset, both banks, ring starts that wrap at
3,072, output shifts of 0 and 31, saturation, slots started in the first
cycle of ``ready``, two flushes in mid-slot and a ``start`` while busy.
Sample writes 19 or 20 cycles apart rewrite random ring words with their own
content, so they meet FIR reads without changing a slot, and random pair
reads run on port 1 throughout. It checks every output value, its edge
(section 3.4) and ``eq_slot``, the zero outputs between chips, the ``ready``
edge after each slot and flush, that every ring read lies inside its slot
and is refused at most once, the bank and words of every weight read, and
every pair read.

The runs are listed in the next table. Each run checks 4,180 outputs,
because the two flushes drop the rest.

================  ======================  ===============  ========  ======
Seed              ``WEIGHT_LATENCY``      Refused reads    Errors    Result
================  ======================  ===============  ========  ======
1 to 8            3                       1,183 to 1,563   0         Pass
1, 2, 3, 4        1, 2, 3, 4              1,224 to 1,513   0         Pass
================  ======================  ===============  ========  ======

The testbench was seen to fail on one corrupted expected value and on seven
altered designs: a write that does not win port 0, an output gap of 18
cycles, rounding removed, a slot read 256 chips too far, the missing bypass
of a late antenna 0 sample, an output stage that takes ``out_shift`` as it
stands at the output and a slot's constant that resets the accumulator
during a sum. The last one shows only at ``WEIGHT_LATENCY`` 1 and 2, where
the constant arrives in the five cycles of the sum. The testbench does not
check ``clipped``.

5. Size
=======

The sizes in the next table come from a Yosys mapping onto the slow-corner
library of sky130hd, with the memories as black boxes. They are estimates
before the team's synthesis, scan and repair.

==================  ========  ==========  ============
Unit                Cells     Registers   Plan
==================  ========  ==========  ============
``sample_buffer``   889       514         1,500
``equalizer_fir``   5,372     807         3,000
==================  ========  ==========  ============

The figures for ``equalizer_fir`` are those of the 92.16 MHz pipeline of
section 3.5. The same mapping of the 75 MHz design gave 4,531 cells and 518
registers. The nibble products, the two sum and carry words and the pieces
of the sum take the difference. At placement in the whole block every path
that starts or ends in the FIR has more than 1.5 ns of slack at 10.850 ns.
