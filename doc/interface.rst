=========================
Roughy-IRC interface
=========================

1. Design
=========

Roughy-IRC equalizes the uplink of one scheduled user. It takes chip-spaced
samples of two receive antennas, estimates the channel from the DPCCH pilots of
each slot, measures the interference covariance of the slot, solves for 12
MMSE-IRC weights and filters the buffered slot with them. Every slot leaves the
block exactly 8,736 core cycles after its last chip entered it.

The block has two clock domains. The core runs on ``clk`` at 75 MHz in
revisions A to C and at 92.16 MHz in revision D, the 92.16 MHz grade, and the
register port on ``reg_clk`` at 25 MHz. Every timing rule below is stated in
cycles and holds at both core clocks. The clocks are asynchronous, and each
has its own reset. Every number in this document that verification needs is
given once, in the section that owns it.

Timing is stated in rising edges of the clock of the port. An input is sampled
at a rising edge, and an output changes just after a rising edge and is sampled
by the testbench at the next one. "Edge t + n" is the n-th rising edge after
edge t. Every output comes straight from a register.

The block is built in three revisions. Revisions A and B (release 1.3) have
the same ports and registers and differ only in the edge of the output pins
and in the I/O budgets, which the integration notes give. Revision C adds the
status register ``SATURATIONS`` at 0x0E and differs from revision B only in
that register. It is made from revision B's layout by a metal-only change.
What this document states holds for every revision, except where it is marked
as revision C's.

2. Ports
========

The ports of the top level ``roughy_irc`` are listed in the next table. Inputs
are registered at the pins.

================  =====  ====  ========  ==============================================
Port              Width  Dir   Clock     Function
================  =====  ====  ========  ==============================================
``clk``           1      in              Core clock, 75 MHz (13.333 ns), or 92.16 MHz (10.850 ns)
``rst_n``         1      in    async     Core reset, active low
``samp_data``     32     in    clk       Sample word of both antennas
``samp_valid``    1      in    clk       ``samp_data`` holds a chip
``samp_slot``     1      in    clk       The chip is chip 0 of a slot
``eq_i``          10     out   clk       Equalized chip, in-phase part
``eq_q``          10     out   clk       Equalized chip, quadrature part
``eq_valid``      1      out   clk       ``eq_i`` and ``eq_q`` hold a chip
``eq_slot``       1      out   clk       The chip is chip 0 of a slot
``reg_clk``       1      in              Register clock, 25 MHz (40 ns)
``reg_rst_n``     1      in    async     Register port reset, active low
``reg_req``       1      in    reg_clk   Transfer request
``reg_write``     1      in    reg_clk   1 for a write, 0 for a read
``reg_addr``      8      in    reg_clk   Register address
``reg_wdata``     16     in    reg_clk   Write data
``reg_ack``       1      out   reg_clk   Transfer done, high for one cycle
``reg_rdata``     16     out   reg_clk   Read data, valid with ``reg_ack``
``scan_mode``     1      in              Test mode select, 0 in operation
``scan_en``       1      in              Scan shift enable, 0 in operation
``scan_in``       8      in              Scan chain inputs
``scan_out``      8      out             Scan chain outputs
================  =====  ====  ========  ==============================================

In operation ``scan_mode`` and ``scan_en`` are held at 0. The scan chains are
stitched after placement, so in the RTL ``scan_in`` is unused and ``scan_out``
is tied low.

3. Sample input
===============

3.1 Sample word
---------------

The bytes of ``samp_data`` are listed in the next table. Each byte is a
two's-complement value.

=======  =================
Bits     Content
=======  =================
7:0      Antenna 0, I
15:8     Antenna 0, Q
23:16    Antenna 1, I
31:24    Antenna 1, Q
=======  =================

A word is presented by holding ``samp_valid`` high for one edge. ``samp_slot``
is read only with ``samp_valid`` and marks chip 0 of a slot (the slot strobe).
``samp_data`` and ``samp_slot`` are ignored while ``samp_valid`` is low.

3.2 Spacing and overrun
-----------------------

