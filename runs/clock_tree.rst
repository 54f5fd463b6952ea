..
   ----------------------------------------------------------------------------
   clock_tree.rst : clk trunk, gate balance and hold at ff
   ----------------------------------------------------------------------------

Clock tree
==========

The clk trunk is built by ``flow/clock_tree.tcl`` ahead of the tree builder.
An inverter at the clock pin feeds the root inverter at the die centre, which
drives one branch inverter for each half of the die. A branch drives the
taps of its two quadrants, each behind a balancing buffer, and one inverter
beside each clock gate or group of gates. The tree builder then works on the
four tap nets, every gated net and ``reg_clk`` (``-clk_nets``), so the trunk
stays as placed. Every register sees four inverters of the trunk.

1. Runs
-------

The trunk was reached in the runs below. Insertion and skew are those of
``scripts/clock_insertion.py`` at ss, on placement estimates after the tree
for the first rows and extracted (max RC) after routing for the last.

=====================================================  ==========  ========  ===========
Trunk                                                  Insertion   Skew      Port offset
=====================================================  ==========  ========  ===========
Clock buffers, gates below the quadrant taps           7.01        3.06      1.46
Clock buffers, gates on the branches                   4.82        1.27      0.24
Inverters, a driver for each gate at tap level         4.46        1.37      0.28
Inverters, tree builder held to the inverter family    3.73        0.74      0.12
Tree builder alone from the south pin (for reference)  3.59        0.23      0.07
Last row above, routed and extracted                   2.34        1.04      0.60
Balancing buffer ahead of each tap, extracted          2.26        0.49      0.20
Release run, extracted                                 2.23        0.49      0.17
=====================================================  ==========  ========  ===========

2. Causes and fixes
-------------------

The tree builder does not balance a gated net against the net that feeds its
gate when both are named in ``-clk_nets``. With the gates among the sinks of
the taps, every gated register was clocked a whole tap tree plus a gate later
than its neighbours (7.0 ns). The gates were therefore moved up to the
branches, each behind an inverter of its own so that they see the same four
inversions as the taps. One name match by ``get_name`` missed the four bank
gates, whose names hold brackets, and left them below the taps until the
match went by the database instance.

Clock buffers of sky130 take about twice the delay of an inverter of the same
drive at ss (0.45 to 0.65 ns a stage on the trunk). The trunk was rebuilt of
``clkinv_16``, and the tree builder was given the same family, which it had
otherwise left for the ``buf`` family with repeaters of fanout 1, which its
log prices at 14% of the tree's latency (tools/logs/clock_tree.txt).

Once routed and extracted, the trunk and tap trees are fast (entry 0.17 ns,
root 0.12 ns, branch 0.20 ns at ss), while a gate still adds 0.40 ns. The
gated registers, 7,240 of the 10,316, came 0.5 ns after the tap registers,
and the sample input registers stood 0.60 ns off the mean arrival. A
``clkbuf_1`` ahead of each tap now delays the tap branches by about one
gate, which brought the skew to 0.49 ns and the port registers to 0.20 ns of
the mean.

The placement estimate prices the clock wires on met3 and reads the trunk
stages twice as slow as extraction does. Its 3.81 ns after the tree is
therefore no measure of the limit, and ``make clock`` judges the final layout
with extracted parasitics.

3. Hold at ff
-------------

With a hold margin of 0.15 ns the flow's estimates met hold, while the
extracted layout missed it at ff by up to 0.086 ns (TNS -1.905 ns), mainly
from the accumulator bank's read registers into the solver's gated registers.
After the balancing buffers, 0.15 ns and 0.25 ns left one path, ``samp_valid``
into ``input_valid``, at -0.032 ns. A margin of 0.35 ns met hold at every
extracted corner, at a cost of about 10,700 hold buffers (73,735 logic cells,
against 69,113 at 0.25 ns).

=================  ===========  =============  ==============  ============
Hold margin (ns)   Hold ss      Hold ff        Hold buffers    Logic cells
=================  ===========  =============  ==============  ============
0.15               0.055        -0.032         930             not counted
0.25               0.055        -0.032         6,143           69,113
0.35               0.173        0.009          10,747          73,735
=================  ===========  =============  ==============  ============

4. Open
-------

The hold buffers are many more than the misses need. A hold repair on the
extracted routed layout in place of the margin, or a fix of the one input
path alone, should remove most of them. Insertion and skew at ff were not
measured by the script, which reads ss alone.
