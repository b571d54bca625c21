--- a/rtl/ctr_sync.sv
+++ b/rtl/ctr_sync.sv
@@ -3,6 +3,7 @@
 module ctr_sync #(
   parameter int WIDTH = 1,
   parameter logic [WIDTH-1:0] RESET_VALUE = '0,
+  parameter bit RESET_FIRST = 1'b1,
   parameter bit RESET_OUTPUT = 1'b1
 ) (
   input  logic             clk,
@@ -13,10 +14,16 @@
 
   logic [WIDTH-1:0] meta;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
-      meta <= RESET_VALUE;
-    else
+  // A first stage without reset samples a reset level as data, so the clear leaves the output at a clock edge.
+  if (RESET_FIRST) begin : g_first_reset
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n)
+        meta <= RESET_VALUE;
+      else
+        meta <= d;
+    end
+  end else begin : g_first_free
+    always_ff @(posedge clk)
       meta <= d;
   end
 
--- a/rtl/davos_ctr.sv
+++ b/rtl/davos_ctr.sv
@@ -109,14 +109,17 @@
     .q(port_rst_sync)
   );
 
-  // The configuration registers sit in the core clock but belong to the register port reset.
+  // The configuration registers sit in the core clock but belong to the register port reset. The reset is
+  // sampled as data, so the words clear just after a clk edge and every read at one edge sees one value of them.
   ctr_sync #(
     .WIDTH(1),
-    .RESET_VALUE(1'b0)
+    .RESET_VALUE(1'b0),
+    .RESET_FIRST(1'b0),
+    .RESET_OUTPUT(1'b0)
   ) u_cfg_reset_sync (
     .clk(clk),
-    .rst_n(reg_rst_n),
-    .d(1'b1),
+    .rst_n(1'b1),
+    .d(reg_rst_n),
     .q(cfg_rst_sync)
   );
 
