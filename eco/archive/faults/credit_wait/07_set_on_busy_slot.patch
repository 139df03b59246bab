# Deliberate test fault, not a fix: CREDIT_WAIT is also set for a snapshot-due STEP of a busy slot
# expect: credit_wait no false set: snapshot-due STEP for a busy slot
--- a/rtl/issue_stage.sv
+++ b/rtl/issue_stage.sv
@@ -202,7 +202,7 @@
     assign error_restore_slot = restore_drop;
 
     // A snapshot-due STEP that would issue in this cycle but for the credit
-    assign credit_wait = idle & (op == OP_STEP) & lookup_entry.active & ~generator_valid & ~restore_active & due & ~credit_ok;
+    assign credit_wait = desc_valid & in_range & (op == OP_STEP) & lookup_entry.active & ~generator_valid & ~restore_active & due & ~credit_ok;
 
     // ------------------------------------------------------------------------
     // Beat generator
