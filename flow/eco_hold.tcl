# ----------------------------------------------------------------------------
# eco_hold.tcl : hold and removal repair on the routed layout
# ----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# One corner and one mode a session, as sign-off times them: with two
# corners loaded, the port delays took the slow mean clock arrival and hid
# the input hold paths at ff. Capture takes every reset from its pin and so
# has removal paths of its own
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(SPEF_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
puts [format "before setup %7.3f hold %7.3f" [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# The drivers of long wires keep their cells through the repair. Hold repair
# otherwise swapped a scan net's driver for a delay cell that could not carry
# its 585 um wire, which read 1.41 ns at ss against the 0.75 ns limit, and
# this session at ff does not see that. A delay cell on a 281 um wire read
# 0.92 ns, so every wire of 150 um or more keeps its driver
set dbu  [$block getDbUnitsPerMicron]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) / double($dbu) < 150.0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
puts "eco: [llength $held] drivers of long wires held"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}

# Diodes that the router's antenna repair put inside a tie cell's padding,
# one site on either side: that repair takes no padding, and such a diode
# stopped the placement check below on a padding fault
proc padded_diodes {block} {
  set site  [[lindex [$block getRows] 0] getSite]
  set reach [$site getWidth]
  set rows  [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  dict for {y cells} $rows {
    set ties {}
    foreach cell $cells {
      if {[[[lindex $cell 2] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        lappend ties $cell
      }
    }
    foreach tie $ties {
      lassign $tie tie_left tie_right
      foreach cell $cells {
        lassign $cell left right inst
        if {[regexp {__diode_} [[$inst getMaster] getName]] &&
            $left < $tie_right + $reach && $right > $tie_left - $reach && $inst ni $found} {
          lappend found $inst
        }
      }
    }
  }
  return $found
}

# Only new and resized cells and those diodes move; the others are locked
# around legalisation
set diodes [padded_diodes $block]
puts "eco: [llength $diodes] diodes inside a tie cell's padding"
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
      $inst in $diodes} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

source $::env(FLOW_DIR)/cell_padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The touched nets lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
                     -output_drc $::env(ECO_DIR)/drc.rpt]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again
if {[check_antennas] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
  check_antennas
}

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

write_db $::env(ECO_DB)
