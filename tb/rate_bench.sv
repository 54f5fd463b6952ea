// ----------------------------------------------------------------------------
// rate_bench.sv : self-checking testbench at 24 cycles a chip
// ----------------------------------------------------------------------------

module rate_bench;

  // ----------------------------------------------------------------------------
  // Timing and sizes
  // ----------------------------------------------------------------------------

  localparam int  SPACING       = 24;
  localparam int  LONGEST_SLOT  = 2560;
  localparam int  OUTPUT_DELAY  = 8736;
  localparam int  FLUSH_EDGES   = 3;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real RESET_NS      = 100.0;
  localparam real APPLY_NS      = 1000.0;
  localparam real STATUS_NS     = 2000.0;

  localparam int INPUT_LINES  = 10240;
  localparam int EXPECT_LINES = 10240;
  localparam int REGS_LINES   = 32;
  localparam int EVENT_LINES  = 32;
  localparam int STATUS_LINES = 16;

  localparam logic [7:0]  SLOT_LENGTH = 8'h03;
  localparam logic [7:0]  CONTROL     = 8'h06;
  localparam logic [15:0] APPLY       = 16'h0001;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  real    clk_period = 10.850;
  logic   clk        = 0;
  logic   reg_clk    = 0;
  logic   rst_n      = 0;
  logic   reg_rst_n  = 0;
  longint edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Register clock at a random phase
  initial begin
    #($urandom_range(1000, 39000) / 1000.0);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Edges are read between edges, so a value seen after edge n is the one
  // sampled at edge n + 1
  always @(posedge clk)
    edge_count++;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic [31:0] samp_data  = 0;
  logic        samp_valid = 0;
  logic        samp_slot  = 0;
  logic [9:0]  eq_i;
  logic [9:0]  eq_q;
  logic        eq_valid;
  logic        eq_slot;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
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
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  register_agent agent (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  string case_name       = "rate24_workload";
  int    errors          = 0;
  int    shown           = 0;
  int    checks          = 0;
  int    outputs_checked = 0;
  int    output_errors   = 0;
  int    timing_errors   = 0;

  task automatic fail(input string text);
    errors++;
    if (shown < 40) begin
      shown++;
      $display("ERROR %0d ns: %s", $time, text);
    end
  endtask

  task automatic output_error(input string text);
    output_errors++;
    if (output_errors <= 10)
      fail(text);
    else
      errors++;
  endtask

  task automatic timing_error(input string text);
    timing_errors++;
    if (timing_errors <= 10)
      fail(text);
    else
      errors++;
  endtask

  task automatic finish_run();
    int total;

    total = errors + agent.errors;
    if (checks == 0) begin
      $display("ERROR no check ran");
      total++;
    end
    if (total == 0) begin
      $display("%s: %0d outputs, %0d checks, %0d register transfers, %0d cycles",
               case_name, outputs_checked, checks, agent.transfers, edge_count);
      $display("RATE BENCH PASS");
    end
    else
      $display("RATE BENCH FAIL %0d errors", total);
    $finish;
  endtask

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    $display("ERROR watchdog: no verdict after %0.0f ns", limit_ns);
    $display("RATE BENCH FAIL watchdog");
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------------

  // Each array is one bit wider than its file's values, and every line is
  // marked before the load, so a line that the file does not fill stays marked.
  string       cases_dir = "tests/cases";
  logic [33:0] input_words  [0:INPUT_LINES-1];
  logic [21:0] expect_words [0:EXPECT_LINES-1];
  logic [24:0] reg_words    [0:REGS_LINES-1];
  logic [56:0] event_words  [0:EVENT_LINES-1];
  logic [24:0] status_words [0:STATUS_LINES-1];
  logic [32:0] count_words  [0:3];
  int          input_count  = 0;
  int          expect_count = 0;
  int          regs_count   = 0;
  int          event_count  = 0;
  int          status_count = 0;

  function automatic bit readable(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit marked(input string file, input int line);
    case (file)
      "input.hex":  return input_words[line][33];
      "expect.hex": return expect_words[line][21];
      "regs.hex":   return reg_words[line][24];
      default:      return event_words[line][56];
    endcase
  endfunction

  task automatic load_file(input string folder, input string file, input int count, input int size);
    string path;

    path = {folder, "/", file};
    if (!readable(path)) begin
      fail($sformatf("case %s: no %s", case_name, file));
      return;
    end
    case (file)
      "input.hex":  $readmemh(path, input_words);
      "expect.hex": $readmemh(path, expect_words);
      "regs.hex":   $readmemh(path, reg_words);
      default:      $readmemh(path, event_words);
    endcase
    if (marked(file, count - 1) || (count < size && !marked(file, count)))
      fail($sformatf("case %s: %s does not hold the %0d lines that counts.hex gives", case_name, file, count));
  endtask

  task automatic load_case();
    string folder;

    folder = {cases_dir, "/", case_name};
    foreach (count_words[i])
      count_words[i] = '1;
    foreach (input_words[i])
      input_words[i] = '1;
    foreach (expect_words[i])
      expect_words[i] = '1;
    foreach (reg_words[i])
      reg_words[i] = '1;
    foreach (event_words[i])
      event_words[i] = '1;
    foreach (status_words[i])
      status_words[i] = '1;

    // Line counts
    if (!readable({folder, "/counts.hex"})) begin
      fail($sformatf("case %s: no counts.hex in %s", case_name, cases_dir));
      return;
    end
    $readmemh({folder, "/counts.hex"}, count_words);
    if (count_words[3][32]) begin
      fail($sformatf("case %s: counts.hex has fewer than four lines", case_name));
      return;
    end
    if (count_words[0] == 0 || count_words[1] == 0 || count_words[2] == 0) begin
      fail($sformatf("case %s: empty vectors", case_name));
      return;
    end
    if (count_words[0] > INPUT_LINES || count_words[1] > EXPECT_LINES || count_words[2] > REGS_LINES
        || count_words[3] > EVENT_LINES) begin
      fail($sformatf("case %s: more lines than the bench holds", case_name));
      return;
    end
    input_count  = int'(count_words[0]);
    expect_count = int'(count_words[1]);
    regs_count   = int'(count_words[2]);
    event_count  = int'(count_words[3]);

    // Vectors
    load_file(folder, "input.hex", input_count, INPUT_LINES);
    load_file(folder, "expect.hex", expect_count, EXPECT_LINES);
    load_file(folder, "regs.hex", regs_count, REGS_LINES);
    if (event_count > 0)
      load_file(folder, "events.hex", event_count, EVENT_LINES);

    // Status after the run
    if (!readable({folder, "/status.hex"}))
      fail($sformatf("case %s: no status.hex", case_name));
    else begin
      $readmemh({folder, "/status.hex"}, status_words);
      while (status_count < STATUS_LINES && !status_words[status_count][24])
        status_count++;
      if (status_count == 0)
        fail($sformatf("case %s: status.hex is empty", case_name));
    end

    // Order of the files
    if (reg_words[regs_count - 1][23:0] != {CONTROL, APPLY})
      fail($sformatf("case %s: regs.hex does not end with an apply", case_name));
    if (!expect_words[0][20])
      fail($sformatf("case %s: expect.hex does not start with chip 0 of a slot", case_name));
    for (int i = 0; i < event_count; i++)
      if (event_words[i][55:24] >= 32'(input_count) || (i > 0 && event_words[i][55:24] < event_words[i - 1][55:24]))
        fail($sformatf("case %s: events.hex line %0d is out of order or beyond input.hex", case_name, i));
    checks++;
  endtask

  // ----------------------------------------------------------------------------
  // Register writes and the configuration they apply
  // ----------------------------------------------------------------------------

  bit         judging         = 0;
  logic [3:0] shadow_units    = 4'd10;
  logic [3:0] pending_units   = 0;
  bit         pending_valid   = 0;
  real        pending_ack     = 0.0;
  bit         apply_requested = 0;

  // Only the slot length of a configuration moves the output timing, so the
  // bench keeps no other field
  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    bit apply;

    apply = address == CONTROL && data[0];
    if (apply)
      apply_requested = 1;
    agent.write(address, data);
    if (address == SLOT_LENGTH && data[3:0] >= 4'd2 && data[3:0] <= 4'd10)
      shadow_units = data[3:0];
    if (apply) begin
      pending_units   = shadow_units;
      pending_ack     = agent.ack_time;
      pending_valid   = 1;
      apply_requested = 0;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Slot tracking
  // ----------------------------------------------------------------------------

  typedef struct packed {
    longint t0;
    int     length;
    int     epoch;
  } slot_record;

  slot_record slot_ends [$];
  logic [3:0] active_units = 0;
  bit         slot_open    = 0;
  int         slot_chips   = 0;
  int         slot_length  = 0;
  int         epoch        = 0;
  longint     flush_edge   = -1;
  int         whole_slots  = 0;
  int         flushes      = 0;

  // A strobe that takes a new slot length drops every slot in flight. The
  // epoch marks the slots from before it, whose chips must stop at s + 3.
  task automatic track_word(input bit strobe, input longint sampled_edge);
    real sampled;

    sampled = $realtime + clk_period / 2.0;
    if (strobe) begin
      if (apply_requested || (pending_valid && sampled - pending_ack < APPLY_NS))
        fail($sformatf("case %s: an apply meets the strobe at edge %0d within 1 us, which the bench cannot judge",
                       case_name, sampled_edge));
      else if (pending_valid) begin
        if (active_units != 0 && pending_units != active_units) begin
          flush_edge = sampled_edge + FLUSH_EDGES;
          epoch++;
          flushes++;
          slot_ends.delete();
        end
        active_units  = pending_units;
        pending_valid = 0;
      end
      slot_open   = active_units != 0;
      slot_chips  = 1;
      slot_length = 256 * int'(active_units);
    end
    else if (slot_open)
      slot_chips++;

    if (slot_open && slot_chips == slot_length) begin
      slot_ends.push_back('{t0: sampled_edge, length: slot_length, epoch: epoch});
      slot_open = 0;
      whole_slots++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Input
  // ----------------------------------------------------------------------------

  int     lines_presented = 0;
  longint last_line_edge  = 0;
  bit     alternate       = 0;

  // Line n follows line n - 1 after SPACING cycles, or with +spacing=alternate
  // after 19 cycles for odd n and 20 for even n
  function automatic int line_gap(input int line);
    if (!alternate)
      return SPACING;
    return 19 + (line % 2 == 0 ? 1 : 0);
  endfunction

  task automatic idle_input();
    samp_valid = 0;
    samp_slot  = 1'($urandom);
    samp_data  = $urandom;
  endtask

  // Words change at falling edges, half a cycle from the edge that samples them
  task automatic play_lines();
    for (int line = 0; line < input_count; line++) begin
      if (line > 0)
        repeat (line_gap(line) - 1) begin
          @(negedge clk);
          idle_input();
        end
      @(negedge clk);
      samp_valid = 1;
      samp_slot  = input_words[line][32];
      samp_data  = input_words[line][31:0];
      last_line_edge = edge_count + 1;
      track_word(samp_slot, last_line_edge);
      lines_presented++;
    end
    @(negedge clk);
    idle_input();
  endtask

  // Each write is issued once its line has been presented, in file order
  task automatic play_events();
    for (int i = 0; i < event_count; i++) begin
      wait (lines_presented > int'(event_words[i][55:24]));
      write_register(event_words[i][23:16], event_words[i][15:0]);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Output checker
  // ----------------------------------------------------------------------------

  int     expect_position  = 0;
  bit     out_open         = 0;
  int     out_length       = 0;
  int     out_epoch        = 0;
  int     out_chips        = 0;
  longint out_last         = 0;
  bit     out_judged       = 0;
  int     slots_seen       = 0;
  int     slots_cut        = 0;
  int     worst_latency    = 0;
  int     least_latency    = 0;
  longint first_chip0      = -1;
  longint last_chip0       = -1;
  longint chips_between    = 0;
  longint spacing_sum      = 0;
  longint spacing_count    = 0;

  // Chip k follows chip k - 1 after 19 cycles for odd k and 20 for even k
  function automatic int gap(input int k);
    return 19 + (k % 2 == 0 ? 1 : 0);
  endfunction

  function automatic string chip_text(input logic [20:0] word);
    return $sformatf("%06h (slot %b, i %0d, q %0d)", word, word[20], $signed(word[19:10]), $signed(word[9:0]));
  endfunction

  always @(negedge clk) begin : output_monitor
    longint      now;
    longint      due;
    logic [20:0] seen;
    logic [20:0] wanted;
    slot_record  record;

    now    = edge_count + 1;
    seen   = {eq_slot, eq_i, eq_q};
    due    = -1;
    wanted = 0;

    if (judging) begin
      if ($isunknown({eq_valid, seen}))
        output_error($sformatf("unknown output: eq_valid %b, lines %b", eq_valid, seen));
      else if (!eq_valid && seen != 0)
        output_error($sformatf("output lines %06h while eq_valid is low", seen));

      // Due edge of the next expected chip. Words 24 cycles apart, or 19 and
      // 20 alternately, never queue a slot, so chip 0 is due at exactly
      // T0 + 8,736. A slot that the file ends early is judged at the edge at
      // which its next chip would be due, by when the strobe of its flush has
      // been presented.
      if (expect_position < expect_count) begin
        wanted = expect_words[expect_position][20:0];
        if (wanted[20]) begin
          if (out_open && out_chips < out_length && !out_judged && now >= out_last + gap(out_chips)) begin
            out_judged = 1;
            slots_cut++;
            if (out_epoch == epoch || flush_edge > out_last + gap(out_chips))
              fail($sformatf("case %s: expect.hex ends a slot after %0d of %0d chips, where no flush cuts it",
                             case_name, out_chips, out_length));
          end
          if (slot_ends.size() > 0)
            due = slot_ends[0].t0 + OUTPUT_DELAY;
        end
        else if (out_open) begin
          due = out_last + gap(out_chips);
          if (!out_judged && (out_chips >= out_length || (out_epoch != epoch && due >= flush_edge))) begin
            out_judged = 1;
            fail($sformatf("case %s: expect.hex holds chip %0d of a slot of %0d chips that has ended or was dropped",
                           case_name, out_chips, out_length));
          end
        end
      end

      if (eq_valid === 1'b1) begin
        if (expect_position >= expect_count)
          output_error($sformatf("output %s with none expected", chip_text(seen)));
        else begin
          checks++;
          outputs_checked++;
          if (seen !== wanted)
            output_error($sformatf("%s output %0d: %s, expected %s", case_name, expect_position,
                                   chip_text(seen), chip_text(wanted)));
          if (out_open && !seen[20] && out_epoch != epoch && now >= flush_edge)
            timing_error($sformatf("a chip after chip 0 at edge %0d, after the flush of the strobe at %0d",
                                   now, flush_edge - FLUSH_EDGES));
          if (due < 0)
            timing_error($sformatf("output %0d at edge %0d with no whole slot received", expect_position, now));
          else if (now != due)
            timing_error($sformatf("output %0d (chip %0d) at edge %0d, due at %0d", expect_position,
                                   wanted[20] ? 0 : out_chips, now, due));

          // Chip 0 opens the next whole slot
          if (wanted[20] && slot_ends.size() > 0) begin
            record = slot_ends.pop_front();
            if (slots_seen == 0 || int'(now - record.t0) > worst_latency)
              worst_latency = int'(now - record.t0);
            if (slots_seen == 0 || int'(now - record.t0) < least_latency)
              least_latency = int'(now - record.t0);
            if (first_chip0 < 0)
              first_chip0 = now;
            else
              chips_between += out_chips;
            last_chip0 = now;
            slots_seen++;
            out_open   = 1;
            out_length = record.length;
            out_epoch  = record.epoch;
            out_chips  = 1;
            out_judged = 0;
          end
          else if (!wanted[20]) begin
            spacing_sum   += now - out_last;
            spacing_count += 1;
            out_chips++;
          end
          out_last = now;
          expect_position++;
        end
      end
      else if (due >= 0 && now == due)
        timing_error($sformatf("output %0d (chip %0d) due at edge %0d did not come", expect_position,
                               wanted[20] ? 0 : out_chips, due));
    end
  end

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  task automatic check_status();
    logic [15:0] seen;

    for (int i = 0; i < status_count; i++) begin
      agent.read(status_words[i][23:16], seen);
      checks++;
      if (seen !== status_words[i][15:0])
        fail($sformatf("case %s: status read 0x%02h gave 0x%04h, expected 0x%04h", case_name,
                       status_words[i][23:16], seen, status_words[i][15:0]));
    end
  endtask

  initial begin
    longint deadline;
    real    limit_ns;
    bit     figures;
    string  spacing_text;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_dir));
    figures = $test$plusargs("figures");
    spacing_text = $sformatf("%0d", SPACING);
    void'($value$plusargs("spacing=%s", spacing_text));
    if (spacing_text == "alternate")
      alternate = 1;
    else if (spacing_text != $sformatf("%0d", SPACING))
      fail($sformatf("+spacing=%s is neither %0d nor alternate", spacing_text, SPACING));
    load_case();
    if (errors > 0)
      finish_run();

    // Both resets are low from time 0
    #(RESET_NS);
    if (alternate)
      $display("case %s, words 19 and 20 cycles apart alternately, clk period %0.3f ns", case_name, clk_period);
    else
      $display("case %s, words %0d cycles apart, clk period %0.3f ns", case_name, SPACING, clk_period);

    // Time for every line, the output of the last slot and the status reads
    limit_ns = real'(input_count * SPACING + OUTPUT_DELAY + 20 * expect_count + 20000) * clk_period + 40000.0;
    fork
      watchdog(limit_ns);
    join_none

    // Release between edges
    @(negedge clk);
    rst_n = 1;
    @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (4)
      @(posedge reg_clk);
    judging       = 1;
    agent.judging = 1;

    // Configuration, applied 2 us ahead of the first strobe
    for (int i = 0; i < regs_count; i++)
      write_register(reg_words[i][23:16], reg_words[i][15:0]);
    #(STATUS_NS);

    fork
      play_lines();
      play_events();
    join

    // Every expected chip, then a quiet spell in which no other may come
    deadline = last_line_edge + OUTPUT_DELAY + 20 * LONGEST_SLOT + 100;
    while (expect_position < expect_count && edge_count < deadline)
      @(negedge clk);
    while (edge_count < last_line_edge + OUTPUT_DELAY + 200)
      @(negedge clk);
    if (expect_position < expect_count)
      fail($sformatf("case %s: %0d of %0d outputs came", case_name, expect_position, expect_count));
    if (slot_ends.size() > 0)
      fail($sformatf("case %s: %0d whole slots gave no output", case_name, slot_ends.size()));
    checks++;

    // Status, at least 2 us after the last chip
    #(STATUS_NS + 100.0);
    check_status();

    $display("%0d lines, %0d whole slots, %0d flushes, %0d slots out, %0d cut by a flush",
             input_count, whole_slots, flushes, slots_seen, slots_cut);
    $display("delay from T0 to chip 0: %0d to %0d cycles", least_latency, worst_latency);
    if (spacing_count > 0)
      $display("mean spacing of chips within a slot: %0.4f cycles", real'(spacing_sum) / real'(spacing_count));
    // The throughput runs from chip 0 of the first slot to chip 0 of the
    // last, so it gives the pace over whole slots. Within a slot the chips
    // still come 19.5 cycles apart, which the line above gives.
    if (figures) begin
      if (slots_seen < 2)
        fail("the workload gave too few slots to measure");
      else begin
        $display("FIGURE latency_cycles %0d", worst_latency);
        $display("FIGURE cycles_per_chip %0.4f", real'(last_chip0 - first_chip0) / real'(chips_between));
      end
    end
    finish_run();
  end

endmodule