The nominal chip rate of 3.84 Mchip/s is 19.53 cycles a chip at 75 MHz, so
a source normally presents words 19 and 20 cycles apart, and 24 cycles a chip
at 92.16 MHz. A word sampled at edge t is
accepted when the previous accepted word was sampled at edge t - 19 or earlier.
A word sampled sooner is dropped whole, strobe included, and counts one
overrun (``OVERRUNS``). A dropped word does not move the reference, so the next
word is measured from the last accepted one. The first word after a core reset
is always accepted.

The output keeps to its own timer (section 4), so the input must average at
least 19.5 cycles a chip over a slot for the output to keep pace. A faster
input is accepted, and its slots then queue at the output, within the limit
of section 4.2 on how far the input may run ahead.

3.3 Slots
---------

Every accepted word is written to the ring buffer. A slot is S accepted words,
where S is the slot length of the configuration taken at its strobe (section
6). The slot starts with the word that carries the strobe (chip 0) and is
complete when chip S - 1 is accepted. The edge at which chip S - 1 is sampled
is called T0 of the slot.

A slot is equalized only if a configuration was active at its strobe. After a
core reset no configuration is active, so words are written to the ring and
strobes are counted, but no slot is tracked until an apply has been taken at a
strobe.

3.4 Length errors and orphans
-----------------------------

Errors in the strobe pattern are handled as listed in the next table. Each
count goes to ``LENGTH_ERRORS``.

===========================================  ============================================  =======
Case                                         Outcome                                       Count
===========================================  ============================================  =======
Strobe after chip S - 1 of a complete slot   New slot starts (normal operation)            0
Strobe while a slot holds 1 to S - 1 chips   Slot dropped without output, new slot starts  1
Word without strobe after a complete slot    Orphan, belongs to no slot, written to ring   1
Further orphans before the next strobe       Written to ring                               0
Words before the first strobe after reset    Written to ring                               0
===========================================  ============================================  =======

A strobe is never lost, so a strobe at a wrong count always starts a slot. A
dropped slot leaves no output and does not disturb the slots before it, which
are equalized as usual.

4. Equalized output
===================

4.1 Output timing
-----------------

Each complete slot gives S equalized chips in order. Chip 0 of a slot, with
``eq_slot`` high, is sampled at edge T0 + 8,736. Chip k follows at edge
T0 + 8,736 + 19 k + floor(k / 2), so the chips come alternately 19 and 20
cycles apart, 19 first. ``eq_valid`` is high for exactly one edge per chip.

In terms of waveforms, ``samp_valid`` of the last chip is high in the cycle
that ends at edge T0, and ``eq_valid`` of chip 0 rises just after edge
T0 + 8,735 and is high in the cycle that ends at edge T0 + 8,736. A testbench
that reads the outputs in the same simulation step as a rising edge can see
the new value of that edge, so it should read them between edges.

While ``eq_valid`` is low, ``eq_i``, ``eq_q`` and ``eq_slot`` are 0.
``eq_slot`` is high only with chip 0. ``eq_i`` and ``eq_q`` are two's-complement
values, saturated to the 10-bit range. ``SATURATIONS`` counts the clipped
chips (section 7).

The output of a slot does not depend on later input. If the input stops after
chip S - 1, every chip of the slot is still delivered on time.

4.2 Queued slots
----------------

When a slot arrives in fewer than 19.5 S cycles, chip 0 of the next slot can
fall due before the last chip of the slot has left. Chip 0 then waits and
follows the last chip of the previous slot after 20 cycles, which continues
the alternation, and the rest of the slot follows at the usual spacing. The
delay from T0 grows by the wait, which must keep it within the latency limit
of section 4.3.

The input must not run further ahead of the output than the ring allows.
Every chip leaves as specified only if, for every chip k of a slot, at most
3,066 accepted words have followed chip k into the block up to and including
the edge at which chip k is sampled at the output. A later word overwrites
samples that the output still needs, and chips of an earlier slot then leave
with wrong values. A source at 3.84 Mchip/s keeps within the limit at every
slot length (section 8.1). The latency limit alone does not: a source that
runs at 19 cycles a chip for most of a slot at S = 2,560 can exceed it while
every wait stays below 1,014 cycles.

4.3 Latency limit
-----------------

