// ----------------------------------------------------------------------------
// residual_window.sv : DPCCH regeneration, residuals and replicated window
// ----------------------------------------------------------------------------

module residual_window
  import roughy_irc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_desc_t                              desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ANTENNAS-1:0][TAPS-1:0][H_W-1:0]  h_re,
  input  logic [ANTENNAS-1:0][TAPS-1:0][H_W-1:0]  h_im,
  input  logic [9:0]                              dpcch_bits,

  output logic                                    rd_en,
  output logic [RING_ADDR_W-1:0]                  rd_addr,
  input  logic [31:0]                             rd_data0,
  input  logic [31:0]                             rd_data1,

  output logic                                    win_valid,
  output logic                                    pass_start,
  output logic                                    pass_end,
  output logic [1:0]                              pass_index,
  output logic [(LANES+1)/2-1:0][ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] win_e_re,
  output logic [(LANES+1)/2-1:0][ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] win_e_im,
  output logic                                    busy,
  output logic                                    done
);

  // ----------------------------------------------------------------------------
  // Sizes and latencies
  // ----------------------------------------------------------------------------

  localparam int PASSES       = (CORRELATIONS + LANES - 1) / LANES;
  localparam int COPIES       = (LANES + 1) / 2;
  localparam int READ_LATENCY = 3;
  localparam int LANE_LATENCY = 4;
  localparam int CODE_START   = (READ_LATENCY > 2) ? READ_LATENCY - 2 : 0;
  localparam int READ_START   = (READ_LATENCY < 2) ? 2 - READ_LATENCY : 0;
  localparam int STREAM_TAIL  = (CODE_START > READ_START) ? CODE_START : READ_START;
  localparam int ROTATED_W    = 19;
  localparam int SUM_W        = 20;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT,
    STREAM,
    DRAIN
  } state_t;

  // ----------------------------------------------------------------------------
  // Pass control
  // ----------------------------------------------------------------------------

  state_t                  state;
  logic [1:0]              pass;
  logic [11:0]             step;
  logic [1:0]              settle;
  logic                    load;
  logic                    advance;
  logic                    ready;
  logic                    read_first;
  logic                    read_last;
  logic [1:0]              read_pass;
  logic                    last_pass_end;

  logic [10:0]             half;
  logic [1:0]              lead;
  logic [11:0]             code_step;
  logic [11:0]             read_step;
  logic [11:0]             stream_last;
  logic                    advance_next;
  logic                    read_next;

  assign half        = {desc.length_units, 7'd0};
  assign lead        = desc.offset[2:1];
  assign code_step   = step - 12'(CODE_START);
  assign read_step   = step - 12'(READ_START) - {10'd0, lead};
  assign stream_last = 12'(STREAM_TAIL) + {1'b0, half} + {10'd0, lead} - 12'd1;

  // Steps before the start wrap to large values and fail the compare.
  assign advance_next = (state == STREAM) && (code_step < {1'b0, half} + {10'd0, lead});
  assign read_next    = (state == STREAM) && (read_step < {1'b0, half});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      pass       <= '0;
      step       <= '0;
      settle     <= '0;
      load       <= 1'b0;
      advance    <= 1'b0;
      rd_en      <= 1'b0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
      read_pass  <= '0;
      busy       <= 1'b0;
    end else begin
      load       <= 1'b0;
      advance    <= advance_next;
      rd_en      <= read_next;
      read_first <= read_next && (read_step == '0);
      read_last  <= read_next && (read_step == {1'b0, half} - 12'd1);
      read_pass  <= pass;

      case (state)
        IDLE: begin
          pass <= '0;
          if (start) begin
            state <= LOAD;
            busy  <= 1'b1;
          end
        end

        LOAD: begin
          load   <= 1'b1;
          settle <= 2'd2;
          state  <= WAIT;
        end

        WAIT: begin
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (ready) begin
            step  <= '0;
            state <= STREAM;
          end
        end

        STREAM: begin
          step <= step + 12'd1;
          if (step == stream_last) begin
            pass  <= pass + 2'd1;
            state <= (pass == 2'(PASSES - 1)) ? DRAIN : LOAD;
          end
        end

        DRAIN: begin
          if (done) begin
            state <= IDLE;
            busy  <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Ring address
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= '0;
    end else if (state == LOAD) begin
      rd_addr <= (desc.ring_start == '0) ? 12'(RING_CHIPS - 1) : desc.ring_start - 12'd1;
    end else if (rd_en) begin
      rd_addr <= (rd_addr >= 12'(RING_CHIPS - 2)) ? rd_addr - 12'(RING_CHIPS - 2) : rd_addr + 12'd2;
    end
  end

  // ----------------------------------------------------------------------------
  // Code replay
  // ----------------------------------------------------------------------------

  logic [1:0] code_re;
  logic [1:0] code_im;

  scrambling_code #(
    .CHIPS (2)
  ) u_code_replay (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (load),
    .code_number  (desc.code_number),
    .slot_number  (desc.slot_number),
    .length_units (desc.length_units),
    .ready        (ready),
    .advance      (advance),
    .code_re      (code_re),
    .code_im      (code_im)
  );

  // ----------------------------------------------------------------------------
  // DPCCH chips
  // ----------------------------------------------------------------------------

  // Each chip d = b j C is kept as (1 + j) rho with rho one of 1, -1, j, -j,
  // so every tap needs one signed term per part instead of two. rho is real
  // when d_re equals d_im, and -j d_re otherwise. A chip outside the slot
  // is zero.
  logic [10:0]             code_pair;
  logic                    symbol_bit;
  logic                    pair_present;
  logic [1:0]              pair_negative;
  logic [1:0]              pair_real;
  logic                    held_present;
  logic                    held_negative;
  logic                    held_real;
  logic [1:0]              entry_present;
  logic [1:0]              entry_negative;
  logic [1:0]              entry_real;
  logic [1:0][ANTENNAS-1:0][TAPS-1:0] re_take_re;
  logic [1:0][ANTENNAS-1:0][TAPS-1:0] re_take_im;
  logic [1:0][ANTENNAS-1:0][TAPS-1:0] im_take_re;
  logic [1:0][ANTENNAS-1:0][TAPS-1:0] im_take_im;
  logic [1:0][ANTENNAS-1:0][TAPS-1:0] re_negate;
  logic [1:0][ANTENNAS-1:0][TAPS-1:0] im_negate;

  always_comb begin
    symbol_bit = 1'b0;
    for (int symbol = 0; symbol < 10; symbol++) begin
      if (code_pair[10:7] == 4'(symbol)) begin
        symbol_bit = dpcch_bits[symbol];
      end
    end
  end

  // d_re = -b C_im and d_im = b C_re
  assign pair_present  = (code_pair < half);
  assign pair_negative = ~code_im ^ {2{symbol_bit}};
  assign pair_real     = code_im ^ code_re;

  // An even offset enters the chips one late, as (2u - 1, 2u), so that the
  // taps always read the same entries.
  always_comb begin
    if (desc.offset[0]) begin
      entry_present  = {2{pair_present}};
      entry_negative = pair_negative;
      entry_real     = pair_real;
    end else begin
      entry_present  = {pair_present, held_present};
      entry_negative = {pair_negative[0], held_negative};
      entry_real     = {pair_real[0], held_real};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_pair    <= '0;
      held_present <= 1'b0;
    end else if (load) begin
      code_pair    <= '0;
      held_present <= 1'b0;
    end else if (advance) begin
      code_pair    <= code_pair + 11'd1;
      held_present <= pair_present;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      held_negative <= pair_negative[1];
      held_real     <= pair_real[1];
    end
  end

  // ----------------------------------------------------------------------------
  // Tap selects
  // ----------------------------------------------------------------------------

  // The flags of a chip are decoded into selects as it enters, and the
  // selects shift with it. Select [c][a][k] serves tap k of chip c at antenna
  // a, and each drives the 19 bits of one part. re_take_re equals im_take_im
  // and re_take_im equals im_take_re on purpose, and the copies must not be
  // merged, because one flag for all parts drove 76 loads.
  function automatic logic [1:0][ANTENNAS-1:0][TAPS-1:0] shifted(
      input logic [1:0][ANTENNAS-1:0][TAPS-1:0] select,
      input logic [1:0]                         entry);
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      shifted[1][antenna] = {select[1][antenna][TAPS-3:0], entry[0], entry[1]};
      shifted[0][antenna] = {select[0][antenna][TAPS-3:0], select[1][antenna][0], entry[0]};
    end
  endfunction

  logic [1:0] entry_negative_im;

  assign entry_negative_im = ~(entry_real ^ entry_negative);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_take_re <= '0;
      re_take_im <= '0;
      im_take_re <= '0;
      im_take_im <= '0;
      re_negate  <= '0;
      im_negate  <= '0;
    end else if (load) begin
      re_take_re <= '0;
      re_take_im <= '0;
      im_take_re <= '0;
      im_take_im <= '0;
      re_negate  <= '0;
      im_negate  <= '0;
    end else if (advance) begin
      re_take_re <= shifted(re_take_re, entry_present & entry_real);
      re_take_im <= shifted(re_take_im, entry_present & ~entry_real);
      im_take_re <= shifted(im_take_re, entry_present & ~entry_real);
      im_take_im <= shifted(im_take_im, entry_present & entry_real);
      re_negate  <= shifted(re_negate, entry_present & entry_negative);
      im_negate  <= shifted(im_negate, entry_present & entry_negative_im);
    end
  end

  // ----------------------------------------------------------------------------
  // Regeneration
  // ----------------------------------------------------------------------------

  // The sums hold h rho. Negated terms are added as ones' complement, and
  // their carries are added once per sum.
  logic [1:0][ANTENNAS-1:0][ROTATED_W-1:0] rotated_re;
  logic [1:0][ANTENNAS-1:0][ROTATED_W-1:0] rotated_im;
  logic [1:0][ANTENNAS-1:0][ROTATED_W-1:0] rotated_re_next;
  logic [1:0][ANTENNAS-1:0][ROTATED_W-1:0] rotated_im_next;

  always_comb begin
    for (int chip = 0; chip < 2; chip++) begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        logic [ROTATED_W-1:0] sum_re;
        logic [ROTATED_W-1:0] sum_im;
        logic [2:0]           carry_re;
        logic [2:0]           carry_im;

        sum_re   = '0;
        sum_im   = '0;
        carry_re = '0;
        carry_im = '0;

        for (int tap = 0; tap < TAPS; tap++) begin
          logic [ROTATED_W-1:0] h_re_wide;
          logic [ROTATED_W-1:0] h_im_wide;

          h_re_wide = ROTATED_W'($signed(h_re[antenna][tap]));
          h_im_wide = ROTATED_W'($signed(h_im[antenna][tap]));

          // h rho is d_re (h_re + j h_im) or d_re (h_im - j h_re)
          sum_re   = sum_re + (((h_re_wide & {ROTATED_W{re_take_re[chip][antenna][tap]}})
                              | (h_im_wide & {ROTATED_W{re_take_im[chip][antenna][tap]}}))
                              ^ {ROTATED_W{re_negate[chip][antenna][tap]}});
          sum_im   = sum_im + (((h_im_wide & {ROTATED_W{im_take_im[chip][antenna][tap]}})
                              | (h_re_wide & {ROTATED_W{im_take_re[chip][antenna][tap]}}))
                              ^ {ROTATED_W{im_negate[chip][antenna][tap]}});
          carry_re = carry_re + {2'd0, re_negate[chip][antenna][tap]};
          carry_im = carry_im + {2'd0, im_negate[chip][antenna][tap]};
        end

        rotated_re_next[chip][antenna] = sum_re + ROTATED_W'(carry_re);
        rotated_im_next[chip][antenna] = sum_im + ROTATED_W'(carry_im);
      end
    end
  end

  always_ff @(posedge clk) begin
    rotated_re <= rotated_re_next;
    rotated_im <= rotated_im_next;
  end

  // ----------------------------------------------------------------------------
  // Read pipeline
  // ----------------------------------------------------------------------------

  logic [READ_LATENCY-1:0]      data_valid;
  logic [READ_LATENCY-1:0]      data_first;
  logic [READ_LATENCY-1:0]      data_last;
  logic [READ_LATENCY-1:0][1:0] data_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
      data_first <= '0;
      data_last  <= '0;
      data_pass  <= '0;
    end else begin
      data_valid <= {data_valid[READ_LATENCY-2:0], rd_en};
      data_first <= {data_first[READ_LATENCY-2:0], read_first};
      data_last  <= {data_last[READ_LATENCY-2:0], read_last};
      data_pass  <= {data_pass[READ_LATENCY-2:0], read_pass};
    end
  end

  // ----------------------------------------------------------------------------
  // Residuals
  // ----------------------------------------------------------------------------

  logic [1:0][ANTENNAS-1:0][RESIDUAL_W-1:0] residual_re;
  logic [1:0][ANTENNAS-1:0][RESIDUAL_W-1:0] residual_im;
  logic [1:0][ANTENNAS-1:0][RESIDUAL_W-1:0] residual_re_next;
  logic [1:0][ANTENNAS-1:0][RESIDUAL_W-1:0] residual_im_next;
  logic                                     residual_valid;
  logic                                     residual_first;
  logic                                     residual_last;
  logic [1:0]                               residual_pass;

  function automatic logic [RESIDUAL_W-1:0] residual(input logic [7:0] sample, input logic [SUM_W-1:0] regen);
    logic [SUM_W-1:0]   difference;
    logic [SUM_W-5:0]   rounded;

    difference = {{(SUM_W-14){sample[7]}}, sample, 6'd0} - regen + SUM_W'(8);
    rounded    = (SUM_W-4)'(difference >>> 4);

    if ($signed(rounded) > $signed((SUM_W-4)'(2047))) begin
      return RESIDUAL_W'(2047);
    end else if ($signed(rounded) < $signed(-(SUM_W-4)'(2048))) begin
      return RESIDUAL_W'(-2048);
    end
    return rounded[RESIDUAL_W-1:0];
  endfunction

  // r = (1 + j) h rho
  always_comb begin
    for (int chip = 0; chip < 2; chip++) begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        logic [31:0]      word;
        logic [SUM_W-1:0] rho_re;
        logic [SUM_W-1:0] rho_im;

        word   = (chip == 0) ? rd_data0 : rd_data1;
        rho_re = SUM_W'($signed(rotated_re[chip][antenna]));
        rho_im = SUM_W'($signed(rotated_im[chip][antenna]));
        residual_re_next[chip][antenna] = residual(word[16*antenna +: 8], rho_re - rho_im);
        residual_im_next[chip][antenna] = residual(word[16*antenna+8 +: 8], rho_re + rho_im);
      end
    end
  end

  // Chip -1 of the first read lies before the slot and is dropped here.
  always_ff @(posedge clk) begin
    residual_re[0] <= (data_valid[READ_LATENCY-1] && !data_first[READ_LATENCY-1]) ? residual_re_next[0] : '0;
    residual_im[0] <= (data_valid[READ_LATENCY-1] && !data_first[READ_LATENCY-1]) ? residual_im_next[0] : '0;
    residual_re[1] <= data_valid[READ_LATENCY-1] ? residual_re_next[1] : '0;
    residual_im[1] <= data_valid[READ_LATENCY-1] ? residual_im_next[1] : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      residual_first <= 1'b0;
      residual_last  <= 1'b0;
      residual_pass  <= '0;
    end else begin
      residual_valid <= data_valid[READ_LATENCY-1];
      residual_first <= data_first[READ_LATENCY-1];
      residual_last  <= data_last[READ_LATENCY-1];
      residual_pass  <= data_pass[READ_LATENCY-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Window copies
  // ----------------------------------------------------------------------------

  // A copy holds only the positions that its two lanes read, and the
  // positions before them in the shift chain.
  function automatic logic position_used(int copy, int antenna, int position);
    for (int lane = 2 * copy; lane < 2 * copy + 2 && lane < LANES; lane++) begin
      for (int p = 0; p < PASSES; p++) begin
        int correlation;
        int lag;
        int first;
        int second;

        correlation = p * LANES + lane;
        lag         = 0;
        first       = 0;
        second      = 0;
        if (correlation == 1) begin
          second = 1;
        end else if (correlation == 2) begin
          first  = 1;
          second = 1;
        end else if (correlation >= 3 && correlation < CORRELATIONS) begin
          lag    = (correlation - 3) / 4 + 1;
          first  = ((correlation - 3) / 2) % 2;
          second = (correlation - 3) % 2;
        end

        if (first == antenna && position == 0) begin
          return 1'b1;
        end
        if (second == antenna && position <= lag && (lag - position) % 2 == 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // The copies are equivalent registers on purpose and must not be merged
  // by synthesis.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_antenna
      for (genvar position = 0; position < TAPS; position++) begin : g_position
        if (position_used(copy, antenna, position)) begin : g_used
          logic [RESIDUAL_W-1:0] value_re;
          logic [RESIDUAL_W-1:0] value_im;

          if (position < 2) begin : g_head
            (* keep *)
            always_ff @(posedge clk) begin
              value_re <= residual_re[1 - position][antenna];
              value_im <= residual_im[1 - position][antenna];
            end
          end else begin : g_chain
            (* keep *)
            always_ff @(posedge clk) begin
              value_re <= win_e_re[copy][antenna][position - 2];
              value_im <= win_e_im[copy][antenna][position - 2];
            end
          end

          assign win_e_re[copy][antenna][position] = value_re;
          assign win_e_im[copy][antenna][position] = value_im;
        end else begin : g_unused
          assign win_e_re[copy][antenna][position] = '0;
          assign win_e_im[copy][antenna][position] = '0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid  <= 1'b0;
      pass_start <= 1'b0;
      pass_end   <= 1'b0;
      pass_index <= '0;
    end else begin
      win_valid  <= residual_valid;
      pass_start <= residual_first;
      pass_end   <= residual_last;
      pass_index <= residual_pass;
    end
  end

  // ----------------------------------------------------------------------------
  // Completion
  // ----------------------------------------------------------------------------

  logic [LANE_LATENCY:0] finish;

  assign last_pass_end = pass_end && (pass_index == 2'(PASSES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= '0;
    end else begin
      finish <= {finish[LANE_LATENCY-1:0], last_pass_end};
    end
  end

  assign done = finish[LANE_LATENCY];

endmodule
