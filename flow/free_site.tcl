# ----------------------------------------------------------------------------
# free_site.tcl : nearest free legal site for one cell
# ----------------------------------------------------------------------------

# The legal site nearest a point (database units) where a cell of the given
# width fits without touching another cell, among the rows within reach.
# A tie cell keeps one site clear on either side (cell_padding.tcl). The
# cell to be moved, if any, does not count. Returns the distance, the left
# edge, the row's bottom and orientation, or nothing
proc nearest_free_site {width want_x want_y reach {moving ""}} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || $inst eq $moving} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box yMin] - $want_y) > $reach || [$box xMax] < $want_x - $reach - $width
        || [$box xMin] > $want_x + $reach + $width} {
      continue
    }
    set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? 460 : 0}]
    dict lappend spans [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
  }
  set best {}
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    if {abs([$box yMin] - $want_y) > $reach || [$box xMax] < $want_x - $reach || [$box xMin] > $want_x + $reach} {
      continue
    }
    set taken [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
    set first [expr {max([$box xMin], $want_x - $reach)}]
    set first [expr {[$box xMin] + (($first - [$box xMin] + $site - 1) / $site) * $site}]
    for {set left $first} {$left + $width <= min([$box xMax], $want_x + $reach + $width)} {incr left $site} {
      set clear 1
      foreach span $taken {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set distance [expr {hypot($left - $want_x, [$box yMin] - $want_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $left [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  return $best
}
