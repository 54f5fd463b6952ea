----------------------------------------------------------------------------
revisions_ab.patch : chip FIFO and apply copy mended in revisions A and B
----------------------------------------------------------------------------

Applied by scripts/releases.mk to the tree of commit b8a23d9 (release 1.3).
A strobe that drops the tracked slot takes that slot's FIFO words back and
voids the code load of a replaced chip 0 (9-word FIFO), and the transfer
set is loaded at the edge that raises apply. The floorplan takes the cell
area of release 1.3's netlist, so that the outline stays the one fixed at
RTL freeze. Written as the difference of the changed files against that
commit.

diff --git a/Makefile b/Makefile
index f5fa27e..3848ecc 100644
--- a/Makefile
+++ b/Makefile
@@ -87,8 +87,12 @@ floorplan: $(BUILD)/floorplan/$(DESIGN).def
 $(BUILD)/floorplan/inputs.sha: $(FLOORPLAN_INPUTS) .FORCE
 	$(stamp)
 
+# The outline of release 1.3, fixed at RTL freeze: the cell area of that
+# release's netlist, which gives a die of 3,030.02 x 2,026.40 um
+FREEZE_CELL_AREA = 614330
+
 $(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/inputs.sha | $(SRAM_LIBS)
-	python3 flow/floorplan.py --netlist $(BUILD)/synth/$(DESIGN).v --keepout $(MACRO_KEEPOUT) \
+	python3 flow/floorplan.py --netlist $(BUILD)/synth/$(DESIGN).v --cell-area $(FREEZE_CELL_AREA) --keepout $(MACRO_KEEPOUT) \
 	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
 	  --out $(BUILD)/floorplan
 	mkdir -p $(RESULTS)
diff --git a/rtl/channel_estimator.sv b/rtl/channel_estimator.sv
index 366dcfe..be13ced 100644
--- a/rtl/channel_estimator.sv
+++ b/rtl/channel_estimator.sv
@@ -14,6 +14,7 @@ module channel_estimator
   input  logic                  chip_first,
   input  logic                  chip_last,
   input  logic                  chip_abort,
+  input  logic                  chip_replaced,
   /* verilator lint_off UNUSEDSIGNAL */
   input  slot_desc_t            desc_in,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -203,7 +204,10 @@ module channel_estimator
       handover <= round_handover && phase == 4'(HANDOVER_PHASE - 1);
       done     <= handover;
 
-      if (code_load) begin
+      // A chip 0 replaced at the head voids the code load made for it
+      if (chip_replaced) begin
+        code_loaded <= 1'b0;
+      end else if (code_load) begin
         code_loaded <= 1'b1;
       end
 
@@ -264,6 +268,10 @@ module channel_estimator
   assert property (@(posedge clk) disable iff (!rst_n)
                    !next_take || (chip_last == (chip_index + 13'sd2 + 13'($signed({1'b0, lead}))
                                                 == 13'($signed({1'b0, length_units - 1'b1, 8'hff})))));
+
+  // A word is replaced at the head only while it waits
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   !(chip_replaced && chip_ready));
   /* verilator lint_on SYNCASYNCNET */
 
   // ----------------------------------------------------------------------------
diff --git a/rtl/config_crossing.sv b/rtl/config_crossing.sv
index 9ca334b..1d823af 100644
--- a/rtl/config_crossing.sv
+++ b/rtl/config_crossing.sv
@@ -8,6 +8,7 @@ module config_crossing
   // register clock end, cleared by the core reset only
   input  logic    reg_clk,
   input  logic    link_rst_n,
+  input  logic    apply_accepted,
   input  logic    apply,
   input  config_t shadow,
   output logic    apply_ready,
@@ -37,8 +38,13 @@ module config_crossing
   logic    pending_valid;
   logic    pending_valid_synced;
 
+  // The set is copied at the edge that raises apply, not at the edge that
+  // raises the request. A register reset clears apply asynchronously, and at
+  // the request's edge it must meet the one request flop rather than a set
+  // of flops loading. A reset at the copy's edge also clears apply, so a
+  // partly copied set is never requested.
   always_ff @(posedge reg_clk) begin
-    if (apply) begin
+    if (apply_accepted) begin
       transfer <= shadow;
     end
   end
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index 6e5e319..c2d46bb 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -16,6 +16,7 @@ module register_port
   output logic [15:0] reg_rdata,
 
   output config_t     shadow,
+  output logic        apply_accepted,
   output logic        apply,
   input  logic        apply_ready,
   input  logic        apply_pending,
@@ -56,8 +57,9 @@ module register_port
   logic apply_write;
   logic accept;
 
