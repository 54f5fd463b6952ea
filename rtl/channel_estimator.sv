// ----------------------------------------------------------------------------
// channel_estimator.sv : DPCCH pilot despreading and symbol decisions
// ----------------------------------------------------------------------------

module channel_estimator
  import roughy_irc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  chip_valid,
  output logic                  chip_ready,
  input  logic [31:0]           chip_data,
  input  logic                  chip_first,
  input  logic                  chip_last,
  input  logic                  chip_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_desc_t            desc_in,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  done,
  output logic [1:0][5:0][15:0] h_re,
  output logic [1:0][5:0][15:0] h_im,
  output logic [9:0]            dpcch_bits
);

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------

  localparam int ENTRIES    = ANTENNAS * TAPS;
  localparam int LAST_PHASE = ENTRIES - 1;
  localparam int ACC_BITS   = 21;
  localparam int P_BITS     = 10;
  localparam int B_BITS     = 11;
  localparam int PART_BITS  = 27;
  localparam int PROD_BITS  = 28;
  localparam int Z_BITS     = 36;
  localparam int CODE_DEPTH = TAPS + 1;

  // The handover reads the ring in phase 5 of the round after the last one,
  // when entry e sits in position (e - 5) mod 12.
  localparam int HANDOVER_PHASE = 5;

  // ----------------------------------------------------------------------------
  // Pilot patterns
  // ----------------------------------------------------------------------------

  localparam logic [14:0] WORD_1 = 15'b100011110101100;
  localparam logic [14:0] WORD_2 = 15'b101001101110000;
  localparam logic [14:0] WORD_3 = 15'b110001001101011;
  localparam logic [14:0] WORD_4 = 15'b001010000111011;

  function automatic logic [3:0] pilot_symbols(input logic [2:0] format);
    case (format)
      3'd1:    return 4'd8;
      3'd2:    return 4'd5;
      3'd3:    return 4'd7;
      default: return 4'd6;
    endcase
  endfunction

  function automatic logic [7:0] pilot_pattern(input logic [3:0] npilot, input logic [3:0] slot);
    logic w1;
    logic w2;
    logic w3;
    logic w4;
    w1 = WORD_1[4'd14 - slot];
    w2 = WORD_2[4'd14 - slot];
    w3 = WORD_3[4'd14 - slot];
    w4 = WORD_4[4'd14 - slot];
    case (npilot)
      4'd5:    return {3'b000, w4, w3, 1'b1, w2, w1};
      4'd7:    return {1'b0, 1'b1, w4, w3, 1'b1, w2, w1, 1'b1};
      4'd8:    return {w4, 1'b1, w3, 1'b1, w2, 1'b1, w1, 1'b1};
      default: return {2'b00, w4, w3, 1'b1, w2, w1, 1'b1};
    endcase
  endfunction

  function automatic logic [B_BITS-1:0] reciprocal(input logic [3:0] pilots);
    case (pilots)
      4'd2:    return 11'd512;
      4'd3:    return 11'd341;
      4'd4:    return 11'd256;
      4'd5:    return 11'd205;
      4'd6:    return 11'd171;
      4'd7:    return 11'd146;
      default: return 11'd128;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Slot parameters at chip 0
  // ----------------------------------------------------------------------------

  logic [3:0] new_npilot;
  logic [3:0] new_pilots;
  logic [2:0] new_lead;
  logic [9:0] new_pilot_mask;

  assign new_npilot     = pilot_symbols(desc_in.format);
  assign new_pilots     = new_npilot < desc_in.length_units ? new_npilot : desc_in.length_units;
  assign new_lead       = 3'd5 - desc_in.offset;
  assign new_pilot_mask = ~(10'h3ff << new_pilots);

  // ----------------------------------------------------------------------------
  // Live code
  // ----------------------------------------------------------------------------

  logic code_load;
  logic code_ready;
  logic code_advance;
  logic code_re;
  logic code_im;

  // The slot number moves on with every slot, so a restore would not pay here
  scrambling_code #(
    .CHIPS   (1),
    .RESTORE (1'b0)
  ) u_code_live (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (code_load),
    .code_number  (desc_in.code_number),
    .slot_number  (desc_in.slot_number),
    .length_units (desc_in.length_units),
    .ready        (code_ready),
    .advance      (code_advance),
    .code_re      (code_re),
    .code_im      (code_im)
  );

  // ----------------------------------------------------------------------------
  // Round state
  // ----------------------------------------------------------------------------

  logic        [3:0]  phase;
  logic               slot_active;
  logic               receiving;
  logic               code_loaded;
  logic               round_shift;
  logic               round_first;
  logic               round_convert;
  logic               round_handover;
  logic signed [12:0] chip_index;
  logic        [3:0]  length_units;
  logic        [3:0]  pilots;
  logic        [2:0]  lead;

  logic round_end;
  logic processing;
  logic pilot_round;
  logic symbol_end;
  logic pilots_complete;
  logic slot_complete;
  logic head_first;
  logic start_take;
  logic next_take;
  logic drop;
  logic discard;
  logic flush;
  logic handover;

  assign round_end       = phase == 4'(LAST_PHASE);
  assign processing      = round_shift && !chip_index[12];
  assign pilot_round     = processing && chip_index[11:8] < pilots;
  assign symbol_end      = chip_index[7:0] == 8'hff;
  assign pilots_complete = pilot_round && symbol_end && chip_index[11:8] == pilots - 1'b1;
  assign slot_complete   = (processing || round_convert) && symbol_end
                        && chip_index[11:8] == length_units - 1'b1;
  assign head_first      = chip_valid && chip_first;

  // Word handling
  assign code_load    = head_first && !receiving && !code_loaded;
  assign start_take   = head_first && !slot_active && code_loaded && code_ready;
  assign drop         = round_end && receiving && chip_valid && (chip_abort || chip_first);
  assign next_take    = round_end && receiving && chip_valid && !chip_abort && !chip_first
                     && !pilots_complete;
  assign discard      = chip_valid && !chip_first && !receiving;
  assign flush        = round_end && slot_active && !receiving && !round_handover
                     && !pilots_complete && !slot_complete;
  assign chip_ready   = start_take || next_take || discard || (drop && chip_abort);
  assign code_advance = start_take || next_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= '0;
      slot_active    <= 1'b0;
      receiving      <= 1'b0;
      code_loaded    <= 1'b0;
      round_shift    <= 1'b0;
      round_first    <= 1'b0;
      round_convert  <= 1'b0;
      round_handover <= 1'b0;
      chip_index     <= '0;
      length_units   <= '0;
      pilots         <= '0;
      lead           <= '0;
      handover       <= 1'b0;
      done           <= 1'b0;
    end else begin
      // The handover enable reaches some 400 flops, so it leaves a register
      handover <= round_handover && phase == 4'(HANDOVER_PHASE - 1);
      done     <= handover;

      if (code_load) begin
        code_loaded <= 1'b1;
      end

      if (start_take) begin
        phase          <= '0;
        slot_active    <= 1'b1;
        receiving      <= 1'b1;
        code_loaded    <= 1'b0;
        round_shift    <= 1'b1;
        round_first    <= 1'b1;
        round_convert  <= 1'b0;
        round_handover <= 1'b0;
        chip_index     <= -13'sd1 - 13'($signed({1'b0, new_lead}));
        length_units   <= desc_in.length_units;
        pilots         <= new_pilots;
        lead           <= new_lead;
      end else begin
        phase <= round_end ? '0 : phase + 1'b1;

        if (handover) begin
          slot_active    <= 1'b0;
          round_handover <= 1'b0;
        end

        // Next round
        if (round_end && slot_active && !round_handover) begin
          round_first <= 1'b0;
          if (drop) begin
            slot_active   <= 1'b0;
            receiving     <= 1'b0;
            round_shift   <= 1'b0;
            round_convert <= 1'b0;
          end else if (pilots_complete) begin
            round_shift   <= 1'b0;
            round_convert <= 1'b1;
          end else if (slot_complete) begin
            round_shift    <= 1'b0;
            round_convert  <= 1'b0;
            round_handover <= 1'b1;
          end else begin
            round_shift   <= next_take || flush;
            round_convert <= 1'b0;
            if (next_take || flush) begin
              chip_index <= chip_index + 1'b1;
            end
            if (next_take && chip_last) begin
              receiving <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Chip S-1 must carry chip_last, which ends reception. The check is judged
  // only out of reset, because the clock runs during reset.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   !next_take || (chip_last == (chip_index + 13'sd2 + 13'($signed({1'b0, lead}))
                                                == 13'($signed({1'b0, length_units - 1'b1, 8'hff})))));
  /* verilator lint_on SYNCASYNCNET */

  // ----------------------------------------------------------------------------
  // Received chip and code line
  // ----------------------------------------------------------------------------

  logic [31:0]                chip_word;
  logic [CODE_DEPTH-1:0][1:0] code_line;
  logic [1:0]                 chip_code;

  always_ff @(posedge clk) begin
    if (start_take || next_take) begin
      chip_word <= chip_data;
    end else if (flush) begin
      chip_word <= '0;
    end

    if (start_take || next_take || flush) begin
      code_line <= {code_line[CODE_DEPTH-2:0], {code_re, code_im}};
    end
  end

  assign chip_code = code_line[lead + 1'b1];

  // ----------------------------------------------------------------------------
  // Window ring
  // ----------------------------------------------------------------------------

  // Entry 6a + k holds chip n - offset + k of antenna a and passes position 0
  // in phase 6a + k. A shifting round writes each entry with its successor,
  // and the two tap-5 entries with the new chip.
  logic [ENTRIES-1:0][15:0] window;
  logic [15:0]              window_new;

  always_comb begin
    if (!round_shift) begin
      window_new = window[0];
    end else if (phase == 4'd5) begin
      window_new = chip_word[15:0];
    end else if (phase == 4'(LAST_PHASE)) begin
      window_new = chip_word[31:16];
    end else if (round_first) begin
      window_new = '0;
    end else begin
      window_new = window[1];
    end
  end

  always_ff @(posedge clk) begin
    window <= {window_new, window[ENTRIES-1:1]};
  end

  // ----------------------------------------------------------------------------
  // Despreading
  // ----------------------------------------------------------------------------

  logic                     pilot_bit;
  logic                     sign_re;
  logic                     sign_im;
  logic signed [P_BITS-1:0] chip_re;
  logic signed [P_BITS-1:0] chip_im;
  logic signed [P_BITS-1:0] despread_re;
  logic signed [P_BITS-1:0] despread_im;
  logic [9:0]               symbol_bits;

  assign pilot_bit   = pilot_round && symbol_bits[chip_index[11:8]];
  assign sign_re     = chip_code[1] ^ pilot_bit;
  assign sign_im     = chip_code[0] ^ pilot_bit;
  assign chip_re     = P_BITS'($signed(window[0][7:0]));
  assign chip_im     = P_BITS'($signed(window[0][15:8]));
  assign despread_re = (sign_re ? -chip_im : chip_im) + (sign_im ? chip_re : -chip_re);
  assign despread_im = (sign_re ? chip_re : -chip_re) + (sign_im ? chip_im : -chip_im);

  // ----------------------------------------------------------------------------
  // Pipeline tags
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic       combine;
    logic       convert;
    logic       symbol_first;
    logic       symbol_last;
    logic [3:0] symbol;
  } late_tag_t;

  typedef struct packed {
    logic      accumulate;
    logic      clear;
    late_tag_t late;
  } tag_t;

  tag_t       tag_despread;
  tag_t       tag_multiply;
  late_tag_t  tag_sum;
  late_tag_t  tag_result;
  logic       pair_combine;
  logic       pair_first;
  logic       pair_last;
  logic [3:0] pair_symbol;
  logic       decide;
  logic [3:0] decide_symbol;

  assign tag_despread = '{
    accumulate: pilot_round,
    clear:      chip_index[11:0] == 12'd0,
    late:       '{
      combine:      processing && !pilot_round,
      convert:      round_convert,
      symbol_first: chip_index[7:0] == 8'h00 && phase == 4'd0,
      symbol_last:  symbol_end && round_end,
      symbol:       chip_index[11:8]
    }
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_multiply  <= '0;
      tag_sum       <= '0;
      tag_result    <= '0;
      pair_combine  <= 1'b0;
      pair_first    <= 1'b0;
      pair_last     <= 1'b0;
      pair_symbol   <= '0;
      decide        <= 1'b0;
      decide_symbol <= '0;
    end else if (drop) begin
      // A dropped slot leaves nothing in flight that could reach the next one
      tag_multiply <= '0;
      tag_sum      <= '0;
      tag_result   <= '0;
      pair_combine <= 1'b0;
      decide       <= 1'b0;
    end else begin
      tag_multiply  <= tag_despread;
      tag_sum       <= tag_multiply.late;
      tag_result    <= tag_sum;
      pair_combine  <= tag_result.combine;
      pair_first    <= tag_result.symbol_first;
      pair_last     <= tag_result.symbol_last;
      pair_symbol   <= tag_result.symbol;
      decide        <= pair_combine && pair_last;
      decide_symbol <= pair_symbol;
    end
  end

  // ----------------------------------------------------------------------------
  // Multiplier operand
  // ----------------------------------------------------------------------------

  // The operand is the despread chip, or RECIP in a scaling round. It is
  // selected a stage early so that the multipliers start from registers.
  logic [B_BITS-1:0]        recip;
  logic signed [B_BITS-1:0] operand_re;
  logic signed [B_BITS-1:0] operand_im;

  assign recip = reciprocal(pilots);

  always_ff @(posedge clk) begin
    if (tag_despread.late.convert) begin
      operand_re <= $signed(recip);
      operand_im <= $signed(recip);
    end else begin
      operand_re <= B_BITS'(despread_re);
      operand_im <= B_BITS'(despread_im);
    end
  end

  // ----------------------------------------------------------------------------
  // Accumulator ring
  // ----------------------------------------------------------------------------

  // Entry 6a + k passes position 0 in phase 6a + k, is accumulated on its way
  // from position 11 to 10, and takes its scaled value on its way from 9 to 8.
  logic signed [ACC_BITS-1:0]  ring_re [ENTRIES];
  logic signed [ACC_BITS-1:0]  ring_im [ENTRIES];
  logic signed [ACC_BITS-1:0]  accumulated_re;
  logic signed [ACC_BITS-1:0]  accumulated_im;
  logic signed [ACC_BITS-1:0]  scaled_re;
  logic signed [ACC_BITS-1:0]  scaled_im;
  logic signed [PROD_BITS-1:0] sum_re;
  logic signed [PROD_BITS-1:0] sum_im;

  assign accumulated_re = (tag_multiply.clear ? ACC_BITS'(0) : ring_re[11]) + ACC_BITS'(operand_re);
  assign accumulated_im = (tag_multiply.clear ? ACC_BITS'(0) : ring_im[11]) + ACC_BITS'(operand_im);
  assign scaled_re      = ACC_BITS'($signed(sum_re[PROD_BITS-1:13]));
  assign scaled_im      = ACC_BITS'($signed(sum_im[PROD_BITS-1:13]));

  always_ff @(posedge clk) begin
    for (int position = 0; position < ENTRIES - 1; position++) begin
      ring_re[position] <= ring_re[position + 1];
      ring_im[position] <= ring_im[position + 1];
    end
    ring_re[11] <= ring_re[0];
    ring_im[11] <= ring_im[0];

    if (tag_multiply.accumulate) begin
      ring_re[10] <= accumulated_re;
      ring_im[10] <= accumulated_im;
    end

    if (tag_result.convert) begin
      ring_re[8] <= scaled_re;
      ring_im[8] <= scaled_im;
    end
  end

  // ----------------------------------------------------------------------------
  // Multipliers
  // ----------------------------------------------------------------------------

  // Both multipliers serve the scaling by RECIP and the combining with h. The
  // operand is split into a low and a high part, which are added a stage later.
  logic signed [5:0]           low_re;
  logic signed [5:0]           low_im;
  logic signed [5:0]           high_re;
  logic signed [5:0]           high_im;
  logic signed [PART_BITS-1:0] part_low_re;
  logic signed [PART_BITS-1:0] part_low_im;
  logic signed [PART_BITS-1:0] part_high_re;
  logic signed [PART_BITS-1:0] part_high_im;
  logic signed [PROD_BITS-1:0] rounding;

  assign low_re     = $signed({1'b0, operand_re[4:0]});
  assign low_im     = $signed({1'b0, operand_im[4:0]});
  assign high_re    = operand_re[10:5];
  assign high_im    = operand_im[10:5];
  assign rounding   = tag_sum.convert ? PROD_BITS'(4096) : PROD_BITS'(0);

  always_ff @(posedge clk) begin
    part_low_re  <= ring_re[11] * low_re;
    part_low_im  <= ring_im[11] * low_im;
    part_high_re <= ring_re[11] * high_re;
    part_high_im <= ring_im[11] * high_im;

    sum_re <= PROD_BITS'(part_low_re) + (PROD_BITS'(part_high_re) <<< 5) + rounding;
    sum_im <= PROD_BITS'(part_low_im) + (PROD_BITS'(part_high_im) <<< 5) + rounding;
  end

  // ----------------------------------------------------------------------------
  // Symbol decisions
  // ----------------------------------------------------------------------------

  logic signed [PROD_BITS:0] pair;
  logic signed [Z_BITS-1:0]  metric;

  always_ff @(posedge clk) begin
    pair <= (PROD_BITS + 1)'(sum_re) + (PROD_BITS + 1)'(sum_im);

    if (pair_combine) begin
      metric <= (pair_first ? Z_BITS'(0) : metric) + Z_BITS'(pair);
    end

    // The sign is taken from the metric register so that the metric adder
    // ends at a register.
    if (start_take) begin
      symbol_bits <= {2'b00, pilot_pattern(new_npilot, desc_in.slot_number)} & new_pilot_mask;
    end else if (decide) begin
      symbol_bits[decide_symbol] <= metric[Z_BITS-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Handover
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (handover) begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          h_re[antenna][tap] <= ring_re[(antenna * TAPS + tap + ENTRIES - HANDOVER_PHASE) % ENTRIES][15:0];
          h_im[antenna][tap] <= ring_im[(antenna * TAPS + tap + ENTRIES - HANDOVER_PHASE) % ENTRIES][15:0];
        end
      end
      dpcch_bits <= symbol_bits;
    end
  end

endmodule
