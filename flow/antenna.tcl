# ----------------------------------------------------------------------------
# antenna.tcl : antenna repair after global route
# ----------------------------------------------------------------------------

# A margin of 30% on the ratio, because the SRAM inputs carry only the gate
# area given in their run-time views
repair_antennas -iterations 5 -ratio_margin 30

# The repair places its diodes without the tie cells' padding, as the
# router's own repair does (the hold ECO moves those). Legalisation with the
# padding moves such a diode a site or two, within its guides
source $::env(FLOW_DIR)/cell_padding.tcl
detailed_placement
check_placement -verbose
check_antennas

# Decap goes in before detailed routing, which then routes clear of it
source $::env(FLOW_DIR)/decap.tcl
