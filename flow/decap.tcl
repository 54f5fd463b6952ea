# ----------------------------------------------------------------------------
# decap.tcl : decoupling capacitance before detailed routing
# ----------------------------------------------------------------------------

# The amounts are derived in the plan (Decoupling capacitance). Capacitance
# per cell is an estimate: the gate oxide of the cell's two transistors, from
# the kit's cell netlist and the oxide thickness of its device models
set decap_cells {
  sky130_fd_sc_hd__decap_12 12 55.3
  sky130_fd_sc_hd__decap_8   8 33.8
}
set block_target_pf 1190.0
set macro_target_pf   33.0

# Bins of bin_um, weighted by their cells' area, twice for a bin that holds
# a covariance lane, the solver, the ring's read capture or a clock gate,
# which are filled first. The bins within macro_ring of a macro share its
# own amount. A bin gives decap at most half of its free sites, and each gap
# keeps margin_sites clear at both ends, for the hold repair and later ECOs
set bin_um       40.0
set macro_ring   20.0
set margin_sites 2
set priority     {{^u_lane} {^u_solver\.} {^u_buffer\.rd_data} {lclkp}}

# The flow sources this file inside a procedure, whose frame the procedures
# below reach by level
set ::decap_frame [info level]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set bin   [expr {round($bin_um * $dbu)}]
set rows  [$block getRows]
set site  [[[lindex $rows 0] getSite] getWidth]
set row_h [[[lindex $rows 0] getSite] getHeight]

proc bin_of {x y} {
  upvar #$::decap_frame core core bin bin
  return [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
}

# ----------------------------------------------------------------------------
# Cells by bin
# ----------------------------------------------------------------------------

set weight [dict create]
set rank   [dict create]
set spans  [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros $box
    continue
  }
  set pad [expr {[$master getName] eq "sky130_fd_sc_hd__conb_1" ? $site : 0}]
  dict lappend spans [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
  if {[$master getType] ne "CORE" || [string match spare_c* [$inst getName]]} {
    continue
  }
  set key [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  dict set weight $key [expr {([dict exists $weight $key] ? [dict get $weight $key] : 0.0) + $area}]
  set name "[$inst getName] [$master getName]"
  for {set index 0} {$index < [llength $priority]} {incr index} {
    if {[regexp [lindex $priority $index] $name] && (![dict exists $rank $key] || [dict get $rank $key] > $index)} {
      dict set rank $key $index
    }
  }
}
dict for {key area} $weight {
  if {[dict exists $rank $key]} {
    dict set weight $key [expr {2.0 * $area}]
  }
}

# ----------------------------------------------------------------------------
# Free sites by bin
# ----------------------------------------------------------------------------

# Gaps between cells along each row, cut at the bins' edges
set free  [dict create]
set gaps  [dict create]
foreach row $rows {
  set box  [$row getBBox]
  set y    [$box yMin]
  # Row segments cut round the macros share their y
  set used {}
  if {[dict exists $spans $y]} {
    foreach span [dict get $spans $y] {
      if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
        lappend used $span
      }
    }
  }
  set used [lsort -integer -index 0 $used]
  lappend used [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach span $used {
    lassign $span left right
    set left [expr {min($left, [$box xMax])}]
    if {$left > $x} {
      # Cut at the bins' edges
      set start $x
      while {$start < $left} {
        set key   [bin_of $start $y]
        set edge  [expr {[$core xMin] + ([lindex $key 0] + 1) * $bin}]
        set end   [expr {min($left, $edge)}]
        dict incr free $key [expr {($end - $start) / $site}]
        set first [expr {$start == $x ? $start + $margin_sites * $site : $start}]
        set last  [expr {$end == $left ? $end - $margin_sites * $site : $end}]
        set first [expr {[$box xMin] + int(ceil(($first - [$box xMin]) / double($site))) * $site}]
        if {$last > $first} {
          dict lappend gaps $key [list $row $first $last]
        }
        set start $end
      }
    }
    set x [expr {max($x, $right)}]
  }
}

# ----------------------------------------------------------------------------
# Amount by bin
# ----------------------------------------------------------------------------

set cell_pf [expr {[lindex $decap_cells 2] / 1000.0}]
set per_site_pf [expr {$cell_pf / [lindex $decap_cells 1]}]
proc capacity {key} {
  upvar #$::decap_frame free free per_site_pf per_site_pf
  return [expr {[dict exists $free $key] ? [dict get $free $key] / 2 * $per_site_pf : 0.0}]
}

# Each macro's amount, spread over the bins of its ring by their free sites
set extra [dict create]
foreach box $macros {
  set ring [expr {round($macro_ring * $dbu)}]
  lassign [bin_of [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}]] c0 r0
  lassign [bin_of [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]] c1 r1
  set ring_bins {}
  set ring_free 0
  for {set c $c0} {$c <= $c1} {incr c} {
    for {set r $r0} {$r <= $r1} {incr r} {
      if {[dict exists $free [list $c $r]]} {
        lappend ring_bins [list $c $r]
        incr ring_free [dict get $free [list $c $r]]
      }
    }
  }
  foreach key $ring_bins {
    set share [expr {$macro_target_pf * [dict get $free $key] / double($ring_free)}]
    dict set extra $key [expr {([dict exists $extra $key] ? [dict get $extra $key] : 0.0) + $share}]
  }
}

# The scale of the weights that meets the block's amount, by bisection
proc amount {key scale} {
  upvar #$::decap_frame weight weight extra extra
  set want [expr {([dict exists $weight $key] ? $scale * [dict get $weight $key] : 0.0)
                  + ([dict exists $extra $key] ? [dict get $extra $key] : 0.0)}]
  return [expr {min([capacity $key], $want)}]
}
set target [expr {$block_target_pf + [llength $macros] * $macro_target_pf}]
set low  0.0
set high 1.0
for {set step 0} {$step < 60} {incr step} {
  set scale [expr {($low + $high) / 2}]
  set total 0.0
  foreach key [dict keys $free] {
    set total [expr {$total + [amount $key $scale]}]
  }
  if {$total < $target} {
    set low $scale
  } else {
    set high $scale
  }
}
set scale $high

# ----------------------------------------------------------------------------
# Placement, busiest bins first
# ----------------------------------------------------------------------------

set order {}
foreach key [dict keys $free] {
  set first [expr {[dict exists $rank $key] ? [dict get $rank $key] : [llength $priority]}]
  set area  [expr {[dict exists $weight $key] ? [dict get $weight $key] : 0.0}]
  lappend order [list $first [expr {-$area}] $key]
}
set order [lsort -real -index 1 $order]
set order [lsort -integer -index 0 $order]

set placed [dict create]
set in_bin [dict create]
set count  0
set total  0.0

# Decap into a bin's gaps, up to want fF, from the gaps' left ends
proc fill_bin {key want} {
  upvar #$::decap_frame gaps gaps decap_cells decap_cells block block site site placed placed in_bin in_bin count count total total
  set left $want
  set open {}
  foreach gap [dict get $gaps $key] {
    lassign $gap row x last
    foreach {name sites femto} $decap_cells {
      set width [expr {$sites * $site}]
      while {$left > $femto / 2 && $x + $width <= $last} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] decap_$count]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        set x     [expr {$x + $width}]
        set left  [expr {$left - $femto}]
        set total [expr {$total + $femto}]
        dict incr placed $name
        incr count
      }
    }
    lappend open [list $row $x $last]
  }
  dict set gaps $key $open
  dict set in_bin $key [expr {([dict exists $in_bin $key] ? [dict get $in_bin $key] : 0.0) + $want - $left}]
}

