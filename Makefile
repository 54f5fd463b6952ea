# ----------------------------------------------------------------------------
# Makefile : roughy_irc from RTL through placement
# ----------------------------------------------------------------------------

DESIGN     = roughy_irc
BUILD     ?= build/flow
RESULTS    = $(BUILD)/work/results/sky130hd/$(DESIGN)/base

RTL_FILES  = $(shell python3 -c "import json; print(*json.load(open('design.json'))['files'])")

SRAMS      = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEFS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SRAM_LIBS  = $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram)_TT_1p8V_25C.lib)
SRAM_VIEWS = $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef)

DONT_USE_CELLS = sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* \
                 sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

MACRO_KEEPOUT  = $(shell sed -n 's/^export MACRO_KEEPOUT *= *//p' flow/config.mk)

# Revision B's die, which the 92.16 MHz grade keeps (um)
OUTLINE        = 3030.020 2026.400

include tools/tools.mk
include tools/dft.mk

.PHONY: all ci function early synth floorplan place cts grt route eco final check clock images power equivalence signoff clean
all: final check clock power

# The integration run: model tests, the sign-off command's function checks,
# the flow through global placement and its checks, counted
ci:
	bash scripts/run_ci.sh

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
# Every layout stage counts tools/tools.mk, which holds its tool settings
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out .FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.FORCE:

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------

# SRAM Liberty without the 0.04 ns pin limit that the constraints replace
$(BUILD)/views/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM LEF with a gate area on every input, which the kit's LEF lacks
$(BUILD)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha: design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk .FORCE
	$(stamp)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha | $(SRAM_LIBS)
	$(call synthesize,$(BUILD)/synth,$(SRAM_LIBS))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Every stage reads the committed constraints, because the SDC that the
# layout writes back drops derates, transition limits and port drivers

FLOORPLAN_INPUTS = $(BUILD)/synth/$(DESIGN).v constraints/func.sdc flow/config.mk \
                   flow/floorplan.py flow/pins.tcl flow/floorplan.tcl \
                   flow/scan_insert.tcl flow/tapcell.tcl flow/pdn.tcl tools/tools.mk $(SRAM_VIEWS)

floorplan: $(BUILD)/floorplan/$(DESIGN).def

$(BUILD)/floorplan/inputs.sha: $(FLOORPLAN_INPUTS) .FORCE
	$(stamp)

$(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/inputs.sha | $(SRAM_LIBS)
	python3 flow/floorplan.py --netlist $(BUILD)/synth/$(DESIGN).v --die $(OUTLINE) --keepout $(MACRO_KEEPOUT) \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
	  --out $(BUILD)/floorplan
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth
	cp constraints/func.sdc $(RESULTS)/1_synth.sdc
	$(LAYOUT_MAKE) do-2_1_floorplan
	cp constraints/func.sdc $(RESULTS)/2_1_floorplan.sdc
	$(LAYOUT_MAKE) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan/$(DESIGN).odb
	$(call layout_script,flow/write_def.tcl,$(BUILD)/floorplan/write_def.log,\
	  LAYOUT_DB=$(BUILD)/floorplan/$(DESIGN).odb LAYOUT_DEF=$@)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD)/place/$(DESIGN).def

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/$(DESIGN).def constraints/func.sdc flow/config.mk \
                           flow/global_place.tcl flow/sram_gates.tcl flow/free_site.tcl flow/detail_place.tcl flow/scan_stitch.tcl \
                           flow/cell_padding.tcl flow/spares.tcl scripts/spare_plan.py scripts/unit_map.py flow/report_timing.tcl tools/tools.mk .FORCE
	$(stamp)

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/inputs.sha | $(SRAM_LIBS)
	cp $(BUILD)/floorplan/$(DESIGN).odb $(RESULTS)/2_floorplan.odb
	cp constraints/func.sdc $(RESULTS)/2_floorplan.sdc
	$(LAYOUT_MAKE) do-place
	cp $(RESULTS)/3_place.odb $(BUILD)/place/$(DESIGN).odb
	cp $(RESULTS)/spare_sites.tsv $(BUILD)/place/spare_sites.tsv
	$(call layout_script,flow/write_def.tcl,$(BUILD)/place/write_def.log,\
	  LAYOUT_DB=$(BUILD)/place/$(DESIGN).odb LAYOUT_DEF=$@)
	$(call layout_script,flow/report_timing.tcl,$(BUILD)/place/timing.rpt,\
	  LAYOUT_DB=$(BUILD)/place/$(DESIGN).odb SDC_FILE=constraints/func.sdc CLOCK_TREE_BUILT=0 \
	  LIB_FILES="$(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)")
	grep -E "^(wns|tns|setup|hold)" $(BUILD)/place/timing.rpt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

SLOW_LIBS = $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
FAST_LIBS = $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
LEF_FILES = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_VIEWS)

# $(call insertion,DEF,REPORT[,RULES]): clk insertion delay from the pin at ss
# against its limit
define insertion
	openroad -python -exit scripts/clock_insertion.py --def $(1) --lef $(LEF_FILES) --lib $(SLOW_LIBS) \
	  --sdc constraints/func.sdc --rc $(PLATFORM_DIR)/setRC.tcl $(if $(3),--rules $(3)) --limit 3.5 \
	  > $(2) 2>&1 || (cat $(2); false)
	grep -A14 "^clk:" $(2)
endef

cts: $(BUILD)/cts/$(DESIGN).def

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).def constraints/func.sdc flow/config.mk flow/clock_tree.tcl \
                         flow/post_cts.tcl flow/clock_balance.tcl flow/cell_padding.tcl tools/tools.mk .FORCE
	$(stamp)

$(BUILD)/cts/$(DESIGN).def: $(BUILD)/cts/inputs.sha | $(SRAM_LIBS)
	cp $(BUILD)/place/$(DESIGN).odb $(RESULTS)/3_place.odb
	cp constraints/func.sdc $(RESULTS)/3_place.sdc
	$(LAYOUT_MAKE) do-cts
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts/$(DESIGN).odb
	$(call layout_script,flow/write_def.tcl,$(BUILD)/cts/write_def.log,\
	  LAYOUT_DB=$(BUILD)/cts/$(DESIGN).odb LAYOUT_DEF=$@)
	$(call layout_script,flow/report_timing.tcl,$(BUILD)/cts/timing.rpt,\
	  LAYOUT_DB=$(BUILD)/cts/$(DESIGN).odb SDC_FILE=constraints/func.sdc CLOCK_TREE_BUILT=1 LIB_FILES="$(SLOW_LIBS)")
	grep -E "^(wns|tns|setup|hold)" $(BUILD)/cts/timing.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A stage after the tree reads the constraints with the tree built, so that
