=============================
Roughy-IRC integration notes
=============================

1. Design
=========

Roughy-IRC is delivered as one flat hard block, ``roughy_irc``, in sky130
(sky130hd cells) with eight SRAM macros of the kit. The uplink baseband ASIC
carries two instances. Revision A keeps the base I/O budgets and puts the
equalized output on the east edge. Revision B moves the output bus to the
north edge and tightens the budgets. It is an ECO on revision A's routed
database, so its clock tree, macros and every other pin are those of A.
Revision C adds the status register ``SATURATIONS`` as a metal-only fix of
revision B, signed off in release 1.4 (section 10). Revision D is the 92.16 MHz grade, built on every layer from the
re-pipelined RTL with revision B's outline and pins (section 11).

Every view below is written by ``make views``, which builds
``build/flow/views_a`` from revision A's routed database and
``build/flow/views_b`` from revision B's. The figures below are those of
release 1.3. Its RTL, which gates the clock of every SRAM port, is that of
release 1.2. Its layout adds spare cell clusters and decap cells, and the
hold repair and revision B's ECO take their timing from sign-off's
extraction. The figures come from the release 1.3 runs, in a clean clone of
commit b8a23d9 (run record "Release 1.3", section 5): the sign-off figures
from its record runs, and the views, clock and port tables from ``make views`` on a
copy of the layouts that those runs built. A figure marked "views run"
comes from the views of its revision, and one marked "sign-off" from the
sign-off report of its revision.

Both revisions passed the sign-off command in the release 1.3 runs, A with
29 checks and B with 30, its frozen check included, and every check of the
project, the clock insertion from the pin of section 6 and the view checks
of section 2.5 included.

2. Views
========

2.1 Files
---------

The files of each revision's views folder are listed in the next table.

=================================  =======================================  ======================================
File                               Content                                  Written from
=================================  =======================================  ======================================
``roughy_irc.gds``                 Layout, pin shapes also on datatype 20   Copy of the final GDS
``roughy_irc.lef``                 Abstract with pins, blockages, supplies  Routed database
``roughy_irc_ss.lib``, ``_tt``,    Timing model of ``func`` mode, one       Routed database and that corner's
``_ff``                            corner each                              SPEF, one session a corner
``roughy_irc.v``                   Netlist without supply pins              Routed database
``roughy_irc_pg.v``                Netlist with ``VDD`` and ``VSS``         Routed database
``roughy_irc_ss.spef``, ``_tt``,   Parasitics of every signal net           Routed database, extraction rules of
``_ff``                                                                     the corner
``func.sdc``, ``shift.sdc``,       Constraints of each mode                 Copies of ``constraints/``
``capture.sdc``
``check.rpt``                      Read-back of every view (section 2.5)    ``scripts/check_views.py``
``run/``                           Logs, port and clock reports, pin table  ``flow/report_ports.tcl``,
                                                                            ``scripts/clock_insertion.py``,
                                                                            ``scripts/pin_table.py``
=================================  =======================================  ======================================

Both netlists leave out the fill, decap and tap cells, which have supply
pins only. They keep the antenna diodes, the tie cells and the spare cells.
The scan chains are stitched in both.

2.2 Corners
-----------

Each corner reads the libraries and extraction rules in the next table.
Parasitics are extracted in OpenROAD from the final DEF with the via
resistances that sign-off uses (``flow/extract.tcl``), as the sign-off
command extracts them. Every SPEF of both revisions equals the sign-off
command's line for line, but for its date.

======  ===================================  =============================  =========================================
Corner  Standard cells                       SRAMs, typical view only       Extraction rules
======  ===================================  =============================  =========================================
ss      ``sky130_fd_sc_hd__ss_100C_1v60``    ``*_TT_1p8V_25C``              ``rules.openrcx.sky130A.max.calibre``
tt      ``sky130_fd_sc_hd__tt_025C_1v80``    ``*_TT_1p8V_25C``              ``rules.openrcx.sky130A.nom.calibre``
ff      ``sky130_fd_sc_hd__ff_n40C_1v95``    ``*_TT_1p8V_25C``              ``rules.openrcx.sky130A.min.calibre``
======  ===================================  =============================  =========================================

