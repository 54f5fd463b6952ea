# ----------------------------------------------------------------------------
# save_image.tcl : picture of a placed or routed DEF
# ----------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros, without supply straps and signal wires
save_image -resolution 2.0 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_PNG)