# port delays count from the mean clock arrival
define routed_sdc
	printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath constraints/func.sdc) > $(1)
endef

SLOW_RC = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
FAST_RC = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

grt: $(BUILD)/grt/$(DESIGN).def

$(BUILD)/grt/inputs.sha: $(BUILD)/cts/$(DESIGN).def constraints/func.sdc flow/config.mk flow/global_route.tcl \
                         flow/antenna.tcl flow/decap.tcl flow/cell_padding.tcl tools/tools.mk .FORCE
	$(stamp)

$(BUILD)/grt/$(DESIGN).def: $(BUILD)/grt/inputs.sha | $(SRAM_LIBS)
	cp $(BUILD)/cts/$(DESIGN).odb $(RESULTS)/4_cts.odb
	$(call routed_sdc,$(RESULTS)/4_cts.sdc)
	$(LAYOUT_MAKE) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/grt/$(DESIGN).odb
	cp $(RESULTS)/route.guide $(BUILD)/grt/route.guide
	$(call layout_script,flow/write_def.tcl,$(BUILD)/grt/write_def.log,\
	  LAYOUT_DB=$(BUILD)/grt/$(DESIGN).odb LAYOUT_DEF=$@)
	grep -h -E "GRT-0096|overflow" $(BUILD)/work/logs/sky130hd/$(DESIGN)/base/5_1_grt.log | tail -4

route: $(BUILD)/route/$(DESIGN).def

$(BUILD)/route/inputs.sha: $(BUILD)/grt/$(DESIGN).def flow/config.mk tools/tools.mk .FORCE
	$(stamp)

$(BUILD)/route/$(DESIGN).def: $(BUILD)/route/inputs.sha | $(SRAM_LIBS)
	cp $(BUILD)/grt/$(DESIGN).odb $(RESULTS)/5_1_grt.odb
	cp $(BUILD)/grt/route.guide $(RESULTS)/route.guide
	$(call routed_sdc,$(RESULTS)/5_1_grt.sdc)
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(BUILD)/route/$(DESIGN).odb
	$(call layout_script,flow/write_def.tcl,$(BUILD)/route/write_def.log,\
	  LAYOUT_DB=$(BUILD)/route/$(DESIGN).odb LAYOUT_DEF=$@)
	grep -h "violations" $(BUILD)/work/logs/sky130hd/$(DESIGN)/base/5_2_route.log | tail -2

# ----------------------------------------------------------------------------
# Hold repair on the routed layout
# ----------------------------------------------------------------------------

# Hold at ff and removal in capture, each round on parasitics that OpenROAD
# extracts from the round's input layout, written as a DEF, with sign-off's
# rules and cut resistances. The layout tool's own extraction gives 4% more
# capacitance at tt and differs by up to 37% on single nets
ECO_HOLD_MARGIN = 0.06

eco: $(BUILD)/eco/$(DESIGN).def

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN).def constraints/func.sdc constraints/capture.sdc \
                         flow/extract.tcl flow/write_def.tcl flow/eco_hold.tcl flow/antenna_pins.tcl flow/eco_antenna.tcl \
                         flow/free_site.tcl flow/cell_padding.tcl tools/tools.mk .FORCE
	$(stamp)

# $(call eco_round,MODE,IN_DB,OUT_DB): extraction and repair at ff
define eco_round
	$(call layout_script,flow/write_def.tcl,$(BUILD)/eco/write_def_$(1).log,\
	  LAYOUT_DB=$(2) LAYOUT_DEF=$(BUILD)/eco/$(1)_in.def)
	env DEF_FILE=$(BUILD)/eco/$(1)_in.def LEF_FILES="$(LEF_FILES)" RC_RULES=$(FAST_RC) SPEF_FILE=$(BUILD)/eco/$(1)_ff.spef \
	  openroad -exit -no_init flow/extract.tcl > $(BUILD)/eco/extract_$(1).log 2>&1 || (tail -30 $(BUILD)/eco/extract_$(1).log; false)
	$(call layout_script,flow/eco_hold.tcl,$(BUILD)/eco/eco_$(1).log,\
	  LAYOUT_DB=$(2) ECO_DB=$(3) ECO_DIR=$(BUILD)/eco ECO_SDC=constraints/$(1).sdc \
	  LIB_FILES="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
	  SPEF_FILE=$(BUILD)/eco/$(1)_ff.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))
	grep -h -E "^(before|eco:)|RSZ-0032|Number of violations" $(BUILD)/eco/eco_$(1).log | tail -7
endef

$(BUILD)/eco/$(DESIGN).def: $(BUILD)/eco/inputs.sha | $(SRAM_LIBS)
	$(call eco_round,func,$(BUILD)/route/$(DESIGN).odb,$(BUILD)/eco/func.odb)
	$(call eco_round,capture,$(BUILD)/eco/func.odb,$(BUILD)/eco/capture.odb)
	$(call layout_script,flow/write_def.tcl,$(BUILD)/eco/write_def_antenna.log,\
	  LAYOUT_DB=$(BUILD)/eco/capture.odb LAYOUT_DEF=$(BUILD)/eco/antenna_in.def)
	env DEF_FILE=$(BUILD)/eco/antenna_in.def LEF_FILES="$(LEF_FILES)" PIN_FILE=$(BUILD)/eco/antenna_pins.txt \
	  openroad -exit -no_init flow/antenna_pins.tcl > $(BUILD)/eco/antenna_pins.log 2>&1 || (tail -30 $(BUILD)/eco/antenna_pins.log; false)
	$(call layout_script,flow/eco_antenna.tcl,$(BUILD)/eco/eco_antenna.log,\
	  LAYOUT_DB=$(BUILD)/eco/capture.odb ECO_DB=$(BUILD)/eco/$(DESIGN).odb ECO_DIR=$(BUILD)/eco FLOW_DIR=flow \
	  PIN_FILE=$(BUILD)/eco/antenna_pins.txt)
	grep -h "^eco_antenna:\|^antenna_pins:" $(BUILD)/eco/antenna_pins.log $(BUILD)/eco/eco_antenna.log
	$(call layout_script,flow/write_def.tcl,$(BUILD)/eco/write_def.log,\
	  LAYOUT_DB=$(BUILD)/eco/$(DESIGN).odb LAYOUT_DEF=$@)

