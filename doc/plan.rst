=====================================
Roughy-IRC block specification
=====================================

.. sectnum::

Design
======

Roughy-IRC is an HSPA uplink MMSE-IRC chip equalizer for one scheduled user.
Two receive antennas deliver chip-spaced samples. The block estimates the
user's channel from the DPCCH pilots, measures the interference covariance of
every slot, solves for 12 interference-rejection weights and filters the
buffered slot with them. One equalized 10-bit I/Q chip leaves the block for
every chip that enters it.

The block is one flat hard macro in sky130 (sky130hd cells) at 75 MHz. It
contains about 50,300 standard cells by synthesis (with six covariance lanes
and scan registers) and eight SRAM macros of the kit. The requirements
planned about 38,000, and section 14 gives the measured counts. Two
instances sit on the uplink baseband ASIC, one for each scheduled high-rate
user. Revision A ships with the base I/O budgets. Revision B moves the output
bus to the north edge and tightens the I/O budgets, and is made as an ECO on
revision A's routed database.

The interface seen at the ports and registers is specified in the interface
specification. The arithmetic of each unit is specified in the unit
documents under doc/units/. The review of this plan and its cases are kept
in the design review.

The main figures of the block are listed in the following table.

============================== ==========================================
Item                           Value
============================== ==========================================
Core clock ``clk``             75 MHz (13.333 ns)
Register clock ``reg_clk``     25 MHz (40 ns), asynchronous to ``clk``
Chip rate                      3.84 Mchip/s, one word per 19.5 cycles
Slot length S                  2,560 chips, or 512 to 2,304 in steps of 256
Ring                           3,072 chips (1.2 full slots)
Covariance lanes ``LANES``     6 (8 planned, 6 to 12 accepted)
Output delay                   8,736 cycles (448 chip periods)
Output delay limit             9,750 cycles (500 chip periods)
Output                         10-bit I and Q, one chip per input chip
============================== ==========================================

Clocks, resets and modes
========================

``clk`` and ``reg_clk`` are asynchronous. Every crossing between them goes
through the ``synchronizer`` wrapper (two flip-flops) and is bounded in the
constraints by a maximum delay of one core period (13.333 ns). Each reset is
asserted asynchronously and released through a two-stage ``reset_sync`` in
its own domain. A reset of one domain leaves the other domain running. The
interface specification gives the behaviour and the minimum length of each
reset.

The block has three timing modes, listed below. In the test modes the tester
drives both clock ports at 20 MHz.

========  =========  ===========  =============  ===========  ================
Mode      ``clk``    ``reg_clk``  ``scan_mode``  ``scan_en``  Purpose
========  =========  ===========  =============  ===========  ================
func      13.333 ns  40 ns        0              0            Operation
shift     50 ns      50 ns        1              1            Scan shift
capture   50 ns      50 ns        1              0            Stuck-at capture
========  =========  ===========  =============  ===========  ================

With ``scan_mode`` high, each internal reset is taken from its pin instead of
its synchronizer, and every clock gate is opened by ``scan_en``. Setup
uncertainty is 0.4 ns and hold uncertainty 50 ps on every clock. Timing is
signed off at ss_100C_1v60 (setup and hold) and ff_n40C_1v95 (hold), with 5%
OCV on cells and nets and 10% on the SRAM macros, whose kit views are typical
only.

Data flow
=========

Every accepted sample word is written to the ring and passed to the channel
estimator. The estimator despreads the DPCCH pilots of the slot under the
user's long scrambling code over six chip taps per antenna and decides the
remaining DPCCH symbols by maximum ratio combining. At the slot's last chip
it hands the channel estimate h and the ten DPCCH bits to the covariance pass.

The covariance pass reads the slot back from the ring at two chips a cycle,
replays the scrambling code, regenerates the DPCCH as seen at each antenna
and subtracts it. The residuals of both antennas over six chips form a
window that advances by two chips a cycle. Correlation c of the 23 unique
block-Toeplitz entries runs in lane c mod ``LANES`` during pass
floor(c / ``LANES``), over every second chip of the slot.

The solver normalizes the 23 sums, adds the diagonal loading, factors the
12 x 12 Hermitian matrix by a column Cholesky with a bounded pivot, solves
for the 12 weights and scales them for a fixed output level. The weights go
to the solver RAM bank that the FIR is not reading. The FIR filters the
buffered slot with them and emits one chip every 19 or 20 cycles.

The configuration that is active at a slot's strobe travels with that slot
through every stage, so a later apply never changes a slot in flight. Every
chip index outside the slot's own chips reads as zero in every stage. A slot
whose input stops after its last chip therefore drains completely.

Slot schedule
-------------

The FIR emits chip 0 of a slot exactly D = 8,736 cycles after the slot's
last input chip, which arrives at time T0. The following table gives the cycle budget for
a full slot (S = 2,560) at the chosen ``LANES`` = 6, in the worst case over
the tap offset and the slot number. Each figure is the unit's measured
latency, as its unit document derives it.

================================================ ===========
Step                                             Cycles
================================================ ===========
Estimator hand-over after the last chip          115
Covariance pass, 4 x (1,280 + 7) + 140 + 10      5,298
Solve, from start to the last weight written     2,590
Hand-overs between the units                     10
FIR start to output 0                            27
Total                                            8,040
Output delay D                                   8,736
Limit, 500 chip periods                          9,750
================================================ ===========

The margin to the output delay is 696 cycles. The covariance pass jumps
the replayed code to the slot once, and every later pass restores the
saved state of chip 0, so the jump of up to 140 cycles (slot 14) is paid
once. At ``LANES`` = 8 the pass takes at most 4,011 cycles and the margin
grows to 1,983, and at 12 it takes 2,724 cycles.

The ring also bounds D. The oldest chip that output k reads is k - 5. The
next slot overwrites it 3,072 - S + k - 5 chip periods after the slot's last
chip, which is 507 + k for a full slot, while output k is computed 448 + k
chip periods after it. D must therefore stay below 507 chip periods. The
covariance pass of a slot ends at most 5,413 cycles after T0, long before
the first overwrite at 512 chip periods (9,984 cycles).

