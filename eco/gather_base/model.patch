--- a/model/mem_slice_model.sv
+++ b/model/mem_slice_model.sv
@@ -575,7 +575,7 @@
                     bit corrected;
                     bit uncorrectable;
                     logic [255:0] data;
-                    rows[t] = read_win.addressed ? fab[t][read_win.addr][7:0] : read_win.row;
+                    rows[t] = read_win.addressed ? fab[t][read_win.addr][7:0] + read_win.row : read_win.row;
                     data = mem[t][read_win.bank][rows[t]];
                     corrected = 1'b0;
                     uncorrectable = 1'b0;
@@ -604,7 +604,7 @@
             if (write_win.valid) begin
                 write_commands++;
                 for (int t = 0; t < 4; t++) begin
-                    rows[t] = write_win.addressed ? fab[t][write_win.addr][7:0] : write_win.row;
+                    rows[t] = write_win.addressed ? fab[t][write_win.addr][7:0] + write_win.row : write_win.row;
                     mem[t][write_win.bank][rows[t]] = write_win.zero ? '0 : fab[t][write_win.stream];
                     for (int w = 0; w < 8; w++)
                         flip[t][write_win.bank][rows[t]][w] = inject_mask(write_win.inject, write_win.inject_pos);
--- a/model/model_test.sv
+++ b/model/model_test.sv
@@ -356,6 +356,42 @@
         axi_bready = 1'b1;
         axi_rready = 1'b1;
 
+        // Gather base: WRITE bank B row 0 issues in 1015. GATHER with base 1
+        // on byte 0 0xFF issues in 1016 and reads row 0 in 1022. SCATTER
+        // with base 0x80 on byte 0 0x81+t issues in 1017 into row 1+t of
+        // bank A, and the READ of row 1 in 1018 shows it in tile 0 only.
+        offer(1010, single(2, 1, 1, 0, 2, 0, 0, 0));
+        offer(1011, single(3, 1, 1, 1, 5, 3, 0, 0));
+        offer(1012, single(4, 1, 0, 8'h80, 6, 4, 0, 0));
+        offer(1013, single(1, 1, 0, 1, 7, 0, 0, 0));
+        at_cycle(1015);
+        for (int t = 0; t < 4; t++) begin
+            data[t] = word_pattern(32'h5000_0000 * (t + 1));
+            set_stream(t, 2, data[t]);
+        end
+        @(negedge clk);
+        for (int t = 0; t < 4; t++) begin
+            set_stream(t, 2, '0);
+            set_stream(t, 3, 256'hFF);
+        end
+        @(negedge clk);
+        for (int t = 0; t < 4; t++) begin
+            set_stream(t, 3, '0);
+            set_stream(t, 4, 256'(8'h81 + t));
+            set_stream(t, 6, ~data[t]);
+        end
+        @(negedge clk);
+        for (int t = 0; t < 4; t++) begin
+            set_stream(t, 4, '0);
+            set_stream(t, 6, '0);
+        end
+        at_cycle(1022);
+        for (int t = 0; t < 4; t++)
+            check($sformatf("gather base tile %0d", t), out_stream(t, 5), data[t]);
+        at_cycle(1024);
+        for (int t = 0; t < 4; t++)
+            check($sformatf("scatter base tile %0d", t), out_stream(t, 7), (t == 0) ? ~data[t] : '0);
+
         if (errors != 0)
             $fatal(1, "MODEL TEST FAIL (%0d)", errors);
         $display("MODEL TEST PASS");
