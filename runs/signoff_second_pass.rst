..
   ----------------------------------------------------------------------------
   signoff_second_pass.rst : second whole sign-off run
   ----------------------------------------------------------------------------

Second sign-off pass
====================

1. Run
------

The whole sign-off ran a second time, with ``--record``, on the layout that
the flow of commit c0ce2fa builds (run 15 of the runs table: hold margin
0.05 ns with the hold ECO on the routed layout, renamed trunk cells, gated
and buffered scan outputs). It took 38 minutes. Of 29 checks that judged
something, 28 passed and one failed, so the verdict was SIGNOFF FAIL with
one item open.

The figures of the run are listed in the next table.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
Cells by synthesis / placed            50,248 / 64,971
Cell area, core, utilization           0.726 mm2, 6.027 mm2, 47.8%
func setup slack at ss                 +1.193 ns
Hold slack, worst mode and corner      +0.084 ns (ff)
clk mean arrival at ss                 3.44 ns
Port skew at ss (clk)                  0.552 ns, at most 0.5 (fail)
Power on the workload (tt)             128 mW, 94.8 mW of it in the SRAMs
Static IR drop                         0.42% VDD, 0.43% VSS (limit 2.5%)
DRC, LVS, router violations            0, pass, 0
Coverage                               98.6% of lines, 97.0% of branches
Mutants                                27 of 30, 20 of 20 in control
=====================================  ==================================

Every check of the first pass that had failed or stopped now passes: rtl,
structure, equiv, crossings, gatesim on the final netlist, power, ir,
parasitics, electrical and slack in all three modes.

2. Open item
------------

The clocks check fails at ss in func mode::

   port_skew/func/ss_100C_1v60/clk: 0.55249 ns (at most 0.5),
   u_fir.eq_q[7]/CLK at 3.992, mean 3.439; 22 of 63 port registers over

The output registers stand behind the FIR's clock gate. The tree builder
pads every branch of a gated tree to its latest sink, and four FIR
registers that drive the solver SRAMs' read address sit beside those SRAMs,
1,100 um from the rest of the FIR, so the whole FIR tree arrives late. The
project's insertion check read 2.13 ns for this layout because it timed the
extracted layout without its wires. Once corrected it reads 4.05 ns at the
latest sink against the limit of 3.5 ns (run record *Clock insertion*). Both
stand in signoff/pending.

The scan shift check (8 chains, 10,566 registers) and the four-state check
(every output known and idle after 40 ns resets) passed on the final
netlist of this layout.
