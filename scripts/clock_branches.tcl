# ----------------------------------------------------------------------------
# clock_branches.tcl : clk arrival of every sink by branch
# ----------------------------------------------------------------------------

# Run in OpenROAD: env DEF LEF_FILES LIB_FILES SDC SPEF TABLE

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

# Parasitics before and after the constraints, as the hold table reads them,
# so that the port delays take the extracted clock arrivals
read_spef $::env(SPEF)
unset -nocomplain ::env(LAYOUT_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_worst_slack -max

# Trunk cells by the names that the clock tree step gives them
set run_pattern  {^clk_run_[0-9]+_inv$}
set head_pattern {^clk_(tap_[a-z0-9]+|gate_[0-9]+)_inv$}
set gate_pattern {__(sdlclkp|dlclkp)_}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

source scripts/clock_arrival.tcl

# Arrivals count from the clk pin. The timer puts the constraints' driver
# into the arrival at the pin's loads, so that arrival is taken off. It
# differs from the insertion script's pin arrival by the wire from the pin to
# the first inverter
set entry [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]
set port_time [arrival $entry]
puts [format "clk pin arrival %.3f ns at %s" $port_time [get_full_name $entry]]

# ----------------------------------------------------------------------------
# Stages above a pin
# ----------------------------------------------------------------------------

# The cells that drive a pin's net and the nets above it, nearest first, as
# {driver input cell master} per stage; the nets are shared by many sinks
proc stages {pin} {
  set net  [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[info exists ::stages_of($name)]} {
    return $::stages_of($name)
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    set ::stages_of($name) {}
    return {}
  }
  set cell  [get_cells -of_objects $driver]
  set input ""
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $candidate lib_pin_name] in {A CLK}} {
      set input $candidate
    }
  }
  if {$input eq ""} {
    error "clock_branches: no clock input on [get_full_name $cell]"
  }
  set above [stages $input]
  set ::stages_of($name) [linsert $above 0 [list $driver $input [get_full_name $cell] [get_property $cell ref_name]]]
  return $::stages_of($name)
}

# A gate drives an SRAM port when a macro pin hangs on its output
proc drives_macro {cell} {
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set sinks [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet "[$inst getName]/clk*"] {
      lappend sinks $pin
    }
  }
}

# One row a sink: its arrival, the arrival at the head of its branch (its
# register gate, else its tap or gate driver), its cells from the pin and
# below the head, its run, tap, gate, port gate and leaf driver
set table [open $::env(TABLE) w]
puts $table [format "%-48s %-8s %8s %8s %6s %6s %-10s %-12s %-40s %-40s %s" \
               sink kind arrival head_at levels below run tap gate port_gate leaf]
