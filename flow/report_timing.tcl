# ----------------------------------------------------------------------------
# report_timing.tcl : timing of a saved stage at one corner
# ----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Wires by estimate before routing, extracted after it
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(RC_RULES)]} {
  # The timer sees extracted wires only once they come back from a SPEF
  set spef [file rootname $::env(LAYOUT_DB)]_[file rootname [file tail $::env(RC_RULES)]].spef
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Summary
puts "setup wns [format %.3f [worst_slack -max]]"
puts "setup tns [format %.3f [total_negative_slack -max]]"
puts "hold wns  [format %.3f [worst_slack -min]]"
puts "hold tns  [format %.3f [total_negative_slack -min]]"

# Port budgets
report_checks -path_delay max -from [get_ports {samp_*}] -format end
report_checks -path_delay max -to [get_ports {eq_*}] -format end
report_checks -path_delay max -from [get_ports {reg_*}] -format end
report_checks -path_delay max -to [get_ports {reg_*}] -format end

# Worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
