# ----------------------------------------------------------------------------
# revc_leaves.tcl : clock leaf nets of the base layout and their arrivals
# ----------------------------------------------------------------------------

# Latest rising arrival at the sinks of each leaf net at ss, on the base
# layout's own parasitics, for the choice of the new registers' leaves
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Arrivals are kept only once a full timing update has run
report_worst_slack -max

set out [open $::env(LEAVES_FILE) w]
puts $out "leaf driver sinks earliest_ns latest_ns"
foreach net [get_nets clknet_leaf_*] {
  set earliest 1e9
  set latest -1e9
  set sinks 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
    $paths finish
    incr sinks
  }
  # A leaf whose sinks have no rising arrival in the functional mode (one
  # that only scan clocks) is listed without one and never chosen
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {$latest < 0} {
    puts $out [format "%s %s %d - -" [get_full_name $net] [get_full_name $driver] $sinks]
    continue
  }
  puts $out [format "%s %s %d %.4f %.4f" [get_full_name $net] [get_full_name $driver] $sinks \
               [expr {$earliest * 1e9}] [expr {$latest * 1e9}]]
}
close $out