# Worst setup and hold of every mode at ss and ff, on the routed layout and
# on the final one, extracted and timed in OpenROAD one mode and corner a
# session as sign-off does. The table lists the worst hold endpoint of each
HOLD_TABLE ?= $(BUILD)/hold_table
HOLD_STAGES ?= route final
HOLD_MODES  = func shift capture
HOLD_SPEFS  = $(foreach stage,$(HOLD_STAGES),$(foreach corner,ss ff,$(HOLD_TABLE)/$(stage)_$(corner).spef))
HOLD_RUNS   = $(foreach stage,$(HOLD_STAGES),$(foreach mode,$(HOLD_MODES),$(foreach corner,ss ff,\
                $(HOLD_TABLE)/$(stage)_$(mode)_$(corner).log)))

# The stem is STAGE_CORNER for a SPEF and STAGE_MODE_CORNER for a run
hold_stage  = $(word 1,$(subst _, ,$(1)))
hold_corner = $(lastword $(subst _, ,$(1)))

$(HOLD_TABLE)/%.spef:
	env DEF_FILE=$(BUILD)/$(call hold_stage,$*)/$(DESIGN).def LEF_FILES="$(LEF_FILES)" \
	  RC_RULES=$(if $(filter ss,$(call hold_corner,$*)),$(SLOW_RC),$(FAST_RC)) SPEF_FILE=$@ \
	  openroad -exit -no_init flow/extract.tcl > $(HOLD_TABLE)/extract_$*.log 2>&1 \
	  || (tail -30 $(HOLD_TABLE)/extract_$*.log; rm -f $@; false)

$(HOLD_TABLE)/%.log: $(HOLD_SPEFS)
	env DEF=$(BUILD)/$(call hold_stage,$*)/$(DESIGN).def LEF_FILES="$(LEF_FILES)" \
	  LIB_FILES="$(if $(filter ss,$(call hold_corner,$*)),$(SLOW_LIBS),$(FAST_LIBS))" \
	  SPEF=$(HOLD_TABLE)/$(call hold_stage,$*)_$(call hold_corner,$*).spef \
	  SDC=constraints/$(word 2,$(subst _, ,$*)).sdc MODE=$(word 2,$(subst _, ,$*)) CORNER=$(call hold_corner,$*) \
	  openroad -exit -no_init scripts/mode_slack.tcl > $@ 2>&1 || (tail -30 $@; false)

# The layouts are taken as they stand: run with -o and the route DEF and
# final GDS to keep make from rebuilding them. Every run is made before the
# table, and a failed run or a result line that does not read fails it
.PHONY: hold-table hold-table-run
hold-table: $(BUILD)/route/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds
	$(MAKE) --no-print-directory hold-table-run

hold-table-run: | $(SRAM_LIBS) $(SRAM_VIEWS)
	rm -rf $(HOLD_TABLE)
	mkdir -p $(HOLD_TABLE)
	status=0; \
	$(MAKE) --no-print-directory -k -j4 $(HOLD_SPEFS) $(HOLD_RUNS) || status=1; \
	printf '%-6s %-8s %-6s %8s %8s  %s\n' stage mode corner setup hold "worst hold endpoint" > $(HOLD_TABLE)/hold_table.txt; \
	for stage in $(HOLD_STAGES); do for mode in $(HOLD_MODES); do for corner in ss ff; do \
	  run=$(HOLD_TABLE)/$${stage}_$${mode}_$${corner}.log; \
	  awk -v stage=$$stage -v mode=$$mode -v corner=$$corner ' \
	    $$1 == "mode" && $$2 == mode && $$3 == corner && $$4 == "setup" && $$6 == "hold" && \
	    $$8 == "from" && $$10 == "to" && NF == 11 && \
	    $$5 ~ /^-?[0-9]+\.[0-9][0-9][0-9]$$/ && $$7 ~ /^-?[0-9]+\.[0-9][0-9][0-9]$$/ { \
	      printf "%-6s %-8s %-6s %8s %8s  %s\n", stage, mode, corner, $$5, $$7, $$11; found++ } \
	    END { exit found != 1 }' $$run >> $(HOLD_TABLE)/hold_table.txt 2> /dev/null \
	  || { echo "hold-table: no result in $$run"; status=1; }; \
	done; done; done; \
	cat $(HOLD_TABLE)/hold_table.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

