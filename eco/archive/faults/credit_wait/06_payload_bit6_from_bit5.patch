# Deliberate test fault, not a fix: the bridge carries ahb_hwdata[5] as payload bit 6
# expect: credit_wait clear:
--- a/rtl/host_ahb_slave.sv
+++ b/rtl/host_ahb_slave.sv
@@ -157,7 +157,7 @@
     always_ff @(posedge payload_clk) begin
         bridge_index <= pending_index;
         bridge_write <= pending_write;
-        bridge_wdata <= ahb_hwdata[6:0];
+        bridge_wdata <= {ahb_hwdata[5], ahb_hwdata[5:0]};
     end
 
     // ------------------------------------------------------------------------
