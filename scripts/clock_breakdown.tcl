# ----------------------------------------------------------------------------
# clock_breakdown.tcl : clk arrival stage by stage at chosen sinks
# ----------------------------------------------------------------------------

# Run in OpenROAD on a DEF: env DEF LEF_FILES LIB_FILES SDC SPEF [RC_RULES]
# The SPEF is read when it exists, else written from extraction with
# RC_RULES, or from the placement estimate without them

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Cut resistances as sign-off sets them; the timer sees extracted wires only
# through a SPEF. Without rules the placement estimate is written instead
if {![file exists $::env(SPEF)] && ![info exists ::env(RC_RULES)]} {
  estimate_parasitics -placement -spef_file $::env(SPEF)
} elseif {![file exists $::env(SPEF)]} {
  foreach {layer ohms} {mcon 9.3  via 4.5  via2 3.41  via3 3.41  via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(SPEF)
}
read_spef $::env(SPEF)
report_worst_slack -max

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

source scripts/clock_arrival.tcl

# Register and SRAM clock pins of clk; clock gates are stages, not sinks
set sinks [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet "[$inst getName]/clk*"] {
      lappend sinks $pin
    }
  }
}
# A pin that the timer reaches by no clock path is listed and left out
set times {}
foreach pin $sinks {
  if {[regexp {sdlclkp} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[catch {arrival $pin} time]} {
    puts "no clk arrival at [get_full_name $pin]"
    continue
  }
  lappend times [list $time $pin]
}
set times [lsort -real -index 0 $times]
puts [format "clk sinks %d, earliest %.3f, median %.3f, latest %.3f ns" [llength $times] \
        [lindex $times 0 0] [lindex $times [expr {[llength $times] / 2}] 0] [lindex $times end 0]]

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Half the perimeter of a net's pins in um
proc net_length {sta_net} {
  set net [sta::sta_to_db_net $sta_net]
  set box [$net getTermBBox]
  return [format "%.0f" [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Total load of a net in fF from the timer's own report, the larger of a
# range. A net whose only load is an SRAM pin has one value, because the
# macro's Liberty gives its pins no rise and fall capacitance
proc net_load {net_name} {
  sta::redirect_string_begin
  report_net -digits 4 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?\s} $text -> least most]} {
    error "clock_breakdown: no capacitance for $net_name"
  }
  set load [expr {$most eq "" ? $least : $most}]
  return [expr {$load * 1000.0}]
}

# The path from the clock port to a sink, one line a stage: the driving cell,
# its delay, the wire delay to the next stage's input, fanout, load, length
proc breakdown {title sink} {
  set stages {}
  set pin $sink
  set edge rise
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[lsearch -exact {A CLK} [get_property $candidate lib_pin_name]] >= 0} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      error "clock_breakdown: no clock input on [get_full_name $cell]"
    }
    # The edge at a stage's input that gives a rising edge at the sink
    set output_edge $edge
    if {[regexp {inv} [get_property $cell ref_name]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set stages [linsert $stages 0 [list $input $driver $pin $net $edge $output_edge]]
    set pin $input
  }

  puts ""
  puts "$title: [get_full_name $sink] at [format %.3f [arrival $sink]] ns"
  puts [format "  %-5s %-34s %-26s %7s %7s %6s %7s %7s" \
          level cell master cell wire fanout load span]
  set port_net [get_nets -of_objects $pin]
  puts [format "  %-5s %-34s %-26s %7s %7.3f %6d %7.1f %7s" port clk "" "" \
          [arrival [lindex $stages 0 0] [lindex $stages 0 4]] \
          [llength [get_pins -of_objects $port_net -filter "direction == input"]] \
          [net_load [get_full_name $port_net]] [net_length $port_net]]
  set level 0
  foreach stage $stages {
    lassign $stage input driver load net input_edge output_edge
    incr level
    set cell [get_cells -of_objects $driver]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    puts [format "  %-5d %-34s %-26s %7.3f %7.3f %6d %7.1f %7s" $level \
            [string range [get_full_name $cell] 0 33] [get_property $cell ref_name] \
            [expr {[arrival $driver $output_edge] - [arrival $input $input_edge]}] \
            [expr {[arrival $load $output_edge] - [arrival $driver $output_edge]}] \
            $fanout [net_load [get_full_name $net]] [net_length $net]]
  }
}

# ----------------------------------------------------------------------------
# Chosen sinks
# ----------------------------------------------------------------------------

breakdown latest [lindex $times end 1]
breakdown median [lindex $times [expr {[llength $times] / 2}] 1]

# The latest sink behind every clock gate
set latest_by_gate [dict create]
foreach entry $times {
  lassign $entry time pin
  set gate ""
  set walk $pin
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $walk] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {sdlclkp} [get_property $cell ref_name]]} {
      set gate [get_full_name $cell]
      break
    }
    set walk [get_pins -of_objects $cell -filter "lib_pin_name == A"]
  }
  if {$gate ne ""} {
    dict set latest_by_gate $gate $pin
    dict incr sinks_by_gate $gate
  }
}
foreach gate [lsort [dict keys $latest_by_gate]] {
  breakdown "gate $gate ([dict get $sinks_by_gate $gate] sinks), latest" [dict get $latest_by_gate $gate]
}

# ----------------------------------------------------------------------------
# SRAM ports against their capture registers
# ----------------------------------------------------------------------------

# A read leaves the macro after its clock falls and is captured at the next
# rising edge, so each port's clock pin is compared with the registers that
# its data outputs reach through buffers and inverters
proc capture_pins {macro port} {
  set pins {}
  set level {}
  foreach iterm [$macro getITerms] {
    if {[regexp "^dout${port}\\\[" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend level [$iterm getNet]
    }
  }
  for {set step 0} {$step < 16 && [llength $level]} {incr step} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        set outputs [lsearch -all -inline [lmap other [$inst getITerms] {$other isOutputSignal}] 1]
        set inputs  [lsearch -all -inline [lmap other [$inst getITerms] {$other isInputSignal}] 1]
        if {[[$inst getMaster] isSequential]} {
          lappend pins [get_pins "[$inst getName]/CLK"]
        } elseif {[llength $outputs] == 1 && [llength $inputs] == 1} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set level $next
  }
  return $pins
}

puts ""
puts [format "  %-40s %8s %5s %8s %8s %8s %6s" "SRAM clock pin" arrival regs earliest mean latest early]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {0 1} {
    set clock_pin [get_pins "[$inst getName]/clk$port"]
    set captures [lmap pin [capture_pins $inst $port] {arrival $pin}]
    if {![llength $captures]} {
      error "clock_breakdown: no register captures [get_full_name $clock_pin]"
    }
    set sum 0.0
    foreach capture $captures {
      set sum [expr {$sum + $capture}]
    }
    set mean [expr {$sum / [llength $captures]}]
    set time [arrival $clock_pin]
    puts [format "  %-40s %8.3f %5d %8.3f %8.3f %8.3f %6.3f" [get_full_name $clock_pin] $time [llength $captures] \
            [tcl::mathfunc::min {*}$captures] $mean [tcl::mathfunc::max {*}$captures] [expr {$mean - $time}]]
  }
}
