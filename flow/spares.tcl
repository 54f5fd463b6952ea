# ----------------------------------------------------------------------------
# spares.tcl : spare cell clusters after global placement
# ----------------------------------------------------------------------------

# Sites come from scripts/spare_plan.py on this placement. Every input of a
# cluster is tied to its tie cell's LO pin, and every output is left open,
# so that a metal change frees them. The flip-flops stay in reset with their
# clock pins tied, and so are never sinks of the clock tree. The gates and
# tie cells are dont_touch from here on; the flip-flops only after the tree,
# since the tree builder stops on a dont_touch register (post_cts.tcl)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Contents of one cluster: name, cell, inputs, output
set spare_cells {
  dff0  dfrtp_1 {D CLK RESET_B} Q
  dff1  dfrtp_1 {D CLK RESET_B} Q
  mux0  mux2_1  {A0 A1 S}       X
  mux1  mux2_1  {A0 A1 S}       X
  nand0 nand2_1 {A B}           Y
  nand1 nand2_1 {A B}           Y
  nor0  nor2_1  {A B}           Y
  nor1  nor2_1  {A B}           Y
  xor0  xor2_1  {A B}           X
  xor1  xor2_1  {A B}           X
  aoi0  a21oi_1 {A1 A2 B1}      Y
  aoi1  a21oi_1 {A1 A2 B1}      Y
  inv0  inv_1   {A}             Y
  inv1  inv_4   {A}             Y
  buf0  buf_1   {A}             X
  buf1  buf_4   {A}             X
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

set plan_def   $::env(RESULTS_DIR)/spare_plan.def
set plan_sites $::env(RESULTS_DIR)/spare_sites.tsv
write_def $plan_def
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
puts [exec python3 $::env(PROJECT_DIR)/scripts/spare_plan.py --def $plan_def --lef {*}$lefs \
        --keepout $::env(MACRO_KEEPOUT) --out $plan_sites \
        --core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc spare_master {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    error "spares: no cell sky130_fd_sc_hd__$name"
  }
  return $master
}

# Cells of a cluster stand in two columns around its site, for the
# legaliser to settle
set clusters 0
set cells    0
set sites    [open $plan_sites]
gets $sites
while {[gets $sites line] >= 0} {
  lassign [split $line "\t"] cluster unit x y
  set prefix spare_c$cluster

  set tie [odb::dbInst_create $block [spare_master conb_1] ${prefix}_tie]
  set lo  [odb::dbNet_create $block ${prefix}_lo]
  [$tie findITerm LO] connect $lo
  $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set index 0
  foreach {name cell inputs output} $spare_cells {
    set inst [odb::dbInst_create $block [spare_master $cell] ${prefix}_$name]
    foreach pin $inputs {
      [$inst findITerm $pin] connect $lo
    }
    set column [expr {$index % 2 ? 6.0 : -6.0}]
    set row    [expr {($index / 2 - 4) * 2.72}]
    $inst setLocation [expr {round(($x + $column) * $dbu)}] [expr {round(($y + $row) * $dbu)}]
    $inst setPlacementStatus PLACED
    if {![string match dff* $name]} {
      $inst setDoNotTouch 1
    }
    incr index
    incr cells
  }
  $lo setDoNotTouch 1
  incr clusters
}
close $sites
global_connect
puts "spares: $clusters clusters, $cells cells and $clusters tie cells"
