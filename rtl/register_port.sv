// ----------------------------------------------------------------------------
// register_port.sv : host register file and request/acknowledge port
// ----------------------------------------------------------------------------

module register_port
  import roughy_irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output config_t     shadow,
  output logic        apply_accepted,
  output logic        apply,
  input  logic        apply_ready,
  input  logic        apply_pending,
  input  logic        core_ready,
  input  status_t     status,
  input  logic [7:0]  saturations
);

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [15:0] wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write   <= reg_write;
    address <= reg_addr;
    wdata   <= reg_wdata;
  end

  // ----------------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------------

  // The pin register still holds the finished request in the two cycles
  // after the access, so both are skipped.
  logic ack_delayed;
  logic apply_write;
  logic accept;

  assign apply_write    = write && (address == CONTROL_ADDR) && wdata[0];
  assign accept         = request && !reg_ack && !ack_delayed && (apply_ready || !apply_write);
  assign apply_accepted = accept && apply_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack     <= 1'b0;
      ack_delayed <= 1'b0;
    end else begin
      reg_ack     <= accept;
      ack_delayed <= reg_ack;
    end
  end

  // ----------------------------------------------------------------------------
  // Write checks
  // ----------------------------------------------------------------------------

  logic format_legal;
  logic length_legal;
  logic offset_legal;

  assign format_legal = (wdata[2:0] <= FORMAT_MAX) && (wdata[6:4] <= OFFSET_MAX);
  assign length_legal = (wdata[3:0] >= LENGTH_UNITS_MIN) && (wdata[3:0] <= LENGTH_UNITS_MAX);
  assign offset_legal = (wdata[3:0] != FRAME_SLOTS);

  // ----------------------------------------------------------------------------
  // Shadow set
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow.code_number  <= '0;
      shadow.format       <= FORMAT_DEFAULT;
      shadow.offset       <= OFFSET_DEFAULT;
      shadow.length_units <= LENGTH_UNITS_DEFAULT;
      shadow.loading      <= LOADING_DEFAULT;
      shadow.frame_offset <= '0;
    end else if (accept && write) begin
      case (address)
        CODE_LO_ADDR: begin
          shadow.code_number[15:0] <= wdata;
        end
        CODE_HI_ADDR: begin
          shadow.code_number[23:16] <= wdata[7:0];
        end
        FORMAT_ADDR: begin
          if (format_legal) begin
            shadow.format <= wdata[2:0];
            shadow.offset <= wdata[6:4];
          end
        end
        SLOT_LENGTH_ADDR: begin
          if (length_legal) begin
            shadow.length_units <= wdata[3:0];
          end
        end
        LOADING_ADDR: begin
          shadow.loading <= wdata;
        end
        FRAME_OFFSET_ADDR: begin
          if (offset_legal) begin
            shadow.frame_offset <= wdata[3:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= apply_accepted;
    end
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      CODE_LO_ADDR:       read_value        = shadow.code_number[15:0];
      CODE_HI_ADDR:       read_value[7:0]   = shadow.code_number[23:16];
      FORMAT_ADDR:        read_value[6:0]   = {shadow.offset, 1'b0, shadow.format};
      SLOT_LENGTH_ADDR:   read_value[3:0]   = shadow.length_units;
      LOADING_ADDR:       read_value        = shadow.loading;
      FRAME_OFFSET_ADDR:  read_value[3:0]   = shadow.frame_offset;
      CONTROL_ADDR:       read_value[2:1]   = {!core_ready, apply_pending};
      STROBES_ADDR:       read_value        = status.strobes;
      SLOT_NUMBER_ADDR:   read_value[3:0]   = status.slot_number;
      CLAMPS_ADDR:        read_value        = status.clamps;
      LENGTH_ERRORS_ADDR: read_value        = status.length_errors;
      OVERRUNS_ADDR:      read_value        = status.overruns;
      SLOTS_OUT_ADDR:     read_value        = status.slots_out;
      SATURATIONS_ADDR:   read_value[7:0]   = saturations;
      ID_ADDR:            read_value        = ID_VALUE;
      default:            read_value        = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (accept && !write) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule
