..
   ----------------------------------------------------------------------------
   signoff_third_pass.rst : third whole sign-off run, through make signoff
   ----------------------------------------------------------------------------

Third sign-off pass
===================

1. Run
------

``make signoff`` ran on the layout that the flow of commit 4af6cbf builds,
in which four far FIR registers are pulled to the rest of the FIR before the
clock tree (run record *Clock insertion*). A clean clone of that commit
rebuilt the same final DEF byte for byte with ``make final`` in 3 minutes 18
seconds. The sign-off command took 30 minutes and ended::

   SIGNOFF PASS roughy_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own steps of the same target gave the results of the next
table.

==================================  ==========================================
Step                                Result
==================================  ==========================================
Floorplan and placed-layout checks  all targets met, 0 failed
Clock insertion                     fail: 3.792 ns at the latest sink, limit 3.5
Equivalence of the placed netlist   equivalent
Scan shift, final netlist           pass, 8 chains, 10,566 registers
Four-state reset check, final       pass, every output known and idle
==================================  ==========================================

2. Figures
----------

The main figures of the run are listed below.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
Cells by synthesis / placed            50,248 / 64,881
Cell area, utilization                 0.723 mm2, 47.7%
func setup slack at ss                 +1.317 ns
Hold slack, worst mode and corner      +0.086 ns (ff)
clk mean arrival at ss                 3.39 ns
Port skew at ss, clk / reg_clk         0.368 ns / 0.055 ns (at most 0.5)
Power on the workload (tt)             127.6 mW, 94.8 mW of it in the SRAMs
Static IR drop                         0.42% VDD, 0.43% VSS (limit 2.5%)
DRC, router violations                 0, 0
Coverage                               98.6% of lines, 97.0% of branches
Mutants                                27 of 30, 20 of 20 in control
=====================================  ==================================

3. Open item
------------

The sign-off command passes, but the specification's insertion limit, which
the command does not measure, is missed by 0.29 ns at the latest sink, a
register of the replayed code generator behind its clock gate. The item
stands in signoff/pending. The design is therefore not signed off.
