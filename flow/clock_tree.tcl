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
# 0.79 ns of slew at the tap input at ss. On the trunk of runs a drive of 4
# took 0.68 ns behind a 0.55 pF run, against 0.64 ns for a gate and its
# driver, and its tap carried the latest sinks; a drive of 8 balances them
set ::balance_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]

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
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock_tree: clock gate [$inst getName] drives no net"
  }
  foreach iterm [$net getITerms] {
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
set ::split_distance 800.0

# A gate of 850 registers or more is split wherever they stand, and the
# halves again, up to three rounds: below a gate of 2,659 registers the tree
# took 1.63 ns, below one of 557 about 1.0 ns. Each group holds 100
# registers or more; the FIR's far group of 137 built. With the trunk of
# release 1.5's first layout, a group of 133 stopped the tree builder, whose
# tree did not reach its root; that stops this step, not a silent fault
set ::split_large 850
set ::split_least 100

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

# Splits one gate if its registers call for it; returns 1 if it did. The
# copy is named after the gate with _east, and a number where that name is
# taken
proc split_gate {inst round} {
  set net    [[$inst findITerm GCLK] getNet]
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  lassign [split_groups $iterms] distance west east
  if {[llength $iterms] >= $::split_large} {
    set distance [expr {max($distance, $::split_distance)}]
  }
  if {$distance < $::split_distance || [llength $west] < $::split_least || [llength $east] < $::split_least} {
    return 0
  }
  set suffix east
  if {[$::block findInst [$inst getName]_$suffix] ne "NULL"} {
    set suffix east$round
  }
  set clone [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_$suffix]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set clone_net [odb::dbNet_create $::block [$net getName]_$suffix]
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
  return 1
}

for {set round 0} {$round < 3} {incr round} {
  set splits 0
  foreach inst [$::block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]] && ![drives_macro $inst]} {
      incr splits [split_gate $inst $round]
    }
  }
  if {!$splits} {
    break
  }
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
# Sinks by tap
# ----------------------------------------------------------------------------

# Every register and SRAM port gate on clk goes to a tap, which stands at the
# centre of its sinks. The quadrants of the die give the first groups. A
# register gate takes the place of a tap, since a gate and its own tree take
# about as long as a tap and the tree below it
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
set gate_pins {}
foreach iterm [[$::block findNet clk] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [iterm_xy $iterm] x y
  set side [expr {$x < $centre_x ? "w" : "e"}]
  if {[$iterm getInst] in $gates} {
    lappend gate_pins $iterm
  } elseif {$x > $east_column} {
    dict lappend groups ee $iterm
  } else {
    dict lappend groups [expr {$y < $centre_y ? "s" : "n"}]$side $iterm
  }
}

