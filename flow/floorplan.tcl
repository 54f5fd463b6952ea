# ----------------------------------------------------------------------------
# floorplan.tcl : scan registers, macros, channel mouths and regions
# ----------------------------------------------------------------------------

# One SRAM, found by its unit and index
proc place_sram {unit index x y orient} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${unit}\\W+\\w*ram\\W+${index}\\W" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "place_sram: [llength $found] macros match $unit ram $index"
  }
  set inst [lindex $found 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# A region that holds the registers driving the given ports
proc place_region {name box ports} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach port [get_ports $ports] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        $group addInst [$iterm getInst]
        incr count
      }
    }
  }
  if {$count != [llength [get_ports $ports]]} {
    error "place_region: $count registers drive the [llength [get_ports $ports]] ports of $name"
  }
  puts "region $name: $count registers"
}

source $::env(FLOW_DIR)/scan_insert.tcl

source $::env(FLOORPLAN_DIR)/macros.tcl
