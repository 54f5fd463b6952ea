..
   ----------------------------------------------------------------------------
   cell_growth.rst : cells added from synthesis to the final layout
   ----------------------------------------------------------------------------

Cell growth in the layout
=========================

1. Run
------

The layout read here is the third sign-off layout, which the flow of commit
4af6cbf built on 2026-12-23 (row 17 of the run table). Synthesis gives 50,248
standard cells and eight SRAM macros. The final layout holds 64,881 standard
cells, which is 14,633 or 29.1% more. Its 400,559 fill cells, 50,725 tap
cells and the macros are not counted, and it has no decap cells.

``scripts/cell_growth.py`` reads the synthesized netlist and the DEF of each
saved stage. A cell that the stage before did not hold was added by that
stage. Its kind follows from the name that the adding step gives it and from
the stage, as the stage logs show each step. Each added cell fell into one
kind, none was left as other, and each tree cell drives a clock net. The run
took 15 seconds::

   python3 scripts/cell_growth.py --build build/flow \
     --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
           build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
           build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef

   synthesis: 50248 cells, 8 macros
   final: 64881 cells without fill, taps and macros, +14633 (+29.1%)

The kinds are listed below with the names and the steps that add them.

==========  ===============================================  ===========================================================
Kind        Names                                            Added by
==========  ===============================================  ===========================================================
clock tree  ``clk_*_inv``, ``clk_*_buf``, ``clkbuf_*``       The planned trunk and the tree builder
placement   ``rebuffer*`` at placement                       Buffering that timing-driven global placement keeps
slew/cap    ``load_slew*``, ``max_cap*``, ``wire*``          Design repair after placement and after global route
setup       ``rebuffer*`` at floorplan and tree, ``remap*``  Setup repair, ``remap`` cells being rebuilt logic
hold        ``hold*``                                        Hold repair after the tree and global route, and in the ECO
ports       ``input*``, ``output*``                          Port buffering before placement
scan        ``scan_in_buffer_*``, ``scan_out_*``             Scan stitching
ties        every ``conb_1`` added                           Tie repair at the floorplan, one tie for each pin
antenna     ``ANTENNA_*``, ``antbuf*``, ``antload*``         Antenna repair after global and detailed routing
==========  ===============================================  ===========================================================

2. Cells by kind and stage
--------------------------

The next table gives the cells that each stage added (+) and removed (-),
by the kind of the cell, and the cells of each kind in the final layout. The
final stage changes no cell and is left out. A synthesized cell that a stage
resizes or swaps for its scan register stays a synthesized cell.

==========  =========  =======  ==========  ====  =====  ====  ======
Kind        floorplan  place    cts         grt   route  eco   Final
==========  =========  =======  ==========  ====  =====  ====  ======
synthesis   -185       -345     -1,594      0     0      0     48,124
clock tree  0          0        +844        0     0      0     844
placement   0          +12,730  -3,069      0     0      0     9,661
slew/cap    0          +665     -322        +39   0      0     382
setup       +406       -212     +4,150/-30  0     0      0     4,314
hold        0          0        +235        +630  0      +276  1,141
ports       0          +80      -7          0     0      0     73
scan        0          +24      0           0     0      0     24
ties        +45        -10      0           0     0      0     35
antenna     0          0        0           +101  +182   0     283
total       +266       +12,932  +207        +770  +182   +276  64,881
==========  =========  =======  ==========  ====  =====  ====  ======

Of the 16,757 added cells in the final layout, 2,124 take the place of
removed synthesized cells, which leaves the growth of 14,633.

3. Cells by unit
----------------

The next table gives the final cells of each unit by kind. Synthesis keeps
unit names on registers only. A cell therefore takes the unit of the nearest
named registers or macros that it drives, by majority, and a cell that
drives none takes that of the cells that drive it. Growth is the added cells
over the unit's synthesized cells.

