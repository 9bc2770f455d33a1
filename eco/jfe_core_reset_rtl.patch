diff -ru a/rtl/jfe.sv b/rtl/jfe.sv
--- a/rtl/jfe.sv
+++ b/rtl/jfe.sv
@@ -61,6 +61,7 @@
   // resets
   logic                                rst_core;
   logic                                rst_reg;
+  logic                                rst_reg_core;
   logic                                rst_core_ports;
   logic                                rst_reg_ports;
 
@@ -228,6 +229,17 @@
     .rst_ports (rst_reg_ports)
   );
 
+  // the register reset pin seen by the core clock, for what only a reset of
+  // both domains clears
+  /* verilator lint_off PINCONNECTEMPTY */
+  jfe_reset_sync u_reg_reset_core (
+    .clk       (clk_core),
+    .rst_n_in  (rst_reg_n),
+    .rst       (rst_reg_core),
+    .rst_ports ()
+  );
+  /* verilator lint_on PINCONNECTEMPTY */
+
   // handshake outputs are held low in reset
   assign upd_ready = upd_ready_raw & ~rst_core_ports;
   assign ack_valid = ack_valid_raw & ~rst_core_ports;
@@ -241,6 +253,7 @@
   jfe_regs u_regs (
     .clk_reg            (clk_reg),
     .rst_reg            (rst_reg),
+    .rst_reg_core       (rst_reg_core),
     .reg_req            (reg_req),
     .reg_ack            (reg_ack_raw),
     .reg_write          (reg_write),
diff -ru a/rtl/jfe_cdc_handshake.sv b/rtl/jfe_cdc_handshake.sv
--- a/rtl/jfe_cdc_handshake.sv
+++ b/rtl/jfe_cdc_handshake.sv
@@ -13,6 +13,7 @@
 
   input  logic             dst_clk,
   input  logic             dst_rst,
+  input  logic             dst_hold,
   output logic             dst_valid,
   output logic [WIDTH-1:0] dst_data,
   output logic             dst_stale,
@@ -97,7 +98,7 @@
   );
 
   assign destination_settled = destination_settle[STAGES];
-  assign capture = request_seen & ~acknowledge & ~take & destination_settled;
+  assign capture = request_seen & ~acknowledge & ~take & destination_settled & ~dst_hold;
 
   always_ff @(posedge dst_clk) begin
     if (dst_rst) begin
@@ -107,7 +108,8 @@
     end
   end
 
-  // a request seen high before the line is first seen low after a reset is stale
+  // a request seen high before the line is first seen low after a reset and
+  // its hold is stale
   always_ff @(posedge dst_clk) begin
     if (dst_rst) begin
       take <= 1'b0;
@@ -129,7 +131,7 @@
         acknowledge <= 1'b0;
       end
 
-      if (take || (destination_settled && !request_seen)) begin
+      if (take || (destination_settled && !request_seen && !dst_hold)) begin
         stale_pending <= 1'b0;
       end
     end