The SPEFs of revision A hold 686.9, 631.2 and 563.9 pF of wire capacitance
at ss, tt and ff, and those of revision B 687.5, 631.8 and 564.4 pF (views
runs, the same as sign-off's). In both revisions the worst port hold slack
at ff is 0.092 ns at ``reg_wdata[7]``, in the views run and in sign-off.
Before commit 64ef73d the views took their parasitics from the layout tool's
own extraction, which gave 4% more capacitance in all and from 33% less to
37% more on single nets of 10 fF or more. Models timed on it read
``reg_clk``'s tree up to 0.081 ns early, and ``make views`` failed on it.

2.3 Timing models
-----------------

Each model is one Liberty cell ``roughy_irc`` in a library named
``roughy_irc_ss``, ``roughy_irc_tt`` or ``roughy_irc_ff``. It describes
``func`` mode with the clock tree propagated. Its setup and hold arcs are
counted from the clock pin, with the block's tree inside them.

The model is written from ``func.sdc`` without its ``set_driving_cell``
line, because a port driver's delay would otherwise enter every arc from the
clock pin. The top's own drivers come in through the slew index of the
tables.

The setup and hold checks of the model carry the block's OCV derates (5% on
cells and nets, 10% on the SRAMs). Its clock-to-output and clock tree path
arcs are nominal. The top must therefore derate the model's cell delays by
the block's 5%, as below. Without that, the outputs read up to 0.22 ns
optimistic at ss for setup and for hold in revision A, and 0.23 ns in B
(views runs of release 1.1, not measured again since)::

   set_timing_derate -early 0.95 -cell_delay [get_lib_cells roughy_irc_*/roughy_irc]
   set_timing_derate -late  1.05 -cell_delay [get_lib_cells roughy_irc_*/roughy_irc]

The test modes are not in the models. ``scan_mode`` and ``scan_en`` have no
arcs, since ``func`` holds them at 0. Shift and capture are timed on the
netlist and SPEF, or left to the block's own sign-off at 20 MHz.

The resets are bounded by a maximum delay of 13.333 ns that ignores clock
latency. A model's check arc is counted from the clock pin and cannot carry
that bound, so the model overstates the reset slack. Under the model's
constraints at ss the block reads 12.094 ns for ``rst_n`` and 12.014 ns
for ``reg_rst_n``, where the model reads 14.190 and 13.535 ns (views runs,
the same in both revisions, from the notes of the check in section 2.5).

2.4 Constraints
---------------

The three SDC files are the committed constraints, copied and not written
out. They find the register nearest the mean clock arrival when they are
read, through the sign-off command's helper ``at_mean_arrival``, so the port
budgets stay right as revision A's clock tree changes and no cell is named.
An SDC written from the layout would name that register and would lose the
derates, the transition limit and the port drivers. The files source the
helper from ``/opt/signoff/sdc.tcl``, which a session that reads them must
provide. ``func.sdc`` already holds revision B's port budgets, so both
revisions use the same files.

2.5 Checks
----------

``make views`` ends with ``scripts/check_views.py``, which reads every view
back and fails on any miss. It checks the following:

- The LEF, read in KLayout, holds one block macro of the die's size, the
  DEF's pin shapes, blockages on met1 to met4 alone and over the whole die,
  and ``VDD`` and ``VSS`` as met5 straps across the die.
- The GDS, read in KLayout, is a copy of the final GDS with one top cell and
  the die as its box. Its pin shapes equal the LEF's and are drawn on
  datatype 20 too, each pin has one label on it, and met5 holds the supply
  straps and nothing else.
- The netlists have the DEF's ports and the layout's instances without
  fill, decap and tap cells, and every instance of ``roughy_irc_pg.v`` is
  on ``VDD`` and ``VSS``.
- The SDC copies equal the committed files, and the model's constraints are
  ``func.sdc`` without its ``set_driving_cell`` line.
- In OpenSTA, the routed netlist with each corner's SPEF is timed against
  the model of that corner, under the same constraints and with the derate
  above. Setup and hold slack is compared at every port, rising and
  falling, except the clocks and the resets.

The comparison results are given in the next table (views runs). Both
revisions have the same port checks and the same nets without parasitics.

======  ===========  ==========================  ==========================  =============================
Corner  Port checks  Largest difference, A (ns)  Largest difference, B (ns)  Nets without parasitics
======  ===========  ==========================  ==========================  =============================
ss      436          0.0050                      0.0050                      2390 drivers, none with a load
tt      436          0.0025                      0.0033                      2390 drivers, none with a load
ff      436          0.0030                      0.0025                      2390 drivers, none with a load
======  ===========  ==========================  ==========================  =============================