===============  =========  =====  =====  ========  =====  =====  =====  ====  ====  =======  ======  ======
Unit             Synthesis  Clock  Place  Slew/cap  Setup  Hold   Ports  Scan  Ties  Antenna  Added   Growth
===============  =========  =====  =====  ========  =====  =====  =====  ====  ====  =======  ======  ======
``u_buffer``     918        75     1,954  80        242    43     0      0     24    197      2,615   285%
``u_lane[0]``    2,273      13     284    5         205    34     0      0     0     1        542     24%
``u_lane[1]``    2,239      14     275    4         207    44     0      0     0     0        544     24%
``u_lane[2]``    2,249      18     225    13        237    91     0      1     0     0        585     26%
``u_lane[3]``    2,227      16     219    7         160    41     0      0     0     0        443     20%
``u_lane[4]``    2,227      14     286    16        145    29     0      0     0     1        491     22%
``u_lane[5]``    2,227      12     248    5         214    26     0      1     0     3        509     23%
``u_bank``       2,803      123    697    18        179    184    0      0     0     0        1,201   43%
``u_solver``     14,962     192    2,918  130       1,434  94     0      1     8     51       4,828   32%
``u_fir``        3,178      35     451    21        233    134    21     0     0     8        903     28%
``u_estimator``  4,301      157    676    26        342    175    0      2     0     13       1,391   32%
``u_residual``   6,525      82     946    21        602    85     0      0     0     3        1,739   27%
``u_registers``  324        12     140    11        20     4      19     17    0     0        223     69%
``u_crossing``   445        35     73     4         12     14     0      0     1     0        139     31%
top              1,226      46     269    21        82     143    33     2     2     6        604     49%
total            48,124     844    9,661  382       4,314  1,141  73     24    35    283      16,757  35%
===============  =========  =====  =====  ========  =====  =====  =====  ====  ====  =======  ======  ======

4. Nets with the most repeaters
-------------------------------

An added buffer or inverter belongs to the tree of the net whose driver is
not one. The ten signal nets whose trees hold the most are listed below.
Fanout counts the loads at the leaves of the tree, and length is the half
perimeter of the driver and those loads.

=================  ===========================  =========  ======  ===========  =============================================
Net                Driver                       Repeaters  Fanout  Length (um)  Kinds
=================  ===========================  =========  ======  ===========  =============================================
``scan_en``        port                         1,049      10,580  4,812        961 placement, 74 setup, 13 slew/cap, 1 ports
``_007438_``       core reset multiplexer       113        800     4,432        74 placement, 39 slew/cap
``handover``       ``u_estimator.handover``     46         398     739          34 setup, 12 placement
``chip_real[5]``   ``u_residual.chip_real[5]``  22         259     413          11 placement, 11 setup
``chip_real[2]``   ``u_residual.chip_real[2]``  21         260     506          15 placement, 6 setup
``_013649_``       ring ``addr0[4]`` logic      20         6       2,633        11 placement, 7 antenna, 2 setup
``chip_real[4]``   ``u_residual.chip_real[4]``  20         260     565          18 placement, 1 slew/cap, 1 setup
``_013647_``       ring ``addr0[2]`` logic      19         6       2,661        12 placement, 5 antenna, 1 setup, 1 slew/cap
``ring_data[13]``  ``ring_data[13]``            18         7       2,974        15 placement, 2 setup, 1 slew/cap
``ring_data[22]``  ``ring_data[22]``            18         7       2,952        15 placement, 2 slew/cap, 1 antenna
=================  ===========================  =========  ======  ===========  =============================================

The next table groups all 15,072 added repeaters by the nets that they
serve, each net counted in the first group that it fits. Fanout and length
are means over the nets of a group.

=============  =====  ======  ======  =====  =====  ========  =====  =====  =====  ====  =======  ======
Nets           Count  Fanout  Length  Clock  Place  Slew/cap  Setup  Hold   Ports  Scan  Antenna  Total
=============  =====  ======  ======  =====  =====  ========  =====  =====  =====  ====  =======  ======
clock          10     1,059   1,978   844    0      0         0      0      0      0     1        845
scan enable    1      10,580  4,812   0      961    13        74     0      1      0     0        1,049
resets         3      322     1,688   0      87     39        0      0      0      0     0        126
macro outputs  391    1.0     580     0      692    44        116    0      0      0     54       906
macro inputs   124    4.8     1,729   0      820    72        121    3      0      0     27       1,043
over 64 loads  94     104     562     0      592    1         316    1      0      0     0        910
2 to 64 loads  4,725  8.2     247     0      4,876  124       1,709  912    27     0     15       7,663
one load       2,177  1.0     121     0      1,633  89        502    225    45     16    20       2,530
total          7,525                  844    9,661  382       2,838  1,141  73     16    117      15,072
=============  =====  ======  ======  =====  =====  ========  =====  =====  =====  ====  =======  ======

5. Causes
---------

Timing-driven global placement (``GPL_TIMING_DRIVEN = 1``) buffers and sizes
while the cells spread and keeps the result. Its first pass added 11.6% to
the cell area and its second 1.0%, which the placer's report sets against
the clock and the slew, load and fanout limits. It added 12,730 repeaters.
The setup repair after the tree removed 3,069 of them, and the 9,661 that
stay make two thirds of the growth. Most of them are needed in some form.
Without the kept repairs (section 6), the design repair after placement
inserted 6,348 buffers instead of 665, and the setup repair after the tree
6,367 cells instead of the 2,744 of the same trial with the flow's setting.

