// ----------------------------------------------------------------------------
// register_agent.sv : register port host and protocol monitor
// ----------------------------------------------------------------------------

module register_agent (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [15:0] reg_rdata
);

  localparam int ACK_LIMIT = 32;

  int  errors     = 0;
  int  transfers  = 0;
  bit  judging    = 0;
  bit  busy       = 0;
  bit  last_ack   = 0;
  bit  last_req   = 0;
  bit  last_write = 0;
  real ack_time   = -1.0;

  logic        next_req   = 0;
  logic        next_write = 0;
  logic [7:0]  next_addr  = 0;
  logic [15:0] next_wdata = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0d ns register port: %s", $time, text);
  endtask

  // The port lines change only at falling edges, half a cycle away from the
  // rising edge at which the design samples them.
  initial begin
    reg_req   = 0;
    reg_write = 0;
    reg_addr  = 0;
    reg_wdata = 0;
    forever begin
      @(negedge reg_clk);
      reg_req   = next_req;
      reg_write = next_write;
      reg_addr  = next_addr;
      reg_wdata = next_wdata;
    end
  end

  // ----------------------------------------------------------------------------
  // One transfer
  // ----------------------------------------------------------------------------

  // Transfer, back to back when called at once
  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] read_data, output bit acknowledged);
    int waited;

    wait (!busy);
    busy       = 1;
    next_req   = 1;
    next_write = write;
    next_addr  = address;
    next_wdata = data;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!(reg_ack && reg_req) && waited < ACK_LIMIT);
    acknowledged = reg_ack;
    read_data    = reg_rdata;

    next_req   = 0;
    next_write = 1'($urandom);
    next_addr  = 8'($urandom);
    next_wdata = 16'($urandom);
    ack_time   = $realtime;
    transfers++;
    busy = 0;
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    bit          acknowledged;

    access(1, address, data, ignored, acknowledged);
    if (!acknowledged)
      fail($sformatf("no acknowledge for write 0x%02h = 0x%04h", address, data));
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] data);
    bit acknowledged;

    access(0, address, 16'h0000, data, acknowledged);
    if (!acknowledged)
      fail($sformatf("no acknowledge for read 0x%02h", address));
  endtask

  task automatic check(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;

    read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%02h gave 0x%04h, expected 0x%04h", what, address, data, expected));
  endtask

  // ----------------------------------------------------------------------------
  // Request dropped during a reset
  // ----------------------------------------------------------------------------

  // Request dropped without an acknowledge
  task automatic ignored_request(input int cycles, input int watch, input string what);
    wait (!busy);
    busy       = 1;
    next_req   = 1;
    next_write = 0;
    next_addr  = 8'h0F;
    repeat (cycles) begin
      @(posedge reg_clk);
      if (reg_ack)
        fail($sformatf("%s: request acknowledged", what));
    end
    next_req = 0;
    repeat (watch) begin
      @(posedge reg_clk);
      if (reg_ack)
        fail($sformatf("%s: request acknowledged after it was dropped", what));
    end
    busy = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Protocol monitor
  // ----------------------------------------------------------------------------

  always @(posedge reg_clk) begin
    if (judging) begin
      if ($isunknown({reg_ack, reg_rdata}))
        fail($sformatf("unknown output: reg_ack %b, reg_rdata %b", reg_ack, reg_rdata));
      if (reg_ack && last_ack)
        fail("acknowledge high for two cycles");
      if (reg_ack && !last_req)
        fail("acknowledge without a request");
      if (reg_ack && !reg_rst_n)
        fail("acknowledge during reset");
      if (!reg_ack && reg_rdata !== 16'h0000)
        fail($sformatf("read data 0x%04h outside an acknowledge", reg_rdata));
      if (reg_ack && last_write && reg_rdata !== 16'h0000)
        fail($sformatf("read data 0x%04h with a write acknowledge", reg_rdata));
    end
    last_ack   <= reg_ack;
    last_req   <= reg_req;
    last_write <= reg_write;
  end

endmodule
