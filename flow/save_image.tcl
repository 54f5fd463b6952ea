# ----------------------------------------------------------------------------
# save_image.tcl : picture of a placed or routed DEF
# ----------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros, with the clock wires where IMAGE_CLOCK is 1; the signal
# wires are left out, since at this width they hide the floorplan
set clock [expr {$::env(IMAGE_CLOCK) ? "true" : "false"}]
set options [list \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option [list {Nets/Clock} $clock] \
  -display_option {{Misc/Scale bar} true}]

set spares [expr {[info exists ::env(IMAGE_SPARES)] && $::env(IMAGE_SPARES)}]
if {!$spares} {
  save_image -width 800 {*}$options $::env(IMAGE_PNG)
  exit
}

# ----------------------------------------------------------------------------
# Spare clusters and decap
# ----------------------------------------------------------------------------

# Highlight groups exist only in the GUI, so this picture is drawn by
# openroad -gui on the offscreen platform
if {![gui::enabled]} {
  error "save_image: IMAGE_SPARES needs openroad -gui"
}

# Group 1 is drawn yellow and group 2 cyan
set decap_count 0
foreach master {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8} {
  incr decap_count [select -type Inst -filter Master=$master -highlight 2]
}
set spare_count [select -type Inst -name spare_c* -highlight 1]
gui::clear_selections

# Cluster centres from the names spare_cNNN_*
set block [ord::get_db_block]
set um    [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    lappend xs($cluster) [$box xMin] [$box xMax]
    lappend ys($cluster) [$box yMin] [$box yMax]
  }
}
set cluster_count [array size xs]
if {$cluster_count == 0 || $decap_count == 0} {
  error "save_image: $cluster_count spare clusters and $decap_count decap cells in $::env(IMAGE_DEF)"
}
puts "save_image: $spare_count spare cells in $cluster_count clusters, $decap_count decap cells"

# One open square around each cluster, because its cells are only a pixel or
# two wide. The square is a text glyph, sized in points for a 1600 pixel width
set frame \u25a1
foreach cluster [array names xs] {
  set x [expr {([tcl::mathfunc::min {*}$xs($cluster)] + [tcl::mathfunc::max {*}$xs($cluster)]) / 2.0 / $um}]
  set y [expr {([tcl::mathfunc::min {*}$ys($cluster)] + [tcl::mathfunc::max {*}$ys($cluster)]) / 2.0 / $um}]
  add_label -position [list $x $y] -color yellow -size 24 $frame
}

# Legend below the die
lassign [ord::get_die_area] x0 y0 x1 y1
set column [expr {($x1 - $x0) / 4}]
set y      [expr {$y0 - 45}]
set entries [list \
  yellow  "$frame spare cells ($cluster_count clusters)" \
  cyan    "decap cells ($decap_count)" \
  #a0a0a0 "logic cells" \
  #f0a0a0 "SRAM macros"]
set x $x0
foreach {colour text} $entries {
  add_label -position [list $x $y] -anchor "left center" -color $colour -size 18 $text
  set x [expr {$x + $column}]
}

# Fill and tap cells hidden, so that empty rows stay black. Macro names in
# white, so that only the spares are yellow
gui::set_display_controls {Misc/Instances/Names} color white
lappend options \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Instances/Physical/Welltap} false} \
  -display_option {{Misc/Instances/Pins} false}

# The GUI has no window size offscreen, so the area must be given
set area [list [expr {$x0 - 50}] [expr {$y0 - 90}] [expr {$x1 + 50}] [expr {$y1 + 50}]]
save_image -width 1600 -area $area {*}$options $::env(IMAGE_PNG)
