..
   ----------------------------------------------------------------------------
   release_1_2.rst : release runs of revisions A and B, SRAM port gating
   ----------------------------------------------------------------------------

Release 1.2
===========

Sections 2 to 7 record the first release run, in a clean clone of commit
db771f5. Section 8 records the second, of commit e086909, which takes the
views' parasitics from sign-off's extraction, puts the power feed points on
the straps' ends and adds a clock gate check. Its layouts are those of the
first run, and it is the release.

1. Change
---------

Release 1.2 gates each SRAM port's clock on its select (commit be8d087, the
new RTL freeze), because the workload power report of release 1.1 gave
30.6 mW of the block's own 63.8 mW to the macro clock pins (run record
*Workload power*). The sixteen gates stand beside their macros' clock pins,
placed by ``flow/global_place.tcl``, and their clock inputs are sinks of the
quadrant taps (run record *Clock structure*, section 5). The hold repair on
the routed layout now keeps the cells of the drivers of long wires, after it
had swapped a scan net's buffer for a delay cell that broke the transition
limit at ss. The sign-off configurations of both revisions carry two new
goals: ``power_mw`` at most 102 mW and ``block_power_mw`` (``power_mw`` less
the 64 mW that the limits add to the macros) at most 38 mW. ``make release``
runs the sign-off command with ``--release`` on both revisions.

2. Runs
-------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
db771f5. It rebuilt revision A from synthesis, and its record run ended::

   SIGNOFF PASS roughy_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B was then built and passed all its project checks, but its
record run stopped at once::

   SIGNOFF ERROR: /var/cache/roughy/rel12/build/signoff/roughy_irc_revb holds files that signoff did not write; give another --out

A run of an earlier, stopped attempt in the same folder had left them
there. The folder was emptied, and after revision A's release run the
record run of B was made alone with the command that ``make signoff``
uses. It ended::

   SIGNOFF PASS roughy_irc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

``make release`` had started before B's record run existed, so it was
stopped after revision A's release run had begun, that run was let finish,
and B's release run followed with the command that ``make release`` uses
(section 5). ``make views`` came last (section 6). Each sign-off run ran
alone.

3. Project checks
-----------------

The project's own steps of ``make signoff`` gave the results of the next
table.

