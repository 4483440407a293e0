--- a/rtl/ipred_ahb.sv
+++ b/rtl/ipred_ahb.sv
@@ -35,6 +35,10 @@
   localparam logic [1:0]  CONFIG_RESET = 2'b10;
   localparam logic [12:0] TILE_RESET   = 13'd4096;
 
+  // Release 1.1: base layers 1, metal 0
+  localparam logic [7:0]  BASE_REVISION  = 8'h01;
+  localparam logic [7:0]  METAL_REVISION = 8'h00;
+
   // Word addresses
   localparam logic [9:0] ADDR_ID            = 10'h000;
   localparam logic [9:0] ADDR_CONFIG        = 10'h001;
@@ -46,6 +50,7 @@
   localparam logic [9:0] ADDR_BLOCK_COUNT   = 10'h007;
   localparam logic [9:0] ADDR_ACTIVE_CONFIG = 10'h008;
   localparam logic [9:0] ADDR_ACTIVE_TILE   = 10'h009;
+  localparam logic [9:0] ADDR_REVISION      = 10'h00A;
 
   localparam int STATUS_WIDTH = 66;
 
@@ -327,6 +332,15 @@
     end
   end
 
+  // Revision from tie cells
+  logic [15:0] revision;
+
+  ipred_revision #(
+    .VALUE ({BASE_REVISION, METAL_REVISION})
+  ) u_revision (
+    .revision (revision)
+  );
+
   // Read data
   // A read returns the bank as it stands after every earlier write, so the
   // writes still in the data phase or in the write buffer are forwarded.
@@ -361,6 +375,7 @@
       ADDR_BLOCK_COUNT:   read_value = status_block_count;
       ADDR_ACTIVE_CONFIG: read_value = {30'd0, status_active_config};
       ADDR_ACTIVE_TILE:   read_value = {3'd0, status_active_height, 3'd0, status_active_width};
+      ADDR_REVISION:      read_value = {16'd0, revision};
       default:            read_value = 32'd0;
     endcase
   end
