# ----------------------------------------------------------------------------
# revb.tcl : revision B output pins, an ECO on revision A
# ----------------------------------------------------------------------------

set_thread_count $::env(LAYOUT_THREADS)

# Parasitics at both corners, extracted as sign-off extracts them: in
# OpenROAD, from the layout written as a DEF, with sign-off's rules and cut
# resistances, and read back. The layout tool's own extractor gives 4% more
# capacitance at tt and differs by up to 37% on single nets
proc extract_corners {label} {
  set def $::env(ECO_DIR)/${label}.def
  write_def $def
  foreach {corner rules} [list ss $::env(SLOW_RC) ff $::env(FAST_RC)] {
    set spef $::env(ECO_DIR)/${label}_${corner}.spef
    set ::env(DEF_FILE)  $def
    set ::env(RC_RULES)  $rules
    set ::env(SPEF_FILE) $spef
    if {[catch {exec openroad -exit -no_init $::env(FLOW_DIR)/extract.tcl > $::env(ECO_DIR)/extract_${label}_${corner}.log 2>@1} message]} {
      error "revb: extraction of $label at $corner failed: $message"
    }
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  puts [format "revb: %-12s setup %7.3f ns at ss, hold %7.3f ns at ff, slew %d, capacitance %d" \
          $label [worst_slack -max -corner ss] [worst_slack -min -corner ff] \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Revision A's layout
# ----------------------------------------------------------------------------

define_corners ss ff
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(LAYOUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Cut resistances in ohms, as sign-off sets them
foreach {layer ohms} {mcon 9.3  via 4.5  via2 3.41  via3 3.41  via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_corners reva

# The port budgets count from the mean clock arrival of the extracted tree.
# The port loads that the constraints set are timed only once the wires are
# read again
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_DIR)/reva_${corner}.spef
}
report_slack "revision A"
report_checks -path_delay max -corner ss -to [get_ports eq_*] -format end
report_checks -path_delay min -corner ff -to [get_ports eq_*] -format end

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Starting cells, for the change counts, and the fill to restore
set masters   [dict create]
set locations [dict create]
set fill      [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill [$master getName] 1
    continue
  }
  dict set masters   [$inst getName] [$master getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Layer and pitch of the south edge
# ----------------------------------------------------------------------------

# The moved pins take the layer, size and closest pitch of the south pins
set south_x {}
set layers  {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        lappend south_x [expr {([$box xMin] + [$box xMax]) / 2}]
        dict set layers [[$box getTechLayer] getName] 1
        set pin_width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        set pin_depth [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
      }
    }
  }
}
if {[dict size $layers] != 1} {
  error "revb: south pins lie on [dict size $layers] layers ([dict keys $layers])"
}
set pin_layer [dict keys $layers]
set south_x   [lsort -integer -unique $south_x]
set pitch     {}
foreach left [lrange $south_x 0 end-1] right [lrange $south_x 1 end] {
  if {$pitch eq {} || $right - $left < $pitch} {
    set pitch [expr {$right - $left}]
  }
}
puts [format "revb: %s pins at a pitch of %.3f um, %.3f x %.3f um" \
        $pin_layer [expr {$pitch / double($dbu)}] $pin_width $pin_depth]

# ----------------------------------------------------------------------------
# Output pins to the north edge
# ----------------------------------------------------------------------------

# Bus order as on revision A's east edge, from west to east
set ports {}
foreach pattern {eq_valid eq_slot eq_i[*] eq_q[*]} {
  set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  if {![llength $names]} {
    error "revb: no port matches $pattern"
  }
  lappend ports {*}$names
}

# Centred above the registers that drive the bus
set registers [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
set centre 0.0
foreach register $registers {
  set box    [[$block findInst [get_full_name $register]] getBBox]
  set centre [expr {$centre + ([$box xMin] + [$box xMax]) / 2.0}]
}
set centre [expr {$centre / [llength $registers]}]

# On the south pins' grid, so that every pin sits on a track
set origin [lindex $south_x 0]
set first  [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}]
set first  [expr {$origin + round(($first - $origin) / $pitch) * $pitch}]
set last   [expr {$first + ([llength $ports] - 1) * $pitch}]
if {$last > [$die xMax] - $pitch} {
  set first [expr {$first - ($last - [$die xMax] + $pitch)}]
}
puts [format "revb: %d registers centred at x %.3f um, pins from x %.3f um" \
        [llength $registers] [expr {$centre / $dbu}] [expr {$first / double($dbu)}]]

set top [expr {[$die yMax] / double($dbu)}]
set x   $first
foreach name $ports {
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$x / double($dbu)}] $top] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# ----------------------------------------------------------------------------
# Fill removal and incremental global route
# ----------------------------------------------------------------------------