The specification's limit from a slot's last chip to its first equalized chip
is 500 chip periods (9,750 cycles) at 75 MHz, and the 92.16 MHz grade keeps
the same 9,750 cycles. The block keeps 8,736 cycles (448 chip periods at
75 MHz, 364 at 92.16 MHz) in every slot, so it meets the limit with 1,014
cycles of margin.

5. Register port
================

5.1 Transfer
------------

The host runs on ``reg_clk`` and makes one transfer at a time. It drives
``reg_req`` high together with ``reg_write``, ``reg_addr`` and ``reg_wdata``,
and holds all four until it samples ``reg_ack`` high. The port's timing is
given in the next table, for a request first sampled at edge k while the port
is idle.

==============  =========================================================
Edge            Event
==============  =========================================================
k               Request sampled
k + 1           Write performed, ``reg_ack`` and ``reg_rdata`` driven
k + 2           Host samples ``reg_ack`` = 1 and may change its request
k + 3           Earliest edge at which the next request is sampled
==============  =========================================================

``reg_ack`` is high for exactly one cycle. ``reg_rdata`` holds the read value
in that cycle and 0 otherwise, and is 0 for a write. The request seen at edges
k + 1 and k + 2 is ignored, so a transfer takes three cycles and back-to-back
transfers run at one every three cycles. A read returns the register as it was
after every earlier transfer.

A write of the apply bit is held back while the previous apply is still
crossing to the core, which ends at most 12 reg_clk cycles after the write of
the previous apply, and while the core is in reset (section 9.1). It is accepted at the first edge at which the crossing is
free, and the host keeps its request up meanwhile.

5.2 Register map
----------------

The registers are listed in the next table. Every register is 16 bits wide, and
bits outside the named fields read 0.

=======  ===============  ======  ========  ================================================
Addr     Name             Access  Reset     Content
=======  ===============  ======  ========  ================================================
0x00     CODE_LO          RW      0x0000    Scrambling code number, bits 15:0
0x01     CODE_HI          RW      0x0000    Scrambling code number, bits 23:16 in bits 7:0
0x02     FORMAT           RW      0x0050    Slot format in bits 2:0, tap offset in bits 6:4
0x03     SLOT_LENGTH      RW      0x000A    S / 256 in bits 3:0
0x04     LOADING          RW      0x0200    Loading factor, units of 2^-16 of the mean diagonal
0x05     FRAME_OFFSET     RW      0x0000    Frame offset in bits 3:0
0x06     CONTROL          RW      0x0000    Apply (bit 0), apply pending (bit 1), core in reset (bit 2)
0x08     STROBES          RO      0x0000    Slot strobes since core reset, wraps
0x09     SLOT_NUMBER      RO      0x0000    Slot number of the current slot in bits 3:0
0x0A     CLAMPS           RO      0x0000    Pivots raised by the solver's pivot rule, saturates
0x0B     LENGTH_ERRORS    RO      0x0000    Slot length errors and orphans, saturates
0x0C     OVERRUNS         RO      0x0000    Words dropped for spacing, saturates
0x0D     SLOTS_OUT        RO      0x0000    Slots whose weights were written, wraps
0x0E     SATURATIONS      RO      0x0000    Clipped output chips in bits 7:0, saturates (not in revisions A and B)
0x0F     ID               RO      0x5249    Block identifier
=======  ===============  ======  ========  ================================================

Registers 0x00 to 0x05 are the shadow set. They hold what the host wrote and
reach the core only through an apply (section 6). A write of a value that a
field cannot take is refused whole: it is acknowledged and the register keeps
its old value. The refused values are listed in the next table.

==============  ====================================================
Register        Refused write
==============  ====================================================
FORMAT          Bits 2:0 above 4, or bits 6:4 above 5
SLOT_LENGTH     Bits 3:0 below 2 or above 10
FRAME_OFFSET    Bits 3:0 equal to 15
==============  ====================================================

Bits outside the fields are ignored on a write. Writes to the read-only
registers and to unused addresses are acknowledged and ignored, and reads of
unused addresses return 0. The unused addresses are 0x07, 0x0E and 0x10 to
0xFF in revisions A and B, and 0x07 and 0x10 to 0xFF in the other revisions.

