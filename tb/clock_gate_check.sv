// ----------------------------------------------------------------------------
// clock_gate_check.sv : gated clocks stop when idle, run in shift
// ----------------------------------------------------------------------------

// A second top beside roughy_irc_tb, which it watches by absolute names.
module clock_gate_check;

  localparam int    LOGIC_GATES   = 9;
  localparam int    RING_MACROS   = 6;
  localparam int    SOLVER_MACROS = 2;
  localparam int    PORTS         = 2 * (RING_MACROS + SOLVER_MACROS);
  localparam int    GATES         = LOGIC_GATES + PORTS;
  localparam int    SHOWN         = 10;
  localparam string LOGIC_NAMES [LOGIC_GATES] = '{
    "u_estimator_gate", "u_lane_gate", "u_solver_gate", "u_fir_gate",
    "u_residual_gate", "u_bank.g_pass[0].u_gate", "u_bank.g_pass[1].u_gate",
    "u_bank.g_pass[2].u_gate", "u_bank.g_pass[3].u_gate"
  };

  logic [GATES-1:0] gated;
  logic [GATES-1:0] enable;
  logic [GATES-1:0] latched;
  logic [PORTS-1:0] select_n;
  logic [PORTS-1:0] latched_select_n;
  logic             functional;
  logic             operating;
  string            names [GATES];
  string            ports [PORTS];
  int               edges [GATES];
  int               idle_reported   = 0;
  int               select_reported = 0;
  longint           cycles          = 0;
  longint           selected [PORTS];
  longint           port_edges [PORTS];
  longint           logic_edges [LOGIC_GATES];

  // ----------------------------------------------------------------------------
  // Logic gates
  // ----------------------------------------------------------------------------

  assign gated[0]  = roughy_irc_tb.dut.u_estimator_gate.GCLK;
  assign enable[0] = roughy_irc_tb.dut.u_estimator_gate.GATE;
  assign gated[1]  = roughy_irc_tb.dut.u_lane_gate.GCLK;
  assign enable[1] = roughy_irc_tb.dut.u_lane_gate.GATE;
  assign gated[2]  = roughy_irc_tb.dut.u_solver_gate.GCLK;
  assign enable[2] = roughy_irc_tb.dut.u_solver_gate.GATE;
  assign gated[3]  = roughy_irc_tb.dut.u_fir_gate.GCLK;
  assign enable[3] = roughy_irc_tb.dut.u_fir_gate.GATE;
  assign gated[4]  = roughy_irc_tb.dut.u_residual_gate.GCLK;
  assign enable[4] = roughy_irc_tb.dut.u_residual_gate.GATE;

  // One bank gate for each pass, four at six lanes
  for (genvar p = 0; p < 4; p++) begin : g_bank
    assign gated[5 + p]  = roughy_irc_tb.dut.u_bank.g_pass[p].u_gate.GCLK;
    assign enable[5 + p] = roughy_irc_tb.dut.u_bank.g_pass[p].u_gate.GATE;
  end

  initial
    foreach (LOGIC_NAMES[g])
      names[g] = LOGIC_NAMES[g];

  // ----------------------------------------------------------------------------
  // SRAM port gates
  // ----------------------------------------------------------------------------

  // Port 2m is port 0 of ring macro m and port 2m + 1 its port 1. The
  // solver macros follow the ring.
  for (genvar m = 0; m < RING_MACROS; m++) begin : g_ring
    localparam int P0 = 2 * m;
    localparam int P1 = 2 * m + 1;

    assign gated[LOGIC_GATES + P0]  = roughy_irc_tb.dut.u_buffer.u_ram[m].u_clock0_gate.GCLK;
    assign enable[LOGIC_GATES + P0] = roughy_irc_tb.dut.u_buffer.u_ram[m].u_clock0_gate.GATE;
    assign select_n[P0]             = roughy_irc_tb.dut.u_buffer.u_ram[m].u_macro.csb0;
    assign gated[LOGIC_GATES + P1]  = roughy_irc_tb.dut.u_buffer.u_ram[m].u_clock1_gate.GCLK;
    assign enable[LOGIC_GATES + P1] = roughy_irc_tb.dut.u_buffer.u_ram[m].u_clock1_gate.GATE;
    assign select_n[P1]             = roughy_irc_tb.dut.u_buffer.u_ram[m].u_macro.csb1;

    initial begin
      names[LOGIC_GATES + P0] = $sformatf("u_buffer.u_ram[%0d].u_clock0_gate", m);
      names[LOGIC_GATES + P1] = $sformatf("u_buffer.u_ram[%0d].u_clock1_gate", m);
      ports[P0]               = $sformatf("u_buffer.u_ram[%0d] p0", m);
      ports[P1]               = $sformatf("u_buffer.u_ram[%0d] p1", m);
    end
  end

  for (genvar m = 0; m < SOLVER_MACROS; m++) begin : g_solver
    localparam int P0 = 2 * (RING_MACROS + m);
    localparam int P1 = 2 * (RING_MACROS + m) + 1;

    assign gated[LOGIC_GATES + P0]  = roughy_irc_tb.dut.u_solver.u_ram[m].u_clock0_gate.GCLK;
    assign enable[LOGIC_GATES + P0] = roughy_irc_tb.dut.u_solver.u_ram[m].u_clock0_gate.GATE;
    assign select_n[P0]             = roughy_irc_tb.dut.u_solver.u_ram[m].u_macro.csb0;
    assign gated[LOGIC_GATES + P1]  = roughy_irc_tb.dut.u_solver.u_ram[m].u_clock1_gate.GCLK;
    assign enable[LOGIC_GATES + P1] = roughy_irc_tb.dut.u_solver.u_ram[m].u_clock1_gate.GATE;
    assign select_n[P1]             = roughy_irc_tb.dut.u_solver.u_ram[m].u_macro.csb1;

    initial begin
      names[LOGIC_GATES + P0] = $sformatf("u_solver.u_ram[%0d].u_clock0_gate", m);
      names[LOGIC_GATES + P1] = $sformatf("u_solver.u_ram[%0d].u_clock1_gate", m);
      ports[P0]               = $sformatf("u_solver.u_ram[%0d] p0", m);
      ports[P1]               = $sformatf("u_solver.u_ram[%0d] p1", m);
    end
  end

  // ----------------------------------------------------------------------------
  // Values at the clock edge
  // ----------------------------------------------------------------------------

  // Enable, chip selects and mode as they stand at the next rising edge of
  // clk, taken while clk is low. Reading them at the gated edge itself would
  // race the flops that change on that edge.
  always @(roughy_irc_tb.clk or enable or select_n or roughy_irc_tb.judging or roughy_irc_tb.scan_mode
           or roughy_irc_tb.scan_en or roughy_irc_tb.dut.core_rst_n)
    if (!roughy_irc_tb.clk) begin
      latched          = enable;
      latched_select_n = select_n;
      functional       = roughy_irc_tb.judging && !roughy_irc_tb.scan_mode && !roughy_irc_tb.scan_en;
      operating        = functional && roughy_irc_tb.dut.core_rst_n;
    end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  // Stopped while GATE and scan_en are low in operation
  for (genvar g = 0; g < GATES; g++) begin : g_stopped
    always @(posedge gated[g]) begin
      edges[g]++;
      if (functional && !latched[g]) begin
        idle_reported++;
        if (idle_reported <= SHOWN)
          roughy_irc_tb.fail($sformatf("%s: gated clock runs with GATE and scan_en low", names[g]));
        else
          roughy_irc_tb.errors++;
      end
    end
  end

  // SRAM clock only in a cycle that selects its port
  for (genvar p = 0; p < PORTS; p++) begin : g_selected
    always @(posedge gated[LOGIC_GATES + p]) begin
      if (operating)
        port_edges[p]++;
      if (functional && latched_select_n[p]) begin
        select_reported++;
        if (select_reported <= SHOWN)
          roughy_irc_tb.fail($sformatf("%s: gated clock runs with csb%0d high", names[LOGIC_GATES + p], p % 2));
        else
          roughy_irc_tb.errors++;
      end
    end
  end

  // Edges of each logic gate in operation, which the script compares with
  // the cycles of the workload run: an enable stuck high never stops
  for (genvar g = 0; g < LOGIC_GATES; g++) begin : g_logic_activity
    always @(posedge gated[g])
      if (operating)
        logic_edges[g]++;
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
                                     names[g], edges[g], roughy_irc_tb.SHIFT_EDGES));
    end

  // ----------------------------------------------------------------------------
  // Port activity
  // ----------------------------------------------------------------------------

  // Cycles of clk in operation, judged, out of scan and out of the core reset
  always @(posedge roughy_irc_tb.clk)
    if (operating) begin
      cycles++;
      foreach (selected[p])
        if (!latched_select_n[p])
          selected[p]++;
    end

  final begin
    foreach (ports[p])
      $display("port %s: selected %0d of %0d cycles in operation, gated edges %0d",
               ports[p], selected[p], cycles, port_edges[p]);
    foreach (logic_edges[g])
      $display("gate %s: gated edges %0d of %0d cycles in operation", names[g], logic_edges[g], cycles);
  end

endmodule
