..
   ----------------------------------------------------------------------------
   grade_92mhz.rst : the 92.16 MHz grade, trials and revision D
   ----------------------------------------------------------------------------

92.16 MHz grade
===============

The 92.16 MHz grade runs ``clk`` at 10.850 ns on revision B's outline and
pins. This record keeps the runs that decided its plan, its RTL changes and
its flow changes. Every run here used eight layout threads or four, and
each figure names its run.

1. The 75 MHz RTL at 10.850 ns
------------------------------

The RTL of release 1.4 (``SATURATIONS`` on the register clock) went through
synthesis, the floorplan with revision B's die and north output pins, and
placement at 10.850 ns (``make place`` at commit e916af1, in a build folder
of its own). Synthesis gave 54,366 cells with 10,578 registers, against
50,382 at 13.333 ns. ``scripts/timing_triage.py`` grouped the paths that
missed at placement, on ideal clocks and placement estimates and before any
repair::

   2490 paths read, 302 endpoints below zero
   end unit          start unit        kind                    below 0  worst ns  worst path
   u_lane[*]         u_residual        multiplier                  261    -1.455  u_residual.pass_index[0] -> u_lane[5].re_im_lower[17]
   u_solver.u_rsqrt  u_solver.u_rsqrt  reciprocal square root        5    -0.523  u_solver.u_rsqrt.multiplier[1] -> u_solver.u_rsqrt.partial_low[26]
   u_residual        u_residual        multiplier                   26    -0.268  u_residual.chip_real[6] -> u_residual.rotated_im[72]
   u_fir             u_fir             multiplier                    6    -0.188  u_fir.operand_sample[2] -> u_fir.im_re_low[19]
   u_solver          u_solver          adder chain                   2    -0.163  u_solver.lambda[1] -> u_solver.pivot[22]
   u_lane[*]         u_lane[*]         multiplier                    1    -0.042  u_lane[4].re_im_lower[0] -> u_lane[4].product_im[24]
   u_estimator       u_estimator       multiplier                    1    -0.022  u_estimator.operand_im[7] -> u_estimator.part_high_im[22]
   top               top               port                          0     2.187  samp_valid -> input_valid
   top               u_fir             port                          0     2.313  u_fir.eq_q[6] -> eq_q[6]
   u_buffer          u_buffer          SRAM half-cycle read          0     2.332  u_buffer.u_ram[0].u_macro -> u_buffer.u_ram[0].p0_rdata[7]

A kind is read from the path: a port at either end, two clocks, an SRAM
output at the start, a clock gate at the end, the reciprocal square root's
registers, full adders on the path for a multiplier, and any other path is
an adder chain. No clock-gate enable and no crossing came within 3 ns of
zero. The worst path runs from the pass counter through the lane's
correlation decode and the six-way window multiplexer into the partial
products in one cycle, with 20 gates of buffering on the counter's fanout
to every lane.

The same build went on through the tree and global routing. The flow's
repair after the tree resized 9,839 cells and reached +0.302 ns at the tree
and +0.594 ns at global routing, on propagated clocks and global-route
estimates, with 7 gcell edges over their adjusted capacity, all with free
tracks. Routed and extracted, it gave +0.511 ns of setup at ss and
+0.092 ns of hold at ff. Its clock insertion from the pin was 3.551 ns, over
the limit of 3.5 ns::

   clk: 10317 register and 16 macro clock pins, ss
     insertion               3.551 ns at u_estimator.ring_im[2][9]$_DFF_P_/CLK
   FAIL clk insertion 3.551 ns from the pin exceeds the limit of 3.500 ns

2. Clock tree
-------------

``scripts/clock_breakdown.tcl`` showed eight tree levels below the
estimator's gate, with a span of 732 um at the second. The estimator's
registers stand in two groups: its chip window, the live code and the
control beside the west pins (350 registers at x < 800 um) and its sums
near the die centre (699 registers), 1,650 um apart. The tree step now
splits such a gate: a register gate whose registers fall into two groups
more than 800 um apart, of 50 registers or more each, gets a second gate
with the same clock and enables in the farther group. On the same placement
that split the estimator's gate (409 and 1,119 registers) and the FIR's (86
and 435, 1,347 um apart), and the latest sink moved to the south-west tap's
tree at 3.481 ns. A balancing buffer of drive 4 in front of each tap, in
place of drive 2, took it to 3.441 ns, with the mean at 3.185 ns and the
worst port register 0.178 ns from the mean. Setup at ss read +0.605 ns and
then +0.339 ns, the second on a solver multiplier path with 0.37 ns of clock
skew between its registers.

==================================  ==========  ==========  ==========
Run                                 Setup (ns)  Hold (ns)   Insertion
==================================  ==========  ==========  ==========
75 MHz RTL, release tree            +0.511      +0.092      3.551 ns
Gates split                         +0.605      +0.095      3.481 ns
Gates split, balancing drive 4      +0.339      +0.096      3.441 ns
==================================  ==========  ==========  ==========