Shortened slots keep the solver banks apart only above a minimum length. The
solve of slot N+1 starts at the earliest 19.5 S + 32 + 4 (S/2 + 5) + 10
cycles after slot N ends or later (slot 0, offset 5, the estimator's
fastest hand-over), while the FIR reads the bank of slot N-1 until 8,736
cycles after slot N ends. Hence S must be at least 404 chips, and the smallest accepted S of 512 leaves a margin of 2,334 cycles.
At 24 cycles a chip the solve starts 4.5 S cycles later, so the margin only
grows.

Units
=====

Each unit is one module in one file. The SRAMs, clock gates and
synchronizers stand behind wrappers. The planned cell counts below are the
estimates at ``LANES`` = 8 before the first synthesis. Section 12 gives the
measured counts.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 26 40 14

   * - Unit
     - Instance
     - Function
     - Planned cells
   * - ``register_port``
     - ``u_registers``
     - Register file and request/acknowledge handshake
     - 1,200
   * - ``config_crossing``
     - ``u_crossing``
     - Apply into ``clk``, status back to ``reg_clk``
     - 400
   * - ``sample_buffer``
     - ``u_buffer``
     - Ring write and read control, six ``buffer_ram``
     - 1,500
   * - ``scrambling_code``
     - ``u_code_live``, ``u_residual.u_code_replay``
     - Long code with a jump to any slot of the frame
     - 900
   * - ``channel_estimator``
     - ``u_estimator``
     - Pilot despreading over 2 x 6 taps, symbol decisions
     - 3,500
   * - ``residual_window``
     - ``u_residual``
     - DPCCH regeneration, residuals, replicated window
     - 2,500
   * - ``covariance_lane``
     - ``u_lane[0..LANES-1]``
     - Complex multiply-accumulate
     - 1,300 each
   * - ``covariance_bank``
     - ``u_bank``
     - The 23 accumulated correlations
     - 3,500
   * - ``solver``
     - ``u_solver``
     - Loading, Cholesky, substitution, two ``solver_ram``
     - 7,000
   * - ``reciprocal_sqrt``
     - ``u_solver.u_rsqrt``
     - Seed table and Newton steps
     - 1,200
   * - ``equalizer_fir``
     - ``u_fir``
     - 12-tap complex FIR, rounding to 10 bits
     - 3,000
   * - ``roughy_irc``
     - top
     - Slot sequencer, clock gates, reset synchronizers
     - 800

The unit documents give the exact behaviour and arithmetic of each unit.

================================ ===============================================
Document                         Units
================================ ===============================================
doc/units/estimator.rst          ``scrambling_code``, ``channel_estimator``
doc/units/covariance.rst         ``residual_window``, ``covariance_lane``, ``covariance_bank``
doc/units/solver.rst             ``solver``, ``reciprocal_sqrt``, ``solver_ram``
doc/units/buffer_fir.rst         ``sample_buffer``, ``buffer_ram``, ``equalizer_fir``
doc/units/model.rst              Reference model, vectors and loading study
================================ ===============================================

Memories
========

The ring holds 3,072 chips in six ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros (``u_buffer.u_ram[0..5]``), one 32-bit chip per word. Chip address a
maps to macro 2 floor(a / 1,024) + (a mod 2) at row (a mod 1,024) / 2, so two
consecutive chips always lie in different macros. Port 1 (read only) serves
the covariance pass with two macros a cycle. Port 0 serves the sample writes
and the FIR reads. A write wins and the FIR read waits one cycle.

The solver uses two ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros
(``u_solver.u_ram[0..1]``), one bank for each of two slots in flight. Port 0
serves the solver and port 1 the FIR's weight reads.

A macro clock pin takes 13.8 pJ at each edge (9.6 pJ on the 256-word macro),
whether its port is selected or not, so sixteen free-running pins would cost
about 30.6 mW at 75 MHz, half of the block's own workload power. Each port
therefore takes its clock through a clock gate of its own in the wrapper,
enabled by the same select that drives its chip select and opened by
``scan_en``. A port is selected in 0.6% to 29% of the workload's cycles
(run record *Workload power*), and the macro clock pins come to about 1.5 mW.
The enable settles with the chip select, ahead of the rising edge at which
the macro samples it. A stopped port keeps its last output word, so each
unit uses a capture only in the cycle after its own read, as the unit
documents state.

The macros register their inputs at the rising edge, write and deliver read
data after the falling edge, and do nothing between edges, so a port whose
clock is held low keeps its state and its output word. Every macro output is captured by a flip-flop at the
macro's data pins with no logic in between, and a full-cycle stage carries
it onward. The kit ships typical Liberty only, so macro paths are timed with
a 10% derate and every figure that rests on them is an estimate. The 0.04 ns
transition limit on the address and mask pins is met by no cell at ss. Each
of those pins gets a strong driver beside it and is listed as a macro pin
held to the limit in the constraints.

Floorplan
=========

The die is a rectangle of about 1.5:1, wider than tall. Its size gives 46%
utilization at the floorplan stage, counting standard cells with scan
flip-flops, tap cells and macros over the core area.

======================================  ===============
Area                                    mm\ :sup:`2`
======================================  ===============
Six ring macros, 683.10 x 416.54 um     1.707
Two solver macros, 479.78 x 397.50 um   0.381
Standard cells (estimate)               0.460
Tap cells (estimate)                    0.056
Total                                   2.605
Core at 46%                             5.663
======================================  ===============

At 1.5:1 the core is about 2.915 x 1.943 mm. The outline is fixed at RTL
freeze from the measured cell and tap area (section 14).

The layout follows the data flow from west to east, as the next table shows.

=================== ==========================================================================
Region              Contents
=================== ==========================================================================
West band           Sample input registers at the pins, live code generator, estimator, ring write control
South macro row     ``u_ram[0,2,4]``, orientation R0, port 1 (top edge) facing the central channel
North macro row     ``u_ram[1,3,5]``, orientation MX, port 1 facing the central channel
Central channel     Read capture registers, replay code, residual window, lanes, bank at its east end
East column         Solver, ``u_solver.u_ram[0..1]``, FIR
North-east corner   Output registers, near the east pins (revision A) and the north pins (revision B)
South band          Register port, crossings, clock entry, reset synchronizers, scan pins
=================== ==========================================================================

