# ----------------------------------------------------------------------------
# hold_causes.tcl : hold repair cells by the cause of their paths
# ----------------------------------------------------------------------------

# Run in OpenROAD: env BEFORE_DEF AFTER_DEF LEF_FILES LIB_FILES SDC SPEF
# ECO_LOG BRANCHES TABLE. The layout before the repair is timed as the repair
# timed it; the one after it is read only for its cells and their connections

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(BEFORE_DEF)

unset -nocomplain ::env(LAYOUT_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
puts [format "before setup %7.3f hold %7.3f" [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Cells added or resized
# ----------------------------------------------------------------------------

set after_db [odb::dbDatabase_create]
foreach lef $::env(LEF_FILES) {
  odb::read_lef $after_db $lef
}
odb::read_def [$after_db getTech] $::env(AFTER_DEF)
set after [[$after_db getChip] getBlock]
set before [ord::get_db_block]

# Fillers come and go with every placement and are left out
set changed {}
foreach inst [$after getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__fill_} $master]} {
    continue
  }
  set old [$before findInst [$inst getName]]
  if {$old eq "NULL"} {
    lappend changed [list $inst new]
  } elseif {[[$old getMaster] getName] ne $master} {
    lappend changed [list $inst resized]
  }
}
puts "cells added or resized: [llength $changed]"

# Names are compared without the escapes that DEF gives them
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Endpoints in a cell's fanout, through buffers, logic and the other new
# cells, as the pin names of the layout before the repair. A few cells feed
# a multiplexer or a gate in front of the register
proc fanout_endpoints {inst} {
  set found {}
  set level {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend level [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set step 0} {$step < 20 && [llength $level] && [dict size $seen] < 2000} {incr step} {
    set next {}
    foreach net $level {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [plain [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || [[$load getMaster] isSequential]} {
          lappend found [plain "[$load getName]/[[$iterm getMTerm] getName]"]
          continue
        }
        foreach other [$load getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set level $next
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Worst hold path of each endpoint
# ----------------------------------------------------------------------------

# The narrowest endpoints first, one path each, then any endpoint of a
# repair cell that is not among them
set ::paths [dict create]

# Early arrival of the rising edge at a launching clock pin
proc early_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    lappend times [[$paths next] arrival]
  }
  $paths finish
  return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] * 1e9 : 0.0}]
}

# Clock pin of the register or SRAM port of a path's start or end
proc clock_pin {pin_of_path} {
  set cell [get_cells -quiet -of_objects $pin_of_path]
  if {$cell eq ""} {
    return ""
  }
  regexp {[a-z]([01])(\[[0-9]+\])?$} [get_property $pin_of_path lib_pin_name] -> port
  if {![info exists port]} {
    set port ""
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin] && ($port eq "" || [get_property $pin lib_pin_name] eq "clk$port")} {
      return $pin
    }
  }
  return ""
}

# One hold path: launch clock arrival (early), capture clock arrival (late),
# data delay from the launching clock pin, and what the check adds
proc keep_path {end} {
  set pin   [plain [get_full_name [get_property $end endpoint]]]
  set capture_pin [clock_pin [get_property $end endpoint]]
  set start [[[$end path] start_path] pin]
  set clock [clock_pin $start]
  set launch   [expr {$clock eq "" ? 0.0 : [early_arrival $clock]}]
  set capture  [expr {[$end target_clk_delay] * 1e9}]
  set arrival  [expr {[$end data_arrival_time] * 1e9}]
  set required [expr {[$end data_required_time] * 1e9}]
  set start_clock [get_property $end startpoint_clock]
  set end_clock   [get_property $end endpoint_clock]
  dict set ::paths $pin [dict create start [plain [get_full_name $start]] slack [expr {[$end slack] * 1e9}] \
                           launch $launch capture $capture data [expr {$arrival - $launch}] \
                           check [expr {$required - $capture}] \
                           start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
                           end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
                           port [expr {$clock eq ""}] \
                           launch_pin [expr {$clock eq "" ? "-" : [plain [get_full_name $clock]]}] \
                           capture_pin [expr {$capture_pin eq "" ? "-" : [plain [get_full_name $capture_pin]]}]]
}

foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  keep_path $end
}
set ranked [lsort -real -index 1 [lmap {pin path} $::paths {list $pin [dict get $path slack]}]]

