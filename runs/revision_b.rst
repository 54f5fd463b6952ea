..
   ----------------------------------------------------------------------------
   revision_b.rst : output pins moved north by ECO
   ----------------------------------------------------------------------------

Revision B
==========

1. Change
---------

Revision B moves the 22 equalized output pins from the east edge to the
north edge and tightens the sample input and output budgets to 7.3 ns and
6.7 ns. Revision A already closes its port paths against these budgets, so
both revisions read the same constraints, and the ECO only has to move the
pins and route their nets again. ``make revb`` runs ``eco/revb.tcl`` on
revision A's final database and writes the database, DEF, netlist and GDS
to ``build/flow/revb``.

The script takes the layer, the pin size and the closest pitch from the pins
of the south edge. It centres the bus above the registers found in the
fan-in of the ports and snaps it to the grid of the south pins. The values
that it found are given in the next table.

=====================  ============================================================
Item                   Value
=====================  ============================================================
Layer and pin size     met2, 0.14 x 0.49 um, as on the south edge
Pitch                  4.6 um, the closest of the south edge
Driving registers      the 22 ``u_fir.eq_*`` registers, centred at x = 2,918.05 um
Pins                   x = 2,868.33 um (``eq_valid``) to 2,964.93 um (``eq_q[9]``)
Order, west to east    ``eq_valid``, ``eq_slot``, ``eq_i[0]`` to ``[9]``, ``eq_q[0]`` to ``[9]``
=====================  ============================================================

2. Run
------

The fill is removed, the 22 output nets lose their wires, and an
incremental global route and a detailed route connect them to the new pins,
with wires of 74 to 270 um. Both corners are then extracted with the kit's
calibre rules and sign-off's cut resistances, and timed in one session,
setup at ss and hold at ff. Timing, slew, capacitance and antennas met
their limits, so the repair steps did not run and no cell changed. The fill
went back into the same sites under the same names. The script's summary
reads::

   revb: revision A   setup   1.124 ns at ss, hold   0.086 ns at ff, slew 0, capacitance 0
   revb: met2 pins at a pitch of 4.600 um, 0.140 x 0.490 um
   revb: 22 registers centred at x 2918.052 um, pins from x 2868.330 um
   revb: pins moved   setup   1.124 ns at ss, hold   0.086 ns at ff, slew 0, capacitance 0
   revb: 0 antenna violations after 0 repair rounds
   revb: 0 router violations
   revb: cells added 0, resized 0, moved 0, removed 0

The netlist is equal to revision A's line for line, and the DEF differs only
in the 22 pins and the wiring of their nets. ``make revb`` takes about 45 s
with four threads, GDS included.

3. Results
----------

Revision A's figures come from the third whole sign-off run, whose DEF is
the start of this ECO (same hash). Revision B's come from sign-off's slack,
electrical and clocks checks on ``build/flow/revb``. The table below
compares them, with the script's own figures for the output ports.

=========================================  ================  ================
Figure                                     Revision A        Revision B
=========================================  ================  ================
func setup slack at ss (ns)                +1.317            +1.317
Hold slack, worst mode and corner (ns)     +0.086 (ff)       +0.086 (ff)
``eq_*`` output setup at ss (ns)           +4.684            +4.425
``eq_*`` output hold at ff (ns)            +0.309            +0.307
``eq_*`` setup at ss, script (ns)          +4.47             +4.21
``eq_*`` hold at ff, script (ns)           +0.21             +0.21
Router violations                          0                 0
Cells added, resized, moved, removed       none              0, 0, 0, 0
Nets routed again                          none              22
=========================================  ================  ================

The worst output setup path is ``eq_valid`` in both revisions, and the worst
output hold path ``eq_i[2]``. The script reads setup 0.19 ns and the output
hold 0.10 ns below sign-off, on the safe side. It times with the layout
tool's own timer and extraction, and its session holds both corners, so the
register that the port budgets refer to is chosen over both.

