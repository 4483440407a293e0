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
--- a/tb/ipred_tb.sv
+++ b/tb/ipred_tb.sv
@@ -38,8 +38,8 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4950_5244;
 
-  // Release 1.1: base-layer revision 1, metal revision 0
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0100;
+  // Metal-only rehearsal on release 1.1: base-layer revision 1, metal revision 1
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
   // Configuration word {tile_h[12:0], tile_w[12:0], filter_en, bit10}
   localparam logic [27:0] CFG_DEFAULT = {13'h1000, 13'h1000, 1'b1, 1'b0};
