# ----------------------------------------------------------------------------
# detail_place.tcl : SRAM port gates back beside their pins
# ----------------------------------------------------------------------------

# The SRAM port gates that legalisation pushed off their pins go back to the
# nearest free site, before the tree is built
source $::env(FLOW_DIR)/sram_gates.tcl
return_sram_gates