Most of the drivers without parasitics are outputs of the spare cells,
which are left open by design. The limit is 0.010 ns. Run on a copy with a
LEF that kept its met5 blockage, a setup value moved by 0.1 ns and a
missing SPEF, the check failed on all three.

3. Outline and pins
===================

The die of both revisions is 3,030.02 x 2,026.40 um. The core runs from
(11.04, 10.88) to (3,018.98, 2,015.52) um. Signal pins lie on the die edge,
on met3 at the west and east edges and on met2 at the south and north
edges.

.. include:: integration_pins_a.rst

Revision B moves ``eq_i``, ``eq_q``, ``eq_valid`` and ``eq_slot`` to the
north edge beside the north-east corner, on met2 at a pitch of 4.60 um.
Read clockwise round the die they keep the order of A. Every other pin
keeps its place, as the table of B shows.

.. include:: integration_pins_b.rst

4. Keep-outs
============

The keep-outs that the top must respect are listed in the next table.

===================================  ============================================================
Area or layer                        Rule
===================================  ============================================================
Die, met1 to met4                    Blocked in the LEF. No top signal crosses the block.
Die, placement                       No top cell over the block.
Die, met5                            Only the block's supply straps. Top straps join them on
                                     their own tracks (section 5) or keep met5 spacing to them.
Die edge                             Pin access from outside the die, on the pin's layer.
Core inset                           11.04 um west and east, 10.88 um south and north, free of
                                     block cells.
===================================  ============================================================

5. Power
========

The block takes its supplies on met5 straps, 3.20 um wide, which run east
to west across the core from x = 11.04 to 3,018.98 um. Each net has a strap
every 54.40 um, and the nets alternate every 27.20 um, ``VSS`` first. The
strap positions are those of the pin table in section 3. The straps join
the met4 grid of the block and every SRAM's met4 supply pins.

The static drop was analysed with each strap fed at its two ends, at
x = 12.64 um and x = 3,017.38 um, where the top's straps are to enter
(``scripts/power_sources.py``, which ``make signoff`` also runs to check
both configurations against the layout). The figures are given in the next
table.

==================================  ==============================  ==============================  ===========================
Figure                              Revision A                      Revision B                      Source
==================================  ==============================  ==============================  ===========================
Static IR drop, ``VDD``             0.297% (5.35 mV)                0.297% (5.35 mV)                Sign-off
Static IR drop, ``VSS``             0.309% (5.57 mV)                0.309% (5.57 mV)                Sign-off
SRAM power assumed in the analysis  8 mW per SRAM                   8 mW per SRAM                   Specification
Limit, per rail, top and block      2.5% (45 mV)                    2.5% (45 mV)                    Specification
Left for the top's own drop         2.19% per rail (39 mV)          2.19% per rail (39 mV)          2.5% less the block's 0.31%
Power on the workload at tt         98.21 mW, 65.6 mW in the SRAMs  98.22 mW, 65.6 mW in the SRAMs  Sign-off, estimate
Block's own power, less 64 mW       34.21 mW                        34.22 mW                        Sign-off goal, at most 38 mW
==================================  ==============================  ==============================  ===========================

The top's drop from its bumps to the strap ends adds to the block's own, so
the top must keep its share within 2.19% on each rail. A feed at one end
only of each strap would raise the block's share.

6. Clocks
=========

``clk`` (75 MHz) and ``reg_clk`` (25 MHz) are asynchronous, and both enter
on the south edge. The port budgets count from the mean arrival at the
block's registers, so the top balances its neighbours' registers with that
mean.

6.1 Insertion delay
-------------------

The block's insertion delay is the latency from its own clock pin to its
sinks. Each sink's rise arrival is taken less the pin's arrival at the same
corner and edge, midway between early and late, as sign-off takes it. The
top's driver and its wire up to the pin are the top's source latency, and
the top balances them itself. The pin keeps the transition that the
constraints' ``sky130_fd_sc_hd__buf_2`` gives it, because that transition
sets the delay of the first stage. ``scripts/clock_insertion.py`` measures
it in a session of its own on the same parasitics, with the driver taken
off and that transition set at the pin. The figures of revision A from the
views run (``build/flow/views_a/run/insertion_*.rpt``) are given in the next
table. The late column carries the 5% derate of the constraints.

===========  ======  ==========  ======  ======  ========  ========  ===========
Clock        Corner  Pin         Latest  Late    Mean      Earliest  Port offset
                     transition  (ns)    (ns)    (ns)      (ns)      (ns)
                     (ns)
