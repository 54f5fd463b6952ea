----------------------------------------------------------------------------
revisions_ab.patch : chip FIFO and apply copy mended in revisions A and B
----------------------------------------------------------------------------

Applied by scripts/releases.mk to the tree of commit b8a23d9 (release 1.3).
A strobe that drops the tracked slot takes that slot's FIFO words back and
voids the code load of a replaced chip 0 (9-word FIFO), and the transfer
set is loaded at the edge that raises apply. The floorplan takes the cell
area of release 1.3's netlist, so that the outline stays the one fixed at
RTL freeze. The clock tree takes revision D's trunk of runs, its split
gates and its balance by measured arrival, and a quadrant of 850 sinks or
more is split in two, since on the mended RTL release 1.3's tree missed the
insertion limit. The check of the views compares the model's shortest
clock path with the earliest clock pin, the SRAMs' included, as revision
D's does, since on the balanced tree an SRAM's clock pin comes first.
Written as the difference of the changed files against that commit. The
tree's run table (runs/signoff.csv) holds the figures of the mended
revisions' sign-off run.

diff --git a/Makefile b/Makefile
index f5fa27e..0e74cb2 100644
--- a/Makefile
+++ b/Makefile
@@ -87,8 +87,12 @@ floorplan: $(BUILD)/floorplan/$(DESIGN).def
 $(BUILD)/floorplan/inputs.sha: $(FLOORPLAN_INPUTS) .FORCE
 	$(stamp)
 
