# ----------------------------------------------------------------------------
# clock_arrival.tcl : clock arrival at a pin, as sign-off takes it
# ----------------------------------------------------------------------------

# Arrival of one edge at a pin, midway between early and late
proc arrival {pin {edge rise}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      lappend times [[$paths next] arrival]
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}
