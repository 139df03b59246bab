--- a/rtl/host_ahb_slave.sv
+++ b/rtl/host_ahb_slave.sv
@@ -29,7 +29,7 @@ module host_ahb_slave (
 );
 
     localparam logic [23:0] ID_BLOCK = 24'h50_5343;
-    localparam logic [7:0]  ID_VERSION = 8'h02;
+    localparam logic [7:0]  ID_VERSION = 8'h00;
     localparam logic [9:0]  FIRST_CORE_INDEX = 10'd1;
     localparam logic [9:0]  LAST_CORE_INDEX = 10'd10;
 
