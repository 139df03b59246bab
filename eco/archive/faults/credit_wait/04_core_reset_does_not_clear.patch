# Deliberate test fault, not a fix: the core reset does not clear CREDIT_WAIT
# expect: credit_wait core reset
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -98,7 +98,7 @@
     // no error_set stage, and cleared through its data input in every cycle
     // of the core reset, since the flop has no reset pin.
     always_ff @(posedge clk) begin
-        credit_wait_flag <= !core_reset && (credit_wait || (credit_wait_flag && !credit_wait_clear));
+        credit_wait_flag <= credit_wait || (credit_wait_flag && !credit_wait_clear);
     end
 
     // ------------------------------------------------------------------------