CONTROL bit 0 starts an apply when written with 1 and always reads 0. Bit 1
reads 1 from the edge at which an apply is written until the core has taken
it at a strobe (section 6.3), and reads 0 in a read accepted 1 us or more
after the strobe that takes the last apply written. Bit 2 reads 1 while the core side of the
register crossing is held in reset (section 9.1). Bits 1 and 2 ignore writes.

The 16-bit counters saturate at 0xFFFF or wrap to 0 as the table shows, and
``SATURATIONS`` saturates at 0xFF. Every counter is cleared by the core reset
and by nothing else.

6. Configuration and apply
==========================

6.1 Apply
---------

Writing CONTROL with bit 0 set copies the whole shadow set at once into a
transfer set and sends it to the core, where it becomes the pending
configuration. At the next accepted strobe the pending configuration becomes
the active one. The active configuration at a slot's strobe travels with that
slot through every stage up to its last equalized chip, so a later apply never
changes a slot that has started.

Shadow writes after an apply reach neither the transfer set nor the pending
configuration. Several writes that belong together (the two halves of the code
number, slot format with tap offset) therefore take effect together, at one
strobe.

6.2 Timing of the apply
-----------------------

An apply whose ``reg_ack`` is sampled high at least 1 us before a strobe is
sampled is taken by that strobe. An apply closer to the strobe is taken by that
strobe or by the next one, and which of the two is free. The configuration
that is taken is the same either way.

6.3 Second apply
----------------

A second apply before the strobe replaces the pending configuration, and the
first is never used. If the first is still crossing to the core, the write of
the second is held until it has arrived (section 5.1), and the result is the
same. If a strobe takes the first before the second arrives, the first is
active from that strobe and the second is taken at the following strobe.
CONTROL bit 1 stays 1 until the last apply written has been taken.

6.4 Slot number
---------------

The core counts accepted strobes from its reset and never reloads the count.
The slot number of a slot is (n + FRAME_OFFSET) mod 15, where n is the number
of strobes accepted before the slot's strobe since the core reset and
FRAME_OFFSET is the value in the configuration taken at or before that strobe.
The first strobe after a core reset therefore has the slot number FRAME_OFFSET.
The slot number selects the pilot pattern and the phase of the long scrambling
code, which restarts at slot number 0.

Without an active configuration the offset is 0 for ``SLOT_NUMBER``.

6.5 Change of slot length
-------------------------

When a strobe takes a configuration whose slot length differs from the active
one, every slot in flight is dropped. ``eq_valid`` is low from edge s + 3 on,
where s is the edge at which that strobe is sampled, and no chip of an earlier
slot follows. The slot that starts at that strobe is the first at the new
length and is equalized as usual. The first apply after a core reset has no
earlier length and drops nothing. Whether ``SLOTS_OUT`` and ``CLAMPS`` count a
slot dropped between its T0 and its chip 0 is free.

7. Status
=========

The status registers 0x08 to 0x0E come from the core as a snapshot, which is
refreshed continuously. Their counters run on ``clk`` and keep counting
while ``reg_clk`` is stopped. Each read returns one register of the latest
whole snapshot, never a mix of two. An event in the core is reflected in a
read accepted at least 2 us after it, provided that ``reg_clk`` has run
through those 2 us. Two reads of different registers can come from
different snapshots. Revision C counts ``SATURATIONS`` on ``reg_clk``
instead, so there it counts only while ``reg_clk`` runs.

``STROBES`` counts every accepted strobe, with or without a configuration.
``SLOT_NUMBER`` holds the slot number of the last accepted strobe.
``SLOTS_OUT`` counts slots whose weights have been written to the solver
memory, which is before their first equalized chip.

``SATURATIONS`` counts, from the core reset on, the equalized chips delivered
on ``eq_valid`` whose I or Q part, or both, was clipped to the 10-bit range of
section 4.1. A part is clipped when its rounded filter output before
saturation (rnd(acc, out_shift) in section 3.1 of the notes on the sample
buffer and equalizer FIR) is above 511 or below -512. An output of exactly
511 or -512 is not clipped, so a port value of 511 or -512 alone does not
show whether a chip counts. A chip counts once, even with both parts clipped.
Chips of a dropped slot (section 6.5) that never leave the block are not
counted.

8. Shared resources
===================

8.1 Ring buffer
---------------