-  assign apply_write = write && (address == CONTROL_ADDR) && wdata[0];
-  assign accept      = request && !reg_ack && !ack_delayed && (apply_ready || !apply_write);
+  assign apply_write    = write && (address == CONTROL_ADDR) && wdata[0];
+  assign accept         = request && !reg_ack && !ack_delayed && (apply_ready || !apply_write);
+  assign apply_accepted = accept && apply_write;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -130,7 +132,7 @@ module register_port
     if (!rst_n) begin
       apply <= 1'b0;
     end else begin
-      apply <= accept && apply_write;
+      apply <= apply_accepted;
     end
   end
 
diff --git a/rtl/roughy_irc.sv b/rtl/roughy_irc.sv
index f82d34b..710a1e7 100644
--- a/rtl/roughy_irc.sv
+++ b/rtl/roughy_irc.sv
@@ -38,7 +38,7 @@ module roughy_irc
 );
 
   localparam int COPIES      = (LANES + 1) / 2;
-  localparam int FIFO_DEPTH  = 8;
+  localparam int FIFO_DEPTH  = 9;
 
   // FIR start to its output 0
   localparam int FIR_LEAD    = 22;
@@ -88,6 +88,7 @@ module roughy_irc
   // ----------------------------------------------------------------------------
 
   config_t shadow;
+  logic    apply_accepted;
   logic    apply;
   logic    apply_ready;
   logic    apply_pending;
