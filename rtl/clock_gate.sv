// ----------------------------------------------------------------------------
// clock_gate.sv : latch-based clock gate with scan enable
// ----------------------------------------------------------------------------

// The pins keep the names of the kit cell.
module clock_gate (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (CLK),
    .GATE (GATE),
    .SCE  (SCE),
    .GCLK (GCLK)
  );

endmodule
