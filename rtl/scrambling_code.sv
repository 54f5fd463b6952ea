// ----------------------------------------------------------------------------
// scrambling_code.sv : uplink long scrambling code with slot jump
// ----------------------------------------------------------------------------

module scrambling_code
  import scrambling_code_pkg::*;
#(
  parameter int CHIPS   = 1,
  parameter bit RESTORE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [23:0]      code_number,
  input  logic [3:0]       slot_number,
  input  logic [3:0]       length_units,
  output logic             ready,
  input  logic             advance,
  output logic [CHIPS-1:0] code_re,
  output logic [CHIPS-1:0] code_im
);

  // ----------------------------------------------------------------------------
  // Register arithmetic
  // ----------------------------------------------------------------------------

  function automatic logic [24:0] jumped(input logic [24:0][24:0] matrix, input logic [24:0] state);
    logic [24:0] result;
    for (int row = 0; row < 25; row++) begin
      result[row] = ^(matrix[row] & state);
    end
    return result;
  endfunction

  function automatic logic [24:0] x_stepped(input logic [24:0] state);
    logic [24:0] result;
    result = state;
    for (int chip = 0; chip < CHIPS; chip++) begin
      result = {result[3] ^ result[0], result[24:1]};
    end
    return result;
  endfunction

  function automatic logic [24:0] y_stepped(input logic [24:0] state);
    logic [24:0] result;
    result = state;
    for (int chip = 0; chip < CHIPS; chip++) begin
      result = {result[3] ^ result[2] ^ result[1] ^ result[0], result[24:1]};
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    JUMP,
    PRIME,
    RUN
  } code_state_t;

  code_state_t state;
  logic [24:0] x_state;
  logic [24:0] y_state;
  logic [7:0]  jumps_left;
  logic [7:0]  jump_count;
  logic        step;
  logic        restore;

  assign jump_count = slot_number * length_units;
  assign ready      = state == RUN;
  assign step       = state == PRIME || (state == RUN && advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      jumps_left <= '0;
    end else if (load) begin
      state      <= (jump_count == 0 || restore) ? PRIME : JUMP;
      jumps_left <= jump_count;
    end else begin
      case (state)
        JUMP: begin
          jumps_left <= jumps_left - 1'b1;
          if (jumps_left == 8'd1) begin
            state <= PRIME;
          end
        end
        PRIME:   state <= RUN;
        default: state <= state;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Saved chip-0 state
  // ----------------------------------------------------------------------------

  logic [24:0] saved_x;
  logic [24:0] saved_y;

  if (RESTORE) begin : g_restore

    // The chip-0 state is saved while the outputs are primed. A load that
    // repeats the previous load's fields restores it instead of jumping,
    // because the covariance pass replays the same slot once per pass.
    logic [31:0] saved_fields;
    logic        saved_valid;

    assign restore = saved_valid && saved_fields == {code_number, slot_number, length_units};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        saved_valid <= 1'b0;
      end else if (load) begin
        saved_valid <= restore;
      end else if (state == PRIME) begin
        saved_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        saved_fields <= {code_number, slot_number, length_units};
      end

      if (state == PRIME) begin
        saved_x <= x_state;
        saved_y <= y_state;
      end
    end

  end else begin : g_jump_only

    assign restore = 1'b0;
    assign saved_x = '0;
    assign saved_y = '0;

  end

  // ----------------------------------------------------------------------------
  // Sequence registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (load && restore) begin
      x_state <= saved_x;
      y_state <= saved_y;
    end else if (load) begin
      x_state <= {1'b1, code_number};
      y_state <= '1;
    end else if (state == JUMP) begin
      x_state <= jumped(X_JUMP, x_state);
      y_state <= jumped(Y_JUMP, y_state);
    end else if (step) begin
      x_state <= x_stepped(x_state);
      y_state <= y_stepped(y_state);
    end
  end

  // ----------------------------------------------------------------------------
  // Output chips
  // ----------------------------------------------------------------------------

  logic [CHIPS-1:0] c1;
  logic             c2;

  assign c1 = x_state[CHIPS-1:0] ^ y_state[CHIPS-1:0];
  assign c2 = ^(X_C2_MASK & x_state) ^ ^(Y_C2_MASK & y_state);

  if (CHIPS == 1) begin : g_single

    // An odd chip takes c2 of the even chip before it, which the registers
    // no longer hold, so that bit is kept from the previous step.
    logic odd_chip;
    logic c2_even;

    always_ff @(posedge clk) begin
      if (load) begin
        odd_chip <= 1'b0;
      end else if (step) begin
        odd_chip <= !odd_chip;
        code_re  <= c1;
        if (odd_chip) begin
          code_im <= c1 ^ 1'b1 ^ c2_even;
        end else begin
          code_im <= c1 ^ c2;
          c2_even <= c2;
        end
      end
    end

  end else begin : g_pair

    always_ff @(posedge clk) begin
      if (step) begin
        code_re <= c1;
        code_im <= c1 ^ {1'b1, 1'b0} ^ {2{c2}};
      end
    end

  end

endmodule
