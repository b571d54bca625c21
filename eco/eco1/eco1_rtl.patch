--- a/rtl/ctr_sync.sv
+++ b/rtl/ctr_sync.sv
@@ -2,7 +2,8 @@
 
 module ctr_sync #(
   parameter int WIDTH = 1,
-  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
+  parameter bit RESET_OUTPUT = 1'b1
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -13,13 +14,23 @@
   logic [WIDTH-1:0] meta;
 
   always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+    if (!rst_n)
       meta <= RESET_VALUE;
-      q <= RESET_VALUE;
-    end else begin
+    else
       meta <= d;
-      q <= meta;
+  end
+
+  // An output stage without reset passes an asynchronous clear of the first stage on at a clock edge.
+  if (RESET_OUTPUT) begin : g_output_reset
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n)
+        q <= RESET_VALUE;
+      else
+        q <= meta;
     end
+  end else begin : g_output_free
+    always_ff @(posedge clk)
+      q <= meta;
   end
 
 endmodule
--- a/rtl/davos_ctr.sv
+++ b/rtl/davos_ctr.sv
@@ -417,14 +417,17 @@
   logic [ENGINES*CONTEXTS-1:0] lane_enable;
 
   // The enables clear asynchronously with the register port reset, so they are synchronized
-  // before they steer the lanes. The synchronizer has no reset of its own, which keeps the
-  // enables valid through a core reset, so the lanes can open as soon as it ends.
+  // before they steer the lanes. The first stage clears with the configuration, and the output
+  // stage passes that on at the next clk edge, so the lanes close one edge after the reset falls
+  // and every lane decision in a cycle sees one value. Neither stage takes the core reset, which
+  // keeps the enables valid through it, so the lanes can open as soon as it ends.
   ctr_sync #(
     .WIDTH(ENGINES * CONTEXTS),
-    .RESET_VALUE('0)
+    .RESET_VALUE('0),
+    .RESET_OUTPUT(1'b0)
   ) u_enable_sync (
     .clk(clk),
-    .rst_n(1'b1),
+    .rst_n(cfg_rst_n),
     .d(context_enable),
     .q(lane_enable)
   );