final: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(DESIGN).def constraints/func.sdc flow/config.mk flow/gds_pins.py \
                           flow/report_timing.tcl tools/tools.mk .FORCE
	$(stamp)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha | $(SRAM_LIBS)
	cp $(BUILD)/eco/$(DESIGN).odb $(RESULTS)/5_route.odb
	$(call routed_sdc,$(RESULTS)/5_route.sdc)
	$(LAYOUT_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(LAYOUT_MAKE) do-gds
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.odb $(BUILD)/final/$(DESIGN).odb
	cp $(RESULTS)/6_final.def $(BUILD)/final/$(DESIGN).def
	python3 flow/gds_pins.py $(RESULTS)/6_final.gds $@
	$(call layout_script,flow/report_timing.tcl,$(BUILD)/final/timing_ss.rpt,\
	  LAYOUT_DB=$(BUILD)/final/$(DESIGN).odb SDC_FILE=constraints/func.sdc CLOCK_TREE_BUILT=1 \
	  LIB_FILES="$(SLOW_LIBS)" RC_RULES=$(SLOW_RC))
	$(call layout_script,flow/report_timing.tcl,$(BUILD)/final/timing_ff.rpt,\
	  LAYOUT_DB=$(BUILD)/final/$(DESIGN).odb SDC_FILE=constraints/func.sdc CLOCK_TREE_BUILT=1 \
	  LIB_FILES="$(FAST_LIBS)" RC_RULES=$(FAST_RC))
	grep -H -E "^(setup|hold)" $(BUILD)/final/timing_ss.rpt $(BUILD)/final/timing_ff.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check: $(BUILD)/place/$(DESIGN).def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(BUILD)/place/$(DESIGN).def \
	  --config flow/config.mk \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
	mkdir -p $(BUILD)/check
	env CHECK_DIR=$(BUILD)/check PLACED_DEF=$(BUILD)/place/$(DESIGN).def LEF_FILES="$(LEF_FILES)" \
	  LIB_FILES="$(SLOW_LIBS)" SDC_FILES=constraints/func.sdc MACRO_KEEPOUT=$(MACRO_KEEPOUT) \
	  openroad -exit -no_init scripts/check_placed.tcl > $(BUILD)/check/placed.log 2>&1 || (grep FAIL $(BUILD)/check/placed.log; false)
	tail -2 $(BUILD)/check/placed.log

# The placed checks on a copy of the placed layout with one SRAM port gate
# moved 100 um off its pin, which must fail with exit 1
.PHONY: check-test
check-test: $(BUILD)/place/$(DESIGN).def
	mkdir -p $(BUILD)/check_test
	awk '/u_buffer\.u_ram\\\[0\\\]\.u_clock0_gate\.u_cell / && /PLACED/ { $$(NF - 3) += 100000 } { print }' \
	  $(BUILD)/place/$(DESIGN).def > $(BUILD)/check_test/moved_gate.def
	test $$(diff $(BUILD)/place/$(DESIGN).def $(BUILD)/check_test/moved_gate.def | grep -c "^>") -eq 1
	status=0; \
	env CHECK_DIR=$(BUILD)/check_test PLACED_DEF=$(BUILD)/check_test/moved_gate.def LEF_FILES="$(LEF_FILES)" \
	  LIB_FILES="$(SLOW_LIBS)" SDC_FILES=constraints/func.sdc MACRO_KEEPOUT=$(MACRO_KEEPOUT) \
	  openroad -exit -no_init scripts/check_placed.tcl > $(BUILD)/check_test/placed.log 2>&1 || status=$$?; \
	grep FAIL $(BUILD)/check_test/placed.log; \
	test $$status -eq 1 && grep -q "^FAIL gate .*u_clock0_gate" $(BUILD)/check_test/placed.log

# The pins of the final layout against revision B's, as the integration
# notes list them: edge, layer, order, positions, pitch and the die
PINS_CHECK = $(BUILD)/pins_check
PINS_TABLE = python3 scripts/pin_table.py --revision b

.PHONY: pins-check pins-test
pins-check: $(BUILD)/final/$(DESIGN).gds
	mkdir -p $(PINS_CHECK)
	$(PINS_TABLE) --def $(BUILD)/final/$(DESIGN).def | tail -n +3 > $(PINS_CHECK)/pins.rst
	tail -n +3 doc/integration_pins_b.rst > $(PINS_CHECK)/pins_b.rst
	diff $(PINS_CHECK)/pins_b.rst $(PINS_CHECK)/pins.rst && echo "pins-check: pass, the pins of revision B"

# The same on a copy of the final layout with eq_slot moved one track east,
# which must fail
pins-test: $(BUILD)/final/$(DESIGN).gds
	mkdir -p $(PINS_CHECK)
	awk '/^PINS /{pins = 1} /^END PINS/{pins = 0} \
	  pins && /^ *- eq_slot /{moved = 1} \
	  moved && / FIXED \(/{ $$(NF - 4) += 460; moved = 0 } { print }' \
	  $(BUILD)/final/$(DESIGN).def > $(PINS_CHECK)/moved_pin.def
	test $$(diff $(BUILD)/final/$(DESIGN).def $(PINS_CHECK)/moved_pin.def | grep -c "^>") -eq 1
	$(PINS_TABLE) --def $(PINS_CHECK)/moved_pin.def | tail -n +3 > $(PINS_CHECK)/moved_pin.rst
	tail -n +3 doc/integration_pins_b.rst > $(PINS_CHECK)/pins_b.rst
	! diff $(PINS_CHECK)/pins_b.rst $(PINS_CHECK)/moved_pin.rst
	diff $(PINS_CHECK)/pins_b.rst $(PINS_CHECK)/moved_pin.rst | grep -q "eq_slot"

# The placed netlist, scan chains stitched, against the RTL
equivalence: $(BUILD)/place/$(DESIGN).def
	$(call check_equivalence,$(BUILD))

# The final netlist against the placed one, registers paired by name. With
# the placed netlist proved equal to the RTL, the final one is too
equivalence-final: $(BUILD)/final/$(DESIGN).gds
	EQUIVALENCE_MODE=settled $(call check_revisions,$(BUILD)/place/$(DESIGN).odb,$(BUILD)/final/$(DESIGN).odb,$(BUILD)/equivalence_final,$(SLOW_LIBS))

# Surviving mutants of the sign-off draw, each proved equal to the RTL from
# reset on a copy of its unit. Mutant 32 holds only with the pivot bound
# below 2^46, which a second patch imposes on both copies
.PHONY: mutant-proofs mutant-proofs-test
mutant-proofs: | $(SRAM_LIBS)
	$(call prove_mutants,$(BUILD))

# Two faults that reach an output, which must come out not equivalent
mutant-proofs-test: | $(SRAM_LIBS)
	$(call prove_mutants,$(BUILD) --bad)

# clk arrivals by branch on the final layout at ss, with sign-off's
# extraction, and the causes of the func hold repair's cells, timed at ff as
# the repair timed them. Run after make signoff
BRANCHES = $(BUILD)/branches
.PHONY: clock-branches hold-causes
clock-branches: | $(SRAM_LIBS)
	@mkdir -p $(BRANCHES)
	env DEF=$(BUILD)/final/$(DESIGN).def LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIBS)" SDC=constraints/func.sdc \
	  SPEF=build/signoff/$(DESIGN)_92mhz/parasitics/ss_100C_1v60.spef TABLE=$(BRANCHES)/final_ss.txt \
	  openroad -exit -no_init scripts/clock_branches.tcl > $(BRANCHES)/final_ss.log 2>&1 || (tail -20 $(BRANCHES)/final_ss.log; false)
	grep -m1 "^clk sinks" $(BRANCHES)/final_ss.log

hold-causes: | $(SRAM_LIBS)
	@mkdir -p $(BRANCHES)
	env DEF=$(BUILD)/route/$(DESIGN).def LEF_FILES="$(LEF_FILES)" LIB_FILES="$(FAST_LIBS)" SDC=constraints/func.sdc \
	  SPEF=$(BUILD)/eco/func_ff.spef TABLE=$(BRANCHES)/route_ff.txt \
	  openroad -exit -no_init scripts/clock_branches.tcl > $(BRANCHES)/route_ff.log 2>&1 || (tail -20 $(BRANCHES)/route_ff.log; false)
	env WINDOW=0.189 BEFORE_DEF=$(BUILD)/route/$(DESIGN).def AFTER_DEF=$(BUILD)/eco/capture_in.def LEF_FILES="$(LEF_FILES)" \
	  LIB_FILES="$(FAST_LIBS)" SDC=constraints/func.sdc SPEF=$(BUILD)/eco/func_ff.spef ECO_LOG=$(BUILD)/eco/eco_func.log \
	  BRANCHES=$(BRANCHES)/route_ff.txt TABLE=$(BRANCHES)/hold_causes.txt \
	  openroad -exit -no_init scripts/hold_causes.tcl > $(BRANCHES)/hold_causes.log 2>&1 || (tail -20 $(BRANCHES)/hold_causes.log; false)
	grep -A6 "^cause  *cells" $(BRANCHES)/hold_causes.log