+# The outline of release 1.3, fixed at RTL freeze: the cell area of that
+# release's netlist, which gives a die of 3,030.02 x 2,026.40 um
+FREEZE_CELL_AREA = 614330
+
 $(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/inputs.sha | $(SRAM_LIBS)
-	python3 flow/floorplan.py --netlist $(BUILD)/synth/$(DESIGN).v --keepout $(MACRO_KEEPOUT) \
+	python3 flow/floorplan.py --netlist $(BUILD)/synth/$(DESIGN).v --cell-area $(FREEZE_CELL_AREA) --keepout $(MACRO_KEEPOUT) \
 	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
 	  --out $(BUILD)/floorplan
 	mkdir -p $(RESULTS)
@@ -147,7 +151,7 @@ endef
 cts: $(BUILD)/cts/$(DESIGN).def
 
 $(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).def constraints/func.sdc flow/config.mk flow/clock_tree.tcl \
-                         flow/post_cts.tcl flow/cell_padding.tcl tools/tools.mk .FORCE
+                         flow/clock_balance.tcl flow/post_cts.tcl flow/cell_padding.tcl tools/tools.mk .FORCE
 	$(stamp)
 
 $(BUILD)/cts/$(DESIGN).def: $(BUILD)/cts/inputs.sha | $(SRAM_LIBS)
diff --git a/flow/clock_balance.tcl b/flow/clock_balance.tcl
new file mode 100644
index 0000000..94f2be8
--- /dev/null
+++ b/flow/clock_balance.tcl
@@ -0,0 +1,348 @@
+# ----------------------------------------------------------------------------
+# clock_balance.tcl : delay cells ahead of early clk branches
+# ----------------------------------------------------------------------------
+
+# Sourced once the tree is built and timed with propagated clocks. A branch
+# starts at the clock input of a register clock gate or at a tap's
+# balancing buffer, and holds every sink below it. Each branch whose mean
+# arrival lies below the latest branch's takes clock buffers ahead of its
+# root, chosen from the arrivals that this session measures
+
+set ::block [ord::get_db_block]
+set ::dbu   [$::block getDbUnitsPerMicron]
+
+# Clock buffers of drive 4, 2 and 1, shortest first, and the spread that
+# is left alone. Steps of 0.14 to 0.23 ns serve, and a chain of them held
+# the balance at ff as well as one of the kit's clock delay cells did
+set ::delay_masters {}
+foreach name {clkbuf_4 clkbuf_2 clkbuf_1} {
+  lappend ::delay_masters [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
+}
+set ::balance_tolerance 0.04
+
+# ----------------------------------------------------------------------------
+# Branches
+# ----------------------------------------------------------------------------
+
+proc output_iterm {inst} {
+  foreach iterm [$inst getITerms] {
+    if {[$iterm isOutputSignal]} {
+      return $iterm
+    }
+  }
+  return ""
+}
+
+proc is_clock_gate {inst} {
+  return [string match *dlclkp* [[$inst getMaster] getName]]
+}
+
+# Roots: a gate driver's register clock gates, or the input of a tap's
+# balancing buffer, whose drive keeps the tap inverter's edge. A delay cell
+# of drive 1 ahead of the tap inverter itself gave a 0.88 ns step in place
+# of 0.36 ns
+proc branch_roots {} {
+  set roots {}
+  foreach inst [$::block getInsts] {
+    if {![string match clk_run_* [$inst getName]]} {
+      continue
+    }
+    foreach head [[[output_iterm $inst] getNet] getITerms] {
+      if {![$head isInputSignal]} {
+        continue
+      }
+      set gates {}
+      foreach iterm [[[output_iterm [$head getInst]] getNet] getITerms] {
+        if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
+          lappend gates $iterm
+        }
+      }
+      if {[llength $gates]} {
+        lappend roots {*}$gates
+      } else {
+        lappend roots $head
+      }
+    }
+  }
+  if {![llength $roots]} {
+    error "clock_balance: no branch below the clock trunk"
+  }
+  return $roots
+}
+
+# Clock pins of the registers and SRAM ports below a root, through the
+# tree's inverters and the SRAM port gates
+proc branch_sinks {root} {
+  set sinks {}
+  set open [list $root]
+  while {[llength $open]} {
+    set iterm [lindex $open end]
+    set open  [lrange $open 0 end-1]
+    set inst  [$iterm getInst]
+    set master [$inst getMaster]
+    if {[$master isBlock] || [$master isSequential] && ![is_clock_gate $inst]} {
+      lappend sinks $iterm
+      continue
+    }
+    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
+      continue
+    }
+    set out [output_iterm $inst]
+    if {$out eq "" || [$out getNet] eq "NULL"} {
+      continue
+    }
+    foreach load [[$out getNet] getITerms] {
+      if {[$load isInputSignal]} {
+        lappend open $load
+      }
+    }
+  }
+  return $sinks
+}
+
+# ----------------------------------------------------------------------------
+# Arrivals
+# ----------------------------------------------------------------------------
+
+# Latest rising arrival at a pin in ns
+proc arrival {iterm} {
+  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
+  set vertex [lindex [[sta::find_pin $name] vertices] 0]
+  set latest ""
+  set paths [$vertex path_iterator rise max]
+  while {[$paths has_next]} {
+    set time [[$paths next] arrival]
+    if {$latest eq "" || $time > $latest} {
+      set latest $time
+    }
+  }
+  $paths finish
+  if {$latest eq ""} {
+    error "clock_balance: no clk arrival at $name"
+  }
+  return [expr {$latest * 1e9}]
+}
+
+# The placement estimate read each branch's mean within 0.05 ns rms of the
+# routed layout's, once their common offset of 0.03 ns is taken off, and
+# the estimate from a global route within 0.04 ns, for a minute more
+proc balance_parasitics {} {
+  estimate_parasitics -placement
+}
+
+proc mean_arrival {sinks} {
+  set sum 0.0
+  foreach iterm $sinks {
+    set sum [expr {$sum + [arrival $iterm]}]
+  }
+  return [expr {$sum / [llength $sinks]}]
+}
+
+# ----------------------------------------------------------------------------
+# Delay cells
+# ----------------------------------------------------------------------------
+
+# A delay cell goes between a root and the net that drives it, beside the
+# root, and is held through repair. The cell takes the net's name with _buf
+# appended, since a netlist written from the layout can't declare a cell
+# and a wire of one name
+proc insert_delay {root master name} {
+  set inst [odb::dbInst_create $::block $master ${name}_buf]
+  set net  [odb::dbNet_create $::block $name]
+  $net setSigType CLOCK
+  # The trunk's cells and nets are held, so the hold is lifted for the move
+  set driven      [$root getNet]
+  set held_net    [$driven isDoNotTouch]
+  set held_inst   [[$root getInst] isDoNotTouch]
+  $driven setDoNotTouch 0
+  [$root getInst] setDoNotTouch 0
+  foreach iterm [$inst getITerms] {
+    if {[$iterm isInputSignal]} {
+      $iterm connect $driven
+    } elseif {[$iterm isOutputSignal]} {
+      $iterm connect $net
+    }
+  }
+  $root disconnect
+  $root connect $net
+  $driven setDoNotTouch $held_net
+  [$root getInst] setDoNotTouch $held_inst
+  set box [$root getBBox]
+  $inst setLocation [expr {[$box xMin] - [$master getWidth] - 2 * $::dbu}] [$box yMin]
+  $inst setPlacementStatus PLACED
+  $inst setDoNotTouch 1
+  return $inst
+}
+
+# A delay cell comes out again where a branch overshot, and its root goes
+# back on the net that the cell took
+proc remove_delay {inst root} {
+  foreach iterm [$inst getITerms] {
+    if {[$iterm isInputSignal]} {
+      set driven [$iterm getNet]
+    }
+  }
+  set held_net  [$driven isDoNotTouch]
+  set held_inst [[$root getInst] isDoNotTouch]
+  $driven setDoNotTouch 0
+  [$root getInst] setDoNotTouch 0
+  set net [$root getNet]
+  $root disconnect
+  $root connect $driven
+  $inst setDoNotTouch 0
+  odb::dbInst_destroy $inst
+  odb::dbNet_destroy $net
+  $driven setDoNotTouch $held_net
+  [$root getInst] setDoNotTouch $held_inst
+}
+
+# Delay that each master adds below a root, at ss on the placed layout of
+# the trunk of runs: a first guess, then what this session's cells gave
+set ::delay_estimate [dict create]
+foreach master $::delay_masters guess {0.14 0.16 0.19} {
+  dict set ::delay_estimate [$master getName] $guess
+}
+
+# What a master gives below one branch, once measured there, else in
+# general. A cell ahead of a tap's balancing buffer gave 0.23 ns where the
+# same cell ahead of a clock gate gave 0.14 ns
+proc estimate {index master} {
+  set key "$index [$master getName]"
+  if {[dict exists $::branch_gain $key]} {
+    return [dict get $::branch_gain $key]
+  }
+  return [dict get $::delay_estimate [$master getName]]
+}
+
+# The longest cell that does not overshoot a delay by more than the
+# tolerance
+proc pick_master {index delay} {
+  set chosen ""
+  set chosen_delay 0.0
+  foreach master $::delay_masters {
+    set value [estimate $index $master]
+    if {$value <= $delay + $::balance_tolerance && $value > $chosen_delay} {
+      set chosen $master
+      set chosen_delay $value
+    }
+  }
+  return $chosen
+}
+
+# ----------------------------------------------------------------------------
+# Balance
+# ----------------------------------------------------------------------------
+
+# Every branch is brought to the latest branch's mean of the first pass. A
+# later pass adds a cell where a branch is still early by a cell's delay,
+# and otherwise swaps its last cell for one that fits, or takes it out
+set branches {}
+foreach root [branch_roots] {
+  set sinks [branch_sinks $root]
+  if {[llength $sinks]} {
+    lappend branches [list $root $sinks]
+  }
+}
+
+set inserted 0
+set chains [lrepeat [llength $branches] {}]
+set ::branch_gain [dict create]
+for {set pass 0} {$pass < 6} {incr pass} {
+  balance_parasitics
+  set means [lmap branch $branches {mean_arrival [lindex $branch 1]}]
+  if {$pass == 0} {
+    set target [tcl::mathfunc::max {*}$means]
+  }
+  puts [format "clock_balance: pass %d, branch means %.3f to %.3f ns, target %.3f ns" $pass \
+          [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
+
+  # A branch whose last pass added or swapped a cell tells what that master
+  # gives there, and the added cells what each gives in general
+  if {$pass > 0} {
+    set gains [dict create]
+    set index 0
+    foreach mean $means previous $previous_means change $changes {
+      lassign $change action name replaced
+      set step [expr {$mean - $previous}]
+      if {[regexp {^added(?:_([0-9]+))?$} $action -> count]} {
+        set step [expr {$step / ($count eq "" ? 1 : $count)}]
+        dict lappend gains $name $step
+        dict set ::branch_gain "$index $name" $step
+      } elseif {$action eq "swapped"} {
+        set before [dict get $::delay_estimate $replaced]
+        if {[dict exists $::branch_gain "$index $replaced"]} {
+          set before [dict get $::branch_gain "$index $replaced"]
+        }
+        dict set ::branch_gain "$index $name" [expr {$before + $step}]
+      }
+      incr index
+    }
+    dict for {name values} $gains {
+      set sum 0.0
+      foreach value $values {
+        set sum [expr {$sum + $value}]
+      }
+      dict set ::delay_estimate $name [expr {max(0.05, $sum / [llength $values])}]
+    }
+  }
+
+  set changes {}
+  for {set index 0} {$index < [llength $branches]} {incr index} {
+    lassign [lindex $branches $index] root sinks
+    set error [expr {$target - [lindex $means $index]}]
+    set chain [lindex $chains $index]
+    set change {}
+    if {abs($error) > $::balance_tolerance} {
+      set master [expr {$error > 0 ? [pick_master $index $error] : ""}]
+      if {$master ne ""} {
+        # A deficit of several cells takes them all in one pass
+        set count [expr {max(1, int($error / [estimate $index $master]))}]
+        for {set cell 0} {$cell < $count} {incr cell} {
+          set name clk_delay_[incr inserted]
+          set chain [concat $chain [insert_delay $root $master $name]]
+        }
+        lset chains $index $chain
+        set change [list [expr {$count == 1 ? "added" : "added_$count"}] [$master getName]]
+      } elseif {[llength $chain]} {
+        set last [lindex $chain end]
+        set kept [expr {[estimate $index [$last getMaster]] + $error}]
+        set master [pick_master $index $kept]
+        if {$master eq ""} {
+          set change [list removed [[$last getMaster] getName]]
+          remove_delay $last $root
+          lset chains $index [lrange $chain 0 end-1]
+        } elseif {$master ne [$last getMaster]} {
+          set change [list swapped [$master getName] [[$last getMaster] getName]]
+          $last setDoNotTouch 0
+          $last swapMaster $master
+          $last setDoNotTouch 1
+        }
+      }
+    }
+    if {[llength $change]} {
+      puts [format "clock_balance: %-8s %-32s ahead of %-40s mean %.3f" [lindex $change 0] \
+              [lindex $change 1] [[$root getInst] getName] [lindex $means $index]]
+    }
+    lappend changes $change
+  }
+  set previous_means $means
+  if {![llength [lsearch -all -inline -not $changes {}]]} {
+    break
+  }
+}
+# The last pass's changes are measured once more. A branch left more than
+# a cell's step from the target is listed, and one far over it stops the
+# stage, since the target is the latest branch and nothing should pass it
+balance_parasitics
+set means [lmap branch $branches {mean_arrival [lindex $branch 1]}]
+foreach branch $branches mean $means {
+  if {abs($target - $mean) > 0.1} {
+    puts [format "clock_balance: %-40s mean %.3f ns, %+.3f ns from the target" \
+            [[[lindex $branch 0] getInst] getName] $mean [expr {$mean - $target}]]
+  }
+}
+puts [format "clock_balance: %d delay cells, branch means %.3f to %.3f ns, target %.3f ns" \
+        [llength [concat {*}$chains]] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
+if {[tcl::mathfunc::max {*}$means] > $target + 0.15} {
+  error "clock_balance: a branch ends more than 0.15 ns after the latest branch of the tree"
+}
diff --git a/flow/clock_tree.tcl b/flow/clock_tree.tcl
index ba67632..e1a15df 100644
--- a/flow/clock_tree.tcl
+++ b/flow/clock_tree.tcl
@@ -13,10 +13,11 @@ set ::keepout     $::env(MACRO_KEEPOUT)
 set ::trunk_cell  [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
 
 # A gate delays its registers by about as much as this buffer, which stands
-# in front of each tap to balance the two kinds of branch. Its drive of 2
-# keeps the tap input's slew near half the limit at ss, where a drive of 1
-# read 0.79 ns
-set ::balance_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
+# in front of each tap to balance the two kinds of branch. A drive of 1 read
+# 0.79 ns of slew at the tap input at ss. On the trunk of runs a drive of 4
+# took 0.68 ns behind a 0.55 pF run, against 0.64 ns for a gate and its
+# driver, and its tap carried the latest sinks; a drive of 8 balances them
+set ::balance_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
 
 # A point moved out of every macro and its keep-out, to the nearest edge
 proc clear_of_macros {x y} {
@@ -143,7 +144,11 @@ detailed_placement
 # placement put it, and its clock input is a sink of its quadrant's tap like
 # the registers that capture the macro's data
 proc drives_macro {inst} {
-  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
+  set net [[$inst findITerm GCLK] getNet]
+  if {$net eq "NULL"} {
+    error "clock_tree: clock gate [$inst getName] drives no net"
+  }
+  foreach iterm [$net getITerms] {
     if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
       return 1
     }
@@ -151,6 +156,104 @@ proc drives_macro {inst} {
   return 0
 }
 
+# A register gate whose registers stand in two groups far apart gets a
+# second gate for the farther group, with the same enables. The estimator's
+# chip window sits at the west pins and its sums near the die centre,
+# 1,500 um apart, and one tree over both took eight levels below the gate
+set ::split_distance 800.0
+
+# A gate of 850 registers or more is split wherever they stand, and the
+# halves again, up to three rounds: below a gate of 2,659 registers the tree
+# took 1.63 ns, below one of 557 about 1.0 ns. Each group holds 100
+# registers or more; the FIR's far group of 137 built. With the trunk of
+# release 1.5's first layout, a group of 133 stopped the tree builder, whose
+# tree did not reach its root; that stops this step, not a silent fault
+set ::split_large 850
+set ::split_least 100
+
+proc split_groups {iterms} {
+  set points [lmap iterm $iterms {iterm_xy $iterm}]
+  lassign [lindex [lsort -real -index 0 $points] 0] west_x west_y
+  lassign [lindex [lsort -real -index 0 $points] end] east_x east_y
+  for {set round 0} {$round < 10} {incr round} {
+    set west {}
+    set east {}
+    foreach iterm $iterms point $points {
+      lassign $point x y
+      if {abs($x - $west_x) + abs($y - $west_y) <= abs($x - $east_x) + abs($y - $east_y)} {
+        lappend west $iterm
+      } else {
+        lappend east $iterm
+      }
+    }
+    foreach side {west east} {
+      set sum_x 0.0
+      set sum_y 0.0
+      foreach iterm [set $side] {
+        lassign [iterm_xy $iterm] x y
+        set sum_x [expr {$sum_x + $x}]
+        set sum_y [expr {$sum_y + $y}]
+      }
+      set count [expr {max(1, [llength [set $side]])}]
+      set ${side}_x [expr {$sum_x / $count}]
+      set ${side}_y [expr {$sum_y / $count}]
+    }
+  }
+  return [list [expr {abs($west_x - $east_x) + abs($west_y - $east_y)}] $west $east]
+}
+
+# Splits one gate if its registers call for it; returns 1 if it did. The
+# copy is named after the gate with _east, and a number where that name is
+# taken
+proc split_gate {inst round} {
+  set net    [[$inst findITerm GCLK] getNet]
+  set iterms {}
+  foreach iterm [$net getITerms] {
+    if {[$iterm isInputSignal]} {
+      lappend iterms $iterm
+    }
+  }
+  lassign [split_groups $iterms] distance west east
+  if {[llength $iterms] >= $::split_large} {
+    set distance [expr {max($distance, $::split_distance)}]
+  }
+  if {$distance < $::split_distance || [llength $west] < $::split_least || [llength $east] < $::split_least} {
+    return 0
+  }
+  set suffix east
+  if {[$::block findInst [$inst getName]_$suffix] ne "NULL"} {
+    set suffix east$round
+  }
+  set clone [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_$suffix]
+  foreach pin {CLK GATE SCE} {
+    [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
+  }
+  set clone_net [odb::dbNet_create $::block [$net getName]_$suffix]
+  $clone_net setSigType CLOCK
+  [$clone findITerm GCLK] connect $clone_net
+  foreach iterm $east {
+    $iterm disconnect
+    $iterm connect $clone_net
+  }
+  $clone setLocation {*}[$inst getLocation]
+  $clone setPlacementStatus PLACED
+  $clone setDoNotTouch [$inst isDoNotTouch]
+  puts [format "split %-36s %5d west, %5d east, %6.0f um apart" [$inst getName] [llength $west] [llength $east] $distance]
+  return 1
+}
+
+for {set round 0} {$round < 3} {incr round} {
+  set splits 0
+  foreach inst [$::block getInsts] {
+    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]] && ![drives_macro $inst]} {
+      incr splits [split_gate $inst $round]
+    }
+  }
+  if {!$splits} {
+    break
+  }
+}
+
 # Each other gate moves to the centre of its registers, so that its own tree
 # starts in the middle of them; legalisation after the tree settles it
 set gated_nets {}
@@ -187,19 +290,30 @@ foreach inst [$::block getInsts] {
 puts "SRAM port gates: [llength $sram_gates]"
 
 # ----------------------------------------------------------------------------
-# Sinks by quadrant
+# Sinks by tap
 # ----------------------------------------------------------------------------
 
-# Every register and SRAM port gate on clk goes to the tap of its quadrant
-# of the die, and a tap stands at the centre of its sinks. A register gate
-# takes the place of a tap, since a gate and its own tree take about as long
-# as a tap and the tree below it
+# Every register and SRAM port gate on clk goes to a tap, which stands at the
+# centre of its sinks. The quadrants of the die give the first groups. A
+# register gate takes the place of a tap, since a gate and its own tree take
+# about as long as a tap and the tree below it
 set die      [$::block getDieArea]
 set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $::dbu}]
 set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $::dbu}]
 
-set groups [dict create sw {} nw {} se {} ne {}]
-set gate_pins [dict create w {} e {}]
+# The sinks east of the ring macros, the solver RAMs' capture registers and
+# port gates, take a fifth tap of their own. On the south-east tap they
+# stretched its tree over 1,500 um, 1.79 ns below the tap against 1.35 ns
+# on the others
+set east_column 0
+foreach inst [$::block getInsts] {
+  if {[[$inst getMaster] isBlock] && [string match u_buffer.* [$inst getName]]} {
+    set east_column [expr {max($east_column, [[$inst getBBox] xMax] / double($::dbu) + $::keepout)}]
+  }
+}
+
+set groups [dict create sw {} nw {} se {} ne {} ee {}]
+set gate_pins {}
 foreach iterm [[$::block findNet clk] getITerms] {
   if {![$iterm isInputSignal]} {
     continue
@@ -207,75 +321,177 @@ foreach iterm [[$::block findNet clk] getITerms] {
   lassign [iterm_xy $iterm] x y
   set side [expr {$x < $centre_x ? "w" : "e"}]
   if {[$iterm getInst] in $gates} {
-    dict lappend gate_pins $side $iterm
+    lappend gate_pins $iterm
+  } elseif {$x > $east_column} {
+    dict lappend groups ee $iterm
   } else {
     dict lappend groups [expr {$y < $centre_y ? "s" : "n"}]$side $iterm
   }
 }
 
-# ----------------------------------------------------------------------------
-# Trunk
-# ----------------------------------------------------------------------------
-
-# Taps at the centres of their quadrants' sinks
-set taps [dict create]
-foreach quadrant {sw nw se ne} {
+# Centre of a list of pins
+proc pins_centre {iterms} {
   set sum_x 0.0
   set sum_y 0.0
-  foreach iterm [dict get $groups $quadrant] {
+  foreach iterm $iterms {
     lassign [iterm_xy $iterm] x y
     set sum_x [expr {$sum_x + $x}]
     set sum_y [expr {$sum_y + $y}]
   }
-  set count [llength [dict get $groups $quadrant]]
-  set x [expr {$sum_x / $count}]
-  set y [expr {$sum_y / $count}]
+  set count [expr {max(1, [llength $iterms])}]
+  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
+}
+
+# A quadrant of 850 sinks or more is split in two where they stand, as a
+# gate of that size is. The mended revision A's south-west quadrant held
+# 1,799 sinks from the ring RAMs' capture registers to the residual
+# registers, and its tree took 1.59 to 1.66 ns below the tap, against 1.06
+# to 1.27 ns on the other quadrants. Sinks are not moved to the nearest tap
+# as in revision D: on this layout the tree builder stopped on such a group
+# (its tree short of its root)
+foreach name [dict keys $groups] {
+  if {[llength [dict get $groups $name]] == 0} {
+    dict unset groups $name
+  } elseif {[llength [dict get $groups $name]] >= $::split_large} {
+    lassign [split_groups [dict get $groups $name]] distance west east
+    dict set groups $name $west
+    dict set groups ${name}2 $east
+  }
+}
+dict for {name members} $groups {
+  lassign [pins_centre $members] x y
+  puts [format "tap group %-6s %5d sinks around %7.1f %7.1f" $name [llength $members] $x $y]
+}
+
+# ----------------------------------------------------------------------------
+# Trunk
+# ----------------------------------------------------------------------------
+
+# Taps at the centres of their groups' sinks
+set taps [dict create]
+foreach quadrant [dict keys $groups] {
+  lassign [pins_centre [dict get $groups $quadrant]] x y
   set tap [trunk_inverter clk_tap_$quadrant [dict get $groups $quadrant] $x $y]
   dict set taps $quadrant $tap
+  lassign [iterm_xy [$tap findITerm A]] x y
   dict set balances $quadrant [trunk_cell clk_balance_$quadrant $::balance_cell [list [$tap findITerm A]] \
                                  [expr {$x - 5.0}] $y]
 }
 
 # Each gate, or group of gates within 60 um of one another, is driven by an
-# inverter of its own beside it, at tap level
+# inverter of its own beside it, at tap level. Its load is a few gate pins,
+# so a drive of 8 serves, and its input adds half the load of a drive of 16
+# to the run that feeds it
+set ::driver_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
 set drivers {}
-set side_loads [dict create w {} e {}]
-foreach side {w e} {
-  set clusters {}
-  foreach iterm [dict get $gate_pins $side] {
+set loads {}
+set clusters {}
+foreach iterm $gate_pins {
+  lassign [iterm_xy $iterm] x y
+  set joined 0
+  for {set index 0} {$index < [llength $clusters]} {incr index} {
+    lassign [iterm_xy [lindex $clusters $index 0]] first_x first_y
+    if {abs($x - $first_x) + abs($y - $first_y) < 60.0} {
+      lset clusters $index [concat [lindex $clusters $index] $iterm]
+      set joined 1
+      break
+    }
+  }
+  if {!$joined} {
+    lappend clusters [list $iterm]
+  }
+}
+foreach cluster $clusters {
+  lassign [iterm_xy [lindex $cluster 0]] x y
+  set name clk_gate_[llength $drivers]
+  lappend drivers [trunk_cell $name $::driver_cell $cluster [expr {$x - 5.0}] $y]
+  lappend loads [[lindex $drivers end] findITerm A]
+}
+foreach quadrant [dict keys $groups] {
+  lappend loads [[dict get $balances $quadrant] findITerm A]
+}
+
+# Runs. An inverter at the clock pin carries the clock to the root at the
+# die centre. The root drives only splitters beside it, and each splitter
+# drives one run: a net over the few trunk loads that lie in one direction.
+# A clkinv_16 at ss takes 0.20 ns into 0.15 pF and 0.45 ns into 0.5 pF, and
+# a slow edge slows the next cell as much again, so no trunk net carries
+# another direction's wire. One branch inverter on each side of the die
+# drove 0.66 pF over 2,500 um and gave a 0.70 ns edge (run record of the
+# 92.16 MHz grade, section 7). A run of eight loads and 0.55 pF still took
+# 0.51 ns, so a run holds 0.45 pF at most; a load of more stands alone. At
+# 0.35 pF the root drove twelve splitters, and every sink came later
+set run_reach 1700.0
+set run_cap   0.45
+
+# Half the perimeter of the box around the centre and the loads: the wire a
+# run takes, near enough for a few points
+proc run_length {members} {
+  set xs [list $::centre_x]
+  set ys [list $::centre_y]
+  foreach iterm $members {
     lassign [iterm_xy $iterm] x y
-    set joined 0
-    for {set index 0} {$index < [llength $clusters]} {incr index} {
-      lassign [iterm_xy [lindex $clusters $index 0]] first_x first_y
-      if {abs($x - $first_x) + abs($y - $first_y) < 60.0} {
-        lset clusters $index [concat [lindex $clusters $index] $iterm]
-        set joined 1
-        break
-      }
+    lappend xs $x
+    lappend ys $y
+  }
+  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
+                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
+}
+
+# A run's load: its wire, at 0.216 fF/um as the extracted trunk reads and
+# 1.15 times the box's half perimeter as a routed run of eight loads took,
+# and its loads' input pins
+set ::wire_cap 0.000216
+proc run_load {members} {
+  set load [expr {1.15 * [run_length $members] * $::wire_cap}]
+  foreach iterm $members {
+    set master [[$iterm getInst] getMaster]
+    set pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
+    if {$pin eq ""} {
+      error "clock_tree: no Liberty pin for [$iterm getInst]"
     }
-    if {!$joined} {
-      lappend clusters [list $iterm]
+    set load [expr {$load + [get_property $pin capacitance]}]
+  }
+  return $load
+}
+
+# Loads join the run with which they share the most wire from the centre,
+# while the run stays within its reach and its load
+set ::centre_x $centre_x
+set ::centre_y $centre_y
+set runs [lmap iterm $loads {list $iterm}]
+while {1} {
+  set best {}
+  set best_saving 0.0
+  for {set first 0} {$first < [llength $runs]} {incr first} {
+    for {set second [expr {$first + 1}]} {$second < [llength $runs]} {incr second} {
+      set joined [concat [lindex $runs $first] [lindex $runs $second]]
+      set length [run_length $joined]
+      set saving [expr {[run_length [lindex $runs $first]] + [run_length [lindex $runs $second]] - $length}]
+      if {$length <= $run_reach && [run_load $joined] <= $run_cap && $saving > $best_saving} {
+        set best [list $first $second]
+        set best_saving $saving
+      }
     }
   }
-  foreach cluster $clusters {
-    lassign [iterm_xy [lindex $cluster 0]] x y
-    set name clk_gate_[llength $drivers]
-    lappend drivers [trunk_inverter $name $cluster [expr {$x - 5.0}] $y]
-    dict lappend side_loads $side [[lindex $drivers end] findITerm A]
+  if {![llength $best]} {
+    break
   }
+  lassign $best first second
+  set joined [concat [lindex $runs $first] [lindex $runs $second]]
+  set runs [lreplace [lreplace $runs $second $second] $first $first $joined]
 }
 
-# Two branch inverters on the die's centre line, each between its taps
-set branches {}
-foreach side {w e} {
-  set south [dict get $balances s$side]
-  set north [dict get $balances n$side]
-  set loads [concat [$south findITerm A] [$north findITerm A] [dict get $side_loads $side]]
-  set x [expr {([lindex [$south getLocation] 0] + [lindex [$north getLocation] 0]) / 2.0 / $::dbu}]
-  lappend branches [trunk_inverter clk_branch_$side $loads $x $centre_y]
+set splitters {}
+foreach members $runs {
+  set name clk_run_[llength $splitters]
+  set x [expr {$centre_x + 8.0 * ([llength $splitters] + 1)}]
+  lappend splitters [trunk_inverter $name $members $x $centre_y]
+  puts [format "run %-12s %5.0f um %5.3f pF: %s" $name [run_length $members] [run_load $members] \
+          [join [lmap iterm $members {[$iterm getInst] getName}] " "]]
 }
 
-set root [trunk_inverter clk_root [lmap branch $branches {$branch findITerm A}] $centre_x $centre_y]
+set root [trunk_inverter clk_root [lmap splitter $splitters {$splitter findITerm A}] $centre_x $centre_y]
 
 # The root is fed from an inverter at the clock pin, since the port's own
 # driver cannot carry the wire to the centre
@@ -293,7 +509,7 @@ global_connect
 # Double width and spacing on the trunk layers
 create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
 
-set trunk_nets [concat clk [lmap inst [concat $entry $root $branches] {[$inst findITerm Y] getNet}]]
+set trunk_nets [concat clk [lmap inst [concat $entry $root $splitters] {[$inst findITerm Y] getNet}]]
 foreach net $trunk_nets {
   set name [expr {$net eq "clk" ? "clk" : [$net getName]}]
   assign_ndr -ndr clock_trunk -net $name
@@ -301,7 +517,7 @@ foreach net $trunk_nets {
 }
 
 # The trunk stays as placed through the tree and repair
-foreach inst [concat $entry $root $branches [dict values $taps] [dict values $balances] $drivers] {
+foreach inst [concat $entry $root $splitters [dict values $taps] [dict values $balances] $drivers] {
   set_dont_touch [get_cells [$inst getName]]
 }
 
@@ -311,7 +527,7 @@ foreach inst [concat $entry $root $branches [dict values $taps] [dict values $ba
 
 # The tree builder works on every gated net, the tap nets and reg_clk alone,
 # so the trunk stays as placed
-set tap_nets [lmap quadrant {sw nw se ne} {[[[dict get $taps $quadrant] findITerm Y] getNet] getName}]
+set tap_nets [lmap quadrant [dict keys $groups] {[[[dict get $taps $quadrant] findITerm Y] getNet] getName}]
 # The tree below keeps to the trunk's inverter family, so that every way from
 # the clock pin to a register passes the same kind of cell
 set ::env(CTS_ARGS) [list -clk_nets [concat $gated_nets $tap_nets reg_clk] \
diff --git a/flow/post_cts.tcl b/flow/post_cts.tcl
index 0f73712..8e3a68c 100644
--- a/flow/post_cts.tcl
+++ b/flow/post_cts.tcl
@@ -11,6 +11,10 @@ read_sdc $::env(CONSTRAINTS_SDC)
 set_propagated_clock [all_clocks]
 estimate_parasitics -placement
 
+# Delay cells ahead of the early branches bring each branch's mean arrival
+# to the latest one's, so that the port registers sit at the mean
+source $::env(FLOW_DIR)/clock_balance.tcl
+
 repair_timing_helper
 
 detailed_placement
diff --git a/rtl/channel_estimator.sv b/rtl/channel_estimator.sv
index 366dcfe..be13ced 100644
--- a/rtl/channel_estimator.sv
+++ b/rtl/channel_estimator.sv
@@ -14,6 +14,7 @@ module channel_estimator
   input  logic                  chip_first,
   input  logic                  chip_last,
   input  logic                  chip_abort,
+  input  logic                  chip_replaced,
   /* verilator lint_off UNUSEDSIGNAL */
   input  slot_desc_t            desc_in,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -203,7 +204,10 @@ module channel_estimator
       handover <= round_handover && phase == 4'(HANDOVER_PHASE - 1);
       done     <= handover;
 
-      if (code_load) begin
+      // A chip 0 replaced at the head voids the code load made for it
+      if (chip_replaced) begin
+        code_loaded <= 1'b0;
+      end else if (code_load) begin
         code_loaded <= 1'b1;
       end
 
@@ -264,6 +268,10 @@ module channel_estimator
   assert property (@(posedge clk) disable iff (!rst_n)
                    !next_take || (chip_last == (chip_index + 13'sd2 + 13'($signed({1'b0, lead}))
                                                 == 13'($signed({1'b0, length_units - 1'b1, 8'hff})))));
+
+  // A word is replaced at the head only while it waits
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   !(chip_replaced && chip_ready));
   /* verilator lint_on SYNCASYNCNET */
 
   // ----------------------------------------------------------------------------
diff --git a/rtl/config_crossing.sv b/rtl/config_crossing.sv
index 9ca334b..1d823af 100644
--- a/rtl/config_crossing.sv
+++ b/rtl/config_crossing.sv
@@ -8,6 +8,7 @@ module config_crossing
   // register clock end, cleared by the core reset only
   input  logic    reg_clk,
   input  logic    link_rst_n,
+  input  logic    apply_accepted,
   input  logic    apply,
   input  config_t shadow,
   output logic    apply_ready,
@@ -37,8 +38,13 @@ module config_crossing
   logic    pending_valid;
   logic    pending_valid_synced;
 
+  // The set is copied at the edge that raises apply, not at the edge that
+  // raises the request. A register reset clears apply asynchronously, and at
+  // the request's edge it must meet the one request flop rather than a set
+  // of flops loading. A reset at the copy's edge also clears apply, so a
+  // partly copied set is never requested.
   always_ff @(posedge reg_clk) begin
-    if (apply) begin
+    if (apply_accepted) begin
       transfer <= shadow;
     end
   end
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index 6e5e319..c2d46bb 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -16,6 +16,7 @@ module register_port
   output logic [15:0] reg_rdata,
 
   output config_t     shadow,
+  output logic        apply_accepted,
   output logic        apply,
   input  logic        apply_ready,
   input  logic        apply_pending,
@@ -56,8 +57,9 @@ module register_port
   logic apply_write;
   logic accept;
 
-  assign apply_write = write && (address == CONTROL_ADDR) && wdata[0];
-  assign accept      = request && !reg_ack && !ack_delayed && (apply_ready || !apply_write);
+  assign apply_write    = write && (address == CONTROL_ADDR) && wdata[0];
+  assign accept         = request && !reg_ack && !ack_delayed && (apply_ready || !apply_write);
+  assign apply_accepted = accept && apply_write;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -130,7 +132,7 @@ module register_port
     if (!rst_n) begin
       apply <= 1'b0;
     end else begin
-      apply <= accept && apply_write;
+      apply <= apply_accepted;
     end
   end
 
diff --git a/rtl/roughy_irc.sv b/rtl/roughy_irc.sv
index f82d34b..710a1e7 100644
--- a/rtl/roughy_irc.sv
+++ b/rtl/roughy_irc.sv
@@ -38,7 +38,7 @@ module roughy_irc
 );
 
   localparam int COPIES      = (LANES + 1) / 2;
-  localparam int FIFO_DEPTH  = 8;
+  localparam int FIFO_DEPTH  = 9;
 
   // FIR start to its output 0
   localparam int FIR_LEAD    = 22;
@@ -88,6 +88,7 @@ module roughy_irc
   // ----------------------------------------------------------------------------
 
   config_t shadow;
+  logic    apply_accepted;
   logic    apply;
   logic    apply_ready;
   logic    apply_pending;
@@ -101,25 +102,27 @@ module roughy_irc
   logic    length_change;
 
   register_port u_registers (
-    .clk           (reg_clk),
-    .rst_n         (register_rst_n),
-    .reg_req       (reg_req),
-    .reg_write     (reg_write),
-    .reg_addr      (reg_addr),
-    .reg_wdata     (reg_wdata),
-    .reg_ack       (reg_ack),
-    .reg_rdata     (reg_rdata),
-    .shadow        (shadow),
-    .apply         (apply),
-    .apply_ready   (apply_ready),
-    .apply_pending (apply_pending),
-    .core_ready    (core_ready),
-    .status        (status)
+    .clk            (reg_clk),
+    .rst_n          (register_rst_n),
+    .reg_req        (reg_req),
+    .reg_write      (reg_write),
+    .reg_addr       (reg_addr),
+    .reg_wdata      (reg_wdata),
+    .reg_ack        (reg_ack),
+    .reg_rdata      (reg_rdata),
+    .shadow         (shadow),
+    .apply_accepted (apply_accepted),
+    .apply          (apply),
+    .apply_ready    (apply_ready),
+    .apply_pending  (apply_pending),
+    .core_ready     (core_ready),
+    .status         (status)
   );
 
   config_crossing u_crossing (
     .reg_clk           (reg_clk),
     .link_rst_n        (link_rst_n),
+    .apply_accepted    (apply_accepted),
     .apply             (apply),
     .shadow            (shadow),
     .apply_ready       (apply_ready),
@@ -265,49 +268,94 @@ module roughy_irc
   // Chip FIFO to the estimator
   // ----------------------------------------------------------------------------
 
-  // Only chips of a tracked slot enter. A strobe at a wrong count needs no
-  // abort entry, because its own first chip ends the slot in the estimator.
-  logic                          push;
-  logic                          pop;
-  logic [FIFO_DEPTH-1:0][33:0]   fifo_entry;
-  logic [$clog2(FIFO_DEPTH)-1:0] fifo_write;
-  logic [$clog2(FIFO_DEPTH)-1:0] fifo_read;
-  logic [$clog2(FIFO_DEPTH):0]   fifo_count;
-  logic                          chip_valid;
-  logic                          chip_ready;
-  logic [33:0]                   chip_head;
+  // Only chips of a tracked slot enter. A strobe that drops the tracked slot
+  // takes that slot's words back and writes its own chip 0 in their place,
+  // so that a dropped slot never costs the estimator a code jump of its own.
+  // The strobe needs no abort entry, because its chip 0 ends the dropped slot
+  // in the estimator.
+  localparam int FIFO_INDEX = $clog2(FIFO_DEPTH);
+
+  function automatic logic [FIFO_INDEX-1:0] fifo_next(input logic [FIFO_INDEX-1:0] index);
+    return (index == FIFO_INDEX'(FIFO_DEPTH - 1)) ? '0 : index + 1'b1;
+  endfunction
+
+  logic                        push;
+  logic                        pop;
+  logic                        cut;
+  logic [FIFO_DEPTH-1:0][33:0] fifo_entry;
+  logic [FIFO_INDEX-1:0]       fifo_write;
+  logic [FIFO_INDEX-1:0]       fifo_read;
+  logic [FIFO_INDEX:0]         fifo_count;
+  logic [FIFO_INDEX-1:0]       read_next;
+  logic [FIFO_INDEX-1:0]       write_index;
+  logic [FIFO_INDEX:0]         kept;
+  logic [FIFO_INDEX-1:0]       first_entry;
+  logic                        first_waiting;
+  logic                        first_popped;
+  logic                        chip_replaced;
+  logic                        chip_valid;
+  logic                        chip_ready;
+  logic [33:0]                 chip_head;
 
   assign push       = accept && (strobe ? slot_config_valid : receiving);
+  assign cut        = push && slot_abort;
   assign chip_valid = (fifo_count != '0);
   assign chip_head  = fifo_entry[fifo_read];
   assign pop        = chip_valid && chip_ready;
+  assign read_next  = pop ? fifo_next(fifo_read) : fifo_read;
+
+  // dropped slot's words
+  assign first_popped  = pop && (fifo_read == first_entry);
+  assign write_index   = !cut                           ? fifo_write
+                       : (first_waiting && !first_popped) ? first_entry
+                       :                                    read_next;
+  assign kept          = (write_index >= read_next) ? {1'b0, write_index - read_next}
+                       : (FIFO_INDEX + 1)'(FIFO_DEPTH) - {1'b0, read_next} + {1'b0, write_index};
+  assign chip_replaced = cut && first_waiting && (first_entry == fifo_read) && !first_popped;
 
   always_ff @(posedge clk) begin
     if (push) begin
-      fifo_entry[fifo_write] <= {strobe, !strobe && chip_last, input_data};
+      fifo_entry[write_index] <= {strobe, !strobe && chip_last, input_data};
     end
   end
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      fifo_write <= '0;
-      fifo_read  <= '0;
-      fifo_count <= '0;
+      fifo_write    <= '0;
+      fifo_read     <= '0;
+      fifo_count    <= '0;
+      first_entry   <= '0;
+      first_waiting <= 1'b0;
     end else begin
+      fifo_read <= read_next;
+
       if (push) begin
-        fifo_write <= fifo_write + 1'b1;
-      end
-      if (pop) begin
-        fifo_read <= fifo_read + 1'b1;
+        fifo_write <= fifo_next(write_index);
       end
-      if (push && !pop) begin
+
+      if (cut) begin
+        fifo_count <= kept + 1'b1;
+      end else if (push && !pop) begin
         fifo_count <= fifo_count + 1'b1;
       end else if (pop && !push) begin
         fifo_count <= fifo_count - 1'b1;
       end
+
+      if (push && strobe) begin
+        first_entry   <= write_index;
+        first_waiting <= 1'b1;
+      end else if (first_popped) begin
+        first_waiting <= 1'b0;
+      end
     end
   end
 
+  // Never a push into a full FIFO
+  /* verilator lint_off SYNCASYNCNET */
+  assert property (@(posedge clk) disable iff (!core_rst_n)
+                   !push || cut || pop || (fifo_count != (FIFO_INDEX + 1)'(FIFO_DEPTH)));
+  /* verilator lint_on SYNCASYNCNET */
+
   // ----------------------------------------------------------------------------
   // Descriptor pipeline
   // ----------------------------------------------------------------------------
@@ -604,19 +652,20 @@ module roughy_irc
   logic [9:0]                             dpcch_bits;
 
   channel_estimator u_estimator (
-    .clk        (estimator_clk),
-    .rst_n      (core_rst_n),
-    .chip_valid (chip_valid),
-    .chip_ready (chip_ready),
-    .chip_data  (chip_head[31:0]),
-    .chip_first (chip_head[33]),
-    .chip_last  (chip_head[32]),
-    .chip_abort (1'b0),
-    .desc_in    (receive_desc),
-    .done       (estimate_done),
-    .h_re       (h_re),
-    .h_im       (h_im),
-    .dpcch_bits (dpcch_bits)
+    .clk           (estimator_clk),
+    .rst_n         (core_rst_n),
+    .chip_valid    (chip_valid),
+    .chip_ready    (chip_ready),
+    .chip_data     (chip_head[31:0]),
+    .chip_first    (chip_head[33]),
+    .chip_last     (chip_head[32]),
+    .chip_abort    (1'b0),
+    .chip_replaced (chip_replaced),
+    .desc_in       (receive_desc),
+    .done          (estimate_done),
+    .h_re          (h_re),
+    .h_im          (h_im),
+    .dpcch_bits    (dpcch_bits)
   );
 
   // ----------------------------------------------------------------------------
diff --git a/runs/signoff.csv b/runs/signoff.csv
index 9f10873..0356663 100644
--- a/runs/signoff.csv
+++ b/runs/signoff.csv
@@ -1,34 +1,34 @@
 name,figure,value
 roughy_irc,bench_cycles_per_chip,19.4999
 roughy_irc,bench_latency_cycles,8736
-roughy_irc,block_power_mw,34.7518
-roughy_irc,cell_area_um2,723181
+roughy_irc,block_power_mw,35.3017
+roughy_irc,cell_area_um2,742062
 roughy_irc,core_area_um2,6.02984e+06
 roughy_irc,die_area_um2,6.14003e+06
 roughy_irc,excepted_endpoints,878
 roughy_irc,exceptions,22
-roughy_irc,hold_slack_ns,0.068852
+roughy_irc,hold_slack_ns,0.105141
 roughy_irc,max_delays_ns,13.333
 roughy_irc,period_ns,13.333
-roughy_irc,power_mw,98.7518
-roughy_irc,setup_slack_ns,0.686914
-roughy_irc,synth_cells,50382
-roughy_irc,timed_endpoints,75939
-roughy_irc,wire_length_um,3.71779e+06
+roughy_irc,power_mw,99.3017
+roughy_irc,setup_slack_ns,1.11966
+roughy_irc,synth_cells,50863
+roughy_irc,timed_endpoints,76333
+roughy_irc,wire_length_um,3.71181e+06
 roughy_irc_revb,bench_cycles_per_chip,19.4999
 roughy_irc_revb,bench_latency_cycles,8736
-roughy_irc_revb,block_power_mw,34.7525
-roughy_irc_revb,cell_area_um2,723181
+roughy_irc_revb,block_power_mw,35.3023
+roughy_irc_revb,cell_area_um2,742062
 roughy_irc_revb,core_area_um2,6.02984e+06
 roughy_irc_revb,die_area_um2,6.14003e+06
 roughy_irc_revb,eco_cells,0
 roughy_irc_revb,excepted_endpoints,878
 roughy_irc_revb,exceptions,22
-roughy_irc_revb,hold_slack_ns,0.068852
+roughy_irc_revb,hold_slack_ns,0.105141
 roughy_irc_revb,max_delays_ns,13.333
 roughy_irc_revb,period_ns,13.333
-roughy_irc_revb,power_mw,98.7525
-roughy_irc_revb,setup_slack_ns,0.686914
-roughy_irc_revb,synth_cells,50382
-roughy_irc_revb,timed_endpoints,75939
-roughy_irc_revb,wire_length_um,3.71874e+06
+roughy_irc_revb,power_mw,99.3023
+roughy_irc_revb,setup_slack_ns,1.11966
+roughy_irc_revb,synth_cells,50863
+roughy_irc_revb,timed_endpoints,76333
+roughy_irc_revb,wire_length_um,3.71266e+06
diff --git a/scripts/clock_insertion.py b/scripts/clock_insertion.py
index 0d0d010..555e5f4 100644
--- a/scripts/clock_insertion.py
+++ b/scripts/clock_insertion.py
@@ -324,6 +324,7 @@ def main():
                 "late": max(value[2] for value in arrivals.values()),
                 "mean": sum(middle.values()) / len(middle),
                 "earliest": min(middle.values()),
+                "first": min(every.values()),
             }
         pin = figures(pin_arrivals)
         driver = figures(from_driver[clock])
@@ -353,6 +354,9 @@ def main():
         print(f"  mean arrival          {pin['mean']:7.3f} ns")
         print(f"  earliest, latest      {pin['earliest']:7.3f} {max(middle.values()):7.3f} ns")
         print(f"  skew                  {max(middle.values()) - pin['earliest']:7.3f} ns")
+        macro_arrivals = [value[1] for value in pin_arrivals.values() if value[0] == "macro"]
+        if macro_arrivals:
+            print(f"  macro clock pins      {min(macro_arrivals):7.3f} {max(macro_arrivals):7.3f} ns")
         print(f"  port registers        {len(port_pins):7d} ({label})")
         print(f"  port offset from mean {worst_offset:7.3f} ns at {worst_pin}")
         print(f"  pin transition        {slews[clock][0]:7.3f} ns rise, {slews[clock][1]:.3f} ns fall")
@@ -362,12 +366,15 @@ def main():
         print(f"    mean arrival        {driver['mean']:7.3f} ns")
 
         # The model's clock tree paths at the pin's transition, which leave
-        # out the derates, against the midway arrivals. The model is timed on
+        # out the derates, against the midway arrivals. Its paths run to every
+        # clock pin, the SRAMs' too, so the shortest is compared with the
+        # earliest of all clock pins: the SRAMs' come 0.02 to 0.04 ns before
+        # the earliest register at every corner. The model is timed on
         # the views' own SPEF, extracted as here, and read between its table
         # points, so it may differ by a picosecond or two, never by 10 ps
         if args.model:
-            for kind, measured, label_text in (("max_clock_tree_path", pin["latest"], "latest"),
-                                               ("min_clock_tree_path", pin["earliest"], "earliest")):
+            for kind, measured, label_text in (("max_clock_tree_path", pin["latest"], "latest clock pin"),
+                                               ("min_clock_tree_path", pin["first"], "earliest clock pin")):
                 if (clock, kind) not in model:
                     print(f"FAIL {clock}: the model has no {kind}")
                     failed = True
