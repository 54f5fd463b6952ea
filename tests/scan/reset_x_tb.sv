// ----------------------------------------------------------------------------
// reset_x_tb.sv : outputs and spares known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD     = 13.333;
  localparam real REG_CLK_PERIOD = 40.0;

  // Ports, left at X until the first reset
  logic        clk        = 1'b0;
  logic        reg_clk    = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic [31:0] samp_data  = '0;
  logic        samp_valid = 1'b0;
  logic        samp_slot  = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [7:0]  reg_addr   = '0;
  logic [15:0] reg_wdata  = '0;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [9:0]  eq_i;
  logic [9:0]  eq_q;
  logic        eq_valid;
  logic        eq_slot;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [7:0]  scan_out;

  roughy_irc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .samp_data  (samp_data),
    .samp_valid (samp_valid),
    .samp_slot  (samp_slot),
    .eq_i       (eq_i),
    .eq_q       (eq_q),
    .eq_valid   (eq_valid),
    .eq_slot    (eq_slot),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Functional clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // Output groups
  localparam int GROUPS = 7;

  string names    [GROUPS] = '{"eq_i", "eq_q", "eq_valid", "eq_slot", "reg_ack", "reg_rdata", "scan_out"};
  int    unknown  [GROUPS];
  int    nonzero  [GROUPS];
  bit    released;

  function automatic logic [15:0] group_value(input int group);
    case (group)
      0:       return 16'(eq_i);
      1:       return 16'(eq_q);
      2:       return 16'(eq_valid);
      3:       return 16'(eq_slot);
      4:       return 16'(reg_ack);
      5:       return reg_rdata;
      default: return 16'(scan_out);
    endcase
  endfunction

  task automatic sample(input int group);
    logic [15:0] value;
    value = group_value(group);
    if ($isunknown(value)) begin
      if (unknown[group] == 0) begin
        $display("x check: %s is %b at %0.3f ns", names[group], value, $realtime);
      end
      unknown[group]++;
    end else if (value != '0) begin
      if (nonzero[group] == 0 && unknown[group] == 0) begin
        $display("x check: %s is %h while idle at %0.3f ns", names[group], value, $realtime);
      end
      nonzero[group]++;
    end
  endtask

  // Spare cell outputs of a netlist, listed by the run script
  int spare_unknown [string];

  task automatic sample_spare(input logic value, input string name);
    if ($isunknown(value)) begin
      if (!spare_unknown.exists(name)) begin
        $display("x check: spare %s is %b at %0.3f ns", name, value, $realtime);
        spare_unknown[name] = 0;
      end
      spare_unknown[name]++;
    end
  endtask

  `include "spare_outputs.svh"

  // Samples between edges of each output's clock
  always @(negedge clk) begin
    if (released) begin
      for (int group = 0; group < 4; group++) begin
        sample(group);
      end
      sample(6);
      sample_spares();
    end
  end

  always @(negedge reg_clk) begin
    if (released) begin
      sample(4);
      sample(5);
    end
  end

  // Reset from X, then idle
  initial begin
    real reset_ns;
    int  cycles;
    int  errors;

    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 40.0;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end

    // Both resets asserted at 1 ns, away from every clock edge
    #1;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(reset_ns);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    released  = 1'b1;
    $display("x check: resets held %0.1f ns, released at %0.3f ns", reset_ns, $realtime);

    repeat (cycles) @(posedge clk);
    @(negedge clk);

    errors = 0;
    for (int group = 0; group < GROUPS; group++) begin
      $display("x check: %s unknown %0d, nonzero %0d", names[group], unknown[group], nonzero[group]);
      if (unknown[group] != 0 || nonzero[group] != 0) begin
        errors++;
      end
    end
    if (SPARE_OUTPUTS == 0) begin
      $display("x check: the design holds no spare cells");
    end else if (spare_unknown.num() != 0) begin
      $display("x check: %0d of %0d spare outputs unknown", spare_unknown.num(), SPARE_OUTPUTS);
      errors += spare_unknown.num();
    end else begin
      $display("x check: %0d spare outputs known", SPARE_OUTPUTS);
    end

    // SATURATIONS read once after the idle run, which the samples skip
    released = 1'b0;
    @(negedge reg_clk);
    reg_addr = 8'h0E;
    reg_req  = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 8 && reg_ack !== 1'b1; wait_cycles++) begin
      @(negedge reg_clk);
    end
    if (reg_ack !== 1'b1) begin
      $display("x check: no acknowledge of the SATURATIONS read");
      errors++;
    end else if (reg_rdata !== 16'h0000) begin
      $display("x check: SATURATIONS reads %h after reset", reg_rdata);
      errors++;
    end else begin
      $display("x check: SATURATIONS reads 0000 after reset");
    end
    reg_req = 1'b0;

    if (errors != 0) begin
      $fatal(1, "x check: %0d output groups or spare outputs failed after reset", errors);
    end
    $display("x check: every output known and idle for %0d cycles after reset", cycles);
    $finish;
  end

endmodule
