..
   ----------------------------------------------------------------------------
   release_1_6.rst : revision D on a tree balanced by measured arrival
   ----------------------------------------------------------------------------

Release 1.6
===========

Release 1.6 is revision D of release 1.5, the 92.16 MHz grade, on a clock
tree balanced by measured arrival. The RTL, the netlist from synthesis, the
outline, pins, pin order, edges and layers, the budgets, the spare plan, the
decap and the scan chains are those of release 1.5. Revisions A and B stay
signed off at release 1.3 and revision C at release 1.4. Revision D is not
signed off: the sign-off command's mutant check stays open as a fault of the
command (run record *Release 1.5*, section 7), and the hold repair missed
its target (section 4).

1. Arrivals and hold repair before the change
---------------------------------------------

On release 1.5's routed layout the ``clk`` arrivals spread over 0.826 ns at
ss, from 2.237 to 3.064 ns after the pin. The trunk brought every branch
head within 0.35 ns, and the spread came from the trees below the heads,
two levels under the two smallest gated groups and six under the largest
(block specification, section on balancing by measured arrival). Before its
hold repair no endpoint missed the repair's margin, and its 675 cells
padded the endpoints that the router finds too narrow. By the cause of each
cell's narrowest path, 409 to 472 lay on paths with an arrival difference
between the launching and the capturing branch, 63 to 247 on short paths
across branches and 19 at ports and crossings, and about half padded the
scan data pins of the scan registers.

2. Changes and their gains
--------------------------

The changes of the release are listed in the next table with what each
gained on the routed layout (run record *92.16 MHz grade*, section 9).

=============================================  ==============================================
Change                                         Gain
=============================================  ==============================================
Clock buffers ahead of each early branch,      arrival spread 0.826 to 0.233 ns at ss,
measured and corrected at the tree stage       0.395 to 0.192 ns at ff; latest 3.064 to
                                               3.087 ns; port offset 0.293 to 0.065 ns
A tap's chain ahead of its balancing buffer    a cell's step 0.88 to 0.23 ns
Setup repaired to 0.65 ns at the tree stage    0.496 to 0.918 ns there, +0.814 ns at sign-off
Delay cells named apart from their nets        the sign-off command reads the netlist
=============================================  ==============================================

3. Release run
--------------

In a clean clone of commit 821b83f, ``make signoff SIGNOFF_FLAGS=--record``
ran from 16:00 to 17:07 with eight layout threads. It built revision D from
synthesis to the final GDS, in a layout equal to that of the working
checkout (the final DEF compared byte for byte), and ran the project's
checks. Every one passed but the proof of mutant 92, which
neither the team's equivalence tool nor the open model checker decides, as
in release 1.5 (testbench document, section 6.2)::

   check_floorplan: all targets met
   pins-check: pass, the pins of revision B
   clock gate check: PASS: 12 runs, 16 ports ..., 9 logic gates ...
   pass clk insertion 3.087 ns from the pin within the limit, above the target of 3.000 ns
   equivalence: eqcheck exit 0 after 17 s
   equivalence_revisions: eqcheck exit 0 after 5 s
   pass samp_ports: set_input_delay -max 7.3 ns, budget 7.3 ns
   pass eq_ports: set_output_delay -max 6.7 ns, budget 6.7 ns
   scan shift check: PASS, 8 chains, 12480 registers, 6 s
   xcheck: PASS: build/flow/dft/roughy_irc_final.v, 0 s
   power_sources: pass signoff/roughy_irc_92mhz.toml: sources.VDD are the 72 strap ends
   PASS every register within 250 um of a spare of each kind
   invariants pass
   mutant_92        solver           FAIL (ABC, no answer)  1217 s

