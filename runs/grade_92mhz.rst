..
   ----------------------------------------------------------------------------
   grade_92mhz.rst : the 92.16 MHz grade, trials and revision D
   ----------------------------------------------------------------------------

92.16 MHz grade
===============

The 92.16 MHz grade runs ``clk`` at 10.850 ns on revision B's outline and
pins. This record keeps the runs that decided its plan, its RTL changes and
its flow changes. Every run here used eight layout threads or four, and
each figure names its run.

1. The 75 MHz RTL at 10.850 ns
------------------------------

The RTL of release 1.4 (``SATURATIONS`` on the register clock) went through
synthesis, the floorplan with revision B's die and north output pins, and
placement at 10.850 ns (``make place`` at commit e916af1, in a build folder
of its own). Synthesis gave 54,366 cells with 10,578 registers, against
50,382 at 13.333 ns. ``scripts/timing_triage.py`` grouped the paths that
missed at placement, on ideal clocks and placement estimates and before any
repair::

   2490 paths read, 302 endpoints below zero
   end unit          start unit        kind                    below 0  worst ns  worst path
   u_lane[*]         u_residual        multiplier                  261    -1.455  u_residual.pass_index[0] -> u_lane[5].re_im_lower[17]
   u_solver.u_rsqrt  u_solver.u_rsqrt  reciprocal square root        5    -0.523  u_solver.u_rsqrt.multiplier[1] -> u_solver.u_rsqrt.partial_low[26]
   u_residual        u_residual        multiplier                   26    -0.268  u_residual.chip_real[6] -> u_residual.rotated_im[72]
   u_fir             u_fir             multiplier                    6    -0.188  u_fir.operand_sample[2] -> u_fir.im_re_low[19]
   u_solver          u_solver          adder chain                   2    -0.163  u_solver.lambda[1] -> u_solver.pivot[22]
   u_lane[*]         u_lane[*]         multiplier                    1    -0.042  u_lane[4].re_im_lower[0] -> u_lane[4].product_im[24]
   u_estimator       u_estimator       multiplier                    1    -0.022  u_estimator.operand_im[7] -> u_estimator.part_high_im[22]
   top               top               port                          0     2.187  samp_valid -> input_valid
   top               u_fir             port                          0     2.313  u_fir.eq_q[6] -> eq_q[6]
   u_buffer          u_buffer          SRAM half-cycle read          0     2.332  u_buffer.u_ram[0].u_macro -> u_buffer.u_ram[0].p0_rdata[7]

A kind is read from the path: a port at either end, two clocks, an SRAM
output at the start, a clock gate at the end, the reciprocal square root's
registers, full adders on the path for a multiplier, and any other path is
an adder chain. No clock-gate enable and no crossing came within 3 ns of
zero. The worst path runs from the pass counter through the lane's
correlation decode and the six-way window multiplexer into the partial
products in one cycle, with 20 gates of buffering on the counter's fanout
to every lane.

The same build went on through the tree and global routing. The flow's
repair after the tree resized 9,839 cells and reached +0.302 ns at the tree
and +0.594 ns at global routing, on propagated clocks and global-route
estimates, with 7 gcell edges over their adjusted capacity, all with free
tracks. Routed and extracted, it gave +0.511 ns of setup at ss and
+0.092 ns of hold at ff. Its clock insertion from the pin was 3.551 ns, over
the limit of 3.5 ns::

   clk: 10317 register and 16 macro clock pins, ss
     insertion               3.551 ns at u_estimator.ring_im[2][9]$_DFF_P_/CLK
   FAIL clk insertion 3.551 ns from the pin exceeds the limit of 3.500 ns

2. Clock tree
-------------

``scripts/clock_breakdown.tcl`` showed eight tree levels below the
estimator's gate, with a span of 732 um at the second. The estimator's
registers stand in two groups: its chip window, the live code and the
control beside the west pins (350 registers at x < 800 um) and its sums
near the die centre (699 registers), 1,650 um apart. The tree step now
splits such a gate: a register gate whose registers fall into two groups
more than 800 um apart, of 50 registers or more each, gets a second gate
with the same clock and enables in the farther group. On the same placement
that split the estimator's gate (409 and 1,119 registers) and the FIR's (86
and 435, 1,347 um apart), and the latest sink moved to the south-west tap's
tree at 3.481 ns. A balancing buffer of drive 4 in front of each tap, in
place of drive 2, took it to 3.441 ns, with the mean at 3.185 ns and the
worst port register 0.178 ns from the mean. Setup at ss read +0.605 ns and
then +0.339 ns, the second on a solver multiplier path with 0.37 ns of clock
skew between its registers.

