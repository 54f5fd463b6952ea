`verilator_config
// Constants of the shared package that these units do not use
lint_off -rule UNUSEDPARAM -file "*/roughy_irc_pkg.sv"
