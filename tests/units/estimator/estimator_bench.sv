// ----------------------------------------------------------------------------
// estimator_bench.sv : channel estimator unit testbench
// ----------------------------------------------------------------------------

module estimator_bench;
  import roughy_irc_pkg::*;

  localparam int MAX_SLOTS   = 64;
  localparam int MAX_CHIPS   = 262144;
  localparam int FIFO_DEPTH  = 8;

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [83:0] slot_line   [MAX_SLOTS];
  logic [31:0] chip_line   [MAX_CHIPS];
  logic [31:0] expect_line [MAX_SLOTS * 13];
  logic [31:0] count_line  [5];

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= directory");
    end
    $readmemh({directory, "/slots.hex"}, slot_line);
    $readmemh({directory, "/chips.hex"}, chip_line);
    $readmemh({directory, "/expect.hex"}, expect_line);
    $readmemh({directory, "/counts.hex"}, count_line);
  end

  function automatic int pilot_symbols(logic [3:0] format);
    case (format)
      4'd1:    return 8;
      4'd2:    return 5;
      4'd3:    return 7;
      default: return 6;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Clock and design
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.667 clk = ~clk;

  logic                  chip_valid;
  logic                  chip_ready;
  logic [34:0]           head;
  slot_desc_t            desc = '0;
  logic                  done;
  logic [1:0][5:0][15:0] h_re;
  logic [1:0][5:0][15:0] h_im;
  logic [9:0]            dpcch_bits;

  // The FIFO never replaces the word at its head
  channel_estimator u_estimator (
    .clk           (clk),
    .rst_n         (rst_n),
    .chip_valid    (chip_valid),
    .chip_ready    (chip_ready),
    .chip_data     (head[31:0]),
    .chip_first    (head[34]),
    .chip_last     (head[33]),
    .chip_abort    (head[32]),
    .chip_replaced (1'b0),
    .desc_in       (desc),
    .done          (done),
    .h_re          (h_re),
    .h_im          (h_im),
    .dpcch_bits    (dpcch_bits)
  );

  // ----------------------------------------------------------------------------
  // Chip FIFO
  // ----------------------------------------------------------------------------

  // Words are written at a clock edge and are at the head in the next cycle,
  // as in the top. A write into a full FIFO is an error.
  logic [34:0] fifo [$];
  logic        push = 1'b0;
  logic [34:0] push_word = '0;
  int          most_words = 0;
  int          errors = 0;

  assign chip_valid = fifo.size() != 0;
  assign head       = chip_valid ? fifo[0] : '0;

  always @(posedge clk) begin
    if (chip_valid && chip_ready) begin
      void'(fifo.pop_front());
    end
    if (push) begin
      if (fifo.size() == FIFO_DEPTH) begin
        $display("ERROR chip FIFO overflow at %0t", $time);
        errors++;
      end else begin
        fifo.push_back(push_word);
      end
    end
    if (fifo.size() > most_words) begin
      most_words = fifo.size();
    end
  end

  // ----------------------------------------------------------------------------
  // Source
  // ----------------------------------------------------------------------------

  int handovers_expected = 0;
  int cuts_expected = 0;
  bit cut_sent = 1'b0;
  int cuts = 0;
  int lead_of_handover [MAX_SLOTS];
  int pilots_only      [MAX_SLOTS];
  bit source_done = 1'b0;

  task automatic send(logic [34:0] word, int spacing);
    @(negedge clk);
    push      = 1'b1;
    push_word = word;
    @(negedge clk);
    push = 1'b0;
    repeat (spacing - 2) @(negedge clk);
  endtask

  initial begin
    int chip_base;
    chip_base = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < int'(count_line[2]); index++) begin
      slot_desc_t next;
      int units;
      int ending;
      int count;
      int cycles;
      next              = '0;
      next.code_number  = slot_line[index][75:52];
      next.slot_number  = slot_line[index][51:48];
      next.format       = slot_line[index][46:44];
      next.offset       = slot_line[index][42:40];
      next.length_units = slot_line[index][39:36];
      units             = int'(slot_line[index][39:36]);
      ending            = int'(slot_line[index][35:32]);
      count             = int'(slot_line[index][15:0]);
      cycles            = int'(slot_line[index][83:76]);
      repeat (int'(slot_line[index][31:16])) @(negedge clk);

      if (ending == 0 || ending == 3) begin
        lead_of_handover[handovers_expected] = 5 - int'(next.offset);
        pilots_only[handovers_expected]      = units <= pilot_symbols(4'(next.format)) ? 1 : 0;
        handovers_expected++;
      end
      if (ending == 4) begin
        cuts_expected++;
      end

      // The descriptor changes with the strobe, as in the top
      for (int chip = 0; chip < count; chip++) begin
        logic [34:0] word;
        word = {chip == 0, chip == 256 * units - 1, 1'b0, chip_line[chip_base + chip]};
        if (chip == 0) begin
          @(negedge clk);
          desc      = next;
          push      = 1'b1;
          push_word = word;
          @(negedge clk);
          push = 1'b0;
          repeat (cycles - 2) @(negedge clk);
        end else if (ending == 4 && chip == count - 1) begin
          // Held 9 cycles at the head, so that chip 0 of the next slot, 19
          // cycles behind, is at the head when the round that ends the cut
          // symbol ends
          @(negedge clk);
          while (fifo.size() != 0 || (cycle - word_taken) % 12 != 1) begin
            @(negedge clk);
          end
          push      = 1'b1;
          push_word = word;
          cut_sent  = 1'b1;
          @(negedge clk);
          push = 1'b0;
          repeat (cycles - 2) @(negedge clk);
        end else begin
          send(word, cycles);
        end
      end
      chip_base += count;

      if (ending == 2) begin
        send({3'b001, 32'h0}, cycles);
      end else if (ending == 3) begin
        repeat (3) send({3'b000, 32'h12345678}, cycles);
      end
    end

    if (chip_base != int'(count_line[3])) begin
      $display("ERROR %0d chips sent, %0d in the file", chip_base, count_line[3]);
      errors++;
    end
    source_done = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Handover check
  // ----------------------------------------------------------------------------

  int  handovers = 0;
  int  cycle = 0;
  int  last_taken = 0;
  int  word_taken = 0;
  int  cut_taken = 0;
  int  longest = 0;

  always @(posedge clk) begin
    cycle++;
    if (chip_valid && chip_ready) begin
      word_taken = cycle;
    end
    if (chip_valid && chip_ready && head[33]) begin
      last_taken = cycle;
    end

    // The cut must meet the decision of the cut symbol in flight
    if (cut_sent && chip_valid && chip_ready) begin
      cut_sent  = 1'b0;
      cut_taken = cycle;
    end else if (cut_taken != 0 && chip_valid && head[34]) begin
      if (cycle - cut_taken > 12) begin
        $display("ERROR chip 0 reached the head %0d cycles after the cut slot's last chip", cycle - cut_taken);
        errors++;
      end
      cut_taken = 0;
      cuts++;
    end
  end

  always @(negedge clk) begin
    if (done) begin
      int latency;
      int expected_latency;
      latency = cycle - last_taken + 1;
      expected_latency = 32 + 12 * lead_of_handover[handovers] + 12 * pilots_only[handovers];
      if (latency != expected_latency) begin
        $display("ERROR handover %0d after %0d cycles, expected %0d", handovers, latency, expected_latency);
        errors++;
      end
      if (latency > longest) begin
        longest = latency;
      end

      for (int antenna = 0; antenna < 2; antenna++) begin
        for (int tap = 0; tap < 6; tap++) begin
          logic [31:0] expected;
          expected = expect_line[13 * handovers + 6 * antenna + tap];
          if (h_re[antenna][tap] != expected[31:16] || h_im[antenna][tap] != expected[15:0]) begin
            if (errors < 20) begin
              $display("ERROR handover %0d h(%0d,%0d) = (%0d, %0d), expected (%0d, %0d)", handovers, antenna, tap,
                       $signed(h_re[antenna][tap]), $signed(h_im[antenna][tap]),
                       $signed(expected[31:16]), $signed(expected[15:0]));
            end
            errors++;
          end
        end
      end
      if (dpcch_bits != expect_line[13 * handovers + 12][9:0]) begin
        $display("ERROR handover %0d bits %b, expected %b", handovers, dpcch_bits,
                 expect_line[13 * handovers + 12][9:0]);
        errors++;
      end
      handovers++;
    end
  end

  // Outputs hold between handovers
  logic [1:0][5:0][15:0] held_re;
  logic [9:0]            held_bits;

  always @(negedge clk) begin
    if (handovers > 0 && !done && (h_re != held_re || dpcch_bits != held_bits)) begin
      $display("ERROR outputs changed without done at %0t", $time);
      errors++;
    end
    held_re   = h_re;
    held_bits = dpcch_bits;
  end

  // ----------------------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------------------

  initial begin
    wait (source_done);
    repeat (400) @(negedge clk);
    if (handovers != handovers_expected || handovers != int'(count_line[4])) begin
      $display("ERROR %0d handovers, expected %0d", handovers, handovers_expected);
      errors++;
    end
    if (cuts != cuts_expected) begin
      $display("ERROR %0d symbol cuts met, expected %0d", cuts, cuts_expected);
      errors++;
    end
    if (fifo.size() != 0) begin
      $display("ERROR %0d words left in the chip FIFO", fifo.size());
      errors++;
    end
    $display("handovers %0d, symbol cuts %0d, most FIFO words %0d, longest handover %0d cycles, errors %0d",
             handovers, cuts, most_words, longest, errors);
    if (errors == 0) begin
      $display("PASS estimator");
    end else begin
      $display("FAIL estimator");
    end
    $finish;
  end

endmodule
