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
save_image -width 800 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option [list {Nets/Clock} $clock] \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_PNG)
