# ----------------------------------------------------------------------------
# views.mk : hand-off views of revision D
# ----------------------------------------------------------------------------

VIEWS_THREADS  = 4
VIEWS_CORNERS  = ss tt ff
VIEWS_MODES    = func shift capture

# Routed layout of each revision
VIEWS_LAYOUT_d = $(BUILD)/final

# Libraries and extraction rules by corner, with the SRAMs' typical view at
# every corner
VIEWS_LIBS_ss  = $(SLOW_LIBS)
VIEWS_LIBS_tt  = $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
VIEWS_LIBS_ff  = $(FAST_LIBS)
VIEWS_RULES_ss = $(SLOW_RC)
VIEWS_RULES_tt = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
VIEWS_RULES_ff = $(FAST_RC)

# Revisions A and B stand at release 1.3 and revision C at release 1.4,
# whose commits write their views (scripts/releases.mk)
.PHONY: views views-d
views: views-d

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------

# $(call revision_views,REV): the rules that write $(BUILD)/views_REV
define revision_views
views-$(1): $(BUILD)/views_$(1)/check.rpt

# GDS and constraints as they are
$(BUILD)/views_$(1)/$(DESIGN).gds: $(VIEWS_LAYOUT_$(1))/$(DESIGN).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$(VIEWS_MODES),$(BUILD)/views_$(1)/$(mode).sdc): $(BUILD)/views_$(1)/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# LEF abstract and netlists
$(BUILD)/views_$(1)/$(DESIGN).lef $(BUILD)/views_$(1)/$(DESIGN).v $(BUILD)/views_$(1)/$(DESIGN)_pg.v &: \
  $(VIEWS_LAYOUT_$(1))/$(DESIGN).gds flow/write_abstract.tcl
	@mkdir -p $$(@D)/run
	$(call layout_script,flow/write_abstract.tcl,$(BUILD)/views_$(1)/run/abstract.log,\
	  LAYOUT_DB=$(VIEWS_LAYOUT_$(1))/$(DESIGN).odb LEF_FILE=$(BUILD)/views_$(1)/$(DESIGN).lef \
	  NETLIST_FILE=$(BUILD)/views_$(1)/$(DESIGN).v POWER_NETLIST_FILE=$(BUILD)/views_$(1)/$(DESIGN)_pg.v \
	  THREAD_COUNT=$(VIEWS_THREADS))

# Parasitics by corner, extracted in OpenROAD from the final DEF with the
# cut resistances of sign-off, which writes the same SPEF as sign-off. The
# layout tool's extraction gave 4% more capacitance in all at tt, and from
# 33% less to 37% more on single nets of 10 fF or more; a model timed on it
# read reg_clk's tree up to 0.08 ns early
$(foreach corner,$(VIEWS_CORNERS),$(BUILD)/views_$(1)/$(DESIGN)_$(corner).spef): \
  $(BUILD)/views_$(1)/$(DESIGN)_%.spef: $(VIEWS_LAYOUT_$(1))/$(DESIGN).gds flow/extract.tcl | $(SRAM_VIEWS)
	@mkdir -p $$(@D)/run
	env DEF_FILE=$(VIEWS_LAYOUT_$(1))/$(DESIGN).def LEF_FILES="$(LEF_FILES)" RC_RULES=$$(VIEWS_RULES_$$*) SPEF_FILE=$$@ \
	  openroad -exit -no_init flow/extract.tcl > $(BUILD)/views_$(1)/run/extract_$$*.log 2>&1 \
	  || (tail -30 $(BUILD)/views_$(1)/run/extract_$$*.log; false)

# The model's constraints drop the port driver, whose delay would enter
# every arc from the clock pin
$(BUILD)/views_$(1)/run/func_model.sdc: constraints/func.sdc
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

# Timing models by corner, each read back from its own parasitics
$(foreach corner,$(VIEWS_CORNERS),$(BUILD)/views_$(1)/$(DESIGN)_$(corner).lib): \
  $(BUILD)/views_$(1)/$(DESIGN)_%.lib: $(BUILD)/views_$(1)/$(DESIGN)_%.spef \
  $(BUILD)/views_$(1)/run/func_model.sdc flow/write_model.tcl | $(SRAM_LIBS)
	$(call layout_script,flow/write_model.tcl,$(BUILD)/views_$(1)/run/model_$$*.log,\
	  LAYOUT_DB=$(VIEWS_LAYOUT_$(1))/$(DESIGN).odb LIB_FILES="$$(VIEWS_LIBS_$$*)" SPEF_FILE=$$< \
	  SDC_FILE=$(BUILD)/views_$(1)/run/func_model.sdc MODEL_FILE=$$@ MODEL_LIBRARY=$(DESIGN)_$$* \
	  DESIGN_NAME=$(DESIGN) THREAD_COUNT=$(VIEWS_THREADS))