======================================  ==================================  ==================================
Step                                    Revision A                          Revision B
======================================  ==================================  ==================================
Floorplan and placed-layout checks      pass, 16 SRAM gates at their pins   not applicable (A's placement)
Clock gate checks                       pass, 11 runs, 24 gates             not applicable (same RTL)
Clock insertion from the pin at ss      pass: 3.411 ns, limit 3.5 ns        pass: 3.411 ns, limit 3.5 ns
Equivalence, placed netlist to RTL      equivalent (18 s)                   not applicable
Equivalence, B's final netlist to A's   not applicable                      equivalent
Clock tree, macros, pins against A      not applicable                      pass, 1,094 tree cells and gates identical
ECO instance count                      not applicable                      0 of 1,500
Budgets 7.3 ns and 6.7 ns in the SDC    not applicable                      pass
Scan shift through every chain          pass, 8 chains, 10,566 registers    pass, 8 chains, 10,566 registers
Four-state reset check                  pass                                pass
======================================  ==================================  ==================================

The ECO of revision B changed no instance: with the gated layout every
moved output met its budget on the placement of A. ``make check-test``,
``make clock-gate-test`` and ``make power-test`` were run on the main
checkout's layout of the same commit, which has the same final DEF, and
each failed as it must. ``make ci`` in a fresh clone of commit 4f06618, with
an empty home folder, ended with 6 passed and 0 failed. The integration
notes' tables come from the views of the main checkout, whose insertion
and port reports match the clone's line for line.

4. Figures
----------

The main figures of revision A are listed below against release 1.1
(run record *Release 1.1*). Revision B's record run gave the same slacks,
power and IR drop, and counted 0 ECO cells. Power is at tt on the workload
test, by class from ``make power-breakdown`` on revision A's record run,
which added up to its ``power_mw``. The breakdown by unit is in the run
record *Workload power*. Insertion and port offset are
``scripts/clock_insertion.py``'s, from the pin, and the other figures are
the sign-off command's.

=======================================  ======================  ======================
Figure                                   Release 1.1 (8657a9f)   Release 1.2 (db771f5)
=======================================  ======================  ======================
Cells by synthesis                       50,248                  50,382
Cells placed                             62,211                  63,383
Die                                      3,028.64 x 2,026.40 um  3,030.02 x 2,026.40 um
Cell area, utilization                   0.720 mm2, 47.7%        0.723 mm2, 47.7%
func setup slack at ss                   +1.009 ns               +0.687 ns
Hold slack, worst of every mode          +0.018 ns (capture ff)  +0.069 ns (every mode, ff)
Shift and capture setup at ss            +11.20 ns               +11.18 ns
clk insertion, latest, at ss             3.300 ns                3.411 ns
clk mean arrival at ss                   3.114 ns                3.128 ns
Port skew (limit 0.5 ns)                 0.248 ns                0.262 ns
Static IR drop (limit 2.5%)              0.43%                   0.31%
``power_mw``                             127.779 mW              98.752 mW
Block's own power (goal 38 mW)           63.779 mW               34.752 mW
Macro clock pins                         30.632 mW               1.524 mW
Clock tree                               10.538 mW               10.676 mW
Registers                                17.398 mW               17.413 mW
Combinational                            5.085 mW                5.013 mW
Leakage                                  0.126 mW                0.126 mW
DRC, router violations                   0, 0                    0, 0
Coverage, lines and branches             98.6%, 97.3%            98.6%, 97.3%
Mutants, all and control                 90%, 100%               93.3% (28 of 30), 100%
signoff/pending                          empty                   empty
=======================================  ======================  ======================

The die grew by 1.38 um in width, because the floorplan script sizes the
outline from the synthesized cell area, which the new freeze raised. The
die area of 6,140,033 um2 stays within the locked outline goal (6,134,000
to 6,140,500 um2), with 467 um2 to spare. The worst setup path now runs
from ``u_estimator.tag_sum[6]`` to ``u_estimator.sum_im[26]``.

The worst hold path of each mode is listed in the next table. The worst
removal path of capture, which set release 1.1's worst figure, is
+0.281 ns at ff now.

=======  ======  ==========  =================================================
Mode     Corner  Hold (ns)   Path
=======  ======  ==========  =================================================
func     ff      +0.069      ``reg_addr[5]`` to ``u_registers.address[5]``
shift    ff      +0.069      ``reg_addr[5]`` to ``u_registers.address[5]``
capture  ff      +0.069      ``reg_addr[5]`` to ``u_registers.address[5]``
func     ff      +0.117      removal, ``u_register_reset.second_stage`` to
                             ``u_registers.reg_rdata[0]``
capture  ff      +0.281      removal, ``rst_n`` to ``u_core_reset.second_stage``
=======  ======  ==========  =================================================

The two mutant survivors are those of release 1.1 in the solver
(testbench document). No mutant of the sixteen new gates was drawn as a
survivor; the draw sets aside by rule the mutants that change only a macro's
idle pins, unused reads or order of words, or scan mode.

5. Release runs
---------------

The sign-off command was run with ``--release`` on both configurations in
the same clone, after the record runs. Revision A's ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS roughy_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B's ended::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roughy_irc_revb: 31 passed; not applicable: rebuilt, levels, faults

With signoff/pending empty, no item is open, so the release bars judge the
whole design, and both revisions are signed off at release 1.2. Release
1.1 is rebuilt from its tag (commit 89a437f). Its rebuild for the power
record (*Workload power*) gave release 1.1's recorded workload power of
127.779 mW. Two builds of release 1.2's flow at 8 threads, in the main
checkout and in the release clone, gave final DEFs of the same SHA-256.

6. Views
--------

``make -k views`` in the clone wrote the views of both revisions but failed
on the clock insertion reports at ss and tt, so the view check that depends
on them was not made there. The same views were made in the main checkout
from the same final DEFs, whose insertion reports are byte-identical to the
clone's, and ``scripts/check_views.py`` was run there by hand on both
revisions: every check passed (largest port arc difference of the models
0.0022 ns against 0.01 ns). The insertion reports fail because, at ss and
tt, the Liberty models' minimum and maximum clock tree paths of ``reg_clk``
read up to 0.081 ns below the measured arrivals, beyond the
0.05 ns that ``scripts/clock_insertion.py`` allows::

   reg_clk: 250 register and 0 macro clock pins, ss
     model max_clock_tree_path    1.103 ns, FAIL disagrees with the latest 1.161 ns (-0.058)
     model min_clock_tree_path    1.054 ns, FAIL disagrees with the earliest 1.135 ns (-0.081)

The pin's transition of 0.331 ns lies between the models' table points of
0.224 and 0.630 ns, between which the models interpolate linearly. The
measured arrivals are within 0.01 ns of release 1.1's, while the models
read 0.04 to 0.06 ns lower than release 1.1's, and the cause of that change
was not found. ``clk`` agrees within 0.041 ns at every corner. The
integration notes give the figures and the correction for a top that uses
the models. The failure stays listed (README).

7. Not run
----------

Glitch power was not estimated. The reg_clk model disagreement was not
traced to its cause in this run (section 8 gives it). The two mutant
survivors were not given better tests, because the sign-off bench is locked
and sees only the ports.

8. Second release run
---------------------

8.1 Changes
~~~~~~~~~~~

Three faults of the first run were mended, with no change to the design or
to the layout flow's results:

- Views (commit 64ef73d). The models' disagreement with the measured
  ``reg_clk`` tree came from the parasitics, not from the models. The views'
  SPEF was written by the layout tool's own extractor, while the sign-off
  command and ``scripts/clock_insertion.py`` extract in OpenROAD. With the
  same rules and cut resistances, the layout tool's tt SPEF held 653.6 pF
  against sign-off's 626.7 pF, and on the 14,019 nets of 10 fF or more it
  read from 0.67 to 1.37 times sign-off's capacitance (median 1.04); the
  root net of ``reg_clk``'s tree read 0.127 pF against 0.173 pF. Timed on
  the first run's tt SPEF, in either timer, the ``reg_clk`` tree read 0.60
  to 0.64 ns, as the model did; on sign-off's SPEF it read 0.66 to 0.68 ns,
  as measured. ``flow/extract.tcl`` now also reads a DEF, and ``make
  views`` runs it in OpenROAD on the final DEF. The new tt SPEF of revision
  A equals sign-off's line for line but for its date. The tolerance of the
  model comparison fell from 0.05 to 0.01 ns.
- Power feed points (commit 6e6ea08). Both configurations fed the east
  ends of the straps at x = 3,016.000 um, the strap ends of release 1.1,
  1.38 um inside the wider die's. They now hold the strap ends that
  ``scripts/power_sources.py`` finds (x = 3,017.380 um). Its new
  ``--check`` compares a configuration with the layout, and ``make
  signoff`` runs it on both revisions. On the old files it failed::

     power_sources: FAIL signoff/roughy_irc.toml: sources.VDD has 72 points, the layout 72; 36 not on a strap end, 36 strap ends not fed
       given, not a strap end: ['met5', 3016.0, 65.28]
       strap end, not given:   ['met5', 3017.38, 65.28]

  ``make power-sources-test`` moves one point of a copy by 1 um and fails
  as it must.
- Clock gates (commit e086909). The workload run prints the edges of each
  logic gate in operation, and ``scripts/clock_gate_check.sh`` fails on a
  gate that never stops or never runs. With ``u_solver_gate``'s enable tied
  high, all 11 bench runs pass and the check fails with 208,887 edges in
  208,887 cycles (testbench document).

In the main checkout, the change of ``flow/extract.tcl`` reran the hold
repair stage, which uses it. Its output had the same content as before, so
the later stages were not redone, and the final DEFs of both revisions kept
the SHA-256 of the first run's (fdef580c... for A, 666b7e7c... for B).

8.2 Runs
~~~~~~~~

In a clean clone of commit e086909, ``make signoff SIGNOFF_FLAGS=--record``
rebuilt revision A from synthesis in about ten minutes, to a final DEF of
the same SHA-256, and ran every project check and both record runs.
Revision A's ended::

   SIGNOFF PASS roughy_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B's ended::

   SIGNOFF PASS roughy_irc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Then ``make release`` ran both release runs. Revision A's ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS roughy_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B's ended::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roughy_irc_revb: 31 passed; not applicable: rebuilt, levels, faults

signoff/pending is empty and there is no tb/pending, so the release bars
judged the whole design, and both revisions are signed off at release 1.2.
Each sign-off run ran alone: ``make signoff`` took 74 minutes with both
record runs, and ``make release`` 71.

The record runs left runs/signoff.csv as the first run had written it, so
every recorded figure repeated. The project checks of ``make signoff`` gave
the results of section 3 again, with the new ones: the feed points of both
configurations are the strap ends, and the clock gate check passed 11 runs
with the 8 logic gates running in 3 to 149,820 of 208,887 cycles. ``make
clock-gate-test`` and ``make power-sources-test`` were run in the main
checkout at the same commit, and each failed as it must. ``make ci`` in a
fresh clone of commit e086909, with an empty home folder, ended with 6
passed and 0 failed in 5 min 47 s. After the release, commit 41f09d3 made
the unit testbenches build again and added them to ``make ci``
(testbench document); in a fresh clone of it, with an empty home folder,
``make ci`` ended with 7 passed and 0 failed in 7 min 18 s.

8.3 Figures
~~~~~~~~~~~

Every figure of section 4 repeated. The static IR drop stayed at 0.297% on
``VDD`` and 0.310% on ``VSS``, at the ring macros in the middle of the die,
with the east feed points moved to the strap ends.

8.4 Views
~~~~~~~~~

``make views`` came last in the clone (17 minutes) and passed every check
on both revisions::

   views: every check passed in build/flow/views_a
   views: every check passed in build/flow/views_b

The revision A tt SPEF of the clone's views equals the clone's sign-off
parasitics line for line but for its date. The main checkout's views of the
same commit gave the same insertion and port reports, line for line. The
models' clock tree paths agree with the measured arrivals within 0.001 ns
at every corner, for both clocks and both revisions::

   reg_clk: 250 register and 0 macro clock pins, ss
     model max_clock_tree_path    1.160 ns, agrees with the latest 1.161 ns (-0.001)
     model min_clock_tree_path    1.134 ns, agrees with the earliest 1.135 ns (-0.001)

The port arcs of the models agree with the netlist and SPEF within 0.0060 ns
(limit 0.01 ns), and the worst port hold slack at ff is 0.069 ns at
``reg_addr[5]``, the sign-off command's worst hold path. The integration
notes' tables of insertion, models and port slack come from these views.

8.5 Trial after the release: hold repair on sign-off's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold repair on the routed layout (``make eco``) and revision B's ECO
still time the layout on the layout tool's extraction. In a scratch clone
of commit 3ee3639, with the synthesis to routing stages of the main
checkout, each of the repair's two rounds instead wrote its input layout as
a DEF and extracted it with ``flow/extract.tcl`` in OpenROAD, as ``make
views`` does; the rest of the flow was unchanged. The repair then added or
resized 377 cells in ``func`` and 74 in ``capture``, against 259 and 46,
and the sign-off command's slack and electrical checks (``--only
slack,electrical``, 3 minutes) passed::

   PASS  electrical   28 of 28 items passed, 192 s
   PASS  slack        66 of 66 items passed, 192 s
   figures: period_ns=13.333 setup_slack_ns=0.6869 hold_slack_ns=0.1142

The worst hold path stays ``reg_addr[5]`` to ``u_registers.address[5]`` at
ff, now +0.114 ns against the release's +0.069 ns, and setup is unchanged.
The change was not taken into the flow: it changes the layout, and a new
release run of both revisions (about 2 h 45 min) did not fit in the time
left. Its DRC, LVS and revision B were not run. It is the next step for the
hold margin (run table, row 26).

8.6 Not run
~~~~~~~~~~~

Glitch power was not estimated.
