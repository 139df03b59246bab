# Deliberate test fault, not a fix: the bit-6 payload flop is cleared by the fabric reset
# expect: credit_wait clear racing a fabric reset
--- a/rtl/host_ahb_slave.sv
+++ b/rtl/host_ahb_slave.sv
@@ -157,7 +157,14 @@
     always_ff @(posedge payload_clk) begin
         bridge_index <= pending_index;
         bridge_write <= pending_write;
-        bridge_wdata <= ahb_hwdata[6:0];
+        bridge_wdata[5:0] <= ahb_hwdata[5:0];
+    end
+
+    always_ff @(posedge payload_clk or posedge fabric_reset) begin
+        if (fabric_reset)
+            bridge_wdata[6] <= 1'b0;
+        else
+            bridge_wdata[6] <= ahb_hwdata[6];
     end
 
     // ------------------------------------------------------------------------
