--- a/tb/ipred_tb.sv
+++ b/tb/ipred_tb.sv
@@ -34,9 +34,13 @@
   localparam logic [11:0] REG_BLOCK_COUNT = 12'h01C;
   localparam logic [11:0] REG_ACTIVE_CONFIG = 12'h020;
   localparam logic [11:0] REG_ACTIVE_TILE = 12'h024;
+  localparam logic [11:0] REG_REVISION = 12'h028;
 
   localparam logic [31:0] ID_VALUE = 32'h4950_5244;
 
+  // Release 1.1: base-layer revision 1, metal revision 0
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0100;
+
   // Configuration word {tile_h[12:0], tile_w[12:0], filter_en, bit10}
   localparam logic [27:0] CFG_DEFAULT = {13'h1000, 13'h1000, 1'b1, 1'b0};
 
@@ -1651,7 +1655,10 @@
     logic [31:0] value;
     logic [27:0] cfg;
     logic [27:0] alt;
-    logic [11:0] unused [8] = '{12'h028, 12'h02C, 12'h03C, 12'h104, 12'h204, 12'h404, 12'h804, 12'hFFC};
+    logic [11:0] unused [7] = '{12'h02C, 12'h03C, 12'h104, 12'h204, 12'h404, 12'h804, 12'hFFC};
+    logic [11:0] others [10] = '{REG_ID, REG_CONFIG, REG_TILE_WIDTH, REG_TILE_HEIGHT, REG_COMMIT, REG_STATUS,
+                                 REG_ERROR, REG_BLOCK_COUNT, REG_ACTIVE_CONFIG, REG_ACTIVE_TILE};
+    logic [31:0] others_before [10];
     bit saw_busy;
     cfg = first_config;
     alt = other_config(cfg);
@@ -1660,6 +1667,7 @@
 
     // reset values
     expect_reg(REG_ID, ID_VALUE, "reset value");
+    expect_reg(REG_REVISION, REVISION_VALUE, "reset value");
     expect_reg(REG_TILE_WIDTH, 32'h1000, "reset value");
     expect_reg(REG_TILE_HEIGHT, 32'h1000, "reset value");
     expect_reg(REG_ERROR, 32'h0, "reset value");
@@ -1669,7 +1677,7 @@
     expect_active(CFG_DEFAULT, "after reset");
 
     // unused addresses read 0 and ignore writes
-    for (int i = 0; i < 8; i++) begin
+    for (int i = 0; i < 7; i++) begin
       ahb_write(unused[i], 32'hFFFF_FFFF);
       expect_reg(unused[i], 32'h0, "unused address");
     end
@@ -1704,6 +1712,31 @@
     expect_active(CFG_DEFAULT, "ACTIVE after writes");
     poll_reg(REG_STATUS, 32'hFFFF_FFFD, 32'd1 << STATUS_IDLE, "STATUS after a write");
 
+    // REVISION keeps its value through writes, read back to back, and the
+    // writes change no other register
+    for (int i = 0; i < 10; i++) begin
+      ahb_read(others[i], others_before[i]);
+    end
+    ahb_acquire();
+    op_clear();
+    op_add(1'b1, REG_REVISION, 32'hFFFF_FFFF);
+    op_add(1'b0, REG_REVISION, '0);
+    op_add(1'b1, REG_REVISION, 32'h0000_0000);
+    op_add(1'b0, REG_REVISION + 12'h2, '0);
+    op_add(1'b1, REG_REVISION, ~REVISION_VALUE);
+    op_add(1'b0, REG_REVISION, '0);
+    ahb_run(1'b0);
+    ahb_release();
+    if (op_rdata[1] !== REVISION_VALUE || op_rdata[3] !== REVISION_VALUE || op_rdata[5] !== REVISION_VALUE) begin
+      error($sformatf("REVISION after writes: %08h %08h %08h, expected %08h", op_rdata[1], op_rdata[3], op_rdata[5],
+                      REVISION_VALUE));
+    end
+    ahb_write(REG_REVISION, 32'h0000_0001);
+    expect_reg(REG_REVISION, REVISION_VALUE, "REVISION after a write");
+    for (int i = 0; i < 10; i++) begin
+      expect_reg(others[i], others_before[i], "after writes to REVISION");
+    end
+
     // write and read of one register in consecutive transfers
     ahb_acquire();
     op_clear();
@@ -1827,6 +1860,10 @@
     end
     stray_pending = 5;
     wait (stray_pending == 0);
+    // The last event reaches ERROR through the status crossing some 10 hclk
+    // cycles later. It is waited for, or it would set STRAY_WB again after
+    // the clear below.
+    repeat (50) @(posedge hclk);
     expect_errors("STRAY_WB after clears during stray beats");
     ahb_write(REG_ERROR, 32'h1);
     expect_errors_cleared(3'b001);
