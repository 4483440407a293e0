--- a/rtl/ipred_ahb.sv
+++ b/rtl/ipred_ahb.sv
@@ -35,9 +35,9 @@
   localparam logic [1:0]  CONFIG_RESET = 2'b10;
   localparam logic [12:0] TILE_RESET   = 13'd4096;
 
-  // Release 1.1: base layers 1, metal 0
+  // Metal-only rehearsal on release 1.1: base layers 1, metal 1
   localparam logic [7:0]  BASE_REVISION  = 8'h01;
-  localparam logic [7:0]  METAL_REVISION = 8'h00;
+  localparam logic [7:0]  METAL_REVISION = 8'h01;
 
   // Word addresses
   localparam logic [9:0] ADDR_ID            = 10'h000;