===========  ======  ==========  ======  ======  ========  ========  ===========
``clk``      ss      0.337       3.476   3.650   3.066     2.540     0.099
``clk``      tt      0.208       1.962   2.060   1.737     1.433     0.048
``clk``      ff      0.156       1.337   1.404   1.187     0.978     0.032
``reg_clk``  ss      0.188       1.273   1.337   1.255     1.203     0.053
``reg_clk``  tt      0.116       0.745   0.783   0.734     0.702     0.032
``reg_clk``  ff      0.087       0.520   0.546   0.513     0.487     0.026
===========  ======  ==========  ======  ======  ========  ========  ===========

The latest ``clk`` sink at ss (``u_estimator.h_im[89]``) arrives 3.476 ns
after the pin, within the specification's 3.5 ns and above the planned
3.0 ns. The SRAM clock pins are sinks too, each behind its port's clock
gate, and arrive between 2.879 and 3.126 ns at ss (``make clock`` on the
release 1.3 layout, with the macro line that the report gained after the
release runs). The port offset is the largest distance of a port register from the
mean. Revision B keeps the clock tree of A and reads the same figures at
every corner (views run of B, and ``make clock-revb`` at ss).

6.2 Source latency and timing models
------------------------------------

For the top's source-latency budget, the same report gives the arrivals
from the input of the constraints' driver, listed in the next table. The
pin arrival is the driver's share, and it comes out the same at every sink.

===========  ======  ===========  ======  ======
Clock        Corner  Pin arrival  Latest  Mean
                     (ns)         (ns)    (ns)
===========  ======  ===========  ======  ======
``clk``      ss      0.243        3.718   3.308
``clk``      tt      0.146        2.108   1.883
``clk``      ff      0.106        1.444   1.294
``reg_clk``  ss      0.137        1.410   1.393
``reg_clk``  tt      0.082        0.827   0.816
``reg_clk``  ff      0.059        0.580   0.572
===========  ======  ===========  ======  ======

The timing models give the tree from the pin as the minimum and maximum
clock tree path of each clock, tabled against the pin's transition. Read at
the transitions above, they are compared with the midway arrivals of
section 6.1 in the next table. They leave out the derates. Both clocks agree
within 0.001 ns at every corner in both revisions, against the 0.01 ns that
``make views`` allows, so a top can take the models' clock tree paths as
they stand.

===========  ======  =================  =================
Clock        Corner  Model max against  Model min against
                     latest (ns)        earliest (ns)
===========  ======  =================  =================
``clk``      ss      3.475 / 3.476      2.539 / 2.540
``clk``      tt      1.962 / 1.962      1.433 / 1.433
``clk``      ff      1.337 / 1.337      0.977 / 0.978
``reg_clk``  ss      1.273 / 1.273      1.203 / 1.203
``reg_clk``  tt      0.745 / 0.745      0.702 / 0.702
``reg_clk``  ff      0.520 / 0.520      0.486 / 0.487
===========  ======  =================  =================

7. Port budgets
===============

``func.sdc`` sets revision B's budgets for both revisions, 7.3 ns on the
sample inputs and 6.7 ns on the outputs, so revision A's own budgets of 6.0
and 5.3 ns leave 1.3 and 1.4 ns more. The worst slack of each interface in
``func`` mode is given in ns in the next table, with the committed
constraints, the mean arrival as reference and each corner's SPEF (views
runs, ``run/ports_*.rpt``).

=================  =============  ==========  ==========  =========  =========  =========  =========
Ports              Budget         Setup ss A  Setup ss B  Hold ss A  Hold ss B  Hold ff A  Hold ff B
=================  =============  ==========  ==========  =========  =========  =========  =========
``samp_*``         7.3 ns in      3.326       3.326       0.658      0.658      0.158      0.158
``eq_*``           6.7 ns out     4.473       4.409       1.035      1.090      0.254      0.280
``reg_*`` inputs   18.0 ns in     19.471      19.471      0.424      0.424      0.092      0.092
``reg_*`` outputs  18.0 ns out    19.464      19.464      1.390      1.390      0.418      0.418
``scan_in[0:6]``   7.3 ns in      2.685       2.685       0.677      0.677      0.148      0.148
``scan_in[7]``     18.0 ns in     19.487      19.487      1.398      1.398      0.450      0.450
Resets             13.333 ns max  11.959      11.959      none       none       none       none
=================  =============  ==========  ==========  =========  =========  =========  =========

