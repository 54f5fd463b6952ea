# ----------------------------------------------------------------------------
# roughy_irc_92mhz.limits.toml : Roughy-IRC 92.16 MHz grade limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"

# Planned size is about 38,000 cells; this is a ceiling at twice that.
cells = 76000

[limits]
ir_drop_pct = 2.5

# Signals on met1 to met4, met5 for the top's supply straps
[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Every accessed SRAM macro is taken as 8 mW
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# Crossings between clk and reg_clk, and asynchronous inputs, within one core period
[timing]
max_delay_ns = 10.850

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock at 24 times the chip rate (92.16 MHz)
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.850
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

# Scan shift and capture at 20 MHz on both clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# The top's own share of the sample and output paths stays as in revision B
[[timing.port]]
name     = "samp_*"
modes    = ["func"]
input_ns = [0.0, 7.3]

[[timing.port]]
name      = "eq_*"
modes     = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name       = "reg_*"
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Cycles from a slot's last input chip to its first equalized chip, held to
# the 75 MHz budget so that one RTL serves both grades
[[goal]]
figure = "bench_latency_cycles"
max    = 9750

# Core cycles per equalized chip in the sustained workload, as at 75 MHz
[[goal]]
figure = "bench_cycles_per_chip"
max    = 19.5

# The outline of revision B: die 3,030.02 x 2,026.40 um
[[goal]]
figure = "die_area_um2"
min    = 6134000
max    = 6140500
