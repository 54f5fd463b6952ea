# ----------------------------------------------------------------------------
# revc_db.tcl : revision C's database from its DEF
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_db $::env(LAYOUT_DB)
