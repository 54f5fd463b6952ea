# ----------------------------------------------------------------------------
# antenna.tcl : antenna repair after global route
# ----------------------------------------------------------------------------

# A margin of 30% on the ratio, because the SRAM inputs carry only the gate
# area given in their run-time views
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

# Decap goes in before detailed routing, which then routes clear of it
source $::env(FLOW_DIR)/decap.tcl
