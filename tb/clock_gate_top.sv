// ----------------------------------------------------------------------------
// clock_gate_top.sv : testbench with the clock gate checks beside it
// ----------------------------------------------------------------------------

module clock_gate_top;

  roughy_irc_tb     roughy_irc_tb ();
  clock_gate_check  check ();

endmodule