# Port slack against the budgets, by interface and corner
$(foreach corner,$(VIEWS_CORNERS),$(BUILD)/views_$(1)/run/ports_$(corner).rpt): \
  $(BUILD)/views_$(1)/run/ports_%.rpt: $(BUILD)/views_$(1)/$(DESIGN)_%.spef constraints/func.sdc \
  flow/report_ports.tcl | $(SRAM_LIBS)
	$(call layout_script,flow/report_ports.tcl,$$@.log,\
	  LAYOUT_DB=$(VIEWS_LAYOUT_$(1))/$(DESIGN).odb LIB_FILES="$$(VIEWS_LIBS_$$*)" SPEF_FILE=$$< \
	  SDC_FILE=constraints/func.sdc THREAD_COUNT=$(VIEWS_THREADS))
	mv $$@.log $$@

# Clock insertion from each pin at every corner, against the model of the
# corner. The limit stands at ss and is judged by the clock target
$(BUILD)/views_$(1)/run/insertion_%.rpt: $(VIEWS_LAYOUT_$(1))/$(DESIGN).gds $(BUILD)/views_$(1)/$(DESIGN)_%.lib \
  scripts/clock_insertion.py | $(SRAM_VIEWS) $(SRAM_LIBS)
	@mkdir -p $$(@D)
	openroad -python -exit scripts/clock_insertion.py --def $(VIEWS_LAYOUT_$(1))/$(DESIGN).def --lef $(LEF_FILES) \
	  --lib $$(VIEWS_LIBS_$$*) --sdc constraints/func.sdc --rc $(PLATFORM_DIR)/setRC.tcl \
	  --rules $$(VIEWS_RULES_$$*) --corner $$* --model $(BUILD)/views_$(1)/$(DESIGN)_$$*.lib \
	  > $$@.log 2>&1 || (cat $$@.log; false)
	mv $$@.log $$@

# Pins by edge, as a table for the integration notes
$(BUILD)/views_$(1)/run/pins.rst: $(VIEWS_LAYOUT_$(1))/$(DESIGN).gds scripts/pin_table.py
	@mkdir -p $$(@D)
	python3 scripts/pin_table.py --def $(VIEWS_LAYOUT_$(1))/$(DESIGN).def --revision $(1) > $$@

# Every view read back once
$(BUILD)/views_$(1)/check.rpt: $(BUILD)/views_$(1)/$(DESIGN).gds $(BUILD)/views_$(1)/$(DESIGN).lef \
  $(BUILD)/views_$(1)/$(DESIGN).v $(BUILD)/views_$(1)/$(DESIGN)_pg.v \
  $(foreach mode,$(VIEWS_MODES),$(BUILD)/views_$(1)/$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(BUILD)/views_$(1)/$(DESIGN)_$(corner).lib \
    $(BUILD)/views_$(1)/run/ports_$(corner).rpt) \
  $(foreach corner,$(VIEWS_CORNERS),$(BUILD)/views_$(1)/run/insertion_$(corner).rpt) \
  $(BUILD)/views_$(1)/run/pins.rst scripts/check_views.py
	python3 scripts/check_views.py --views $(BUILD)/views_$(1) --layout $(VIEWS_LAYOUT_$(1)) --design $(DESIGN) \
	  --constraints constraints --modes $(VIEWS_MODES) --cell-lef $(LEF_FILES) \
	  --lib-ss $(VIEWS_LIBS_ss) --lib-tt $(VIEWS_LIBS_tt) --lib-ff $(VIEWS_LIBS_ff) \
	  --threads $(VIEWS_THREADS) > $$@.log 2>&1 || (grep -E "FAIL|Error" $$@.log; false)
	mv $$@.log $$@
	tail -1 $$@
endef

$(foreach rev,d,$(eval $(call revision_views,$(rev))))
