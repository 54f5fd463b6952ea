// ----------------------------------------------------------------------------
// solver_tb.sv : unit testbench for one solve
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module solver_tb;
  import roughy_irc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  logic [63:0] stimulus [0:72];
  string       case_file;
  string       result_file;

  slot_desc_t             desc;
  logic [1:0][5:0][15:0]  h_re;
  logic [1:0][5:0][15:0]  h_im;
  logic                   start = 1'b0;
  logic [4:0]             rd_index;
  logic [35:0]            rd_re;
  logic [35:0]            rd_im;
  logic                   busy;
  logic                   done;
  logic                   clamp;
  logic                   wt_en = 1'b0;
  logic                   wt_bank = 1'b0;
  logic [7:0]             wt_addr = 8'd0;
  logic [31:0]            wt_data;

  solver dut (
    .clk      (clk),
    .ram_clk  (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .start    (start),
    .desc     (desc),
    .h_re     (h_re),
    .h_im     (h_im),
    .rd_index (rd_index),
    .rd_re    (rd_re),
    .rd_im    (rd_im),
    .busy     (busy),
    .done     (done),
    .clamp    (clamp),
    .wt_en    (wt_en),
    .wt_bank  (wt_bank),
    .wt_addr  (wt_addr),
    .wt_data  (wt_data)
  );

  // Correlation bank, one cycle of latency
  always_ff @(posedge clk) begin
    if (rd_index < 5'd23) begin
      rd_re <= stimulus[rd_index][35:0];
      rd_im <= stimulus[23 + rd_index][35:0];
    end else begin
      rd_re <= 36'd0;
      rd_im <= 36'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  int          cycles;
  int          clamps;
  int          handle;
  logic [31:0] word;
  logic [31:0] port_word [13];

  always_ff @(posedge clk) begin
    if (busy) begin
      cycles <= cycles + 1;
    end
    if (clamp) begin
      clamps <= clamps + 1;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_file) || !$value$plusargs("result=%s", result_file)) begin
      $display("BENCH FAIL missing +case or +result");
      $finish;
    end
    $readmemh(case_file, stimulus);
    desc = '0;
    for (int a = 0; a < 2; a++) begin
      for (int j = 0; j < 6; j++) begin
        h_re[a][j] = stimulus[46 + 2 * j + a][15:0];
        h_im[a][j] = stimulus[58 + 2 * j + a][15:0];
      end
    end
    desc.loading      = stimulus[70][15:0];
    desc.length_units = stimulus[71][3:0];
    desc.bank         = stimulus[72][0];
    cycles = 0;
    clamps = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;

    fork
      begin
        wait (done);
      end
      begin
        repeat (6000) @(posedge clk);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_any
    disable fork;
    @(posedge clk);

    // Weights through port 1, three cycles after the request
    for (int i = 0; i < 15; i++) begin
      wt_en   <= (i < 13);
      wt_bank <= desc.bank;
      wt_addr <= 8'(240 + i);
      @(posedge clk);
      #1;
      if (i >= 2) begin
        port_word[i - 2] = wt_data;
      end
    end
    wt_en <= 1'b0;

    handle = $fopen(result_file, "w");
    $fdisplay(handle, "cycles %0d", cycles);
    $fdisplay(handle, "clamps %0d", clamps);
    for (int addr = 0; addr < 256; addr++) begin
      if (desc.bank) begin
        word = dut.u_ram[1].u_macro.mem[addr];
      end else begin
        word = dut.u_ram[0].u_macro.mem[addr];
      end
      $fdisplay(handle, "word %0d %08x", addr, word);
    end
    for (int i = 0; i < 13; i++) begin
      $fdisplay(handle, "port %0d %08x", 240 + i, port_word[i]);
    end
    $fclose(handle);
    $finish;
  end

endmodule