The equivalence tool's names stand in ``tools/``. The hold table of that run
reads as follows (setup and hold in ns, sign-off's extraction)::

   stage  mode     corner    setup     hold  worst hold endpoint
   final  func     ss        0.814    0.322  u_registers.reg_rdata[10]$_DFF_PP0_/RESET_B
   final  func     ff        2.450    0.088  u_registers.wdata[5]$_DFF_P_/D
   final  shift    ff       10.279    0.088  u_registers.wdata[5]$_DFF_P_/D
   final  capture  ff       10.279    0.088  u_registers.wdata[5]$_DFF_P_/D

The sign-off command gave SIGNOFF OPEN, with every check passed but the
mutant check, which is on the pending list as a fault of the command::

   PASS  bench        16 of 16 items passed, 66 s
   PASS  slack        66 of 66 items passed, 356 s
   PASS  power        4 of 4 items passed, 433 s
   PASS  clocks       24 of 24 items passed, 468 s
   OPEN  mutants      1 of 2 items passed, 535 s
   PASS  lvs          11 of 11 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1777 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=105.36 period_ns=10.85 setup_slack_ns=0.8136 hold_slack_ns=0.08776 ... block_power_mw=41.356
   SIGNOFF OPEN roughy_irc_92mhz (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The sign-off command's port skew of ``clk`` in func at ss is 0.088 ns,
measured from the driver's input, where the project's script gives
0.065 ns from the pin. The figures went to runs/signoff.csv.

A first release run, on commit abc0b32, stopped in the sign-off command:
the delay cells carried the names of their nets, and the netlist written
from the layout then declares a cell and a wire of one name, which the
command's netlist checks (rtl, equivalence, structure, crossings, power,
gate-level simulation) refused. Commit 821b83f names each cell after its
net with ``_buf`` appended. Its other checks had passed on the same layout,
setup and hold with the figures above.

4. Before and after
-------------------

Release 1.6 against release 1.5 is given in the next table, each from its
release run. The arrivals are those of ``make clock`` at ss, the spread at
ff that of ``make hold-causes`` on the routed layout before the hold
repair.

================================  ====================  ====================
Figure                            Release 1.5           Release 1.6
================================  ====================  ====================
Latest ``clk`` arrival, ss        3.064 ns              3.087 ns
Mean arrival, ss                  2.769 ns              2.979 ns
Earliest arrival, ss              2.237 ns              2.854 ns
Spread, ss                        0.826 ns              0.233 ns
Spread, ff                        0.395 ns              0.192 ns
SRAM clock pins, ss               2.440 to 2.927 ns     2.745 to 2.904 ns
Port register offset, ss          0.293 ns              0.065 ns
Hold repair in func, cells        675                   785
Hold repair in capture, cells     101                   117
func setup slack at ss            +0.649 ns             +0.814 ns
Hold slack, every mode, ff        +0.082 ns             +0.088 ns
Workload ``power_mw``             105.28 mW             105.36 mW
Block's own power                 41.28 mW              41.36 mW
Static IR drop                    0.32%                 0.32%
DRC, LVS, antennas                0, pass, 0            0, pass, 0
================================  ====================  ====================

The workload power by class, from ``make power-breakdown`` on each
release run, is given in the next table (mW at tt). The hold cells are the
repair's buffers of every stage, counted apart from the logic.

=========================  ===========  ===========  ==========
Class                      Release 1.5  Release 1.6  Change
=========================  ===========  ===========  ==========
Clock tree                 12.972       13.096       +0.124
Macro clock pins           1.872        1.872        0
Hold cells                 0.099        0.078        -0.021
Registers                  19.812       19.823       +0.011
Other logic and leakage    6.526        6.488        -0.038
Macros (the limits)        64.000       64.000       0
Total ``power_mw``         105.280      105.356      +0.076
=========================  ===========  ===========  ==========

The 41 delay cells take 0.136 mW of the clock tree's rise. The hold cells
of every stage fell from 1,588 to 1,126, since the repairs at the tree
stage and at global route found fewer hold paths on the balanced tree,
while the routed layout's own repair added more.

5. Release bars
---------------

``make release`` ran next in the same clone. Every check passed but the
mutant check, whose pending row does not count at a release, and the
record check passed its 18 items against the figures of the run above::

   FAIL  mutants      1 of 2 items passed, 506 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL roughy_irc_92mhz (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

``make views`` wrote revision D's views in the same clone (GDS, LEF,
Liberty at ss, tt and ff for 92.16 MHz, netlists, SPEF and the SDC of each
mode), and every read-back check passed::

   views: every check passed in build/flow/views_d

Their insertion by corner is given in the integration notes, section
11.2.

6. Open
-------

The mutant check stays open as a fault of the command, as in release 1.5,
because the RTL is unchanged. The hold repair target, 337 cells at most,
stays open after three balanced trees (769, 785 and 1,257 cells), with its
best figure, 769 cells, and its cause in ``signoff/pending``: half the cells
pad scan data pins, whose hops cross clock branches and keep 0.11 to
0.13 ns of derate at ff with no skew, and a balance at ss leaves pairs of
branches up to 0.07 ns apart at ff in either direction. The scan chains
stay as in release 1.5, so their hops were not ordered by clock branch.
