# ----------------------------------------------------------------------------
# pdn.tcl : met1 rails, met4 and met5 straps, SRAM supplies
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# met5 straps run east to west over the whole core, macros included, and
# are the block's supply pins for the top's straps
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core -layer met4 -width 1.60 -pitch 40.48 -offset 20.24
add_pdn_stripe  -grid core -layer met5 -width 3.20 -pitch 54.40 -offset 27.20
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supply pins
# The SRAMs bring their supplies up to met4, where the met5 straps above
# join them
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