set rows {}
set missing 0
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  if {[regexp $gate_pattern [get_property $cell ref_name]]} {
    continue
  }
  if {[catch {arrival $pin} time]} {
    puts "no clk arrival at [get_full_name $pin]"
    incr missing
    continue
  }
  set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "sram" : "register"}]

  # Walk up to the pin, flipping the edge at every inverter, and name the
  # branch by the first trunk cell, gate and port gate met on the way
  set run       -
  set tap       -
  set gate      ungated
  set port_gate -
  set head_at   0.0
  set below     0
  set edge      rise
  set levels    0
  foreach stage [stages $pin] {
    lassign $stage driver input name master
    incr levels
    if {[regexp $gate_pattern $master]} {
      if {[drives_macro $name]} {
        set port_gate $name
      } elseif {$gate eq "ungated"} {
        set gate    $name
        set head_at [expr {[arrival $driver $edge] - $::port_time}]
        set below   [expr {$levels - 1}]
      }
    }
    if {$tap eq "-" && [regexp $head_pattern $name -> head]} {
      set tap clk_$head
      if {$gate eq "ungated"} {
        set head_at [expr {[arrival $driver $edge] - $::port_time}]
        set below   [expr {$levels - 1}]
      }
    }
    if {$run eq "-" && [regexp $run_pattern $name]} {
      set run [get_full_name [get_nets -of_objects $driver]]
    }
    if {[regexp {inv} $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
  }
  set time [expr {$time - $port_time}]
  set leaf [lindex [stages $pin] 0 2]
  lappend rows [list [get_full_name $pin] $kind $time $head_at $levels $below $run $tap $gate $port_gate $leaf]
  puts $table [format "%-48s %-8s %8.3f %8.3f %6d %6d %-10s %-12s %-40s %-40s %s" [get_full_name $pin] $kind \
                 $time $head_at $levels $below $run $tap $gate $port_gate $leaf]
}
close $table
if {$missing} {
  error "clock_branches: $missing sinks without a clk arrival"
}

# ----------------------------------------------------------------------------
# Summary by branch
# ----------------------------------------------------------------------------

# One line per group: count, earliest, latest, mean sink, mean head arrival
# and levels below the head
proc summary {title rows column {limit 0}} {
  set groups [dict create]
  foreach row $rows {
    dict lappend groups [lindex $row $column] $row
  }
  set lines {}
  dict for {name members} $groups {
    set times [lmap row $members {lindex $row 2}]
    set heads [lmap row $members {lindex $row 3}]
    set below [lmap row $members {lindex $row 5}]
    set count [llength $members]
    lappend lines [list $name $count [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                     [expr {[tcl::mathop::+ {*}$times] / $count}] [expr {[tcl::mathop::+ {*}$heads] / $count}] \
                     [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below]]
  }
  set lines [lsort -integer -decreasing -index 1 $lines]
  if {$limit} {
    set lines [lrange $lines 0 [expr {$limit - 1}]]
  }
  puts ""
  puts [format "%-40s %6s %8s %8s %8s %8s %7s" $title sinks earliest latest mean head below]
  foreach line [lsort -real -index 4 $lines] {
    lassign $line name count earliest latest mean head least most
    puts [format "%-40s %6d %8.3f %8.3f %8.3f %8.3f %3d-%-3d" $name $count $earliest $latest $mean $head $least $most]
  }
}

set times [lsort -real -index 2 $rows]
puts ""
puts [format "clk sinks %d, earliest %.3f, latest %.3f, spread %.3f, mean %.3f ns from the pin" [llength $times] \
        [lindex $times 0 2] [lindex $times end 2] [expr {[lindex $times end 2] - [lindex $times 0 2]}] \
        [expr {[tcl::mathop::+ {*}[lmap row $times {lindex $row 2}]] / [llength $times]}]]

set registers [lsearch -all -inline -index 1 $rows register]
set ungated   [lsearch -all -inline -index 8 $registers ungated]
set gated     [lsearch -all -inline -index 8 -not $registers ungated]
set srams     [lsearch -all -inline -index 1 $rows sram]
summary run $rows 6
summary "tap or gate driver" $rows 7
summary "ungated registers by tap" $ungated 7
summary "clock gate, 12 largest" $gated 8 12
summary "SRAM port gate" $srams 9

# Earliest sinks by branch, and the path of the earliest one
set early [lrange $times 0 99]
summary "100 earliest sinks by tap" $early 7
summary "100 earliest sinks by gate" $early 8
puts ""
puts "earliest sink [lindex $times 0 0]"
set pin  [get_pins [lindex $times 0 0]]
set edge rise
set path {}
foreach stage [stages $pin] {
  lassign $stage driver input name master
  set load [get_full_name [get_nets -of_objects $driver]]
  set path [linsert $path 0 [format "  %-36s %-28s %8.3f %5d" $name $master \
                               [expr {[arrival $driver $edge] - $port_time}] \
                               [llength [get_pins -of_objects [get_nets $load] -filter "direction == input"]]]]
  if {[regexp {inv} $master]} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
}
puts [join $path \n]
