# ----------------------------------------------------------------------------
# roughy_irc.toml : sign-off configuration, revision A
# ----------------------------------------------------------------------------

include  = "signoff/roughy_irc.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/roughy_irc.v"
def   = "build/flow/final/roughy_irc.def"
gds   = "build/flow/final/roughy_irc.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ----------------------------------------------------------------------------
# Ports and macro pins
# ----------------------------------------------------------------------------

# Scan ports are held by case analysis in operation, and still carry the
# revision B budgets so that no port is left without a delay
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 7.3]
output_ns = [0.0, 6.7]

[[timing.macro_pin]]
name = [
  "u_buffer.u_ram*.u_macro/addr0*",
  "u_buffer.u_ram*.u_macro/addr1*",
  "u_buffer.u_ram*.u_macro/wmask0*",
  "u_solver.u_ram*.u_macro/addr0*",
  "u_solver.u_ram*.u_macro/addr1*",
  "u_solver.u_ram*.u_macro/wmask0*",
]
reason = "The SRAM views limit address and mask transitions to 0.04 ns, which no cell of the kit meets at ss. A strong driver stands beside each pin and the pins are held to the constraints' own limit."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flip-flops are swapped in after the floorplan and stitched after global placement, so the scan multiplexers and chain wiring exist only in the layout."
