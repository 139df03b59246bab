# Deliberate test fault, not a fix: CREDIT_WAIT is set only in the first cycle of a credit wait, so a clear during the wait wins
# expect: credit_wait set over clear
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -71,6 +71,7 @@
     logic [5:0] error_clear;
     logic       credit_wait_flag;
     logic       credit_wait_clear;
+    logic       credit_wait_seen;
     logic       clear_counters;
 
     assign clear_counters = write_access && bridge_index == CONTROL_INDEX && bridge_wdata[1];
@@ -98,7 +99,8 @@
     // no error_set stage, and cleared through its data input in every cycle
     // of the core reset, since the flop has no reset pin.
     always_ff @(posedge clk) begin
-        credit_wait_flag <= !core_reset && (credit_wait || (credit_wait_flag && !credit_wait_clear));
+        credit_wait_flag <= !core_reset && ((credit_wait && !credit_wait_seen) || (credit_wait_flag && !credit_wait_clear));
+        credit_wait_seen <= credit_wait;
     end
 
     // ------------------------------------------------------------------------
