// ----------------------------------------------------------------------------
// sample_buffer.sv : chip ring with write, pair read and FIR read
// ----------------------------------------------------------------------------

module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [11:0] wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic [11:0] rd_addr,
  output logic [31:0] rd_data0,
  output logic [31:0] rd_data1,

  input  logic        fir_req,
  input  logic [11:0] fir_addr,
  output logic        fir_grant,
  output logic [31:0] fir_data
);

  localparam int MACROS = 6;

  // ----------------------------------------------------------------------------
  // Port 0 requests
  // ----------------------------------------------------------------------------

  logic [11:0]       port0_addr;
  logic [MACROS-1:0] port0_select;

  assign fir_grant  = fir_req & ~wr_en;
  assign port0_addr = wr_en ? wr_addr : fir_addr;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      port0_select[m] = (wr_en | fir_req) && ({port0_addr[11:10], port0_addr[0]} == 3'(m));
    end
  end

  // ----------------------------------------------------------------------------
  // Port 1 pair requests
  // ----------------------------------------------------------------------------

  logic [11:0]       second_addr;
  logic [8:0]        even_row;
  logic [8:0]        odd_row;
  logic [MACROS-1:0] first_select;
  logic [MACROS-1:0] second_select;

  assign second_addr = (rd_addr == 12'd3071) ? 12'd0 : rd_addr + 12'd1;
  assign even_row    = rd_addr[0] ? second_addr[9:1] : rd_addr[9:1];
  assign odd_row     = rd_addr[0] ? rd_addr[9:1] : second_addr[9:1];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      first_select[m]  = rd_en && ({rd_addr[11:10], rd_addr[0]} == 3'(m));
      second_select[m] = rd_en && ({second_addr[11:10], second_addr[0]} == 3'(m));
    end
  end

  // ----------------------------------------------------------------------------
  // Ring macros
  // ----------------------------------------------------------------------------

  logic [MACROS-1:0][31:0] port0_rdata;
  logic [MACROS-1:0][31:0] port1_rdata;
  logic [MACROS-1:0][8:0]  port1_row;
  logic [MACROS-1:0]       port1_select;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      port1_row[m]    = (m % 2 == 0) ? even_row : odd_row;
      port1_select[m] = first_select[m] | second_select[m];
    end
  end

  buffer_ram u_ram [MACROS-1:0] (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (port0_select),
    .p0_write (wr_en),
    .p0_addr  (port0_addr[9:1]),
    .p0_wdata (wr_data),
    .p0_rdata (port0_rdata),
    .p1_en    (port1_select),
    .p1_addr  (port1_row),
    .p1_rdata (port1_rdata)
  );

  // ----------------------------------------------------------------------------
  // Read tags
  // ----------------------------------------------------------------------------

  // Which macro answers each read, two cycles on
  logic [MACROS-1:0] fir_tag     [2];
  logic [MACROS-1:0] first_tag   [2];
  logic [MACROS-1:0] second_tag  [2];
  logic [1:0]        fir_pending;
  logic [1:0]        pair_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_pending  <= '0;
      pair_pending <= '0;
    end else begin
      fir_pending  <= {fir_pending[0], fir_grant};
      pair_pending <= {pair_pending[0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (fir_grant) begin
      fir_tag[0] <= port0_select;
    end
    if (fir_pending[0]) begin
      fir_tag[1] <= fir_tag[0];
    end

    if (rd_en) begin
      first_tag[0]  <= first_select;
      second_tag[0] <= second_select;
    end
    if (pair_pending[0]) begin
      first_tag[1]  <= first_tag[0];
      second_tag[1] <= second_tag[0];
    end
  end

  // ----------------------------------------------------------------------------
  // Read data stage
  // ----------------------------------------------------------------------------

  logic [31:0] fir_word;
  logic [31:0] first_word;
  logic [31:0] second_word;

  always_comb begin
    fir_word    = '0;
    first_word  = '0;
    second_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      fir_word    = fir_word    | ({32{fir_tag[1][m]}}    & port0_rdata[m]);
      first_word  = first_word  | ({32{first_tag[1][m]}}  & port1_rdata[m]);
      second_word = second_word | ({32{second_tag[1][m]}} & port1_rdata[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (fir_pending[1]) begin
      fir_data <= fir_word;
    end
    if (pair_pending[1]) begin
      rd_data0 <= first_word;
      rd_data1 <= second_word;
    end
  end

  // Addresses beyond the ring, judged only out of reset. The checks read the
  // asynchronous reset at the clock edge, which lint would otherwise flag.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !wr_en || wr_addr < 12'd3072);
  assert property (@(posedge clk) disable iff (!rst_n) !fir_req || fir_addr < 12'd3072);
  assert property (@(posedge clk) disable iff (!rst_n) !rd_en || rd_addr < 12'd3072);
  /* verilator lint_on SYNCASYNCNET */

endmodule
