..
   ----------------------------------------------------------------------------
   clock_structure.rst : clk arrival by stage, and trunk trials
   ----------------------------------------------------------------------------

Clock structure
===============

1. Breakdown of the released tree
---------------------------------

``scripts/clock_breakdown.tcl`` was run on the final layout of the third
sign-off run (flow of commit 4af6cbf), extracted with the max rules and the
cut resistances that sign-off uses, written to a SPEF and read back. It
walks each chosen sink back to the clock port and gives the rise arrival of
each stage midway between early and late, as sign-off takes it. Span is half
the perimeter of the net's pins, in um, and load is the net's total
capacitance at ss, in fF. The 10,332 clk sinks (10,316 registers and 16 SRAM
clock pins) arrive between 2.915 and 3.792 ns, with a median of 3.295 ns.

The latest sink lies behind the south-east tap. Its path is listed below,
delays in ns.

=====  ==========================  ===========  =====  =====  ======  =====  =====
Level  Cell                        Master       Cell   Wire   Fanout  Load   Span
=====  ==========================  ===========  =====  =====  ======  =====  =====
port   ``clk`` (driver buf_2)                          0.245       1     43     20
1      ``clk_entry_inv``           clkinv_16    0.347  0.057       1    265  1,003
2      ``clk_root_inv``            clkinv_16    0.357  0.025       2    294  1,027
3      ``clk_branch_e_inv``        clkinv_16    0.563  0.070       5    599  2,238
4      ``clk_balance_se_buf``      clkbuf_2     0.582  0.001       1     41      7
5      ``clk_tap_se_inv``          clkinv_16    0.238  0.024       1    154    485
6      tree, level 0               clkinv_16    0.215  0.008       2    147    554
7      tree, level 1               clkinv_8     0.198  0.002       2     83     11
8      tree, level 2               clkinv_16    0.158  0.007       1     87    272
9      tree, level 3               clkinv_16    0.222  0.008       3    224    643
10     tree, level 4               clkinv_16    0.271  0.013       4    202    680
11     tree, leaf                  clkinv_8     0.180  0.002      14     45     74
=====  ==========================  ===========  =====  =====  ======  =====  =====

The median sink, a lane register, passes the west branch (0.363 ns, 279 fF),
its gate driver (0.125 ns), the lane gate (0.441 ns) and four tree levels
(1.270 ns). The latest sink behind each gate is summarized in the next table:
the arrival at the gate's clock input, the levels of the tree below the gate
and the arrival at the sink.

======================  =====  ==========  =============  ======
Gate                    Sinks  Gate input  Levels below   Latest
======================  =====  ==========  =============  ======
``u_bank`` pass 0         432       1.579              4   2.995
``u_bank`` pass 1         432       1.579              4   3.050
``u_bank`` pass 2         432       1.579              4   2.991
``u_bank`` pass 3         360       1.579              4   2.936
``u_estimator_gate``    1,528       1.839              6   3.759
``u_fir_gate``            520       1.862              4   3.548
``u_lane_gate``         1,629       1.563              4   3.301
``u_solver_gate``       2,113       1.827              6   3.593
======================  =====  ==========  =============  ======

Three costs stand out. The port's driver (buf_2) and the entry inverter take
0.65 ns before the wire leaves the pin. The east branch drives 599 fF over a
span of 2,238 um and takes 0.56 ns, and every late sink passes it. Below the
east branch, the balancing buffer of each tap takes 0.58 ns, more than the
gate it was meant to match (0.38 to 0.52 ns), and the estimator's and solver's
trees need six levels, because their registers spread over 1,148 um and
673 um at the tree's second level.

2. Trials
---------

Each trial below changed only the clock tree stage, on one placement, and was
judged before routing with the placement estimate written to a SPEF and read
back. The released tree reads 3.872 ns latest there, against 3.792 ns after
routing and extraction. Earliest, median and latest arrival are at ss, in ns.
Mean, port offset and hold cells were read only for trial A (mean 3.901 ns,
port offset 0.599 ns), because the other trials were judged at the tree stage
and their layouts were not kept.

=====  ============================================================  ========  ======  ======
Trial  Structure                                                     Earliest  Median  Latest
=====  ============================================================  ========  ======  ======
--     Released: entry, root, two branches, taps behind balancing       3.007      --   3.872
       buffers, one driver for each gate
A      Gates cloned by 400 um tile (46 gates), free registers           2.984   3.893   4.487
       on 21 taps, four levels over a 4 x 4 region grid
B      As A, with an H-tree of sides, quadrants and regions             2.960   3.813   4.726
       behind a buffer at the pin
