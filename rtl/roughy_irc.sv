// ----------------------------------------------------------------------------
// roughy_irc.sv : MMSE-IRC chip equalizer top and slot sequencer
// ----------------------------------------------------------------------------

module roughy_irc
  import roughy_irc_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [31:0]      samp_data,
  input  logic             samp_valid,
  input  logic             samp_slot,

  output logic [OUT_W-1:0] eq_i,
  output logic [OUT_W-1:0] eq_q,
  output logic             eq_valid,
  output logic             eq_slot,

  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [15:0]      reg_wdata,
  output logic             reg_ack,
  output logic [15:0]      reg_rdata,

  input  logic             scan_mode,
  input  logic             scan_en,
  // The chains are stitched into the netlist after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]       scan_out
);

  localparam int COPIES      = (LANES + 1) / 2;
  localparam int FIFO_DEPTH  = 9;

  // FIR start to its output 0
  localparam int FIR_LEAD    = 27;

  // The timer is loaded one edge after T0 and the start register is set one
  // edge after it expires, so three edges of the delay are outside the count.
  localparam int START_COUNT = OUTPUT_DELAY - FIR_LEAD - 3;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic core_rst_n;
  logic register_rst_n;
  logic link_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  reset_sync u_register_reset (
    .clk         (reg_clk),
    .scan_mode   (scan_mode),
    .async_rst_n (reg_rst_n),
    .rst_n       (register_rst_n)
  );

  // The register clock end of the crossing belongs to the core reset. In
  // test mode it takes the register reset pin instead, so that no reset path
  // crosses from one tester clock to the other.
  logic link_source_n;

  assign link_source_n = scan_mode ? reg_rst_n : rst_n;

  reset_sync u_link_reset (
    .clk         (reg_clk),
    .scan_mode   (scan_mode),
    .async_rst_n (link_source_n),
    .rst_n       (link_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Register port and crossing
  // ----------------------------------------------------------------------------

  config_t shadow;
  logic    apply_accepted;
  logic    apply;
  logic    apply_ready;
  logic    apply_pending;
  logic    core_ready;
  status_t status;
  status_t status_live;

  logic    take;
  config_t slot_config;
  logic    slot_config_valid;
  logic    length_change;

  logic [7:0] saturations;
  logic [7:0] saturation_count;

  register_port u_registers (
    .clk            (reg_clk),
    .rst_n          (register_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .shadow         (shadow),
    .apply_accepted (apply_accepted),
    .apply          (apply),
    .apply_ready    (apply_ready),
    .apply_pending  (apply_pending),
    .core_ready     (core_ready),
    .status         (status),
    .saturations    (saturations)
  );

  config_crossing u_crossing (
    .reg_clk           (reg_clk),
    .link_rst_n        (link_rst_n),
    .apply_accepted    (apply_accepted),
    .apply             (apply),
    .shadow            (shadow),
    .apply_ready       (apply_ready),
    .apply_pending     (apply_pending),
    .core_ready        (core_ready),
    .status            (status),
    .saturations       (saturations),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .take              (take),
    .status_live       (status_live),
    .saturations_live  (saturation_count),
    .slot_config       (slot_config),
    .slot_config_valid (slot_config_valid),
    .length_change     (length_change)
  );

  // ----------------------------------------------------------------------------
  // Sample input
  // ----------------------------------------------------------------------------

  logic        input_valid;
  logic        input_slot;
  logic [31:0] input_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      input_slot  <= 1'b0;
    end else begin
      input_valid <= samp_valid;
      input_slot  <= samp_slot;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= samp_data;
  end

  // spacing check
  logic [4:0] spacing;
  logic       accept;
  logic       overrun;

  assign accept  = input_valid && (spacing >= 5'(MIN_CHIP_CYCLES));
  assign overrun = input_valid && !accept;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spacing <= 5'(MIN_CHIP_CYCLES);
    end else if (accept) begin
      spacing <= 5'd1;
    end else if (spacing < 5'(MIN_CHIP_CYCLES)) begin
      spacing <= spacing + 5'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Slot tracker
  // ----------------------------------------------------------------------------

  logic        strobe;
  logic        receiving;
  logic [11:0] chip_index;
  logic [11:0] last_index;
  logic        orphan_armed;
  logic        chip_last;
  logic        slot_end;
  logic        slot_abort;
  logic        orphan;
  logic        flush;
  logic [3:0]  frame_count;
  logic [4:0]  frame_sum;
  logic [3:0]  slot_number;

  assign strobe     = accept && input_slot;
  assign take       = strobe;
  assign chip_last  = receiving && (chip_index == last_index);
  assign slot_end   = accept && !input_slot && chip_last;
  assign slot_abort = strobe && receiving;
  assign orphan     = accept && !input_slot && !receiving && orphan_armed;

  // slot number of this strobe, from the count before it
  assign frame_sum   = {1'b0, frame_count} + {1'b0, slot_config_valid ? slot_config.frame_offset : 4'd0};
  assign slot_number = (frame_sum >= {1'b0, FRAME_SLOTS}) ? 4'(frame_sum - {1'b0, FRAME_SLOTS}) : frame_sum[3:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      receiving    <= 1'b0;
      chip_index   <= '0;
      last_index   <= '0;
      orphan_armed <= 1'b0;
      frame_count  <= '0;
      flush        <= 1'b0;
    end else begin
      flush <= strobe && length_change;

      if (strobe) begin
        receiving    <= slot_config_valid;
        chip_index   <= 12'd1;
        last_index   <= {slot_config.length_units - 4'd1, 8'hFF};
        orphan_armed <= 1'b0;
        frame_count  <= (frame_count == FRAME_SLOTS - 4'd1) ? 4'd0 : frame_count + 4'd1;
      end else if (accept && receiving) begin
        chip_index <= chip_index + 12'd1;
        if (chip_last) begin
          receiving    <= 1'b0;
          orphan_armed <= 1'b1;
        end
      end else if (orphan) begin
        orphan_armed <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Ring write
  // ----------------------------------------------------------------------------

  logic        ring_write;
  logic [11:0] ring_address;
  logic [31:0] ring_data;
  logic [11:0] write_pointer;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_write    <= 1'b0;
      write_pointer <= '0;
    end else begin
      ring_write <= accept;
      if (accept) begin
        write_pointer <= (write_pointer == 12'(RING_CHIPS - 1)) ? 12'd0 : write_pointer + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ring_address <= write_pointer;
      ring_data    <= input_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Chip FIFO to the estimator
  // ----------------------------------------------------------------------------

  // Only chips of a tracked slot enter. A strobe that drops the tracked slot
  // takes that slot's words back and writes its own chip 0 in their place,
  // so that a dropped slot never costs the estimator a code jump of its own.
  // The strobe needs no abort entry, because its chip 0 ends the dropped slot
  // in the estimator.
  localparam int FIFO_INDEX = $clog2(FIFO_DEPTH);

  function automatic logic [FIFO_INDEX-1:0] fifo_next(input logic [FIFO_INDEX-1:0] index);
    return (index == FIFO_INDEX'(FIFO_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  logic                        push;
  logic                        pop;
  logic                        cut;
  logic [FIFO_DEPTH-1:0][33:0] fifo_entry;
  logic [FIFO_INDEX-1:0]       fifo_write;
  logic [FIFO_INDEX-1:0]       fifo_read;
  logic [FIFO_INDEX:0]         fifo_count;
  logic [FIFO_INDEX-1:0]       read_next;
  logic [FIFO_INDEX-1:0]       write_index;
  logic [FIFO_INDEX:0]         kept;
  logic [FIFO_INDEX-1:0]       first_entry;
  logic                        first_waiting;
  logic                        first_popped;
  logic                        chip_replaced;
  logic                        chip_valid;
  logic                        chip_ready;
  logic [33:0]                 chip_head;

  assign push       = accept && (strobe ? slot_config_valid : receiving);
  assign cut        = push && slot_abort;
  assign chip_valid = (fifo_count != '0);
  assign chip_head  = fifo_entry[fifo_read];
  assign pop        = chip_valid && chip_ready;
  assign read_next  = pop ? fifo_next(fifo_read) : fifo_read;

  // dropped slot's words
  assign first_popped  = pop && (fifo_read == first_entry);
  assign write_index   = !cut                           ? fifo_write
                       : (first_waiting && !first_popped) ? first_entry
                       :                                    read_next;
  assign kept          = (write_index >= read_next) ? {1'b0, write_index - read_next}
                       : (FIFO_INDEX + 1)'(FIFO_DEPTH) - {1'b0, read_next} + {1'b0, write_index};
  assign chip_replaced = cut && first_waiting && (first_entry == fifo_read) && !first_popped;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_entry[write_index] <= {strobe, !strobe && chip_last, input_data};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_write    <= '0;
      fifo_read     <= '0;
      fifo_count    <= '0;
      first_entry   <= '0;
      first_waiting <= 1'b0;
    end else begin
      fifo_read <= read_next;

      if (push) begin
        fifo_write <= fifo_next(write_index);
      end

      if (cut) begin
        fifo_count <= kept + 1'b1;
      end else if (push && !pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 1'b1;
      end

      if (push && strobe) begin
        first_entry   <= write_index;
        first_waiting <= 1'b1;
      end else if (first_popped) begin
        first_waiting <= 1'b0;
      end
    end
  end

  // Never a push into a full FIFO
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!core_rst_n)
                   !push || cut || pop || (fifo_count != (FIFO_INDEX + 1)'(FIFO_DEPTH)));
  /* verilator lint_on SYNCASYNCNET */

  // ----------------------------------------------------------------------------
  // Descriptor pipeline
  // ----------------------------------------------------------------------------

  // receive_desc belongs to the slot being received. work_desc is taken at
  // T0 and serves the covariance pass, the solver and the FIR start, which
  // all finish before the next T0.
  slot_desc_t receive_desc;
  slot_desc_t work_desc;
  logic       bank;

  always_ff @(posedge clk) begin
    if (strobe) begin
      receive_desc.code_number  <= slot_config.code_number;
      receive_desc.slot_number  <= slot_number;
      receive_desc.format       <= slot_config.format;
      receive_desc.offset       <= slot_config.offset;
      receive_desc.length_units <= slot_config.length_units;
      receive_desc.loading      <= slot_config.loading;
      receive_desc.ring_start   <= write_pointer;
      receive_desc.bank         <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      work_desc      <= receive_desc;
      work_desc.bank <= bank;
    end
  end

  // ----------------------------------------------------------------------------
  // Slot sequence
  // ----------------------------------------------------------------------------

  logic estimate_done;
  logic residual_start;
  logic residual_busy;
  logic residual_done;
  logic solver_start;
  logic solver_done;
  logic solver_clamp;
  logic solver_busy;

  logic estimating;
  logic covariance_live;
  logic solve_live;
  logic weights_ready;
  logic fir_start;
  logic fir_ready;
  logic fir_active;
  logic fir_taken;

  assign fir_taken = fir_start && fir_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank            <= 1'b0;
      estimating      <= 1'b0;
      covariance_live <= 1'b0;
      solve_live      <= 1'b0;
      weights_ready   <= 1'b0;
      residual_start  <= 1'b0;
      solver_start    <= 1'b0;
    end else begin
      residual_start <= estimating && estimate_done && !flush;
      solver_start   <= covariance_live && residual_done && !flush;

      if (slot_end) begin
        bank <= !bank;
      end

      if (flush) begin
        estimating <= 1'b0;
      end else if (slot_end) begin
        estimating <= 1'b1;
      end else if (estimate_done) begin
        estimating <= 1'b0;
      end

      if (flush) begin
        covariance_live <= 1'b0;
      end else if (estimating && estimate_done) begin
        covariance_live <= 1'b1;
      end else if (residual_done) begin
        covariance_live <= 1'b0;
      end

      if (flush) begin
        solve_live <= 1'b0;
      end else if (covariance_live && residual_done) begin
        solve_live <= 1'b1;
      end else if (solver_done) begin
        solve_live <= 1'b0;
      end

      if (flush || fir_taken) begin
        weights_ready <= 1'b0;
      end else if (solve_live && solver_done) begin
        weights_ready <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // FIR start timer
  // ----------------------------------------------------------------------------

  logic [13:0] output_timer;
  logic        timer_running;
  logic        timer_expired;
  logic        output_due;

  assign timer_expired = timer_running && (output_timer == '0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      output_timer  <= '0;
      timer_running <= 1'b0;
      output_due    <= 1'b0;
      fir_start     <= 1'b0;
    end else if (flush) begin
      timer_running <= 1'b0;
      output_due    <= 1'b0;
      fir_start     <= 1'b0;
    end else begin
      if (slot_end) begin
        output_timer  <= 14'(START_COUNT);
        timer_running <= 1'b1;
      end else if (timer_expired) begin
        timer_running <= 1'b0;
      end else if (timer_running) begin
        output_timer <= output_timer - 14'd1;
      end

      // A late solve or a slot still leaving the FIR holds the start back.
      if (fir_taken) begin
        fir_start <= 1'b0;
      end else if ((timer_expired || output_due) && weights_ready) begin
        fir_start <= 1'b1;
      end

      if ((timer_expired || output_due) && weights_ready) begin
        output_due <= 1'b0;
      end else if (timer_expired) begin
        output_due <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Status counters
  // ----------------------------------------------------------------------------

  logic [15:0] strobe_count;
  logic [3:0]  current_slot;
  logic [15:0] clamp_count;
  logic [15:0] length_error_count;
  logic [15:0] overrun_count;
  logic [15:0] slots_out_count;
  logic        fir_clipped;
  logic        length_error;

  assign length_error = slot_abort || orphan;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_count       <= '0;
      current_slot       <= '0;
      clamp_count        <= '0;
      length_error_count <= '0;
      overrun_count      <= '0;
      slots_out_count    <= '0;
      saturation_count   <= '0;
    end else begin
      if (strobe) begin
        strobe_count <= strobe_count + 16'd1;
        current_slot <= slot_number;
      end
      if (solver_clamp && (clamp_count != 16'hFFFF)) begin
        clamp_count <= clamp_count + 16'd1;
      end
      if (length_error && (length_error_count != 16'hFFFF)) begin
        length_error_count <= length_error_count + 16'd1;
      end
      if (overrun && (overrun_count != 16'hFFFF)) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (solve_live && solver_done) begin
        slots_out_count <= slots_out_count + 16'd1;
      end
      if (fir_clipped && (saturation_count != 8'hFF)) begin
        saturation_count <= saturation_count + 8'd1;
      end
    end
  end

  assign status_live.strobes       = strobe_count;
  assign status_live.slot_number   = current_slot;
  assign status_live.clamps        = clamp_count;
  assign status_live.length_errors = length_error_count;
  assign status_live.overruns      = overrun_count;
  assign status_live.slots_out     = slots_out_count;

  // ----------------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------------

  logic estimator_clk;
  logic residual_clk;
  logic lane_clk;
  logic solver_clk;
  logic fir_clk;
  logic core_in_reset;
  logic estimator_enable;
  logic residual_enable;
  logic lane_enable;
  logic solver_enable;
  logic fir_enable;

  // Every gate is held open in the core reset, so that the flops behind it
  // also clear at a clock edge. In simulation a reset that is already low at
  // power-up never falls, and gated flops would keep their start values.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  assign estimator_enable = core_in_reset || chip_valid || receiving || estimating;
  assign residual_enable  = core_in_reset || residual_start || residual_busy;
  assign lane_enable      = core_in_reset || residual_busy;
  assign solver_enable    = core_in_reset || solver_start || solver_busy;
  assign fir_enable       = core_in_reset || fir_start || flush || fir_active;

  clock_gate u_estimator_gate (
    .CLK  (clk),
    .GATE (estimator_enable),
    .SCE  (scan_en),
    .GCLK (estimator_clk)
  );

  clock_gate u_residual_gate (
    .CLK  (clk),
    .GATE (residual_enable),
    .SCE  (scan_en),
    .GCLK (residual_clk)
  );

  clock_gate u_lane_gate (
    .CLK  (clk),
    .GATE (lane_enable),
    .SCE  (scan_en),
    .GCLK (lane_clk)
  );

  clock_gate u_solver_gate (
    .CLK  (clk),
    .GATE (solver_enable),
    .SCE  (scan_en),
    .GCLK (solver_clk)
  );

  clock_gate u_fir_gate (
    .CLK  (clk),
    .GATE (fir_enable),
    .SCE  (scan_en),
    .GCLK (fir_clk)
  );

  // ----------------------------------------------------------------------------
  // Sample buffer
  // ----------------------------------------------------------------------------

  logic                   pair_read;
  logic [11:0]            pair_address;
  logic [31:0]            pair_data0;
  logic [31:0]            pair_data1;
  logic                   fir_read;
  logic [11:0]            fir_address;
  logic                   fir_grant;
  logic [31:0]            fir_data;

  sample_buffer u_buffer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .wr_en     (ring_write),
    .wr_addr   (ring_address),
    .wr_data   (ring_data),
    .rd_en     (pair_read),
    .rd_addr   (pair_address),
    .rd_data0  (pair_data0),
    .rd_data1  (pair_data1),
    .fir_req   (fir_read),
    .fir_addr  (fir_address),
    .fir_grant (fir_grant),
    .fir_data  (fir_data)
  );

  // ----------------------------------------------------------------------------
  // Channel estimator
  // ----------------------------------------------------------------------------

  logic [ANTENNAS-1:0][TAPS-1:0][H_W-1:0] h_re;
  logic [ANTENNAS-1:0][TAPS-1:0][H_W-1:0] h_im;
  logic [9:0]                             dpcch_bits;

  channel_estimator u_estimator (
    .clk           (estimator_clk),
    .rst_n         (core_rst_n),
    .chip_valid    (chip_valid),
    .chip_ready    (chip_ready),
    .chip_data     (chip_head[31:0]),
    .chip_first    (chip_head[33]),
    .chip_last     (chip_head[32]),
    .chip_abort    (1'b0),
    .chip_replaced (chip_replaced),
    .desc_in       (receive_desc),
    .done          (estimate_done),
    .h_re          (h_re),
    .h_im          (h_im),
    .dpcch_bits    (dpcch_bits)
  );

  // ----------------------------------------------------------------------------
  // Covariance pass
  // ----------------------------------------------------------------------------

  logic                                               win_valid;
  logic                                               pass_start;
  logic                                               pass_end;
  logic [1:0]                                         pass_index;
  logic [COPIES-1:0][ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] win_e_re;
  logic [COPIES-1:0][ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] win_e_im;
  logic [LANES-1:0][ACC_W-1:0]                        acc_re;
  logic [LANES-1:0][ACC_W-1:0]                        acc_im;
  // Every lane flags its result in the same cycle, so the bank listens to
  // lane 0 alone and synthesis removes the other flags.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]                                   acc_valid;
  logic [LANES-1:0][1:0]                              acc_pass;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]                                         bank_index;
  logic [ACC_W-1:0]                                   bank_re;
  logic [ACC_W-1:0]                                   bank_im;

  residual_window #(
    .LANES (LANES)
  ) u_residual (
    .clk        (residual_clk),
    .rst_n      (core_rst_n),
    .start      (residual_start),
    .desc       (work_desc),
    .h_re       (h_re),
    .h_im       (h_im),
    .dpcch_bits (dpcch_bits),
    .rd_en      (pair_read),
    .rd_addr    (pair_address),
    .rd_data0   (pair_data0),
    .rd_data1   (pair_data1),
    .win_valid  (win_valid),
    .pass_start (pass_start),
    .pass_end   (pass_end),
    .pass_index (pass_index),
    .win_e_re   (win_e_re),
    .win_e_im   (win_e_im),
    .busy       (residual_busy),
    .done       (residual_done)
  );

  // Lane l takes the window copy l / 2
  logic [LANES-1:0][3:0]                                     lane_number;
  logic [LANES-1:0][ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] lane_e_re;
  logic [LANES-1:0][ANTENNAS-1:0][TAPS-1:0][RESIDUAL_W-1:0] lane_e_im;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_number[lane] = 4'(lane);
      lane_e_re[lane]   = win_e_re[lane / 2];
      lane_e_im[lane]   = win_e_im[lane / 2];
    end
  end

  covariance_lane #(
    .LANES (LANES)
  ) u_lane [LANES-1:0] (
    .clk        (lane_clk),
    .rst_n      (core_rst_n),
    .valid      (win_valid),
    .clear      (pass_start),
    .last       (pass_end),
    .pass_index (pass_index),
    .lane_index (lane_number),
    .win_e_re   (lane_e_re),
    .win_e_im   (lane_e_im),
    .acc_re     (acc_re),
    .acc_im     (acc_im),
    .acc_valid  (acc_valid),
    .acc_pass   (acc_pass)
  );

  covariance_bank #(
    .LANES (LANES)
  ) u_bank (
    .clk       (clk),
    .scan_en   (scan_en),
    .acc_re    (acc_re),
    .acc_im    (acc_im),
    .acc_valid (acc_valid[0]),
    .acc_pass  (acc_pass[0]),
    .rd_index  (bank_index),
    .rd_re     (bank_re),
    .rd_im     (bank_im)
  );

  // ----------------------------------------------------------------------------
  // Solver
  // ----------------------------------------------------------------------------

  logic        weight_read;
  logic        weight_bank;
  logic [7:0]  weight_address;
  logic [31:0] weight_data;

  solver u_solver (
    .clk      (solver_clk),
    .ram_clk  (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .start    (solver_start),
    .desc     (work_desc),
    .h_re     (h_re),
    .h_im     (h_im),
    .rd_index (bank_index),
    .rd_re    (bank_re),
    .rd_im    (bank_im),
    .busy     (solver_busy),
    .done     (solver_done),
    .clamp    (solver_clamp),
    .wt_en    (weight_read),
    .wt_bank  (weight_bank),
    .wt_addr  (weight_address),
    .wt_data  (weight_data)
  );

  // ----------------------------------------------------------------------------
  // Equalizer FIR
  // ----------------------------------------------------------------------------

  equalizer_fir u_fir (
    .clk         (fir_clk),
    .rst_n       (core_rst_n),
    .start       (fir_start),
    .desc        (work_desc),
    .flush       (flush),
    .ready       (fir_ready),
    .active      (fir_active),
    .rd_req      (fir_read),
    .rd_addr     (fir_address),
    .rd_grant    (fir_grant),
    .rd_data     (fir_data),
    .wt_en       (weight_read),
    .wt_bank     (weight_bank),
    .wt_addr     (weight_address),
    .wt_data     (weight_data),
    .eq_i        (eq_i),
    .eq_q        (eq_q),
    .eq_valid    (eq_valid),
    .eq_slot     (eq_slot),
    .clipped     (fir_clipped)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
