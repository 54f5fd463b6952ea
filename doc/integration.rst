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

Every view below is written by ``make views``, which builds
``build/flow/views_a`` from revision A's routed database and
``build/flow/views_b`` from revision B's. A figure named "views run" comes
from ``make views-a`` at commit COMMIT on the layout of the third sign-off
run (run record "Third sign-off pass"), and figures of that sign-off run are
named as such. Every figure of revision B is pending until its layout is
signed off and its views are built.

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

Both netlists leave out the fill and tap cells, which have supply pins only.
They keep the antenna diodes and tie cells. The scan chains are stitched in
both.

2.2 Corners
-----------

Each corner reads the libraries and extraction rules in the next table.
Parasitics are extracted with the via resistances that sign-off uses
(``flow/extract.tcl``).

======  ===================================  =============================  =========================================
Corner  Standard cells                       SRAMs, typical view only       Extraction rules
======  ===================================  =============================  =========================================
ss      ``sky130_fd_sc_hd__ss_100C_1v60``    ``*_TT_1p8V_25C``              ``rules.openrcx.sky130A.max.calibre``
tt      ``sky130_fd_sc_hd__tt_025C_1v80``    ``*_TT_1p8V_25C``              ``rules.openrcx.sky130A.nom.calibre``
ff      ``sky130_fd_sc_hd__ff_n40C_1v95``    ``*_TT_1p8V_25C``              ``rules.openrcx.sky130A.min.calibre``
======  ===================================  =============================  =========================================

The SPEFs hold 769.9, 689.8 and 612.2 pF of wire capacitance at ss, tt and
ff (views run). The sign-off command's own extraction of the same layout
reports 723.2, 664.1 and 593.6 pF (third sign-off run), so the views are 3
to 6% heavier. Both give the same worst port hold slack at ff, 0.086 ns at
``reg_addr[6]``.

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
the block's 5%, as below. Without that, the outputs read about 0.22 ns
optimistic at ss for setup and for hold::

   set_timing_derate -early 0.95 -cell_delay [get_lib_cells roughy_irc_*/roughy_irc]
   set_timing_derate -late  1.05 -cell_delay [get_lib_cells roughy_irc_*/roughy_irc]

The test modes are not in the models. ``scan_mode`` and ``scan_en`` have no
arcs, since ``func`` holds them at 0. Shift and capture are timed on the
netlist and SPEF, or left to the block's own sign-off at 20 MHz.

The resets are bounded by a maximum delay of 13.333 ns that ignores clock
latency. A model's check arc is counted from the clock pin and cannot carry
that bound, so the model overstates the reset slack. At ss the block reads
11.53 ns for ``rst_n`` and 11.31 ns for ``reg_rst_n``, where the model
reads 12.72 and 12.82 ns (views run). The reset paths inside the block take
at most 2.02 ns at ss.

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
- The netlists have the DEF's ports and the layout's instances without fill
  and tap cells, and every instance of ``roughy_irc_pg.v`` is on ``VDD``
  and ``VSS``.
- The SDC copies equal the committed files, and the model's constraints are
  ``func.sdc`` without its ``set_driving_cell`` line.
- In OpenSTA, the routed netlist with each corner's SPEF is timed against
  the model of that corner, under the same constraints and with the derate
  above. Setup and hold slack is compared at every port, rising and
  falling, except the clocks and the resets.

The comparison results are given in the next table (views run).

======  ============  =======================  ===================================
Corner  Port checks   Largest difference (ns)  Nets without parasitics
======  ============  =======================  ===================================
ss      436           0.0056                   96 drivers, none with a load
tt      436           0.0047                   96 drivers, none with a load
ff      436           0.0016                   96 drivers, none with a load
======  ============  =======================  ===================================

The limit is 0.010 ns. Run on a copy with a LEF that kept its met5
blockage, a setup value moved by 0.1 ns and a missing SPEF, the check
failed on all three.

3. Outline and pins
===================

The die of both revisions is 3,028.64 x 2,026.40 um. The core runs from
(11.04, 10.88) to (3,017.60, 2,015.52) um. Signal pins lie on the die edge,
on met3 at the west and east edges and on met2 at the south edge.

.. include:: integration_pins_a.rst

Revision B moves ``eq_i``, ``eq_q``, ``eq_valid`` and ``eq_slot`` to the
north edge beside the north-east corner, in the same order. Every other pin
keeps its place. Its table is written the same way from its DEF
(``build/flow/views_b/run/pins.rst``) and is pending.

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
to west across the core from x = 11.04 to 3,017.60 um. Each net has a strap
every 54.40 um, and the nets alternate every 27.20 um, ``VSS`` first. The
strap positions are those of the pin table in section 3. The straps join
the met4 grid of the block and every SRAM's met4 supply pins.

