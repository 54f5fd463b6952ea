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
  input  logic                  chip_replaced,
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
  localparam int Z_BITS     = 36;
  localparam int CODE_DEPTH = TAPS + 1;

  // The handover reads the ring in phase 6 of the round after the last one,
  // when entry e sits in position (e - 6) mod 12.
  localparam int HANDOVER_PHASE = 6;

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

      // A chip 0 replaced at the head voids the code load made for it
      if (chip_replaced) begin
        code_loaded <= 1'b0;
      end else if (code_load) begin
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

  // A word is replaced at the head only while it waits
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(chip_replaced && chip_ready));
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
  logic signed [P_BITS-1:0] early_sum;
  logic signed [P_BITS-1:0] early_difference;
  logic signed [P_BITS-1:0] chip_sum;
  logic signed [P_BITS-1:0] chip_difference;
  logic signed [P_BITS-1:0] chip_sum_negated;
  logic signed [P_BITS-1:0] chip_difference_negated;
  logic signed [P_BITS-1:0] despread_re;
  logic signed [P_BITS-1:0] despread_im;
  logic [9:0]               symbol_bits;

  assign pilot_bit = pilot_round && symbol_bits[chip_index[11:8]];
  assign sign_re   = chip_code[1] ^ pilot_bit;
  assign sign_im   = chip_code[0] ^ pilot_bit;

  // Both parts are the sum or the difference of the chip's parts, either
  // sign. They are formed from window position 2, which reaches position 0
  // two cycles later, so that the late signs only select.
  always_ff @(posedge clk) begin
    early_sum               <= P_BITS'($signed(window[2][7:0])) + P_BITS'($signed(window[2][15:8]));
    early_difference        <= P_BITS'($signed(window[2][15:8])) - P_BITS'($signed(window[2][7:0]));
    chip_sum                <= early_sum;
    chip_difference         <= early_difference;
    chip_sum_negated        <= -early_sum;
    chip_difference_negated <= -early_difference;
  end

  always_comb begin
    case ({sign_re, sign_im})
      2'b00: begin
        despread_re = chip_difference;
        despread_im = chip_sum_negated;
      end
      2'b01: begin
        despread_re = chip_sum;
        despread_im = chip_difference;
      end
      2'b10: begin
        despread_re = chip_sum_negated;
        despread_im = chip_difference_negated;
      end
      default: begin
        despread_re = chip_difference_negated;
        despread_im = chip_sum;
      end
    endcase
  end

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
  late_tag_t  tag_part;
  late_tag_t  tag_sum;
  logic [2:0] convert_stage;
  logic       metric_last;
  logic [3:0] metric_symbol;
  logic       decide;
  logic [3:0] decide_symbol;

  assign tag_despread = '{
    accumulate: pilot_round,
    clear:      chip_index[11:0] == 12'd0,
    late:       '{
      combine:      processing && !pilot_round,
      convert:      round_convert,
      symbol_first: processing && chip_index[7:0] == 8'h00 && phase == 4'd0,
      symbol_last:  symbol_end && round_end,
      symbol:       chip_index[11:8]
    }
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_multiply  <= '0;
      tag_part      <= '0;
      tag_sum       <= '0;
      convert_stage <= '0;
      metric_last   <= 1'b0;
      metric_symbol <= '0;
      decide        <= 1'b0;
      decide_symbol <= '0;
    end else if (drop) begin
      // A dropped slot leaves nothing in flight that could reach the next one
      tag_multiply  <= '0;
      tag_part      <= '0;
      tag_sum       <= '0;
      convert_stage <= '0;
      metric_last   <= 1'b0;
      decide        <= 1'b0;
    end else begin
      tag_multiply  <= tag_despread;
      tag_part      <= tag_multiply.late;
      tag_sum       <= tag_part;
      convert_stage <= {convert_stage[1:0], tag_sum.convert};
      metric_last   <= tag_sum.combine && tag_sum.symbol_last;
      metric_symbol <= tag_sum.symbol;
      decide        <= metric_last;
      decide_symbol <= metric_symbol;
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

  // Entry 6a + k passes position 0 in phase 6a + k and takes its scaled
  // value on its way from position 6 to 5. It is accumulated in three 7-bit
  // pieces, each with the carry of the piece below: bits 6:0 on its way from
  // 11 to 10, bits 13:7 from 10 to 9 and bits 20:14 from 9 to 8.
  logic signed [ACC_BITS-1:0]  ring_re [ENTRIES];
  logic signed [ACC_BITS-1:0]  ring_im [ENTRIES];
  logic [7:0]                  low_re;
  logic [7:0]                  low_im;
  logic [7:0]                  middle_re;
  logic [7:0]                  middle_im;
  logic [6:0]                  top_re;
  logic [6:0]                  top_im;
  logic                        middle_accumulate;
  logic                        middle_clear;
  logic                        top_accumulate;
  logic                        top_clear;
  logic                        low_carry_re;
  logic                        low_carry_im;
  logic                        middle_carry_re;
  logic                        middle_carry_im;
  logic [3:0]                  middle_operand_re;
  logic [3:0]                  middle_operand_im;
  logic                        top_operand_re;
  logic                        top_operand_im;
  logic signed [ACC_BITS-1:0]  scaled_re;
  logic signed [ACC_BITS-1:0]  scaled_im;

  assign low_re    = tag_multiply.clear ? {1'b0, operand_re[6:0]}
                                        : {1'b0, ring_re[11][6:0]} + {1'b0, operand_re[6:0]};
  assign low_im    = tag_multiply.clear ? {1'b0, operand_im[6:0]}
                                        : {1'b0, ring_im[11][6:0]} + {1'b0, operand_im[6:0]};
  assign middle_re = middle_clear ? {1'b0, 7'($signed(middle_operand_re))}
                                  : {1'b0, ring_re[10][13:7]} + {1'b0, 7'($signed(middle_operand_re))} + 8'(low_carry_re);
  assign middle_im = middle_clear ? {1'b0, 7'($signed(middle_operand_im))}
                                  : {1'b0, ring_im[10][13:7]} + {1'b0, 7'($signed(middle_operand_im))} + 8'(low_carry_im);
  assign top_re    = top_clear ? {7{top_operand_re}}
                               : ring_re[9][20:14] + {7{top_operand_re}} + 7'(middle_carry_re);
  assign top_im    = top_clear ? {7{top_operand_im}}
                               : ring_im[9][20:14] + {7{top_operand_im}} + 7'(middle_carry_im);

  always_ff @(posedge clk) begin
    middle_accumulate <= tag_multiply.accumulate;
    middle_clear      <= tag_multiply.clear;
    top_accumulate    <= middle_accumulate;
    top_clear         <= middle_clear;
    low_carry_re      <= low_re[7];
    low_carry_im      <= low_im[7];
    middle_carry_re   <= middle_re[7];
    middle_carry_im   <= middle_im[7];
    middle_operand_re <= operand_re[10:7];
    middle_operand_im <= operand_im[10:7];
    top_operand_re    <= middle_operand_re[3];
    top_operand_im    <= middle_operand_im[3];
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < ENTRIES - 1; position++) begin
      ring_re[position] <= ring_re[position + 1];
      ring_im[position] <= ring_im[position + 1];
    end
    ring_re[11] <= ring_re[0];
    ring_im[11] <= ring_im[0];

    if (tag_multiply.accumulate) begin
      ring_re[10][6:0] <= low_re[6:0];
      ring_im[10][6:0] <= low_im[6:0];
    end

    if (middle_accumulate) begin
      ring_re[9][13:7] <= middle_re[6:0];
      ring_im[9][13:7] <= middle_im[6:0];
    end

    if (top_accumulate) begin
      ring_re[8][20:14] <= top_re;
      ring_im[8][20:14] <= top_im;
    end

    if (convert_stage[2]) begin
      ring_re[5] <= scaled_re;
      ring_im[5] <= scaled_im;
    end
  end

  // ----------------------------------------------------------------------------
  // Multipliers
  // ----------------------------------------------------------------------------

  // Both multipliers serve the scaling by RECIP and the combining with h.
  // The ring entry and the operand are cut into nibbles, unsigned but for
  // the top ones, and the fifteen nibble products of each part are reduced
  // to a sum and a carry word by full adders alone. Each product enters as 9
  // bits with its sign bit inverted, which adds 256, and a sixteenth term
  // takes those offsets away and adds the rounding of a scaling round. The
  // words are as wide as the metric, so that both can be added into it.
  localparam int TERMS = 16;

  function automatic logic [Z_BITS-1:0] term_offset();
    logic [Z_BITS-1:0] offset;
    offset = '0;
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 3; b++) begin
        offset = offset - (Z_BITS'(1) << (8 + 4 * (a + b)));
      end
    end
    return offset;
  endfunction

  localparam logic [Z_BITS-1:0] OFFSET = term_offset();

  function automatic logic [1:0][Z_BITS-1:0] carry_save(input logic [TERMS-1:0][Z_BITS-1:0] terms);
    logic [TERMS-1:0][Z_BITS-1:0] rows;
    logic [TERMS-1:0][Z_BITS-1:0] next;
    int                           count;
    int                           kept;
    rows  = terms;
    count = TERMS;
    for (int layer = 0; layer < TERMS; layer++) begin
      if (count > 2) begin
        next = '0;
        kept = 0;
        for (int row = 0; row < TERMS; row += 3) begin
          if (row + 2 < count) begin
            next[kept]     = rows[row] ^ rows[row + 1] ^ rows[row + 2];
            next[kept + 1] = ((rows[row] & rows[row + 1]) | (rows[row] & rows[row + 2])
                            | (rows[row + 1] & rows[row + 2])) << 1;
            kept           = kept + 2;
          end else begin
            for (int rest = row; rest < row + 2; rest++) begin
              if (rest < count) begin
                next[kept] = rows[rest];
                kept       = kept + 1;
              end
            end
          end
        end
        rows  = next;
        count = kept;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  logic signed [4:0]            ring_nibble_re    [5];
  logic signed [4:0]            ring_nibble_im    [5];
  logic signed [4:0]            operand_nibble_re [3];
  logic signed [4:0]            operand_nibble_im [3];
  logic signed [8:0]            nibbles_re        [5][3];
  logic signed [8:0]            nibbles_im        [5][3];
  logic [TERMS-1:0][Z_BITS-1:0] terms_re;
  logic [TERMS-1:0][Z_BITS-1:0] terms_im;
  logic [Z_BITS-1:0]            rounding;
  logic [Z_BITS-1:0]            part_sum_re;
  logic [Z_BITS-1:0]            part_carry_re;
  logic [Z_BITS-1:0]            part_sum_im;
  logic [Z_BITS-1:0]            part_carry_im;

  assign rounding = tag_part.convert ? OFFSET + Z_BITS'(4096) : OFFSET;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      ring_nibble_re[n] = $signed({1'b0, ring_re[11][4*n +: 4]});
      ring_nibble_im[n] = $signed({1'b0, ring_im[11][4*n +: 4]});
    end
    ring_nibble_re[4] = ring_re[11][20:16];
    ring_nibble_im[4] = ring_im[11][20:16];

    for (int n = 0; n < 2; n++) begin
      operand_nibble_re[n] = $signed({1'b0, operand_re[4*n +: 4]});
      operand_nibble_im[n] = $signed({1'b0, operand_im[4*n +: 4]});
    end
    operand_nibble_re[2] = 5'($signed(operand_re[10:8]));
    operand_nibble_im[2] = 5'($signed(operand_im[10:8]));

    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 3; b++) begin
        terms_re[3*a + b] = Z_BITS'({~nibbles_re[a][b][8], nibbles_re[a][b][7:0]}) << (4 * (a + b));
        terms_im[3*a + b] = Z_BITS'({~nibbles_im[a][b][8], nibbles_im[a][b][7:0]}) << (4 * (a + b));
      end
    end
    terms_re[TERMS-1] = rounding;
    terms_im[TERMS-1] = rounding;
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 3; b++) begin
        nibbles_re[a][b] <= ring_nibble_re[a] * operand_nibble_re[b];
        nibbles_im[a][b] <= ring_nibble_im[a] * operand_nibble_im[b];
      end
    end

    {part_carry_re, part_sum_re} <= carry_save(terms_re);
    {part_carry_im, part_sum_im} <= carry_save(terms_im);
  end

  // ----------------------------------------------------------------------------
  // Scaled value
  // ----------------------------------------------------------------------------

  // A scaling round writes h = sum[27:13] back. The two words are added 7
  // bits a cycle, lowest first, so that no carry runs further than 7 bits.
  function automatic logic [7:0] add_piece(input logic [6:0] sum, input logic [6:0] carry, input logic carry_in);
    return {1'b0, sum} + {1'b0, carry} + 8'(carry_in);
  endfunction

  // carry of a piece
  function automatic logic piece_carry(input logic [6:0] sum, input logic [6:0] carry, input logic carry_in);
    return 1'(add_piece(sum, carry, carry_in) >> 7);
  endfunction

  // carry and top bit of a piece
  function automatic logic [1:0] piece_top(input logic [6:0] sum, input logic [6:0] carry, input logic carry_in);
    return 2'(add_piece(sum, carry, carry_in) >> 6);
  endfunction

  logic        piece0_re;
  logic        piece0_im;
  logic [1:0]  piece1_re;
  logic [1:0]  piece1_im;
  logic [7:0]  piece2_re;
  logic [7:0]  piece2_im;
  logic [6:0]  piece3_re;
  logic [6:0]  piece3_im;
  logic [2:0]  scale_carry_re;
  logic [2:0]  scale_carry_im;
  logic [20:0] scale_sum1_re;
  logic [20:0] scale_sum1_im;
  logic [20:0] scale_carry1_re;
  logic [20:0] scale_carry1_im;
  logic [13:0] scale_sum2_re;
  logic [13:0] scale_sum2_im;
  logic [13:0] scale_carry2_re;
  logic [13:0] scale_carry2_im;
  logic [6:0]  scale_sum3_re;
  logic [6:0]  scale_sum3_im;
  logic [6:0]  scale_carry3_re;
  logic [6:0]  scale_carry3_im;
  logic        scale_bit_re;
  logic        scale_bit_im;
  logic [7:0]  scale_bits_re;
  logic [7:0]  scale_bits_im;

  assign piece0_re = piece_carry(part_sum_re[6:0], part_carry_re[6:0], 1'b0);
  assign piece0_im = piece_carry(part_sum_im[6:0], part_carry_im[6:0], 1'b0);
  assign piece1_re = piece_top(scale_sum1_re[6:0], scale_carry1_re[6:0], scale_carry_re[0]);
  assign piece1_im = piece_top(scale_sum1_im[6:0], scale_carry1_im[6:0], scale_carry_im[0]);
  assign piece2_re = add_piece(scale_sum2_re[6:0], scale_carry2_re[6:0], scale_carry_re[1]);
  assign piece2_im = add_piece(scale_sum2_im[6:0], scale_carry2_im[6:0], scale_carry_im[1]);
  assign piece3_re = scale_sum3_re + scale_carry3_re + 7'(scale_carry_re[2]);
  assign piece3_im = scale_sum3_im + scale_carry3_im + 7'(scale_carry_im[2]);
  assign scaled_re = ACC_BITS'($signed({piece3_re, scale_bits_re}));
  assign scaled_im = ACC_BITS'($signed({piece3_im, scale_bits_im}));

  always_ff @(posedge clk) begin
    scale_carry_re  <= {piece2_re[7], piece1_re[1], piece0_re};
    scale_carry_im  <= {piece2_im[7], piece1_im[1], piece0_im};
    scale_sum1_re   <= part_sum_re[27:7];
    scale_sum1_im   <= part_sum_im[27:7];
    scale_carry1_re <= part_carry_re[27:7];
    scale_carry1_im <= part_carry_im[27:7];
    scale_sum2_re   <= scale_sum1_re[20:7];
    scale_sum2_im   <= scale_sum1_im[20:7];
    scale_carry2_re <= scale_carry1_re[20:7];
    scale_carry2_im <= scale_carry1_im[20:7];
    scale_sum3_re   <= scale_sum2_re[13:7];
    scale_sum3_im   <= scale_sum2_im[13:7];
    scale_carry3_re <= scale_carry2_re[13:7];
    scale_carry3_im <= scale_carry2_im[13:7];
    scale_bit_re    <= piece1_re[0];
    scale_bit_im    <= piece1_im[0];
    scale_bits_re   <= {piece2_re[6:0], scale_bit_re};
    scale_bits_im   <= {piece2_im[6:0], scale_bit_im};
  end

  // ----------------------------------------------------------------------------
  // Symbol decisions
  // ----------------------------------------------------------------------------

  // The metric is kept as a sum and a carry word, and takes both products'
  // words, so that its loop is two full adders deep. Products outside a
  // combining round add 0. The sign of the metric is found in two steps, the
  // carries of five 7-bit pieces first and then the carry into bit 35.
  function automatic logic [1:0][Z_BITS-1:0] compress(input logic [Z_BITS-1:0] first,
                                                       input logic [Z_BITS-1:0] second,
                                                       input logic [Z_BITS-1:0] third,
                                                       input logic [Z_BITS-1:0] fourth);
    logic [Z_BITS-1:0] sum;
    logic [Z_BITS-1:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {((sum & carry) | (sum & fourth) | (carry & fourth)) << 1, sum ^ carry ^ fourth};
  endfunction

  logic [Z_BITS-1:0] combine_mask;
  logic [Z_BITS-1:0] pair_sum;
  logic [Z_BITS-1:0] pair_carry;
  logic [Z_BITS-1:0] metric_sum;
  logic [Z_BITS-1:0] metric_carry;
  logic [4:0]        sign_generate;
  logic [4:0]        sign_propagate;
  logic              sign_top;
  logic              metric_sign;

  always_comb begin
    metric_sign = 1'b0;
    for (int piece = 0; piece < 5; piece++) begin
      metric_sign = sign_generate[piece] | (sign_propagate[piece] & metric_sign);
    end
    metric_sign = sign_top ^ metric_sign;
  end

  assign combine_mask           = {Z_BITS{tag_sum.combine}};
  assign {pair_carry, pair_sum} = compress(part_sum_re & combine_mask, part_carry_re & combine_mask,
                                           part_sum_im & combine_mask, part_carry_im & combine_mask);

  always_ff @(posedge clk) begin
    if (tag_sum.symbol_first) begin
      {metric_carry, metric_sum} <= {pair_carry, pair_sum};
    end else begin
      {metric_carry, metric_sum} <= compress(metric_sum, metric_carry, pair_sum, pair_carry);
    end

    for (int piece = 0; piece < 5; piece++) begin
      sign_generate[piece]  <= piece_carry(metric_sum[7*piece +: 7], metric_carry[7*piece +: 7], 1'b0);
      sign_propagate[piece] <= &(metric_sum[7*piece +: 7] ^ metric_carry[7*piece +: 7]);
    end
    sign_top <= metric_sum[Z_BITS-1] ^ metric_carry[Z_BITS-1];

    if (start_take) begin
      symbol_bits <= {2'b00, pilot_pattern(new_npilot, desc_in.slot_number)} & new_pilot_mask;
    end else if (decide) begin
      symbol_bits[decide_symbol] <= metric_sign;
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
