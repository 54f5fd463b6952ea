..
   ----------------------------------------------------------------------------
   release_1_3.rst : record of the release 1.3 run
   ----------------------------------------------------------------------------

Release 1.3 run
===============

1. Run
------

In a clean clone of commit 9cab22c (spares, decap, SRAM port gates back on
their pins, hold repair and revision B's ECO on sign-off's extraction), at
eight layout threads: ``make signoff SIGNOFF_FLAGS=--record`` (10:35 to
11:53), then ``make release`` (to 12:53) and ``make views`` beside it on a
copy of the built layouts (to 12:09).

2. Results
----------

Revision A::

   FAIL  antenna      0 of 1 items passed, 130 s
           fail nets: 1 nets break an antenna rule: net2920 on met4 at
           u_solver.u_ram[1].u_macro/din0[2] (ratio 615.87, at most 400.00)
   PASS  drc          3 of 3 items passed, 1889 s
   figures: power_mw=98.214 setup_slack_ns=1.1718 hold_slack_ns=0.091632 block_power_mw=34.214
   SIGNOFF FAIL roughy_irc (not signed off): 28 passed; failed: antenna

Revision B::

   PASS  instance changes   0 added, 0 removed, 25 resized, 21 moved (21 both resized and moved): 46 of 1500
   PASS  clock tree cells   1105 buffers, inverters and gates in A, 1105 in B
   SIGNOFF FAIL roughy_irc_revb (not signed off): 29 passed; failed: antenna

``make release`` failed on the same check in both revisions. ``make views``
passed. Every project check passed on both revisions: clock insertion
3.476 ns from the pin at ss, scan shift (8 chains), four-state with 2,096
spare outputs known, spare check (worst reach 216 um against 250 um),
equivalence, floorplan and placed checks, feed points, budgets.

The layout tool's antenna check passed that net; OpenROAD's, which sign-off
runs, did not. Commit 1bc27ef adds a diode at each pin that OpenROAD's check
flags at the end of ``make eco``: one diode, after which OpenROAD's check
finds 0 violations on the final DEF. The whole sign-off of that layout has
not been run. Release 1.3 is therefore not signed off, and release 1.2
(commit f50e4c2) stays the signed-off release.

3. Figures against release 1.2
------------------------------

====================================  ==============  ====================
Figure                                Release 1.2     Release 1.3 run
====================================  ==============  ====================
func setup slack at ss                +0.687 ns       +1.172 ns
Hold, func / shift / capture at ff    +0.069 ns each  +0.092 ns each
Hold, func / shift / capture at ss    +0.371 ns       +0.404 / 0.425 / 0.419
Shift and capture setup at ss         +11.18 ns       +11.19 ns
clk insertion from the pin at ss      3.411 ns        3.476 ns
Port skew                             0.262 ns        0.390 ns
Static IR drop                        0.31%           0.31%
power_mw / block's own                98.75 / 34.75   98.21 / 34.21 mW
Spare clusters, cells                 none            131, 2,227
Decap cells, estimated capacitance    none            29,201, 1,454 pF
Revision B ECO instances              0 of 1,500      46 of 1,500
Antenna                               pass            1 net over (fixed in 1bc27ef, not signed off)
====================================  ==============  ====================

Hold before and after the repair on the routed layout, by
``make hold-table`` on the layout of the same flow (ns)::

   route  func     ff  hold 0.021   final  func     ff  hold 0.092
   route  shift    ff  hold 0.021   final  shift    ff  hold 0.092
   route  capture  ff  hold -0.260  final  capture  ff  hold 0.092
   route  func     ss  hold 0.247   final  func     ss  hold 0.404
   route  capture  ss  hold -0.657  final  capture  ss  hold 0.419

4. SRAM port gates
------------------

Holding the gates on a legal site through placement kept them on their
pins but made the insertion 3.647 ns (3.859 ns without spares, 3.664 ns when
freed before the tree), past the 3.5 ns limit, so it was not kept. Moving
them back to the nearest free site after legalisation (both within 3 um of
their points) kept the insertion at 3.476 ns and was taken.
