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

DONT_USE_CELLS = sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* \
                 sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

MACRO_KEEPOUT  = $(shell sed -n 's/^export MACRO_KEEPOUT *= *//p' flow/config.mk)

include tools/tools.mk

.PHONY: all synth floorplan place check clean
all: place check

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date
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
                   flow/scan_insert.tcl flow/tapcell.tcl flow/pdn.tcl

floorplan: $(BUILD)/floorplan/$(DESIGN).def

$(BUILD)/floorplan/inputs.sha: $(FLOORPLAN_INPUTS) .FORCE
	$(stamp)

$(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/inputs.sha | $(SRAM_LIBS)
	python3 flow/floorplan.py --netlist $(BUILD)/synth/$(DESIGN).v --keepout $(MACRO_KEEPOUT) \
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
                           flow/global_place.tcl flow/scan_stitch.tcl flow/report_timing.tcl .FORCE
	$(stamp)

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/inputs.sha | $(SRAM_LIBS)
	cp $(BUILD)/floorplan/$(DESIGN).odb $(RESULTS)/2_floorplan.odb
	cp constraints/func.sdc $(RESULTS)/2_floorplan.sdc
	$(LAYOUT_MAKE) do-place
	cp $(RESULTS)/3_place.odb $(BUILD)/place/$(DESIGN).odb
	$(call layout_script,flow/write_def.tcl,$(BUILD)/place/write_def.log,\
	  LAYOUT_DB=$(BUILD)/place/$(DESIGN).odb LAYOUT_DEF=$@)
	$(call layout_script,flow/report_timing.tcl,$(BUILD)/place/timing.rpt,\
	  LAYOUT_DB=$(BUILD)/place/$(DESIGN).odb SDC_FILE=constraints/func.sdc \
	  LIB_FILES="$(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)")
	grep -E "^(wns|tns|setup|hold)" $(BUILD)/place/timing.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check: $(BUILD)/place/$(DESIGN).def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(BUILD)/place/$(DESIGN).def \
	  --config flow/config.mk \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)

clean:
	rm -rf $(BUILD)
