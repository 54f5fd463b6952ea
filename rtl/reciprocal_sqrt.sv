// ----------------------------------------------------------------------------
// reciprocal_sqrt.sv : seed table and two Newton steps
// ----------------------------------------------------------------------------

module reciprocal_sqrt (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic        [59:0] value,
  input  logic signed [12:0] exponent,
  output logic               done,
  output logic        [16:0] root,
  output logic signed [12:0] root_exponent
);

  // Each state holds one product in flight, four cycles long
  typedef enum logic [2:0] {
    IDLE,
    ALIGN,
    SQUARE,
    SCALE,
    UPDATE
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;
  logic        step;

  logic        [59:0] value_q;
  logic signed [12:0] exponent_q;
  logic        [5:0]  length;
  logic        [5:0]  zeros;
  logic signed [13:0] half_sum;
  logic        [17:0] mantissa;
  logic        [17:0] estimate;

  // ----------------------------------------------------------------------------
  // Seed table
  // ----------------------------------------------------------------------------

  function automatic logic [8:0] seed(input logic [5:0] index);
    case (index)
      6'd16: seed = 9'd504;  6'd17: seed = 9'd490;  6'd18: seed = 9'd476;  6'd19: seed = 9'd464;
      6'd20: seed = 9'd452;  6'd21: seed = 9'd442;  6'd22: seed = 9'd432;  6'd23: seed = 9'd422;
      6'd24: seed = 9'd414;  6'd25: seed = 9'd406;  6'd26: seed = 9'd398;  6'd27: seed = 9'd391;
      6'd28: seed = 9'd384;  6'd29: seed = 9'd377;  6'd30: seed = 9'd371;  6'd31: seed = 9'd365;
      6'd32: seed = 9'd359;  6'd33: seed = 9'd354;  6'd34: seed = 9'd349;  6'd35: seed = 9'd344;
      6'd36: seed = 9'd339;  6'd37: seed = 9'd334;  6'd38: seed = 9'd330;  6'd39: seed = 9'd326;
      6'd40: seed = 9'd322;  6'd41: seed = 9'd318;  6'd42: seed = 9'd314;  6'd43: seed = 9'd311;
      6'd44: seed = 9'd307;  6'd45: seed = 9'd304;  6'd46: seed = 9'd300;  6'd47: seed = 9'd297;
      6'd48: seed = 9'd294;  6'd49: seed = 9'd291;  6'd50: seed = 9'd288;  6'd51: seed = 9'd285;
      6'd52: seed = 9'd283;  6'd53: seed = 9'd280;  6'd54: seed = 9'd277;  6'd55: seed = 9'd275;
      6'd56: seed = 9'd272;  6'd57: seed = 9'd270;  6'd58: seed = 9'd268;  6'd59: seed = 9'd266;
      6'd60: seed = 9'd263;  6'd61: seed = 9'd261;  6'd62: seed = 9'd259;  6'd63: seed = 9'd257;
      default: seed = 9'd504;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Normalization
  // ----------------------------------------------------------------------------

  logic [5:0] length_next;
  logic [5:0] zeros_next;

  always_comb begin
    length_next = 6'd0;
    zeros_next  = 6'd60;
    for (int b = 0; b < 60; b++) begin
      if (value[b]) begin
        length_next = 6'(b + 1);
        zeros_next  = 6'(59 - b);
      end
    end
  end

  // The input registers follow the input in every cycle, so they hold the
  // value of the start cycle in ALIGN
  always_ff @(posedge clk) begin
    value_q    <= value;
    exponent_q <= exponent;
    length     <= length_next;
    zeros      <= zeros_next;
    half_sum   <= 14'(signed'({1'b0, length})) + 14'(exponent_q) - 14'sd17;
  end

  logic        odd;
  logic [59:0] aligned;
  logic [17:0] mantissa_next;
  logic [17:0] first_estimate;

  assign odd            = ~(length[0] ^ exponent_q[0]);
  assign aligned        = value_q << zeros;
  assign mantissa_next  = odd ? aligned[59:42] : {1'b0, aligned[59:43]};
  assign first_estimate = {1'b0, seed(mantissa_next[17:12]), 8'd0};

  // ----------------------------------------------------------------------------
  // Multiplier, three stages
  // ----------------------------------------------------------------------------

  logic [17:0] multiplicand;
  logic [17:0] multiplier;
  logic [23:0] partial_low;
  logic [23:0] partial_middle;
  logic [23:0] partial_high;
  logic [29:0] lower_sum;
  logic [23:0] upper_partial;
  logic [35:0] product;

  always_ff @(posedge clk) begin
    partial_low    <= multiplicand * multiplier[5:0];
    partial_middle <= multiplicand * multiplier[11:6];
    partial_high   <= multiplicand * multiplier[17:12];
    lower_sum      <= 30'(partial_low) + (30'(partial_middle) << 6);
    upper_partial  <= partial_high;
    product        <= 36'(lower_sum) + (36'(upper_partial) << 12);
  end

  // ----------------------------------------------------------------------------
  // Newton steps
  // ----------------------------------------------------------------------------

  logic [19:0] correction;
  logic        product_ready;

  assign correction    = 20'd196608 - 20'(product[35:17]);
  assign product_ready = (wait_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 2'd0;
      step       <= 1'b0;
      done       <= 1'b0;
    end else begin
      done       <= (state == UPDATE) && step && (wait_count == 2'd2);
      wait_count <= wait_count + 2'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ALIGN;
          end
        end
        ALIGN: begin
          step       <= 1'b0;
          wait_count <= 2'd0;
          state      <= SQUARE;
        end
        SQUARE: begin
          if (product_ready) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          if (product_ready) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (product_ready) begin
            step  <= 1'b1;
            state <= step ? IDLE : SQUARE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held values
  always_ff @(posedge clk) begin
    if (state == ALIGN) begin
      mantissa <= mantissa_next;
      estimate <= first_estimate;
    end
    if (state == SQUARE && wait_count == 2'd0 && !step) begin
      root_exponent <= 13'(half_sum >>> 1);
    end
    if (state == UPDATE && product_ready) begin
      estimate <= product[33:16];
    end
  end

  // The operands load in every cycle. A product is read four cycles after its
  // operands, so only those loaded in the last cycle of the one before count.
  always_ff @(posedge clk) begin
    case (state)
      SQUARE: begin
        multiplicand <= mantissa;
        multiplier   <= product[34:17];
      end
      SCALE: begin
        multiplicand <= estimate;
        multiplier   <= {1'b0, correction[17:1]};
      end
      UPDATE: begin
        multiplicand <= product[33:16];
        multiplier   <= product[33:16];
      end
      default: begin
        multiplicand <= first_estimate;
        multiplier   <= first_estimate;
      end
    endcase
  end

  // The last product stands in the product register in the cycle of done
  assign root = product[33] ? 17'd131071 : product[32:16];

endmodule
