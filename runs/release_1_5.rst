..
   ----------------------------------------------------------------------------
   release_1_5.rst : revision D, the 92.16 MHz grade
   ----------------------------------------------------------------------------

Release 1.5
===========

Release 1.5 is revision D, the 92.16 MHz grade of the block: the
re-pipelined RTL on every layer, with ``clk`` at 10.850 ns, ``SATURATIONS``
counted on the core clock and revision B's outline, pins, pin order, edges
and layers. Revisions A and B stay signed off at release 1.3 and revision C
at release 1.4. In a clean clone of commit 81e70f4 every project check and
every check of the sign-off command passed, except the sign-off command's
mutant check, which caught 25 of 30 mutants where 26 are needed. Revision D
is therefore not signed off (section 5).

1. Paths at 10.850 ns before the RTL changes
--------------------------------------------

The RTL of release 1.4 went through synthesis and placement at 10.850 ns on
revision B's floorplan. On ideal clocks and placement estimates, before any
repair, 302 endpoints missed, by unit and kind (run record *92.16 MHz
grade*, section 1)::

   end unit          start unit        kind                    below 0  worst ns
   u_lane[*]         u_residual        multiplier                  261    -1.455
   u_solver.u_rsqrt  u_solver.u_rsqrt  reciprocal square root        5    -0.523
   u_residual        u_residual        multiplier                   26    -0.268
   u_fir             u_fir             multiplier                    6    -0.188
   u_solver          u_solver          adder chain                   2    -0.163
   u_lane[*]         u_lane[*]         multiplier                    1    -0.042
   u_estimator       u_estimator       multiplier                    1    -0.022

The SRAM half-cycle reads (+2.33 ns), the ports (+2.2 ns), the crossings
and the clock-gate enables (more than 3 ns) met. Routed as it was, that RTL
gave +0.511 ns of setup at ss, and its clock insertion was 3.551 ns.

2. Changes and their gains
--------------------------

Each change of the grade and what it gained are listed in the next table.
The slacks at placement come from ``scripts/timing_triage.py``, the rest
from routed layouts.

==========================================  ==============================================
Change                                      Gain
==========================================  ==============================================
Lanes: registered operands and tap          lane paths -1.455 to -0.048 ns at placement,
selects, one cycle more a slot              for 7 cycles of the slot schedule's margin
Reciprocal square root and solver           -0.523 to +0.44 ns and -0.163 to +0.359 ns,
re-pipelined                                no cycle
FIR and estimator: nibble products,         FIR -0.188 ns to above +1.5 ns; estimator
7-bit carries                               -0.128 ns at placement, met after repair
Endpoints below zero at placement           302 to 17
Clock gates split by register group         insertion 3.551 to 3.481 ns
Residual window behind its own clock gate   block's own power 48.75 to 41.51 mW,
                                            ``power_mw`` 112.75 to 105.51 mW
Trunk of runs, nearest taps, gates of       insertion 3.698 to 3.064 ns at ss,
850 registers or more split                 arrival spread 0.911 to 0.826 ns
``SATURATIONS`` on the core clock           clipped chips are counted while ``reg_clk``
                                            is stopped
==========================================  ==============================================

The changes cost seven cycles of the slot schedule's margin (8,040 of
8,736 cycles), and the output delay stays at 8,736 cycles. The record
*92.16 MHz grade* gives each run behind these figures.

3. Release run
--------------

In a clean clone of commit 81e70f4, ``make signoff SIGNOFF_FLAGS=--record``
ran from 09:57 to 10:58 with eight layout threads. It built revision D from
synthesis to the final GDS, in a layout equal to that of the working
checkout (the final DEF compared byte for byte), and ran the project's
checks, all of which passed::

   check_floorplan: all targets met
   pins-check: pass, the pins of revision B
   clock gate check: PASS: 12 runs, 16 ports ..., 9 logic gates ...
   pass clk insertion 3.064 ns from the pin within the limit, above the target of 3.000 ns
   scan shift check: PASS, 8 chains, 12480 registers, 8 s
   xcheck: PASS: build/flow/dft/roughy_irc_final.v, 0 s
   pass samp_ports: set_input_delay -max 7.3 ns, budget 7.3 ns
   pass eq_ports: set_output_delay -max 6.7 ns, budget 6.7 ns
   power_sources: pass signoff/roughy_irc_92mhz.toml: sources.VDD are the 72 strap ends
   PASS every register within 250 um of a spare of each kind