C      Tree builder alone from the pin, cloning gates itself (5)        4.211   4.304   4.538
D      Released trunk, gates cloned by 400 um tile, one driver for      2.918   3.423   4.040
       the clones of each gate
E      As D, one driver for the clones of each gate in each            3.100   3.952   4.360
       800 um tile
F      Tree builder over the cloned gates and taps, strongest           3.032   4.237   4.624
       inverter at root and tree
G      Released trunk without the balancing buffers                     2.899   3.395   3.948
H      As G, sink clusters of 48 and 500 um between cells               2.966   3.466   3.921
I      Trunk built upwards from cloned gates and taps, each level       2.956   3.730   4.598
       merged under a load limit of 0.25 pF
J      As G, gates cloned by 800 um tile, gate drivers on a branch      2.796   3.770   4.297
       of their own on each side
=====  ============================================================  ========  ======  ======

One more trial (K) was routed on the closure run's placement: the tree
builder kept to the strongest inverter only, since the breakdown below
showed weak inverters of the tree taking 0.23 to 0.25 ns for 110 fF. After
routing and extraction it read 3.687 ns latest and 3.438 ns mean, against
3.543 ns and 3.357 ns, and setup slack at ss fell from +0.92 ns to +0.10 ns,
so it was dropped.

Every trial missed 3.5 ns, and none came below the released tree. The
breakdowns show why. Cloning a gate shortens its own tree by one or two
levels (0.2 to 0.5 ns), but the clones stand where their registers are, so
the trunk must carry the clock to each of them. Either one driver spans the
clones (0.61 pF and 0.71 ns in trial D) or the branch drives more drivers
(1.28 pF and 1.08 ns in trial E). Adding trunk levels to keep each load near
0.3 pF (trials B and I) costs 0.35 to 0.55 ns a level at ss, so six or seven
levels reach the gates at 2.6 to 3.3 ns. The tree builder alone builds a
binary tree of short hops, about 0.25 ns a level and eight levels to the
gates. Removing the balancing buffers (trial G) moves the free registers
0.3 to 0.5 ns earlier, but the gated trees behind the east branch then set
the latest arrival.

Two placement settings were tried through routing in the cell growth study
(run record *Cell growth in the layout*). Without timing-driven global
placement the final layout read 3.800 ns, and with the placer's overflow
limit released it read 3.613 ns but left two output pins over the
transition limit.

3. Outcome
----------

The released structure stays. With the placement of the closure run (global
placement without timing weights, run record *Cell growth in the layout*)
the same tree reads 3.543 ns latest, 3.357 ns mean and 2.984 ns earliest
(skew 0.559 ns against 0.877 ns), with the port registers within 0.125 ns
of the mean. The latest sink is now behind the estimator's gate, and the
lane and solver trees follow at 3.484 and 3.475 ns. Its path is given below
(closure run, commit 34577c3, extracted as in section 1).

=====  ==========================  ===========  =====  =====  ======  =====  =====
Level  Cell                        Master       Cell   Wire   Fanout  Load   Span
=====  ==========================  ===========  =====  =====  ======  =====  =====
port   ``clk`` (driver buf_2)                          0.245       1     43     20
1      ``clk_entry_inv``           clkinv_16    0.338  0.064       1    263    995
2      ``clk_root_inv``            clkinv_16    0.365  0.049       2    305  1,050
3      ``clk_branch_w_inv``        clkinv_16    0.435  0.052       5    384  1,224
4      ``clk_gate_1_inv``          clkinv_16    0.147  0.000       1      6     10
5      ``u_estimator_gate``        sdlclkp_4    0.435  0.002       1     43     18
6      tree, level 0               clkinv_16    0.274  0.014       3    212    553
7      tree, level 2               clkinv_8     0.218  0.005       1     77    207
8      tree, level 3               clkinv_16    0.210  0.005       3    162    418
9      tree, level 4               clkinv_8     0.234  0.004       3    112    203
10     tree, level 5               clkinv_8     0.251  0.003       4    116    109
11     tree, leaf                  clkinv_8     0.188  0.003      19     59     84
=====  ==========================  ===========  =====  =====  ======  =====  =====

With these eleven trials the structure was kept. Measured from the pin of
the block, as the plan now defines the insertion delay, the same layout
reads 3.300 ns latest and 3.114 ns mean at ss, within the specification's
3.5 ns, since the constraints' port driver takes 0.243 ns of the figures
above. The 3.0 ns target is not reached. The cause of the remaining delay
is the die: the farthest registers lie about 3,300 um of wire from the
clock pin at the middle of the south edge, every trunk stage at ss costs
0.35 to 0.6 ns for loads of 0.3 to 0.6 pF, and each gate adds 0.4 to
0.5 ns on top of a tree of four to six levels.

