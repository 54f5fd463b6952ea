// ----------------------------------------------------------------------------
// scan_shift_tb.sv : random patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS         = 8;
  localparam int EXTRA_BITS     = 16;
  localparam int MAXIMUM_LENGTH = 8192;
  localparam int PATTERN_BITS   = 2 * MAXIMUM_LENGTH + EXTRA_BITS;
  localparam int REPORTED       = 8;

  // Ports
  logic        clk        = 1'b0;
  logic        reg_clk    = 1'b0;
  logic        rst_n      = 1'b1;
  logic        reg_rst_n  = 1'b1;
  logic [31:0] samp_data  = '0;
  logic        samp_valid = 1'b0;
  logic        samp_slot  = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [7:0]  reg_addr   = '0;
  logic [15:0] reg_wdata  = '0;
  logic        scan_en    = 1'b1;
  logic        scan_mode  = 1'b1;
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

  // Shift clocks at 20 MHz
  always #25 clk = ~clk;

  initial begin
    #10;
    forever #25 reg_clk = ~reg_clk;
  end

  // Chain table
  int   length   [CHAINS];
  int   domain   [CHAINS];
  logic inverted [CHAINS];
  logic pattern  [CHAINS][PATTERN_BITS];
  int   checked  [CHAINS];
  int   failed   [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic read_table();
    string table_name;
    int    file;
    int    chain;
    int    bits;
    int    clock;
    int    invert;
    int    seed;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", table_name)) begin
      $fatal(1, "scan shift: no chain table (+chains=FILE)");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(table_name, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", table_name);
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d %d", chain, bits, clock, invert) != 4 || chain != index) begin
        $fatal(1, "scan shift: bad line %0d in %s", index, table_name);
      end
      if (bits < 1 || bits > MAXIMUM_LENGTH) begin
        $fatal(1, "scan shift: chain %0d length %0d out of range", index, bits);
      end
      length[index]   = bits;
      domain[index]   = clock;
      inverted[index] = (invert != 0);
    end
    $fclose(file);

    for (int index = 0; index < CHAINS; index++) begin
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (index * 32'h2545_F491);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = xorshift(state);
        pattern[index][bit_index] = state[31];
      end
    end
  endtask

  // Shift one clock's chains
  task automatic shift_domain(input int clock);
    int cycles = 0;

    for (int index = 0; index < CHAINS; index++) begin
      if (domain[index] == clock) begin
        cycles = (2 * length[index] + EXTRA_BITS - 1 > cycles) ? 2 * length[index] + EXTRA_BITS - 1 : cycles;
        scan_in[index] = pattern[index][0];
      end
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      if (clock == 0) begin
        @(posedge clk);
        @(negedge clk);
      end else begin
        @(posedge reg_clk);
        @(negedge reg_clk);
      end

      // Bit k - L + 1 leaves the chain after edge k
      for (int index = 0; index < CHAINS; index++) begin
        int bit_out;
        if (domain[index] != clock) begin
          continue;
        end
        bit_out = edge_index - length[index] + 1;
        if (bit_out >= 0 && bit_out < length[index] + EXTRA_BITS) begin
          checked[index]++;
          if (scan_out[index] !== (pattern[index][bit_out] ^ inverted[index])) begin
            failed[index]++;
            if (failed[index] <= REPORTED) begin
              $display("scan shift: chain %0d bit %0d: scan_out %b, expected %b", index, bit_out,
                       scan_out[index], pattern[index][bit_out] ^ inverted[index]);
            end
          end
        end
        scan_in[index] = pattern[index][edge_index + 1];
      end
    end
  endtask

  // Run
  initial begin
    int errors;

    read_table();
    fork
      shift_domain(0);
      shift_domain(1);
    join

    errors = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan shift: chain %0d length %0d clock %0d checked %0d failed %0d", index, length[index],
               domain[index], checked[index], failed[index]);
      if (failed[index] != 0 || checked[index] != length[index] + EXTRA_BITS) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "scan shift: %0d chains failed", errors);
    end
    $display("scan shift: every chain passed");
    $finish;
  end

endmodule
