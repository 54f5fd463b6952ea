// ----------------------------------------------------------------------------
// roughy_irc_pkg.sv : shared sizes, formats and the slot descriptor
// ----------------------------------------------------------------------------

package roughy_irc_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------

  localparam int RING_CHIPS      = 3072;
  localparam int RING_ADDR_W     = 12;
  localparam int CORRELATIONS    = 23;
  localparam int TAPS            = 6;
  localparam int ANTENNAS        = 2;
  localparam int WEIGHTS         = TAPS * ANTENNAS;
  localparam int OUTPUT_DELAY    = 8736;
  localparam int MIN_CHIP_CYCLES = 19;

  // ----------------------------------------------------------------------------
  // Word widths
  // ----------------------------------------------------------------------------

  localparam int SAMPLE_W   = 8;
  localparam int H_W        = 16;
  localparam int RESIDUAL_W = 12;
  localparam int ACC_W      = 36;
  localparam int WEIGHT_W   = 16;
  localparam int OUT_W      = 10;

  // ----------------------------------------------------------------------------
  // Solver RAM word map
  // ----------------------------------------------------------------------------

  localparam logic [7:0] WEIGHT_BASE_ADDR = 8'd240;
  localparam logic [7:0] OUT_SHIFT_ADDR   = 8'd252;

  // ----------------------------------------------------------------------------
  // Slot descriptor
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [23:0] code_number;
    logic [3:0]  slot_number;
    logic [2:0]  format;
    logic [2:0]  offset;
    logic [3:0]  length_units;
    logic [15:0] loading;
    logic [11:0] ring_start;
    logic        bank;
  } slot_desc_t;

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------

  localparam logic [7:0] CODE_LO_ADDR       = 8'h00;
  localparam logic [7:0] CODE_HI_ADDR       = 8'h01;
  localparam logic [7:0] FORMAT_ADDR        = 8'h02;
  localparam logic [7:0] SLOT_LENGTH_ADDR   = 8'h03;
  localparam logic [7:0] LOADING_ADDR       = 8'h04;
  localparam logic [7:0] FRAME_OFFSET_ADDR  = 8'h05;
  localparam logic [7:0] CONTROL_ADDR       = 8'h06;
  localparam logic [7:0] STROBES_ADDR       = 8'h08;
  localparam logic [7:0] SLOT_NUMBER_ADDR   = 8'h09;
  localparam logic [7:0] CLAMPS_ADDR        = 8'h0A;
  localparam logic [7:0] LENGTH_ERRORS_ADDR = 8'h0B;
  localparam logic [7:0] OVERRUNS_ADDR      = 8'h0C;
  localparam logic [7:0] SLOTS_OUT_ADDR     = 8'h0D;
  localparam logic [7:0] SATURATIONS_ADDR   = 8'h0E;
  localparam logic [7:0] ID_ADDR            = 8'h0F;

  localparam logic [15:0] ID_VALUE        = 16'h5249;
  localparam logic [15:0] LOADING_DEFAULT = 16'h0200;

  localparam logic [2:0] FORMAT_DEFAULT       = 3'd0;
  localparam logic [2:0] OFFSET_DEFAULT       = 3'd5;
  localparam logic [3:0] LENGTH_UNITS_DEFAULT = 4'd10;

  localparam logic [2:0] FORMAT_MAX       = 3'd4;
  localparam logic [2:0] OFFSET_MAX       = 3'd5;
  localparam logic [3:0] LENGTH_UNITS_MIN = 4'd2;
  localparam logic [3:0] LENGTH_UNITS_MAX = 4'd10;
  localparam logic [3:0] FRAME_SLOTS      = 4'd15;

  // ----------------------------------------------------------------------------
  // Configuration and status across the clock domains
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic [23:0] code_number;
    logic [2:0]  format;
    logic [2:0]  offset;
    logic [3:0]  length_units;
    logic [15:0] loading;
    logic [3:0]  frame_offset;
  } config_t;

  typedef struct packed {
    logic [15:0] strobes;
    logic [3:0]  slot_number;
    logic [15:0] clamps;
    logic [15:0] length_errors;
    logic [15:0] overruns;
    logic [15:0] slots_out;
  } status_t;

endpackage
