# ----------------------------------------------------------------------------
# tapcell.tcl : rows cut round the macros, well taps
# ----------------------------------------------------------------------------

# Rows stop one keep-out short of every macro, so no cell is placed there
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)
