# ----------------------------------------------------------------------------
# report_timing.tcl : slow corner timing of a saved stage
# ----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Summary
puts "setup wns [format %.3f [worst_slack -max]]"
puts "setup tns [format %.3f [total_negative_slack -max]]"
puts "hold wns  [format %.3f [worst_slack -min]]"

# Port budgets
report_checks -path_delay max -from [get_ports {samp_*}] -format end
report_checks -path_delay max -to [get_ports {eq_*}] -format end
report_checks -path_delay max -from [get_ports {reg_*}] -format end
report_checks -path_delay max -to [get_ports {reg_*}] -format end

# Worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