==================================  ==========  ==========  ==========
Run                                 Setup (ns)  Hold (ns)   Insertion
==================================  ==========  ==========  ==========
75 MHz RTL, release tree            +0.511      +0.092      3.551 ns
Gates split                         +0.605      +0.095      3.481 ns
Gates split, balancing drive 4      +0.339      +0.096      3.441 ns
==================================  ==========  ==========  ==========

3. RTL changes
--------------

Every unit whose paths missed was re-pipelined (block specification, section on
the 92.16 MHz grade, RTL changes), and synthesis now estimates paths with
the constraints' 5% late derate. The next table gives the worst path of each
unit at placement, on ideal clocks and before repair, from
``scripts/timing_triage.py`` on each run's placement.

======================  ============  ============  ===========================================
Unit                    75 MHz RTL    Re-pipelined  Worst path after
======================  ============  ============  ===========================================
``u_lane``              -1.455        -0.048        ``im_im_lower`` to ``product_re``
``u_solver.u_rsqrt``    -0.523        +0.44         multiplier stage
``u_residual``          -0.268        +0.207        ``u_estimator.h_im`` to ``rotated_im``
``u_fir``               -0.188        above +1.5    output stage
``u_solver``            -0.163        +0.359        ``power_offset`` to ``power_exponent``
``u_estimator``         -0.022        -0.128        ``fifo_read`` to ``u_code_live.y_state``
Endpoints below zero    302           17
======================  ============  ============  ===========================================

The lane and solver figures come from the merged RTL's placement at commit
ce76014, and the FIR and reciprocal square root figures from the runs of
their own changes. Synthesis gave 55,212 cells with 12,480 registers,
and the utilization at the floorplan rose from 46.2% to 46.9% on revision
B's fixed die, inside the check's band of 45% to 47%. The changes cost
seven cycles of the slot schedule's margin (8,040 of 8,736 cycles), and the
locked testbench passed all 16 runs with chip 0 at 8,736 cycles.

4. Power
--------

