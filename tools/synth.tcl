# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of roughy_irc
# ----------------------------------------------------------------------------

set out_dir $::env(SYNTH_OUT)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cells first, since the first file sets the units
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# Registers keep their names and polarity, so that scan, the equivalence
# check and the sign-off RTL comparison find every one of them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Top parameter overrides of a trial build, such as LANES=12
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}

read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(RTL_FILES)
link_design $::env(DESIGN_NAME)

# Clock gates of the clock_gate wrapper stay, the always-open ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The estimate leaves out the constraints' 5% late derate and the setup of
# the scan registers swapped in after the floorplan, so paths that it just
# meets missed by about 0.3 ns at placement
set_layout_estimate -figures {derate 0.05}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

write_netlist $out_dir/$::env(DESIGN_NAME).v
write_register_record $out_dir/registers.tsv