The static drop was analysed with each strap fed at its west and east ends
(x = 12.64 and 3,016.00 um), where the top's straps are to enter. The
figures are given in the next table.

===================================  ==============================  ============================
Figure                               Value                           Source
===================================  ==============================  ============================
Static IR drop, ``VDD``              0.42% of 1.8 V                  Third sign-off run
Static IR drop, ``VSS``              0.43% (7.8 mV)                  Third sign-off run
SRAM power assumed in the analysis   8 mW per SRAM                   Specification
Limit, per rail, top and block       2.5% (45 mV)                    Specification
Left for the top's own drop          2.07% per rail (37 mV)          2.5% less the block's 0.43%
Power on the workload at tt          127.6 mW, 94.8 mW in the SRAMs  Third sign-off run, estimate
===================================  ==============================  ============================

The top's drop from its bumps to the strap ends adds to the block's own, so
the top must keep its share within 2.07% on each rail. A feed at one end
only of each strap would raise the block's share.

6. Clocks
=========

``clk`` (75 MHz) and ``reg_clk`` (25 MHz) are asynchronous, and both enter
on the south edge. The port budgets count from the mean arrival at the
block's registers, so the top balances its neighbours' registers with that
mean. The arrivals below are measured by ``scripts/clock_insertion.py``
with the pin driven by the constraints' ``sky130_fd_sc_hd__buf_2``, each
taken midway between early and late, as sign-off takes them. The ss figures
come from ``make clock`` on the layout of the third sign-off run, and the
tt and ff figures from the views run.

===========  ======  ===========  =========  =============  ================================
Clock        Corner  Latest (ns)  Mean (ns)  Earliest (ns)  Port registers off the mean (ns)
===========  ======  ===========  =========  =============  ================================
``clk``      ss      3.792        3.386      2.915          0.149
``clk``      tt      2.184        1.926      1.655          0.084
``clk``      ff      1.502        1.323      1.136          0.053
``reg_clk``  ss      1.421        1.398      1.344          0.055
``reg_clk``  tt      0.820        0.804      0.758          0.046
``reg_clk``  ff      0.570        0.558      0.518          0.040
===========  ======  ===========  =========  =============  ================================

The latest ``clk`` sink at ss misses the specification's 3.5 ns by 0.29 ns
and stands open in signoff/pending. The models give the tree from the pin
itself, without the port driver, as the minimum and maximum clock tree path
of ``clk``. At the least slew these are 2.569 and 3.416 ns at ss, 1.428
and 1.889 ns at tt and 0.972 and 1.291 ns at ff (views run). The buffer
driver of the constraints adds about 0.4 ns at ss.

7. Port budgets
===============

``func.sdc`` sets revision B's budgets for both revisions, 7.3 ns on the
sample inputs and 6.7 ns on the outputs, so revision A's own budgets of 6.0
and 5.3 ns leave 1.3 and 1.4 ns more. The worst slack of each interface in
``func`` mode is given in the next table, with the committed constraints,
the mean arrival as reference and each corner's SPEF (views run,
``run/ports_*.rpt``).

=================  ==============  =========  ========  ========  =============
Ports              Budget          Setup ss   Hold ss   Hold ff   Revision B
=================  ==============  =========  ========  ========  =============
``samp_*``         7.3 ns in       3.388      0.838     0.234     pending
``eq_*``           6.7 ns out      4.465      0.778     0.208     pending
``reg_*`` inputs   18.0 ns in      20.168     0.345     0.086     pending
``reg_*`` outputs  18.0 ns out     19.539     1.038     0.313     pending
``scan_in[0:6]``   7.3 ns in       2.726      0.980     0.232     pending
``scan_in[7]``     18.0 ns in      19.656     1.262     0.433     pending
Resets             13.333 ns max   11.253     none      none      pending
=================  ==============  =========  ========  ========  =============

``scan_out`` is held low in ``func`` by ``scan_mode`` and is not timed
there. In ``shift`` and ``capture`` every port has 20 ns in and out, and
the third sign-off run read setup slack of 11.17 ns and hold slack of
0.086 ns over all paths of those modes.

8. Resets and scan
==================

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must stay low for at least
40 ns. ``rst_n`` clears the core and both ends of the crossing, and
``reg_rst_n`` clears the register port alone. Section 9 of the interface
specification gives what each side sees during and after a reset.

Full scan uses eight chains, stitched by location after placement. The
chains are listed in the next table, with the lengths that the scan shift
check counted in the final netlist of the third sign-off run.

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
- the power of 127.6 mW on the workload, 94.8 mW of it in the SRAMs.

No port arc of the models passes through an SRAM, because every port is
registered at its pin, so the port budgets of section 7 rest on the
standard-cell views alone. The clock figures of section 6 take only the load
of the SRAMs' clock pins from their views. The IR drop rests on the
specification's 8 mW for each SRAM, not on their views.
