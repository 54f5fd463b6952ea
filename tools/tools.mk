# ----------------------------------------------------------------------------
# tools.mk : synthesis and layout commands of the team's tools
# ----------------------------------------------------------------------------

SYNTH_THREADS    ?= 8
SYNTH_PARAMETERS ?=
LAYOUT_THREADS   ?= 8
LAYOUT_EXE        = /usr/local/bin/laypnr

CELL_DIR          = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PLATFORM_DIR      = $(FLOW_HOME)/platforms/sky130hd

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,SRAM_LIBS)
define synthesize
	mkdir -p $(1)
	env SYNTH_OUT=$(abspath $(1)) \
	    DESIGN_NAME=$(DESIGN) \
	    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	    RTL_FILES="$(abspath $(RTL_FILES))" \
	    SDC_FILE=$(abspath constraints/func.sdc) \
	    SLOW_LIB=$(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    SRAM_LIBS="$(abspath $(2))" \
	    TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	    SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    SRAM_LEFS="$(SRAM_LEFS)" \
	    DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	    SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; false)
	grep -h "FLOW-040" $(1)/synth.log || true
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The tree builder's own limit on skew, which it would otherwise spend on
# data paths and so move the port registers off the mean arrival
CTS_TOOL_ARGS = -max_skew 0.25

# The stock flow's stages, run on the layout tool
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
                DESIGN_CONFIG=$(abspath flow/config.mk) \
                WORK_HOME=$(abspath $(BUILD)/work) \
                FLOORPLAN_DIR=$(abspath $(BUILD)/floorplan) \
                VIEWS_DIR=$(abspath $(BUILD)/views) \
                OPENROAD_EXE=$(LAYOUT_EXE) \
                NUM_CORES=$(LAYOUT_THREADS)

# $(call layout_script,SCRIPT,LOG,ARGS..)
define layout_script
	env $(3) $(LAYOUT_EXE) -exit -no_init $(1) > $(2) 2>&1 || (tail -30 $(2); false)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call check_equivalence,BUILD): placed netlist against the RTL
check_equivalence = tools/equivalence.sh $(1)

# $(call check_revisions,GOLDEN,CANDIDATE,WORK,LIBERTY): one final netlist against another
check_revisions = tools/equivalence_revisions.sh $(1) $(2) $(3) $(4)

# $(call prove_mutants,BUILD[ --bad]): surviving mutants equal to the RTL, or faults
# that must come out not equivalent
prove_mutants = tools/mutant_proofs.sh $(1)
