..
   ----------------------------------------------------------------------------
   signoff_first_pass.rst : first whole sign-off run on the routed layout
   ----------------------------------------------------------------------------

First sign-off pass
===================

1. Run
------

The whole sign-off command ran once on the routed layout of commit 9aee0fd
(release run 13 of the runs table, hold margin 0.35 ns) with
``signoff run signoff/roughy_irc.toml``. It took 35 minutes. Nineteen
checks passed, among them DRC, LVS, routing, antennas, the grid,
placement, the bench, coverage and mutants. The verdict was SIGNOFF FAIL.

The results are listed in the next table.

===========  ========  ===========================================================
Check        Result    Line of the report
===========  ========  ===========================================================
drc          pass      3 of 3 items passed, 2116 s
lvs          pass      11 of 11 items passed, 1019 s
routing      pass      6 of 6 items passed
mutants      pass      27 of 30 over all modules, control draw passed
coverage     pass      3 of 3 items passed
clocks       pass      24 of 24 items passed
sdc          pass      33 of 33 items passed
rtl          error     Cannot add cell ``\clk_balance_ne`` because a signal with
                       the same name was already created
parasitics   fail      9 of 78080 loaded nets have no or partial parasitics:
                       clk_branch_e, clk_branch_w, clk_entry, clk_gate_2, clk_root
electrical   fail      slew/func/ss_100C_1v60: clk_tap_nw/A 0.7874 ns (at most 0.75)
slack        fail      recovery/capture/ss_100C_1v60: -11.129 ns, rst_n to
                       u_crossing.status[65]/RESET_B
slack        fail      removal/capture/ss_100C_1v60: -0.0216 ns, rst_n to
                       u_estimator.u_code_live.jumps_left[6]/RESET_B
record       error     runs/signoff.csv has no row for roughy_irc
===========  ========  ===========================================================

The errors of rtl also stopped structure, equiv, crossings, power, ir and
the final netlist's gatesim, so those checks have no figure yet.

2. Diagnosis
------------

The trunk's balancing buffers carry the names of the nets that they
drive, so the netlist that sign-off writes from the layout declares a cell
and a wire of one name, which Yosys refuses. The same trunk nets are
pre-routed with their non-default rule and reach extraction only in part,
which gives the nine nets without parasitics. The ``clkbuf_1`` balancing
buffer in front of the north-west tap drives its tap with 0.79 ns of slew.

In capture mode every reset is taken from its pin. The register clock end
of the configuration crossing was reset from ``rst_n``, which is timed
against ``clk``, so its recovery paths fell under the 13.333 ns bound of
the crossings and missed by 11 ns. The removal misses of up to 0.022 ns
are fast reset paths from the pin in capture mode, which the flow does not
repair because it repairs ``func`` alone.

3. Fixes
--------

The register clock end of the crossing now takes ``reg_rst_n`` in test
mode, so every flip-flop is reset from the pin of its own domain. The
trunk cells are renamed apart from their nets, its nets are routed by the
router, the balancing buffer is sized up, and a scripted hold repair on
the routed database takes the capture-mode removal paths as well.

Figures of the run: 50,152 cells by synthesis, core 6.028 mm\ :sup:`2`,
cell area 0.807 mm\ :sup:`2`, func setup slack +0.539 ns at ss (the flow's
own report read +0.833), func hold slack +0.211 ns at ff, clk mean arrival
2.44 ns at ss, port skew 0.29 ns (at most 0.5), latency 8,736 cycles, 19.5
cycles a chip.
