diff -ru a/rtl/jfe_pkg.sv b/rtl/jfe_pkg.sv
--- a/rtl/jfe_pkg.sv
+++ b/rtl/jfe_pkg.sv
@@ -53,6 +53,7 @@
   localparam logic [15:0] REG_CPL_DROP_ID = 16'h0030;
   localparam logic [15:0] REG_ERROR_COUNT = 16'h0034;
   localparam logic [15:0] REG_CHECKPOINTS = 16'h0038;
+  localparam logic [15:0] REG_CAPABILITY = 16'h003C;
 
   localparam logic [31:0] ID_VALUE = 32'h4A46_4501;
 
diff -ru a/rtl/jfe_regs.sv b/rtl/jfe_regs.sv
--- a/rtl/jfe_regs.sv
+++ b/rtl/jfe_regs.sv
@@ -149,6 +149,7 @@
       jfe_pkg::REG_CPL_DROP_ID: read_value = {25'd0, cpl_drop_id_copy};
       jfe_pkg::REG_ERROR_COUNT: read_value = {16'd0, errors_copy};
       jfe_pkg::REG_CHECKPOINTS: read_value = {16'd0, checkpoints_copy};
+      jfe_pkg::REG_CAPABILITY: read_value = {28'd0, 4'(jfe_pkg::SLOTS_DEFAULT)};
       default: read_value = 32'd0;
     endcase
   end