The ring holds 3,072 chips. Each accepted word is written at the next ring
address, and the equalizer reads the same memories on the same port. When a
sample write and an equalizer read meet on one memory in one cycle, the write
goes first and the read is taken one cycle later. This is absorbed inside the
block, so it changes neither the output values nor the output timing.

The ring bounds how far the input may run ahead of the output. Output chip k
reads chips k - ``offset`` to k - ``offset`` + 5 of its slot, all before it
leaves, and chip k - ``offset`` is the last read of that chip. Chips of a slot
are consecutive words, so the word that overwrites chip k - ``offset`` is the
(3,072 - ``offset``)th word after chip k, at least the 3,067th. Under the limit
of section 4.2 that word is sampled after chip k leaves and is written two
edges later, after the read.

A source that keeps 19.5 cycles a chip has presented S + 447 words after chip k
when chip k leaves on time (S - 1 - k words of its own slot and 448 + k chip
periods of delay). The limit of 3,066 words therefore leaves 2,619 - S words
for the wait of the slot and for input that runs ahead of 19.5 cycles a chip,
taken together. That is 59 words (about 1,150 cycles) at S = 2,560 and 2,107
words at S = 512. A source at 3.84 Mchip/s presents its words 19 and 20
cycles apart at 75 MHz and 24 cycles apart at 92.16 MHz, so its slots never
wait and never run ahead, and it keeps within the limit at every slot
length. A wait of 1,014 cycles, which the
latency limit allows, uses 52 of the 59 words at S = 2,560, so input that
also runs ahead by more than 7 words breaks the limit.

8.2 Solver banks
----------------

Weights of alternate complete slots go to alternate banks of the solver
memory, so a slot's weights never overwrite the weights that the equalizer is
reading. The slot length floor of 512 keeps the banks apart.

9. Resets
=========

9.1 Core reset
--------------

``rst_n`` clears the core and both ends of the crossing between the domains:
the pending and active configuration, the slot tracker, the counters, every
slot in flight and the status snapshot. While ``rst_n`` is low, ``samp_valid``
is ignored and ``eq_valid``, ``eq_slot``, ``eq_i`` and ``eq_q`` are 0.

The register port keeps working while the core is in reset, and works with
``clk`` stopped while ``rst_n`` is low. The shadow set keeps its values and
can be read and written. The status registers read 0,
CONTROL bit 1 reads 0 and CONTROL bit 2 reads 1. A write of the apply bit is
not accepted until the core side is ready (section 5.1). An apply that had not
been taken when ``rst_n`` fell is lost.

After ``rst_n`` rises, the core waits for an apply and a strobe before it
equalizes. The edges after the release are given in the next table, where
edge 1 is the first rising edge of the named clock after ``rst_n`` rises.

==================================================  =========  =====
Event                                               Clock      Edge
==================================================  =========  =====
First ``samp_valid`` sampled and accepted           clk        3
First apply write sampled and accepted              reg_clk    3
CONTROL bit 2 reads 0 from a read sampled at        reg_clk    3
==================================================  =========  =====

A word presented at edges 1 and 2 is ignored and not counted.

9.2 Register reset
------------------

``reg_rst_n`` clears the shadow set to its reset values and the state of the
register port. While ``reg_rst_n`` is low, ``reg_ack`` and ``reg_rdata`` are 0
and requests are ignored, not queued.

The register reset does not touch the core or the crossing. The core keeps its
active and pending configuration and keeps equalizing, an apply already
written is delivered and taken as usual, and the status registers and CONTROL
bits 1 and 2 keep their values.

A request is first sampled at edge 3 of ``reg_clk`` after ``reg_rst_n`` rises,
with ``reg_ack`` high after edge 4. A request held high from before the
release is sampled at edge 3, and requests at edges 1 and 2 are ignored.

9.3 Minimum length
------------------

Each reset is asserted asynchronously and released in its own domain through a
two-stage synchronizer, so the figures of sections 9.1 and 9.2 assume a release
away from the recovery window of the clock edge. A release inside the window
can add one edge.

The minimum length of a reset follows from the handshakes that it must clear.
The crossings between the domains are listed in the next table with the reset
that owns each end.

