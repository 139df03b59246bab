# Deliberate test fault, not a fix: the fabric reset clears CREDIT_WAIT
# expect: credit_wait fabric reset
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -6,6 +6,7 @@
 module core_registers (
     input  logic        clk,
     input  logic        core_reset,
+    input  logic        fabric_reset,
     input  logic        scan_en,
 
     input  logic        bridge_request,
@@ -98,7 +99,7 @@
     // no error_set stage, and cleared through its data input in every cycle
     // of the core reset, since the flop has no reset pin.
     always_ff @(posedge clk) begin
-        credit_wait_flag <= !core_reset && (credit_wait || (credit_wait_flag && !credit_wait_clear));
+        credit_wait_flag <= !core_reset && !fabric_reset && (credit_wait || (credit_wait_flag && !credit_wait_clear));
     end
 
     // ------------------------------------------------------------------------
--- a/rtl/host_unit.sv
+++ b/rtl/host_unit.sv
@@ -115,6 +115,7 @@
         .event_restore      (event_restore),
         .error_set          (error_set),
         .credit_wait        (credit_wait),
+        .fabric_reset       (fabric_reset),
         .slot_select        (slot_select),
         .slot_status        (slot_status),
         .num_banks          (num_banks)
