# ----------------------------------------------------------------------------
# write_model.tcl : Liberty timing model of a routed layout
# ----------------------------------------------------------------------------

set_thread_count $::env(THREAD_COUNT)

# One corner a session, because a second corner's libraries would lend the
# fast model the slow clock-to-output delays
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF_FILE)

# The constraints carry no port driver, whose delay the model would count
# into every arc from the clock pin
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(MODEL_FILE)
