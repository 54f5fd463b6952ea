# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports at 20 MHz
create_clock -name clk     -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: resets come straight from their pins, every register takes its
# scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets and test pins
# ----------------------------------------------------------------------------

# The tester holds both resets released while it shifts, so the chains are
# never cleared under way
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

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
# Core ports (clk)
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

# Chains 0 to 6 shift on clk
set core_inputs  [get_ports {samp_data[*] samp_valid samp_slot rst_n scan_en scan_mode
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {eq_i[*] eq_q[*] eq_valid eq_slot
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 20.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# Register port (reg_clk)
# ----------------------------------------------------------------------------

set reg_edge [at_mean_arrival reg_clk]

# Chain 7 shifts on reg_clk
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay  {*}$reg_edge -max 20.0 $reg_inputs
set_input_delay  {*}$reg_edge -min 0.0  $reg_inputs
set_output_delay {*}$reg_edge -max 20.0 $reg_outputs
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

