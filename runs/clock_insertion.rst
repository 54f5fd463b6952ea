..
   ----------------------------------------------------------------------------
   clock_insertion.rst : clk insertion against sign-off, gated trees
   ----------------------------------------------------------------------------

Clock insertion
===============

1. Cause
--------

``scripts/clock_insertion.py`` read the released layout at 2.134 ns
(mean 1.961 ns), while sign-off measured a mean arrival of 3.439 ns and
failed the port registers::

   port_skew/func/ss_100C_1v60/clk: 0.55249 ns (at most 0.5)
   u_fir.eq_q[7]/CLK at 3.992 ns, mean 3.439 ns; 22 of 63 port registers over

The script ran ``extract_parasitics`` and then timed the layout at once.
The extractor keeps its results in the database, and the timer sees them
only through a SPEF, so every wire was timed without capacitance. Reading
the same layout both ways shows it on the east branch of the trunk::

   Net clk_branch_e   Wire capacitance: 0.000   Total capacitance: 0.112-0.127
   Net clk_branch_e   Wire capacitance: 0.484   Total capacitance: 0.596-0.611

The same omission sits in ``flow/report_timing.tcl``, whose figures after
routing (``timing_ss.rpt`` and ``timing_ff.rpt`` of ``make final``) are
therefore optimistic, and it misled the trunk work recorded in the run
record *Clock tree*, whose extracted rows are about 1.4 ns too early. The
hold repair reads its SPEF and was not affected.

2. Fix of the script
--------------------

The script now writes the extracted parasitics to a SPEF and reads it
back, with sign-off's cut resistances and extraction corner. It also
takes the SRAM clock pins into the latest arrival, which the timer does
not list as registers, and names the latest pin. On the released layout it
now agrees with sign-off to the picosecond, and it fails there::

   clk: 10316 register and 16 macro clock pins
     insertion               4.053 ns at u_fir.operand_sample[15]$_DFFE_PP_/CLK
     mean arrival            3.439 ns
     port offset from mean   0.552 ns at u_fir.eq_q[7]$_DFF_PP0_/CLK
   FAIL clk insertion 4.053 ns exceeds the limit of 3.500 ns

3. The late trees
-----------------

The tree builder balances every tree named in ``-clk_nets`` against the
latest one, so the latest gated tree sets the insertion of the whole clock.
That was the FIR's, at 1.80 ns and eight levels below its gate, against
about 1.1 ns for four levels elsewhere. Its gate stands at the centre of
its 520 registers near (2611, 1386) um, but four ``wt_addr`` registers lie
beside the solver RAMs at (2900, 270) um, and the branch to them was
padded back into every other branch of the FIR. The ``eq_*`` output
registers in the north-east corner thus arrived 0.55 ns after the mean.

Three trials were run on the released placement:

* the tree builder alone from the clock pin, through the gates,
* the trunk without the balancing buffers in front of the taps,
* the trunk without the balancing buffers, with every gated register
  farther than 1,000 um (Manhattan) from the centre of its gate's
  registers pulled to that distance before the tree is built.

In the last trial 321 registers were moved (161 of the estimator, 108 of
the solver, 52 of the FIR). The FIR tree came to four levels and 1.38 ns.

4. Results
----------

The table below gives the script's figures at ss on the extracted final
layout of each run.

====================================  ==========  ==========  ========  ===========
Run                                   Latest      Mean        Skew      Port offset
====================================  ==========  ==========  ========  ===========
Released layout, old script           2.134       1.961       0.434     0.107
Released layout, fixed script         4.053       3.439       1.117     0.552
Tree builder alone from the pin       3.976       3.856       0.293     0.111
No balancing buffers                  4.096       3.384       1.157     0.647
No balancing buffers, far registers   3.947       3.432       0.956     0.357
====================================  ==========  ==========  ========  ===========

Sign-off (``--only clocks,slack,electrical,parasitics``) read the last
trial as below, in the same figures as the script. Clocks and slack passed
and electrical failed, with 24 pins over the slew limit of 0.75 ns (worst
``hold20719/X``, 1.079 ns). They lie on the data nets that the pulled
estimator registers lengthened (``u_estimator.chip_word[23]/D`` among
them), where the hold repair of the routed layout put delay cells.

=======================================  =====================  ===================
Figure at ss (hold at ff)                Released layout        Last trial
=======================================  =====================  ===================
Mean clk arrival                         3.439                  3.432
Latest clk arrival                       4.053                  3.947
Port skew, clk                           0.552 (fail)           0.357
Port skew, reg_clk                       not read               0.029
Setup slack                              not read               0.683
Hold slack                               not read               0.050
Electrical                               not read               24 slew pins (fail)
=======================================  =====================  ===================

Because the trial fails electrical and still misses 3.5 ns, the flow keeps
the released trunk with its balancing buffers.

5. Open
-------

No run reached the limit of 3.5 ns, and none met both clocks and
electrical. The latest sinks of the last trial are
the solver's, behind a gate on the east branch, which drives 596 fF at a
slew of 0.64 ns, and a gate with its driver adds about 0.68 ns ahead of a
tree of four to six levels. A second driver for the gates of the east half,
or a trunk that feeds the gates ahead of the branch, is the next step.
A smaller pull that moves only the FIR's four ``wt_addr`` registers was not
tried, nor a slew repair after the hold repair. Equivalence was not rerun
on the trial, whose netlist only moved cells.

6. FIR registers pulled
-----------------------

``flow/clock_tree.tcl`` now moves only the FIR's far registers before the
tree is built. Every register of the FIR's gate farther than 1,200 um
(Manhattan) from the centre of that gate's registers is placed on the
nearest other FIR register, and the placement is legalized. On the current
placement this moves the four ``wt_addr`` registers from about
(2900, 270) um to the ``operand_weight`` registers near (2830, 1230) um.
The next FIR register lies 1,161 um from the centre, and the estimator and
solver registers stay where they are::

   pulled u_fir.wt_addr\[5\]$_DFFE_PP_     from  2932.7   254.4 beside u_fir.operand_weight\[25\]$_DFFE_PP_

Sign-off (``--only clocks,slack,electrical,parasitics``) on the final
layout passed slack, electrical and parasitics. Every measured item of
clocks passed, and clocks failed only its pending row for the port skew,
which no longer fails::

   port_skew/func/ss_100C_1v60/clk: 0.36806 ns (at most 0.5), 0 of 63 port registers over
   fail pending/port_skew/func/ss_100C_1v60/clk: nothing fails under the pending row

The table below compares the released layout with this run, at ss unless
noted.

=======================================  =====================  ====================
Figure                                   Released layout        FIR registers pulled
=======================================  =====================  ====================
Mean clk arrival (script)                3.439                  3.386
Latest clk arrival (script)              4.053                  3.792
Port offset, clk (script)                0.552                  0.149
Port skew, clk (sign-off)                0.552 (fail)           0.368
Port skew, reg_clk (sign-off)            not read               0.055
Setup slack                              not read               1.317
Hold slack (ff)                          not read               0.086
Electrical                               not read               pass
=======================================  =====================  ====================

The insertion delay still misses 3.5 ns, with the latest sink in
``u_residual`` at 3.792 ns, so the open items of section 5 remain.
Equivalence, routing, antennas, DRC and LVS were not rerun on this layout.
