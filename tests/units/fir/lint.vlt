// ----------------------------------------------------------------------------
// lint.vlt : lint waivers for the buffer and FIR units
// ----------------------------------------------------------------------------

`verilator_config

// Constants of the shared package that these units do not use
lint_off -rule UNUSEDPARAM -file "*/roughy_irc_pkg.sv"

// The bench model keeps the name of the kit cell
lint_off -rule DECLFILENAME -file "*/clock_gate_cell.sv"
