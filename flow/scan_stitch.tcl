# ----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by location
# ----------------------------------------------------------------------------

# Registers of one clock in a U from the south edge: up the west half of their
# strip and down the east half, in bands that alternate direction
proc order_chain {insts} {
  set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set up {}
  set down {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$x <= $middle} {
      set key [expr {$row % 2 ? -$x : $x}]
      lappend up [list $row $key $inst]
    } else {
      set key [expr {$row % 2 ? $x : -$x}]
      lappend down [list [expr {-$row}] $key $inst]
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $up]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $down]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# A synchronizer's first stage shifts straight into its own second stage, so
# that its output reaches no other register
proc join_stages {chain no_end} {
  set members [dict create]
  foreach inst $chain {
    dict set members $inst 1
  }
  set follows [dict create]
  set second [dict create]
  foreach inst $chain {
    if {![regexp $no_end [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set next [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $members $next]} {
        dict set follows $inst $next
        dict set second $next 1
        break
      }
    }
  }
  set order {}
  foreach inst $chain {
    if {[dict exists $second $inst]} {
      continue
    }
    lappend order $inst
    if {[dict exists $follows $inst]} {
      lappend order [dict get $follows $inst]
    }
  }
  return $order
}

# Nor does a first stage end a chain, so the last register that neither is
# one nor follows one moves to the end
proc move_end {chain no_end} {
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    set inst [lindex $chain $index]
    set before [lindex $chain [expr {$index - 1}]]
    if {![regexp $no_end [$inst getName]] && ![regexp $no_end [$before getName]]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "scan_stitch: no register can end the chain"
}

# The pin that scan_out takes its value from, past a port buffer
proc output_load {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      if {[llength [[$iterm getNet] getITerms]] == 1} {
        return $input
      }
    }
  }
  return [$block findBTerm $port]
}

# The last register of a chain has no reset, or stands behind a clock gate or
# a memory's capture, so scan_out passes it only in scan mode and is low
# after reset otherwise
proc scan_out_gate {index net load} {
  set block [ord::get_db_block]
  set gate  [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2] "scan_out_gate_$index"]
  set out   [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm X] connect $out
  set box [$load getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED

  # A port tied low in the RTL has no port buffer yet
  if {[$load getTypeName] ne "dbBTerm"} {
    $load connect $out
    return
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$index"]
  set port   [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm A] connect $out
  [$buffer findITerm X] connect $port
  $load connect $port
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# The net that a chain starts from, past a port buffer, which an unread
# scan input has not got yet
proc input_net {index} {
  set block [ord::get_db_block]
  set port  [$block findBTerm "scan_in\[$index\]"]
  set net   [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set iterm [lindex $loads 0]
    if {[regexp {__buf_\d+$} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set out    [odb::dbNet_create $block "scan_in_buffered_$index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $out
}

proc stitch {index chain} {
  set block [ord::get_db_block]
  set first [lindex $chain 0]
  [$first findITerm SCD] connect [input_net $index]
  set previous $first
  foreach inst [lrange $chain 1 end] {
    [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
    set previous $inst
  }
  scan_out_gate $index [[$previous findITerm Q] getNet] [output_load "scan_out\[$index\]"]
  puts [format "scan chain %d: %5d registers, %s to %s" $index [llength $chain] \
    [$first getName] [$previous getName]]
}

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set no_end       $::env(SCAN_NO_END)
set core_chains  7

set core {}
foreach cell [all_registers -clock clk -edge_triggered] {
  set inst [$block findInst [get_full_name $cell]]
  if {[regexp {__s\w*df} [[$inst getMaster] getName]]} {
    lappend core $inst
  }
}
set register {}
foreach cell [all_registers -clock reg_clk -edge_triggered] {
  set inst [$block findInst [get_full_name $cell]]
  if {[regexp {__s\w*df} [[$inst getMaster] getName]]} {
    lappend register $inst
  }
}

set scan_count 0
foreach inst [$block getInsts] {
  if {[regexp {__s\w*df} [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {$scan_count != [llength $core] + [llength $register]} {
  error "scan_stitch: $scan_count scan registers, [llength $core] on clk and [llength $register] on reg_clk"
}

# ----------------------------------------------------------------------------
# Chains 0 to 6 on clk, 7 on reg_clk
# ----------------------------------------------------------------------------

# Strips of equal count from west to east
set by_x [lsort -integer -index 0 [lmap inst $core {list [lindex [$inst getLocation] 0] $inst}]]
set total [llength $by_x]
set strips {}
set strip_of [dict create]
for {set index 0} {$index < $core_chains} {incr index} {
  set from [expr {$index * $total / $core_chains}]
  set to   [expr {($index + 1) * $total / $core_chains - 1}]
  set strip [lmap entry [lrange $by_x $from $to] {lindex $entry 1}]
  lappend strips $strip
  foreach inst $strip {
    dict set strip_of $inst $index
  }
}

# A synchronizer's second stage joins its first stage's strip where the
# strip edge falls between them
set joined [dict create]
foreach inst $core {
  if {![regexp $no_end [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" || ![dict exists $strip_of $next]} {
      continue
    }
    set from [dict get $strip_of $next]
    set to   [dict get $strip_of $inst]
    if {$from != $to} {
      # The register of the first stage's strip nearest the other strip
      # goes the other way, so that the chains stay balanced
      set swap ""
      set best ""
      foreach other [lindex $strips $to] {
        if {[regexp $no_end [$other getName]] || [dict exists $joined $other]} {
          continue
        }
        set x [lindex [$other getLocation] 0]
        set score [expr {$from > $to ? -$x : $x}]
        if {$best eq "" || $score < $best} {
          set best $score
          set swap $other
        }
      }
      set strip [lindex $strips $from]
      set strip [lreplace $strip [lsearch -exact $strip $next] [lsearch -exact $strip $next]]
      lset strips $from [concat $strip [list $swap]]
      set strip [lindex $strips $to]
      set strip [lreplace $strip [lsearch -exact $strip $swap] [lsearch -exact $strip $swap]]
      lset strips $to [concat $strip [list $next]]
      dict set strip_of $next $to
      dict set strip_of $swap $from
    }
    dict set joined $next 1
    break
  }
}

for {set index 0} {$index < $core_chains} {incr index} {
  stitch $index [move_end [join_stages [order_chain [lindex $strips $index]] $no_end] $no_end]
}
stitch $core_chains [move_end [join_stages [order_chain $register] $no_end] $no_end]

# Ties left without a load
foreach inst [$block getInsts] {
  if {![regexp {__conb_} [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Supplies of the gates and buffers added here
global_connect
