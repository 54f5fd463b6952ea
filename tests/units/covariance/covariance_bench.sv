// ----------------------------------------------------------------------------
// covariance_bench.sv : covariance pass unit testbench
// ----------------------------------------------------------------------------

module covariance_bench
  import roughy_irc_pkg::*;
#(
  parameter int LANES = 8
);

  localparam int COPIES        = (LANES + 1) / 2;
  localparam int MAX_SLOTS     = 16;
  localparam int SETTING_WORDS = 32;

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [31:0] setting_line [MAX_SLOTS * SETTING_WORDS];
  logic [31:0] ring_line    [MAX_SLOTS * RING_CHIPS];
  logic [35:0] expect_line  [MAX_SLOTS * 2 * CORRELATIONS];
  logic [31:0] count_line   [1];

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= directory");
    end
    $readmemh({directory, "/setting.hex"}, setting_line);
    $readmemh({directory, "/ring.hex"}, ring_line);
    $readmemh({directory, "/expect.hex"}, expect_line);
    $readmemh({directory, "/counts.hex"}, count_line);
  end

  // ----------------------------------------------------------------------------
  // Clock and design
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6.667 clk = ~clk;

  logic        wr_en = 1'b0;
  logic [11:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        start = 1'b0;
  slot_desc_t  desc = '0;
  logic [4:0]  rd_index = '0;
  logic [9:0]  dpcch_bits = '0;

  logic [ANTENNAS-1:0][TAPS-1:0][H_W-1:0] h_re = '0;
  logic [ANTENNAS-1:0][TAPS-1:0][H_W-1:0] h_im = '0;

  logic        pair_read;
  logic [11:0] pair_address;
  logic [31:0] pair_data0;
  logic [31:0] pair_data1;
  logic        win_valid;
  logic        pass_start;
  logic        pass_end;
  logic [1:0]  pass_index;
  logic        busy;
  logic        done;
  logic        lane_clk;
  logic [ACC_W-1:0] bank_re;
  logic [ACC_W-1:0] bank_im;

  logic [COPIES-1:0][ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] win_e_re;
  logic [COPIES-1:0][ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] win_e_im;
  logic [LANES-1:0][ACC_W-1:0] acc_re;
  logic [LANES-1:0][ACC_W-1:0] acc_im;
  logic [LANES-1:0]            acc_valid;
  logic [LANES-1:0][1:0]       acc_pass;

  sample_buffer u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (pair_read),
    .rd_addr   (pair_address),
    .rd_data0  (pair_data0),
    .rd_data1  (pair_data1),
    .fir_req   (1'b0),
    .fir_addr  (12'd0),
    .fir_grant (),
    .fir_data  ()
  );

  residual_window #(
    .LANES (LANES)
  ) u_residual (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .desc       (desc),
    .h_re       (h_re),
    .h_im       (h_im),
    .dpcch_bits (dpcch_bits),
    .rd_en      (pair_read),
    .rd_addr    (pair_address),
    .rd_data0   (pair_data0),
    .rd_data1   (pair_data1),
    .win_valid  (win_valid),
    .pass_start (pass_start),
    .pass_end   (pass_end),
    .pass_index (pass_index),
    .win_e_re   (win_e_re),
    .win_e_im   (win_e_im),
    .busy       (busy),
    .done       (done)
  );

  clock_gate u_lane_gate (
    .CLK  (clk),
    .GATE (busy),
    .SCE  (1'b0),
    .GCLK (lane_clk)
  );

  logic [LANES-1:0][3:0]                                     lane_number;
  logic [LANES-1:0][ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] lane_e_re;
  logic [LANES-1:0][ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] lane_e_im;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_number[lane] = 4'(lane);
      lane_e_re[lane]   = win_e_re[lane / 2];
      lane_e_im[lane]   = win_e_im[lane / 2];
    end
  end

  covariance_lane #(
    .LANES (LANES)
  ) u_lane [LANES-1:0] (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .valid      (win_valid),
    .clear      (pass_start),
    .last       (pass_end),
    .pass_index (pass_index),
    .lane_index (lane_number),
    .win_e_re   (lane_e_re),
    .win_e_im   (lane_e_im),
    .acc_re     (acc_re),
    .acc_im     (acc_im),
    .acc_valid  (acc_valid),
    .acc_pass   (acc_pass)
  );

  covariance_bank #(
    .LANES (LANES)
  ) u_bank (
    .clk       (clk),
    .scan_en   (1'b0),
    .acc_re    (acc_re),
    .acc_im    (acc_im),
    .acc_valid (acc_valid[0]),
    .acc_pass  (acc_pass[0]),
    .rd_index  (rd_index),
    .rd_re     (bank_re),
    .rd_im     (bank_im)
  );

  // ----------------------------------------------------------------------------
  // Checks on the way
  // ----------------------------------------------------------------------------

  int errors = 0;

  // Every lane flags its result in the same cycle as lane 0
  always @(posedge clk) begin
    if (rst_n && acc_valid != {LANES{acc_valid[0]}}) begin
      $display("ERROR lanes disagree on acc_valid %b", acc_valid);
      errors++;
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  task automatic write_ring(input int slot);
    for (int address = 0; address < RING_CHIPS; address++) begin
      @(negedge clk);
      wr_en   = 1'b1;
      wr_addr = 12'(address);
      wr_data = ring_line[slot * RING_CHIPS + address];
    end
    @(negedge clk);
    wr_en = 1'b0;
  endtask

  task automatic load_slot(input int slot);
    int base;
    base              = slot * SETTING_WORDS;
    desc              = '0;
    desc.length_units = setting_line[base][3:0];
    desc.offset       = setting_line[base + 1][2:0];
    desc.ring_start   = setting_line[base + 2][11:0];
    dpcch_bits        = setting_line[base + 3][9:0];
    desc.code_number  = setting_line[base + 4][23:0];
    desc.slot_number  = setting_line[base + 5][3:0];
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        h_re[antenna][tap] = setting_line[base + 8 + 6 * antenna + tap][15:0];
        h_im[antenna][tap] = setting_line[base + 20 + 6 * antenna + tap][15:0];
      end
    end
  endtask

  // Runs one pass and returns the cycles from start to done. Writes of the
  // next slot go on beside it, beyond the slot's last chip.
  task automatic run_pass(input int slot, input int reset_after, output int cycles);
    int length;
    int next_write;
    length     = 256 * int'(desc.length_units);
    next_write = int'(desc.ring_start) + length;

    @(negedge clk);
    start  = 1'b1;
    cycles = 0;
    @(negedge clk);
    start = 1'b0;
    cycles++;

    while (!done) begin
      if (cycles % 19 == 0) begin
        wr_en      = 1'b1;
        wr_addr    = 12'(next_write % RING_CHIPS);
        wr_data    = $urandom;
        next_write = next_write + 1;
      end else begin
        wr_en = 1'b0;
      end
      if (reset_after != 0 && cycles == reset_after) begin
        $display("slot %0d reset after %0d cycles", slot, cycles);
        wr_en = 1'b0;
        rst_n = 1'b0;
        @(negedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        cycles = -1;
        break;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $display("ERROR slot %0d has no done", slot);
        errors++;
        break;
      end
    end
    wr_en = 1'b0;
  endtask

  task automatic check_bank(input int slot);
    logic [35:0] expect_re;
    logic [35:0] expect_im;
    for (int index = 0; index <= CORRELATIONS; index++) begin
      rd_index = 5'(index);
      @(negedge clk);
      if (index < CORRELATIONS) begin
        expect_re = expect_line[(slot * CORRELATIONS + index) * 2];
        expect_im = expect_line[(slot * CORRELATIONS + index) * 2 + 1];
      end else begin
        expect_re = '0;
        expect_im = '0;
      end
      if (bank_re !== expect_re || bank_im !== expect_im) begin
        $display("ERROR slot %0d correlation %0d is %h %h, expected %h %h",
                 slot, index, bank_re, bank_im, expect_re, expect_im);
        errors++;
      end
    end
  endtask

  initial begin
    int slots;
    int cycles;
    int expected;
    int reset_after;

    // Reset needs an edge, because the lanes see no clock while it is low
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    slots = int'(count_line[0]);

    for (int slot = 0; slot < slots; slot++) begin
      write_ring(slot);
      load_slot(slot);
      expected    = int'(setting_line[slot * SETTING_WORDS + 6]);
      reset_after = int'(setting_line[slot * SETTING_WORDS + 7]);

      if (reset_after != 0) begin
        run_pass(slot, reset_after, cycles);
        repeat (3) @(negedge clk);
        if (busy || pass_start || win_valid || acc_valid != '0) begin
          $display("ERROR slot %0d control not cleared by reset", slot);
          errors++;
        end
        write_ring(slot);
      end

      run_pass(slot, 0, cycles);
      if (cycles != expected) begin
        $display("ERROR slot %0d took %0d cycles, expected %0d", slot, cycles, expected);
        errors++;
      end

      // The inputs may change once done is seen
      h_re = '1;
      h_im = '1;
      desc = '1;
      check_bank(slot);
      if (busy) begin
        $display("ERROR slot %0d busy after done", slot);
        errors++;
      end
      $display("slot %0d S %0d cycles %0d", slot, 256 * int'(setting_line[slot * SETTING_WORDS]), cycles);
    end

    if (errors == 0) begin
      $display("PASS %0d slots at %0d lanes", slots, LANES);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