The first routed layout of the re-pipelined RTL met timing (+0.746 ns of
setup at ss, +0.090 ns of hold at ff, sign-off's slack check) but missed
both power goals::

   fail power_mw: 112.75 (at most 110.7)
   fail block_power_mw: 48.747 (at most 46.7)

``make power-breakdown`` on that run gave the clock tree 15.15 mW, the
estimator's registers 7.58 mW and the residual window's registers 5.61 mW.
Scaled by the clock from release 1.3 the tree would take 13.1 mW and the
registers 21.4 mW, so the added pipeline registers cost about 6 mW. The
residual window was clocked in every cycle and is busy only in the
covariance pass, which the power record of release 1.2 had already named as
the next step. It now has a clock gate of its own, open from the pass's
start until its end and in the core reset. The clock gate checks gave it
15,483 edges of 208,896 cycles in the workload, and the locked testbench
passed all 16 runs. The workload power fell to 105.51 mW, 41.51 mW of it
the block's own::

   PASS  power        4 of 4 items passed, 290 s
   figures: power_mw=105.51

5. Clock insertion
------------------

Each change of the layout moved the latest sink between trees, and no
setting held the insertion from the pin under 3.5 ns once the residual
window's gate had moved its 1,390 registers from the taps to a gated tree.
The runs below were all routed and measured by ``make clock``.

==================================================  ==========  ==========  ==========  ======================================
Run                                                 Setup (ns)  Hold (ns)   Insertion   Latest sink
==================================================  ==========  ==========  ==========  ======================================
Re-pipelined RTL, gates split, balancing drive 4    +0.638      +0.096      3.506 ns    ``u_estimator.u_code_live.y_state[18]``
Spares for the crossing, FIR gate split             n/a         n/a         n/a         tree builder stopped
East gate branch, gate splits of 200 or more        +0.424      +0.099      3.577 ns    ``u_residual.im_negate[18]``
Fifth tap for the east column                       +0.637      +0.098      3.497 ns    ``u_lane[1].product_re[6]``
Residual window's clock gate                        +0.490      +0.089      3.698 ns    ``overrun_count[9]``
West gate branch as well                            +0.640      +0.090      3.754 ns    ``u_solver.u_rsqrt.product[19]``
Gates of 1,500 registers split as well              +0.621      +0.090      3.781 ns    ``u_estimator.h_re[7]``
==================================================  ==========  ==========  ==========  ======================================

The fifth tap took the south-east tap's tree from 1.79 ns to 1.10 ns below
the tap, since the solver RAMs' capture registers had stretched it over
1,500 um. The tree step is left as in the fifth row, the best one with the
residual window's gate, and the insertion stands open at 3.698 ns
(signoff/pending). The trunk up to a gate's input takes about 2.3 ns at ss
and the gated trees 1.0 to 1.6 ns below their gates, so meeting 3.5 ns at
every sink needs a shorter trunk or shallower gated trees, not a balance
setting. The port registers stayed within 0.3 ns of the mean arrival in
every run.

6. Sign-off run of revision D
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in the working checkout at
commit 59483dd on the layout of section 5's fifth row. The sign-off command
gave SIGNOFF OPEN, every check passed but the mutant check, which is on the
pending list::

   PASS  slack        66 of 66 items passed, 374 s
   PASS  power        4 of 4 items passed, 402 s
   PASS  clocks       24 of 24 items passed, 449 s
   OPEN  mutants      1 of 2 items passed, 486 s
   PASS  lvs          11 of 11 items passed, 872 s
   PASS  drc          3 of 3 items passed, 1572 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=105.51 period_ns=10.85 setup_slack_ns=0.63074 hold_slack_ns=0.071332 ... block_power_mw=41.508
   SIGNOFF OPEN roughy_irc_92mhz (not signed off): 28 passed; open: mutants

The mutant check caught 25 of 30 over all modules (26 needed) and 18 of 20
in control logic. The survivors and why no test at the ports reaches them
are in the testbench document, section 6. Every project check passed but the clock
insertion (3.698 ns, section 5): floorplan and placement, pins against
revision B, the clock gate checks (9 logic gates), both equivalence proofs,
the budgets, the scan shift through all 8 chains, the four-state reset
with SATURATIONS reading 0, the power feed points, the spares (152
clusters) and the hold table, whose final rows read +0.071 ns at ff and
+0.387 ns at ss in every mode.

``make views`` wrote every view but stopped before its read-back check,
on the insertion report at ss, and the models' shortest clock tree path
disagrees with the earliest register by 0.018 to 0.040 ns at every corner,
since it is the earliest SRAM clock pin (integration notes, section 11.3).
``make release`` was not run, since it cannot pass with items open, and the
release steps were not repeated in a clean clone. CI (``.ci/run`` in a
clean clone, empty HOME) passed 8 of 8 steps at commit 59483dd.

The grade against revision B of release 1.3 is given in the next table.

================================  ====================  ====================
Figure                            Revision B (1.3)      Revision D
================================  ====================  ====================
Core clock                        75 MHz (13.333 ns)    92.16 MHz (10.850 ns)
func setup slack at ss            +1.172 ns             +0.631 ns
Hold slack, every mode, ff        +0.092 ns             +0.071 ns
Cells by synthesis                50,382                54,980
Placed cells                      66,126                71,462
Registers                         10,566                12,480
clk insertion from the pin, ss    3.476 ns              3.698 ns
Port skew, clk in func at ss      0.140 ns              0.362 ns
Workload power, ``power_mw``      98.22 mW              105.51 mW
Block's own power                 34.22 mW              41.51 mW
Static IR drop                    0.31%                 0.32%
Output delay                      8,736 cycles          8,736 cycles
Mutants, all modules              passed                25 of 30 (open)
DRC, LVS, antennas                0, pass, 0            0, pass, 0
================================  ====================  ====================


7. Trunk of runs
----------------

The sign-off run of section 6 left the clock insertion at 3.698 ns. The
latest sink's clock path, timed on the final layout's extraction at ss with
the constraints' derates, showed where the trunk spent its time::

   clk_entry_inv     clkinv_16   0.249 pF   0.379 ns
   clk_root_inv      clkinv_16   0.474 pF   0.491 ns   edge 0.465 ns
   clk_branch_w_inv  clkinv_16   0.656 pF   0.749 ns   edge 0.700 ns
   clk_balance_sw    clkbuf_4    0.036 pF   0.645 ns
   clk_tap_sw_inv    clkinv_16   0.143 pF   0.194 ns
   tree below the tap, 6 levels             1.316 ns

Each trunk inverter drove the wires of every direction that it served, and
the slow edges slowed the next cells as well: the branch inverter of the
west side drove two taps and four gate drivers over about 2,500 um. The
Liberty of ss gives a ``clkinv_16`` 0.20 ns into 0.15 pF and 0.45 ns into
0.5 pF. The trunk was therefore built anew in ``flow/clock_tree.tcl``:

- the root at the die centre drives only splitters beside it, and each
  splitter drives one run, a net over the trunk loads of one direction, of
  0.45 pF at most by the estimate of the wire and the load pins;
- the gate drivers are ``clkinv_8``, which halves their load on a run;
- sinks go to the nearest tap, a few rounds over, in place of their
  quadrant's: the south-west quadrant held the input FIFO at the west pins
  and crossing registers near the clock pin, 1,400 um apart;
- a clock gate of 850 registers or more is split into two gates with the
  same enables wherever its registers stand, and each half again, up to
  three rounds, if each group keeps 100 registers;
- the balancing buffer in front of each tap is a ``clkbuf_8``.

Each idea was judged first on the placed layout: the trunk and the tree
were built in one session, and the latest arrival from the clock source
(the port's 0.25 ns included) was read with the placement's wire estimate,
which reads the long wires light. Each such trial took four seconds.

==============================================================  ==============
Trial on the placed layout                                      Latest sink
==============================================================  ==============
Trunk of section 5, fifth row                                   3.770 ns
Runs from the root, ``clkinv_8`` gate drivers                   3.445 ns
Nearest taps, gates of 1,800 registers or more split once       3.558 ns
Splits repeated up to three rounds                              3.154 ns
Gates of 850 registers or more split, groups of 100             3.086 ns
Runs within 1,200, 1,400 or 2,000 um in place of 1,700 um       3.20 to 3.27 ns
Runs of 0.35 pF at most (twelve splitters on the root)          3.301 ns
Runs of 0.45 pF at most, ``clkbuf_8`` balancing buffers         3.127 ns
==============================================================  ==============

Two of these were routed and measured by ``make clock``:

=====================================  ==========  ==========  ==========  ==========  ==================
Routed run                             Setup (ns)  Hold (ns)   Insertion   Skew        Port offset
=====================================  ==========  ==========  ==========  ==========  ==================
Runs, nearest taps, splits             +0.025      n/a         3.270 ns    1.118 ns    0.550 ns, over 0.5
As above, runs of 0.45 pF, clkbuf_8    +0.487      +0.097      3.064 ns    0.826 ns    0.293 ns
=====================================  ==========  ==========  ==========  ==========  ==================

Setup and hold are the flow's own reports on the final layout at ss and ff.
In the first routed run a run of eight loads took 0.55 pF, its balancing
buffer 0.68 ns, and the south-west tap then carried the latest sinks; the
input registers sat 0.55 ns after the mean, and their input paths lost the
setup slack. The second run is the layout that goes to sign-off.

Two faults of the flow showed on the way. A diode that the router's own
antenna repair placed beside a tie cell broke the tie cell's padding, and the
hold ECO's placement check stopped on it as a padding fault: the ECO now moves such
diodes with its new cells, and the antenna step after global route
legalises its diodes with the padding. A split of a gate already split
found its copy's name taken, and the copies now carry a number where the
name is taken.

8. Mutant check and its proofs
------------------------------

The mutant check of the sign-off command ran alone twice on the RTL of
release 1.5 (commit c8a6011, whose RTL and bench are those of 81e70f4),
each with its own output folder: once with the configuration's patience of
3 and once with a copy of the configuration at patience 10. Both gave the
same verdict, with the same survivors, in 286 s and 272 s::

   OPEN  mutants      1 of 2 items passed, 286 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
           note: survivor 6 (all): rtl/reciprocal_sqrt.sv:110: u_solver.u_rsqrt.lower_sum[3] stuck at 1
           note: survivor 19 (all): rtl/solver.sv:564: bit 4 of a constant inverted in 'POWER: begin'
           note: survivor 32 (all): rtl/solver.sv:657: bit 46 of '(bound > 60'(lambda)) ? bound : 60'(lambda)' stuck at 0

The check's proofs folder holds the command line of each survivor's proof,
the same at both patiences, and an empty log for each::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof6.blif; strash; miter proof.aig;
     scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

Patience multiplies the check's time-outs but not this CPU limit, so the
proofs of mutants 6, 19 and 32 get 20 s at any patience, and the bar of 26
stays out of reach while they survive. The configuration keeps patience 3,
at which every check of the release 1.5 record ran to its end, with a
comment giving the reason. The row of the mutant check in
``signoff/pending`` is a fault of the command ('tool:').

The project's own proofs and model checks stand in (testbench document,
section 6.2). ``make mutant-proofs`` proved mutants 6 and 32 equal from
reset with the team's equivalence tool, 32 under a pivot bound below
2\ :sup:`46`. That tool gave no answer on mutants 19 and 92 in the solver
within 300 s, nor within 900 s or 1,800 s in earlier runs. An open model
checker then proved 19 equal, from an all-zero start with one clock, and
gave no answer on 92, which stays argued only. ``make invariants`` found the
diagonals' imaginary parts zero in all 79 slots of the benches, the largest
correlation at 25 bits (7 bits under 2\ :sup:`32`) and the largest pivot
bound at 43 bits, in the solver bench's random cases. Each proof and check
failed once on a bad input (``make mutant-proofs-test``, ``make
invariants-test``).

