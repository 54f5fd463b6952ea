..
   ----------------------------------------------------------------------------
   power.rst : workload power by unit and class, SRAM port clock gating
   ----------------------------------------------------------------------------

Workload power
==============

1. Method
---------

The sign-off command's power check runs the workload test (``test=workload``)
on the final netlist with extracted parasitics at tt, 1.80 V, 25 C, and
writes the power of every instance to ``power/instances.tsv``. To each of the
eight macros the limits add 8 mW for the IR-drop assumption, which the table
does not hold, so the block's own power is ``power_mw`` less 64 mW.

``scripts/power_breakdown.py`` (``make power-breakdown``) sorts the table by
the unit of ``scripts/unit_map.py`` and by class. A macro's internal power is
its clock pins' energy, since the kit's SRAM Liberty gives internal power on
``clk0`` and ``clk1`` only. A cell belongs to the clock tree when its output
drives a net of USE CLOCK in the DEF, and a register is any flip-flop or
latch. The script fails unless the instances and the limits' macro share add
up to the report's ``power_mw`` within 0.1%, and ``make power-test`` shows it
failing on a copy of the table without its largest instance (90.291 against
98.751 mW). The unit map gives clock tree cells no unit, so the whole tree
stands under ``top``.

Macro port activity comes from the clock gate checks (testbench document,
section 3.1), which count, in the same workload test, the cycles in which
each port's chip select is low.

2. Release 1.1 layout
---------------------

The release 1.1 layout was rebuilt by ``make final`` from commit 89a437f and
its power check was run alone (``signoff run signoff/roughy_irc.toml --only
power``). The figure equals release 1.1's record, 127.779 mW. The SHA-256
of the released DEF was not kept, so the two DEFs were not compared::

   PASS  power        4 of 4 items passed, 303 s
   figures: power_mw=127.78

The breakdown by class is given in the next table, in mW at tt.

=====================  ======  =======================================================
Class                  Power   Content
=====================  ======  =======================================================
Macro clock pins       30.632  Six ring macros at 4.144, two solver macros at 2.886
Clock tree             10.538  Trunk, tree inverters and clock gates of ``clk`` and
                               ``reg_clk``
Registers              17.398  Flip-flops and latches
Combinational           5.085  Every other standard cell
Leakage                 0.126  Of which 0.125 in the macros
Block's own            63.779
Limits, per macro      64.000  8 mW for each of the eight macros
``power_mw``          127.779
=====================  ======  =======================================================

Every macro clock pin takes 13.8 pJ at each edge (9.6 pJ on the 256-word
macro), selected or not, and all sixteen took the free-running ``clk``. This
confirms the estimate of about 30.6 mW, half of the block's own power. The
largest consumers after the macros are the clock tree (10.5 mW), the channel
estimator's registers (4.9 mW) and the residual window's registers (4.1 mW).
The clock classes of the sign-off report agree with the table
(``clock_power_mw`` 10.538, ``sequential_power_mw`` 17.398,
``combinational_power_mw`` 5.085).

The power by unit is given in the next table, in mW.

=================  ==============  ==========  =========  =============
Unit               Macro clocks    Registers   Logic      Clock tree
=================  ==============  ==========  =========  =============
``u_buffer``       24.862          1.728       0.546      0.000
``u_solver``       5.771           0.825       0.302      0.000
``u_estimator``    0.000           4.864       1.510      0.000
``u_residual``     0.000           4.089       0.484      0.000
``u_fir``          0.000           1.721       1.183      0.000
``u_lane[*]``      0.000           0.537       0.747      0.000
``u_crossing``     0.000           0.919       0.024      0.000
``u_bank``         0.000           0.222       0.049      0.008
``u_registers``    0.000           0.111       0.000      0.000
top                0.000           2.382       0.240      10.530
=================  ==============  ==========  =========  =============

3. Port activity
----------------

The workload test has 208,887 ``clk`` cycles in operation. The selected
cycles of each port are listed in the next table.

=====================  ===============  ===============
Macro                  Port 0           Port 1
=====================  ===============  ===============
``u_buffer.u_ram[0]``  10,746 (5.1%)    6,144 (2.9%)
``u_buffer.u_ram[1]``  10,748 (5.1%)    6,144 (2.9%)
``u_buffer.u_ram[2]``  8,960 (4.3%)     5,120 (2.5%)
``u_buffer.u_ram[3]``  8,958 (4.3%)     5,116 (2.4%)
``u_buffer.u_ram[4]``  7,156 (3.4%)     4,096 (2.0%)
``u_buffer.u_ram[5]``  7,159 (3.4%)     4,100 (2.0%)
``u_solver.u_ram[0]``  2,358 (1.1%)     61,442 (29.4%)
``u_solver.u_ram[1]``  1,179 (0.6%)     30,721 (14.7%)
=====================  ===============  ===============

The ring's port 0 is selected in 25.7% of the cycles over all six macros,
less than the 7 accesses in 19.5 cycles (35.9%) of steady streaming, because
the test also holds idle time, and slots whose output has not begun have no
FIR reads. Port 1 serves three covariance passes of 5,120 cycles on two
macros each (30,720 selections). The solver's port 1 carries the FIR's
weight reads and is the busiest port. With every pin clocked only in its
selected cycles, the macro clock pins come to about 1.5 mW.

4. Gated layout
---------------

Each macro port now takes its clock through its own ``clock_gate``, enabled
by its select (block specification, section *Memories*). The layout of
commit 788b347 was built by ``make final`` and its power check was run alone
as in section 2::

   figures: power_mw=98.751

The block's own power is 34.751 mW, within the 38 mW goal. The next table
compares the classes, in mW.

=====================  ===========  ==========  =========
Class                  Release 1.1  Gated       Change
=====================  ===========  ==========  =========
Macro clock pins       30.632       1.524       -29.108
Clock tree             10.538       10.676      +0.138
Registers              17.398       17.413      +0.015
Combinational          5.085        5.012       -0.073
Leakage                0.126        0.126       0.000
Block's own            63.779       34.751      -29.028
``power_mw``           127.779      98.751      -29.028
=====================  ===========  ==========  =========

The sixteen gates and their drive add 0.14 mW to the clock tree. The
largest consumers after the macros stay the same three: the clock tree
(10.6 mW), the estimator's registers (4.9 mW) and the residual window's
registers (4.1 mW). The goal was met by the gating alone, so no further
change was made. The residual window's registers are the candidate for a
next step, since the window is clocked from ``clk`` in every cycle and is
busy only in the covariance passes.

Not checked: glitch power (the activity comes from a run without cell
delays) and the macros' real power, which the kit's typical Liberty and the
limits' 8 mW per macro only estimate.
