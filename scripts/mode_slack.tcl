# ----------------------------------------------------------------------------
# mode_slack.tcl : worst setup and hold of one mode and corner
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

# The parasitics come in ahead of the constraints, so that the port delays
# take their reference pins from the extracted clock arrivals. They are read
# again afterwards, because a net's reduced model is kept from the first
# arrival query and would miss the loads that the SDC sets
read_spef $::env(SPEF)

# The layout frees scan_en in the functional mode, and operation does not
unset -nocomplain ::env(LAYOUT_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(SPEF)

# Checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst hold path over every group. Its names are taken before any other
# search, which frees the path ends
set worst ""
foreach path [find_timing_paths -path_delay min -group_path_count 1] {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
if {$worst eq ""} {
  error "no hold path in mode $::env(MODE) at $::env(CORNER)"
}
set start [get_full_name [get_property $worst startpoint]]
set end   [get_full_name [get_property $worst endpoint]]

puts [format "mode %s %s setup %.3f hold %.3f from %s to %s" $::env(MODE) $::env(CORNER) \
        [worst_slack -max] [worst_slack -min] $start $end]
