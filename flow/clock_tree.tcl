# ----------------------------------------------------------------------------
# clock_tree.tcl : clk trunk from the die centre, gates and tree
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/cell_padding.tcl

set ::block       [ord::get_db_block]
set ::dbu         [$::block getDbUnitsPerMicron]
set ::keepout     $::env(MACRO_KEEPOUT)

# The trunk is built of inverters, which take about half the delay of a
# clock buffer of the same drive at ss; every sink sees four of them
set ::trunk_cell  [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]

# A gate delays its registers by about as much as this buffer, which stands
# in front of each tap to balance the two kinds of branch. A drive of 1 read
# 0.79 ns of slew at the tap input at ss. With a drive of 2 the tap trees
# carried the latest sinks at 10.850 ns, and a drive of 4 took 0.04 ns off
set ::balance_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]

# A point moved out of every macro and its keep-out, to the nearest edge
proc clear_of_macros {x y} {
  set core [$::block getCoreArea]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box    [$inst getBBox]
    set left   [expr {[$box xMin] / double($::dbu) - $::keepout - 5}]
    set right  [expr {[$box xMax] / double($::dbu) + $::keepout + 5}]
    set bottom [expr {[$box yMin] / double($::dbu) - $::keepout - 5}]
    set top    [expr {[$box yMax] / double($::dbu) + $::keepout + 5}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                    [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    set inside {}
    foreach move $moves {
      lassign $move distance new_x new_y
      if {$new_x * $::dbu > [$core xMin] && $new_x * $::dbu < [$core xMax] &&
          $new_y * $::dbu > [$core yMin] && $new_y * $::dbu < [$core yMax]} {
        lappend inside $move
      }
    }
    lassign [lindex [lsort -real -index 0 $inside] 0] distance x y
  }
  return [list $x $y]
}

# One cell of the trunk, placed at x y, driving the given pins. The net takes
# the name and the cell the name with its kind appended, because a netlist
# written from the layout can't declare a cell and a wire of one name
proc trunk_cell {name master iterms x y} {
  lassign [clear_of_macros $x $y] x y
  set kind [expr {[regexp {clkinv} [$master getName]] ? "inv" : "buf"}]
  set inst [odb::dbInst_create $::block $master ${name}_$kind]
  set net  [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [[lindex $iterms 0] getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] \
                    [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  puts [format "trunk %-20s at %7.1f %7.1f driving %d pins" [$inst getName] $x $y [llength $iterms]]
  return $inst
}

proc trunk_inverter {name iterms x y} {
  return [trunk_cell $name $::trunk_cell $iterms $x $y]
}

# Centre of a pin in microns
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Far registers of the FIR
# ----------------------------------------------------------------------------

# The FIR's wt_addr registers are placed beside the solver RAMs, 1,100 um
# from the rest of the FIR. They are moved beside the nearest other FIR
# register and legalised before the tree is built, because the tree builder
# pads every branch of a gate to the longest one
set fir_reach 1200.0
set fir_net   [[[$::block findInst u_fir_gate.u_cell] findITerm GCLK] getNet]

set pins  {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$fir_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins $iterm
  }
}
set centre_x [expr {$sum_x / [llength $pins]}]
set centre_y [expr {$sum_y / [llength $pins]}]

set near_pins {}
set far_pins  {}
foreach iterm $pins {
  lassign [iterm_xy $iterm] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > $fir_reach} {
    lappend far_pins $iterm
  } else {
    lappend near_pins $iterm
  }
}

foreach iterm $far_pins {
  lassign [iterm_xy $iterm] x y
  set nearest [lindex [lsort -real -index 0 [lmap other $near_pins {
    lassign [iterm_xy $other] other_x other_y
    list [expr {abs($other_x - $x) + abs($other_y - $y)}] [$other getInst]
  }]] 0 1]
  set register [$iterm getInst]
  $register setLocation {*}[$nearest getLocation]
  puts [format "pulled %-32s from %7.1f %7.1f beside %s" [$register getName] $x $y [$nearest getName]]
}

detailed_placement

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gate that clocks an SRAM port stays beside the macro's pin, where
# placement put it, and its clock input is a sink of its quadrant's tap like
# the registers that capture the macro's data
proc drives_macro {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# A register gate whose registers stand in two groups far apart gets a
# second gate for the farther group, with the same enables. The estimator's
# chip window sits at the west pins and its sums near the die centre,
# 1,500 um apart, and one tree over both took eight levels below the gate
set split_distance 800.0

# Each group holds 200 registers or more. A split of the FIR's gate for a
# group of 133 registers stopped the tree builder (CTS-0900 on the north-west
# tap's tree), and so small a group takes a shallow tree anyway
set split_least 200

proc split_groups {iterms} {
  set points [lmap iterm $iterms {iterm_xy $iterm}]
  lassign [lindex [lsort -real -index 0 $points] 0] west_x west_y
  lassign [lindex [lsort -real -index 0 $points] end] east_x east_y
  for {set round 0} {$round < 10} {incr round} {
    set west {}
    set east {}
    foreach iterm $iterms point $points {
      lassign $point x y
      if {abs($x - $west_x) + abs($y - $west_y) <= abs($x - $east_x) + abs($y - $east_y)} {
        lappend west $iterm
      } else {
        lappend east $iterm
      }
    }
    foreach side {west east} {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [set $side] {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [expr {max(1, [llength [set $side]])}]
      set ${side}_x [expr {$sum_x / $count}]
      set ${side}_y [expr {$sum_y / $count}]
    }
  }
  return [list [expr {abs($west_x - $east_x) + abs($west_y - $east_y)}] $west $east]
}

foreach inst [$::block getInsts] {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]] || [drives_macro $inst]} {
    continue
  }
  set net    [[$inst findITerm GCLK] getNet]
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  lassign [split_groups $iterms] distance west east
  if {$distance < $split_distance || [llength $west] < $split_least || [llength $east] < $split_least} {
    continue
  }
  set clone [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_east]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set clone_net [odb::dbNet_create $::block [$net getName]_east]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net
  foreach iterm $east {
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation {*}[$inst getLocation]
  $clone setPlacementStatus PLACED
  $clone setDoNotTouch [$inst isDoNotTouch]
  puts [format "split %-36s %5d west, %5d east, %6.0f um apart" [$inst getName] [llength $west] [llength $east] $distance]
}

# Each other gate moves to the centre of its registers, so that its own tree
# starts in the middle of them; legalisation after the tree settles it
set gated_nets {}
set gates      {}
set sram_gates {}
foreach inst [$::block getInsts] {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
    continue
  }
  if {[drives_macro $inst]} {
    lappend sram_gates $inst
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($sum_x / $count * $::dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($sum_y / $count * $::dbu - [$master getHeight] / 2.0)}]
  lappend gated_nets [$net getName]
  lappend gates $inst
  puts [format "gate %-40s %5d registers" [$inst getName] $count]
}
puts "SRAM port gates: [llength $sram_gates]"

