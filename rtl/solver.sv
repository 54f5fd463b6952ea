// ----------------------------------------------------------------------------
// solver.sv : bounded-pivot Cholesky and weight solve
// ----------------------------------------------------------------------------

module solver
  import roughy_irc_pkg::*;
(
  input  logic                clk,
  input  logic                ram_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  slot_desc_t          desc,
  input  logic [1:0][5:0][15:0] h_re,
  input  logic [1:0][5:0][15:0] h_im,

  output logic [4:0]          rd_index,
  input  logic [35:0]         rd_re,
  input  logic [35:0]         rd_im,

  output logic                busy,
  output logic                done,
  output logic                clamp,

  input  logic                wt_en,
  input  logic                wt_bank,
  input  logic [7:0]          wt_addr,
  output logic [31:0]         wt_data
);

  // ----------------------------------------------------------------------------
  // Operand sources and result destinations
  // ----------------------------------------------------------------------------

  localparam logic [2:0] A_MEMORY  = 3'd0;
  localparam logic [2:0] A_H       = 3'd1;
  localparam logic [2:0] A_NORM    = 3'd2;
  localparam logic [2:0] A_THETA   = 3'd3;
  localparam logic [2:0] A_LOADING = 3'd4;

  localparam logic [2:0] B_MEMORY  = 3'd0;
  localparam logic [2:0] B_SAME    = 3'd1;
  localparam logic [2:0] B_ROOT    = 3'd2;
  localparam logic [2:0] B_GAIN    = 3'd3;
  localparam logic [2:0] B_HALF    = 3'd4;
  localparam logic [2:0] B_DELTA   = 3'd5;
  localparam logic [2:0] B_RECIP   = 3'd6;
  localparam logic [2:0] B_THETA   = 3'd7;

  localparam logic [3:0] TO_DIAG   = 4'd1;
  localparam logic [3:0] TO_COLUMN = 4'd2;
  localparam logic [3:0] TO_ROW    = 4'd3;
  localparam logic [3:0] TO_WRITE  = 4'd4;
  localparam logic [3:0] TO_BOUND  = 4'd5;
  localparam logic [3:0] TO_LOAD   = 4'd6;
  localparam logic [3:0] TO_POWER  = 4'd7;
  localparam logic [3:0] TO_RATIO  = 4'd8;
  localparam logic [3:0] TO_TOP    = 4'd9;
  localparam logic [3:0] TO_D00    = 4'd10;
  localparam logic [3:0] TO_D11    = 4'd11;

  localparam logic [2:0] SHIFT_FIXED  = 3'd0;
  localparam logic [2:0] SHIFT_SCALE  = 3'd1;
  localparam logic [2:0] SHIFT_INIT   = 3'd2;
  localparam logic [2:0] SHIFT_ROW    = 3'd3;
  localparam logic [2:0] SHIFT_POWER  = 3'd4;
  localparam logic [2:0] SHIFT_WEIGHT = 3'd5;

  localparam logic signed [12:0] ZERO_EXPONENT = -13'sd1024;
  localparam logic signed [12:0] LOWEST        = -13'sd4096;

  // ----------------------------------------------------------------------------
  // Operation tag, carried alongside each memory access
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic       active;
    logic       launch;
    logic       load_a;
    logic       load_b;
    logic       load_root;
    logic [2:0] source_a;
    logic [2:0] source_b;
    logic       conj_b;
    logic       bank_read;
    logic [4:0] bank_index;
    logic       bank_conj;
    logic       bank_diag;
    logic       scan;
    logic       first;
    logic       last;
    logic       subtract;
    logic       round;
    logic [5:0] distance;
    logic [3:0] dest;
    logic [3:0] row;
    logic [7:0] address;
  } tag_t;

  typedef struct packed {
    logic       active;
    logic       valid;
    logic       init;
    logic       first;
    logic       last;
    logic       subtract;
    logic       round;
    logic [5:0] distance;
    logic [3:0] dest;
    logic [3:0] row;
    logic [7:0] address;
  } term_t;

  // ----------------------------------------------------------------------------
  // Sequencer state
  // ----------------------------------------------------------------------------

  typedef enum logic [4:0] {
    IDLE,
    SCAN,
    DIAGONAL,
    LOADING,
    GAMMA,
    ENTRY,
    PRODUCT_A,
    PRODUCT_B,
    BOUND,
    PIVOT,
    ROOT_WAIT,
    ROOT_WRITE,
    SCALE,
    ROW_ROOT,
    ROW_INIT,
    ROW_A,
    ROW_B,
    ROW_SCALE,
    ROW_EXPONENT,
    POWER,
    RATIO,
    GAIN,
    GAIN_WAIT,
    TOP,
    CHOOSE,
    WEIGHT,
    SHIFT_WRITE,
    FINISH
  } state_t;

  state_t      state;
  logic        drain;
  logic        backward;
  logic [3:0]  column;
  logic [3:0]  row;
  logic [3:0]  inner;
  logic [4:0]  count;

  // ----------------------------------------------------------------------------
  // Solve registers
  // ----------------------------------------------------------------------------

  logic        [34:0] magnitude_or;
  logic signed [5:0]  scale;
  logic signed [28:0] diag0;
  logic signed [28:0] diag1;
  logic signed [16:0] delta;
  logic        [27:0] lambda;
  logic        [4:0]  gamma_bits;
  logic signed [35:0] pivot_diag;
  logic        [35:0] theta;
  logic        [16:0] theta_top;
  logic signed [6:0]  bound_shift;
  logic        [59:0] bound;
  logic        [59:0] pivot;
  logic        [16:0] root_mantissa;
  logic        [5:0]  root_shift;
  logic        [16:0] gain_root;
  logic signed [12:0] gain_exponent;
  logic signed [12:0] exponents [12];
  logic signed [12:0] y_max;
  logic signed [12:0] w_max;
  logic signed [12:0] row_max;
  logic signed [12:0] row_exponent;
  logic signed [12:0] new_exponent;
  logic signed [12:0] top;
  logic        [4:0]  out_shift;
  logic        [29:0] ratio;
  logic signed [12:0] power_offset;
  logic signed [6:0]  power_shift;
  logic signed [12:0] power_exponent;
  logic        [35:0] column_re;
  logic        [35:0] column_im;
  logic signed [13:0] weight_top;
  logic               top_valid;

  // ----------------------------------------------------------------------------
  // Pipeline registers
  // ----------------------------------------------------------------------------

  tag_t  tag_issue;
  tag_t  tag_wait;
  tag_t  tag_data;
  term_t term_operand;
  term_t term_partial;
  term_t term_product;
  term_t term_aligned;
  term_t term_result;
  term_t term_count;
  term_t term_norm;

  logic signed [17:0] operand_a_re;
  logic signed [17:0] operand_a_im;
  logic signed [17:0] operand_b_re;
  logic signed [17:0] operand_b_im;

  logic signed [35:0] bank_re;
  logic signed [35:0] bank_im;
  logic signed [28:0] shifted_bank_re;
  logic signed [28:0] shifted_bank_im;
  logic signed [36:0] init_re;
  logic signed [36:0] init_im;

  logic signed [35:0] product_rr;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ri;
  logic signed [35:0] product_ir;
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;
  logic signed [41:0] aligned_re;
  logic signed [41:0] aligned_im;
  logic               tag_scan_late;
  logic               scan_diag_late;
  logic               tag_conj_at_operand;
  logic               tag_diag_at_operand;
  logic signed [41:0] acc_re;
  logic signed [41:0] acc_im;
  logic signed [41:0] count_re;
  logic signed [41:0] count_im;
  logic        [5:0]  count_bits;
  logic signed [15:0] norm_re;
  logic signed [15:0] norm_im;
  logic signed [6:0]  norm_shift;
  logic               norm_zero;

  // ----------------------------------------------------------------------------
  // Memory port 0
  // ----------------------------------------------------------------------------

  logic        ram_en;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] p0_rdata [2];
  logic [31:0] p1_rdata [2];

  assign ram_rdata = p0_rdata[desc.bank];

  // ----------------------------------------------------------------------------
  // Small helpers
  // ----------------------------------------------------------------------------

  function automatic logic [7:0] row_base(input logic [3:0] index);
    case (index)
      4'd0:    row_base = 8'd0;
      4'd1:    row_base = 8'd1;
      4'd2:    row_base = 8'd3;
      4'd3:    row_base = 8'd6;
      4'd4:    row_base = 8'd10;
      4'd5:    row_base = 8'd15;
      4'd6:    row_base = 8'd21;
      4'd7:    row_base = 8'd28;
      4'd8:    row_base = 8'd36;
      4'd9:    row_base = 8'd45;
      4'd10:   row_base = 8'd55;
      default: row_base = 8'd66;
    endcase
  endfunction

  function automatic logic [5:0] distance_of(input logic signed [13:0] value);
    if (value < 0) begin
      distance_of = 6'd0;
    end else if (value > 14'sd63) begin
      distance_of = 6'd63;
    end else begin
      distance_of = value[5:0];
    end
  endfunction

  function automatic logic [5:0] length_of(input logic [41:0] value);
    length_of = 6'd0;
    for (int b = 0; b < 42; b++) begin
      if (value[b]) begin
        length_of = 6'(b + 1);
      end
    end
  endfunction

  function automatic logic [35:0] magnitude(input logic signed [35:0] value);
    magnitude = value[35] ? 36'(-value) : 36'(value);
  endfunction

  function automatic logic [16:0] recip(input logic [3:0] units);
    case (units)
      4'd2:    recip = 17'd32768;
      4'd3:    recip = 17'd21845;
      4'd4:    recip = 17'd16384;
      4'd5:    recip = 17'd13107;
      4'd6:    recip = 17'd10923;
      4'd7:    recip = 17'd9362;
      4'd8:    recip = 17'd8192;
      4'd9:    recip = 17'd7282;
      default: recip = 17'd6554;
    endcase
  endfunction

  function automatic logic [31:0] saturate(input logic signed [41:0] re, input logic signed [41:0] im);
    logic [15:0] re16;
    logic [15:0] im16;
    if (re > 42'sd32767) begin
      re16 = 16'h7fff;
    end else if (re < -42'sd32768) begin
      re16 = 16'h8000;
    end else begin
      re16 = re[15:0];
    end
    if (im > 42'sd32767) begin
      im16 = 16'h7fff;
    end else if (im < -42'sd32768) begin
      im16 = 16'h8000;
    end else begin
      im16 = im[15:0];
    end
    saturate = {im16, re16};
  endfunction

  // ----------------------------------------------------------------------------
  // Matrix entry (row, column) in the bank
  // ----------------------------------------------------------------------------

  logic [3:0] block_lag;
  logic [4:0] entry_index;
  logic       entry_conj;
  logic       entry_diag;

  assign block_lag = 4'(row[3:1]) - 4'(column[3:1]);

  always_comb begin
    entry_conj = 1'b0;
    entry_diag = 1'b0;
    if (block_lag == 4'd0) begin
      if (row[0] == column[0]) begin
        entry_index = row[0] ? 5'd2 : 5'd0;
        entry_diag  = 1'b1;
      end else begin
        entry_index = 5'd1;
        entry_conj  = 1'b1;
      end
    end else begin
      entry_index = 5'd3 + {block_lag[2:0] - 3'd1, 2'b00} + {3'd0, row[0], column[0]};
    end
  end

  // ----------------------------------------------------------------------------
  // Exponent arithmetic for the next issue
  // ----------------------------------------------------------------------------

  logic signed [12:0] exponent_inner;
  logic signed [12:0] power_max;

  assign exponent_inner = exponents[inner];
  assign power_max      = 13'(y_max <<< 1);

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  logic       write_request;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic       pipe_busy;
  logic       root_start;
  logic       root_done;
  logic [16:0] root_value;
  logic signed [12:0] root_exponent;
  logic [59:0] root_input;
  logic signed [12:0] root_input_exponent;

  tag_t        issue;
  logic signed [12:0] issue_exponent;
  logic [2:0]  issue_kind;
  logic        issue_read;
  logic        issue_write;
  logic [7:0]  issue_address;
  logic [31:0] issue_data;

  assign pipe_busy = tag_issue.active | tag_wait.active | tag_data.active
                   | term_operand.active | term_partial.active | term_product.active
                   | term_aligned.active | term_result.active | term_count.active
                   | term_norm.active | root_start | write_request;

  // Issue decode
  always_comb begin
    issue          = '0;
    issue_exponent = 13'sd0;
    issue_kind     = SHIFT_FIXED;
    issue_read     = 1'b0;
    issue_write    = 1'b0;
    issue_address  = 8'd0;
    issue_data     = 32'd0;
    if (!drain && !write_request) begin
      case (state)
        SCAN: begin
          issue.active     = 1'b1;
          issue.scan       = 1'b1;
          issue.bank_read  = 1'b1;
          issue.bank_index = count;
        end
        DIAGONAL: begin
          issue.active     = 1'b1;
          issue.launch     = 1'b1;
          issue.bank_read  = 1'b1;
          issue.bank_index = count[0] ? 5'd2 : 5'd0;
          issue.first      = 1'b1;
          issue.last       = 1'b1;
          issue_exponent   = 13'sd6;
          issue.dest       = count[0] ? TO_D11 : TO_D00;
        end
        LOADING: begin
          issue.active   = 1'b1;
          issue.launch   = 1'b1;
          issue.source_a = A_LOADING;
          issue.source_b = B_DELTA;
          issue.first    = 1'b1;
          issue.last     = 1'b1;
          issue_exponent = 13'sd6;
          issue.dest     = TO_LOAD;
        end
        ENTRY: begin
          issue.active     = 1'b1;
          issue.launch     = 1'b1;
          issue.bank_read  = 1'b1;
          issue.bank_index = entry_index;
          issue.bank_conj  = entry_conj;
          issue.bank_diag  = entry_diag;
          issue.first      = 1'b1;
          issue.last       = (column == 4'd0);
          issue_exponent   = 13'sd0;
          issue.dest       = (row == column) ? TO_DIAG : TO_COLUMN;
          issue.row        = row;
          issue.address    = 8'd80 + 8'(row);
        end
        PRODUCT_A: begin
          issue.active  = 1'b1;
          issue.load_a  = 1'b1;
          issue_read    = 1'b1;
          issue_address = row_base(row) + 8'(inner);
        end
        PRODUCT_B: begin
          issue.active   = 1'b1;
          issue.load_b   = 1'b1;
          issue.launch   = 1'b1;
          issue.conj_b   = 1'b1;
          issue.subtract = 1'b1;
          issue.last     = (inner == column - 4'd1);
          issue_exponent = 13'sd0;
          issue.dest     = (row == column) ? TO_DIAG : TO_COLUMN;
          issue.row      = row;
          issue.address  = 8'd80 + 8'(row);
          issue_read     = 1'b1;
          issue_address  = row_base(column) + 8'(inner);
        end
        BOUND: begin
          issue.active   = 1'b1;
          issue.launch   = 1'b1;
          issue.source_a = A_THETA;
          issue.source_b = B_THETA;
          issue.first    = 1'b1;
          issue.last     = 1'b1;
          issue_exponent = 13'sd6;
          issue.dest     = TO_BOUND;
        end
        ROOT_WRITE: begin
          issue_write   = 1'b1;
          issue_address = row_base(column) + 8'(column);
          issue_data    = {9'd0, root_shift, root_mantissa};
        end
        SCALE: begin
          issue.active   = 1'b1;
          issue.launch   = 1'b1;
          issue.load_a   = 1'b1;
          issue.source_b = B_ROOT;
          issue.first    = 1'b1;
          issue.last     = 1'b1;
          issue.round    = 1'b1;
          issue_exponent = exponent_inner;
          issue_kind     = SHIFT_SCALE;
          issue.dest     = TO_WRITE;
          issue.address  = row_base(inner) + 8'(column);
          issue_read     = 1'b1;
          issue_address  = 8'd80 + 8'(inner);
        end
        ROW_ROOT: begin
          issue.active    = 1'b1;
          issue.load_root = 1'b1;
          issue_read      = 1'b1;
          issue_address   = row_base(row) + 8'(row);
        end
        ROW_INIT: begin
          issue.active   = 1'b1;
          issue.launch   = 1'b1;
          issue.first    = 1'b1;
          issue.last     = backward ? (row == 4'd11) : (row == 4'd0);
          issue.source_b = B_HALF;
          issue.dest     = TO_ROW;
          if (backward) begin
            issue.load_a   = 1'b1;
            issue_exponent = row_exponent;
            issue_kind     = SHIFT_INIT;
            issue_read     = 1'b1;
            issue_address  = 8'd96 + 8'(row);
          end else begin
            issue.source_a = A_H;
            issue.row      = row;
            issue_kind     = SHIFT_INIT;
          end
        end
        ROW_A: begin
          issue.active  = 1'b1;
          issue.load_a  = 1'b1;
          issue_read    = 1'b1;
          issue_address = backward ? 8'd112 + 8'(inner) : row_base(row) + 8'(inner);
        end
        ROW_B: begin
          issue.active   = 1'b1;
          issue.load_b   = 1'b1;
          issue.launch   = 1'b1;
          issue.conj_b   = backward;
          issue.subtract = 1'b1;
          issue.last     = backward ? (inner == 4'd11) : (inner == row - 4'd1);
          issue_exponent = exponent_inner;
          issue_kind     = SHIFT_ROW;
          issue.dest     = TO_ROW;
          issue_read     = 1'b1;
          issue_address  = backward ? row_base(inner) + 8'(row) : 8'd96 + 8'(inner);
        end
        ROW_SCALE: begin
          issue.active   = 1'b1;
          issue.launch   = 1'b1;
          issue.source_a = A_NORM;
          issue.source_b = B_ROOT;
          issue.first    = 1'b1;
          issue.last     = 1'b1;
          issue.round    = 1'b1;
          issue_exponent = 13'sd22;
          issue.dest     = TO_WRITE;
          issue.address  = (backward ? 8'd112 : 8'd96) + 8'(row);
        end
        ROW_EXPONENT: begin
          issue_write   = 1'b1;
          issue_address = (backward ? 8'd144 : 8'd128) + 8'(row);
          issue_data    = 32'(new_exponent);
        end
        POWER: begin
          issue.active   = 1'b1;
          issue.launch   = 1'b1;
          issue.load_a   = 1'b1;
          issue.source_b = B_SAME;
          issue.conj_b   = 1'b1;
          issue.first    = (inner == 4'd0);
          issue.last     = (inner == 4'd11);
          issue_exponent = exponent_inner;
          issue_kind     = SHIFT_POWER;
          issue.dest     = TO_POWER;
          issue_read     = 1'b1;
          issue_address  = 8'd96 + 8'(inner);
        end
        RATIO: begin
          issue.active   = 1'b1;
          issue.launch   = 1'b1;
          issue.source_a = A_NORM;
          issue.source_b = B_RECIP;
          issue.first    = 1'b1;
          issue.last     = 1'b1;
          issue_exponent = 13'sd6;
          issue.dest     = TO_RATIO;
        end
        TOP: begin
          issue.active   = 1'b1;
          issue.launch   = 1'b1;
          issue.load_a   = 1'b1;
          issue.source_b = B_GAIN;
          issue.first    = 1'b1;
          issue.last     = 1'b1;
          issue_exponent = 13'sd6;
          issue.dest     = TO_TOP;
          issue.row      = inner;
          issue_read     = 1'b1;
          issue_address  = 8'd112 + 8'(inner);
        end
        WEIGHT: begin
          issue.active   = 1'b1;
          issue.launch   = 1'b1;
          issue.load_a   = 1'b1;
          issue.source_b = B_GAIN;
          issue.first    = 1'b1;
          issue.last     = 1'b1;
          issue.round    = 1'b1;
          issue_exponent = exponent_inner;
          issue_kind     = SHIFT_WEIGHT;
          issue.dest     = TO_WRITE;
          issue.address  = 8'd240 + 8'(inner);
          issue_read     = 1'b1;
          issue_address  = 8'd112 + 8'(inner);
        end
        SHIFT_WRITE: begin
          issue_write   = 1'b1;
          issue_address = 8'd252;
          issue_data    = {27'd0, out_shift};
        end
        default: begin
        end
      endcase
    end
  end

  // Issue acceptance, one step per cycle unless stalled
  logic advance;

  assign advance = !drain && !write_request;

  // Values computed between steps
  logic        [5:0]  theta_length;
  logic        [4:0]  theta_drop;
  logic signed [13:0] shift_choice;
  logic signed [28:0] diagonal_max;
  logic        [29:0] diagonal_sum;
  logic        [35:0] pivot_magnitude;
  logic        [59:0] pivot_floor;
  logic signed [13:0] row_offset;
  logic signed [13:0] row_exponent_next;

  assign theta_length = length_of({6'd0, theta});
  assign shift_choice = 14'sd33 + 14'(gain_exponent) - 14'(top);
  assign diagonal_max = (diag0 > diag1) ? diag0 : diag1;

  // These registers follow their inputs in every cycle. Each input settles at
  // least two cycles before the step that reads the result, because a drain
  // or a memory read lies between them.
  always_ff @(posedge clk) begin
    delta             <= 17'((30'(diag0) + 30'(diag1)) >>> 13);
    diagonal_sum      <= (diagonal_max < 0 ? 30'd0 : 30'(diagonal_max)) + 30'(lambda);
    theta_drop        <= (theta_length > 6'd17) ? 5'(theta_length - 6'd17) : 5'd0;
    theta_top         <= 17'(theta >> theta_drop);
    bound_shift       <= 7'(signed'({1'b0, theta_drop, 1'b0})) - 7'(signed'({2'b0, gamma_bits}));
    pivot_magnitude   <= magnitude(pivot_diag);
    pivot_floor       <= (bound > 60'(lambda)) ? bound : 60'(lambda);
    row_offset        <= 14'(row_max) + 14'sd11 - 14'(signed'({1'b0, root_shift}));
    row_exponent_next <= 14'(row_offset) - 14'(norm_shift);
    power_exponent    <= 13'(power_offset - 13'(power_shift));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      drain      <= 1'b0;
      backward   <= 1'b0;
      column     <= 4'd0;
      row        <= 4'd0;
      inner      <= 4'd0;
      count      <= 5'd0;
      busy       <= 1'b0;
      done       <= 1'b0;
      clamp      <= 1'b0;
      root_start <= 1'b0;
    end else begin
      done       <= 1'b0;
      clamp      <= 1'b0;
      root_start <= 1'b0;
      if (drain) begin
        drain <= pipe_busy;
      end else if (advance) begin
        case (state)
          IDLE: begin
            busy <= start;
            if (start) begin
              count <= 5'd0;
              state <= SCAN;
            end
          end

          // Common exponent
          SCAN: begin
            count <= count + 5'd1;
            if (count == 5'd22) begin
              count <= 5'd0;
              drain <= 1'b1;
              state <= DIAGONAL;
            end
          end

          // Loading and bound exponent
          DIAGONAL: begin
            count <= count + 5'd1;
            if (count == 5'd1) begin
              drain <= 1'b1;
              state <= LOADING;
            end
          end
          LOADING: begin
            drain <= 1'b1;
            state <= GAMMA;
          end
          GAMMA: begin
            column <= 4'd0;
            row    <= 4'd0;
            state  <= ENTRY;
          end

          // Column accumulation
          ENTRY: begin
            inner <= 4'd0;
            if (column != 4'd0) begin
              state <= PRODUCT_A;
            end else if (row == 4'd11) begin
              drain <= 1'b1;
              state <= BOUND;
            end else begin
              row <= row + 4'd1;
            end
          end
          PRODUCT_A: begin
            state <= PRODUCT_B;
          end
          PRODUCT_B: begin
            inner <= inner + 4'd1;
            if (inner != column - 4'd1) begin
              state <= PRODUCT_A;
            end else if (row == 4'd11) begin
              drain <= 1'b1;
              state <= BOUND;
            end else begin
              row   <= row + 4'd1;
              state <= ENTRY;
            end
          end

          // Pivot
          BOUND: begin
            drain <= 1'b1;
            state <= PIVOT;
          end
          PIVOT: begin
            root_start <= 1'b1;
            clamp      <= (pivot_floor > 60'(pivot_magnitude));
            state      <= ROOT_WAIT;
          end
          ROOT_WAIT: begin
            if (root_done) begin
              state <= ROOT_WRITE;
            end
          end
          ROOT_WRITE: begin
            inner <= column + 4'd1;
            if (column == 4'd11) begin
              drain <= 1'b1;
              row   <= 4'd0;
              state <= ROW_ROOT;
            end else begin
              state <= SCALE;
            end
          end
          SCALE: begin
            inner <= inner + 4'd1;
            if (inner == 4'd11) begin
              drain  <= 1'b1;
              column <= column + 4'd1;
              row    <= column + 4'd1;
              state  <= ENTRY;
            end
          end

          // Forward and back substitution rows
          ROW_ROOT: begin
            inner <= backward ? row + 4'd1 : 4'd0;
            state <= ROW_INIT;
          end
          ROW_INIT: begin
            if (backward ? (row == 4'd11) : (row == 4'd0)) begin
              drain <= 1'b1;
              state <= ROW_SCALE;
            end else begin
              state <= ROW_A;
            end
          end
          ROW_A: begin
            state <= ROW_B;
          end
          ROW_B: begin
            inner <= inner + 4'd1;
            if (backward ? (inner == 4'd11) : (inner == row - 4'd1)) begin
              drain <= 1'b1;
              state <= ROW_SCALE;
            end else begin
              state <= ROW_A;
            end
          end
          ROW_SCALE: begin
            drain <= 1'b1;
            state <= ROW_EXPONENT;
          end
          ROW_EXPONENT: begin
            if (!backward && row == 4'd11) begin
              inner <= 4'd0;
              state <= POWER;
            end else if (backward && row == 4'd0) begin
              inner <= 4'd0;
              state <= TOP;
            end else begin
              row   <= backward ? row - 4'd1 : row + 4'd1;
              state <= ROW_ROOT;
            end
          end

          // Output power
          POWER: begin
            inner <= inner + 4'd1;
            if (inner == 4'd11) begin
              drain <= 1'b1;
              state <= RATIO;
            end
          end
          RATIO: begin
            if (norm_zero) begin
              backward <= 1'b1;
              row      <= 4'd11;
              state    <= ROW_ROOT;
            end else begin
              drain <= 1'b1;
              state <= GAIN;
            end
          end
          GAIN: begin
            root_start <= 1'b1;
            state      <= GAIN_WAIT;
          end
          GAIN_WAIT: begin
            if (root_done) begin
              backward <= 1'b1;
              row      <= 4'd11;
              state    <= ROW_ROOT;
            end
          end

          // Weights
          TOP: begin
            inner <= inner + 4'd1;
            if (inner == 4'd11) begin
              inner <= 4'd0;
              drain <= 1'b1;
              state <= CHOOSE;
            end
          end
          CHOOSE: begin
            state <= WEIGHT;
          end
          WEIGHT: begin
            inner <= inner + 4'd1;
            if (inner == 4'd11) begin
              state <= SHIFT_WRITE;
            end
          end
          SHIFT_WRITE: begin
            drain <= 1'b1;
            state <= FINISH;
          end
          FINISH: begin
            done     <= 1'b1;
            backward <= 1'b0;
            state    <= IDLE;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Values held between steps
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      magnitude_or <= 35'd0;
    end

    if (!drain) begin
      case (state)
        GAMMA: begin
          gamma_bits <= 5'(length_of(42'(diagonal_sum)));
          theta      <= 36'd0;
          y_max      <= LOWEST;
        end
        SCALE, ROOT_WRITE: begin
          theta <= 36'd0;
        end
        PIVOT: begin
          pivot <= (pivot_floor > 60'(pivot_magnitude)) ? pivot_floor : 60'(pivot_magnitude);
        end
        ROOT_WAIT: begin
          if (root_done) begin
            root_mantissa <= root_value;
            root_shift    <= 6'(root_exponent + 13'sd25);
          end
        end
        ROW_ROOT: begin
          row_exponent <= exponents[row];
        end
        ROW_INIT: begin
          if (backward) begin
            row_max <= (14'(row_exponent) - 14'sd15 > 14'(w_max)) ? 13'(row_exponent - 13'sd15) : w_max;
          end else begin
            row_max <= (y_max > -13'sd15) ? y_max : -13'sd15;
          end
        end
        ROW_SCALE: begin
          new_exponent <= norm_zero ? ZERO_EXPONENT : 13'(row_exponent_next);
        end
        ROW_EXPONENT: begin
          if (!write_request) begin
            exponents[row] <= new_exponent;
            if (backward) begin
              w_max <= (new_exponent > w_max) ? new_exponent : w_max;
            end else begin
              y_max <= (new_exponent > y_max) ? new_exponent : y_max;
            end
          end
        end
        POWER: begin
          w_max         <= LOWEST;
          top           <= LOWEST;
          gain_root     <= 17'd0;
          gain_exponent <= 13'sd0;
          power_offset  <= 13'(power_max - 13'(scale) - 13'sd33);
        end
        RATIO: begin
          power_shift <= norm_shift;
        end
        // The gain root takes its input through the pivot register
        GAIN: begin
          pivot <= 60'(ratio);
        end
        GAIN_WAIT: begin
          if (root_done) begin
            gain_root     <= root_value;
            gain_exponent <= root_exponent;
          end
        end
        CHOOSE: begin
          out_shift <= (shift_choice < 14'sd1) ? 5'd1 : (shift_choice > 14'sd31) ? 5'd31 : 5'(shift_choice);
        end
        default: begin
        end
      endcase
    end

    // Column results
    if (term_result.valid && term_result.last) begin
      case (term_result.dest)
        TO_DIAG: begin
          pivot_diag <= 36'(acc_re >>> 6);
        end
        TO_BOUND: begin
          if (bound_shift < 0) begin
            bound <= 60'(acc_re) >> (-bound_shift);
          end else begin
            bound <= 60'(acc_re) << bound_shift;
          end
        end
        TO_LOAD: begin
          lambda <= ((acc_re >>> 4) > 42'sd4096) ? 28'(acc_re >>> 4) : 28'd4096;
        end
        TO_RATIO: begin
          ratio <= 30'(acc_re);
        end
        default: begin
        end
      endcase
    end

    // Reciprocal word of a row
    if (tag_data.load_root) begin
      root_mantissa <= ram_rdata[16:0];
      root_shift    <= ram_rdata[22:17];
    end

    // Normalization scan
    if (term_operand.active && tag_scan_late) begin
      magnitude_or <= magnitude_or | 35'(rd_re ^ {36{rd_re[35]}}) | (scan_diag_late ? 35'd0 : 35'(rd_im ^ {36{rd_im[35]}}));
    end
    if (state == DIAGONAL && count == 5'd0 && !drain) begin
      scale <= 6'sd28 - 6'(length_of({7'd0, magnitude_or}));
    end

    // Diagonal capture
    if (term_product.valid && term_product.dest == TO_D00) begin
      diag0 <= 29'(init_re);
    end
    if (term_product.valid && term_product.dest == TO_D11) begin
      diag1 <= 29'(init_re);
    end

    // Largest part below the diagonal, from the magnitudes of the count stage
    if (term_count.valid && term_count.dest == TO_COLUMN) begin
      if (column_re > theta) begin
        if (column_im > column_re) begin
          theta <= column_im;
        end else begin
          theta <= column_re;
        end
      end else if (column_im > theta) begin
        theta <= column_im;
      end
    end

    // Normalized column entries and the largest weight
    if (term_norm.valid && term_norm.dest == TO_COLUMN) begin
      exponents[term_norm.row] <= 13'(norm_shift);
    end
    if (top_valid && weight_top > 14'(top)) begin
      top <= 13'(weight_top);
    end
  end

  // Column magnitudes and weight exponents, one stage behind the accumulator
  always_ff @(posedge clk) begin
    column_re  <= magnitude(36'(acc_re >>> 6));
    column_im  <= magnitude(36'(acc_im >>> 6));
    weight_top <= 14'(signed'({1'b0, count_bits})) + 14'(exponents[term_count.row]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_valid <= 1'b0;
    end else begin
      top_valid <= term_count.valid && term_count.dest == TO_TOP && count_bits != 6'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Reciprocal square root
  // ----------------------------------------------------------------------------

  assign root_input          = pivot;
  assign root_input_exponent = (state == GAIN_WAIT) ? power_exponent : 13'sd0;

  reciprocal_sqrt u_rsqrt (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (root_start),
    .value         (root_input),
    .exponent      (root_input_exponent),
    .done          (root_done),
    .root          (root_value),
    .root_exponent (root_exponent)
  );

  // ----------------------------------------------------------------------------
  // Port 0 and the tag pipeline
  // ----------------------------------------------------------------------------

  // The issue passes on the exponent that it read. The next stage forms the
  // alignment shift and the one after limits it, which keeps the exponent
  // sums off the issue path. Their other operands stay fixed through the loop
  // that issues them, and the row maximum is set in the cycle of its issue.
  logic signed [12:0] exponent_issue;
  logic [2:0]         kind_issue;
  logic signed [13:0] shift_next;
  logic signed [13:0] shift_wait;
  logic               weight_wait;
  logic signed [13:0] shift_limited;
  tag_t               tag_placed;

  always_comb begin
    case (kind_issue)
      SHIFT_SCALE: begin
        shift_next = 14'(exponent_issue) + 14'sd11 + 14'(signed'({1'b0, root_shift}));
      end
      SHIFT_INIT: begin
        shift_next = 14'(row_max) - 14'(exponent_issue) + 14'sd15;
      end
      SHIFT_ROW: begin
        shift_next = 14'(row_max) - 14'(exponent_issue);
      end
      SHIFT_POWER: begin
        shift_next = 14'(power_max) - 14'(exponent_issue <<< 1);
      end
      SHIFT_WEIGHT: begin
        shift_next = 14'sd18 + 14'(gain_exponent) - 14'(exponent_issue) - 14'(signed'({1'b0, out_shift}));
      end
      default: begin
        shift_next = 14'(exponent_issue);
      end
    endcase
  end

  always_comb begin
    shift_limited       = weight_wait ? 14'((shift_wait < 14'sd1 ? 14'sd1 : shift_wait) + 14'sd5) : shift_wait;
    tag_placed          = tag_wait;
    tag_placed.distance = distance_of(shift_limited);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en    <= 1'b0;
      ram_write <= 1'b0;
      tag_issue <= '0;
      tag_wait  <= '0;
      tag_data  <= '0;
    end else begin
      ram_en    <= write_request | issue_read | issue_write;
      ram_write <= write_request | issue_write;
      tag_issue <= issue;
      tag_wait  <= tag_issue;
      tag_data  <= tag_placed;
    end
  end

  // Shift values load in every cycle and need no reset
  always_ff @(posedge clk) begin
    exponent_issue <= issue_exponent;
    kind_issue     <= issue_kind;
    shift_wait     <= shift_next;
    weight_wait    <= (kind_issue == SHIFT_WEIGHT);
  end

  always_ff @(posedge clk) begin
    ram_addr  <= write_request ? write_address : issue_address;
    ram_wdata <= write_request ? write_data : issue_data;
    rd_index  <= tag_wait.bank_index;
  end

  // ----------------------------------------------------------------------------
  // Operands
  // ----------------------------------------------------------------------------

  logic signed [17:0] next_a_re;
  logic signed [17:0] next_a_im;
  logic signed [17:0] next_b_re;
  logic signed [17:0] next_b_im;

  always_comb begin
    next_a_re = 18'(signed'(ram_rdata[15:0]));
    next_a_im = 18'(signed'(ram_rdata[31:16]));
    if (!tag_data.load_a) begin
      case (tag_data.source_a)
        A_H: begin
          next_a_re = 18'(signed'(h_re[tag_data.row[0]][tag_data.row[3:1]]));
          next_a_im = 18'(signed'(h_im[tag_data.row[0]][tag_data.row[3:1]]));
        end
        A_NORM: begin
          next_a_re = 18'(norm_re);
          next_a_im = 18'(norm_im);
        end
        A_THETA: begin
          next_a_re = 18'(theta_top);
          next_a_im = 18'sd0;
        end
        A_LOADING: begin
          next_a_re = 18'(desc.loading);
          next_a_im = 18'sd0;
        end
        default: begin
          next_a_re = staged_a_re;
          next_a_im = staged_a_im;
        end
      endcase
    end

    next_b_re = 18'(signed'(ram_rdata[15:0]));
    next_b_im = 18'(signed'(ram_rdata[31:16]));
    if (!tag_data.load_b) begin
      case (tag_data.source_b)
        B_SAME: begin
          next_b_re = next_a_re;
          next_b_im = next_a_im;
        end
        B_ROOT: begin
          next_b_re = 18'(root_mantissa);
          next_b_im = 18'sd0;
        end
        B_GAIN: begin
          next_b_re = 18'(gain_root);
          next_b_im = 18'sd0;
        end
        B_HALF: begin
          next_b_re = 18'sd32768;
          next_b_im = 18'sd0;
        end
        B_DELTA: begin
          next_b_re = 18'(delta);
          next_b_im = 18'sd0;
        end
        B_RECIP: begin
          next_b_re = 18'(recip(desc.length_units));
          next_b_im = 18'sd0;
        end
        B_THETA: begin
          next_b_re = 18'(theta_top);
          next_b_im = 18'sd0;
        end
        default: begin
        end
      endcase
    end
  end

  // The operands load in every cycle, and only a launched term reads them.
  // The first word of a product pair waits in the staging register for the
  // second read. Every conjugated operand is a memory word, so its negation
  // is formed from the read data ahead of the source select.
  logic signed [17:0] staged_a_re;
  logic signed [17:0] staged_a_im;
  logic signed [17:0] memory_im_negated;

  assign memory_im_negated = -18'(signed'(ram_rdata[31:16]));

  always_ff @(posedge clk) begin
    if (tag_data.load_a) begin
      staged_a_re <= next_a_re;
      staged_a_im <= next_a_im;
    end
  end

  always_ff @(posedge clk) begin
    operand_a_re <= next_a_re;
    operand_a_im <= next_a_im;
    operand_b_re <= next_b_re;
    operand_b_im <= tag_data.conj_b ? memory_im_negated : next_b_im;
  end

  // ----------------------------------------------------------------------------
  // Term stages
  // ----------------------------------------------------------------------------

  term_t term_next;

  always_comb begin
    term_next          = '0;
    term_next.active   = tag_data.active;
    term_next.valid    = tag_data.launch;
    term_next.init     = tag_data.bank_read && tag_data.launch;
    term_next.first    = tag_data.first;
    term_next.last     = tag_data.last;
    term_next.subtract = tag_data.subtract;
    term_next.round    = tag_data.round;
    term_next.distance = tag_data.distance;
    term_next.dest     = tag_data.dest;
    term_next.row      = tag_data.row;
    term_next.address  = tag_data.address;
  end

  logic scan_next;
  logic scan_diag_next;

  assign scan_next      = tag_data.scan;
  assign scan_diag_next = (tag_data.bank_index == 5'd0) || (tag_data.bank_index == 5'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_operand   <= '0;
      term_partial   <= '0;
      term_product   <= '0;
      term_aligned   <= '0;
      term_result    <= '0;
      term_count     <= '0;
      term_norm      <= '0;
      tag_scan_late  <= 1'b0;
      scan_diag_late <= 1'b0;
    end else begin
      term_operand   <= term_next;
      term_partial   <= term_operand;
      term_product   <= term_partial;
      term_aligned   <= term_product;
      term_result    <= term_aligned;
      term_count     <= (term_result.valid && term_result.last) ? term_result : '0;
      term_norm      <= term_count;
      tag_scan_late  <= scan_next;
      scan_diag_late <= scan_diag_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Matrix entry from the bank
  // ----------------------------------------------------------------------------

  logic       bank_conj_q;
  logic       bank_diag_q;
  logic       shifted_conj;
  logic       shifted_diag;
  logic [5:0] bank_distance;
  logic signed [63:0] bank_shift_re;
  logic signed [63:0] bank_shift_im;

  assign bank_shift_re = (64'(bank_re) <<< 28) >>> bank_distance;
  assign bank_shift_im = (64'(bank_im) <<< 28) >>> bank_distance;

  // The scale is set two cycles before the first bank word reaches this stage
  always_ff @(posedge clk) begin
    bank_distance <= 6'd28 - 6'(scale);
  end

  // Read, then scale, then load and conjugate beside the complex sum in the
  // alignment stage
  always_ff @(posedge clk) begin
    bank_re         <= signed'(rd_re);
    bank_im         <= signed'(rd_im);
    bank_conj_q     <= term_operand.init && tag_conj_at_operand;
    bank_diag_q     <= term_operand.init && tag_diag_at_operand;
    shifted_bank_re <= bank_shift_re[28:0];
    shifted_bank_im <= bank_shift_im[28:0];
    shifted_conj    <= bank_conj_q;
    shifted_diag    <= bank_diag_q;
  end

  assign init_re = 37'(shifted_bank_re) + (shifted_diag ? 37'(lambda) : 37'sd0);
  assign init_im = shifted_diag ? 37'sd0 : (shifted_conj ? -37'(shifted_bank_im) : 37'(shifted_bank_im));

  always_ff @(posedge clk) begin
    tag_conj_at_operand <= tag_data.bank_conj;
    tag_diag_at_operand <= tag_data.bank_diag;
  end

  // ----------------------------------------------------------------------------
  // Complex multiplier, two stages and the sum in the alignment stage
  // ----------------------------------------------------------------------------

  logic signed [23:0] partial_rr_low;
  logic signed [23:0] partial_rr_middle;
  logic signed [23:0] partial_rr_high;
  logic signed [23:0] partial_ii_low;
  logic signed [23:0] partial_ii_middle;
  logic signed [23:0] partial_ii_high;
  logic signed [23:0] partial_ri_low;
  logic signed [23:0] partial_ri_middle;
  logic signed [23:0] partial_ri_high;
  logic signed [23:0] partial_ir_low;
  logic signed [23:0] partial_ir_middle;
  logic signed [23:0] partial_ir_high;

  // Partial products over six-bit slices of the second operand
  always_ff @(posedge clk) begin
    partial_rr_low    <= operand_a_re * signed'({1'b0, operand_b_re[5:0]});
    partial_rr_middle <= operand_a_re * signed'({1'b0, operand_b_re[11:6]});
    partial_rr_high   <= operand_a_re * signed'(operand_b_re[17:12]);
    partial_ii_low    <= operand_a_im * signed'({1'b0, operand_b_im[5:0]});
    partial_ii_middle <= operand_a_im * signed'({1'b0, operand_b_im[11:6]});
    partial_ii_high   <= operand_a_im * signed'(operand_b_im[17:12]);
    partial_ri_low    <= operand_a_re * signed'({1'b0, operand_b_im[5:0]});
    partial_ri_middle <= operand_a_re * signed'({1'b0, operand_b_im[11:6]});
    partial_ri_high   <= operand_a_re * signed'(operand_b_im[17:12]);
    partial_ir_low    <= operand_a_im * signed'({1'b0, operand_b_re[5:0]});
    partial_ir_middle <= operand_a_im * signed'({1'b0, operand_b_re[11:6]});
    partial_ir_high   <= operand_a_im * signed'(operand_b_re[17:12]);
  end

  // Four real products
  always_ff @(posedge clk) begin
    product_rr <= (36'(partial_rr_high) <<< 12) + (36'(partial_rr_middle) <<< 6) + 36'(partial_rr_low);
    product_ii <= (36'(partial_ii_high) <<< 12) + (36'(partial_ii_middle) <<< 6) + 36'(partial_ii_low);
    product_ri <= (36'(partial_ri_high) <<< 12) + (36'(partial_ri_middle) <<< 6) + 36'(partial_ri_low);
    product_ir <= (36'(partial_ir_high) <<< 12) + (36'(partial_ir_middle) <<< 6) + 36'(partial_ir_low);
  end

  // ----------------------------------------------------------------------------
  // Alignment and accumulator
  // ----------------------------------------------------------------------------

  // A subtracted term leaves the alignment inverted, and the accumulator adds
  // the carry that completes its negation
  logic               negate_next;
  logic signed [42:0] widened_re;
  logic signed [42:0] widened_im;

  assign product_re  = 37'(product_rr) - 37'(product_ii);
  assign product_im  = 37'(product_ri) + 37'(product_ir);
  assign negate_next = term_product.subtract & ~term_product.round;
  assign widened_re  = {(term_product.init ? init_re : product_re), 6'd0};
  assign widened_im  = {(term_product.init ? init_im : product_im), 6'd0};

  always_ff @(posedge clk) begin
    aligned_re <= 42'(widened_re >>> term_product.distance) ^ {42{negate_next}};
    aligned_im <= 42'(widened_im >>> term_product.distance) ^ {42{negate_next}};
  end

  // One adder serves every case: a first or rounded term starts from zero, a
  // subtracted term enters inverted with a carry, and rounding adds one
  logic               restart;
  logic               carry;
  logic signed [41:0] sum_re;
  logic signed [41:0] sum_im;

  assign restart = term_aligned.first | term_aligned.round;
  assign carry   = term_aligned.subtract | term_aligned.round;
  assign sum_re  = (restart ? 42'sd0 : acc_re) + aligned_re + 42'(carry);
  assign sum_im  = (restart ? 42'sd0 : acc_im) + aligned_im + 42'(carry);

  always_ff @(posedge clk) begin
    if (term_aligned.valid) begin
      acc_re <= term_aligned.round ? (sum_re >>> 1) : sum_re;
      acc_im <= term_aligned.round ? (sum_im >>> 1) : sum_im;
    end
  end

  // ----------------------------------------------------------------------------
  // Normalizer, two stages
  // ----------------------------------------------------------------------------

  logic signed [41:0] shifted_re;
  logic signed [41:0] shifted_im;

  always_ff @(posedge clk) begin
    count_re   <= acc_re;
    count_im   <= acc_im;
    count_bits <= length_of((acc_re ^ {42{acc_re[41]}}) | (acc_im ^ {42{acc_im[41]}}));
  end

  assign shifted_re = (count_bits > 6'd15) ? (count_re >>> (count_bits - 6'd15)) : (count_re <<< (6'd15 - count_bits));
  assign shifted_im = (count_bits > 6'd15) ? (count_im >>> (count_bits - 6'd15)) : (count_im <<< (6'd15 - count_bits));

  always_ff @(posedge clk) begin
    if (term_count.valid) begin
      norm_re    <= shifted_re[15:0];
      norm_im    <= shifted_im[15:0];
      norm_shift <= 7'sd15 - 7'(signed'({1'b0, count_bits}));
      norm_zero  <= (count_re == 42'sd0) && (count_im == 42'sd0);
    end
  end

  // ----------------------------------------------------------------------------
  // Result writes, which take port 0 ahead of any issue
  // ----------------------------------------------------------------------------

  always_comb begin
    write_request = 1'b0;
    write_address = 8'd0;
    write_data    = 32'd0;
    if (term_result.valid && term_result.last && term_result.dest == TO_WRITE) begin
      write_request = 1'b1;
      write_address = term_result.address;
      write_data    = saturate(acc_re, acc_im);
    end else if (term_norm.valid && term_norm.dest == TO_COLUMN) begin
      write_request = 1'b1;
      write_address = term_norm.address;
      write_data    = {norm_im, norm_re};
    end
  end

  // ----------------------------------------------------------------------------
  // Memories and the weight read path
  // ----------------------------------------------------------------------------

  logic [1:0] weight_bank_delay;
  logic       weight_bank_late;

  logic [1:0]  bank_enable;
  logic [1:0]  weight_enable;
  logic [63:0] port0_data;
  logic [63:0] port1_data;

  assign bank_enable   = {ram_en & desc.bank, ram_en & ~desc.bank};
  assign weight_enable = {wt_en & wt_bank, wt_en & ~wt_bank};
  assign p0_rdata[0]   = port0_data[31:0];
  assign p0_rdata[1]   = port0_data[63:32];
  assign p1_rdata[0]   = port1_data[31:0];
  assign p1_rdata[1]   = port1_data[63:32];

  solver_ram u_ram [1:0] (
    .clk      (ram_clk),
    .scan_en  (scan_en),
    .p0_en    (bank_enable),
    .p0_write (ram_write),
    .p0_addr  (ram_addr),
    .p0_wdata (ram_wdata),
    .p0_rdata (port0_data),
    .p1_en    (weight_enable),
    .p1_addr  (wt_addr),
    .p1_rdata (port1_data)
  );

  always_ff @(posedge ram_clk) begin
    weight_bank_delay <= {weight_bank_delay[0], wt_bank};
    wt_data           <= p1_rdata[weight_bank_late];
  end

  assign weight_bank_late = weight_bank_delay[1];

endmodule
