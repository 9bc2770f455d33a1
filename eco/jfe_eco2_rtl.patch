--- a/rtl/jfe.sv
+++ b/rtl/jfe.sv
@@ -80,6 +80,7 @@
   logic [WRITE_ID_BITS-1:0]            ev_cpl_drop_id;
   logic                                ev_error;
   logic                                checkpoint_sent;
+  logic                                packet_sent;
 
   // port handshakes before the reset gate
   logic                                upd_ready_raw;
@@ -596,6 +597,9 @@
     .crc       (crc)
   );
 
+  // a packet's CRC beat accepted by the fabric
+  assign packet_sent = flush_tvalid & flush_tready & flush_tlast;
+
   jfe_scoreboard u_scoreboard (
     .clk            (clk_core),
     .rst            (rst_core),
@@ -608,6 +612,7 @@
     .cpl_valid      (cpl_valid),
     .cpl_id         (cpl_id),
     .cpl_error      (cpl_error),
+    .packet_sent    (packet_sent),
     .epoch_busy     (epoch_busy),
     .epoch_error    (epoch_error),
     .epoch_clear    (epoch_clear),
--- a/rtl/jfe_scoreboard.sv
+++ b/rtl/jfe_scoreboard.sv
@@ -15,6 +15,8 @@
   input  logic [6:0]  cpl_id,
   input  logic        cpl_error,
 
+  input  logic        packet_sent,
+
   output logic [1:0]  epoch_busy,
   output logic [1:0]  epoch_error,
   input  logic [1:0]  epoch_clear,
@@ -83,6 +85,21 @@
   logic [2:0]          retire_count;
   logic                full_next;
 
+  logic                sent_q;
+  logic [6:0]          sent_span;
+  logic [6:0]          sent_span_next;
+  logic [6:0]          sent_span_held;
+  logic [RETIRE_WIDTH-1:0] sent_ahead [RETIRE_WIDTH+1];
+  logic [RETIRE_WIDTH-1:0] window_sent;
+  logic [RETIRE_WIDTH-1:0] window_sent_next;
+  logic                ckpt_alloc;
+  logic                ckpt_accept;
+  logic                ckpt_sent;
+  logic                ckpt_unsent;
+  logic                ckpt_ahead;
+  logic                ckpt_hold;
+  logic                ckpt_hold_error;
+
   // descriptor file
   jfe_rf_64x64 u_descriptors (
     .clk   (clk),
@@ -166,15 +183,52 @@
       busy_count[0] <= '0;
       busy_count[1] <= '0;
       epoch_error <= '0;
-      ckpt_done <= 1'b0;
-      ckpt_error <= 1'b0;
     end else begin
       for (int p = 0; p < 2; p++) begin
         busy_count[p] <= busy_count[p] + {6'd0, charge_parity[p]} - {6'd0, release_parity[p]};
         epoch_error[p] <= (epoch_error[p] & ~epoch_clear[p]) | (release_parity[p] & error_q);
       end
-      ckpt_done <= accept_q & (kind == jfe_pkg::KIND_CHECKPOINT);
-      ckpt_error <= accept_q & (kind == jfe_pkg::KIND_CHECKPOINT) & error_q;
+    end
+  end
+
+  // checkpoint done
+  // The checkpoint's payload is read from its dirty list until the CRC beat, so a completion that arrives before
+  // that beat is held and reported as the beat is accepted. One checkpoint is outstanding at a time, and at most
+  // one packet ahead of it can still have its CRC beat queued.
+  assign ckpt_alloc = allocate & ~alloc_counted;
+  assign ckpt_accept = accept_q & (kind == jfe_pkg::KIND_CHECKPOINT);
+  assign ckpt_sent = sent_q & ckpt_unsent & ~ckpt_ahead;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ckpt_unsent <= 1'b0;
+      ckpt_ahead <= 1'b0;
+      ckpt_hold <= 1'b0;
+      ckpt_hold_error <= 1'b0;
+      ckpt_done <= 1'b0;
+      ckpt_error <= 1'b0;
+    end else begin
+      if (ckpt_alloc) begin
+        ckpt_unsent <= 1'b1;
+        ckpt_ahead <= (occupancy - sent_span) != {6'd0, sent_q};
+      end else begin
+        if (ckpt_sent) begin
+          ckpt_unsent <= 1'b0;
+        end
+        if (sent_q) begin
+          ckpt_ahead <= 1'b0;
+        end
+      end
+
+      if (ckpt_accept && ckpt_unsent && !ckpt_sent) begin
+        ckpt_hold <= 1'b1;
+        ckpt_hold_error <= error_q;
+      end else if (ckpt_sent) begin
+        ckpt_hold <= 1'b0;
+      end
+
+      ckpt_done <= (ckpt_accept & (~ckpt_unsent | ckpt_sent)) | (ckpt_hold & ckpt_sent);
+      ckpt_error <= (ckpt_accept & (~ckpt_unsent | ckpt_sent) & error_q) | (ckpt_hold & ckpt_sent & ckpt_hold_error);
     end
   end
 
@@ -214,10 +268,10 @@
     end
   end
 
-  assign retire_mask[0] = window_done[0];
-  assign retire_mask[1] = retire_mask[0] & window_done[1];
-  assign retire_mask[2] = retire_mask[1] & window_done[2];
-  assign retire_mask[3] = retire_mask[2] & window_done[3];
+  assign retire_mask[0] = window_done[0] & window_sent[0];
+  assign retire_mask[1] = retire_mask[0] & window_done[1] & window_sent[1];
+  assign retire_mask[2] = retire_mask[1] & window_done[2] & window_sent[2];
+  assign retire_mask[3] = retire_mask[2] & window_done[3] & window_sent[3];
 
   assign retire_count = {2'd0, retire_mask[0]} + {2'd0, retire_mask[1]} + {2'd0, retire_mask[2]} + {2'd0, retire_mask[3]};
 
@@ -266,6 +320,41 @@
     end
   end
 
+  // sent entries
+  // An entry is retired only once its packet's CRC beat has been accepted. Only the newest two entries can still
+  // have beats queued, so a count of sent entries from the head gives each window slot a registered term, and the
+  // retire scan gains one AND gate a slot. The terms for every retire count are compared ahead of the scan, which
+  // then only selects among them, as it does for the window. The accepted CRC beat is registered at the east edge
+  // first.
+  assign sent_span_held = sent_span + {6'd0, sent_q};
+  assign sent_span_next = sent_span_held - {4'd0, retire_count};
+
+  always_comb begin
+    for (int k = 0; k <= RETIRE_WIDTH; k++) begin
+      for (int j = 0; j < RETIRE_WIDTH; j++) begin
+        sent_ahead[k][j] = sent_span_held > 7'(j + k);
+      end
+    end
+    window_sent_next = sent_ahead[0];
+    for (int k = 1; k <= RETIRE_WIDTH; k++) begin
+      if (retire_count == 3'(k)) begin
+        window_sent_next = sent_ahead[k];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sent_q <= 1'b0;
+      sent_span <= '0;
+      window_sent <= '0;
+    end else begin
+      sent_q <= packet_sent;
+      sent_span <= sent_span_next;
+      window_sent <= window_sent_next;
+    end
+  end
+
   // pointers
   // occupancy is a counter equal to tail - head and head_select the head decoded, both kept so that no
   // subtraction or decoder sits in front of the window