# ----------------------------------------------------------------------------
# Sinks by quadrant
# ----------------------------------------------------------------------------

# Every register and SRAM port gate on clk goes to the tap of its quadrant
# of the die, and a tap stands at the centre of its sinks. A register gate
# takes the place of a tap, since a gate and its own tree take about as long
# as a tap and the tree below it
set die      [$::block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $::dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $::dbu}]

# The sinks east of the ring macros, the solver RAMs' capture registers and
# port gates, take a fifth tap of their own. On the south-east tap they
# stretched its tree over 1,500 um, 1.79 ns below the tap against 1.35 ns
# on the others
set east_column 0
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_buffer.* [$inst getName]]} {
    set east_column [expr {max($east_column, [[$inst getBBox] xMax] / double($::dbu) + $::keepout)}]
  }
}

set groups [dict create sw {} nw {} se {} ne {} ee {}]
set gate_pins [dict create w {} e {}]
foreach iterm [[$::block findNet clk] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [iterm_xy $iterm] x y
  set side [expr {$x < $centre_x ? "w" : "e"}]
  if {[$iterm getInst] in $gates} {
    dict lappend gate_pins $side $iterm
  } elseif {$x > $east_column} {
    dict lappend groups ee $iterm
  } else {
    dict lappend groups [expr {$y < $centre_y ? "s" : "n"}]$side $iterm
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Taps at the centres of their quadrants' sinks
set taps [dict create]
foreach quadrant {sw nw se ne ee} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [dict get $groups $quadrant] {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [dict get $groups $quadrant]]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set tap [trunk_inverter clk_tap_$quadrant [dict get $groups $quadrant] $x $y]
  dict set taps $quadrant $tap
  dict set balances $quadrant [trunk_cell clk_balance_$quadrant $::balance_cell [list [$tap findITerm A]] \
                                 [expr {$x - 5.0}] $y]
}

# Each gate, or group of gates within 60 um of one another, is driven by an
# inverter of its own beside it, at tap level
set drivers {}
set side_loads [dict create w {} e {}]
foreach side {w e} {
  set clusters {}
  foreach iterm [dict get $gate_pins $side] {
    lassign [iterm_xy $iterm] x y
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [iterm_xy [lindex $clusters $index 0]] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) < 60.0} {
        lset clusters $index [concat [lindex $clusters $index] $iterm]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $iterm]
    }
  }
  foreach cluster $clusters {
    lassign [iterm_xy [lindex $cluster 0]] x y
    set name clk_gate_[llength $drivers]
    lappend drivers [trunk_inverter $name $cluster [expr {$x - 5.0}] $y]
    dict lappend side_loads $side [[lindex $drivers end] findITerm A]
  }
}

