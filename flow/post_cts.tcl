# ----------------------------------------------------------------------------
# post_cts.tcl : port budgets against the tree, timing repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/cell_padding.tcl

# The port delays count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
