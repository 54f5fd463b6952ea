# Roughy-IRC

Roughy-IRC is an HSPA uplink MMSE-IRC chip equalizer for one scheduled user.
Two receive antennas deliver 8-bit I/Q chip samples at 3.84 Mchip/s. The
block estimates the user's channel from the DPCCH pilots under its long
scrambling code, measures the interference covariance of every slot in six
complex multiply-accumulate lanes, solves for 12 interference-rejection
weights with a bounded-pivot Cholesky and filters the buffered slot. One
10-bit I/Q chip leaves the block for every chip that enters it, 8,736 core
cycles after the slot's last chip. It is one flat sky130hd block at 75 MHz
with six ring SRAMs and two solver SRAMs of the kit.

![Routed layout of revision A, macros and clock nets](doc/images/roughy_irc_routed.png)

## Status

Revision A is built at full size from RTL to a routed, streamed layout, and
a clean checkout rebuilds the same layout. The third whole run of the
sign-off command, through `make signoff`, ended in SIGNOFF PASS with all 30
checks that judged something passing, DRC, LVS, equivalence, clock-domain
crossings, gate-level simulation, IR drop and setup and hold in every mode
and corner among them. The project's own clock insertion check fails: the
latest `clk` sink is reached 3.79 ns after the clock pin at ss, against the
specification's limit of 3.5 ns. **The design is therefore not signed off.**
The item stands in `signoff/pending` with its figure and cause.

| Item | State |
|---|---|
| Specification, interface, unit documents, review table | written |
| Reference model and test vectors | bit-exact to the RTL on every case |
| RTL, all units, `LANES` = 6 | frozen at commit e15f684 |
| Testbench | 11 runs pass; coverage 98.6% of lines, 97.0% of branches; 27 of 30 mutants |
| Flow to GDS, hold ECO on the routed layout | sign-off command passes |
| Clock insertion at ss | open: 3.79 ns at the latest sink, at most 3.5 (3.39 ns mean) |
| Revision B (output bus to the north edge, as an ECO) | not started |

Known weaknesses, beside the open item:

- In slots with a strong interferer the output level is set from the
  factored matrix, which the bounded pivot changes where the matrix is
  indefinite, so up to 7.6% of the outputs saturate at the default loading
  with a 30 dB interferer, and more in shortened slots (doc/units/model.rst).
- The DPCCH pilot patterns are the project's own and are not checked
  against the tables of 3GPP TS 25.211 (doc/units/estimator.rst).
- Every figure that rests on an SRAM path is an estimate, because the kit
  gives the macros a typical view only.
- Three mutants survive: two that no input reaches and one clock gate's
  test pin.
- The cell count is well above the planned 38,000 (doc/plan.rst, section
  12).

The targets of the specification and the measured results are listed
below. The layout figures come from the third whole sign-off run on the
layout built by the flow of commit 4af6cbf (runs/signoff_third_pass.rst),
the bench figures from the same run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 75 MHz, setup uncertainty 0.4 ns, 5% OCV | func setup slack +1.317 ns at ss | sign-off, slack |
| Hold | at ss and ff, uncertainty 50 ps | +0.086 ns worst (ff), every mode | sign-off, slack |
| Scan shift and capture | 20 MHz | setup +11.17 ns, hold +0.086 ns | sign-off, slack |
| Core insertion delay | at most 3.5 ns (planned 3.0) | 3.79 ns latest, 3.39 ns mean, at ss | scripts/clock_insertion.py, sign-off clocks |
| Port register skew | 0.5 ns of the mean (with macros) | 0.368 ns `clk`, 0.055 ns `reg_clk`, at ss | sign-off, clocks |
| Sample input delay | 6.0 ns (7.3 ns in revision B) | met with 7.3 ns in the constraints | sign-off, slack and sdc |
| Output delay | 5.3 ns (6.7 ns in revision B) | met with 6.7 ns in the constraints | sign-off, slack and sdc |
| Register port | 45% of 40 ns, in and out | met | sign-off, slack |
| Output delay from a slot's last chip | at most 9,750 cycles | 8,736 cycles | bench, latency |
| Throughput | at most 19.5 cycles a chip | 19.5 | bench, workload |
| Utilization at the floorplan | 46% | 46.0% (47.7% final) | floorplan script, sign-off placement |
| Outline | about 1.5:1 | die 3,028.64 x 2,026.40 um (1.49:1) | sign-off, placement |
| Routing layers | signals met1 to met4, met5 supply | met, no signal on met5 | sign-off, routing |
| Static IR drop | at most 2.5% per rail, 8 mW per SRAM | 0.42% VDD, 0.43% VSS | sign-off, ir |
| Cells | about 38,000 | 50,248 by synthesis, 64,881 placed | sign-off, size and placement |
| DRC, LVS, antennas | clean | 0 markers, pass, 0 | sign-off, drc, lvs, antenna |
| Full scan | 8 chains, 7 on `clk`, 1 on `reg_clk` | 7 x 1,473 to 1,474 and 250, flushed intact | scripts/scan_shift_check.py |
| Known outputs after reset | no control output unknown | all outputs known and idle | tools/xcheck.sh (four-state) |

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | Block specification: data flow, schedule, memories, floorplan, power grid, clock tree, timing budget, measured figures |
| doc/interface.rst | Ports, registers, resets and the outcome of requests that meet |
| doc/units/*.rst | Exact behaviour and arithmetic of each unit |
| doc/design_review.rst | Review cases of the plan, their fixes and the runs that cover them |
| tb/README.rst | Test plan of the top-level testbench |
| runs/README.rst | Table of the layout runs, with a record of each run that decided something |
| tools/README.rst | The team's tools, their versions and which tool runs each step |

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
sign-off command's lock, design, bench, coverage and mutant checks, the
flow through global placement, the floorplan and placed-layout checks, the
equivalence proof of the placed netlist against the RTL and the sign-off
command's early check on the placed layout, and ends with a count of the
steps that passed and failed. `.ci/run` installs what it needs and calls it.

`make` rebuilds every result from the committed files, from synthesis to
the final DEF and GDS. `make signoff` builds everything and runs the whole
sign-off and the project's own checks (scan shift through every chain,
four-state reset check, clock insertion). Results go to `build/`, which
should be a link to a cache folder outside the checkout.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/roughy_irc.toml`.
  Only its SIGNOFF PASS signs the design off.
- The team's synthesis, layout, simulation and equivalence tools, named
  with their versions in tools/README.rst. Nothing outside `tools/` names
  them.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with the sky130hd platform, OpenROAD
  and Yosys with read_slang, Verilator 5, KLayout and Python 3 with NumPy.
- The sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd cells and
  sky130_sram_macros).