# A branch inverter on each side of the die's centre line, between its taps.
# On the east side the gate drivers get a branch inverter of their own at
# their centre: one branch for both drove 604 fF over 2,244 um there, 0.6 ns
# at ss, once the split gates had added their drivers. The same on the west
# side put the latest sink 0.06 ns later
set branches {}
foreach side {w e} {
  set south [dict get $balances s$side]
  set north [dict get $balances n$side]
  set x [expr {([lindex [$south getLocation] 0] + [lindex [$north getLocation] 0]) / 2.0 / $::dbu}]
  set loads [list [$south findITerm A] [$north findITerm A]]
  if {$side eq "e"} {
    lappend loads [[dict get $balances ee] findITerm A]
  }
  set gate_loads [dict get $side_loads $side]
  if {$side eq "w" || ![llength $gate_loads]} {
    lappend branches [trunk_inverter clk_branch_$side [concat $loads $gate_loads] $x $centre_y]
    continue
  }
  lappend branches [trunk_inverter clk_branch_$side $loads $x $centre_y]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $gate_loads {
    lassign [iterm_xy $iterm] load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
  }
  set count [llength $gate_loads]
  lappend branches [trunk_inverter clk_branch_${side}_gates $gate_loads [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set root [trunk_inverter clk_root [lmap branch $branches {$branch findITerm A}] $centre_x $centre_y]

# The root is fed from an inverter at the clock pin, since the port's own
# driver cannot carry the wire to the centre
set pin_box [[lindex [[$::block findBTerm clk] getBPins] 0] getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}]
set entry_y [expr {[[$::block getCoreArea] yMin] / double($::dbu) + 10.0}]
set entry [trunk_inverter clk_entry [list [$root findITerm A]] $entry_x $entry_y]

global_connect

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# Double width and spacing on the trunk layers
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}

set trunk_nets [concat clk [lmap inst [concat $entry $root $branches] {[$inst findITerm Y] getNet}]]
foreach net $trunk_nets {
  set name [expr {$net eq "clk" ? "clk" : [$net getName]}]
  assign_ndr -ndr clock_trunk -net $name
  set_dont_touch [get_nets $name]
}

# The trunk stays as placed through the tree and repair
foreach inst [concat $entry $root $branches [dict values $taps] [dict values $balances] $drivers] {
  set_dont_touch [get_cells [$inst getName]]
}

# ----------------------------------------------------------------------------
# Tree below the taps
# ----------------------------------------------------------------------------

# The tree builder works on every gated net, the tap nets and reg_clk alone,
# so the trunk stays as placed
set tap_nets [lmap quadrant {sw nw se ne ee} {[[[dict get $taps $quadrant] findITerm Y] getNet] getName}]
# The tree below keeps to the trunk's inverter family, so that every way from
# the clock pin to a register passes the same kind of cell
set ::env(CTS_ARGS) [list -clk_nets [concat $gated_nets $tap_nets reg_clk] \
                          -buf_list {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
                                     sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(CTS_TOOL_ARGS)
}
puts "tree nets: [lindex $::env(CTS_ARGS) 1]"
