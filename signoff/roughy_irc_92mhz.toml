# ----------------------------------------------------------------------------
# roughy_irc_92mhz.toml : sign-off configuration, revision D at 92.16 MHz
# ----------------------------------------------------------------------------

include  = "signoff/roughy_irc_92mhz.limits.toml"
name     = "roughy_irc_92mhz"
design   = "design.json"

# At three times the stock time-outs every check of the release 1.5 record
# ran to its end, the deck's DRC in 40 minutes. A higher value does not help
# the mutant check, whose proofs keep a CPU limit of 20 s: at 10 the same
# five mutants survived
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

# The layout reads run-time copies of the SRAM LEFs that add a gate area to
# every input pin, which the kit's LEFs lack, so that antenna rules hold there
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The top's straps enter at the west and east ends of each met5 strap.
# Feed points written by scripts/power_sources.py from the routed layout.
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [
    ["met5", 12.640, 65.280],
    ["met5", 3017.380, 65.280],
    ["met5", 12.640, 119.680],
    ["met5", 3017.380, 119.680],
    ["met5", 12.640, 174.080],
    ["met5", 3017.380, 174.080],
    ["met5", 12.640, 228.480],
    ["met5", 3017.380, 228.480],
    ["met5", 12.640, 282.880],
    ["met5", 3017.380, 282.880],
    ["met5", 12.640, 337.280],
    ["met5", 3017.380, 337.280],
    ["met5", 12.640, 391.680],
    ["met5", 3017.380, 391.680],
    ["met5", 12.640, 446.080],
    ["met5", 3017.380, 446.080],
    ["met5", 12.640, 500.480],
    ["met5", 3017.380, 500.480],
    ["met5", 12.640, 554.880],
    ["met5", 3017.380, 554.880],
    ["met5", 12.640, 609.280],
    ["met5", 3017.380, 609.280],
    ["met5", 12.640, 663.680],
    ["met5", 3017.380, 663.680],
    ["met5", 12.640, 718.080],
    ["met5", 3017.380, 718.080],
    ["met5", 12.640, 772.480],
    ["met5", 3017.380, 772.480],
    ["met5", 12.640, 826.880],
    ["met5", 3017.380, 826.880],
    ["met5", 12.640, 881.280],
    ["met5", 3017.380, 881.280],
    ["met5", 12.640, 935.680],
    ["met5", 3017.380, 935.680],
    ["met5", 12.640, 990.080],
    ["met5", 3017.380, 990.080],
    ["met5", 12.640, 1044.480],
    ["met5", 3017.380, 1044.480],
    ["met5", 12.640, 1098.880],
    ["met5", 3017.380, 1098.880],
    ["met5", 12.640, 1153.280],
    ["met5", 3017.380, 1153.280],
    ["met5", 12.640, 1207.680],
    ["met5", 3017.380, 1207.680],
    ["met5", 12.640, 1262.080],
    ["met5", 3017.380, 1262.080],
    ["met5", 12.640, 1316.480],
    ["met5", 3017.380, 1316.480],
    ["met5", 12.640, 1370.880],
    ["met5", 3017.380, 1370.880],
    ["met5", 12.640, 1425.280],
    ["met5", 3017.380, 1425.280],
    ["met5", 12.640, 1479.680],
    ["met5", 3017.380, 1479.680],
    ["met5", 12.640, 1534.080],
    ["met5", 3017.380, 1534.080],
    ["met5", 12.640, 1588.480],
    ["met5", 3017.380, 1588.480],
    ["met5", 12.640, 1642.880],
    ["met5", 3017.380, 1642.880],
    ["met5", 12.640, 1697.280],
    ["met5", 3017.380, 1697.280],
    ["met5", 12.640, 1751.680],
    ["met5", 3017.380, 1751.680],
    ["met5", 12.640, 1806.080],
    ["met5", 3017.380, 1806.080],
    ["met5", 12.640, 1860.480],
    ["met5", 3017.380, 1860.480],
    ["met5", 12.640, 1914.880],
    ["met5", 3017.380, 1914.880],
    ["met5", 12.640, 1969.280],
    ["met5", 3017.380, 1969.280],
]
sources.VSS = [
    ["met5", 12.640, 38.080],
    ["met5", 3017.380, 38.080],
    ["met5", 12.640, 92.480],
    ["met5", 3017.380, 92.480],
    ["met5", 12.640, 146.880],
    ["met5", 3017.380, 146.880],
    ["met5", 12.640, 201.280],
    ["met5", 3017.380, 201.280],
    ["met5", 12.640, 255.680],
    ["met5", 3017.380, 255.680],
    ["met5", 12.640, 310.080],
    ["met5", 3017.380, 310.080],
    ["met5", 12.640, 364.480],
    ["met5", 3017.380, 364.480],
    ["met5", 12.640, 418.880],
    ["met5", 3017.380, 418.880],
    ["met5", 12.640, 473.280],
    ["met5", 3017.380, 473.280],
    ["met5", 12.640, 527.680],
    ["met5", 3017.380, 527.680],
    ["met5", 12.640, 582.080],
    ["met5", 3017.380, 582.080],
    ["met5", 12.640, 636.480],
    ["met5", 3017.380, 636.480],
    ["met5", 12.640, 690.880],
    ["met5", 3017.380, 690.880],
    ["met5", 12.640, 745.280],
    ["met5", 3017.380, 745.280],
    ["met5", 12.640, 799.680],
    ["met5", 3017.380, 799.680],
    ["met5", 12.640, 854.080],
    ["met5", 3017.380, 854.080],
    ["met5", 12.640, 908.480],
    ["met5", 3017.380, 908.480],
    ["met5", 12.640, 962.880],
    ["met5", 3017.380, 962.880],
    ["met5", 12.640, 1017.280],
    ["met5", 3017.380, 1017.280],
    ["met5", 12.640, 1071.680],
    ["met5", 3017.380, 1071.680],
    ["met5", 12.640, 1126.080],
    ["met5", 3017.380, 1126.080],
    ["met5", 12.640, 1180.480],
    ["met5", 3017.380, 1180.480],
    ["met5", 12.640, 1234.880],
    ["met5", 3017.380, 1234.880],
    ["met5", 12.640, 1289.280],
    ["met5", 3017.380, 1289.280],
    ["met5", 12.640, 1343.680],
    ["met5", 3017.380, 1343.680],
    ["met5", 12.640, 1398.080],
    ["met5", 3017.380, 1398.080],
    ["met5", 12.640, 1452.480],
    ["met5", 3017.380, 1452.480],
    ["met5", 12.640, 1506.880],
    ["met5", 3017.380, 1506.880],
    ["met5", 12.640, 1561.280],
    ["met5", 3017.380, 1561.280],
    ["met5", 12.640, 1615.680],
    ["met5", 3017.380, 1615.680],
    ["met5", 12.640, 1670.080],
    ["met5", 3017.380, 1670.080],
    ["met5", 12.640, 1724.480],
    ["met5", 3017.380, 1724.480],
    ["met5", 12.640, 1778.880],
    ["met5", 3017.380, 1778.880],
    ["met5", 12.640, 1833.280],
    ["met5", 3017.380, 1833.280],
    ["met5", 12.640, 1887.680],
    ["met5", 3017.380, 1887.680],
    ["met5", 12.640, 1942.080],
    ["met5", 3017.380, 1942.080],
    ["met5", 12.640, 1996.480],
    ["met5", 3017.380, 1996.480],
]

# Workload power at tt, and the block's own share of it without the 8 mW
# that the limits add to each of the eight macros
[[goal]]
figure = "power_mw"
max    = 110.7

[[goal]]
figure = "block_power_mw"
value  = "power_mw - 64.0"
max    = 46.7

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "Each reset is asserted asynchronously and released through a two-stage synchronizer in every domain that it clears."

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift", "capture"]
reason = "With scan_mode high each internal reset is taken straight from its pin, so the tester controls it directly."

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.config_request", "u_crossing.config_ack", "u_crossing.pending_valid", "u_crossing.status_request", "u_crossing.status_ack"]
reason = "Four-phase request and acknowledge of the configuration and status handshakes, each a level held until the other side answers."

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.transfer", "u_crossing.snapshot"]
reason = "The configuration set and the status snapshot are held while their request is up and taken only behind the synchronized request."
