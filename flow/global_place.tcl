# ----------------------------------------------------------------------------
# global_place.tcl : scan stitching and region release after placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl

# The output region steers global placement only. The legalizer treats it as
# a fence and would evict every repair buffer that lands inside, so it goes
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# SRAM port gates
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/sram_gates.tcl

set gates 0
foreach gate [$block getInsts] {
  set point [sram_gate_point $gate]
  if {$point eq ""} {
    continue
  }
  lassign $point x y edge pin
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  incr gates
  puts [format "SRAM gate %-44s %-5s of %s at %7.1f %7.1f" [$gate getName] $edge $pin $x $y]
}

# Every clock pin of every macro must have its gate
set macro_clocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_clocks [llength [lsearch -all -regexp [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] {^clk[0-9]$}]]
  }
}
if {$gates != $macro_clocks} {
  error "global_place: $gates SRAM gates for $macro_clocks macro clock pins"
}
puts "SRAM gates placed: $gates"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/spares.tcl
