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

  always_ff @(posedge clk) begin
    if (taken) begin
      read_chip    <= -13'(desc.offset);
      read_address <= start_address;
    end else if (request_step && phase == 5'd10) begin
      read_chip    <= read_chip - 13'sd4;
      read_address <= (read_address < 12'd4) ? read_address + 12'(RING_CHIPS - 4) : read_address - 12'd4;
    end else if (request_step) begin
      read_chip    <= read_chip + 13'sd1;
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
  // Partial products
  // ----------------------------------------------------------------------------

  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic [7:0]         sample_re;
  logic [7:0]         sample_im;

  assign weight_re = signed'(operand_weight[15:0]);
  assign weight_im = signed'(operand_weight[31:16]);
  assign sample_re = operand_sample[7:0];
  assign sample_im = operand_sample[15:8];

  // Low nibbles are unsigned, high nibbles carry the sign
  logic signed [4:0] re_low;
  logic signed [3:0] re_high;
  logic signed [4:0] im_low;
  logic signed [3:0] im_high;

  assign re_low  = signed'({1'b0, sample_re[3:0]});
  assign re_high = signed'(sample_re[7:4]);
  assign im_low  = signed'({1'b0, sample_im[3:0]});
  assign im_high = signed'(sample_im[7:4]);

  logic               partial_valid;
  logic               partial_last;
  logic               partial_first_output;
  logic signed [19:0] re_re_low;
  logic signed [19:0] re_re_high;
  logic signed [19:0] im_im_low;
  logic signed [19:0] im_im_high;
  logic signed [19:0] re_im_low;
  logic signed [19:0] re_im_high;
  logic signed [19:0] im_re_low;
  logic signed [19:0] im_re_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (flush) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_last         <= (operand_index == 4'(WEIGHTS - 1));
      partial_first_output <= operand_first_output;
      re_re_low            <= weight_re * re_low;
      re_re_high           <= weight_re * re_high;
      im_im_low            <= weight_im * im_low;
      im_im_high           <= weight_im * im_high;
      re_im_low            <= weight_re * im_low;
      re_im_high           <= weight_re * im_high;
      im_re_low            <= weight_im * re_low;
      im_re_high           <= weight_im * re_high;
    end
  end

  // ----------------------------------------------------------------------------
  // Complex product conj(w) x
  // ----------------------------------------------------------------------------

  logic               product_valid;
  logic               product_last;
  logic               product_first_output;
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (flush) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product_last         <= partial_last;
      product_first_output <= partial_first_output;
      product_re           <= (25'(re_re_high) <<< 4) + 25'(re_re_low) + (25'(im_im_high) <<< 4) + 25'(im_im_low);
      product_im           <= (25'(re_im_high) <<< 4) + 25'(re_im_low) - (25'(im_re_high) <<< 4) - 25'(im_re_low);
    end
  end

  // ----------------------------------------------------------------------------
  // Accumulator
  // ----------------------------------------------------------------------------

  // The accumulator is reset to half an output step once the output stage
  // has taken the sum, and when a slot's constant arrives, so the adder needs
  // no clear and the rounding becomes a plain shift.
  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;
  logic               acc_done;
  logic               acc_reload;
  logic               acc_first_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done   <= 1'b0;
      acc_reload <= 1'b0;
    end else if (flush) begin
      acc_done   <= 1'b0;
      acc_reload <= 1'b0;
    end else begin
      acc_done   <= product_valid && product_last;
      acc_reload <= shift_arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done || acc_reload) begin
      acc_re <= signed'(round_constant);
      acc_im <= signed'(round_constant);
    end else if (product_valid) begin
      acc_re <= acc_re + 32'(product_re);
      acc_im <= acc_im + 32'(product_im);
    end

    if (product_valid) begin
      acc_first_output <= product_first_output;
    end
  end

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

  assign shifted_re = acc_re >>> out_shift;
  assign shifted_im = acc_im >>> out_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_slot  <= 1'b0;
      eq_i     <= '0;
      eq_q     <= '0;
    end else if (acc_done && !flush) begin
      eq_valid <= 1'b1;
      eq_slot  <= acc_first_output;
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
      clipped <= acc_done && !flush && (clips(shifted_re) || clips(shifted_im));
    end
  end

  assign active = busy | rd_req | zero_req | (|load_valid) | (|weight_valid)
                | operand_valid | partial_valid | product_valid | acc_done | acc_reload | eq_valid;

endmodule
