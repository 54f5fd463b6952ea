# ----------------------------------------------------------------------------
# cell_padding.tcl : padding for cells before each legalisation
# ----------------------------------------------------------------------------

# A tie cell that abuts some cells (o21ai_0, and3_1) breaks the n-well rule
# npc.2, so it keeps one site clear on either side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