The sign-off checks gave::

   PASS  frozen       8 of 8 items passed, 164 s
           note: pins: frozen.except allows 22 changes
           note: pin_order: frozen.except allows 22 changes
   PASS  electrical   28 of 28 items passed, 266 s
   PASS  slack        66 of 66 items passed, 266 s
   PASS  clocks       24 of 24 items passed, 371 s
   figures: eco_cells=0

4. Configuration
----------------

``signoff/roughy_irc_revb.toml`` kept ports, clock tree, logic, placement,
pins, pin order and outline frozen against revision A's final DEF in this
trial. Placement was dropped later (section 6). Without
an exception the run failed pins and pin order with 22 changes each, all of
them ``eq_*``, and passed the other five, so the exception lists those pins
alone. The goal ``eco_cells`` sums the four change counts against 1,500. A
copy with a bound of -1 failed it (``fail eco_cells: 0 (at most -1)``).

Port entries for ``samp_*`` and ``eq_*`` with revision B's budgets would not
bind, because the locked limits' entries for the same ports match first. A
copy that asked 6.8 ns for ``eq_*`` still passed the sdc check against the
constraints' 6.7 ns, so the configuration leaves them out, and the budgets
of revision B are held by the constraints alone.

5. Not run in this trial
------------------------

No whole sign-off run was made for revision B. In the partial runs the
locked goals (latency, cycles per chip, die area) had no figure and report
an error. Equivalence with revision A, the check of an identical clock tree
and the count of changed instances by script, and sign-off's placement,
routing, antenna, DRC, LVS, power and IR checks were not run. The repair and
antenna steps of the script did not run because nothing missed. A trial
with their conditions forced ran them once: hold repair found nothing to
do, and antenna repair inserted 41 diodes, which were legalized with every
other cell locked and routed without violation.

Revision A's database is that of the clock tree before the present tree
work. ``make revb`` builds revision B again whenever revision A changes,
and the figures above then have to be renewed.

6. Closure
----------

On the closure layout of revision A (run record *Closure runs*) the moved
output nets missed the transition limit, and the ECO's repair ran. The
first closure run resized 15 cells and still left ``eq_q[8]`` at 0.904 ns
against 0.75 ns at ss, because the repair judged the router's estimate. It
now aims a fifth below the limits (``repair_design -slew_margin 20
-cap_margin 20``). The same run failed the frozen placement class, since
legalization moved the resized cells by one site, which the specification
allows within the 1,500 counted instances, so placement is no longer kept.
The closure ECO's summary reads::

   revb: revision A   setup   0.922 ns at ss, hold   0.088 ns at ff, slew 0, capacitance 0
   revb: 22 registers centred at x 2902.684 um, pins from x 2854.530 um
   revb: pins moved   setup   0.923 ns at ss, hold   0.088 ns at ff, slew 30, capacitance 0
   revb: 23 cells added or resized, 50 nets routed again
   revb: repaired     setup   0.923 ns at ss, hold   0.088 ns at ff, slew 0, capacitance 0
   revb: 0 router violations
   revb: cells added 0, resized 23, moved 0, removed 0

``scripts/compare_revisions.py`` counted 23 resized and 21 moved (21 of
them both), 44 of 1,500, with the 897 clock tree cells, the 8 macros and
the 101 other pins of revision A unchanged.

7. Release 1.2
--------------

Revision B was rebuilt by ``make revb`` as the same ECO on the routed
database of release 1.2's revision A, whose SRAM port gates are part of the
clock tree. The ECO's log ended::

   revb: revision A   setup   0.547 ns at ss, hold   0.085 ns at ff, slew 0, capacitance 0
   revb: pins moved   setup   0.549 ns at ss, hold   0.085 ns at ff, slew 0, capacitance 0
   revb: 0 antenna violations after 0 repair rounds
   revb: 0 router violations
   revb: cells added 0, resized 0, moved 0, removed 0

With the moved output pins no transition limit broke, so the repair had
nothing to do and no instance changed. ``scripts/compare_revisions.py``
found the 1,094 buffers, inverters and gates of A's clock tree, the 16 SRAM
port gates among them, the 8 macros and the 101 other pins unchanged, and
0 of 1,500 instances changed. The equivalence check of B's final netlist
against A's passed.
