# ----------------------------------------------------------------------------
# revb.mk : revision B, an ECO on revision A's final layout
# ----------------------------------------------------------------------------

.PHONY: revb
revb: $(BUILD)/revb/$(DESIGN).gds

REVB_DIR    = $(BUILD)/revb
REVB_INPUTS = $(BUILD)/final/$(DESIGN).odb eco/revb.tcl eco/revb.mk constraints/func.sdc flow/extract.tcl \
              flow/global_route.tcl flow/cell_padding.tcl flow/gds_pins.py tools/tools.mk $(SRAM_VIEWS)
REVB_GDS    = $(wildcard $(PLATFORM_DIR)/gds/*.gds) $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Revision A's database is written with its GDS
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/$(DESIGN).gds ;

$(REVB_DIR)/inputs.sha: $(REVB_INPUTS) .FORCE
	$(stamp)

# The GDS is streamed from the DEF as revision A's is. The technology file's
# LEF paths count from the DEF's folder, so it is written for that folder: a
# DEF streamed with paths that miss loses its vias with only a warning
$(REVB_DIR)/$(DESIGN).gds: $(REVB_DIR)/inputs.sha | $(SRAM_LIBS)
	$(call layout_script,eco/revb.tcl,$(REVB_DIR)/revb.log,\
	  LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_DB=$(BUILD)/final/$(DESIGN).odb ECO_DIR=$(REVB_DIR) \
	  ECO_SDC=constraints/func.sdc SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" LEF_FILES="$(LEF_FILES)" \
	  SLOW_RC=$(SLOW_RC) FAST_RC=$(FAST_RC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow)
	grep -h "^revb:" $(REVB_DIR)/revb.log
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(REVB_DIR)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(REVB_DIR)
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(REVB_DIR)/$(DESIGN).def -rd in_files="$(REVB_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(REVB_DIR)/klayout.lyt -rd out_file=$(REVB_DIR)/merged.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(REVB_DIR)/gds.log 2>&1 || (tail -20 $(REVB_DIR)/gds.log; false)
	python3 flow/gds_pins.py $(REVB_DIR)/merged.gds $@