9. Balancing by measured arrival
--------------------------------

Release 1.5's routed layout spread its ``clk`` arrivals over 0.826 ns at ss,
and the hold repair on it added or resized 675 cells in func mode. The
arrivals by branch and the causes of those cells were measured on it with
``scripts/clock_branches.tcl`` and ``scripts/hold_causes.tcl``, and the plan
(block specification, section on balancing by measured arrival) took its
method and targets from them. ``flow/clock_balance.tcl`` runs after the
tree, before timing repair, and brings every branch to the latest branch's
mean with a chain of cells ahead of its root, measured and corrected over
up to six passes with the placement estimate.

Each idea was judged at the tree stage (its own passes and the stage's
timing report) and at global route (arrivals with the global route's
parasitics), and three were routed and measured. The tree-stage trials
decided two things. A delay cell of drive 1 ahead of a tap inverter gave a
step of 0.88 ns, because it drove the inverter's large input with a slow
edge, so a tap's chain stands ahead of its balancing buffer. With the
branches balanced, setup at the tree stage fell from 0.688 to 0.496 ns on
the multiply-accumulate paths between the lane gates, whose capture branch
had been 0.14 ns later than the launch branch, so the tree stage repairs
setup to a margin of 0.65 ns.

=====================================  =========  ==========  ==========  ==========  ==================
Routed run                             Cells      Latest      Spread      Spread at   Hold repair in
                                                  at ss       at ss       ff (route)  func (capture)