The placer is given no regions, and it orders the central channel
differently from the table. The cell picture of the README shows the lanes
and the bank in the channel's west half, with the bank north of the lanes,
the residual window and the estimator at its centre, and the solver and FIR
east of it, as planned.

Port 0 of each ring macro faces the outer band of its row, which carries the
write bus and the FIR read path. Macros sit on the manufacturing grid with
halos and channels wide enough for their pins on four sides, and soft
blockages keep logic out of the channel mouths. Pins are placed on met3 at
the west and east edges and on met2 or met4 at the south and north edges.
Signals route on met1 to met4. met5 carries supply only.

Power grid
==========

The grid has met1 rails, met4 straps running north to south and met5 straps
running east to west. met5 forms the block's supply pins, at the pitch of
the top's straps, and crosses every macro to join its met4 supply pins. The
top feeds each net at the west and east ends of the met5 straps.

Each accessed macro is taken as 8 mW, so the eight macros draw at most
64 mW, or 35.6 mA at 1.8 V. The logic is estimated at 50 mW (27.8 mA).
The limit is 2.5% of 1.8 V, which is 45 mV on each rail. A met5 strap fed at
both ends with a uniform load drops I x R / 8 at its middle. Across a
2.92 mm core, a 3.2 um strap of met5 (about 0.0285 ohm per square) has
26 ohm. Each net has a 3.2 um strap every 54.4 um, 36 over the core
height (the grid script's pitch is that of one net). Each strap carries
about 1.8 mA, and the met5 drop is about 6 mV. The met4
straps (1.6 um at a pitch of 40.48 um) and the rails add their own share.
The measured drop is given in section 14.

Clock tree
==========

``clk`` enters on the south edge and is distributed from the die centre. A
stock tree from the south pin to the far corners comes to about 3.4 ns at
ss, with no margin to the limit of 3.5 ns. The trunk is therefore planned: a
strong root buffer at the centre and a short H-tree of placed buffers on
wide, double-spaced met3 and met4, with the tree builder below its taps. The
target insertion delay is 3.0 ns at ss.

The insertion delay is the latency from the block's own ``clk`` pin to its
sinks. Each sink's rise arrival is taken less the pin's arrival at the same
corner and edge, midway between the early and late arrival, and the latest
sink, SRAM clock pins included, is held to 3.5 ns at ss. The top's clock
driver and its wire up to the pin are the top's source latency, which the
top balances itself. The driver's transition at the pin is kept, because it
sets the delay of the first stage, so the constraints' ``buf_2`` still
drives the pin while the insertion is measured. ``reg_clk`` is measured the
same way.

As built, the trunk is a chain of ``clkinv_16`` stages: one at the clock
pin, the root at the die centre and one branch for each half. Each branch
drives two quadrant taps, each behind a ``clkbuf_2`` that balances the delay
of a clock gate, and one inverter beside each clock gate. The trunk nets
carry a rule of double width and double spacing on met3 and met4. The tree
builder works below the taps and the gates.

Each macro clock pin is driven by its port's gate, which placement puts just
outside the macro's keep-out in front of the pin. The gate's clock input is
a sink of its quadrant's tap, so the tree builder balances it with the
registers, and the macro pin follows by the gate's own delay of 0.33 to
0.40 ns at ss. That delay comes off the read's half cycle and counts in the
insertion delay, whose limit holds the macro pins too. Routed, every macro
pin lies within 0.35 ns of the mean arrival of the registers that capture
its data (run record *Clock structure*, section 5), because those
registers do not sit at the latest leaves of their tap.

Every clock gate is an instance of the ``clock_gate`` wrapper around
``sky130_fd_sc_hd__sdlclkp`` with ``scan_en`` as its test enable. The gates
are listed in the next table.

=================================================  =====  ================================  ==============================
Gate                                               Count  Clock of                          Enable
=================================================  =====  ================================  ==============================
``u_estimator_gate``                                   1  Channel estimator                 Chip, receive or estimate
``u_residual_gate``                                    1  Residual window                   Covariance pass start or busy
``u_lane_gate``                                        1  Covariance lanes                  Covariance pass busy
``u_solver_gate``                                      1  Solver                            Start or busy
``u_fir_gate``                                         1  Equalizer FIR                     Start, flush or active
``u_bank.g_pass[0..3].u_gate``                         4  Accumulators of each pass         Lane result of that pass
``u_buffer.u_ram[0..5].u_clock0_gate``                 6  Port 0 of each ring macro         Port 0 select
``u_buffer.u_ram[0..5].u_clock1_gate``                 6  Port 1 of each ring macro         Port 1 select
``u_solver.u_ram[0..1].u_clock0_gate``                 2  Port 0 of each solver macro       Port 0 select
``u_solver.u_ram[0..1].u_clock1_gate``                 2  Port 1 of each solver macro       Port 1 select
=================================================  =====  ================================  ==============================

The first five are also held open in the core reset, so that the registers
behind them clear at a clock edge.

Timing budget
=============

The core period is 13.333 ns. After 0.4 ns of uncertainty, the flip-flop's
clock-to-output and setup, the scan multiplexer and 5% derate, about 11 ns
remains for logic and wire in one stage at ss. A full adder takes about
1.2 ns there, so one stage holds about nine full-adder delays. Multipliers
therefore take two stages and accumulators one.

The port budgets of the specification are listed below.

=============== ================== =============================================
Port group      Mode               Budget
=============== ================== =============================================
``samp_*``      func               Input delay 6.0 ns (7.3 ns in revision B)
``eq_*``        func               Output delay 5.3 ns (6.7 ns in revision B)
``reg_*``       func               45% of the ``reg_clk`` period, in and out
All ports       shift, capture     20 ns in and out
=============== ================== =============================================

Revision A closes its port paths against the revision B budgets already, so
that the ECO only has to reach the moved pins. Sample inputs are registered
at the west pins and outputs come straight from flip-flops.

Test
====

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` flip-flops,
balanced in length, and chain 7 holds the ``reg_clk`` flip-flops, so no
chain crosses a clock. Flip-flops are swapped for scan flip-flops after the
floorplan and stitched by location after global placement. No chain ends on
the first stage of a synchronizer. The SRAMs are not tested by scan, and
their chip selects are held inactive while ``scan_en`` is high. The SRAM
port gates drive only macro clock pins, so stuck-at faults on their enable,
test enable and output cannot be observed in capture and must be counted as
untestable by scan. Their function is checked by the clock gate checks of
the testbench (testbench document).

Revision B
==========

Revision B moves ``eq_*`` to the north edge beside the north-east corner, in
the same order, and tightens the port budgets as listed in section 9. It is
a script on revision A's routed database with the RTL unchanged. The clock
tree, the macro placement and every other pin stay frozen, and at most 1,500
instances may be added, resized or moved.

Spare cells
===========

The block carries spare cells for a functional fix after tape-out that
changes metal only. They are sized from two representative fixes, each
built from spares close to the logic that it changes:

- an 8-bit saturating status counter read on the register port: 8
  flip-flops, 8 XOR for the increment, 4 NAND and 4 NOR for the carry
  chain and the saturation term, 8 multiplexers for hold and clear, 8
  AND-OR-invert gates to merge the count into the read data, and a few
  inverters and buffers;
- a changed condition in one unit's control, such as a state transition
  that gains a term: one or two gates beside the state register, with an
  inverter or a buffer.

A cluster holds the following, all of sky130_fd_sc_hd, in 140 um2:

==================  ===========  =====
Cell                Kind         Count
==================  ===========  =====
``dfrtp_1``         flip-flop    2
``mux2_1``          multiplexer  2
``nand2_1``         NAND         2
``nor2_1``          NOR          2
``xor2_1``          XOR          2
``a21oi_1``         AND-OR-inv.  2
``inv_1``           inverter     1
``inv_4``           inverter     1
``buf_1``           buffer       1
``buf_4``           buffer       1
``conb_1``          tie          1
==================  ===========  =====

Four clusters build the counter, so every unit gets at least four. Beyond
that each unit gets one cluster for every 500 of its cells at global
placement, at the cells nearest the centres of a k-means split of the
unit's cells, each in the least crowded free 10 um bin within 30 um. Where
a register is then more than 200 um (Manhattan) from every cluster, the
farthest such register gets a cluster of its own, until none is left. The
distance rule is checked on the final layout: every register of the design
within 250 um, Manhattan between cell centres, of a spare flip-flop and of a
spare of each gate kind. The margin of 50 um covers legalisation.

The clusters are inserted by ``flow/spares.tcl`` after global placement,
from the sites that ``scripts/spare_plan.py`` finds on that placement, and
the legaliser settles them with the logic. Every input, the flip-flops' D,
clock and reset included, is tied to the cluster's tie cell, whose LO pin
drives one net for the cluster, and every output is left open, so that a
metal change frees any of them. The flip-flops are therefore held in reset
at 0, and their clock pins are never sinks of the clock tree; the
four-state check requires every spare output known after reset.

The gates, tie cells and tie nets are dont_touch from insertion on, so that
repair, sizing and removal leave them alone. A dont_touch register stops the
tree builder, so the flip-flops are marked only after the tree is built
(``flow/post_cts.tcl``), which also checks that each flip-flop's clock pin is
still on its tie net. Before that they are on no timing path and no repair
step touches them.

The spare flip-flops are plain ``dfrtp_1``, not scan cells, and are in no
chain. Held in reset with their inputs tied, they have no function that a
scan test could check, and plain cells keep the chains of the taped-out
design as they are: a fix that uses a spare register reconnects its D, clock
and reset in metal, and that register is then not scanned, which a repair
after tape-out accepts.

The flow writes the sites to ``build/flow/place/spare_sites.tsv``, and
``make spares-check`` writes the list of every spare cell, with its name,
type and place, to ``build/flow/final/spares.tsv``. That check, run by
``make signoff`` on both revisions, fails unless every spare input is on a
net that a spare tie alone drives, every spare output is open, no spare pin
is on a clock net, and the distance rule holds. On a copy of the final
layout with one spare input moved onto a signal net it fails
(``make spares-test``).

In the release 1.3 layout (run record *Release 1.3*) there are 131
clusters, 2,227 cells and 18,360 um2 of cell area:

===========  ========  ===========  ========
Unit         Clusters  Unit         Clusters
===========  ========  ===========  ========
top          6         u_fir        8
u_bank       7         u_lane       17
u_buffer     14        u_registers  5
u_crossing   4         u_residual   22
u_estimator  12        u_solver     36
===========  ========  ===========  ========

The farthest register, ``u_buffer.u_ram[3].p0_rdata[16]``, stands 192 um
from a spare flip-flop and 216 um from a spare buffer, within the rule of
250 um.

Revision C uses the spares for the ``SATURATIONS`` register (interface notes,
section 5.2). The counter example above counts 8 flip-flops, but a count
kept on the core clock and read on the register port also passes the status
snapshot, whose core end and register clock end each hold every bit again,
25 flip-flops in all with the FIR's flag. The first layout of revision C was
built so, and found the plan short: the eight clusters within 250 um of the
status snapshot hold 16 flip-flops and 16 multiplexers, and that design
needs 24 of each there. The register clock end then took its 8 flip-flops
and 8 multiplexers from four clusters 310 to 352 um away, and its 300 um
wires from ``dfrtp_1`` outputs broke the transition limit
(run record *Release 1.4*, section 2).

The fix as built therefore counts on the register clock:

- a toggle register in the FIR, on the FIR's gated clock, changes state
  with the output register of each clipped chip;
- it crosses the die once (2.9 mm, eleven ``buf_4`` repeaters) to a two-stage
  synchronizer on ``reg_clk`` beside the status snapshot, which is the
  fix's only clock crossing;
- a register of the synchronized value marks each change, and the 8-bit
  count on ``reg_clk`` adds one at each change. It is read straight from
  its registers, so no snapshot is needed.

That makes 12 flip-flops, 11 of them beside the status snapshot. The read
data takes the count through one multiplexer a bit, selected by the read
strobe of 0x0E, since the old read data is 0 there. The spares that the
fix takes, by kind, against those within the plan's reach of 250 um
(``eco/revc_patch.py``), are given in the next table. The south groups'
spares are those within reach of the read data registers or of the status
snapshot. The generator chooses among all spares by the estimated
transition of each net, so cells may lie beyond the reach where that
shortens a weak net, and the repeaters lie along the toggle's route.

===========  =====  ================================  ================================
Cell         Taken  Within reach of the south groups  Within reach of the FIR's toggle
===========  =====  ================================  ================================
``dfrtp_1``  12     18 for 11                         4 for 1
``mux2_1``   18     18 for 16                         4 for 2
``xor2_1``   10     18 for 9                          4 for 1
``nand2_1``  6      18 for 6
``nor2_1``   5      18 for 3                          4 for 2
``a21oi_1``  1                                        4 for 1
``inv_1``    1                                        2 for 1
``buf_4``    13     9 for 2                           2 for 0, and 11 repeaters
===========  =====  ================================  ================================

The south groups need 16 of the 18 multiplexers within reach, so the plan
holds this fix with little to spare: a count with a snapshot, or a second
register merged into the read data, would take multiplexers from farther
away. No spare stands inside the south row of SRAM macros or in the
channels between them, so the toggle crosses that row in one 670 um hop
of a ``buf_4``, the longest span that the plan leaves on a route from the
north half to the register port.

After the fix, the spares left by the spare check (``--used``) keep every
register within 216 um of a spare of each gate kind but the multiplexer,
and within 192 um of a spare flip-flop. The nearest multiplexer left to
``u_crossing.status[79]``, beside the status snapshot, stands 317 um away,
67 um beyond the rule, since the fix takes 16 of the 18 there.

Decoupling capacitance
======================

The decap is sized from the charge that one cycle switches, taken from the
workload power at tt of release 1.2, C = P / (V\ :sup:`2` f) at 1.8 V and
75 MHz:

=============================  =========  ================
Load                           Power      Switched per cycle
=============================  =========  ================
Block's own logic              34.75 mW   143 pF
Each accessed SRAM macro       8 mW       33 pF
=============================  =========  ================

The on-die capacitance should supply one cycle's charge with a droop of at
most 10% of the supply, so the block needs ten times its switched
capacitance, 1,430 pF. The nets that do not switch in a cycle hold about
half their capacitance between the rails; with 627 pF of wire at tt in
release 1.2, that is (627 - 143) / 2 = 242 pF, which leaves 1,190 pF of decap
for the logic. Each macro's own array capacitance, which the kit's views do
not give, supplies most of its read current; the plan adds its switched
capacitance once more, 33 pF, within 20 um of each macro. The total is
1,454 pF on the VDD-VSS pair.

The capacitance of a cell is an estimate from the gate oxide of its two
transistors. The kit's cell netlists give ``decap_12`` a high-Vt p-channel
device of 0.87 by 4.73 um and an n-channel device of 0.55 by 4.73 um, and
``decap_8`` the same widths at a length of 2.89 um. With the oxide
thickness of the kit's device models (4.23 nm p-channel, 4.148 nm
n-channel), that gives 55.3 fF for ``decap_12`` and 33.8 fF for ``decap_8``.
Overlap and junction capacitance and the channel's series resistance are
left out.

``flow/decap.tcl`` places them after global routing and antenna repair,
before detailed routing, so that the router works round them. The core is
split into 40 um bins, each weighted by its cells' area and twice for a bin
that holds a covariance lane, the solver, the ring's read-capture registers
or a clock gate; those bins are filled first. The amounts follow the
weights and meet the total. A bin gives decap at most half of its free
sites, and each gap between cells keeps two sites clear at both ends. That
leaves the whitespace for the hold repair on the routed layout (406 cells
added or resized in release 1.3), revision B's ECO (at most 1,500 instances) and a metal-only
fix, which uses the spares and needs no sites.

In the release 1.3 layout there are 29,201 decap cells (21,721
``decap_12`` and 7,480 ``decap_8``), 1,454 pF estimated on the VDD-VSS pair.
They take 13.7% of the free sites after global routing; 86.3%, 2.529 mm2,
remains for the repairs and is filled with plain fill.

Measured figures
================

The figures below come from the second release 1.3 run (run record
*Release 1.3*, section 5), the whole sign-off of the layout that the flow
of commit b8a23d9 builds in a clean clone, unless the table names another
source.

==========================================  ==========================  ===================================
Figure                                      Planned                     Measured
==========================================  ==========================  ===================================
Lanes                                       8 (6 to 12)                 6, the count nearest 38,000 cells
Cells by synthesis, with scan registers     about 38,000                50,382 (10,566 registers)
Placed cells, with tree, repair and hold    none                        66,126 (2,227 spares, no decap)
Standard-cell area after the scan swap      0.460 mm2                   0.613 mm2 (trial synthesis record)
Core (width x height)                       2,920 x 1,940 um            3,007.94 x 2,004.64 um
Die (width x height)                        none                        3,030.02 x 2,026.40 um (1.50:1)
Utilization at the floorplan                46%                         46.0%
Utilization of the final layout             none                        48.0%
func setup slack at ss                      0 or more                   +1.172 ns
Hold slack, every mode and corner           0 or more                   +0.092 ns (ff, every mode)
clk insertion from the pin at ss            3.0 ns, at most 3.5         3.476 ns latest, 3.066 ns mean
Port skew of clk at ss                      at most 0.5 ns              0.140 ns (0.390 ns in capture)
Static IR drop                              at most 2.5%                0.30% VDD, 0.31% VSS
Power on the workload at tt                 at most 102 mW              98.2 mW (65.6 mW SRAMs)
Block's own power, less 8 mW per SRAM       at most 38 mW               34.2 mW
Output delay                                8,736 cycles                8,736 cycles (bench)
Cycles per equalized chip                   19.5                        19.5 (bench)
==========================================  ==========================  ===================================

The cell count is above the planned 38,000 because every unit came out
larger than its estimate. The solver alone is about 21,900 cells, against
8,200, because its datapath keeps a floating exponent for every vector
element and normalizes 60-bit values. A lane costs about 2,400 cells against
1,300. Six lanes are therefore used, and the outline is sized from the
measured cell and tap area for 46% utilization at the floorplan.

The clock insertion from the pin meets its limit with 0.024 ns to spare and
misses the 3.0 ns target by 0.48 ns. In release 1.2 it was 3.411 ns, and
the spares, the decap and the SRAM port gates back on their pins moved the
latest sink (now ``u_estimator.h_im[89]``) 0.065 ns later, while the mean
fell by 0.06 ns. The SRAM port gates added 0.11 ns,
because the far gates stretched the south-west tap's tree by two levels
(run record *Clock structure*, section 5). The latest sinks lie behind the
estimator's and the solver's gates, whose trees take six levels because
some of their registers are placed beside the far ends of their data
paths. Cloning those gates by location took 0.03 ns off the latest arrival
but put a port register 0.35 ns ahead of the mean, so the released tree
was kept (run record *Clock structure*). The top's clock driver adds
0.243 ns at ss in front of the pin (integration notes, section 6.2).

RTL freeze
----------

The RTL was frozen at commit e15f684 with ``LANES`` = 6. The outline above
gives 46.0% utilization at the floorplan, counting standard cells with scan
registers, tap cells and macros over the core area, at about 1.5:1. From
here an RTL change needs a reason from a report, a review case or a failing
test.

One change has been made since. The workload power report of release 1.1
gave 30.6 mW of the block's own 63.8 mW to the macro clock pins, which took
the free-running clock (run record *Workload power*). Commit be8d087 gates
each SRAM port's clock on its select in the ``buffer_ram`` and ``solver_ram``
wrappers, and is the RTL freeze from release 1.2 on. It adds 16 gates and
134 cells after synthesis, and leaves the function, the outline and the
ports unchanged.

92.16 MHz grade
===============

The 92.16 MHz grade runs the core at 24 cycles a chip. It is a new
implementation on every layer, revision D, with revision B's outline, pins
and budgets. The register clock, the scan clocks and every other target stay
as they are, and one RTL serves both grades.

Targets
-------

The targets of the grade are listed in the next table. The first group is the
specification's, the second the block's own.

==================================  ==========================================
Item                                Target
==================================  ==========================================
``clk`` in func                     10.850 ns, uncertainty 0.05 / 0.4 ns
``reg_clk`` in func                 40 ns
Both clocks in shift and capture    50 ns
Crossings and reset pins            within 10.850 ns
``samp_*`` input delay              7.3 ns
``eq_*`` output delay               6.7 ns
``reg_*`` delays                    45% of the ``reg_clk`` period
Cells                               at most 76,000
Static IR drop                      at most 2.5% per rail
Output delay                        at most 9,750 cycles
Cycles per equalized chip           at most 19.5 in the sustained workload
Die                                 3,030.02 x 2,026.40 um (revision B)
clk insertion from the pin at ss    at most 3.5 ns at every sink
Port register skew                  within 0.5 ns of the mean arrival
Block's own workload power          at most 46.7 mW (38 mW x 92.16 / 75)
Workload power at tt                at most 110.7 mW, with 8 mW a macro
==================================  ==========================================

The output delay stays at 8,736 cycles, so the chips leave 94.8 us after the
slot's last chip instead of 116.5 us, and the ring bound of section 3.1 gets
easier, because the next slot overwrites the ring at 24 cycles a chip.

Stage budget
------------

The core period is 10.850 ns. After 0.4 ns of uncertainty, about 0.75 ns
of clock-to-output (a scan register gives 0.65 to 0.87 ns at ss), 0.5 ns of
setup behind the scan multiplexer and the 5% derate, (10.850 - 1.65) / 1.05
= 8.8 ns remains for logic and wire in one stage at ss, against 11.1 ns at
13.333 ns. At 1.2 ns a full adder, one stage holds about seven full-adder
delays instead of nine. A register with a load enable has 0.94 ns of setup
as a scan register, which leaves 8.3 ns, and the 5% derate on about 1.45 ns
of tree below a tap costs two registers up to 0.15 ns more, so a stage that
ends in an enable register holds six full-adder delays. A multiplier stage
of the 75 MHz RTL that holds the operand selection and a partial-product
tree in one cycle no longer fits.

Paths at 10.850 ns before the RTL changes
-----------------------------------------

The RTL of release 1.4, with ``SATURATIONS`` counted on the register clock,
was synthesized and placed at 10.850 ns on revision B's floorplan and pins
(run record *92.16 MHz grade*). Before any repair, on ideal clocks and
placement estimates, 302 endpoints missed, as the next table lists by
unit and kind.

=====================  ================================  ============  ===========
Unit                   Path                              Below zero    Worst (ns)
=====================  ================================  ============  ===========
``u_lane``             Operand selection and multiplier  261           -1.455
``u_solver.u_rsqrt``   Reciprocal square root multiply   5             -0.523
``u_residual``         Code rotation multiplier          26            -0.268
``u_fir``              FIR multiplier                    6             -0.188
``u_solver``           Loading and pivot adder chain     2             -0.163
``u_lane``             Product sum                       1             -0.042
``u_estimator``        Despreading multiplier            1             -0.022
=====================  ================================  ============  ===========

The SRAM half-cycle reads (+2.33 ns), the clock-gate enables (more than
+3 ns), the crossings (+10.3 ns) and the ports (+2.19 ns at ``samp_*``,
+2.31 ns at ``eq_*``) met there. The flow's repair after the tree sized
9,839 cells up and down and reached +0.60 ns at global routing, without
overflow, and the same RTL routed to +0.511 ns at ss and +0.092 ns of hold
at ff. Its clock insertion was 3.551 ns, over the limit, behind the
estimator's gate, whose registers stand in two groups 1,650 um apart.

RTL changes
-----------

Every stage that missed gets a pipeline register, so that each path meets
with margin before repair and the repair does not buy the period with cell
sizes. Each change keeps its unit's function and every memory's size. The
port timing is fixed by the output timer, so a stage added inside the
pipeline spends the margin of the slot schedule (section 3.1), not the
output delay.

The changes are listed in the next table with their cost in cycles. The
slacks are those at placement, on ideal clocks and before repair, of the
trial and of the changed RTL (run record *92.16 MHz grade*).

.. list-table:: RTL changes of the 92.16 MHz grade
   :header-rows: 1
   :widths: 18 34 34 14

   * - Unit
     - Path
     - Change
     - Cycles
   * - ``covariance_lane``
     - Pass decode and window multiplexer into the partial products, -1.455 ns
     - Operands registered ahead of the multipliers; the lane flags one stage deeper
     - 0 a pass, +1 a slot
   * - ``covariance_lane``
     - Accumulator behind an enable, whose scan register has 0.94 ns of setup
     - Accumulator without enable, one clear register for each part; products are zero outside a pass
     - 0
   * - ``residual_window``
     - Tap flags decoded for 76 loads, and the code rotation, -0.268 ns
     - Tap selects decoded as each chip enters, one copy for each chip, antenna and sum
     - 0
   * - ``covariance_bank``
     - Each lane result read by every register of its correlation
     - One head register a lane reads the lane, and the others copy it at the end of their pass
     - 0
   * - ``reciprocal_sqrt``
     - Newton step multiply, -0.523 ns
     - Multiplier in three stages on six-bit slices, four cycles a product, with the leading-zero count and the seed moved into earlier cycles
     - 0 (25 a root, as before)
   * - ``solver``
     - Loading and pivot arithmetic, -0.163 ns, and the complex multiplier's sums, +0.009 ns
     - Twelve partial products on six-bit slices; the sums, negation and alignment shift moved into the stages after the products; values read at the start of a step registered
     - 0 (2,590 a solve, as before)
   * - ``equalizer_fir``
     - Tap products and the accumulator, -0.188 ns
     - Products of 4 x 4-bit pieces summed by full adders into a sum and a carry word; the accumulator kept as two words, added 7 bits a cycle over five cycles after an output's last weight
     - +5 from start to output 0 (27), port timing unchanged
   * - ``channel_estimator``
     - Despreading products, the metric and the accumulators, -0.022 ns
     - Products as in the FIR; the metric as two words with its sign from the carries of 7-bit pieces; accumulators added in three 7-bit pieces; hand-over at phase 6
     - +1 a slot
   * - ``roughy_irc``
     - Power: the residual window clocked in every cycle, 5.6 mW of registers, and the block's own power at 48.75 mW against 46.7 mW
     - A clock gate of its own, open from the covariance start to the end of the pass and in the core reset
     - 0
   * - ``roughy_irc``, ``config_crossing``
     - ``SATURATIONS`` on ``reg_clk`` behind a clip toggle
     - Counted on ``clk`` from the FIR's one-cycle clip flag and carried in the top byte of the status snapshot, which grows from 84 to 92 bits
     - 0

No carry runs over more than 7 bits in one cycle in the FIR and the
estimator, so their stages meet the period in the smallest form that
synthesis can choose. Synthesis estimates every path with the constraints'
5% late derate, which its estimate otherwise left out, together with the
setup of the scan registers swapped in after the floorplan.


The changes add one cycle to the covariance pass, one to the estimator's
hand-over and five to the FIR's start, whose timer starts five cycles
earlier, so the slot schedule of section 3.1 comes to 8,040 of 8,736 cycles
and 696 cycles of margin remain. The output delay at the ports is the same
8,736 cycles in both grades.

Floorplan
---------

Revision D keeps revision B's die (3,030.02 x 2,026.40 um), pins, pin order,
edges and layers: ``samp_*`` on the west edge on met3, ``eq_*`` on the north
edge on met2 from x = 2,859.13 um at a pitch of 4.60 um in the order
``eq_valid``, ``eq_slot``, ``eq_i``, ``eq_q``, and the register port, clocks,
reset and scan on the south edge on met2. ``make pins-check`` holds the pins
of the final layout to revision B's table in the integration notes. The
macro placement is kept, because no path of the trial ran through a macro
beyond its half-cycle read, which met by 2.3 ns.

The SRAM read data leaves the macro after the falling edge and is captured
at the next rising edge, so a read has half a period, 5.425 ns at a duty
cycle of 50%, less the port gate's 0.33 to 0.40 ns. The kit's typical view
gives the macros' falling-edge clock-to-data with the 10% derate. The
trial left 2.3 ns of that half cycle at placement on ideal clocks, and
revision D's routed layout 2.11 ns at ss on propagated clocks, so the
capture registers stay at the macro pins, and the clock's duty cycle must
stay within 45% to 55%, which takes at most 0.54 ns. The clock-gate enables settle within the cycle with more than 3 ns to
spare. The crossings keep their two-stage synchronizers and are bounded to
one core period of 10.850 ns. The I/O paths take revision B's budgets: an
input register at the west pins has 10.850 - 7.3 - 0.4 ns less setup, about
2.6 ns, for its wire, and an output register in the north-east region has
10.850 - 6.7 - 0.4 ns less clock-to-output, about 3.2 ns.

Clock tree
----------

The first layout kept the trunk of section 8, with a register gate split
in two where its registers formed two groups more than 800 um apart, and a
``clkbuf_4`` balancing buffer in front of each tap. With the residual
window's gate its insertion was 3.698 ns at ss, over the limit. On its
latest path a branch inverter drove 0.66 pF over 2,500 um, to two taps and
four gate drivers, with a 0.70 ns edge that slowed the balancing buffer to
0.65 ns (run record *92.16 MHz grade*, section 7).

Revision D's trunk therefore drives each direction from its own cell. An
inverter at the clock pin drives the root at the die centre, which drives
only splitters beside it; each splitter drives one run, a net over the
trunk loads of one direction of 0.45 pF at most, counting the wire at
0.216 fF/um over 1.15 times the half perimeter of its box, and the input
pins. The loads are the balancing buffers (``clkbuf_8``) of the taps and the
inverters (``clkinv_8``) beside the clock gates, so every register sees four
inverters of the trunk. Sinks go to the nearest tap, starting from the
quadrants. A gate of 850 registers or more is split into gates with the
same enables, each over one group of its registers, up to three rounds and
down to groups of 100, so that no gated tree holds 850 registers or
more. Routed, the insertion fell from 3.698 to 3.064 ns
at ss, the spread of arrivals from 0.911 to 0.826 ns, and the port registers
stayed within 0.293 ns of the mean.

Balancing by measured arrival
-----------------------------

The trunk of runs brings every branch head within 0.35 ns, since the gate
outputs arrive 1.57 to 1.91 ns and the tap outputs 1.81 to 1.92 ns after
the pin at ss. The spread of revision D's release layout, 0.826 ns, comes
from the trees below the heads, which the tree builder balances one net at
a time: the two groups that the gate splits left with 137 and 158 registers
got two levels (0.56 ns), the gates of 400 to 800 registers and the taps
four levels (0.8 to 1.15 ns), and the estimator's and the FIR's far gates
six. The earliest sinks are the FIR's near group (2.24 ns), the residual
window's far group (2.26 ns) and the solver's second gate (2.39 ns), and the
latest the south-west tap's registers (3.06 ns). The next table gives the
arrivals of release 1.5 by run, from ``scripts/clock_branches.tcl`` on the
final layout with sign-off's extraction at ss.

=========  =====  ===========  ===========  ===========
Run        Sinks  Earliest     Latest       Mean
=========  =====  ===========  ===========  ===========
0          1,137  2.234 ns     2.819 ns     2.572 ns
1          2,286  2.681 ns     2.889 ns     2.797 ns
2            619  2.497 ns     3.060 ns     2.847 ns
3          4,218  2.717 ns     2.979 ns     2.851 ns
4          1,590  2.506 ns     2.960 ns     2.806 ns
5          1,180  2.256 ns     2.652 ns     2.559 ns
6          1,208  2.597 ns     3.003 ns     2.701 ns
=========  =====  ===========  ===========  ===========

No endpoint missed the hold margin of the routed layout's repair (0.06 ns)
before it ran. Its 675 cells pad the 629 endpoints that the router finds
too narrow, whose slack at ff lies below about 0.15 to 0.19 ns
(``scripts/hold_causes.tcl``). By the cause of each cell's narrowest path
(next table), most would leave that window with no skew between the
launching and the capturing branch. About half pad the scan data pins of
the scan registers, which the func session times with the scan enable
held at 0. On every such path the 5% derate on the clock path that the two
branches do not share costs 0.11 to 0.13 ns at ff beyond the skew.

=========================================  ===================  ===================
Cause of the padded path                   Window 0.151 ns      Window 0.189 ns
=========================================  ===================  ===================
Arrival difference of the two branches     472                  409
Short path across branches                 63                   247
Already above the window                   121                  (none)
Ports and crossings                        19                   19
=========================================  ===================  ===================

More than half of the cells come from arrival differences by this
measure, so the target is half of release 1.5's count, 337 cells. About
half of them, however, pad scan data pins, and a hop from one scan register
to the next keeps a slack of 0.07 to 0.14 ns at ff with no skew, inside the
window, so balancing cannot free those (design review, clock balancing,
case 3).

``flow/clock_balance.tcl`` balances the branches after the tree stage and
before timing repair. A branch starts at a register clock gate's clock
input, or at a tap's balancing buffer, and holds every sink below it. The
script times the tree with the placement estimate, which read each
branch's mean within 0.05 ns rms of the routed layout's once their common
offset was taken off, and brings every branch to the latest branch's mean
with a chain of clock buffers of drive 1 to 4 in front of its root, in
steps of 0.14 to 0.23 ns. It measures the delay that each cell gives in its
own branch and corrects the chain over up to six passes, to 0.04 ns where a
step allows, then measures once more, lists every branch left more than
0.1 ns from the target and stops on one 0.15 ns past it. A tap's chain
stands ahead of its balancing buffer, since a cell of drive 1 ahead of the
tap inverter gave a step of 0.88 ns. By the Liberty the buffers, like the
kit's clock delay cells, speed up from ss to ff a little more than the
tree's inverters, so a balance at ss leaves the branches some hundredths
of a nanosecond apart at ff, where hold is timed, and the chains lengthen
the clock path that two branches do not share.

The balanced branches take away the skew that the multiply-accumulate
paths between the lane gates had in their favour, 0.14 ns at ss, so setup
at the tree stage is repaired to a margin of 0.65 ns. The plan's
expectations and the figures of release 1.7 are given in the next table. The
hold repair exceeded the expectation because a balance at ss leaves pairs
of branches up to 0.07 ns apart at ff in either direction, which took from
some paths the skew that had favoured their hold (run record *92.16 MHz
grade*, section 9).

==============================  ==========================================  ===========================
Figure                          Expected                                    Release 1.7
==============================  ==========================================  ===========================
Latest arrival at ss            about 3.1 ns, the latest branch's mean and  3.116 ns
                                0.05 ns within it
Mean arrival at ss              about 3.0 ns, against 2.77 ns in            2.973 ns
                                release 1.5
Spread of arrivals at ss        0.3 ns (0.1 ns within a branch, 0.1 ns of   0.277 ns
                                balance and estimate, SRAM pins)
Port register skew              under 0.3 ns                                0.086 ns
Hold repair in func             about 340 cells or more, since the scan     855 cells
                                data pins' hops keep their derate
func setup at ss                0.6 ns                                      +0.607 ns
Clock power                     0.1 to 0.25 mW more, for 30 to 40 buffers   0.10 mW less, 23 buffers
==============================  ==========================================  ===========================

Spares, decap and expected figures
----------------------------------

Spares and decap follow sections 12 and 13 as in release 1.3. The decap
is sized from the charge that one cycle switches, which the grade leaves as
it is, since the same work takes the same energy a cycle, so the total stays
at 1,454 pF. Revision D's own workload power of 41.28 mW gives 138 pF a
cycle at 92.16 MHz, against 143 pF, so the total was kept. The crossing
gets twelve spare clusters (section 12), and the final layout holds 38
spare flip-flops and 38 multiplexers within 250 um of the status snapshot.
The figures that the plan expects and those of revision D's release run
(run record *Release 1.7*) are given in the next table.

==========================================  ======================  ==========================
Figure                                      Expected                Measured
==========================================  ======================  ==========================
Cells by synthesis, with scan registers     about 55,000            55,217 (12,522 registers)
func setup slack at ss                      0.3 ns or more          +0.607 ns
Hold slack, every mode and corner           0 or more               +0.113 ns (ff)
clk insertion from the pin at ss            about 3.45 ns           3.116 ns
Port skew of clk at ss                      at most 0.5 ns          0.086 ns
Block's own workload power                  about 42 mW             41.72 mW
Output delay                                8,736 cycles            8,736 cycles (bench)
Cycles per equalized chip                   19.5 within a slot      19.5 (bench), 24 on average at 24 cycles a chip
==========================================  ======================  ==========================
