# ----------------------------------------------------------------------------
# write_abstract.tcl : LEF abstract and netlists of a routed layout
# ----------------------------------------------------------------------------

set_thread_count $::env(THREAD_COUNT)
read_db $::env(LAYOUT_DB)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill and tap cells, the masters with supply pins alone
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {[llength $types] && [llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(POWER_NETLIST_FILE)

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# Every used layer is blocked over the whole die, and only the blockages of
# met1 to met4 are kept, so that the top's met5 straps can land on the
# supply pins
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE).full

set source [open $::env(LEF_FILE).full]
set target [open $::env(LEF_FILE) w]
set in_obs 0
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in {met1 met2 met3 met4}}]
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set keep 1
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target
file delete $::env(LEF_FILE).full