diff -ru a/rtl/jfe_regs.sv b/rtl/jfe_regs.sv
--- a/rtl/jfe_regs.sv
+++ b/rtl/jfe_regs.sv
@@ -1,6 +1,7 @@
 module jfe_regs (
   input  logic        clk_reg,
   input  logic        rst_reg,
+  input  logic        rst_reg_core,
   input  logic        reg_req,
   output logic        reg_ack,
   input  logic        reg_write,
@@ -36,6 +37,13 @@
   // the next one.
   localparam int SNAPSHOT_SETTLE = 48;
 
+  // A core reset can be shorter than one clk_reg cycle, so the core reports
+  // it for 48 more clk_core cycles, over four clk_reg cycles at either grade.
+  // The register side sees the report within three clk_reg cycles, and any
+  // command that it starts before then reaches the command crossing's core
+  // side while the report still holds that side off.
+  localparam int CORE_RESET_HOLD = 48;
+
   // register side state
   logic                     control_enable;
   logic [3:0]               shadow_reserve;
@@ -82,6 +90,9 @@
   logic [SNAPSHOT_BITS-1:0] snapshot_data;
 
   // core side state
+  logic [5:0]               core_reset_count;
+  logic                     core_reset_report;
+
   logic                     config_valid;
   logic [CONFIG_BITS-1:0]   config_data;
   logic                     config_needed;
@@ -98,23 +109,39 @@
   logic                     fill_drop_seen;
   logic                     cpl_drop_seen;
   logic                     error_seen;
+  logic [2:0]               event_seen;
+  logic [2:0]               event_held;
+  logic [2:0]               event_sent;
   logic                     snapshot_busy;
   logic                     snapshot_start;
+  logic                     snapshot_done;
 
   /* verilator lint_off UNUSEDSIGNAL */
   logic                     config_done;
   logic                     config_result;
   logic                     config_stale;
-  logic                     snapshot_done;
   logic                     snapshot_result;
   logic                     snapshot_stale;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // core reset report
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      core_reset_count <= 6'(CORE_RESET_HOLD);
+      core_reset_report <= 1'b1;
+    end else begin
+      if (core_reset_count != 6'd0) begin
+        core_reset_count <= core_reset_count - 6'd1;
+      end
+      core_reset_report <= core_reset_count != 6'd0;
+    end
+  end
+
   // core state seen from the register side
   jfe_sync_bit u_core_reset_sync (
     .clk (clk_reg),
     .rst (rst_reg),
-    .d   (rst_core),
+    .d   (core_reset_report),
     .q   (core_in_reset)
   );
 
@@ -195,7 +222,7 @@
 
   // interrupt status
   assign irq_clear = (write_access && reg_addr == jfe_pkg::REG_IRQ_STATUS) ? reg_wdata[2:0] : 3'd0;
-  assign irq_set = (snapshot_valid && !core_in_reset) ? snapshot_data[SNAPSHOT_BITS-1 -: 3] : 3'd0;
+  assign irq_set = snapshot_valid ? snapshot_data[SNAPSHOT_BITS-1 -: 3] : 3'd0;
 
   always_ff @(posedge clk_reg) begin
     if (rst_reg) begin
@@ -230,6 +257,7 @@
     .src_result (config_result),
     .dst_clk    (clk_core),
     .dst_rst    (rst_core),
+    .dst_hold   (1'b0),
     .dst_valid  (config_valid),
     .dst_data   (config_data),
     .dst_stale  (config_stale),
@@ -285,6 +313,7 @@
     .src_result (command_result),
     .dst_clk    (clk_core),
     .dst_rst    (rst_core),
+    .dst_hold   (core_reset_report),
     .dst_valid  (command_valid),
     .dst_data   (command_data),
     .dst_stale  (command_stale),
@@ -360,6 +389,27 @@
     end
   end
 
+  // Events that a core reset cuts are held for the first snapshot after it:
+  // those not yet sent, those of a snapshot in flight, which the reset
+  // withdraws, and one registered at the edge before the reset. Only a reset
+  // of both domains clears them.
+  assign event_seen = {fill_drop_seen, cpl_drop_seen, error_seen};
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core && rst_reg_core) begin
+      event_held <= '0;
+      event_sent <= '0;
+    end else if (rst_core) begin
+      event_held <= event_held | event_seen | event_sent | {ev_fill_drop, ev_cpl_drop, ev_error};
+      event_sent <= '0;
+    end else if (snapshot_start) begin
+      event_held <= '0;
+      event_sent <= event_seen | event_held;
+    end else if (snapshot_done) begin
+      event_sent <= '0;
+    end
+  end
+
   // status snapshot to the register side
   jfe_cdc_handshake #(
     .WIDTH         (SNAPSHOT_BITS),
@@ -368,12 +418,13 @@
     .src_clk    (clk_core),
     .src_rst    (rst_core),
     .src_valid  (1'b1),
-    .src_data   ({fill_drop_seen, cpl_drop_seen, error_seen, checkpoints, errors, cpl_drop_id, cpl_drops, fill_drops, st_epoch, st_failed, st_armed}),
+    .src_data   ({event_seen | event_held, checkpoints, errors, cpl_drop_id, cpl_drops, fill_drops, st_epoch, st_failed, st_armed}),
     .src_busy   (snapshot_busy),
     .src_done   (snapshot_done),
     .src_result (snapshot_result),
     .dst_clk    (clk_reg),
     .dst_rst    (rst_reg),
+    .dst_hold   (1'b0),
     .dst_valid  (snapshot_valid),
     .dst_data   (snapshot_data),
     .dst_stale  (snapshot_stale),