=====================================  =========  ==========  ==========  ==========  ==================
Release 1.5, no balancing              0          3.064 ns    0.826 ns    0.395 ns    675 (101)
Clock delay cells ahead of each gate   21         n/a         n/a         0.206 ns    769 (98)
Clock buffers ahead of each gate       41         3.087 ns    0.233 ns    0.192 ns    785 (117)
Clock buffers ahead of each driver     27         n/a         n/a         n/a         1,257 (150)
=====================================  =========  ==========  ==========  ==========  ==================

Latest and spread at ss are those of ``make clock`` on the final layout,
the spread at ff that of ``scripts/clock_branches.tcl`` on the routed
layout before the hold repair, with the repair's own extraction. The first
and second runs' layouts were not kept, and ``make clock`` ran only on the
second.

Balancing did what it set out to do for the arrivals and did not lessen the
hold repair. Before the repair no endpoint of the second run missed its
margin of 0.06 ns (worst 0.064 ns), as in release 1.5, and the cells again
pad the endpoints that the router finds too narrow, 853 of them between
0.064 and 0.148 ns against 760 between 0.065 and 0.151 ns. By cause, with
the same window of 0.189 ns, 365 cells lie on paths with an arrival
difference (409 in release 1.5), 391 on short paths across branches (247),
23 at ports and 2 at crossings. Half the cells, 480 of 785, pad the scan
data pins of the scan registers, whose hops from one register to the next
cross branches and pay the 5% derate on about 1.1 ns of clock path at ff
that the two branches do not share, 0.11 to 0.13 ns, with or without skew.
The chains lengthen that unshared path, and a balance to within 0.04 ns at
ss leaves pairs of branches up to 0.07 ns apart at ff, in either direction,
so paths that had had their skew in favour of hold lost it: the four
accumulator banks' gates, which release 1.5 clocked within 0.15 ns of one
another with the capture side early, account for 144 cells of the second
run between bank 0 and bank 2.

The kit's clock delay cells and the clock buffers gave the same balance at
ff (0.206 and 0.192 ns), as the Liberty predicts (a ratio of ff to ss
delay of 0.32 to 0.38 for both, against 0.39 to 0.41 for the tree's
inverters). A chain ahead of each gate driver, so that the gates of one
driver keep their shared path, left the gates within a driver unbalanced,
and reached the hold repair with a worst slack of 0.026 ns, under its
margin of 0.06 ns. The second
run's clock buffers ahead of each gate are therefore the layout of release
1.6, and the hold repair target, 337 cells at most, stays open in
``signoff/pending`` with its best figure, 769 cells, and the cause above.
The scan chains stay as in release 1.5, so their hops were not ordered by
clock branch, which the design review gives as the fix.