remove_fillers
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

# The moved nets lose their wires to the east edge
foreach name $ports {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
                     -output_drc $::env(ECO_DIR)/drc.rpt]
detailed_route {*}$route_args

# Timing of the moved pins
extract_corners routed
report_slack "pins moved"
report_checks -path_delay max -corner ss -to [get_ports $ports] -format end
report_checks -path_delay min -corner ff -to [get_ports $ports] -format end

# ----------------------------------------------------------------------------
# Repair where timing or limits are missed
# ----------------------------------------------------------------------------

# Cells added or resized since revision A
proc changed_cells {} {
  global masters
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend changed $inst
      }
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Every other cell is locked, so that legalization moves only these
proc legalize {changed} {
  set free [dict create]
  foreach inst $changed {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(FLOW_DIR)/cell_padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Misses that call for a repair round
set slew_misses     [sta::max_slew_violation_count]
set capacity_misses [sta::max_capacitance_violation_count]
set setup_slack     [worst_slack -max -corner ss]
set hold_slack      [worst_slack -min -corner ff]

if {$slew_misses || $capacity_misses || $setup_slack < 0 || $hold_slack < 0} {
  global_route -start_incremental
  # The repair aims a fifth below the limits, because the extracted wires of
  # the longer output routes read slower than the router's estimate that the
  # repair sees; a single round at the limits left two output pins over it
  if {$slew_misses || $capacity_misses} {
    repair_design -slew_margin 20 -cap_margin 20
  }
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0.0
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 0.0 -setup_margin 0.0
  }

  set changed [changed_cells]
  legalize $changed

  # Every net of a new or resized cell is routed again
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "revb: [llength $changed] cells added or resized, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route {*}$route_args

  extract_corners repaired
  report_slack "repaired"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Rerouted long nets can break the rule again, so repair and routing take
# up to three rounds. Diodes are legalized like any new cell
set antennas [check_antennas]
set round    0
while {$antennas > 0 && $round < 3} {
  repair_antennas -iterations 5 -ratio_margin 30
  legalize [changed_cells]
  detailed_route {*}$route_args
  set antennas [check_antennas]
  incr round
}
puts "revb: $antennas antenna violations after $round repair rounds"

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement [dict keys $fill]
global_connect
check_placement -verbose

# Router violations
set router_violations 0
set report [open $::env(ECO_DIR)/drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr router_violations
  }
}
close $report
puts "revb: $router_violations router violations"

# ----------------------------------------------------------------------------
# Change counts
# ----------------------------------------------------------------------------

set added   0
set resized 0
set moved   0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set present $name 1
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $masters] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
puts "revb: cells added $added, resized $resized, moved $moved, removed $removed"

# ----------------------------------------------------------------------------
# Revision B's views
# ----------------------------------------------------------------------------

# The netlist leaves out cells without logic, as revision A's does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}

write_db      $::env(ECO_DIR)/roughy_irc.odb
write_def     $::env(ECO_DIR)/roughy_irc.def
write_verilog -remove_cells $physical $::env(ECO_DIR)/roughy_irc.v
