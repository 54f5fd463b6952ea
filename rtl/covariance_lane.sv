// ----------------------------------------------------------------------------
// covariance_lane.sv : complex multiply-accumulate of one correlation
// ----------------------------------------------------------------------------

module covariance_lane
  import roughy_irc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic                                         valid,
  input  logic                                         clear,
  input  logic                                         last,
  input  logic [1:0]                                   pass_index,
  input  logic [3:0]                                   lane_index,
  input  logic [ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] win_e_re,
  input  logic [ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] win_e_im,

  output logic [ACC_W-1:0]                             acc_re,
  output logic [ACC_W-1:0]                             acc_im,
  output logic                                         acc_valid,
  output logic [1:0]                                   acc_pass
);

  localparam int HALF_W    = RESIDUAL_W / 2;
  localparam int PART_W    = RESIDUAL_W + HALF_W;
  localparam int PRODUCT_W = 2 * RESIDUAL_W + 1;

  // ----------------------------------------------------------------------------
  // Operand selection
  // ----------------------------------------------------------------------------

  // Correlation c is R_lag(first, second). Lanes past the last correlation
  // compute R_0(0,0) again, and the bank drops it.
  logic [4:0] correlation;
  logic [4:0] entry;
  logic [2:0] lag;
  logic       first;
  logic       second;

  always_comb begin
    correlation = 5'(32'(pass_index) * LANES + 32'(lane_index));
    entry       = correlation - 5'd3;
    lag         = '0;
    first       = 1'b0;
    second      = 1'b0;

    if (correlation == 5'd1) begin
      second = 1'b1;
    end else if (correlation == 5'd2) begin
      first  = 1'b1;
      second = 1'b1;
    end else if (correlation >= 5'd3 && correlation < 5'(CORRELATIONS)) begin
      lag    = entry[4:2] + 3'd1;
      first  = entry[1];
      second = entry[0];
    end
  end

  logic [RESIDUAL_W-1:0]    a_re_select;
  logic [RESIDUAL_W-1:0]    a_im_select;
  logic [RESIDUAL_W-1:0]    b_re_select;
  logic [RESIDUAL_W-1:0]    b_im_select;

  always_comb begin
    a_re_select = win_e_re[first][0];
    a_im_select = win_e_im[first][0];
    b_re_select = '0;
    b_im_select = '0;
    for (int position = 0; position < TAPS; position++) begin
      if (lag == 3'(position)) begin
        b_re_select = win_e_re[second][position];
        b_im_select = win_e_im[second][position];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Operands
  // ----------------------------------------------------------------------------

  // The operands are registered, so that the pass decode and the window
  // multiplexer, whose select reaches every lane, stay out of the cycle of
  // the multipliers.
  logic [RESIDUAL_W-1:0]    a_re;
  logic [RESIDUAL_W-1:0]    a_im;
  logic [RESIDUAL_W-1:0]    b_re;
  logic [RESIDUAL_W-1:0]    b_im;
  logic signed [PART_W-1:0] a_re_wide;
  logic signed [PART_W-1:0] a_im_wide;
  logic signed [PART_W-1:0] b_re_upper;
  logic signed [PART_W-1:0] b_re_lower;
  logic signed [PART_W-1:0] b_im_upper;
  logic signed [PART_W-1:0] b_im_lower;

  always_ff @(posedge clk) begin
    a_re <= a_re_select;
    a_im <= a_im_select;
    b_re <= b_re_select;
    b_im <= b_im_select;
  end

  assign a_re_wide  = PART_W'($signed(a_re));
  assign a_im_wide  = PART_W'($signed(a_im));
  assign b_re_upper = PART_W'($signed(b_re[RESIDUAL_W-1:HALF_W]));
  assign b_re_lower = PART_W'(b_re[HALF_W-1:0]);
  assign b_im_upper = PART_W'($signed(b_im[RESIDUAL_W-1:HALF_W]));
  assign b_im_lower = PART_W'(b_im[HALF_W-1:0]);

  // ----------------------------------------------------------------------------
  // Partial products
  // ----------------------------------------------------------------------------

  // Each product is split on the upper and lower halves of b, so that
  // neither stage holds a full 12 x 12 multiply.
  logic signed [PART_W-1:0] re_re_upper;
  logic signed [PART_W-1:0] re_re_lower;
  logic signed [PART_W-1:0] im_im_upper;
  logic signed [PART_W-1:0] im_im_lower;
  logic signed [PART_W-1:0] im_re_upper;
  logic signed [PART_W-1:0] im_re_lower;
  logic signed [PART_W-1:0] re_im_upper;
  logic signed [PART_W-1:0] re_im_lower;

  always_ff @(posedge clk) begin
    re_re_upper <= a_re_wide * b_re_upper;
    re_re_lower <= a_re_wide * b_re_lower;
    im_im_upper <= a_im_wide * b_im_upper;
    im_im_lower <= a_im_wide * b_im_lower;
    im_re_upper <= a_im_wide * b_re_upper;
    im_re_lower <= a_im_wide * b_re_lower;
    re_im_upper <= a_re_wide * b_im_upper;
    re_im_lower <= a_re_wide * b_im_lower;
  end

  // ----------------------------------------------------------------------------
  // Products
  // ----------------------------------------------------------------------------

  // a conj(b) = (a_re b_re + a_im b_im) + j (a_im b_re - a_re b_im)
  logic signed [PRODUCT_W-1:0] product_re;
  logic signed [PRODUCT_W-1:0] product_im;

  always_ff @(posedge clk) begin
    product_re <= (PRODUCT_W'(re_re_upper) <<< HALF_W) + PRODUCT_W'(re_re_lower)
                + (PRODUCT_W'(im_im_upper) <<< HALF_W) + PRODUCT_W'(im_im_lower);
    product_im <= (PRODUCT_W'(im_re_upper) <<< HALF_W) + PRODUCT_W'(im_re_lower)
                - (PRODUCT_W'(re_im_upper) <<< HALF_W) - PRODUCT_W'(re_im_lower);
  end

  // ----------------------------------------------------------------------------
  // Accumulator
  // ----------------------------------------------------------------------------

  logic [2:0]       stage_valid;
  logic [1:0]       stage_clear;
  logic             clear_re;
  logic             clear_im;
  logic [2:0]       stage_last;
  logic [2:0][1:0]  stage_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_clear <= '0;
      stage_last  <= '0;
      stage_pass  <= '0;
      acc_valid   <= 1'b0;
      acc_pass    <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], valid};
      stage_clear <= {stage_clear[0], clear};
      stage_last  <= {stage_last[1:0], last};
      stage_pass  <= {stage_pass[1:0], pass_index};
      acc_valid   <= stage_valid[2] && stage_last[2];
      acc_pass    <= stage_pass[2];
    end
  end

  // One clear for each part, so that each drives 36 bits
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_re <= 1'b0;
      clear_im <= 1'b0;
    end else begin
      clear_re <= stage_clear[1];
      clear_im <= stage_clear[1];
    end
  end

  // The accumulators take no enable, which would put the multiplexer of a
  // scan register with enable behind the adder. A pass reads the ring
  // without a gap, and outside a pass the window head and so the products
  // are zero.
  always_ff @(posedge clk) begin
    acc_re <= (clear_re ? '0 : acc_re) + ACC_W'(product_re);
    acc_im <= (clear_im ? '0 : acc_im) + ACC_W'(product_im);
  end

endmodule