``scan_out`` is held low in ``func`` by ``scan_mode`` and is not timed
there. In ``shift`` and ``capture`` every port has 20 ns in and out. Over
all paths of those modes sign-off read a setup slack of 11.19 ns, a hold
slack of 0.092 ns and a removal slack of 0.162 ns in revision A.

8. Resets and scan
==================

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must stay low for at least
40 ns. ``rst_n`` clears the core and both ends of the crossing, and
``reg_rst_n`` clears the register port alone. Section 9 of the interface
specification gives what each side sees during and after a reset.

Full scan uses eight chains, stitched by location after placement. The
chains are listed in the next table, with the lengths that the scan shift
check counted in the final netlists of both revisions.

=====  ===========  ==============  ===============  =========
Chain  Clock        Input           Output           Registers
=====  ===========  ==============  ===============  =========
0      ``clk``      ``scan_in[0]``  ``scan_out[0]``  1,473
1      ``clk``      ``scan_in[1]``  ``scan_out[1]``  1,474
2      ``clk``      ``scan_in[2]``  ``scan_out[2]``  1,474
3      ``clk``      ``scan_in[3]``  ``scan_out[3]``  1,473
4      ``clk``      ``scan_in[4]``  ``scan_out[4]``  1,474
5      ``clk``      ``scan_in[5]``  ``scan_out[5]``  1,474
6      ``clk``      ``scan_in[6]``  ``scan_out[6]``  1,474
7      ``reg_clk``  ``scan_in[7]``  ``scan_out[7]``  250
=====  ===========  ==============  ===============  =========

The 262 spare flip-flops have no scan and lie outside the chains, with
their clock pins tied.

The test modes are set by two pins, as the next table shows. In both, the
tester drives ``clk`` and ``reg_clk`` at 20 MHz.

========  =============  ===========  ===================================================
Mode      ``scan_mode``  ``scan_en``  Behaviour
========  =============  ===========  ===================================================
func      0              0            Operation. ``scan_out`` is held low.
shift     1              1            Chains shift. Clock gates open, SRAMs deselected.
capture   1              0            One capture clock. Clock gates as in operation.
========  =============  ===========  ===================================================

With ``scan_mode`` high, each internal reset comes straight from its pin.
The tester holds both resets high while it shifts, so the chains are not
cleared. The SRAMs are not tested by scan. The top must tie ``scan_mode``
and ``scan_en`` to 0 in operation, or drive them from its test controller.

9. Estimates
============

The SRAMs have typical Liberty views only. They are timed with a 10%
derate at every corner, so the figures that rest on them are estimates.
These are the following:

- the models' minimum period and every inner slack of the block, since
  inner paths run through the SRAMs,
- the hold figures at ff and the setup figures at ss on SRAM paths,
- the power on the workload, 98.21 mW in revision A and 98.22 mW in B,
  65.6 mW of it in the SRAMs, 64 mW of which the specification sets.

No port arc of the models passes through an SRAM, because every port is
registered at its pin, so the port budgets of section 7 rest on the
standard-cell views alone. The clock figures of section 6 take only the load
of the SRAMs' clock pins from their views. The IR drop rests on the
specification's 8 mW for each SRAM, not on their views.

10. Revision C
==============

Revision C is revision B with the status register ``SATURATIONS`` at 0x0E
(interface notes, section 5.2), made as a metal-only fix of B's final
layout of release 1.3. Its cells, their places, its ports, pins, outline,
power grid, clock tree buffers and port budgets are those of revision B,
as the sign-off command's frozen check confirms, so sections 3 to 8 hold
for it. The register map differs in 0x0E only, which revision C reads as
the count and revisions A and B as an unused address.

The fix adds 12 registers on spare flip-flops: a toggle in the FIR on
``clk``, and a synchronizer, a change register and the count on
``reg_clk``, each on a leaf of its clock's tree. The one new crossing, from
``clk`` to ``reg_clk``, is a two-stage synchronizer, and it falls under the
constraints' 13.333 ns maximum delay between the clocks. The clock
insertion from the pin reads 3.475 ns at ss, and the worst port offset
from the mean stays at revision B's (run record *Release 1.4*, section 5).

