# ----------------------------------------------------------------------------
# revc_sinks.tcl : clock arrival at the patch's registers
# ----------------------------------------------------------------------------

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
read_spef $::env(SPEF_FILE)
report_worst_slack -max

# Latest rising arrival at each CLK pin of a patch register, with its leaf
set patch [open $::env(PATCH)]
set count 0
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 1] ne "DFF"} {
    continue
  }
  set inst [lindex $fields 2]
  set pin [get_pins $inst/CLK]
  set leaf [get_full_name [get_nets -of_objects $pin]]
  set latest -1
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  if {$latest < 0} {
    error "revc_sinks: no arrival at $inst/CLK"
  }
  puts [format "revc_sinks: %-12s %-16s %-28s %.3f ns" [lindex $fields 0] $inst $leaf [expr {$latest * 1e9}]]
  incr count
}
close $patch
puts "revc_sinks: $count registers"