# The gaps' ends leave each bin short of its amount, so a second pass tops
# the bins up in the same order, to their capacity, until the target is met
foreach entry $order {
  set key [lindex $entry 2]
  if {[dict exists $gaps $key] && [amount $key $scale] > 0} {
    fill_bin $key [expr {[amount $key $scale] * 1000.0}]
  }
}
foreach entry $order {
  set key   [lindex $entry 2]
  set short [expr {$target * 1000.0 - $total}]
  if {$short <= 0} {
    break
  }
  if {[dict exists $gaps $key] && [dict exists $in_bin $key]} {
    fill_bin $key [expr {min($short, [capacity $key] * 1000.0 - [dict get $in_bin $key])}]
  }
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set free_sites 0
dict for {key sites} $free {
  incr free_sites $sites
}
set decap_sites 0
foreach {name sites femto} $decap_cells {
  if {[dict exists $placed $name]} {
    incr decap_sites [expr {[dict get $placed $name] * $sites}]
  }
}
puts [format "decap: %d cells, %.1f pF estimated on each rail pair, target %.1f pF" $count [expr {$total / 1000.0}] $target]
dict for {name number} $placed {
  puts [format "decap: %-28s %6d" $name $number]
}
puts [format "decap: free sites %d before, %d after (%.1f%% of the free sites kept, %.3f mm2)" \
        $free_sites [expr {$free_sites - $decap_sites}] [expr {100.0 * ($free_sites - $decap_sites) / $free_sites}] \
        [expr {($free_sites - $decap_sites) * $site * $row_h / double($dbu * $dbu) / 1e6}]]
check_placement -verbose
