// ----------------------------------------------------------------------------
// covariance_bank.sv : the 23 correlation registers and their read port
// ----------------------------------------------------------------------------

module covariance_bank
  import roughy_irc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        scan_en,

  input  logic [LANES-1:0][ACC_W-1:0] acc_re,
  input  logic [LANES-1:0][ACC_W-1:0] acc_im,
  input  logic                        acc_valid,
  input  logic [1:0]                  acc_pass,

  input  logic [4:0]                  rd_index,
  output logic [ACC_W-1:0]            rd_re,
  output logic [ACC_W-1:0]            rd_im
);

  localparam int PASSES = (CORRELATIONS + LANES - 1) / LANES;
  localparam int FULL   = CORRELATIONS - (PASSES - 1) * LANES;

  logic [ACC_W-1:0] stored_re [CORRELATIONS];
  logic [ACC_W-1:0] stored_im [CORRELATIONS];

  // ----------------------------------------------------------------------------
  // Registers, one clock gate per pass
  // ----------------------------------------------------------------------------

  // Only the head register of a lane reads the lane, so that an accumulator
  // bit drives one bank register and not one per pass, which pulled the
  // accumulators away from their adders. Gate 0 clocks the heads at the end of
  // every pass, and gate p > 0 clocks register p of every lane at the end of
  // pass p, while the head still holds the result of pass p - 1. The last
  // result of a lane stays in its head.
  logic [PASSES-1:0] pass_clock;

  for (genvar p = 0; p < PASSES; p++) begin : g_pass
    clock_gate u_gate (
      .CLK  (clk),
      .GATE (acc_valid && (p == 0 || acc_pass == 2'(p))),
      .SCE  (scan_en),
      .GCLK (pass_clock[p])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int LAST = (l < FULL) ? PASSES - 1 : PASSES - 2;

    logic [LAST:0][ACC_W-1:0] entry_re;
    logic [LAST:0][ACC_W-1:0] entry_im;

    // The head of a lane without a result in the last pass keeps the one
    // before
    always_ff @(posedge pass_clock[0]) begin
      if (LAST == PASSES - 1 || acc_pass != 2'(PASSES - 1)) begin
        entry_re[0] <= acc_re[l];
        entry_im[0] <= acc_im[l];
      end
    end

    for (genvar p = 1; p <= LAST; p++) begin : g_entry
      always_ff @(posedge pass_clock[p]) begin
        entry_re[p] <= entry_re[0];
        entry_im[p] <= entry_im[0];
      end
    end

    for (genvar p = 0; p <= LAST; p++) begin : g_result
      localparam int ENTRY = (p == LAST) ? 0 : p + 1;

      assign stored_re[p * LANES + l] = entry_re[ENTRY];
      assign stored_im[p * LANES + l] = entry_im[ENTRY];
    end
  end

  // ----------------------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rd_index < 5'(CORRELATIONS)) begin
      rd_re <= stored_re[rd_index];
      rd_im <= stored_im[rd_index];
    end else begin
      rd_re <= '0;
      rd_im <= '0;
    end
  end

endmodule
