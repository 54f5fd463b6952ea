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

source $::env(FLOW_DIR)/clock_balance.tcl

# Balanced branches take away the skew that the multiply-accumulate paths
# between the lane gates had in their favour, 0.14 ns, and the longer
# branches add derate, so setup here is repaired to a margin of its own.
# Sign-off read setup 0.04 ns below this stage's estimate in release 1.5
repair_timing_helper -setup_margin 0.65

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Spare flip-flops
# ----------------------------------------------------------------------------

# Held as dont_touch only now that the tree stands. A clock pin of a spare
# must still be on its cluster's tie net
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(spare_c[0-9]+)_dff[0-9]+$} [$inst getName] -> cluster]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getName] ne "${cluster}_lo"} {
    error "post_cts: clock pin of [$inst getName] is not on ${cluster}_lo"
  }
  $inst setDoNotTouch 1
  incr spare_flops
}
puts "post_cts: $spare_flops spare flip-flops held, their clock pins tied"
