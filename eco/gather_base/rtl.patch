--- a/rtl/tile_row.v
+++ b/rtl/tile_row.v
@@ -56,11 +56,12 @@
     // Row registers
     // ------------------------------------------------------------------------
 
-    // Only this OR may follow the byte 0 select. The gather base adder will
-    // replace it and needs the slack, so the bank select waits for C1.
+    // A gather or scatter adds the base in the row field to byte 0, modulo
+    // 256. Only this adder may follow the byte 0 select, so the bank select
+    // waits for C1.
     always @(posedge clk) begin
-        read_row  <= gather_row | ({8{~cmd_rd_gather}} & cmd_rd_row);
-        write_row <= scatter_row | ({8{~cmd_wr_scatter}} & cmd_wr_row);
+        read_row  <= gather_row + cmd_rd_row;
+        write_row <= scatter_row + cmd_wr_row;
     end
 
     // ------------------------------------------------------------------------
