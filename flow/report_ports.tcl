# ----------------------------------------------------------------------------
# report_ports.tcl : worst port slack by interface at one corner
# ----------------------------------------------------------------------------

set_thread_count $::env(THREAD_COUNT)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF_FILE)

# Port budgets count from the mean clock arrival of the routed tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack by interface
# ----------------------------------------------------------------------------

# The worst port of a group and its slack, or INF where nothing is timed
proc worst_port {ports property} {
  set worst INF
  set name  none
  foreach port $ports {
    set slack [get_property $port $property]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
      set name  [get_full_name $port]
    }
  }
  if {$worst ne "INF"} {
    set worst [format %.3f $worst]
  }
  list $worst $name
}

puts [format "%-14s %9s  %-16s %9s  %-16s" group setup port hold port]
foreach {group patterns} {
  samp_*        {samp_data[*] samp_valid samp_slot}
  eq_*          {eq_i[*] eq_q[*] eq_valid eq_slot}
  reg_*_in      {reg_req reg_write reg_addr[*] reg_wdata[*]}
  reg_*_out     {reg_ack reg_rdata[*]}
  scan_in[0:6]  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  scan_in[7]    {scan_in[7]}
  resets        {rst_n reg_rst_n}
} {
  set ports [get_ports $patterns]
  lassign [worst_port $ports slack_max] setup setup_port
  lassign [worst_port $ports slack_min] hold hold_port
  puts [format "%-14s %9s  %-16s %9s  %-16s" $group $setup $setup_port $hold $hold_port]
}
