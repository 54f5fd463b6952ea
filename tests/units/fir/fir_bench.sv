// ----------------------------------------------------------------------------
// fir_bench.sv : sample buffer and equalizer FIR unit testbench
// ----------------------------------------------------------------------------

module fir_bench
  import roughy_irc_pkg::*;
#(
  parameter int WEIGHT_LATENCY = 3
);

  localparam int MAX_SLOTS   = 16;
  localparam int MAX_OUTPUTS = 65536;
  localparam int LATENCY     = 27;

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [31:0] ring           [RING_CHIPS];
  logic [43:0] slot_line      [MAX_SLOTS];
  logic [31:0] weight_line    [MAX_SLOTS * 13];
  logic [19:0] expect_line    [MAX_OUTPUTS];
  logic [31:0] count_line     [2];

  int slot_count;
  int length       [MAX_SLOTS];
  int ring_start   [MAX_SLOTS];
  int offset       [MAX_SLOTS];
  int bank         [MAX_SLOTS];
  int ready_rule   [MAX_SLOTS];
  int flush_after  [MAX_SLOTS];
  int first_expect [MAX_SLOTS];

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= directory");
    end
    $readmemh({directory, "/ring.hex"}, ring);
    $readmemh({directory, "/slots.hex"}, slot_line);
    $readmemh({directory, "/weights.hex"}, weight_line);
    $readmemh({directory, "/expect.hex"}, expect_line);
    $readmemh({directory, "/counts.hex"}, count_line);
    slot_count = int'(count_line[0]);
    for (int n = 0; n < slot_count; n++) begin
      length[n]      = 256 * int'(slot_line[n][43:40]);
      ring_start[n]  = int'(slot_line[n][39:28]);
      offset[n]      = int'(slot_line[n][27:24]);
      bank[n]        = int'(slot_line[n][23:20]);
      ready_rule[n]  = int'(slot_line[n][19:16]);
      flush_after[n] = (slot_line[n][15:0] == 16'hFFFF) ? -1 : int'(slot_line[n][15:0]);
      first_expect[n] = (n == 0) ? 0 : first_expect[n-1] + length[n-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Clock, reset and design
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6.667 clk = ~clk;

  logic        wr_en = 1'b0;
  logic [11:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        pair_en = 1'b0;
  logic [11:0] pair_addr = '0;
  logic [31:0] pair_data0;
  logic [31:0] pair_data1;
  logic        start = 1'b0;
  logic        flush = 1'b0;
  slot_desc_t  desc = '0;
  logic        ready;
  logic        active;
  logic        rd_req;
  logic [11:0] rd_addr;
  logic        rd_grant;
  logic [31:0] rd_data;
  logic        wt_en;
  logic        wt_bank;
  logic [7:0]  wt_addr;
  logic [31:0] wt_data;
  logic [9:0]  eq_i;
  logic [9:0]  eq_q;
  logic        eq_valid;
  logic        eq_slot;

  sample_buffer u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (pair_en),
    .rd_addr   (pair_addr),
    .rd_data0  (pair_data0),
    .rd_data1  (pair_data1),
    .fir_req   (rd_req),
    .fir_addr  (rd_addr),
    .fir_grant (rd_grant),
    .fir_data  (rd_data)
  );

  equalizer_fir #(
    .WEIGHT_LATENCY (WEIGHT_LATENCY)
  ) u_fir (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .desc     (desc),
    .flush    (flush),
    .ready    (ready),
    .active   (active),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .rd_grant (rd_grant),
    .rd_data  (rd_data),
    .wt_en    (wt_en),
    .wt_bank  (wt_bank),
    .wt_addr  (wt_addr),
    .wt_data  (wt_data),
    .eq_i     (eq_i),
    .eq_q     (eq_q),
    .eq_valid (eq_valid),
    .eq_slot  (eq_slot)
  );

  // ----------------------------------------------------------------------------
  // Solver memory model
  // ----------------------------------------------------------------------------

  // Read data comes WEIGHT_LATENCY edges after wt_en and is random otherwise
  logic [31:0] solver_memory [2][256];
  logic [31:0] weight_stage  [WEIGHT_LATENCY];

  always @(posedge clk) begin
    weight_stage[0] <= wt_en ? solver_memory[wt_bank][wt_addr] : $urandom;
    for (int n = 1; n < WEIGHT_LATENCY; n++) begin
      weight_stage[n] <= weight_stage[n-1];
    end
  end

  assign wt_data = weight_stage[WEIGHT_LATENCY-1];

  // ----------------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------------

  int cycle = 0;
  int started = 0;
  int current = 0;
  int output_index = 0;
  int errors = 0;
  int checked = 0;
  int refusals = 0;
  int pair_checks = 0;
  int start_edge [MAX_SLOTS];
  int flush_edge = -1;
  bit refused = 1'b0;
  int pair_due [$];
  int pair_first [$];

  function automatic bit inside_slot(int n, int address);
    int chip_index = (address - ring_start[n] + RING_CHIPS) % RING_CHIPS;
    return chip_index < length[n];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Output values and timing
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (eq_valid) begin
      int due;
      logic [19:0] expected;
      if (current >= started) begin
        fail("output without a slot");
      end else begin
        due = start_edge[current] + LATENCY + 19 * output_index + output_index / 2;
        expected = expect_line[first_expect[current] + output_index];
        if ({eq_i, eq_q} != expected) begin
          fail($sformatf("slot %0d output %0d is %05x, expected %05x", current, output_index, {eq_i, eq_q}, expected));
        end
        if (cycle != due) begin
          fail($sformatf("slot %0d output %0d at edge %0d, expected %0d", current, output_index, cycle, due));
        end
        if (eq_slot != (output_index == 0)) begin
          fail($sformatf("slot %0d output %0d has eq_slot %0d", current, output_index, eq_slot));
        end
        if (!active) begin
          fail("eq_valid without active");
        end
        checked <= checked + 1;
        if (output_index + 1 == length[current]) begin
          current <= current + 1;
          output_index <= 0;
        end else begin
          output_index <= output_index + 1;
        end
      end
    end else if (eq_i != '0 || eq_q != '0 || eq_slot) begin
      fail("eq_i, eq_q or eq_slot not zero without eq_valid");
    end

    // Slot starts and flushes
    if (rst_n && start && ready && !flush) begin
      start_edge[started] <= cycle;
      started <= started + 1;
    end
    if (flush && current < started) begin
      current <= current + 1;
      output_index <= 0;
      flush_edge <= cycle;
    end

    // Ring reads stay inside the slot and wait at most one cycle
    if (rst_n && rd_req && rd_grant && !inside_slot(started - 1, int'(rd_addr))) begin
      fail($sformatf("ring read of %0d outside slot %0d", rd_addr, started - 1));
    end
    if (refused && rd_req && !rd_grant && !flush) begin
      fail("ring read refused twice");
    end
    refused <= rd_req && !rd_grant;
    if (rd_req && !rd_grant) begin
      refusals <= refusals + 1;
    end

    // Weight reads from the slot's bank
    if (rst_n && wt_en && (int'(wt_bank) != bank[started - 1] || wt_addr < 8'd240 || wt_addr > 8'd252)) begin
      fail($sformatf("weight read of bank %0d word %0d", wt_bank, wt_addr));
    end

    // Pair reads on port 1
    if (pair_due.size() > 0 && pair_due[0] == cycle) begin
      int first;
      first = pair_first.pop_front();
      void'(pair_due.pop_front());
      if (pair_data0 != ring[first] || pair_data1 != ring[(first + 1) % RING_CHIPS]) begin
        fail($sformatf("pair read of %0d gives %08x %08x", first, pair_data0, pair_data1));
      end
      pair_checks <= pair_checks + 1;
    end
    if (pair_en) begin
      pair_due.push_back(cycle + 3);
      pair_first.push_back(int'(pair_addr));
    end
  end

  // ----------------------------------------------------------------------------
  // Background traffic
  // ----------------------------------------------------------------------------

  // Sample writes 19 or 20 cycles apart rewrite the ring with its own
  // content, so they collide with FIR reads without changing the slot.
  bit traffic = 1'b0;

  initial begin
    int countdown = 0;
    int address;
    forever begin
      @(negedge clk);
      wr_en   = 1'b0;
      pair_en = 1'b0;
      if (traffic) begin
        if (countdown == 0) begin
          address = $urandom_range(RING_CHIPS - 1);
          wr_en   = 1'b1;
          wr_addr = 12'(address);
          wr_data = ring[address];
          countdown = $urandom_range(19, 18);
        end else begin
          countdown--;
        end
        if ($urandom_range(3) == 0) begin
          pair_en   = 1'b1;
          pair_addr = 12'($urandom_range(RING_CHIPS - 1));
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    #1 rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(2);

    // Ring preload, one word a cycle
    for (int address = 0; address < RING_CHIPS; address++) begin
      wr_en   = 1'b1;
      wr_addr = 12'(address);
      wr_data = ring[address];
      @(negedge clk);
    end
    wr_en = 1'b0;
    traffic = 1'b1;

    for (int n = 0; n < slot_count; n++) begin
      while (!ready) begin
        @(negedge clk);
      end
      if (ready_rule[n] == 0) begin
        wait_cycles($urandom_range(400, 100));
      end else if (n > 0 && flush_after[n-1] < 0 && cycle != start_edge[n-1] + length[n-1] * 39 / 2) begin
        fail($sformatf("FIR ready at edge %0d, expected %0d", cycle, start_edge[n-1] + length[n-1] * 39 / 2));
      end else if (n > 0 && flush_after[n-1] >= 0 && cycle != flush_edge + 1) begin
        fail($sformatf("FIR ready at edge %0d after flush at %0d", cycle, flush_edge));
      end

      for (int i = 0; i < 13; i++) begin
        solver_memory[bank[n]][(i == 12) ? 252 : 240 + i] = weight_line[13 * n + i];
      end
      desc            = '0;
      desc.length_units = 4'(length[n] / 256);
      desc.ring_start = 12'(ring_start[n]);
      desc.offset     = 3'(offset[n]);
      desc.bank       = 1'(bank[n]);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      // A start while busy must be ignored
      wait_cycles(50);
      desc  = '1;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      if (flush_after[n] >= 0) begin
        while (current == n && output_index < flush_after[n]) begin
          @(negedge clk);
        end
        wait_cycles($urandom_range(18));
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
      end
    end

    while (current < slot_count && cycle < 400000) begin
      @(negedge clk);
    end
    wait_cycles(4);
    if (active) begin
      fail("active after the last output");
    end
    if (current < slot_count) begin
      fail("time-out before the last output");
    end
    if (refusals == 0) begin
      fail("no ring read was refused, so the write priority went untested");
    end
    $display("outputs checked %0d, pair reads checked %0d, refused FIR reads %0d, errors %0d",
             checked, pair_checks, refusals, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
