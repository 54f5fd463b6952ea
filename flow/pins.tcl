# ----------------------------------------------------------------------------
# pins.tcl : pin placement by edge
# ----------------------------------------------------------------------------

# Ports that match the patterns, in bus order, one step apart along an edge
proc place_edge {edge layer start step patterns} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set right [expr {[$die xMax] / double($dbu)}]
  set top   [expr {[$die yMax] / double($dbu)}]
  set position $start
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    if {![llength $names]} {
      error "place_edge: no port matches $pattern"
    }
    foreach name [lsort -dictionary $names] {
      switch $edge {
        west  { set location [list 0.0 $position] }
        east  { set location [list $right $position] }
        south { set location [list $position 0.0] }
        north { set location [list $position $top] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      set position [expr {$position + $step}]
    }
  }
}

source $::env(FLOORPLAN_DIR)/pins.tcl
