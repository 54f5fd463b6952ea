# ----------------------------------------------------------------------------
# revc_image.tcl : picture of revision C with its patch highlighted
# ----------------------------------------------------------------------------

# Drawn by openroad -gui on the offscreen platform, since highlight groups
# exist only in the GUI
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
if {![gui::enabled]} {
  error "revc_image: needs openroad -gui"
}

# Patch cells from the patch file, rerouted nets from the routing's list
set cells {}
set patch [open $::env(PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  if {[string index $line 0] ne "#" && [llength $fields] >= 3 && [lindex $fields 0] ne "reconnect"} {
    lappend cells [lindex $fields 2]
  }
}
close $patch

set changed {}
set released {}
set list [open $::env(NETS)]
while {[gets $list line] >= 0} {
  lassign [split $line " "] name kind
  if {$kind eq "changed"} {
    lappend changed $name
  } elseif {$kind eq "released"} {
    lappend released $name
  }
}
close $list

# Group 1 is drawn yellow, group 2 cyan and group 3 magenta
set block [ord::get_db_block]
set net_count 0
foreach name $changed {
  incr net_count [select -type Net -name $name -highlight 2]
}
set released_count 0
# Bus brackets are glob characters to select, so each escaped one matches
# any two characters there
foreach name $released {
  regsub -all {\\[][]} $name ?? pattern
  incr released_count [select -type Net -name $pattern -highlight 3]
}
set cell_count 0
foreach name $cells {
  incr cell_count [select -type Inst -name $name -highlight 1]
}
gui::clear_selections
if {$cell_count != [llength $cells] || $net_count != [llength $changed]} {
  error "revc_image: $cell_count of [llength $cells] cells and $net_count of [llength $changed] nets found"
}
puts "revc_image: $cell_count patch cells, $net_count changed and $released_count released nets"

# An open square around each patch cell, since a cell is a pixel wide
set um [$block getDbUnitsPerMicron]
set frame \u25a1
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
  add_label -position [list $x $y] -color yellow -size 14 $frame
}

# Legend below the die
lassign [ord::get_die_area] x0 y0 x1 y1
set column [expr {($x1 - $x0) / 4}]
set y      [expr {$y0 - 45}]
set entries [list \
  yellow  "$frame patch cells ($cell_count)" \
  cyan    "changed nets ($net_count)" \
  magenta "rerouted beside them ($released_count)" \
  #f0a0a0 "SRAM macros"]
set x $x0
foreach {colour text} $entries {
  add_label -position [list $x $y] -anchor "left center" -color $colour -size 18 $text
  set x [expr {$x + $column}]
}

gui::set_display_controls {Misc/Instances/Names} color white
set options [list \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Misc/Scale bar} true} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Instances/Physical/Welltap} false} \
  -display_option {{Misc/Instances/Pins} false}]

set area [list [expr {$x0 - 50}] [expr {$y0 - 90}] [expr {$x1 + 50}] [expr {$y1 + 50}]]
save_image -width 1600 -area $area {*}$options $::env(IMAGE_PNG)