Both equivalence proofs (placed netlist against the RTL, final netlist
against the placed one) ended with exit 0. The hold table of that run reads
as follows (setup and hold in ns, sign-off's extraction)::

   stage  mode     corner    setup     hold  worst hold endpoint
   final  func     ss        0.649    0.320  u_registers.reg_rdata[10]$_DFF_PP0_/RESET_B
   final  func     ff        2.339    0.082  u_registers.wdata[6]$_DFF_P_/D
   final  shift    ff       10.275    0.082  u_registers.wdata[6]$_DFF_P_/D
   final  capture  ff       10.275    0.082  u_registers.wdata[6]$_DFF_P_/D

The sign-off command gave SIGNOFF OPEN, with every check passed but the
mutant check, which is on the pending list::

   PASS  bench        16 of 16 items passed, 102 s
   PASS  slack        66 of 66 items passed, 565 s
   PASS  power        4 of 4 items passed, 571 s
   PASS  clocks       24 of 24 items passed, 666 s
   OPEN  mutants      1 of 2 items passed, 702 s
   PASS  lvs          11 of 11 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 2388 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=105.28 period_ns=10.85 setup_slack_ns=0.64936 hold_slack_ns=0.082313 ... block_power_mw=41.28
   SIGNOFF OPEN roughy_irc_92mhz (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a clean clone. The figures went
to runs/signoff.csv.

4. Before and after
-------------------

Revision D against revision B of release 1.3 is given in the next table,
each from its release run.

================================  ====================  ====================
Figure                            Revision B (1.3)      Revision D (1.5)
================================  ====================  ====================
Core clock                        75 MHz (13.333 ns)    92.16 MHz (10.850 ns)
func setup slack at ss            +1.172 ns             +0.649 ns
Hold slack, every mode, ff        +0.092 ns             +0.082 ns
Cells by synthesis                50,382                54,980
Placed cells                      66,126                70,078
Registers                         10,566                12,480
Utilization, final                48.0%                 49.0%
clk insertion from the pin, ss    3.476 ns              3.064 ns
Port skew, clk in func at ss      0.140 ns              0.293 ns
Workload power, ``power_mw``      98.22 mW              105.28 mW
Block's own power                 34.22 mW              41.28 mW
Static IR drop                    0.31%                 0.32%
Output delay                      8,736 cycles          8,736 cycles
Mutants, all modules              passed                25 of 30 (open)
DRC, LVS, antennas                0, pass, 0            0, pass, 0
================================  ====================  ====================

5. Release bars
---------------

``make release`` ran next in the same clone. Every check passed but the
mutant check, whose pending row does not count at a release, and the
record check passed its 18 items against the figures of the run above::

   FAIL  mutants      1 of 2 items passed, 638 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL roughy_irc_92mhz (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

``make views`` then wrote revision D's views in the same clone (GDS, LEF,
Liberty at ss, tt and ff for 92.16 MHz, netlists, SPEF and the SDC of each
mode), and every read-back check passed::

   views: every check passed in build/flow/views_d

Their insertion reports equal those of the working checkout's views run
on the same layout (integration notes, section 11.2).

6. Open
-------

The mutant check stays open (signoff/pending). Of its five survivors,
three change no output (testbench document, section 6.1) and two show only
at the solver's own ports, where the solver's unit bench catches both. The
top-level testbench is locked and the design is not changed to remove a
mutant, so no change of this release moves the bar. ``make release``
therefore cannot give SIGNOFF PASS, and revision D is not signed off.

7. Mutant bar
-------------

The bar stays open as a fault of the sign-off command. Its mutant check
runs each survivor's proof under a CPU limit of 20 s at any patience, and
the proofs of mutants 6, 19 and 32 end there undecided, so those mutants
are neither replaced nor caught. Run alone at patience 3 and at 10 on this
release's RTL (commit c8a6011), the check gave 25 of 30 both times, with
the same five survivors (run record *92.16 MHz grade*, section 8). The RTL,
the draw, the locked bench and its cases are unchanged.

The project's own checks stand in (``make mutant-checks``, testbench
document, section 6.2). The figures come from the run at commit 7179b4d:

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
Mutant 6, reciprocal square root           equal from reset
Mutant 19, solver                          equal by the open model checker only, from
                                           an all-zero start with one clock
Mutant 32, solver                          equal, with the pivot bound below 2^46
Mutant 92, control draw, solver            no answer: argued, not proved
Slot invariants of mutants 1 and 21        hold in 79 slots; largest correlation
                                           25 bits, 7 bits under 2^32
Pivot bound over every case                43 bits at most, under the argued 2^44
Bad inputs                                 every proof and check fails on its own
=========================================  ===========================================

Revision D is therefore not signed off, and releases 1.3 and 1.4 stay the
signed-off releases.

