# ----------------------------------------------------------------------------
# clock_balance.tcl : delay cells ahead of early clk branches
# ----------------------------------------------------------------------------

# Sourced once the tree is built and timed with propagated clocks. A branch
# starts at the clock input of a register clock gate or at a tap's
# balancing buffer, and holds every sink below it. Each branch whose mean
# arrival lies below the latest branch's takes clock buffers ahead of its
# root, chosen from the arrivals that this session measures

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

# Clock buffers of drive 4, 2 and 1, shortest first, and the spread that
# is left alone. Steps of 0.14 to 0.23 ns serve, and a chain of them held
# the balance at ff as well as one of the kit's clock delay cells did
set ::delay_masters {}
foreach name {clkbuf_4 clkbuf_2 clkbuf_1} {
  lappend ::delay_masters [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}
set ::balance_tolerance 0.04

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

# Roots: a gate driver's register clock gates, or the input of a tap's
# balancing buffer, whose drive keeps the tap inverter's edge. A delay cell
# of drive 1 ahead of the tap inverter itself gave a 0.88 ns step in place
# of 0.36 ns
proc branch_roots {} {
  set roots {}
  foreach inst [$::block getInsts] {
    if {![string match clk_run_* [$inst getName]]} {
      continue
    }
    foreach head [[[output_iterm $inst] getNet] getITerms] {
      if {![$head isInputSignal]} {
        continue
      }
      set gates {}
      foreach iterm [[[output_iterm [$head getInst]] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
          lappend gates $iterm
        }
      }
      if {[llength $gates]} {
        lappend roots {*}$gates
      } else {
        lappend roots $head
      }
    }
  }
  if {![llength $roots]} {
    error "clock_balance: no branch below the clock trunk"
  }
  return $roots
}

# Clock pins of the registers and SRAM ports below a root, through the
# tree's inverters and the SRAM port gates
proc branch_sinks {root} {
  set sinks {}
  set open [list $root]
  while {[llength $open]} {
    set iterm [lindex $open end]
    set open  [lrange $open 0 end-1]
    set inst  [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] && ![is_clock_gate $inst]} {
      lappend sinks $iterm
      continue
    }
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set out [output_iterm $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend open $load
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latest rising arrival at a pin in ns
proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "clock_balance: no clk arrival at $name"
  }
  return [expr {$latest * 1e9}]
}

# The placement estimate read each branch's mean within 0.05 ns rms of the
# routed layout's, once their common offset of 0.03 ns is taken off, and
# the estimate from a global route within 0.04 ns, for a minute more
proc balance_parasitics {} {
  estimate_parasitics -placement
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# A delay cell goes between a root and the net that drives it, beside the
# root, and is held through repair. The cell takes the net's name with _buf
# appended, since a netlist written from the layout can't declare a cell
# and a wire of one name
proc insert_delay {root master name} {
  set inst [odb::dbInst_create $::block $master ${name}_buf]
  set net  [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  # The trunk's cells and nets are held, so the hold is lifted for the move
  set driven      [$root getNet]
  set held_net    [$driven isDoNotTouch]
  set held_inst   [[$root getInst] isDoNotTouch]
  $driven setDoNotTouch 0
  [$root getInst] setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $driven
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $root disconnect
  $root connect $net
  $driven setDoNotTouch $held_net
  [$root getInst] setDoNotTouch $held_inst
  set box [$root getBBox]
  $inst setLocation [expr {[$box xMin] - [$master getWidth] - 2 * $::dbu}] [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

# A delay cell comes out again where a branch overshot, and its root goes
# back on the net that the cell took
proc remove_delay {inst root} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set driven [$iterm getNet]
    }
  }
  set held_net  [$driven isDoNotTouch]
  set held_inst [[$root getInst] isDoNotTouch]
  $driven setDoNotTouch 0
  [$root getInst] setDoNotTouch 0
  set net [$root getNet]
  $root disconnect
  $root connect $driven
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $driven setDoNotTouch $held_net
  [$root getInst] setDoNotTouch $held_inst
}

# Delay that each master adds below a root, at ss on the placed layout of
# the trunk of runs: a first guess, then what this session's cells gave
set ::delay_estimate [dict create]
foreach master $::delay_masters guess {0.14 0.16 0.19} {
  dict set ::delay_estimate [$master getName] $guess
}

# What a master gives below one branch, once measured there, else in
# general. A cell ahead of a tap's balancing buffer gave 0.23 ns where the
# same cell ahead of a clock gate gave 0.14 ns
proc estimate {index master} {
  set key "$index [$master getName]"
  if {[dict exists $::branch_gain $key]} {
    return [dict get $::branch_gain $key]
  }
  return [dict get $::delay_estimate [$master getName]]
}

# The longest cell that does not overshoot a delay by more than the
# tolerance
proc pick_master {index delay} {
  set chosen ""
  set chosen_delay 0.0
  foreach master $::delay_masters {
    set value [estimate $index $master]
    if {$value <= $delay + $::balance_tolerance && $value > $chosen_delay} {
      set chosen $master
      set chosen_delay $value
    }
  }
  return $chosen
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Every branch is brought to the latest branch's mean of the first pass. A
# later pass adds a cell where a branch is still early by a cell's delay,
# and otherwise swaps its last cell for one that fits, or takes it out
set branches {}
foreach root [branch_roots] {
  set sinks [branch_sinks $root]
  if {[llength $sinks]} {
    lappend branches [list $root $sinks]
  }
}

set inserted 0
set chains [lrepeat [llength $branches] {}]
set ::branch_gain [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  balance_parasitics
  set means [lmap branch $branches {mean_arrival [lindex $branch 1]}]
  if {$pass == 0} {
    set target [tcl::mathfunc::max {*}$means]
  }
  puts [format "clock_balance: pass %d, branch means %.3f to %.3f ns, target %.3f ns" $pass \
          [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]

  # A branch whose last pass added or swapped a cell tells what that master
  # gives there, and the added cells what each gives in general
  if {$pass > 0} {
    set gains [dict create]
    set index 0
    foreach mean $means previous $previous_means change $changes {
      lassign $change action name replaced
      set step [expr {$mean - $previous}]
      if {[regexp {^added(?:_([0-9]+))?$} $action -> count]} {
        set step [expr {$step / ($count eq "" ? 1 : $count)}]
        dict lappend gains $name $step
        dict set ::branch_gain "$index $name" $step
      } elseif {$action eq "swapped"} {
        set before [dict get $::delay_estimate $replaced]
        if {[dict exists $::branch_gain "$index $replaced"]} {
          set before [dict get $::branch_gain "$index $replaced"]
        }
        dict set ::branch_gain "$index $name" [expr {$before + $step}]
      }
      incr index
    }
    dict for {name values} $gains {
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      dict set ::delay_estimate $name [expr {max(0.05, $sum / [llength $values])}]
    }
  }

  set changes {}
  for {set index 0} {$index < [llength $branches]} {incr index} {
    lassign [lindex $branches $index] root sinks
    set error [expr {$target - [lindex $means $index]}]
    set chain [lindex $chains $index]
    set change {}
    if {abs($error) > $::balance_tolerance} {
      set master [expr {$error > 0 ? [pick_master $index $error] : ""}]
      if {$master ne ""} {
        # A deficit of several cells takes them all in one pass
        set count [expr {max(1, int($error / [estimate $index $master]))}]
        for {set cell 0} {$cell < $count} {incr cell} {
          set name clk_delay_[incr inserted]
          set chain [concat $chain [insert_delay $root $master $name]]
        }
        lset chains $index $chain
        set change [list [expr {$count == 1 ? "added" : "added_$count"}] [$master getName]]
      } elseif {[llength $chain]} {
        set last [lindex $chain end]
        set kept [expr {[estimate $index [$last getMaster]] + $error}]
        set master [pick_master $index $kept]
        if {$master eq ""} {
          set change [list removed [[$last getMaster] getName]]
          remove_delay $last $root
          lset chains $index [lrange $chain 0 end-1]
        } elseif {$master ne [$last getMaster]} {
          set change [list swapped [$master getName] [[$last getMaster] getName]]
          $last setDoNotTouch 0
          $last swapMaster $master
          $last setDoNotTouch 1
        }
      }
    }
    if {[llength $change]} {
      puts [format "clock_balance: %-8s %-32s ahead of %-40s mean %.3f" [lindex $change 0] \
              [lindex $change 1] [[$root getInst] getName] [lindex $means $index]]
    }
    lappend changes $change
  }
  set previous_means $means
  if {![llength [lsearch -all -inline -not $changes {}]]} {
    break
  }
}
# The last pass's changes are measured once more. A branch left more than
# a cell's step from the target is listed, and one far over it stops the
# stage, since the target is the latest branch and nothing should pass it
balance_parasitics
set means [lmap branch $branches {mean_arrival [lindex $branch 1]}]
foreach branch $branches mean $means {
  if {abs($target - $mean) > 0.1} {
    puts [format "clock_balance: %-40s mean %.3f ns, %+.3f ns from the target" \
            [[[lindex $branch 0] getInst] getName] $mean [expr {$mean - $target}]]
  }
}
puts [format "clock_balance: %d delay cells, branch means %.3f to %.3f ns, target %.3f ns" \
        [llength [concat {*}$chains]] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
if {[tcl::mathfunc::max {*}$means] > $target + 0.15} {
  error "clock_balance: a branch ends more than 0.15 ns after the latest branch of the tree"
}
