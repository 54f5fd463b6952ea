# Roughy-IRC

Roughy-IRC is an HSPA uplink MMSE-IRC chip equalizer for one scheduled user.
Two receive antennas deliver 8-bit I/Q chip samples at 3.84 Mchip/s. The
block estimates the user's channel from the DPCCH pilots under its long
scrambling code, measures the interference covariance of every slot in six
complex multiply-accumulate lanes, solves for 12 interference-rejection
weights with a bounded-pivot Cholesky and filters the buffered slot. One
10-bit I/Q chip leaves the block for every chip that enters it, 8,736 core
cycles after the slot's last chip. It is one flat sky130hd block with six
ring SRAMs and two solver SRAMs of the kit, at 75 MHz in revisions A to C
and at 92.16 MHz in revision D, the 92.16 MHz grade, which this commit
builds.

![Routed layout of revision D, standard cells coloured by unit](doc/images/roughy_irc_revd_units.png)

The picture colours every standard cell of revision D's routed layout by
its unit (`make images`, scripts/unit_map.py). Synthesis was flat, so only
the registers carry their unit's name, and the other cells take the unit of
most of their neighbours on the signal nets. The SRAM macros are hatched in
the colour of their unit, the black line is the clock trunk and the grey
lines are the rest of the clock tree.

Revision B moved the output bus of revision A to the north edge, and
revision C added the status register SATURATIONS at 0x0E as a metal-only
fix of revision B. Revision D is built on every layer from the re-pipelined
RTL at 10.850 ns, with revision B's outline, pins and budgets, and counts
SATURATIONS on the core clock through the status snapshot.

## Status

| Release | Commit | What changed | Signed off |
|---|---|---|---|
| 1.1 | 89a437f | First full release of both revisions | yes |
| 1.2 | f50e4c2 (design and flow of e086909) | SRAM port clocks gated; block's own power 63.8 to 34.8 mW | yes, both revisions |
| 1.3, first run | 9cab22c | Spare clusters, decap, hold repair and B's ECO on sign-off's extraction | no: one net failed sign-off's antenna check in A and B |
| 1.3 | b8a23d9 (flow of 1bc27ef) | Antenna ECO on OpenROAD's check after the hold repair | **yes, both revisions** |
| 1.4, first design | 3eb1c48 | Revision C: SATURATIONS counted on the core clock, through the status snapshot | no: antenna (5 nets) and transition limits |
| 1.4, second design | 831a8b4 | Revision C: SATURATIONS counted on the register clock from a clip toggle | no: antenna (3 nets) and transition limits |
| 1.4, second design, second layout | a2e2d8c | The same, with jumpers, buffered weak nets and 300 um repeater spans | no: 43 pins over the transition limit |
| 1.4 | 60f4fe9 (patch of 4ed87ad) | The same design, spares chosen against each net's estimated transition, read data merged by multiplexers | **yes, revision C** |