# The repair pads the ends that meet hold narrowly; the slack of the
# narrowest ones, as many as it names, gives the window it took. WINDOW in
# ns sets another
set file [open $::env(ECO_LOG)]
set log  [read $file]
close $file
if {[regexp {(\d+) endpoints meet hold too narrowly} $log -> narrow]} {
  set window [lindex $ranked [expr {$narrow - 1}] 1]
  puts [format "%d narrowest endpoints: hold slack %.3f to %.3f ns" $narrow [lindex $ranked 0 1] $window]
} elseif {![info exists ::env(WINDOW)]} {
  error "hold_causes: no count of narrow endpoints in $::env(ECO_LOG), and no WINDOW"
}
if {[info exists ::env(WINDOW)]} {
  set window $::env(WINDOW)
  set inside 0
  foreach entry $ranked {
    if {[lindex $entry 1] < $window} {
      incr inside
    }
  }
  puts [format "window %.3f ns: %d endpoints under it" $window $inside]
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Sink table of clock_branches.tcl: branch of each register by its clock pin
set branch [dict create]
set file [open $::env(BRANCHES)]
gets $file
while {[gets $file line] >= 0} {
  lassign $line sink kind time head_at levels below run tap gate port_gate leaf
  if {$kind eq "sram"} {
    set name $port_gate
  } elseif {$gate ne "ungated"} {
    set name $gate
  } else {
    set name $tap
  }
  dict set branch [plain $sink] [list $name $leaf $time]
}
close $file

# Branch of a clk sink; a port or reg_clk pin has none
proc branch_of {pin} {
  if {[dict exists $::branch $pin]} {
    return [dict get $::branch $pin]
  }
  return [list - - 0.0]
}

# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------

# Each cell takes the narrowest endpoint in its fanout. The skew is the
# difference of the two registers' clock arrivals in the sink table, midway
# between early and late. A path that would leave the repair's window with
# no skew is counted as skew, a port or crossing path as such, and the rest
# as short. A cell whose narrowest endpoint lies outside the window is
# counted as wide
set table [open $::env(TABLE) w]
puts $table [format "%-26s %-8s %-30s %-46s %-46s %7s %7s %7s %7s %7s %7s %-12s %-28s %-28s" cell change master \
               endpoint startpoint slack launch capture skew data check cause launch_branch capture_branch]
set counts [dict create]
set by_pin [dict create]
set pairs  [dict create]
foreach entry $changed {
  lassign $entry inst change
  set endpoints [fanout_endpoints $inst]
  set worst ""
  foreach pin $endpoints {
    if {![dict exists $::paths $pin]} {
      set pin_object [sta::find_pin $pin]
      if {$pin_object eq "NULL" || $pin_object eq ""} {
        set pin_object [get_ports -quiet $pin]
      }
      if {$pin_object eq "NULL" || $pin_object eq ""} {
        error "hold_causes: no pin $pin in the layout before the repair"
      }
      set ends [find_timing_paths -path_delay min -to $pin_object -group_path_count 1]
      if {![llength $ends]} {
        continue
      }
      keep_path [lindex $ends 0]
    }
    if {$worst eq "" || [dict get $::paths $pin slack] < [dict get $::paths $worst slack]} {
      set worst $pin
    }
  }
  if {$worst eq ""} {
    set cause none
    puts $table [format "%-26s %-8s %-30s %s" [$inst getName] $change [[$inst getMaster] getName] "no timed endpoint"]
    dict incr counts $cause
    continue
  }
  set path [dict get $::paths $worst]
  dict with path {}
  lassign [branch_of $launch_pin] launch_branch launch_leaf launch_middle
  lassign [branch_of $capture_pin] capture_branch capture_leaf capture_middle
  set skew 0.0
  if {$launch_branch ne "-" && $capture_branch ne "-"} {
    set skew [expr {$capture_middle - $launch_middle}]
  }
  if {$port} {
    set cause port
  } elseif {$start_clock ne $end_clock || $start_clock ne "clk"} {
    set cause crossing
  } elseif {$slack >= $window} {
    set cause wide
  } elseif {$slack + $skew >= $window && $skew > 0} {
    set cause skew
    dict lappend pairs "$launch_branch -> $capture_branch" $skew
  } elseif {$launch_leaf eq $capture_leaf} {
    set cause "short leaf"
  } elseif {$launch_branch eq $capture_branch} {
    set cause "short branch"
  } else {
    set cause short
  }
  dict incr counts $cause
  dict incr by_pin [list $cause [regsub {\[[0-9]+\]$} [file tail $worst] ""]]
  puts $table [format "%-26s %-8s %-30s %-46s %-46s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %-12s %-28s %-28s" \
                 [$inst getName] $change [[$inst getMaster] getName] $worst $start $slack $launch $capture \
                 $skew $data $check [string map {" " _} $cause] $launch_branch $capture_branch]
}
close $table

puts ""
puts "cause           cells"
dict for {cause count} $counts {
  puts [format "%-14s %6d" $cause $count]
}

puts ""
puts "cause          endpoint pin   cells"
foreach key [lsort [dict keys $by_pin]] {
  puts [format "%-14s %-12s %6d" {*}$key [dict get $by_pin $key]]
}

# Skew cells by branch pair, with the median skew
puts ""
puts [format "%-64s %6s %8s %8s" "launch -> capture branch" cells median largest]
set lines {}
dict for {pair skews} $pairs {
  set sorted [lsort -real $skews]
  lappend lines [list $pair [llength $sorted] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}
foreach line [lsort -integer -decreasing -index 1 $lines] {
  puts [format "%-64s %6d %8.3f %8.3f" {*}$line]
}