# clk insertion delay and port register skew of the final layout, extracted;
# the placement estimate after the tree reads about 1.5 ns later
clock: $(BUILD)/final/$(DESIGN).gds
	$(call insertion,$(BUILD)/final/$(DESIGN).def,$(BUILD)/final/insertion.rpt,$(SLOW_RC))

# The insertion check on faulty inputs: the final layout with its root
# inverter weakened to clkinv_1 must exceed the limit, and the fast model
# must disagree with the slow arrivals. Both runs must fail with exit 1
CLOCK_TEST      = $(BUILD)/clock_test
CLOCK_INSERTION = openroad -python -exit scripts/clock_insertion.py --lef $(LEF_FILES) --lib $(SLOW_LIBS) \
                  --sdc constraints/func.sdc --rc $(PLATFORM_DIR)/setRC.tcl --rules $(SLOW_RC)

.PHONY: clock-test
clock-test: $(BUILD)/final/$(DESIGN).gds $(BUILD)/views_d/$(DESIGN)_ff.lib
	mkdir -p $(CLOCK_TEST)
	sed 's/^\( *- clk_root_inv sky130_fd_sc_hd__\)clkinv_16 /\1clkinv_1 /' $(BUILD)/final/$(DESIGN).def \
	  > $(CLOCK_TEST)/weak_root.def
	test $$(grep -c "clk_root_inv sky130_fd_sc_hd__clkinv_1 " $(CLOCK_TEST)/weak_root.def) -eq 1
	status=0; \
	$(CLOCK_INSERTION) --def $(CLOCK_TEST)/weak_root.def > $(CLOCK_TEST)/weak_root.rpt 2>&1 || status=$$?; \
	grep "FAIL" $(CLOCK_TEST)/weak_root.rpt; \
	test $$status -eq 1 && grep -q "^FAIL clk insertion" $(CLOCK_TEST)/weak_root.rpt
	status=0; \
	$(CLOCK_INSERTION) --def $(BUILD)/final/$(DESIGN).def --model $(BUILD)/views_d/$(DESIGN)_ff.lib \
	  > $(CLOCK_TEST)/fast_model.rpt 2>&1 || status=$$?; \
	grep "FAIL" $(CLOCK_TEST)/fast_model.rpt; \
	test $$status -eq 1 && grep -q "FAIL disagrees" $(CLOCK_TEST)/fast_model.rpt

# Spare cells of the final layout: complete clusters, inputs on their tie
# nets, outputs open, and every register within reach of each kind
SPARE_REACH  ?= 250
SPARES_CHECK  = python3 scripts/check_spares.py --lef $(LEF_FILES) --reach $(SPARE_REACH)
SPARES_TEST   = $(BUILD)/spares_test

.PHONY: spares-check spares-test
spares-check: $(BUILD)/final/$(DESIGN).gds $(SRAM_VIEWS)
	$(SPARES_CHECK) --def $(BUILD)/final/$(DESIGN).def --list $(BUILD)/final/spares.tsv

# The spare check on a copy of a final layout (revision A's unless
# SPARES_LAYOUT says) with input A of spare_c000_nand0 moved from its tie
# net onto the first net that a flop's Q drives, which must fail with exit 1
# and name that input
SPARES_LAYOUT ?= $(BUILD)/final/$(DESIGN)
SPARES_FLAGS  ?=

spares-test: $(SPARES_LAYOUT).gds $(SRAM_VIEWS)
	mkdir -p $(SPARES_TEST)
	awk -v moved="( spare_c000_nand0 A )" ' \
	  FNR == 1 { nets = 0 } \
	  /^NETS / { nets = 1 } \
	  /^END NETS/ { nets = 0 } \
	  NR == FNR { \
	    if (nets && $$1 == "-") net = $$2; \
	    if (nets && target == "" && /\( [^ ]+ Q \)/ && !/\( spare_c[^ ]* Q \)/) target = net; \
	    next \
	  } \
	  nets && index($$0, moved) { sub(/ \( spare_c000_nand0 A \)/, "") } \
	  nets && $$1 == "-" && $$2 == target { sub(/^ *- [^ ]+/, "& " moved) } \
	  { print }' $(SPARES_LAYOUT).def $(SPARES_LAYOUT).def > $(SPARES_TEST)/moved_input.def
	diff $(SPARES_LAYOUT).def $(SPARES_TEST)/moved_input.def > $(SPARES_TEST)/moved_input.diff || true
	test $$(grep -c "^[<>]" $(SPARES_TEST)/moved_input.diff) -eq 4
	test $$(grep "^<" $(SPARES_TEST)/moved_input.diff | grep -c "( spare_c000_nand0 A )") -eq 1
	test $$(grep "^>" $(SPARES_TEST)/moved_input.diff | grep -c "^> *- [^ ]* ( spare_c000_nand0 A )") -eq 1
	status=0; \
	$(SPARES_CHECK) $(SPARES_FLAGS) --def $(SPARES_TEST)/moved_input.def --list $(SPARES_TEST)/spares.tsv \
	  > $(SPARES_TEST)/check.log 2>&1 || status=$$?; \
	grep FAIL $(SPARES_TEST)/check.log; \
	test $$status -eq 1 && grep -q "^FAIL spare_c000_nand0 A: input on net .* driven by .* Q, not by a spare tie" \
	  $(SPARES_TEST)/check.log

# ----------------------------------------------------------------------------
# Pictures and supply feed points
# ----------------------------------------------------------------------------

images: doc/images/$(DESIGN)_revd.png doc/images/$(DESIGN)_revd_units.png

# Revision D with its spare clusters and decap cells highlighted
doc/images/$(DESIGN)_revd.png: $(BUILD)/final/$(DESIGN).gds flow/save_image.tcl
	mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEF_FILES)" IMAGE_DEF=$(BUILD)/final/$(DESIGN).def IMAGE_PNG=$@ IMAGE_CLOCK=0 IMAGE_SPARES=1 \
	  openroad -gui -exit -no_init flow/save_image.tcl > $(BUILD)/final/image.log 2>&1 || (tail -20 $(BUILD)/final/image.log; false)

# Standard cells of revision D by unit, from their names and their nets
$(BUILD)/final/units.tsv: $(BUILD)/final/$(DESIGN).gds scripts/unit_map.py
	python3 scripts/unit_map.py --def $(BUILD)/final/$(DESIGN).def --lef $(LEF_FILES) --out $@

