..
   ----------------------------------------------------------------------------
   release_1_3.rst : release runs of revisions A and B, spares and decap
   ----------------------------------------------------------------------------

Release 1.3
===========

Release 1.3 changes the layout of revision A, not its RTL. It adds 131
spare cell clusters and 29,201 decap cells, puts the SRAM port gates back on
their pins, and times the hold repair on the routed layout and revision B's
ECO on sign-off's extraction. Sections 1 to 4 record the first release run,
of commit 9cab22c, which failed sign-off's antenna check on one net.
Section 5 records the second, of commit b8a23d9, whose layout carries the
antenna ECO of commit 1bc27ef and is the release.

1. First run
------------

In a clean clone of commit 9cab22c (spares, decap, SRAM port gates back on
their pins, hold repair and revision B's ECO on sign-off's extraction), at
eight layout threads: ``make signoff SIGNOFF_FLAGS=--record`` (10:35 to
11:53), then ``make release`` (to 12:53) and ``make views`` beside it on a
copy of the built layouts (to 12:09).

2. Results of the first run
---------------------------

Revision A::

   FAIL  antenna      0 of 1 items passed, 130 s
           fail nets: 1 nets break an antenna rule: net2920 on met4 at
           u_solver.u_ram[1].u_macro/din0[2] (ratio 615.87, at most 400.00)
   PASS  drc          3 of 3 items passed, 1889 s
   figures: power_mw=98.214 setup_slack_ns=1.1718 hold_slack_ns=0.091632 block_power_mw=34.214
   SIGNOFF FAIL roughy_irc (not signed off): 28 passed; failed: antenna

Revision B::

   PASS  instance changes   0 added, 0 removed, 25 resized, 21 moved (21 both resized and moved): 46 of 1500
   PASS  clock tree cells   1105 buffers, inverters and gates in A, 1105 in B
   SIGNOFF FAIL roughy_irc_revb (not signed off): 29 passed; failed: antenna

``make release`` failed on the same check in both revisions. ``make views``
passed. Every project check passed on both revisions: clock insertion
3.476 ns from the pin at ss, scan shift (8 chains), four-state with 2,096
spare outputs known, spare check (worst reach 216 um against 250 um),
equivalence, floorplan and placed checks, feed points, budgets.

The layout tool's antenna check passed that net; OpenROAD's, which sign-off
runs, did not. Commit 1bc27ef adds a diode at each pin that OpenROAD's check
flags at the end of ``make eco``: one diode, after which OpenROAD's check
finds 0 violations on the final DEF. The first run was therefore not
signed off. The second run, of that layout, is recorded in section 5.

3. Figures of the first run against release 1.2
-----------------------------------------------

====================================  ==============  ====================
Figure                                Release 1.2     Release 1.3 run
====================================  ==============  ====================
func setup slack at ss                +0.687 ns       +1.172 ns
Hold, func / shift / capture at ff    +0.069 ns each  +0.092 ns each
Hold, func / shift / capture at ss    +0.371 ns       +0.404 / 0.425 / 0.419
Shift and capture setup at ss         +11.18 ns       +11.19 ns
clk insertion from the pin at ss      3.411 ns        3.476 ns
Port skew, worst mode (capture)       0.262 ns        0.390 ns
Static IR drop                        0.31%           0.31%
power_mw / block's own                98.75 / 34.75   98.21 / 34.21 mW
Spare clusters, cells                 none            131, 2,227
Decap cells, estimated capacitance    none            29,201, 1,454 pF
Revision B ECO instances              0 of 1,500      46 of 1,500
Antenna                               pass            1 net over (fixed in 1bc27ef, not signed off)
====================================  ==============  ====================

Hold before and after the repair on the routed layout, by
``make hold-table`` on the layout of the same flow (ns)::

   route  func     ff  hold 0.021   final  func     ff  hold 0.092
   route  shift    ff  hold 0.021   final  shift    ff  hold 0.092
   route  capture  ff  hold -0.260  final  capture  ff  hold 0.092
   route  func     ss  hold 0.247   final  func     ss  hold 0.404
   route  capture  ss  hold -0.657  final  capture  ss  hold 0.419

4. SRAM port gates
------------------

Holding the gates on a legal site through placement kept them on their
pins but made the insertion 3.647 ns (3.859 ns without spares, 3.664 ns when
freed before the tree), past the 3.5 ns limit, so it was not kept. Moving
them back to the nearest free site after legalisation (both within 3 um of
their points) kept the insertion at 3.476 ns and was taken.

5. Second run, the release
--------------------------

5.1 Runs
~~~~~~~~

In a clean clone of commit b8a23d9, whose flow is that of commit 1bc27ef, at
eight layout threads: ``make signoff SIGNOFF_FLAGS=--record`` (14:49 to
16:11), then ``make release`` (to 17:13) and ``make views`` beside it on a
copy of the built layouts (to 16:28). The antenna ECO at the end of ``make eco``
added the one diode of the first run's failing net::

   eco_antenna: diode 0 on net2920 at 15.0 um from u_solver.u_ram\[1\].u_macro/din0[2]
   eco_antenna: 1 diodes added

5.2 Results
~~~~~~~~~~~

