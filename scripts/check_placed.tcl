# ----------------------------------------------------------------------------
# check_placed.tcl : constraints, macros and supplies of a placed layout
# ----------------------------------------------------------------------------

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# An object that a constraint names but the design lacks is only a warning
# in the timer, so the log of read_sdc is searched for it
set ::clock_tree_built 0
set sdc_log [file join $::env(CHECK_DIR) sdc.log]
sta::redirect_file_begin $sdc_log
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
sta::redirect_file_end
set handle [open $sdc_log]
set unmatched [regexp -all -line {(not found|matches no|no objects)} [read $handle]]
close $handle
if {$unmatched} {
  fail "$unmatched constraint lines name objects that the design lacks (see $sdc_log)"
}

set setup_log [file join $::env(CHECK_DIR) check_setup.log]
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set handle [open $setup_log]
set lines [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

# Spare flip-flops have their clock pins tied and are the only unclocked
# registers allowed; their lines and the count above them are set aside
set spare_pins [lsearch -all -inline -regexp $lines {^\s+spare_c[0-9]+_dff[0-9]+/CLK$}]
set lines      [lsearch -all -inline -not -regexp $lines {^\s+spare_c[0-9]+_dff[0-9]+/CLK$}]
set header     "Warning: There are [llength $spare_pins] unclocked register/latch pins."
if {[llength $spare_pins] && [lindex $lines 0] eq $header} {
  set lines [lrange $lines 1 end]
  puts "note [llength $spare_pins] spare flip-flop clock pins tied, unclocked"
}
if {[llength $lines]} {
  fail "check_setup reports [llength $lines] lines (see $setup_log)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro [$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}

# Each SRAM port gate stands beside the clock pin that it drives. The reach
# allows the keep-out and the legaliser, which moves the gates between the
# solver macros by up to 50 um along their full channel
set gate_reach [expr {$::env(MACRO_KEEPOUT) + 50.0}]
set dbu [$block getDbUnitsPerMicron]
set macro_clocks 0
set gated_clocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^clk[0-9]$} [[$iterm getMTerm] getName]]} {
      continue
    }
    incr macro_clocks
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [regexp {__sdlclkp_} [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq ""} {
      fail "no clock gate drives $pin"
      continue
    }
    incr gated_clocks
    set pin_box  [$iterm getBBox]
    set gate_box [$gate getBBox]
    set gap_x [expr {max(0, max([$gate_box xMin] - [$pin_box xMax], [$pin_box xMin] - [$gate_box xMax]))}]
    set gap_y [expr {max(0, max([$gate_box yMin] - [$pin_box yMax], [$pin_box yMin] - [$gate_box yMax]))}]
    set distance [expr {($gap_x + $gap_y) / double($dbu)}]
    if {$distance > $gate_reach} {
      fail [format "gate %s stands %.1f um from %s, more than %.1f um" [$gate getName] $distance $pin $gate_reach]
    }
  }
}
puts "SRAM port gates beside their pins: $gated_clocks of $macro_clocks"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

puts "placed checks: $failures failed"
if {$failures} {
  exit 1
}