============================  ===============  ===============  ========================
Handshake                     clk end          reg_clk end      Cleared by
============================  ===============  ===============  ========================
Configuration to the core     ``rst_n``        ``rst_n``        ``rst_n``, both ends
Status snapshot to registers  ``rst_n``        ``rst_n``        ``rst_n``, both ends
============================  ===============  ===============  ========================

Both ends of each handshake are cleared together when ``rst_n`` falls, and
``reg_rst_n`` clears no handshake. No handshake needs clock edges to return to
idle, so a reset only has to hold every reset synchronizer that it drives low
across one edge of its clock. The minimum lengths are given in the next table.

=============  ====================  ===============================
Reset          Minimum low time      Covers
=============  ====================  ===============================
``rst_n``      40 ns                 1 edge of reg_clk, 3 of clk
``reg_rst_n``  40 ns                 1 edge of reg_clk
=============  ====================  ===============================

9.4 Both resets
---------------

When both resets are low together the whole block is cleared, and after
release each side follows its own table above. Released in either order, the
block reaches the same state, because the crossing belongs to the core reset
alone. After both, the shadow set holds its reset values, so an apply made at
once sends the default configuration with a code number of 0.

10. Requests that meet
======================

The outcome of every pair of requests that can meet on one register, memory or
configuration is given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - Shadow write and a strobe
     - No effect on the core. The shadow waits for an apply.
   * - Apply and a strobe within 1 us
     - Taken by this strobe or the next, order free (section 6.2)
   * - Shadow write after an apply, before the strobe
     - The pending configuration keeps the value copied at the apply
   * - Second apply before the strobe
     - Replaces the first (section 6.3)
   * - Apply write while the previous apply is crossing
     - Held until the previous apply has arrived (section 5.1)
   * - Apply write while the core is in reset
     - Held until the core side is ready (section 5.1), then acknowledged and
       taken at a strobe as usual, so it is not lost
   * - Apply write sampled at ``reg_clk`` edge k (``reg_ack`` high after
       edge k + 1), and ``reg_rst_n`` falls before edge k + 2
     - No apply is made, and ``reg_ack`` is 0 again before the host samples
       it at edge k + 2. A request made again after the release copies the
       shadow set as it is then, which holds the reset values
   * - The same apply write, and ``reg_rst_n`` falls so close to edge k + 2
       that the block samples it at that edge
     - Either the whole written set is applied or no apply is made, order
       free, and the host may or may not see ``reg_ack``. A mix of the
       written set with any other is never applied
   * - Sample write and equalizer read on one ring memory
     - Write first, read one cycle later, no visible effect (section 8.1)
   * - Status read while the core updates it
     - Whole old snapshot or whole new snapshot
   * - Read of a register written in the transfer before
     - New value, because transfers never overlap
   * - Status read in the cycle in which ``rst_n`` falls
     - Each bit old or 0, order free
   * - Strobe that takes a new slot length, with slots in flight
     - Slots in flight dropped (section 6.5)
   * - Strobe at a wrong count
     - Slot in progress dropped, new slot starts (section 3.4)
   * - ``reg_rst_n`` during an apply in flight, after edge k + 2
     - Apply delivered and taken as usual
   * - ``rst_n`` during an apply in flight, after its acknowledge
     - Apply lost, core waits for a new apply
   * - Request in the first cycle after ``reg_rst_n`` rises
     - Ignored, sampled from edge 3 (section 9.2)
   * - Word in the first cycle after ``rst_n`` rises
     - Ignored and not counted, accepted from edge 3 (section 9.1)

11. Test modes
==============

The test modes are listed in the next table. In both, the tester drives ``clk``
and ``reg_clk`` at 50 ns.

==========  =============  ===========  ===========================================
Mode        ``scan_mode``  ``scan_en``  Behaviour
==========  =============  ===========  ===========================================
Operation   0              0            As described above
Shift       1              1            Chains shift, clock gates open, memories idle
Capture     1              0            One capture clock, clock gates as in operation
==========  =============  ===========  ===========================================

With ``scan_mode`` high, each internal reset is taken straight from its pin
instead of its synchronizer. The register clock end of the crossing then
takes ``reg_rst_n`` in place of ``rst_n``, so every flip-flop is reset from
the pin of its own clock domain.
