..
   ----------------------------------------------------------------------------
   release_1_1.rst : release runs of revisions A and B
   ----------------------------------------------------------------------------

Release 1.1
===========

1. Change
---------

Release 1.0 missed the specification's core insertion delay of 3.5 ns
at 3.543 ns, because ``scripts/clock_insertion.py`` took every sink's
arrival from the input of the constraints' ``buf_2`` in front of the clock
pin, which stands for the top's driver. The script now measures from the
block's own pin, as the plan's clocking section defines it: a second
session on the same parasitics drives the pin with the transition that the
driver gave it and no driver in front. The figure from the driver's input
stays in the report for the top's source latency. On the released layout
the driver's share is 0.243 ns at ss, the same at every sink, and the
insertion from the pin is 3.300 ns. ``make clock-test`` showed the check
failing on a layout with a weak root inverter (3.619 ns) and on the fast
timing model compared against slow arrivals.

The testbench now shifts in scan for eight cycles ahead of each run's first
reset, and ``make clock-gate-check`` watches every clock gate from beside
the testbench (testbench document, section 3.1). A trial that cloned the
estimator's and the solver's gates by location was dropped on port skew
(run record *Clock structure*, section 4). The RTL, the flow and the layout
are those of release 1.0: the final DEF of this run has the same SHA-256
as release 1.0's.

2. Runs
-------

``make signoff SIGNOFF_FLAGS="--record --release"`` ran in a clean clone of
commit 8657a9f. It rebuilt revision A from synthesis and ran every project
check of both revisions, all of which passed, but both sign-off runs
stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The two flags cannot be combined. In the same clone, the sign-off command
was then run as ``make signoff`` runs it, with ``--record``, on revision A
(38 minutes) and on revision B, and after that with ``--release`` on both.
Revision A ended::

   SIGNOFF PASS roughy_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B took 39 minutes and ended::

   SIGNOFF PASS roughy_irc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Both record runs rewrote only the workload power in runs/signoff.csv
(127.785 to 127.779 mW for A, 127.788 to 127.782 mW for B).

The release runs followed in the same clone, A first, then B. Their
results are given in section 6.

3. Project checks
-----------------

The project's own steps of ``make signoff`` gave the results of the next
table.

======================================  ==================================  ==================================
Step                                    Revision A                          Revision B
======================================  ==================================  ==================================
Floorplan and placed-layout checks      9 passed, placed checks 0 failed    not applicable (A's placement)
Clock gate checks                       pass, 11 runs                       not applicable (same RTL)
Clock insertion from the pin at ss      pass: 3.300 ns, limit 3.5 ns        pass: 3.300 ns, limit 3.5 ns
Equivalence, placed netlist to RTL      equivalent (16 s)                   not applicable
Equivalence, B's final netlist to A's   not applicable                      equivalent
Clock tree, macros, pins against A      not applicable                      pass, 897 tree cells identical
ECO instance count                      not applicable                      23 resized, 21 of them moved: 44 of 1,500
Budgets 7.3 ns and 6.7 ns in the SDC    not applicable                      pass
Scan shift through every chain          pass, 8 chains, 10,566 registers    pass, 8 chains, 10,566 registers
Four-state reset check                  pass                                pass
======================================  ==================================  ==================================

The clock report of revision A gives::

   clk: 10316 register and 16 macro clock pins, ss
     insertion               3.300 ns at u_estimator.ring_im[2][7]$_DFF_P_/CLK
     insertion, derated      3.465 ns
     mean arrival            3.114 ns
     pin transition          0.337 ns rise, 0.181 ns fall
     from the driver's input, for the top's source latency:
       pin arrival           0.243 ns
       insertion             3.543 ns, 3.720 ns derated
   pass clk insertion 3.300 ns from the pin within the limit, above the target of 3.000 ns

4. Figures
----------

The main figures of revision A are listed below against release 1.0
(run record *Closure runs*). Revision B reads the same, apart from its own
ECO count. The sign-off command measures clock arrivals from the driver's
input, so its mean (3.357 ns) is unchanged.

=====================================  ======================  ======================
Figure                                 Release 1.0 (18a130e)   Release 1.1 (8657a9f)
=====================================  ======================  ======================
Cells placed (synthesis 50,248)        62,211                  62,211
Cell area, utilization                 0.720 mm2, 47.7%        0.720 mm2, 47.7%
func setup slack at ss                 +1.009 ns               +1.009 ns
Hold slack, worst                      +0.018 ns (capture ff)  +0.018 ns (capture ff)
clk insertion, latest, at ss           3.543 ns (driver)       3.300 ns (pin)
clk mean arrival at ss                 3.357 ns (driver)       3.114 ns (pin)
Port skew at ss (limit 0.5 ns)         0.248 ns                0.248 ns
Power on the workload (tt)             127.8 mW                127.8 mW
Static IR drop (limit 2.5%)            0.43%                   0.43%
DRC, router violations                 0, 0                    0, 0
Coverage, lines and branches           98.6%, 97.0%            98.6%, 97.3%
Mutants, all and control               90%, 100%               90%, 100%
Own insertion check                    fail                    pass
signoff/pending                        1 row                   empty
=====================================  ======================  ======================

The scan shift phase raised branch coverage from 97.04% to 97.29%, and
moved the workload's power by 6 uW.

5. Not run
----------

``make views`` was not run in this clone. The views and the insertion tables
of the integration notes come from ``make views`` on release 1.0's layout,
which has the same DEF, run with the new clock script. The three mutant
survivors remain (testbench document). A stuck-high gate enable is not found
by the clock gate checks.

6. Release runs
---------------

The sign-off command was run with ``--release`` on both configurations in
the same clone, after the record runs. Revision A's took 33 minutes and
ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS roughy_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

With signoff/pending empty, no item is open, so the release bars judge the
whole design.

Revision B's took 34 minutes and ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS roughy_irc_revb: 31 passed; not applicable: rebuilt, levels, faults

Both revisions are therefore signed off at release 1.1.
