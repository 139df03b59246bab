# Version field bit 2 from 1 to 0 (ID_VERSION 8'h04 to 8'h00) and the ID that the testbench expects
--- a/rtl/host_ahb_slave.sv
+++ b/rtl/host_ahb_slave.sv
@@ -29,7 +29,7 @@
 );
 
     localparam logic [23:0] ID_BLOCK = 24'h50_5343;
-    localparam logic [7:0]  ID_VERSION = 8'h04;
+    localparam logic [7:0]  ID_VERSION = 8'h00;
     localparam logic [9:0]  FIRST_CORE_INDEX = 10'd1;
     localparam logic [9:0]  LAST_CORE_INDEX = 10'd10;
 
--- a/tests/cases/id_register.hex
+++ b/tests/cases/id_register.hex
@@ -1,3 +1,3 @@
-// ID register: block code 505343 and version field 04 (specification,
+// ID register: block code 505343 and version field 00 (specification,
 // section 8.5), read by the testbench
-50534304
+50534300