4. Gate clones for the estimator and the solver
-----------------------------------------------

The estimator's and the solver's trees take six levels because some of
their registers are placed beside the logic at the far end of their data
paths. The groups that stand apart in the placed database of the closure
run are listed in the next table, with their extent in um.

====================  ==============================================  =====  ===========  ===========
Gate                  Registers                                       Count  x            y
====================  ==============================================  =====  ===========  ===========
``u_estimator_gate``  ring, channel, metric and sum registers         1,240  1,302-1,930  760-1,217
``u_estimator_gate``  ``window``, ``chip_word``                         224  137-1,013    760-975
``u_estimator_gate``  ``u_code_live`` (``x_state``, ``y_state``)         64  1,518-1,622  31-257
``u_solver_gate``     exponents, pivot, bound, values, tags           1,998  1,769-2,542  630-1,361
``u_solver_gate``     ``bank_re``, ``bank_im``, ``magnitude_or``        115  1,303-1,417  1,078-1,234
====================  ==============================================  =====  ===========  ===========

The chip window is a shift register from the sample FIFO at the west edge
to the operand registers, strung along the channel above the read port of
``u_buffer.u_ram[0]``. The code generator is loaded from the receive
descriptor beside the south edge's pins, and the solver's bank capture
registers stand beside the read multiplexer of the covariance bank, below
``u_buffer.u_ram[3]``. Fencing these registers in would move the distance
into their data paths, so the gates were cloned instead. Each group of 48
registers or more apart from the rest of its gate got a copy of the gate,
sharing the enable and the test enable, and a ``clkinv_8`` driver at the
nearest point of its branch. The tree builder then rebuilt the unchanged
south-west tap with six levels instead of four (0.30 ns later), and only
with its timing-driven mode turned off did it reproduce the released tap
tree. That setting alone made the released tree later (3.833 ns latest at
the tree stage).

The next table gives the results at ss, in ns, from the driver's input as
in the rest of this record: the tree stage from the placement estimate
written to a SPEF, and the routed layout extracted as in section 1.
Slack and port skew are the sign-off command's, from a run of its timing
group on the routed trial.

=======================================  ==========  ==========
Figure                                   Released    Clones
=======================================  ==========  ==========
Tree stage, latest                       3.594       3.552
Tree stage, mean                         3.433       3.305
Routed, latest                           3.543       3.512
Routed, mean                             3.357       3.281
Routed, earliest                         2.984       2.682
Estimator tree, levels and latest        6, 3.543    4, 3.253
Solver tree, levels and latest           6, 3.475    6, 3.512
Setup slack, ``func`` at ss              +1.009      +1.085
Worst hold slack, ff                     +0.018      +0.068
Port register skew                       0.248       0.348
=======================================  ==========  ==========

The estimator's tree lost two levels. The solver's main group of 1,998
registers over 773 x 731 um still needs six, and its gate's driver moved to
a heavier east branch (557 fF against 473 fF). The code generator's clone
clocks a port register (``u_estimator.u_code_live.y_state[21]``) 0.35 ns
ahead of the mean, so port skew lost 0.10 ns and the trial was dropped.
Scan shift and the four-state check passed on its final netlist with 11
gates. Revision B and the equivalence check were not run on it.

Not tried: a second clock pin or a mesh, which the pin plan and the
requirements do not provide; clones of the window and bank groups alone,
leaving the code generator on its gate; useful skew.
The hold cells of trials A to J and their effect on setup were not
measured, because none of them was routed. ``scripts/clock_breakdown.tcl``
stops with a missing capacitance when the latest sink is an SRAM clock pin,
as in a first variant of the clone trial, so that variant has no breakdown.

5. SRAM port gates
------------------

Release 1.2 gives each macro port a clock gate of its own (block
specification, section *Memories*), so the sixteen macro clock pins are no
longer sinks of ``clk``.
Placement puts each gate just outside its macro's keep-out in front of the
pin that it drives (``flow/global_place.tcl``), and the tree for the
registers keeps its structure. The read is a half-cycle path, so each macro
clock must arrive with the registers that capture its data.
``scripts/clock_breakdown.tcl`` no longer stops at a net whose only load is
an SRAM pin (it read the load as a range, which the macro's Liberty does not
give) and now lists each SRAM clock pin against the registers that its data
outputs reach.

Five ways of feeding the gates were judged at the tree stage, on one
placement of commit 788b347's RTL, from the placement estimate written to a
SPEF and read back, as in section 2. The figures of the next table are at
ss, in ns: the latest and mean sink from the pin, the port offset from the
mean, and the spread over the macro pins of the mean arrival of each pin's
capture registers less the pin's own (positive where the macro is early).