Revision A::

   PASS  antenna      1 of 1 items passed, 160 s
   PASS  lvs          11 of 11 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1938 s
   figures: ... power_mw=98.214 ... setup_slack_ns=1.1718 hold_slack_ns=0.091632 ... block_power_mw=34.214
   SIGNOFF PASS roughy_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B::

   PASS  instance changes   0 added, 0 removed, 25 resized, 21 moved (21 both resized and moved): 46 of 1500
   PASS  clock tree cells   1105 buffers, inverters and gates in A, 1105 in B
   verdict: PASS
   figures: ... power_mw=98.217 setup_slack_ns=1.1718 hold_slack_ns=0.091632 ... eco_cells=46 block_power_mw=34.217
   SIGNOFF PASS roughy_irc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

``make release`` compared both revisions with the record that the first
runs wrote (runs/signoff.csv)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS roughy_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roughy_irc_revb: 31 passed; not applicable: rebuilt, levels, faults

Both revisions of release 1.3 are therefore signed off.

Every project check passed on both revisions: clock insertion from the pin
(3.476 ns at ss), clock gate checks (11 runs), scan shift through 8 chains
of 10,566 registers, four-state check with every spare output known,
spare check (131 clusters, every register within 250 um of a spare of each
kind), equivalence of the final netlist with the RTL and of B's with A's,
floorplan and placed checks, power feed points, and B's budgets, pins,
macros and clock tree against A. ``make views`` passed every read-back
check on both revisions::

   views: every check passed in build/flow/views_a
   views: every check passed in build/flow/views_b

The figures of this run equal those of the first run, but for the power,
which the one diode raised by 0.001 mW in A and 0.003 mW in B.

5.3 Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of both releases are compared in the next table. Both
revisions read the same slacks, clock figures and IR drop.

====================================  ==================  ==========================
Figure                                Release 1.2         Release 1.3
====================================  ==================  ==========================
func setup slack at ss                +0.687 ns           +1.172 ns
Hold at ff, func / shift / capture    +0.069 ns each      +0.092 ns each
Hold at ss, func / shift / capture    +0.371 ns           +0.404 / +0.425 / +0.419 ns
Shift and capture setup at ss         +11.18 ns           +11.19 ns
clk insertion from the pin at ss      3.411 ns            3.476 ns (mean 3.066 ns)
Port skew, clk in func at ss          0.258 ns            0.140 ns
Port skew, worst mode (capture)       0.262 ns            0.390 ns
Static IR drop, VDD / VSS             0.30% / 0.31%       0.30% / 0.31%
power_mw, A / B                       98.75 mW            98.21 / 98.22 mW
Block's own power, A / B              34.75 mW            34.21 / 34.22 mW
Placed cells (sign-off)               63,383              66,126
Cell area (sign-off, no fill)         0.723 mm2           0.744 mm2
Spare clusters, cells                 none                131, 2,227
Decap cells, estimated capacitance    none                29,201, 1,454 pF
Free sites kept after decap           all                 86.3%, 2.529 mm2
Revision B ECO instances              0 of 1,500          46 of 1,500
DRC markers, LVS, antenna             0, pass, 0          0, pass, 0
Latency, cycles per chip              8,736, 19.5         8,736, 19.5
====================================  ==================  ==========================

The hold at ss is the worst of hold and removal. The port skew limit is
0.5 ns in ``func`` and 1.5 ns in the test modes. The placed cells include
the spares and the antenna diodes and leave out decap, fill and taps.

5.4 Hold by mode before and after the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-table`` times the routed layout before the hold repair (route)
and the final layout (final) in each mode at ss and ff, on OpenROAD's
extraction with sign-off's rules. It was run in the main checkout on the
layout of the same flow, whose final DEF equals that of the clean clone.
The final rows equal sign-off's (ns)::

   stage  mode     corner    setup     hold  worst hold endpoint
   route  func     ss        1.172    0.247  input_data[1]$_DFF_P_/D
   route  func     ff        4.662    0.021  input_data[1]$_DFF_P_/D
   route  shift    ss       11.187    0.247  input_data[1]$_DFF_P_/D
   route  shift    ff       12.734    0.021  input_data[1]$_DFF_P_/D
   route  capture  ss       11.187   -0.657  u_core_reset.second_stage$_DFF_PN0_/RESET_B
   route  capture  ff       12.734   -0.260  u_core_reset.second_stage$_DFF_PN0_/RESET_B
   final  func     ss        1.172    0.404  u_registers.reg_rdata[0]$_DFF_PP0_/RESET_B
   final  func     ff        4.663    0.092  u_registers.wdata[7]$_DFF_P_/D
   final  shift    ss       11.187    0.425  u_registers.wdata[7]$_DFF_P_/D
   final  shift    ff       12.734    0.092  u_registers.wdata[7]$_DFF_P_/D
   final  capture  ss       11.187    0.419  u_register_reset.first_stage$_DFF_PN0_/RESET_B
   final  capture  ff       12.734    0.092  u_registers.wdata[7]$_DFF_P_/D

The repair leaves setup as it was. The worst hold after it is the register
port input ``reg_wdata[7]`` in every mode at ff.

5.5 Not run or open
~~~~~~~~~~~~~~~~~~~

- The clock insertion from the pin is 3.476 ns, 0.024 ns inside the limit,
  and it moved by up to 0.39 ns with small placement changes in the trials
  of section 4. A later layout change can push it past 3.5 ns, and the
  3.0 ns target is missed by 0.48 ns.
- The decap capacitance per cell is an estimate from the gate oxide alone,
  and no dynamic drop analysis was run, so the droop that the decap holds
  is not measured.
- The spare flip-flops are not scanned, so a fix that uses one adds an
  unscanned register.