``scan_en`` reaches the 10,566 scan registers over the whole die through
1,049 repeaters in 22 levels, about ten loads for each. Func mode gives the
port no input delay and shift runs at 20 MHz, which leaves the tree to the
transition limit of 0.75 ns and the fanout that the repair allows. No signal
net of the final layout drives more than 31 pins. Placement built 961 of the
repeaters.

The nets into the macros carry 1,043 repeaters and those out of them 906.
Port 0 of each ring macro faces the outer band of its row. Each write data
bit therefore runs from its register at the west end of the central channel
(about 300, 920 um) to three pins on the south edge of the south row
(y = 302 um) and three on the north edge of the north row (y = 1,718 um),
a half perimeter of about 2,960 um. The 32 data bits take 482 repeaters and
the nine address bits of port 0 take 140. This follows from the macro
orientation of the plan, which gives port 1 the central channel for the
covariance pass.

A macro output is meant to be captured at the macro's data pins, but
placement puts many capture registers beside the read multiplexers that
they feed. The port 0 registers of ``u_ram[0]``, ``u_ram[2]`` and
``u_ram[4]`` stand on average 1,043, 999 and 1,132 um from their pins,
about 900 um north of them, and their 96 data nets carry 412 repeaters on
the macros' side. Where registers do stand at their pins (``u_ram[3]``
port 0, 91 um), their 620 um output nets carry 2.2 repeaters each.
Holding the registers at the pins would thus move these repeaters to the
register outputs rather than save them, and give the wire a whole cycle
instead of the half cycle after the macro's read. This was not tried.

Nets of more than 64 loads take 910 repeaters. The largest are the residual
window bits (``chip_real``, 260 loads and about 20 repeaters each), which
feed every lane and the accumulators as the plan foresees, the estimator's
hand-over enable (398 pins) and the core reset (800 reset pins over the
die). These follow from the RTL.

The clock tree adds 844 cells, 17 of them in the planned trunk and 827 from
the tree builder. Hold repair adds 1,141 cells, 235 after the tree, 630
after global routing and 276 in the routed ECO. Only 3 of them stand at
SRAM pins. Another 117 pad scan shift paths (``SCD`` pins), which the layout
times because it leaves ``scan_en`` free (``LAYOUT_SCAN_EN_FREE``), and the
rest pad short paths between registers. The setup repair after the tree found no
failing endpoint, yet it removed 3,001 buffers, inserted 2,484, resized
4,683 cells and rebuilt 1,287 cones of logic (1,594 synthesized cells
replaced by 1,759). The tree stage therefore adds only 207 cells in all.
Antenna repair adds 166 diodes and 117 repeaters and loads. Tie repair at
the floorplan gives every tied pin a tie of its own, 45 in place of the 2 of
synthesis, and placement removes 10 of them again.

6. Placement trials
-------------------

Two placement settings were tried against the flow's setting. Each trial ran
the placement, tree, global and detailed routing and routed hold ECO steps
of the flow by hand, with the flow files of commit 4af6cbf and four threads,
from the flow's placed pins (``3_2_place_iop``). The flow's setting, run
the same way, reproduced the placed stage's 63,446 cells and ended at
64,861 cells against the released 64,881. Slacks are those of
``flow/report_timing.tcl`` on the extracted final layout, and the insertion
that of ``scripts/clock_insertion.py``.

The table below compares the three trials.

=============================  ==============  =========================  =========================
Figure                         Flow setting    No kept repairs            No timing weights
=============================  ==============  =========================  =========================
Setting in ``flow/config.mk``  as released     ``GPL_KEEP_OVERFLOW = 0``  ``GPL_TIMING_DRIVEN = 0``
Final cells                    64,861          62,742                     61,596
Growth over synthesis          14,613 (29.1%)  12,494 (24.9%)             11,348 (22.6%)
Placement repairs kept         10,057          0                          0
Slew/cap buffers               415             4,515                      4,074
Setup repair cells             2,921           6,603                      5,956
Hold cells                     1,345           1,058                      1,151
Clock tree cells               926             960                        774
``scan_en`` repeaters          1,035           1,066                      805
Routed wire (m)                3.90            3.84                       3.64
Setup slack at ss (ns)         +0.824          +0.899                     +0.829
Hold slack at ff (ns)          +0.097          +0.092                     +0.086
clk insertion at ss (ns)       3.794           3.613                      3.800
Transition violations          0               2 output ports             0
Router violations              0               0                          0
=============================  ==============  =========================  =========================

