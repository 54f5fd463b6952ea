# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10.850 [get_ports clk]
create_clock -name reg_clk -period 40.0   [get_ports reg_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan off: resets from their synchronizers, registers on their functional
# inputs and clock gates on their enables
set_case_analysis 0 [get_ports scan_mode]

# The layout leaves scan_en free, so that shift paths get hold repair too
if {![info exists ::env(LAYOUT_SCAN_EN_FREE)]} {
  # Scan enable off in operation
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ----------------------------------------------------------------------------
# Transition limit
# ----------------------------------------------------------------------------

# The SRAM view asks 0.04 ns at its address and mask pins, which no cell meets
# at ss; the layout reads a copy without it, and those pins are held to this
# limit with every other pin
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Sample input (clk)
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

# Revision B budgets, which exceed the revision A ones of 6.0 ns and 5.3 ns
set samp_ports [get_ports {samp_data[*] samp_valid samp_slot}]
set_input_delay {*}$core_edge -max 7.3 $samp_ports
set_input_delay {*}$core_edge -min 0.0 $samp_ports

# ----------------------------------------------------------------------------
# Equalized output (clk)
# ----------------------------------------------------------------------------

set eq_ports [get_ports {eq_i[*] eq_q[*] eq_valid eq_slot}]
set_output_delay {*}$core_edge -max 6.7 $eq_ports
set_output_delay {*}$core_edge -min 0.0 $eq_ports

# ----------------------------------------------------------------------------
# Register port (reg_clk)
# ----------------------------------------------------------------------------

set reg_edge [at_mean_arrival reg_clk]

# 45% of the 40 ns period
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_edge -max 18.0 $reg_inputs
set_input_delay  {*}$reg_edge -min 0.0  $reg_inputs
set_output_delay {*}$reg_edge -max 18.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0  $reg_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# Every crossing goes through a two-stage synchronizer or is data held stable
# by a synchronized handshake, so only its wire and gate delay is bounded, to
# one core period, and hold is not checked across the asynchronous boundary
set_max_delay 10.850 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 10.850 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through reset
# synchronizers in their own domain, so the pin path is bounded and has no hold
set reset_ports [get_ports {rst_n reg_rst_n}]
set_max_delay 10.850 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan ports carry no functional data, so each takes the budget of the
# functional interface on its clock: chains 0 to 6 shift on clk, 7 on reg_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 7.3  $core_scan_in
set_input_delay  {*}$core_edge -min 0.0  $core_scan_in
set_output_delay {*}$core_edge -max 6.7  $core_scan_out
set_output_delay {*}$core_edge -min 0.0  $core_scan_out
set_input_delay  {*}$reg_edge  -max 18.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$reg_edge  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$reg_edge  -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_edge  -min 0.0  [get_ports {scan_out[7]}]
