// ----------------------------------------------------------------------------
// equalizer_fir.sv : chip timer and 12-tap complex FIR
// ----------------------------------------------------------------------------

module equalizer_fir
  import roughy_irc_pkg::*;
#(
  parameter int WEIGHT_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  // The FIR uses only the fields of the descriptor that place the slot
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_desc_t  desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        flush,
  output logic        ready,
  output logic        active,

  output logic        rd_req,
  output logic [11:0] rd_addr,
  input  logic        rd_grant,
  input  logic [31:0] rd_data,

  output logic        wt_en,
  output logic        wt_bank,
  output logic [7:0]  wt_addr,
  input  logic [31:0] wt_data,

  output logic [9:0]  eq_i,
  output logic [9:0]  eq_q,
  output logic        eq_valid,
  output logic        eq_slot,
  output logic        clipped
);

  localparam int RING_LATENCY = 3;

  // Phase in which the read of weight 0 is issued
  localparam int WEIGHT_PHASE = 4 - WEIGHT_LATENCY;

  localparam logic [11:0] LAST_ADDRESS = 12'(RING_CHIPS - 1);

  // ----------------------------------------------------------------------------
  // Slot and chip timer
  // ----------------------------------------------------------------------------

  logic        busy;
  logic [4:0]  phase;
  logic [11:0] output_index;
  logic [3:0]  length_units;
  logic        taken;
  logic        last_output;
  logic        tick_end;
  logic        slot_end;

  assign ready       = ~busy;
  assign taken       = start & ~busy & ~flush;
  assign last_output = (output_index[11:8] == length_units - 4'd1) && (output_index[7:0] == 8'hFF);

  // Outputs are 19 and 20 cycles apart, 19 first
  assign tick_end = busy && (phase == (output_index[0] ? 5'd19 : 5'd18));
  assign slot_end = busy && last_output && (phase == 5'd18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      phase        <= '0;
      output_index <= '0;
    end else if (flush) begin
      busy <= 1'b0;
    end else if (taken) begin
      busy         <= 1'b1;
      phase        <= '0;
      output_index <= '0;
    end else if (busy) begin
      if (slot_end) begin
        busy <= 1'b0;
      end
      if (tick_end && !last_output) begin
        phase        <= '0;
        output_index <= output_index + 12'd1;
      end else begin
        phase <= phase + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      length_units <= desc.length_units;
    end
  end

  // ----------------------------------------------------------------------------
  // Ring reads
  // ----------------------------------------------------------------------------

  // Chip index and ring address of the next window position
  logic signed [12:0] read_chip;
  logic signed [12:0] chip_forward;
  logic signed [12:0] chip_back;
  logic [11:0]        read_address;
  logic [12:0]        start_difference;
  logic [11:0]        start_address;
  logic               request_step;
  logic               chip_inside;
  logic               zero_req;

  assign start_difference = {1'b0, desc.ring_start} - 13'(desc.offset);
  assign start_address    = start_difference[12] ? 12'(start_difference + 13'(RING_CHIPS)) : start_difference[11:0];

  assign request_step = busy && (phase <= 5'd10) && !phase[0];
  assign chip_inside  = !read_chip[12] && (read_chip[11:8] < length_units);

  // Steps are at least two cycles apart, so the next chip indices are
  // formed in the cycle after each step and a step only selects one.
  always_ff @(posedge clk) begin
    if (taken) begin
      chip_forward <= 13'sd1 - 13'(desc.offset);
      chip_back    <= -13'sd4 - 13'(desc.offset);
    end else begin
      chip_forward <= read_chip + 13'sd1;
      chip_back    <= read_chip - 13'sd4;
    end

    if (taken) begin
      read_chip    <= -13'(desc.offset);
      read_address <= start_address;
    end else if (request_step && phase == 5'd10) begin
      read_chip    <= chip_back;
      read_address <= (read_address < 12'd4) ? read_address + 12'(RING_CHIPS - 4) : read_address - 12'd4;
    end else if (request_step) begin
      read_chip    <= chip_forward;
      read_address <= (read_address == LAST_ADDRESS) ? '0 : read_address + 12'd1;
    end

    if (request_step) begin
      rd_addr <= read_address;
    end
  end

  // A refused request stays up for one more cycle, which the schedule
  // absorbs, because writes are never closer than 19 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req   <= 1'b0;
      zero_req <= 1'b0;
    end else if (flush) begin
      rd_req   <= 1'b0;
      zero_req <= 1'b0;
    end else begin
      if (request_step) begin
        rd_req <= chip_inside;
      end else if (rd_grant) begin
        rd_req <= 1'b0;
      end
      zero_req <= request_step && !chip_inside;
    end
  end

  // ----------------------------------------------------------------------------
  // Sample words
  // ----------------------------------------------------------------------------

  logic [RING_LATENCY-1:0] load_valid;
  logic [RING_LATENCY-1:0] load_zero;
  logic [31:0]             incoming_word;
  logic [31:0]             sample_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= '0;
      load_zero  <= '0;
    end else if (flush) begin
      load_valid <= '0;
      load_zero  <= '0;
    end else begin
      load_valid <= {load_valid[RING_LATENCY-2:0], (rd_req & rd_grant) | zero_req};
      load_zero  <= {load_zero[RING_LATENCY-2:0], zero_req};
    end
  end

  assign incoming_word = load_zero[RING_LATENCY-1] ? '0 : rd_data;

  always_ff @(posedge clk) begin
    if (load_valid[RING_LATENCY-1]) begin
      sample_word <= incoming_word;
    end
  end

  // ----------------------------------------------------------------------------
  // Weight reads
  // ----------------------------------------------------------------------------

  logic       weight_step;
  logic [4:0] weight_offset;

  assign weight_offset = phase - 5'(WEIGHT_PHASE);
  assign weight_step   = busy && (phase >= 5'(WEIGHT_PHASE)) && (weight_offset < 5'(WEIGHTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_en   <= 1'b0;
      wt_bank <= 1'b0;
    end else if (flush) begin
      wt_en <= 1'b0;
    end else if (taken) begin
      wt_en   <= 1'b1;
      wt_bank <= desc.bank;
    end else begin
      wt_en <= weight_step;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      wt_addr <= OUT_SHIFT_ADDR;
    end else if (weight_step) begin
      wt_addr <= WEIGHT_BASE_ADDR + 8'(weight_offset);
    end
  end

  // Word 252 arrives with index 12
  logic [WEIGHT_LATENCY-1:0] weight_valid;
  logic [3:0]                weight_index [WEIGHT_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= '0;
    end else if (flush) begin
      weight_valid <= '0;
    end else begin
      for (int n = WEIGHT_LATENCY - 1; n > 0; n--) begin
        weight_valid[n] <= weight_valid[n-1];
      end
      weight_valid[0] <= wt_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = WEIGHT_LATENCY - 1; n > 0; n--) begin
      weight_index[n] <= weight_index[n-1];
    end
    weight_index[0] <= wt_addr[3:0];
  end

  // ----------------------------------------------------------------------------
  // Operands
  // ----------------------------------------------------------------------------

  logic        weight_arrival;
  logic        shift_arrival;
  logic        operand_valid;
  logic [3:0]  operand_index;
  logic        operand_first_output;
  logic [31:0] operand_weight;
  logic [15:0] operand_sample;
  logic [4:0]  out_shift;
  logic [31:0] round_constant;

  assign weight_arrival = weight_valid[WEIGHT_LATENCY-1] && (weight_index[WEIGHT_LATENCY-1] != 4'd12);
  assign shift_arrival  = weight_valid[WEIGHT_LATENCY-1] && (weight_index[WEIGHT_LATENCY-1] == 4'd12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (flush) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= weight_arrival;
    end
  end

  // An antenna 0 half can arrive in the cycle it is needed, while an
  // antenna 1 half must come from the held word, because the next word may
  // arrive in that cycle.
  always_ff @(posedge clk) begin
    if (weight_arrival) begin
      operand_index        <= weight_index[WEIGHT_LATENCY-1];
      operand_first_output <= (output_index == '0);
      operand_weight       <= wt_data;
      if (weight_index[WEIGHT_LATENCY-1][0]) begin
        operand_sample <= sample_word[31:16];
      end else if (load_valid[RING_LATENCY-1]) begin
        operand_sample <= incoming_word[15:0];
      end else begin
        operand_sample <= sample_word[15:0];
      end
    end

    // Rounding constant 2^(out_shift - 1), taken once per slot
    if (shift_arrival) begin
      out_shift      <= wt_data[4:0];
      round_constant <= (wt_data[4:0] == 5'd0) ? '0 : 32'd1 << (wt_data[4:0] - 5'd1);
    end
  end

  // ----------------------------------------------------------------------------
  // Nibble products
  // ----------------------------------------------------------------------------

  // Weight and sample parts are cut into nibbles. The lower nibbles are
  // unsigned and the top nibble carries the sign.
  logic signed [4:0] weight_re_nibble [4];
  logic signed [4:0] weight_im_nibble [4];
  logic signed [4:0] sample_re_nibble [2];
  logic signed [4:0] sample_im_nibble [2];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      weight_re_nibble[n] = signed'({1'b0, operand_weight[4*n +: 4]});
      weight_im_nibble[n] = signed'({1'b0, operand_weight[16 + 4*n +: 4]});
    end
    weight_re_nibble[3] = 5'(signed'(operand_weight[15:12]));
    weight_im_nibble[3] = 5'(signed'(operand_weight[31:28]));

    sample_re_nibble[0] = signed'({1'b0, operand_sample[3:0]});
    sample_re_nibble[1] = 5'(signed'(operand_sample[7:4]));
    sample_im_nibble[0] = signed'({1'b0, operand_sample[11:8]});
    sample_im_nibble[1] = 5'(signed'(operand_sample[15:12]));
  end

  // Index [a][b] is weight nibble a times sample nibble b, of weight 16^(a+b)
  logic              nibble_valid;
  logic              nibble_last;
  logic              nibble_first_output;
  logic signed [8:0] re_re_nibbles [4][2];
  logic signed [8:0] im_im_nibbles [4][2];
  logic signed [8:0] re_im_nibbles [4][2];
  logic signed [8:0] im_re_nibbles [4][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_valid <= 1'b0;
    end else if (flush) begin
      nibble_valid <= 1'b0;
    end else begin
      nibble_valid <= operand_valid;
    end
  end

  // The product stages load in every cycle, without an enable, because
  // they are read only behind their valid flags and an enable flip-flop
  // costs its setup time on the multiplier paths.
  always_ff @(posedge clk) begin
    nibble_last         <= (operand_index == 4'(WEIGHTS - 1));
    nibble_first_output <= operand_first_output;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 2; b++) begin
        re_re_nibbles[a][b] <= weight_re_nibble[a] * sample_re_nibble[b];
        im_im_nibbles[a][b] <= weight_im_nibble[a] * sample_im_nibble[b];
        re_im_nibbles[a][b] <= weight_re_nibble[a] * sample_im_nibble[b];
        im_re_nibbles[a][b] <= weight_im_nibble[a] * sample_re_nibble[b];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Partial products
  // ----------------------------------------------------------------------------

  // The sixteen nibble products of each part are reduced to a sum and a carry
  // word by full adders alone, so that no carry runs along the word here.
  // Each product enters as 9 bits with its sign bit inverted, which adds
  // 256, and the im x re products enter with the other bits inverted, which
  // negates them and subtracts 1 more. The accumulator's carry word starts
  // from the offsets of 12 weights, which takes all of that away again.
  localparam int SUM_W = 32;
  localparam int TERMS = 16;

  function automatic logic [SUM_W-1:0] term_offset(input logic imaginary);
    logic [SUM_W-1:0] offset;
    offset = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 2; b++) begin
        offset = offset - (SUM_W'(1) << (8 + 4 * (a + b)));
        if (imaginary) begin
          offset = offset + (SUM_W'(1) << (4 * (a + b))) - (SUM_W'(1) << (8 + 4 * (a + b)));
        end else begin
          offset = offset - (SUM_W'(1) << (8 + 4 * (a + b)));
        end
      end
    end
    return offset;
  endfunction

  localparam logic [SUM_W-1:0] REAL_START      = SUM_W'(WEIGHTS) * term_offset(1'b0);
  localparam logic [SUM_W-1:0] IMAGINARY_START = SUM_W'(WEIGHTS) * term_offset(1'b1);

  function automatic logic [1:0][SUM_W-1:0] carry_save(input logic [TERMS-1:0][SUM_W-1:0] terms);
    logic [TERMS-1:0][SUM_W-1:0] rows;
    logic [TERMS-1:0][SUM_W-1:0] next;
    int                          count;
    int                          kept;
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

  logic [TERMS-1:0][SUM_W-1:0] real_terms;
  logic [TERMS-1:0][SUM_W-1:0] imaginary_terms;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 2; b++) begin
        real_terms[2*a + b]          = SUM_W'({~re_re_nibbles[a][b][8], re_re_nibbles[a][b][7:0]}) << (4 * (a + b));
        real_terms[8 + 2*a + b]      = SUM_W'({~im_im_nibbles[a][b][8], im_im_nibbles[a][b][7:0]}) << (4 * (a + b));
        imaginary_terms[2*a + b]     = SUM_W'({~re_im_nibbles[a][b][8], re_im_nibbles[a][b][7:0]}) << (4 * (a + b));
        imaginary_terms[8 + 2*a + b] = SUM_W'({im_re_nibbles[a][b][8], ~im_re_nibbles[a][b][7:0]}) << (4 * (a + b));
      end
    end
  end

  logic             partial_valid;
  logic             partial_last;
  logic             partial_first_output;
  logic [SUM_W-1:0] partial_sum_re;
  logic [SUM_W-1:0] partial_carry_re;
  logic [SUM_W-1:0] partial_sum_im;
  logic [SUM_W-1:0] partial_carry_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (flush) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= nibble_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_last                       <= nibble_last;
    partial_first_output               <= nibble_first_output;
    {partial_carry_re, partial_sum_re} <= carry_save(real_terms);
    {partial_carry_im, partial_sum_im} <= carry_save(imaginary_terms);
  end

  // ----------------------------------------------------------------------------
  // Accumulator
  // ----------------------------------------------------------------------------

  // The accumulator is kept as a sum and a carry word, so that its loop is
  // two full adders deep. After an output's last weight the two words are
  // added 7 bits a cycle, lowest first, while they shift down. The
  // accumulator is then reset to half an output step, which makes the
  // rounding a plain shift. A slot's constant resets it too, except while a
  // sum is being taken, because the reset at the end of the sum takes the
  // new constant. A partial product outside an output adds 0.
  localparam int PIECE  = 7;
  localparam int PIECES = 5;

  function automatic logic [1:0][SUM_W-1:0] accumulate(input logic [SUM_W-1:0] sum,
                                                        input logic [SUM_W-1:0] carry,
                                                        input logic [SUM_W-1:0] add_sum,
                                                        input logic [SUM_W-1:0] add_carry);
    logic [SUM_W-1:0] first_sum;
    logic [SUM_W-1:0] first_carry;
    first_sum   = sum ^ carry ^ add_sum;
    first_carry = ((sum & carry) | (sum & add_sum) | (carry & add_sum)) << 1;
    return {((first_sum & first_carry) | (first_sum & add_carry) | (first_carry & add_carry)) << 1,
            first_sum ^ first_carry ^ add_carry};
  endfunction

  logic [SUM_W-1:0]  acc_sum_re;
  logic [SUM_W-1:0]  acc_carry_re;
  logic [SUM_W-1:0]  acc_sum_im;
  logic [SUM_W-1:0]  acc_carry_im;
  logic [SUM_W-1:0]  partial_mask;
  logic              acc_done;
  logic              acc_reload;
  logic              acc_first_output;
  logic [PIECES-1:0] piece_stage;
  logic              taking;
  logic              shifting;
  logic              restart;

  assign partial_mask = {SUM_W{partial_valid}};
  assign taking       = acc_done || (|piece_stage[PIECES-2:0]);
  assign shifting     = acc_done || (|piece_stage[PIECES-3:0]);
  assign restart      = piece_stage[PIECES-2] || (acc_reload && !taking);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done    <= 1'b0;
      acc_reload  <= 1'b0;
      piece_stage <= '0;
    end else if (flush) begin
      acc_done    <= 1'b0;
      acc_reload  <= 1'b0;
      piece_stage <= '0;
    end else begin
      acc_done    <= partial_valid && partial_last;
      acc_reload  <= shift_arrival;
      piece_stage <= {piece_stage[PIECES-2:0], acc_done};
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      acc_sum_re   <= round_constant;
      acc_carry_re <= REAL_START;
      acc_sum_im   <= round_constant;
      acc_carry_im <= IMAGINARY_START;
    end else if (shifting) begin
      acc_sum_re   <= acc_sum_re >> PIECE;
      acc_carry_re <= acc_carry_re >> PIECE;
      acc_sum_im   <= acc_sum_im >> PIECE;
      acc_carry_im <= acc_carry_im >> PIECE;
    end else begin
      {acc_carry_re, acc_sum_re} <= accumulate(acc_sum_re, acc_carry_re,
                                               partial_sum_re & partial_mask, partial_carry_re & partial_mask);
      {acc_carry_im, acc_sum_im} <= accumulate(acc_sum_im, acc_carry_im,
                                               partial_sum_im & partial_mask, partial_carry_im & partial_mask);
    end

    if (partial_valid) begin
      acc_first_output <= partial_first_output;
    end
  end

  // ----------------------------------------------------------------------------
  // Sum
  // ----------------------------------------------------------------------------

  // The output shift is taken with the sum, since the next slot's shift can
  // arrive before the last sum of a slot is done.
  logic [PIECE:0]          piece_re;
  logic [PIECE:0]          piece_im;
  logic                    piece_carry_re;
  logic                    piece_carry_im;
  logic [PIECES*PIECE-1:0] pieces_re;
  logic [PIECES*PIECE-1:0] pieces_im;
  logic                    result_valid;
  logic                    result_first_output;
  logic [4:0]              result_shift;
  logic signed [31:0]      result_re;
  logic signed [31:0]      result_im;

  assign piece_re = {1'b0, acc_sum_re[PIECE-1:0]} + {1'b0, acc_carry_re[PIECE-1:0]} + (PIECE+1)'(piece_carry_re);
  assign piece_im = {1'b0, acc_sum_im[PIECE-1:0]} + {1'b0, acc_carry_im[PIECE-1:0]} + (PIECE+1)'(piece_carry_im);

  always_ff @(posedge clk) begin
    piece_carry_re <= shifting && piece_re[PIECE];
    piece_carry_im <= shifting && piece_im[PIECE];

    if (taking) begin
      pieces_re <= {piece_re[PIECE-1:0], pieces_re[PIECES*PIECE-1:PIECE]};
      pieces_im <= {piece_im[PIECE-1:0], pieces_im[PIECES*PIECE-1:PIECE]};
    end

    if (acc_done) begin
      result_first_output <= acc_first_output;
      result_shift        <= out_shift;
    end
  end

  assign result_valid = piece_stage[PIECES-1];
  assign result_re    = signed'(pieces_re[SUM_W-1:0]);
  assign result_im    = signed'(pieces_im[SUM_W-1:0]);

  // ----------------------------------------------------------------------------
  // Output stage
  // ----------------------------------------------------------------------------

  function automatic logic [9:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd511) begin
      return 10'h1FF;
    end
    if (value < -32'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;

  assign shifted_re = result_re >>> result_shift;
  assign shifted_im = result_im >>> result_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_slot  <= 1'b0;
      eq_i     <= '0;
      eq_q     <= '0;
    end else if (result_valid && !flush) begin
      eq_valid <= 1'b1;
      eq_slot  <= result_first_output;
      eq_i     <= saturate(shifted_re);
      eq_q     <= saturate(shifted_im);
    end else begin
      eq_valid <= 1'b0;
      eq_slot  <= 1'b0;
      eq_i     <= '0;
      eq_q     <= '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Clip flag
  // ----------------------------------------------------------------------------

  // Raised for one cycle after an output chip whose I or Q was clipped. It
  // is set only with eq_valid, which keeps the gated clock running for the
  // edge that clears it.
  function automatic logic clips(input logic signed [31:0] value);
    return (value > 32'sd511) || (value < -32'sd512);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped <= 1'b0;
    end else begin
      clipped <= result_valid && !flush && (clips(shifted_re) || clips(shifted_im));
    end
  end

  assign active = busy | rd_req | zero_req | (|load_valid) | (|weight_valid) | operand_valid
                | nibble_valid | partial_valid | acc_done | acc_reload | (|piece_stage) | eq_valid;

endmodule