=====  =======================================================  ======  =====  ======  ==============
Trial  Gates fed from                                           Latest  Mean   Port    Capture less
                                                                                offset  macro
=====  =======================================================  ======  =====  ======  ==============
--     Release 1.1, macro pins on the taps (its own placement)  3.344   3.183  0.100   not read
a      The quadrant's tap, as sinks of the tree builder         3.488   3.201  0.261   -0.43 to +0.30
b      A driver of their own on the branch, as the logic gates  4.40    n/a    n/a     not read
c      The nearest tree net two levels above the leaves,        4.074   3.139  0.294   -0.71 to +0.16
       connected after the tree was built
d      A tap of their own in each quadrant, behind a            3.674   3.374  0.189   -0.09 to +0.83
       balancing buffer on the branch
e      As a, with the gated nets also given to the tree         4.055   3.168  0.295   -0.97 to -0.21
       builder
=====  =======================================================  ======  =====  ======  ==============

Trial b was read from the breakdown alone (4.646 ns from the driver's
input). It put eleven more drivers on the branches, and the east branch then
drove 1.62 pF over 2,815 um in 1.27 ns. In trial c the tree nets two levels
above the leaves lie up to 720 um from the gates, and the long wires slowed
the nets that also clock the solver's capture registers, which then read
4.03 ns. In trial d the gates' own trees took one level in the west and
three in the east, so the western macros came up to 0.83 ns early, and the
four extra buffers on the branches made every register later. Given
the gated nets, the tree builder of trial e added a buffer in front of
most macro pins, which then came 0.2 to 1.0 ns late.

Trial a was taken. As sinks among the registers, the three gates of the
south-west quadrant stand far from every register, and the tree builder
gave that tap six levels instead of four (1.60 ns against 1.30 ns below the
tap), so its registers became the latest. Release 1.1's macro pins were
sinks of the same taps without that effect; a likely cause is that the
tree builder clusters macro pins apart from registers, which it cannot do
for a gate, but this was not shown.

Routed and extracted as in section 1 (``make clock``, layout of commit
788b347 built by ``make final``), trial a reads::

   clk: 10316 register and 16 macro clock pins, ss
     insertion               3.410 ns at u_estimator.h_im[17]$_DFFE_PP_/CLK
     insertion, derated      3.581 ns
     mean arrival            3.128 ns
     port offset from mean   0.258 ns at input_data[6]$_DFF_P_/CLK
   pass clk insertion 3.410 ns from the pin within the limit, above the target of 3.000 ns

Every macro pin lies within 0.35 ns of the mean of its 32 capture registers,
as the next table gives (``scripts/clock_breakdown.tcl``, ns at ss from the
driver's input, which adds 0.243 ns to every figure).

==============================  =======  ===========  =====
SRAM clock pin                  Arrival  Capture      Early
                                         mean
==============================  =======  ===========  =====
``u_buffer.u_ram[0]`` clk0      3.475    3.156        -0.319
``u_buffer.u_ram[0]`` clk1      3.467    3.585        0.117
``u_buffer.u_ram[1]`` clk0      3.068    3.104        0.036
``u_buffer.u_ram[1]`` clk1      3.055    3.405        0.350
``u_buffer.u_ram[2]`` clk0      3.470    3.142        -0.328
``u_buffer.u_ram[2]`` clk1      3.324    3.558        0.234
``u_buffer.u_ram[3]`` clk0      3.058    3.173        0.116
``u_buffer.u_ram[3]`` clk1      3.448    3.288        -0.160
``u_buffer.u_ram[4]`` clk0      3.314    3.365        0.051
``u_buffer.u_ram[4]`` clk1      3.295    3.557        0.262
``u_buffer.u_ram[5]`` clk0      3.428    3.368        -0.061
``u_buffer.u_ram[5]`` clk1      3.411    3.351        -0.060
``u_solver.u_ram[0]`` clk0      3.286    3.392        0.106
``u_solver.u_ram[0]`` clk1      3.312    3.336        0.024
``u_solver.u_ram[1]`` clk0      3.321    3.424        0.103
``u_solver.u_ram[1]`` clk1      3.404    3.336        -0.068
==============================  =======  ===========  =====

A macro pin at most 0.33 ns late takes that much from the read's half cycle,
whose slack at ss was 3.3 ns on the release 1.1 layout. The insertion delay
is 0.11 ns later than release 1.1's and misses the plan's 3.0 ns by
0.41 ns. Not tried: placing the south-west gates' tree by hand, or letting
the tree builder cluster the gates apart from the registers.
