# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed stage at one corner
# ----------------------------------------------------------------------------

# From a DEF with its LEFs (DEF_FILE, LEF_FILES) in OpenROAD, whose
# extraction is that of sign-off, or else from the layout tool's database
# (LAYOUT_DB)
if {[info exists ::env(DEF_FILE)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  read_db $::env(LAYOUT_DB)
}

# Cut resistances in ohms, as sign-off sets them
foreach {layer ohms} {mcon 9.3  via 4.5  via2 3.41  via3 3.41  via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
