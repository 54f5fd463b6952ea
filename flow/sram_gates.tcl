# ----------------------------------------------------------------------------
# sram_gates.tcl : sites of the SRAM port clock gates
# ----------------------------------------------------------------------------

# Each port gate stands just outside its macro's keep-out, in front of the
# clock pin that it drives, so that the gated net stays a few microns long.
# Returns the gate's lower-left point in um, the macro edge and the pin, or
# nothing for a cell that is no SRAM port gate
proc sram_gate_point {gate} {
  if {![regexp {__sdlclkp_} [[$gate getMaster] getName]]} {
    return {}
  }
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set keepout $::env(MACRO_KEEPOUT)
  set margin  2.0
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    return {}
  }
  if {[llength $sinks] > 1} {
    error "sram_gates: [$gate getName] clocks [llength $sinks] macro pins"
  }
  set iterm     [lindex $sinks 0]
  set inst      [$iterm getInst]
  set macro_box [$inst getBBox]

  # The macro edge nearest the pin, and the point beyond the keep-out
  set pin_box [$iterm getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set left    [expr {[$macro_box xMin] / double($dbu)}]
  set right   [expr {[$macro_box xMax] / double($dbu)}]
  set bottom  [expr {[$macro_box yMin] / double($dbu)}]
  set top     [expr {[$macro_box yMax] / double($dbu)}]
  set edge    [lindex [lsort -real -index 0 [list \
                 [list [expr {$pin_x - $left}] west] [list [expr {$right - $pin_x}] east] \
                 [list [expr {$pin_y - $bottom}] south] [list [expr {$top - $pin_y}] north]]] 0 1]
  set width   [expr {[[$gate getMaster] getWidth] / double($dbu)}]
  set height  [expr {[[$gate getMaster] getHeight] / double($dbu)}]
  switch $edge {
    west  { set x [expr {$left - $keepout - $margin - $width}]
            set y [expr {$pin_y - $height / 2}] }
    east  { set x [expr {$right + $keepout + $margin}]
            set y [expr {$pin_y - $height / 2}] }
    south { set x [expr {$pin_x - $width / 2}]
            set y [expr {$bottom - $keepout - $margin - $height}] }
    north { set x [expr {$pin_x - $width / 2}]
            set y [expr {$top + $keepout + $margin}] }
  }
  return [list $x $y $edge "[$inst getName]/[[$iterm getMTerm] getName]"]
}

source $::env(FLOW_DIR)/free_site.tcl

# Legalisation can push a gate tens of microns off its point, out of a
# crowded row. Before the tree, each gate more than RETURN_UM off its point
# moves to the nearest free legal site, found among the rows within
# SEARCH_UM; no other cell moves, so the placement stays as it is
proc return_sram_gates {{return_um 10.0} {search_um 40.0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moves {}
  foreach gate [$block getInsts] {
    set point [sram_gate_point $gate]
    if {$point eq ""} {
      continue
    }
    lassign $point x y
    set at [$gate getLocation]
    set off [expr {hypot([lindex $at 0] / double($dbu) - $x, [lindex $at 1] / double($dbu) - $y)}]
    if {$off > $return_um} {
      lappend moves [list $gate $x $y $off]
    }
  }
  if {![llength $moves]} {
    return
  }

  foreach move $moves {
    lassign $move gate x y off
    set best [nearest_free_site [[$gate getMaster] getWidth] [expr {round($x * $dbu)}] \
                [expr {round($y * $dbu)}] [expr {round($search_um * $dbu)}] $gate]
    if {$best eq ""} {
      puts [format "SRAM gate %s stays %.1f um off its point: no free site within %.0f um" [$gate getName] $off $search_um]
      continue
    }
    lassign $best distance left bottom orient
    $gate setOrient $orient
    $gate setLocation $left $bottom
    puts [format "SRAM gate %s back from %.1f to %.1f um off its point" [$gate getName] $off [expr {$distance / double($dbu)}]]
  }
}
