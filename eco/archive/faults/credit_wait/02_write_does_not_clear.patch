# Deliberate test fault, not a fix: a write of 1 to ERROR bit 6 does not clear CREDIT_WAIT
# expect: credit_wait clear: a write of 1 to bit 6 left CREDIT_WAIT set
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -98,7 +98,7 @@
     // no error_set stage, and cleared through its data input in every cycle
     // of the core reset, since the flop has no reset pin.
     always_ff @(posedge clk) begin
-        credit_wait_flag <= !core_reset && (credit_wait || (credit_wait_flag && !credit_wait_clear));
+        credit_wait_flag <= !core_reset && (credit_wait || credit_wait_flag);
     end
 
     // ------------------------------------------------------------------------
