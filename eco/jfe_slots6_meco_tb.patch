diff -ru a/tb/jfe_tb.sv b/tb/jfe_tb.sv
--- a/tb/jfe_tb.sv
+++ b/tb/jfe_tb.sv
@@ -26,6 +26,10 @@
   localparam int EARLY_LAST = 3;
   localparam int EARLY_POINTS = 4;
 
+  // The bench takes CAPABILITY's address from the Interface, not from the
+  // design's package, so that a decode at a wrong address is seen.
+  localparam logic [15:0] CAPABILITY_ADDRESS = 16'h003C;
+
   // an update that needs a shadow waits for at most two pages of 130 beats
   localparam int SHADOW_WAIT_MAX = 2 * 2 * (PAGE_BEATS + 2) + 48;
 
@@ -2815,12 +2819,14 @@
 
   task automatic test_regs();
     logic [31:0] value;
-    logic [15:0] unmapped [6] = '{16'h003C, 16'h0040, 16'h0080, 16'h0100, 16'h4000, 16'hFFFC};
-    logic [15:0] readonly [9] = '{REG_ID, REG_STATUS, REG_EPOCH, REG_FILL_DROPS, REG_CPL_DROPS, REG_CPL_DROP_ID, REG_ERROR_COUNT, REG_CHECKPOINTS, REG_COMMAND};
-    logic [31:0] readonly_value [9];
+    logic [15:0] unmapped [5] = '{16'h0040, 16'h0080, 16'h0100, 16'h4000, 16'hFFFC};
+    logic [15:0] readonly [10] = '{REG_ID, REG_STATUS, REG_EPOCH, REG_FILL_DROPS, REG_CPL_DROPS, REG_CPL_DROP_ID, REG_ERROR_COUNT, REG_CHECKPOINTS, REG_COMMAND, CAPABILITY_ADDRESS};
+    logic [31:0] readonly_value [10];
+    logic [15:0] neighbour;
 
     // reset values
     reg_expect(REG_ID, ID_VALUE, "ID");
+    reg_expect(CAPABILITY_ADDRESS, 32'(SLOTS), "CAPABILITY");
     reg_expect(REG_CONTROL, 1, "CONTROL reset value");
     reg_expect(REG_SHADOW_RESERVE, 2, "SHADOW_RESERVE reset value");
     reg_expect(REG_CLOSE_PAGES, 0, "CLOSE_PAGES reset value");
@@ -2875,6 +2881,16 @@
       reg_wr(unmapped[i], '1);
       reg_expect(unmapped[i], 0, "unmapped address");
     end
+
+    // Every byte address one bit away from CAPABILITY's that is not a register
+    // reads zero, so a decode that ignores an address bit is seen.
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      neighbour = CAPABILITY_ADDRESS ^ (16'd1 << bit_index);
+      if (neighbour > CAPABILITY_ADDRESS || neighbour[1:0] != 2'b00) begin
+        reg_wr(neighbour, '1);
+        reg_expect(neighbour, 0, "unmapped address beside CAPABILITY");
+      end
+    end
     reg_expect(REG_CONTROL, 1, "CONTROL after writes to unmapped addresses");
     reg_expect(REG_IRQ_ENABLE, 1, "IRQ_ENABLE after writes to unmapped addresses");
     arm();
