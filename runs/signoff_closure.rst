..
   ----------------------------------------------------------------------------
   signoff_closure.rst : closure runs of revisions A and B
   ----------------------------------------------------------------------------

Closure runs
============

1. Runs
-------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
34577c3. It rebuilt revision A from synthesis, with global placement now
without timing weights (run record *Cell growth in the layout*), ran the
project's checks and the sign-off command on it, then built revision B with
``eco/revb.tcl`` and signed that off. The whole target took 66 minutes.
Revision A ended::

   SIGNOFF PASS roughy_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B failed two checks in that run::

   fail slew/func/ss_100C_1v60: 2 pins over; worst eq_q[8] 0.9041 ns (at most 0.75), hold15930/X 0.9041 ns (at most 0.75)
   fail placement: 15 changes: hold15104 (was 3016.22 1966.56 MX, is 3015.76 1966.56 MX), ...

The ECO's repair had judged the moved output nets on the router's estimate,
which read faster than the extracted wire, and the frozen table kept the
placement of every cell, which the specification does not freeze: the 15
resized cells were legalized one site over. Commit 18a130e aims the repair a
fifth below the limits and keeps no placement class (the goals count moved
cells). In the same clone, pulled to 18a130e, revision B was rebuilt (A was
untouched, since make's content stamps found its inputs unchanged) and its
checks and sign-off run again, in 30 minutes, which ended::

   SIGNOFF PASS roughy_irc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

2. Project checks
-----------------

The project's own steps gave the results of the next table.

======================================  ===================================  ===================================
Step                                    Revision A (34577c3)                 Revision B (18a130e)
======================================  ===================================  ===================================
Floorplan and placed-layout checks      all targets met, 0 failed            not applicable (A's placement)
Clock insertion at ss                   fail: 3.543 ns latest, limit 3.5     fail: 3.543 ns latest, limit 3.5
Equivalence, placed netlist to RTL      equivalent (17 s)                    not applicable
Equivalence, B's final netlist to A's   not applicable                       equivalent
Clock tree, macros, pins against A      not applicable                       pass, 897 tree cells identical
ECO instance count                      not applicable                       23 resized, 21 of them moved: 44 of 1,500
Budgets 7.3 ns and 6.7 ns in the SDC    not applicable                       pass
Scan shift through every chain          pass, 8 chains, 10,566 registers     pass, 8 chains, 10,566 registers
Four-state reset check                  pass                                 pass
======================================  ===================================  ===================================

3. Figures
----------

The main figures are listed below against the third sign-off pass
(run record *Third sign-off pass*). Hold is the worst over modes and
corners.

=====================================  ======================  ======================  ======================
Figure                                 Third pass (4af6cbf)    A, closure (34577c3)    B, closure (18a130e)
=====================================  ======================  ======================  ======================
Cells placed (synthesis 50,248)        64,881                  62,211                  62,211
Cell area, utilization                 0.723 mm2, 47.7%        0.720 mm2, 47.7%        0.720 mm2, 47.7%
func setup slack at ss                 +1.317 ns               +1.009 ns               +1.009 ns
Hold slack, worst                      +0.086 ns               +0.018 ns (capture ff)  +0.018 ns (capture ff)
clk latest / mean arrival at ss        3.792 / 3.386 ns        3.543 / 3.357 ns        3.543 / 3.357 ns
clk skew at ss                         0.877 ns                0.559 ns                0.559 ns
Port skew at ss (limit 0.5 ns)         0.368 ns                0.248 ns                0.248 ns
Power on the workload (tt)             127.6 mW                127.8 mW                127.8 mW
Static IR drop (limit 2.5%)            0.43%                   0.43%                   0.43%
DRC, router violations                 0, 0                    0, 0                    0, 0
Coverage, lines and branches           98.6%, 97.0%            98.6%, 97.0%            98.6%, 97.0%
Mutants, all and control               90%, 100%               90%, 100%               90%, 100%
=====================================  ======================  ======================  ======================

4. Open item
------------

Both revisions pass every check of the sign-off command, and both miss the
specification's clock insertion limit of 3.5 ns, which the command does not
measure, by 0.043 ns at the latest sink, a register of the channel estimator
behind its gate. The tree is that of revision A and is frozen in B. The
limit stands in signoff/pending with its figure and cause
(run record *Clock structure*), so **neither revision is signed off**.

The flow's placement change moved the record's figures, so both runs wrote
runs/signoff.csv (``--record``), and their own record checks read not
applicable. The release runs are in section 5.

5. Release runs
---------------

The sign-off command was run with ``--release`` on both configurations in
the same clone at commit 18a130e, after the closure runs had recorded their
figures. Revision A's took 27 minutes and ended::

   SIGNOFF PASS roughy_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check passed 17 of 17 figures against runs/signoff.csv. The
release bars judge the command's own checks and pending rows keyed to them;
the clock insertion row carries a key of the project's own, so it does not
enter this verdict, and the design is still not signed off.

Revision B's took 27 minutes and ended::

   SIGNOFF PASS roughy_irc_revb: 31 passed; not applicable: rebuilt, levels, faults

with its record check passing 18 of 18 figures. The same holds for it: the
release verdict does not cover the open clock insertion item.
