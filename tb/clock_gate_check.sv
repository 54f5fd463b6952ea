// ----------------------------------------------------------------------------
// clock_gate_check.sv : gated clocks stop when idle, run in shift
// ----------------------------------------------------------------------------

// A second top beside roughy_irc_tb, which it watches by absolute names.
module clock_gate_check;

  localparam int    GATES = 8;
  localparam string NAMES [GATES] = '{
    "u_estimator_gate", "u_lane_gate", "u_solver_gate", "u_fir_gate",
    "u_bank.g_pass[0].u_gate", "u_bank.g_pass[1].u_gate",
    "u_bank.g_pass[2].u_gate", "u_bank.g_pass[3].u_gate"
  };

  logic [GATES-1:0] gated;
  logic [GATES-1:0] enable;
  logic [GATES-1:0] latched;
  logic             functional;
  int               edges [GATES];
  int               reported = 0;

  assign gated[0]  = roughy_irc_tb.dut.u_estimator_gate.GCLK;
  assign enable[0] = roughy_irc_tb.dut.u_estimator_gate.GATE;
  assign gated[1]  = roughy_irc_tb.dut.u_lane_gate.GCLK;
  assign enable[1] = roughy_irc_tb.dut.u_lane_gate.GATE;
  assign gated[2]  = roughy_irc_tb.dut.u_solver_gate.GCLK;
  assign enable[2] = roughy_irc_tb.dut.u_solver_gate.GATE;
  assign gated[3]  = roughy_irc_tb.dut.u_fir_gate.GCLK;
  assign enable[3] = roughy_irc_tb.dut.u_fir_gate.GATE;

  // One bank gate for each pass, four at six lanes
  for (genvar p = 0; p < 4; p++) begin : g_bank
    assign gated[4 + p]  = roughy_irc_tb.dut.u_bank.g_pass[p].u_gate.GCLK;
    assign enable[4 + p] = roughy_irc_tb.dut.u_bank.g_pass[p].u_gate.GATE;
  end

  // Enable and mode as the gate's latch holds them, open while clk is low
  always @(roughy_irc_tb.clk or enable or roughy_irc_tb.judging or roughy_irc_tb.scan_mode or roughy_irc_tb.scan_en)
    if (!roughy_irc_tb.clk) begin
      latched    = enable;
      functional = roughy_irc_tb.judging && !roughy_irc_tb.scan_mode && !roughy_irc_tb.scan_en;
    end

  // Stopped while GATE and scan_en are low in operation
  for (genvar g = 0; g < GATES; g++) begin : g_stopped
    always @(posedge gated[g]) begin
      edges[g]++;
      if (functional && !latched[g]) begin
        reported++;
        if (reported <= 10)
          roughy_irc_tb.fail($sformatf("%s: gated clock runs with GATE and scan_en low", NAMES[g]));
        else
          roughy_irc_tb.errors++;
      end
    end
  end

  // Running at every edge of a shift
  always @(posedge roughy_irc_tb.shifting)
    foreach (edges[g])
      edges[g] = 0;

  always @(negedge roughy_irc_tb.shifting)
    foreach (edges[g]) begin
      roughy_irc_tb.checks++;
      if (edges[g] < roughy_irc_tb.SHIFT_EDGES)
        roughy_irc_tb.fail($sformatf("%s: %0d gated clock edges in scan shift, expected at least %0d",
                                     NAMES[g], edges[g], roughy_irc_tb.SHIFT_EDGES));
    end

endmodule