Without timing weights the placement saves 3,265 cells, about a fifth of
the growth, and 7% of the routed wire, with the same setup slack, 11 ps less
hold slack at ff and the same insertion. Keeping the weights but not the
repairs saves 2,119 cells and leaves ``eq_i[4]`` and ``eq_slot`` over the
transition limit at their output buffers (0.81 and 0.78 ns). The flow
therefore places without timing weights from the commit that adds this
record; the closure run (run record *Closure runs*) gives the figures of the
flow with that setting.

7. Not checked
--------------

Sign-off, equivalence, DRC, LVS, IR drop and the scan and four-state checks
were not run on the trial layouts. The trials start after the floorplan,
which was not varied. The trial of the flow's setting differs from the
released layout from the tree stage on (926 against 844 tree cells), and
the other trials are compared with it rather than with the release. Like
the other figures of the flow, the slacks rest on the typical-only SRAM
views and are estimates on the macro paths.

The placement kind holds buffers for the transition, load and fanout limits
and for timing together, and the placer's report gives no split by cell.
The unit of a combinational cell is inferred from its loads. A cell that
serves two units goes to the one with more of its nearest loads.

8. SRAM port gates
------------------

The SRAM port gates of release 1.2 (block specification, section
*RTL freeze*) were counted with ``scripts/cell_growth.py`` on the layout of
commit 788b347, which ``make final`` built, against the release 1.1 layout
rebuilt from commit 89a437f in the same way. The next table gives the
standard cells without fill, taps and macros.

========================================  ===========  ===========  ======
Stage                                     Release 1.1  Release 1.2  Added
========================================  ===========  ===========  ======
Synthesis                                 50,248       50,382       134
Placement                                 56,131       56,281       150
Tree stage                                61,252       62,231       979
Final layout                              62,211       63,379       1,168
========================================  ===========  ===========  ======

Synthesis adds the 16 gates and 118 other cells, whose cause was not
traced. The tree stage adds 181 tree cells (1,070 against 889) and 594 more
setup repair cells. The south-west tap's tree took six levels instead of
four (run record *Clock structure*, section 5), which is the likely cause
of both, but the repair cells were not traced to their paths. Hold repair
adds 323 more cells, and the repair after global routing 289 cells named
``remap*``, which the script lists as other because its rules do not name
them. The final layout holds 63,379 cells, within the locked ceiling of
76,000.

9. Spare cells and decap (release 1.3)
--------------------------------------

Release 1.3 adds two kinds of cells of its own: the spare clusters, which
``flow/spares.tcl`` inserts after global placement (names ``spare_c*``), and
the decap, which ``flow/decap.tcl`` places after global routing (names
``decap_*``, cells ``decap_12`` and ``decap_8``). Decap was counted as fill
before and now has its own kind. ``scripts/cell_growth.py`` was run on the
layout that the flow of commit 9cab22c builds at eight threads, whose final
DEF is that of the release 1.3 runs (run record *Release 1.3*)::

   synthesis: 50382 cells, 8 macros
   final: 95326 cells without fill, taps and macros, +44944 (+89.2%)

==========  =========  ======  ==========  ===========  =====  ====  ======
Kind        floorplan  place   cts         grt          route  eco   Final
==========  =========  ======  ==========  ===========  =====  ====  ======
synthesis   -239       0       -1,485      -44          0      0     48,614
clock tree  0          0       +1,081      0            0      0     1,081
slew/cap    0          +5,593  -1,924      +50/-119     0      0     3,600
setup       +391       0       +7,785/-68  +1,036/-230  0      0     8,914
hold        0          0       +248        +718         0      +344  1,310
ports       0          +102    -1          0            0      0     101
scan        0          +16     0           0            0      0     16
ties        +45        -9      0           0            0      0     36
antenna     0          0       0           +88          +138   0     226
spares      0          +2,227  0           0            0      0     2,227
decap       0          0       0           +29,201      0      0     29,201
total       +197       +7,929  +5,636      +30,700      +138   +344  95,326
==========  =========  ======  ==========  ===========  =====  ====  ======

Without the spares and the decap the final layout holds 63,898 cells,
against 63,379 in release 1.2 (section 8). The setup repair after global
routing now adds 1,036 ``rebuffer*`` cells, which the rules of release 1.2
did not name at that stage and which release 1.2's layout did not hold;
they were not traced to their paths. The unit table of the script counts
the 2,096 spare gates and flip-flops under top, since their tie nets reach
no unit, and the 131 spare tie cells and the decap under no unit.

The final layout holds 368,797 fill cells and 50,810 taps. Synthesis gives
50,382 cells, within the locked ceiling of 76,000; the spares and decap
are layout cells and are not part of that count.
