# ----------------------------------------------------------------------------
# config.mk : layout settings of roughy_irc by stage
# ----------------------------------------------------------------------------

export FLOW_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR     := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME      = roughy_irc
export DESIGN_NICKNAME  = roughy_irc
export PLATFORM         = sky130hd
export SDC_FILE         = $(PROJECT_DIR)/constraints/func.sdc
export CONSTRAINTS_SDC  = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

SRAMS                   = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR                = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR            = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The SRAM Liberty is a run-time copy without its 0.04 ns pin limit, which
# the constraints replace, and the LEF a copy with a gate area on each input,
# which the kit's LEF lacks, so that antenna repair protects those pins
export ADDITIONAL_LEFS  = $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lef)
export ADDITIONAL_LIBS  = $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS   = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

include $(FLOORPLAN_DIR)/outline.mk

export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export MACRO_KEEPOUT      = 10

export MIN_ROUTING_LAYER  = met1
export MAX_ROUTING_LAYER  = met4
export IO_PLACER_H        = met3
export IO_PLACER_V        = met2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Registers that never end a chain
export SCAN_NO_END        = first_stage

# Shift paths are timed and repaired beside the functional ones
export LAYOUT_SCAN_EN_FREE = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.50

# Timing-driven global placement buffered its own way and kept about 9,700
# buffers; without it the repair steps after placement close timing with
# about 3,300 fewer cells in the final layout and the same setup slack
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/cell_padding.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/detail_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/antenna.tcl
export SKIP_ANTENNA_REPAIR    = 1