@@ -101,25 +102,27 @@ module roughy_irc
   logic    length_change;
 
   register_port u_registers (
-    .clk           (reg_clk),
-    .rst_n         (register_rst_n),
-    .reg_req       (reg_req),
-    .reg_write     (reg_write),
-    .reg_addr      (reg_addr),
-    .reg_wdata     (reg_wdata),
-    .reg_ack       (reg_ack),
-    .reg_rdata     (reg_rdata),
-    .shadow        (shadow),
-    .apply         (apply),
-    .apply_ready   (apply_ready),
-    .apply_pending (apply_pending),
-    .core_ready    (core_ready),
-    .status        (status)
+    .clk            (reg_clk),
+    .rst_n          (register_rst_n),
+    .reg_req        (reg_req),
+    .reg_write      (reg_write),
+    .reg_addr       (reg_addr),
+    .reg_wdata      (reg_wdata),
+    .reg_ack        (reg_ack),
+    .reg_rdata      (reg_rdata),
+    .shadow         (shadow),
+    .apply_accepted (apply_accepted),
+    .apply          (apply),
+    .apply_ready    (apply_ready),
+    .apply_pending  (apply_pending),
+    .core_ready     (core_ready),
+    .status         (status)
   );
 
   config_crossing u_crossing (
     .reg_clk           (reg_clk),
     .link_rst_n        (link_rst_n),
+    .apply_accepted    (apply_accepted),
     .apply             (apply),
     .shadow            (shadow),
     .apply_ready       (apply_ready),
@@ -265,49 +268,94 @@ module roughy_irc
   // Chip FIFO to the estimator
   // ----------------------------------------------------------------------------
 
-  // Only chips of a tracked slot enter. A strobe at a wrong count needs no
-  // abort entry, because its own first chip ends the slot in the estimator.
-  logic                          push;
-  logic                          pop;
-  logic [FIFO_DEPTH-1:0][33:0]   fifo_entry;
-  logic [$clog2(FIFO_DEPTH)-1:0] fifo_write;
-  logic [$clog2(FIFO_DEPTH)-1:0] fifo_read;
-  logic [$clog2(FIFO_DEPTH):0]   fifo_count;
-  logic                          chip_valid;
-  logic                          chip_ready;
-  logic [33:0]                   chip_head;
+  // Only chips of a tracked slot enter. A strobe that drops the tracked slot
+  // takes that slot's words back and writes its own chip 0 in their place,
+  // so that a dropped slot never costs the estimator a code jump of its own.
+  // The strobe needs no abort entry, because its chip 0 ends the dropped slot
+  // in the estimator.
+  localparam int FIFO_INDEX = $clog2(FIFO_DEPTH);
+
+  function automatic logic [FIFO_INDEX-1:0] fifo_next(input logic [FIFO_INDEX-1:0] index);
+    return (index == FIFO_INDEX'(FIFO_DEPTH - 1)) ? '0 : index + 1'b1;
+  endfunction
+
+  logic                        push;
+  logic                        pop;
+  logic                        cut;
+  logic [FIFO_DEPTH-1:0][33:0] fifo_entry;
+  logic [FIFO_INDEX-1:0]       fifo_write;
+  logic [FIFO_INDEX-1:0]       fifo_read;
+  logic [FIFO_INDEX:0]         fifo_count;
+  logic [FIFO_INDEX-1:0]       read_next;
+  logic [FIFO_INDEX-1:0]       write_index;
+  logic [FIFO_INDEX:0]         kept;
+  logic [FIFO_INDEX-1:0]       first_entry;
+  logic                        first_waiting;
+  logic                        first_popped;
+  logic                        chip_replaced;
+  logic                        chip_valid;
+  logic                        chip_ready;
+  logic [33:0]                 chip_head;
 
   assign push       = accept && (strobe ? slot_config_valid : receiving);
+  assign cut        = push && slot_abort;
   assign chip_valid = (fifo_count != '0);
   assign chip_head  = fifo_entry[fifo_read];
   assign pop        = chip_valid && chip_ready;
+  assign read_next  = pop ? fifo_next(fifo_read) : fifo_read;
+
+  // dropped slot's words
+  assign first_popped  = pop && (fifo_read == first_entry);
+  assign write_index   = !cut                           ? fifo_write
+                       : (first_waiting && !first_popped) ? first_entry
+                       :                                    read_next;
+  assign kept          = (write_index >= read_next) ? {1'b0, write_index - read_next}
+                       : (FIFO_INDEX + 1)'(FIFO_DEPTH) - {1'b0, read_next} + {1'b0, write_index};
+  assign chip_replaced = cut && first_waiting && (first_entry == fifo_read) && !first_popped;
 
   always_ff @(posedge clk) begin
     if (push) begin
-      fifo_entry[fifo_write] <= {strobe, !strobe && chip_last, input_data};
+      fifo_entry[write_index] <= {strobe, !strobe && chip_last, input_data};
     end
   end
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      fifo_write <= '0;
-      fifo_read  <= '0;
-      fifo_count <= '0;
+      fifo_write    <= '0;
+      fifo_read     <= '0;
+      fifo_count    <= '0;
+      first_entry   <= '0;
+      first_waiting <= 1'b0;
     end else begin
+      fifo_read <= read_next;
+
       if (push) begin
-        fifo_write <= fifo_write + 1'b1;
-      end
-      if (pop) begin
-        fifo_read <= fifo_read + 1'b1;
+        fifo_write <= fifo_next(write_index);
       end
-      if (push && !pop) begin
+
+      if (cut) begin
+        fifo_count <= kept + 1'b1;
+      end else if (push && !pop) begin
         fifo_count <= fifo_count + 1'b1;
       end else if (pop && !push) begin
         fifo_count <= fifo_count - 1'b1;
       end
+
+      if (push && strobe) begin
+        first_entry   <= write_index;
+        first_waiting <= 1'b1;
+      end else if (first_popped) begin
+        first_waiting <= 1'b0;
+      end
     end
   end
 
+  // Never a push into a full FIFO
+  /* verilator lint_off SYNCASYNCNET */
+  assert property (@(posedge clk) disable iff (!core_rst_n)
+                   !push || cut || pop || (fifo_count != (FIFO_INDEX + 1)'(FIFO_DEPTH)));
+  /* verilator lint_on SYNCASYNCNET */
+
   // ----------------------------------------------------------------------------
   // Descriptor pipeline
   // ----------------------------------------------------------------------------
@@ -604,19 +652,20 @@ module roughy_irc
   logic [9:0]                             dpcch_bits;
 
   channel_estimator u_estimator (
-    .clk        (estimator_clk),
-    .rst_n      (core_rst_n),
-    .chip_valid (chip_valid),
-    .chip_ready (chip_ready),
-    .chip_data  (chip_head[31:0]),
-    .chip_first (chip_head[33]),
-    .chip_last  (chip_head[32]),
-    .chip_abort (1'b0),
-    .desc_in    (receive_desc),
-    .done       (estimate_done),
-    .h_re       (h_re),
-    .h_im       (h_im),
-    .dpcch_bits (dpcch_bits)
+    .clk           (estimator_clk),
+    .rst_n         (core_rst_n),
+    .chip_valid    (chip_valid),
+    .chip_ready    (chip_ready),
+    .chip_data     (chip_head[31:0]),
+    .chip_first    (chip_head[33]),
+    .chip_last     (chip_head[32]),
+    .chip_abort    (1'b0),
+    .chip_replaced (chip_replaced),
+    .desc_in       (receive_desc),
+    .done          (estimate_done),
+    .h_re          (h_re),
+    .h_im          (h_im),
+    .dpcch_bits    (dpcch_bits)
   );
 
   // ----------------------------------------------------------------------------
