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

endpackage