Revision C is signed off in release 1.4. ``make views`` writes its views
to ``build/flow/views_c``, with the files, corners and read-back checks of
section 2, and the views of revisions A and B from the base build of
release 1.3. Revision C's views differ from revision B's in the netlists,
the parasitics and the layout. Its abstract has B's pins and outline, and
its timing models B's ports. In the release 1.4 run every read-back check
passed on the views of all three revisions (run record *Release 1.4*,
section 6).

11. Revision D, the 92.16 MHz grade
===================================

Revision D is the 92.16 MHz grade of the block, built on every layer from
the re-pipelined RTL, with revision B's die (3,030.02 x 2,026.40 um), pins,
pin order, edges and layers, so the pin table of revision B in section 3
holds for it (``make pins-check``). Its register map is that of revision C,
and ``SATURATIONS`` is counted on ``clk`` and read through the status
snapshot. Its sign-off state is given in the README, status.

11.1 Clocks and budgets
-----------------------

The clocks and budgets of revision D are listed in the next table. The
budgets count from the mean arrival of the block's registers, as in
section 7.

=================  =========================================================
Item               Revision D
=================  =========================================================
``clk``            92.16 MHz (10.850 ns), duty cycle 45% to 55% at the pin
``reg_clk``        25 MHz (40 ns), asynchronous to ``clk``
Test clocks        20 MHz (50 ns) on both clock pins in shift and capture
Crossings          two-stage synchronizers, bounded to 10.850 ns
``samp_*``         input delay 7.3 ns, minimum 0 ns
``eq_*``           output delay 6.7 ns, minimum 0 ns
``reg_*``          45% of the ``reg_clk`` period, in and out
Input rate         one word every 24 cycles (3.84 Mchip/s); chips leave 19
                   and 20 cycles apart within a slot
=================  =========================================================

The SRAM read data is captured half a period after the macro's clock, so
the duty cycle at the pin enters the half-cycle reads. They met with
2.11 ns to spare at 50% on the routed layout at ss (extracted, propagated
clocks, ``u_buffer.u_ram[4].p0_rdata[16]``), and a duty cycle of 45% takes
0.54 ns of that.

11.2 Insertion delay
--------------------

The insertion delay is measured as in section 6.1. The figures of the
release 1.7 views run, in a clean clone of commit 2ceeedc (``make views``,
``build/flow/views_d/run/insertion_*.rpt``), are given in the next table.
The late column carries the 5% derate.

===========  ======  ==========  ======  ======  ========  ========  ===========
Clock        Corner  Pin         Latest  Late    Mean      Earliest  Port offset
                     transition  (ns)    (ns)    (ns)      (ns)      (ns)
                     (ns)
===========  ======  ==========  ======  ======  ========  ========  ===========
``clk``      ss      0.337       3.116   3.272   2.973     2.839     0.086
``clk``      tt      0.208       1.802   1.892   1.698     1.593     0.090
``clk``      ff      0.156       1.255   1.318   1.166     1.080     0.079
``reg_clk``  ss      0.275       1.282   1.347   1.273     1.253     0.020
``reg_clk``  tt      0.167       0.747   0.784   0.739     0.723     0.016
``reg_clk``  ff      0.123       0.516   0.542   0.509     0.491     0.018
===========  ======  ==========  ======  ======  ========  ========  ===========

The ``clk`` tree is balanced by measured arrival, so its sinks spread over
0.277 ns at ss, against 0.826 ns in release 1.5, and its mean arrival rose
from 2.769 to 2.973 ns at ss (1.088 to 1.166 ns at ff). A top that took
release 1.5's figures as this block's latency must take these. The latest
``clk`` sink at ss (``u_bank.g_lane[0].entry_re[128]``) arrives 3.116 ns
after the pin, within the specification's 3.5 ns. The SRAM clock pins
arrive between 2.944 and 3.074 ns at ss. From the input of the
constraints' driver, the ``clk`` figures at ss are 3.358 ns latest and
3.216 ns mean, which a top takes as the block's source latency.

11.3 Views
----------

``make views`` writes revision D's views to ``build/flow/views_d``, with
the files, corners and read-back checks of section 2: GDS, LEF abstract,
Liberty models at ss, tt and ff for 92.16 MHz, netlists, SPEF and the SDC
of each mode. Each model is written in a session of its own corner, from
constraints without the port driver. In the release 1.7 views run every
read-back check passed, and at every corner each model's clock tree paths
agree with the measured arrivals within 0.002 ns: the longest with the
latest clock pin and the shortest with the earliest clock pin, an SRAM's
or a register's.
