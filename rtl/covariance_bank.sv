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

  logic [ACC_W-1:0] stored_re [CORRELATIONS];
  logic [ACC_W-1:0] stored_im [CORRELATIONS];

  // ----------------------------------------------------------------------------
  // Registers, one clock gate per pass
  // ----------------------------------------------------------------------------

  for (genvar p = 0; p < PASSES; p++) begin : g_pass
    logic pass_clock;

    clock_gate u_gate (
      .CLK  (clk),
      .GATE (acc_valid && (acc_pass == 2'(p))),
      .SCE  (scan_en),
      .GCLK (pass_clock)
    );

    for (genvar l = 0; l < LANES && p * LANES + l < CORRELATIONS; l++) begin : g_lane
      logic [ACC_W-1:0] value_re;
      logic [ACC_W-1:0] value_im;

      always_ff @(posedge pass_clock) begin
        value_re <= acc_re[l];
        value_im <= acc_im[l];
      end

      assign stored_re[p * LANES + l] = value_re;
      assign stored_im[p * LANES + l] = value_im;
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
