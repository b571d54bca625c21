--- a/rtl/davos_ctr.sv
+++ b/rtl/davos_ctr.sv
@@ -416,15 +416,15 @@
   logic [ENGINES*CONTEXTS-1:0] context_enable;
   logic [ENGINES*CONTEXTS-1:0] lane_enable;
 
-  // The enables clear asynchronously with the register port reset, so they are synchronized
-  // before they steer the lanes. The synchronizer has no reset of its own, which keeps the
-  // enables valid through a core reset, so the lanes can open as soon as it ends.
+  // The enables are synchronized before they steer the lanes. The synchronizer takes the
+  // configuration reset, so the lanes close for every context as the reset falls, and it keeps
+  // the enables through a core reset, so the lanes can open as soon as that ends.
   ctr_sync #(
     .WIDTH(ENGINES * CONTEXTS),
     .RESET_VALUE('0)
   ) u_enable_sync (
     .clk(clk),
-    .rst_n(1'b1),
+    .rst_n(cfg_rst_n),
     .d(context_enable),
     .q(lane_enable)
   );
