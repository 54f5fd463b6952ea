// ----------------------------------------------------------------------------
// config_crossing.sv : configuration to the core, status back
// ----------------------------------------------------------------------------

module config_crossing
  import roughy_irc_pkg::*;
(
  // register clock end, cleared by the core reset only
  input  logic       reg_clk,
  input  logic       link_rst_n,
  input  logic       apply_accepted,
  input  logic       apply,
  input  config_t    shadow,
  output logic       apply_ready,
  output logic       apply_pending,
  output logic       core_ready,
  output status_t    status,
  output logic [7:0] saturations,

  // core end
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  status_t    status_live,
  input  logic [7:0] saturations_live,
  output config_t    slot_config,
  output logic       slot_config_valid,
  output logic       length_change
);

  // ----------------------------------------------------------------------------
  // Configuration, register clock end
  // ----------------------------------------------------------------------------

  // Both ends of both handshakes belong to the core reset, so a register
  // reset never cuts a transfer and needs no minimum length here.
  config_t transfer;
  logic    config_request;
  logic    config_ack_synced;
  logic    pending_valid;
  logic    pending_valid_synced;

  // The set is copied at the edge that raises apply, not at the edge that
  // raises the request. A register reset clears apply asynchronously, and at
  // the request's edge it must meet the one request flop rather than a set
  // of flops loading. A reset at the copy's edge also clears apply, so a
  // partly copied set is never requested.
  always_ff @(posedge reg_clk) begin
    if (apply_accepted) begin
      transfer <= shadow;
    end
  end

  always_ff @(posedge reg_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      config_request <= 1'b0;
    end else if (apply) begin
      config_request <= 1'b1;
    end else if (config_ack_synced) begin
      config_request <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign apply_ready   = core_ready && !apply && !config_request && !config_ack_synced;
  assign apply_pending = apply || config_request || config_ack_synced || pending_valid_synced;

  // ----------------------------------------------------------------------------
  // Configuration, core end
  // ----------------------------------------------------------------------------

  logic    config_request_synced;
  logic    config_ack;
  config_t pending;
  config_t active;
  logic    active_valid;

  synchronizer u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_synced)
  );

  synchronizer u_config_ack_sync (
    .clk   (reg_clk),
    .rst_n (link_rst_n),
    .d     (config_ack),
    .q     (config_ack_synced)
  );

  synchronizer u_pending_sync (
    .clk   (reg_clk),
    .rst_n (link_rst_n),
    .d     (pending_valid),
    .q     (pending_valid_synced)
  );

  logic capture;

  assign capture = config_request_synced && !config_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else if (capture) begin
      config_ack <= 1'b1;
    end else if (!config_request_synced) begin
      config_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      pending <= transfer;
    end
  end

  // pending and active sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      active_valid  <= 1'b0;
    end else begin
      if (capture) begin
        pending_valid <= 1'b1;
      end else if (take) begin
        pending_valid <= 1'b0;
      end

      if (take && pending_valid) begin
        active_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && pending_valid) begin
      active <= pending;
    end
  end

  // configuration that a strobe in this cycle starts its slot with
  assign slot_config       = pending_valid ? pending : active;
  assign slot_config_valid = pending_valid || active_valid;
  assign length_change     = pending_valid && active_valid && (pending.length_units != active.length_units);

  // ----------------------------------------------------------------------------
  // Status snapshot, core end
  // ----------------------------------------------------------------------------

  // status counters and the saturation count
  typedef struct packed {
    logic [7:0] saturations;
    status_t    counters;
  } snapshot_t;

  snapshot_t snapshot;
  logic      status_request;
  logic      status_ack;
  logic      status_ack_synced;
  logic      status_request_synced;

  synchronizer u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_synced) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_synced) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_request && !status_ack_synced) begin
      snapshot.saturations <= saturations_live;
      snapshot.counters    <= status_live;
    end
  end

  // ----------------------------------------------------------------------------
  // Status snapshot, register clock end
  // ----------------------------------------------------------------------------

  synchronizer u_status_request_sync (
    .clk   (reg_clk),
    .rst_n (link_rst_n),
    .d     (status_request),
    .q     (status_request_synced)
  );

  always_ff @(posedge reg_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      status_ack  <= 1'b0;
      status      <= '0;
      saturations <= '0;
    end else if (status_request_synced && !status_ack) begin
      status_ack  <= 1'b1;
      status      <= snapshot.counters;
      saturations <= snapshot.saturations;
    end else if (!status_request_synced) begin
      status_ack <= 1'b0;
    end
  end

endmodule