doc/images/$(DESIGN)_revd_units.png: $(BUILD)/final/units.tsv scripts/unit_image.py
	mkdir -p $(@D)
	python3 scripts/unit_image.py --def $(BUILD)/final/$(DESIGN).def --lef $(LEF_FILES) --units $< --out $@

power: $(BUILD)/final/power_sources.toml

$(BUILD)/final/power_sources.toml: $(BUILD)/final/$(DESIGN).gds scripts/power_sources.py
	python3 scripts/power_sources.py --def $(BUILD)/final/$(DESIGN).def --out $@

# The feed points of each configuration must be the strap ends of its
# layout. The test moves one point of a copy by 1 um, which must fail
POWER_SOURCES = python3 scripts/power_sources.py

.PHONY: power-sources power-sources-test
power-sources: $(BUILD)/final/$(DESIGN).gds
	$(POWER_SOURCES) --def $(BUILD)/final/$(DESIGN).def --check signoff/$(DESIGN)_92mhz.toml

power-sources-test: $(BUILD)/final/$(DESIGN).gds
	mkdir -p $(BUILD)/power_test
	sed '0,/"met5", 12.640,/s//"met5", 13.640,/' signoff/$(DESIGN)_92mhz.toml > $(BUILD)/power_test/moved_source.toml
	test $$(diff signoff/$(DESIGN)_92mhz.toml $(BUILD)/power_test/moved_source.toml | grep -c '^>') -eq 1
	status=0; \
	$(POWER_SOURCES) --def $(BUILD)/final/$(DESIGN).def --check $(BUILD)/power_test/moved_source.toml || status=$$?; \
	test $$status -eq 1

# Workload power of a sign-off run by unit and class, which must add up to
# the run's power_mw. The test drops the instance of most power from a copy
# of the table and must fail with exit 1
POWER_RUN       ?= build/signoff/$(DESIGN)
POWER_BREAKDOWN  = python3 scripts/power_breakdown.py --def $(BUILD)/final/$(DESIGN).def --lef $(LEF_FILES) \
                     --units $(BUILD)/final/units.tsv --limits signoff/$(DESIGN)_92mhz.limits.toml

.PHONY: power-breakdown power-test
power-breakdown: $(BUILD)/final/units.tsv
	$(POWER_BREAKDOWN) --run $(POWER_RUN) | tee $(POWER_RUN)/power_breakdown.txt

power-test: $(BUILD)/final/units.tsv
	rm -rf $(BUILD)/power_test
	mkdir -p $(BUILD)/power_test/power
	cp $(POWER_RUN)/report.json $(BUILD)/power_test/
	head -1 $(POWER_RUN)/power/instances.tsv > $(BUILD)/power_test/power/instances.tsv
	tail -n +2 $(POWER_RUN)/power/instances.tsv | sort -t '	' -k6,6 -g -r | tail -n +2 \
	  >> $(BUILD)/power_test/power/instances.tsv
	test $$(wc -l < $(BUILD)/power_test/power/instances.tsv) -eq $$(($$(wc -l < $(POWER_RUN)/power/instances.tsv) - 1))
	status=0; \
	$(POWER_BREAKDOWN) --run $(BUILD)/power_test > $(BUILD)/power_test/breakdown.txt || status=$$?; \
	tail -1 $(BUILD)/power_test/breakdown.txt; \
	test $$status -eq 1

# ----------------------------------------------------------------------------
# Scan and four-state checks
# ----------------------------------------------------------------------------

DFT_STAGE   ?= place
DFT_NETLIST  = $(BUILD)/dft/$(DESIGN)_$(DFT_STAGE).v

.PHONY: scan-check xcheck xcheck-rtl

$(BUILD)/dft/$(DESIGN)_%.v: $(BUILD)/%/$(DESIGN).def $(SRAM_VIEWS)
	@mkdir -p $(@D)
	printf 'read_lef %s\n' $(LEF_FILES) > $(@D)/write_netlist.tcl
	printf 'read_def %s\nwrite_verilog %s\n' $< $@ >> $(@D)/write_netlist.tcl
	openroad -exit -no_init $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || (tail -20 $(@D)/write_netlist.log; false)

scan-check: $(DFT_NETLIST)
	python3 scripts/scan_shift_check.py $< --simulator "$(DFT_SIMULATOR)" --build $(BUILD)/dft/scan_$(DFT_STAGE)

xcheck: $(DFT_NETLIST)
	tools/xcheck.sh $(BUILD)/dft/xcheck_$(DFT_STAGE) $<

xcheck-rtl:
	tools/xcheck.sh $(BUILD)/dft/xcheck_rtl rtl

# The four-state check on a copy of a final netlist (revision A's unless
# XCHECK_STAGE says) with the reset of spare_c000_dff0 tied off, so that its
# Q stays unknown. It must fail and name that flop
XCHECK_SPARES_TEST = $(BUILD)/dft/xcheck_spares_test
XCHECK_STAGE      ?= final

.PHONY: xcheck-spares-test
xcheck-spares-test: $(BUILD)/dft/$(DESIGN)_$(XCHECK_STAGE).v
	mkdir -p $(XCHECK_SPARES_TEST)
	sed "/ spare_c000_dff0 (/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" $< > $(XCHECK_SPARES_TEST)/$(DESIGN).v
	test $$(diff $< $(XCHECK_SPARES_TEST)/$(DESIGN).v | grep -c "^> *\.RESET_B(1'b1)") -eq 1
	test $$(diff $< $(XCHECK_SPARES_TEST)/$(DESIGN).v | grep -c "^[<>]") -eq 2
	status=0; \
	tools/xcheck.sh $(XCHECK_SPARES_TEST) $(XCHECK_SPARES_TEST)/$(DESIGN).v > $(XCHECK_SPARES_TEST)/xcheck.log 2>&1 || status=$$?; \
	cat $(XCHECK_SPARES_TEST)/xcheck.log; \
	test $$status -eq 1 && grep -q "^x check: spare spare_c000_dff0.Q is" $(XCHECK_SPARES_TEST)/xcheck.log

# The bench against nine faults in the SATURATIONS logic, each on a copy of
# the project, which must each fail
.PHONY: saturation-mutants
saturation-mutants:
	sh tests/mutants/saturation_mutants.sh $(BUILD)/saturation_mutants

# ----------------------------------------------------------------------------
# Clock gate checks
# ----------------------------------------------------------------------------

# The testbench of sign-off sees only the ports, so the checks that every
# gated clock stops while idle and runs in shift, and that an SRAM clock runs
# only with its port selected, watch the gates from a second top beside it
GATE_CHECK = $(BUILD)/clock_gate_check

.PHONY: clock-gate-check clock-gate-test
clock-gate-check:
	scripts/clock_gate_check.sh $(GATE_CHECK)/rtl

# The same on three faulty copies of the RTL, which must each fail: the FIR
# gate's test enable inverted, the enable of the ring's port 1 gates tied
# high, and the solver gate's enable tied high. The copies run one after the
# other to keep to four simulations.
clock-gate-test:
	rm -rf $(GATE_CHECK)/inverted_sce $(GATE_CHECK)/stuck_enable $(GATE_CHECK)/stuck_logic
	mkdir -p $(GATE_CHECK)/inverted_sce $(GATE_CHECK)/stuck_enable $(GATE_CHECK)/stuck_logic
	cp -r rtl $(GATE_CHECK)/inverted_sce/rtl
	sed -i '/clock_gate u_fir_gate/,/);/s/(scan_en)/(!scan_en)/' $(GATE_CHECK)/inverted_sce/rtl/roughy_irc.sv
	test $$(grep -c "(!scan_en)" $(GATE_CHECK)/inverted_sce/rtl/roughy_irc.sv) -eq 1
	cp -r rtl $(GATE_CHECK)/stuck_enable/rtl
	sed -i "/clock_gate u_clock1_gate/,/);/s/(p1_en)/(1'b1)/" $(GATE_CHECK)/stuck_enable/rtl/buffer_ram.sv
	test $$(grep -c "\.GATE (1'b1)" $(GATE_CHECK)/stuck_enable/rtl/buffer_ram.sv) -eq 1
	status=0; \
	scripts/clock_gate_check.sh $(GATE_CHECK)/inverted_sce $(GATE_CHECK)/inverted_sce/rtl || status=$$?; \
	test $$status -eq 1
	grep -q "u_fir_gate: gated clock runs with GATE and scan_en low" $(GATE_CHECK)/inverted_sce/run.test=workload.log
	status=0; \
	scripts/clock_gate_check.sh $(GATE_CHECK)/stuck_enable $(GATE_CHECK)/stuck_enable/rtl || status=$$?; \
	test $$status -eq 1
	grep -q "u_clock1_gate: gated clock runs with csb1 high" $(GATE_CHECK)/stuck_enable/run.test=workload.log
	cp -r rtl $(GATE_CHECK)/stuck_logic/rtl
	sed -i "/clock_gate u_solver_gate/,/);/s/(solver_enable)/(1'b1)/" $(GATE_CHECK)/stuck_logic/rtl/roughy_irc.sv
	test $$(grep -c "\.GATE (1'b1)" $(GATE_CHECK)/stuck_logic/rtl/roughy_irc.sv) -eq 1
	status=0; \
	scripts/clock_gate_check.sh $(GATE_CHECK)/stuck_logic $(GATE_CHECK)/stuck_logic/rtl > $(GATE_CHECK)/stuck_logic/check.log || status=$$?; \
	cat $(GATE_CHECK)/stuck_logic/check.log; \
	test $$status -eq 1
	grep -q "never stopped or never ran: u_solver_gate:" $(GATE_CHECK)/stuck_logic/check.log

# ----------------------------------------------------------------------------
# Rate bench
# ----------------------------------------------------------------------------

# The cases of tests/cases/rate24_*, with words exactly 24 cycles apart as
# the 92.16 MHz grade presents them, and of tests/cases/rate_alternate_*,
# with words 19 and 20 cycles apart alternately, each in a run of its own
RATE_BENCH  = $(BUILD)/rate_bench
RATE_FAULTS = $(RATE_BENCH)/faults

.PHONY: rate-bench rate-bench-test
rate-bench:
	tools/rate_bench.sh $(RATE_BENCH)/rtl

# $(call rate_fault,FAULT,CASE,ERROR): the bench on the faulty copy in
# FAULT must fail, with ERROR in the log of its run
define rate_fault
	status=0; \
	tools/rate_bench.sh $(RATE_FAULTS)/$(1)/logs $(RATE_FAULTS)/$(1) $(2) > $(RATE_FAULTS)/$(1)/check.log 2>&1 || status=$$?; \
	cat $(RATE_FAULTS)/$(1)/check.log; \
	test $$status -eq 1
	grep -q "$(3)" $(RATE_FAULTS)/$(1)/logs/$(2).log
endef

# The bench on six faulty copies of the vectors, one after the other: an
# equalized value changed, a chip expected after a flush, a short input
# file, a status value changed, an apply 4 lines before a strobe and a
# missing case folder
rate-bench-test:
	rm -rf $(RATE_FAULTS)
	mkdir -p $(RATE_FAULTS)/expect_value $(RATE_FAULTS)/extra_chip $(RATE_FAULTS)/short_input \
	         $(RATE_FAULTS)/status_value $(RATE_FAULTS)/late_apply $(RATE_FAULTS)/missing_case
	cp -r tests/cases/rate24_interferer $(RATE_FAULTS)/expect_value
	sed -i '1001s/^\(..\)C/\1F/' $(RATE_FAULTS)/expect_value/rate24_interferer/expect.hex
	test $$(diff tests/cases/rate24_interferer $(RATE_FAULTS)/expect_value/rate24_interferer | grep -c "^>") -eq 1
	$(call rate_fault,expect_value,rate24_interferer,rate24_interferer output 1000: 04c0bf .*expected 04f0bf)
	cp -r tests/cases/rate24_length_change $(RATE_FAULTS)/extra_chip
	sed -i '1267p' $(RATE_FAULTS)/extra_chip/rate24_length_change/expect.hex
	sed -i '2s/^000008F3$$/000008F4/' $(RATE_FAULTS)/extra_chip/rate24_length_change/counts.hex
	test $$(diff tests/cases/rate24_length_change $(RATE_FAULTS)/extra_chip/rate24_length_change | grep -c "^>") -eq 2
	$(call rate_fault,extra_chip,rate24_length_change,output 1267 (chip 499) due at edge [0-9]* did not come)
	cp -r tests/cases/rate24_apply $(RATE_FAULTS)/short_input
	sed -i '$$d' $(RATE_FAULTS)/short_input/rate24_apply/input.hex
	$(call rate_fault,short_input,rate24_apply,input.hex does not hold the 2048 lines)
	cp -r tests/cases/rate24_saturation $(RATE_FAULTS)/status_value
	sed -i 's/^0D0003$$/0D0004/' $(RATE_FAULTS)/status_value/rate24_saturation/status.hex
	test $$(diff tests/cases/rate24_saturation $(RATE_FAULTS)/status_value/rate24_saturation | grep -c "^>") -eq 1
	$(call rate_fault,status_value,rate24_saturation,status read 0x0d gave 0x0003)
	cp -r tests/cases/rate24_length_change $(RATE_FAULTS)/late_apply
	sed -i 's/^000006A4/000008FC/' $(RATE_FAULTS)/late_apply/rate24_length_change/events.hex
	test $$(diff tests/cases/rate24_length_change $(RATE_FAULTS)/late_apply/rate24_length_change | grep -c "^>") -eq 2
	$(call rate_fault,late_apply,rate24_length_change,an apply meets the strobe at edge [0-9]* within 1 us)
	$(call rate_fault,missing_case,rate24_workload,case rate24_workload: no counts.hex)
	@echo "rate bench test: PASS: the bench failed on each of 6 faulty copies"

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

