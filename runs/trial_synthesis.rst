..
   ----------------------------------------------------------------------------
   trial_synthesis.rst : lane count chosen by trial synthesis
   ----------------------------------------------------------------------------

Trial synthesis
===============

The lane count moves the size of the block most, and only 6, 8 and 12 lanes
save cycles in the covariance pass. The count nearest the planned 38,000
cells is taken. The first synthesis at the planned 8 lanes gave 54,776 cells,
so the default of ``LANES`` was set to 6 and all three counts were
synthesized again from the same RTL.

1. Commands
-----------

The default build and the two side builds were run as follows.

.. code-block:: sh

   make synth
   make synth BUILD=build/flow_lanes8  SYNTH_PARAMETERS="LANES=8"
   make synth BUILD=build/flow_lanes12 SYNTH_PARAMETERS="LANES=12"

The cell counts are those of the synthesis report, macros included. Every
register is then swapped for its scan register one for one, so the count
stays and only the area grows. The scan area below is the standard-cell area
after the swap, as the floorplan script computes it for the outline.

2. Results
----------

The counts of the three builds are listed in the next table.

======  ========  =========  ===================  ===============  ================
Lanes   Cells     Registers  Scan area (mm2)      Passes a slot    Off 38,000
======  ========  =========  ===================  ===============  ================
6       50,256    10,566     0.613                4                12,256
8       55,074    11,010     0.661                3                17,074
12      65,663    12,570     0.778                2                27,663
======  ========  =========  ===================  ===============  ================

Synthesis of the default build reported 50,256 cells, 10,566 of them
registers, with the 13.33 ns clock met by 0.03 ns at ss. The floorplan
script then sized the core to 3006.56 x 2004.64 um for an estimated
utilization of 46.0%. The log lines are kept in tools/logs.

3. Decision
-----------

Six lanes come nearest 38,000 cells and stay the default. A lane costs about
2,400 cells, against the 1,300 of the plan's estimate. The covariance pass then
takes four passes of 1,280 cycles and fill, at most 5,297 cycles, which
leaves 703 cycles of the output delay budget (block specification, section 3).

The planned size is corrected to about 50,300 cells, of which 10,600 are
registers, with 0.61 mm2 of standard cells after the scan swap. The outline
that gives 46% utilization with taps and macros is 3,006.6 x 2,004.6 um of
core. The size still moves by some 100 cells with each change of the RTL.

4. Not checked
--------------

The counts at 8 and 12 lanes are synthesis figures only, and were not placed.
