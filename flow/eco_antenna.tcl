# ----------------------------------------------------------------------------
# eco_antenna.tcl : a diode at every pin that OpenROAD's check flags
# ----------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
source $::env(FLOW_DIR)/free_site.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set reach  [expr {round(40.0 * $dbu)}]
set handle [open $::env(PIN_FILE)]
set pins   [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

if {![llength $pins]} {
  puts "eco_antenna: no pin over a ratio"
  write_db $::env(ECO_DB)
  exit
}

remove_fillers
global_route -start_incremental
set nets  [dict create]
set count 0
foreach entry $pins {
  # Plain words: the names hold escaped brackets
  lassign [split $entry " "] net_name pin_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_antenna: no net $net_name"
  }
  set iterm ""
  foreach candidate [$net getITerms] {
    set name "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"
    if {[string map [list \\ ""] $name] eq [string map [list \\ ""] $pin_name]} {
      set iterm $candidate
    }
  }
  if {$iterm eq ""} {
    error "eco_antenna: no pin $pin_name on $net_name"
  }
  set box  [$iterm getBBox]
  set site [nearest_free_site [$diode getWidth] [expr {([$box xMin] + [$box xMax]) / 2}] \
              [expr {([$box yMin] + [$box yMax]) / 2}] $reach]
  if {$site eq ""} {
    error "eco_antenna: no free site within 40 um of $pin_name"
  }
  lassign $site distance left bottom orient
  set inst [odb::dbInst_create $block $diode ANTENNA_ECO_$count]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm DIODE] connect $net
  dict set nets $net_name $net
  puts [format "eco_antenna: diode %d on %s at %.1f um from %s" $count $net_name [expr {$distance / double($dbu)}] $pin_name]
  incr count
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental

set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
                     -output_drc $::env(ECO_DIR)/antenna_drc.rpt]
detailed_route {*}$route_args
check_antennas

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose
puts "eco_antenna: $count diodes added"
write_db $::env(ECO_DB)