# The estimator, covariance, FIR and solver units, each against the reference
# model, with the kit's SRAM models and a behavioural clock gate cell
UNITS = $(BUILD)/units

.PHONY: units units-mutant-test
units:
	@mkdir -p $(UNITS)
	@status=0; \
	for unit in estimator covariance fir; do \
	  if sh tests/units/$$unit/run.sh $(UNITS)/$$unit > $(UNITS)/$$unit.log 2>&1; then echo "units: $$unit pass"; \
	  else echo "units: $$unit FAIL, see $(UNITS)/$$unit.log"; status=1; fi; \
	done; \
	if python3 tests/units/solver/run_solver_bench.py --work $(UNITS)/solver > $(UNITS)/solver.log 2>&1; \
	then echo "units: solver pass"; else echo "units: solver FAIL, see $(UNITS)/solver.log"; status=1; fi; \
	exit $$status

# The two solver faults that no input at the ports shows, each on a copy of
# the RTL: the scan taking in the diagonals' imaginary parts, and a length of
# 49 for a highest bit of 32. The solver bench must fail on each, in the case
# written for it and in no other
units-mutant-test:
	rm -rf $(UNITS)/mutants
	mkdir -p $(UNITS)/mutants/diagonal $(UNITS)/mutants/bit_32
	cp -r rtl $(UNITS)/mutants/diagonal/rtl
	sed -i "s/(tag_data.bank_index == 5'd\([02]\))/((tag_data.bank_index | 5'd1) == 5'd\1)/g" \
	  $(UNITS)/mutants/diagonal/rtl/solver.sv
	test $$(grep -c "bank_index | 5'd1" $(UNITS)/mutants/diagonal/rtl/solver.sv) -eq 1
	cp -r rtl $(UNITS)/mutants/bit_32/rtl
	sed -i "s/scale <= 6'sd28 - 6'(length_of({7'd0, magnitude_or}));/scale <= 6'sd28 - \
	  ((magnitude_or[34:32] == 3'b001) ? 6'd49 : 6'(length_of({7'd0, magnitude_or})));/" \
	  $(UNITS)/mutants/bit_32/rtl/solver.sv
	test $$(grep -c "6'd49" $(UNITS)/mutants/bit_32/rtl/solver.sv) -eq 1
	for fault in diagonal bit_32; do \
	  status=0; \
	  python3 tests/units/solver/run_solver_bench.py --work $(UNITS)/mutants/$$fault/work \
	    --rtl $(UNITS)/mutants/$$fault/rtl > $(UNITS)/mutants/$$fault.log 2>&1 || status=$$?; \
	  grep -E "^[a-z_0-9]+ +FAIL" $(UNITS)/mutants/$$fault.log; \
	  test $$status -eq 1 || exit 1; \
	  test $$(grep -c -E "^[a-z_0-9]+ +FAIL" $(UNITS)/mutants/$$fault.log) -eq 1 || exit 1; \
	done
	grep -q -E "^diagonal_imaginary +FAIL" $(UNITS)/mutants/diagonal.log
	grep -q -E "^bit_32 +FAIL" $(UNITS)/mutants/bit_32.log

# The slot invariants that the two solver faults rest on, and the pivot bound
# that the proof of the pivot floor assumes, over every case in the model
.PHONY: invariants invariants-test
invariants:
	python3 model/check_invariants.py

invariants-test:
	python3 model/check_invariants.py --self-test

# What stands in for the sign-off command's proofs of the mutants that it
# leaves undecided: the proofs, the model's invariants, and each of them
# failing on a bad input. Every step runs even after one fails
.PHONY: mutant-checks
mutant-checks:
	status=0; \
	$(MAKE) --no-print-directory invariants         || status=1; \
	$(MAKE) --no-print-directory invariants-test    || status=1; \
	$(MAKE) --no-print-directory mutant-proofs      || status=1; \
	$(MAKE) --no-print-directory mutant-proofs-test || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF = signoff run signoff/$(DESIGN)_92mhz.toml

# --record after a change that moves the main figures
SIGNOFF_FLAGS ?=

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/ci/function

early: $(BUILD)/place/$(DESIGN).def
	$(SIGNOFF) --early $(BUILD)/place/$(DESIGN).def --out build/ci/early

# Revision D, the 92.16 MHz grade, from the RTL to GDS. Revisions A and B
# stand as release 1.3 signed them off and revision C as release 1.4, each
# rebuilt from its commit (scripts/releases.mk). Every check runs even after
# one fails, so that the run lists all misses
signoff: final power
	status=0; \
	$(MAKE) --no-print-directory check                            || status=1; \
	$(MAKE) --no-print-directory pins-check                       || status=1; \
	$(MAKE) --no-print-directory clock-gate-check                 || status=1; \
	$(MAKE) --no-print-directory clock                            || status=1; \
	$(MAKE) --no-print-directory equivalence                      || status=1; \
	$(MAKE) --no-print-directory equivalence-final                || status=1; \
	python3 scripts/check_budgets.py signoff/$(DESIGN)_92mhz.toml || status=1; \
	$(MAKE) --no-print-directory scan-check DFT_STAGE=final       || status=1; \
	$(MAKE) --no-print-directory xcheck DFT_STAGE=final           || status=1; \
	$(MAKE) --no-print-directory power-sources                    || status=1; \
	$(MAKE) --no-print-directory spares-check                     || status=1; \
	$(MAKE) --no-print-directory -o $(BUILD)/route/$(DESIGN).def -o $(BUILD)/final/$(DESIGN).gds hold-table || status=1; \
	$(MAKE) --no-print-directory mutant-checks                    || status=1; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_92mhz || status=1; \
	exit $$status

# The release bars of revision D. A run cannot both write the record and be
# compared with it, so this follows make signoff with --record
.PHONY: release
release:
	$(SIGNOFF) --release --out build/signoff/$(DESIGN)_92mhz_release

include scripts/releases.mk
include flow/views.mk

clean:
	rm -rf $(BUILD)