Release 1.4 (commit 60f4fe9) is the signed-off release of revision C, and
release 1.3 (commit b8a23d9) stays the signed-off release of revisions A
and B. At this commit revisions A and B are not built or signed off again:
`make base` builds revision B of release 1.3 from its commit under
`build/base` (its final DEF is checked against the release run's), and
`make base-views` writes their views as release 1.3 does. Revision C is
built on that base by `make revc` and judged by `make signoff`. In a clean
clone of commit 60f4fe9, `make signoff SIGNOFF_FLAGS=--record` gave
SIGNOFF PASS with 29 checks and every project check passed, `make
release` gave SIGNOFF PASS with 30 checks (record 18 of 18), and `make
views` passed every read-back check of the views of A, B and C
(runs/release_1_4.rst, section 6). Revision C is rebuilt so in a clean
clone of commit 60f4fe9, and revisions A and B in a clean clone of commit
b8a23d9, or here through `make base` and `make base-views`.

![Revision C with the patch highlighted](doc/images/roughy_irc_revc.png)

The picture (`make doc/images/roughy_irc_revc.png`) shows revision C of
release 1.4: the 66 spare cells of the patch in yellow, the 109 nets whose
connections it changes in cyan, among them the clip toggle's route from
the FIR in the north-east, through the channel between two south SRAMs, to
the register port in the south, and the 12 nets routed again beside them
in magenta.

Release 1.3 has the RTL of
release 1.2, and its layout adds 131 spare cell clusters and 29,201 decap
cells. A release is rebuilt by checking out its commit in a clean clone
and running `make signoff SIGNOFF_FLAGS=--record`, then `make release` and
`make views`. Release 1.2 is rebuilt so from commit f50e4c2, and release
1.1 from commit 89a437f. The repository carries no tags, so a release is
named by its commit. The flow repeats exactly at its pinned thread count
(eight layout threads): two builds of release 1.2 gave the same final DEF,
and the main checkout's build of release 1.3 gave the clean clone's
figures. The figures below are those of the second release 1.3 run
(runs/release_1_3.rst, section 5), and those of revision C come from the
release 1.4 run (runs/release_1_4.rst, section 6).

![Routed layout of revision A with spares and decap](doc/images/roughy_irc_routed.png)

The picture (`make images`) shows the layout of commit 1bc27ef's flow,
which is release 1.3's: the 131 spare cell clusters as yellow squares, the
decap cells in cyan, logic in grey and the SRAM macros in pink.

| Item | Revision A (1.3) | Revision B (1.3) | Revision C (1.4) |
|---|---|---|---|
| Sign-off command, whole run with `--record` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks |
| Sign-off command, `--release` (`make release`) | SIGNOFF PASS, 30 checks, record 18 of 18 | SIGNOFF PASS, 31 checks, record 19 of 19 | SIGNOFF PASS, 30 checks, record 18 of 18 |
| Project checks (clock insertion, clock gates, scan shift, four-state, spares, floorplan, equivalence, power feed points) | pass | pass | pass, with the patch file against its generator, the hold table and the mask XOR against B |
| Hand-off views (`make views`), every read-back check | pass | pass | pass |
| B against A: equivalence, clock tree, pins, macros, ECO count, budgets | | pass; 46 of 1,500 instances changed | |
| C against B: frozen cells, places, ports, pins, outline, via4 and met5; equivalence with the RTL | | | pass; 66 spares used, 121 nets rerouted, no front-end mask changed |
| signoff/pending | empty | empty | empty |
| Signed off | **yes** | **yes** | **yes** |

The specification's core insertion delay is measured from the block's own
clock pin (doc/plan.rst, clocking; doc/integration.rst, section 6): 3.476 ns
at the latest `clk` sink at ss in revision B and 3.475 ns in revision C,
whose new `clk` sink joins an early leaf, within the 3.5 ns limit and above
the planned 3.0 ns. The top's clock driver in front of the pin adds 0.243 ns,
which the top counts as its source latency.

Open items and known weaknesses:

- The fix takes 16 of the 18 spare multiplexers within reach of the status
  snapshot, so the nearest one left to `u_crossing.status[79]` stands
  317 um away, beyond the plan's reach of 250 um, and the toggle crosses
  the south SRAM row in one 670 um hop, where no spare stands
  (doc/plan.rst, spare cells). The spare plan also fell short for the first
  design of the fix: 16 spare flip-flops and multiplexers within reach of
  the status snapshot, where a count on the core clock needs 24 of each.
- The bench catches a toggle that counts a chip cut by a flush only with
  the case `saturation_flush`, whose words are presented exactly 19 cycles
  apart, since with the alternating spacing of the other cases no flush
  meets a completed output sum.
- The revision C registers are not in a scan chain.

- The clock insertion is 3.476 ns (B) and 3.475 ns (C), 0.024 ns inside the limit, and the tree
  moved by up to 0.39 ns with small placement changes in the trials
  (runs/release_1_3.rst, section 4). A later layout change can break it.
  It misses the plan's 3.0 ns target by 0.48 ns. The far SRAM port gates
  stretched the south-west tap's tree by two levels, and four other ways
  of feeding the gates were worse (runs/clock_structure.rst, section 5).
- The decap capacitance per cell is an estimate from the gate oxide alone,
  the macros' share rests on the limits' 8 mW (doc/plan.rst, section 13),
  and no dynamic drop analysis was run.
- The spare flip-flops are not scan cells, so a fix that uses one adds an
  unscanned register (doc/plan.rst, section 12).
- In slots with a strong interferer the output level is set from the
  factored matrix, which the bounded pivot changes where the matrix is
  indefinite, so up to 7.6% of the outputs saturate at the default loading
  with a 30 dB interferer, and more in shortened slots (doc/units/model.rst).
- The DPCCH pilot patterns are the project's own and are not checked
  against the tables of 3GPP TS 25.211 (doc/units/estimator.rst).
- Every figure that rests on an SRAM path is an estimate, because the kit
  gives the macros a typical view only, and the power of the macros is the
  limits' 8 mW each plus their Liberty clock pin energy. Glitch power is
  left out, since the workload's activity comes from a run without cell
  delays.
- Two mutants in the solver survive in the sign-off command's draw, because
  its testbench sees only the ports; the solver's unit bench shows both
  (`make units-mutant-test`, tb/README.rst). The clock gate checks
  (`make clock-gate-check`) find an enable stuck high or low at every gate,
  but at the eight logic gates not one that is high in a few cycles too
  many.
- The die grew by 1.38 um in width with the RTL freeze of release 1.2,
  within the locked outline goal, so the pins of the south and north edges
  moved by up to 0.9 um against release 1.1.
- The cell count is well above the planned 38,000 (doc/plan.rst, section
  14), and the layout adds 27% to it without the spares and decap
  (runs/cell_growth.rst).

The targets of the specification and the measured results of revisions A
and B are listed below, from the second release 1.3 run, of commit b8a23d9
(runs/release_1_3.rst, section 5).
Every figure is the sign-off command's unless the source says otherwise.

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Core clock | 75 MHz, setup uncertainty 0.4 ns, 5% OCV | func setup slack +1.172 ns at ss | +1.172 ns at ss | sign-off, slack |
| Hold | at ss and ff, uncertainty 50 ps | +0.092 ns worst (every mode, ff) | +0.092 ns worst | sign-off, slack |
| Scan shift and capture | 20 MHz | setup +11.19 ns at ss | +11.19 ns at ss | sign-off, slack |
| Core insertion delay | at most 3.5 ns (planned 3.0) | 3.476 ns latest, 3.066 ns mean, from the pin at ss | 3.476 ns, 3.066 ns | scripts/clock_insertion.py |
| Port register skew | 0.5 ns of the mean (with macros) | 0.140 ns `clk` in func at ss, 0.390 ns worst (capture, limit 1.5) | same | sign-off, clocks |
| Sample input delay | 6.0 ns (7.3 ns in B) | met with 7.3 ns in the constraints | met with 7.3 ns | sign-off slack, scripts/check_budgets.py |
| Output delay | 5.3 ns (6.7 ns in B) | met with 6.7 ns in the constraints | met with 6.7 ns | sign-off slack, scripts/check_budgets.py |
| Output pins | east edge (north in B) | east edge | north edge, bus order, met2 at 4.6 um | scripts/compare_revisions.py |
| Register port | 45% of 40 ns, in and out | met | met | sign-off, slack |
| Output delay from a slot's last chip | at most 9,750 cycles | 8,736 cycles | 8,736 cycles | bench, latency |
| Throughput | at most 19.5 cycles a chip | 19.5 | 19.5 | bench, workload |
| Workload power at tt, the block's own | at most 38 mW (goal) | 34.21 mW | 34.22 mW | sign-off, power and goals |
| Workload power at tt, `power_mw` | at most 102 mW (goal), with 8 mW per SRAM | 98.21 mW | 98.22 mW | sign-off, power and goals |
| Utilization at the floorplan | 46% | 46.0% (48.0% final) | 48.0% final | floorplan script, sign-off placement |
| Outline | about 1.5:1, fixed at RTL freeze | die 3,030.02 x 2,026.40 um (1.50:1) | same | sign-off, placement and goals |
| Routing layers | signals met1 to met4, met5 supply | met | met | sign-off, routing |
| Static IR drop | at most 2.5% per rail, 8 mW per SRAM | 0.30% VDD, 0.31% VSS | 0.30% VDD, 0.31% VSS | sign-off, ir |
| Cells | about 38,000 (ceiling 76,000) | 50,382 by synthesis, 66,126 placed | 66,126 | sign-off, size and placement |
| Spare cells | a metal-only fix in every unit | 131 clusters, 2,227 cells, every register within 216 um of each kind | same | scripts/check_spares.py |
| Decoupling capacitance | from the switched capacitance | 29,201 cells, 1,454 pF estimated | same | flow/decap.tcl log |
| ECO size | at most 1,500 instances | | 46 changed | scripts/compare_revisions.py |
| DRC, LVS, antennas | clean | 0 markers, pass, 0 | 0 markers, pass, 0 | sign-off, drc, lvs, antenna |
| Full scan | 8 chains, 7 on `clk`, 1 on `reg_clk` | 7 x 1,473 to 1,474 and 250, flushed intact | same | scripts/scan_shift_check.py |
| Known outputs after reset | no control output unknown | all known and idle, 2,096 spare outputs known | same | tools/xcheck.sh (four-state) |

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | Block specification: data flow, schedule, memories, floorplan, power grid, clock tree, timing budget, measured figures |
| doc/interface.rst | Ports, registers, resets and the outcome of requests that meet |
| doc/units/*.rst | Exact behaviour and arithmetic of each unit |
| doc/design_review.rst | Review cases of the plan, their fixes and the runs that cover them |
| doc/integration.rst | Integration notes: pins and edges of both revisions, budgets and slack, clock insertion by corner, power entry, scan, hand-off views |
| tb/README.rst | Test plan of the top-level testbench |
| runs/README.rst | Table of the layout runs, with a record of each run that decided something |
| tools/README.rst | The team's tools, their versions and which tool runs each step |

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
unit testbenches of the estimator, covariance, FIR and solver units (`make
units`), the sign-off command's lock, design, bench, coverage and mutant
checks, the
flow through global placement, the floorplan and placed-layout checks, the
equivalence proof of the placed netlist against the RTL and the sign-off
command's early check on the placed layout, and ends with a count of the
steps that passed and failed. `.ci/run` installs what it needs and calls it.

`make` rebuilds every result from the committed files: the base (revision
B of release 1.3, from its commit, under `build/base`), the synthesis of
the RTL with SATURATIONS, and revision C on the base (`make revc`, which
applies `eco/revc_patch.tsv` and routes the changed nets around every
other wire). `make signoff` runs the project's checks on revision C (the
patch file against its generator, clock gates, clock insertion from the
pin, budgets, scan shift, four-state reset with a read of SATURATIONS,
power feed points, spares with the patch's exempt, hold by mode, and the
mask XOR against revision B) and the sign-off command with
`signoff/roughy_irc_revc.toml`. A release runs `make signoff
SIGNOFF_FLAGS=--record`, then `make release` (`--release`) and `make
views`, which writes revision C's views and, from the base, those of A and
B. The flow targets from synthesis to `final` and `revb` build a revision
A and B of this commit's RTL, which are not releases. `make
saturation-mutants` runs the bench on faults of the new logic, and `make
power-breakdown` gives a sign-off run's workload power by unit and class. Results go to
`build/`, which should be a link to a cache folder outside the checkout.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/roughy_irc.toml`
  (revision A), `signoff/roughy_irc_revb.toml` (revision B) and
  `signoff/roughy_irc_revc.toml` (revision C).
  Only its SIGNOFF PASS signs the design off.
- The team's synthesis, layout, simulation and equivalence tools, named
  with their versions in tools/README.rst. Nothing outside `tools/` names
  them.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with the sky130hd platform, OpenROAD
  and Yosys with read_slang, Verilator 5, KLayout and Python 3 with NumPy.
- The sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd cells and
  sky130_sram_macros).