# Centre of a list of pins
proc pins_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {max(1, [llength $iterms])}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Each sink goes to the tap whose centre is nearest, a few rounds over
proc nearest_taps {groups rounds} {
  set sinks [concat {*}[dict values $groups]]
  for {set round 0} {$round < $rounds} {incr round} {
    set centres [dict map {name members} $groups {pins_centre $members}]
    set groups [dict map {name members} $groups {list}]
    foreach iterm $sinks {
      lassign [iterm_xy $iterm] x y
      set best ""
      set best_distance 1e12
      dict for {name centre} $centres {
        lassign $centre centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
      dict lappend groups $best $iterm
    }
  }
  return [dict filter $groups script {name members} {expr {[llength $members] > 0}}]
}

# A quadrant holds clumps far apart: the south-west one held the input FIFO
# at the west pins and the crossing's registers near the clock pin, 1,400 um
# apart, and its tree took 1.33 ns below the tap for 514 registers. Sinks
# therefore go to the nearest tap, which left the south-west tap 0.82 ns
# above its registers. A group whose two halves still lie more than
# tap_span apart is split in two, up to ten taps, if each half keeps 200
# sinks: with a tap of 134 sinks the tree builder stopped, its tree short
# of its root
set tap_span  600.0
set tap_least 200
set groups [nearest_taps $groups 4]
for {set round 0} {$round < 5 && [dict size $groups] < 10} {incr round} {
  set split 0
  foreach name [dict keys $groups] {
    lassign [split_groups [dict get $groups $name]] distance west east
    if {$distance > $tap_span && [llength $west] >= $tap_least && [llength $east] >= $tap_least &&
        [dict size $groups] < 10} {
      dict set groups $name $west
      dict set groups ${name}${round} $east
      set split 1
    }
  }
  if {!$split} {
    break
  }
  set groups [nearest_taps $groups 4]
}
dict for {name members} $groups {
  lassign [pins_centre $members] x y
  puts [format "tap group %-6s %5d sinks around %7.1f %7.1f" $name [llength $members] $x $y]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Taps at the centres of their groups' sinks
set taps [dict create]
foreach quadrant [dict keys $groups] {
  lassign [pins_centre [dict get $groups $quadrant]] x y
  set tap [trunk_inverter clk_tap_$quadrant [dict get $groups $quadrant] $x $y]
  dict set taps $quadrant $tap
  lassign [iterm_xy [$tap findITerm A]] x y
  dict set balances $quadrant [trunk_cell clk_balance_$quadrant $::balance_cell [list [$tap findITerm A]] \
                                 [expr {$x - 5.0}] $y]
}

# Each gate, or group of gates within 60 um of one another, is driven by an
# inverter of its own beside it, at tap level. Its load is a few gate pins,
# so a drive of 8 serves, and its input adds half the load of a drive of 16
# to the run that feeds it
set ::driver_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set drivers {}
set loads {}
set clusters {}
foreach iterm $gate_pins {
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
  lappend drivers [trunk_cell $name $::driver_cell $cluster [expr {$x - 5.0}] $y]
  lappend loads [[lindex $drivers end] findITerm A]
}
foreach quadrant [dict keys $groups] {
  lappend loads [[dict get $balances $quadrant] findITerm A]
}

# Runs. An inverter at the clock pin carries the clock to the root at the
# die centre. The root drives only splitters beside it, and each splitter
# drives one run: a net over the few trunk loads that lie in one direction.
# A clkinv_16 at ss takes 0.20 ns into 0.15 pF and 0.45 ns into 0.5 pF, and
# a slow edge slows the next cell as much again, so no trunk net carries
# another direction's wire. One branch inverter on each side of the die
# drove 0.66 pF over 2,500 um and gave a 0.70 ns edge (run record of the
# 92.16 MHz grade, section 7). A run of eight loads and 0.55 pF still took
# 0.51 ns, so a run holds 0.45 pF at most; a load of more stands alone. At
# 0.35 pF the root drove twelve splitters, and every sink came later
set run_reach 1700.0
set run_cap   0.45

# Half the perimeter of the box around the centre and the loads: the wire a
# run takes, near enough for a few points
proc run_length {members} {
  set xs [list $::centre_x]
  set ys [list $::centre_y]
  foreach iterm $members {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A run's load: its wire, at 0.216 fF/um as the extracted trunk reads and
# 1.15 times the box's half perimeter as a routed run of eight loads took,
# and its loads' input pins
set ::wire_cap 0.000216
proc run_load {members} {
  set load [expr {1.15 * [run_length $members] * $::wire_cap}]
  foreach iterm $members {
    set master [[$iterm getInst] getMaster]
    set pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$pin eq ""} {
      error "clock_tree: no Liberty pin for [$iterm getInst]"
    }
    set load [expr {$load + [get_property $pin capacitance]}]
  }
  return $load
}

# Loads join the run with which they share the most wire from the centre,
# while the run stays within its reach and its load
set ::centre_x $centre_x
set ::centre_y $centre_y
set runs [lmap iterm $loads {list $iterm}]
while {1} {
  set best {}
  set best_saving 0.0
  for {set first 0} {$first < [llength $runs]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $runs]} {incr second} {
      set joined [concat [lindex $runs $first] [lindex $runs $second]]
      set length [run_length $joined]
      set saving [expr {[run_length [lindex $runs $first]] + [run_length [lindex $runs $second]] - $length}]
      if {$length <= $run_reach && [run_load $joined] <= $run_cap && $saving > $best_saving} {
        set best [list $first $second]
        set best_saving $saving
      }
    }
  }
  if {![llength $best]} {
    break
  }
  lassign $best first second
  set joined [concat [lindex $runs $first] [lindex $runs $second]]
  set runs [lreplace [lreplace $runs $second $second] $first $first $joined]
}

set splitters {}
foreach members $runs {
  set name clk_run_[llength $splitters]
  set x [expr {$centre_x + 8.0 * ([llength $splitters] + 1)}]
  lappend splitters [trunk_inverter $name $members $x $centre_y]
  puts [format "run %-12s %5.0f um %5.3f pF: %s" $name [run_length $members] [run_load $members] \
          [join [lmap iterm $members {[$iterm getInst] getName}] " "]]
}

set root [trunk_inverter clk_root [lmap splitter $splitters {$splitter findITerm A}] $centre_x $centre_y]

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

set trunk_nets [concat clk [lmap inst [concat $entry $root $splitters] {[$inst findITerm Y] getNet}]]
foreach net $trunk_nets {
  set name [expr {$net eq "clk" ? "clk" : [$net getName]}]
  assign_ndr -ndr clock_trunk -net $name
  set_dont_touch [get_nets $name]
}

# The trunk stays as placed through the tree and repair
foreach inst [concat $entry $root $splitters [dict values $taps] [dict values $balances] $drivers] {
  set_dont_touch [get_cells [$inst getName]]
}

# ----------------------------------------------------------------------------
# Tree below the taps
# ----------------------------------------------------------------------------

# The tree builder works on every gated net, the tap nets and reg_clk alone,
# so the trunk stays as placed
set tap_nets [lmap quadrant [dict keys $groups] {[[[dict get $taps $quadrant] findITerm Y] getNet] getName}]
# The tree below keeps to the trunk's inverter family, so that every way from
# the clock pin to a register passes the same kind of cell
set ::env(CTS_ARGS) [list -clk_nets [concat $gated_nets $tap_nets reg_clk] \
                          -buf_list {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
                                     sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(CTS_TOOL_ARGS)
}
puts "tree nets: [lindex $::env(CTS_ARGS) 1]"
