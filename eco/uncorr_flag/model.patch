--- a/model/mem_slice_model.sv
+++ b/model/mem_slice_model.sv
@@ -154,6 +154,11 @@
     int           clear_end [NUM_COUNTS];
     logic [31:0]  err_log [4];
     int           clear_seen [6];
+    logic [3:0]   flags;
+    logic [3:0]   flag_set [8];
+    logic [3:0]   flag_clear [8];
+    int           flag_clear_seen;
+    logic [3:0]   pub_flags = 4'd0;
 
     // for the testbench
     bit           op_ready_q = 1'b0;
@@ -171,6 +176,9 @@
     // control requests to the core (nonblocking from the control step)
     int           clear_request [6];
     int           clear_cycle [6];
+    int           flag_clear_request = 0;
+    int           flag_clear_cycle = 0;
+    logic [3:0]   flag_clear_bits = 4'd0;
 
     // ------------------------------------------------------------------------
     // Control domain state
@@ -198,6 +206,8 @@
     int          scratch_cycle = -100;
     bit          irq_q;
     bit          irq_exact = 1'b0;
+    bit          irq_mask;
+    int          mask_cycle = -100;
 
     initial begin
         for (int i = 0; i < 6; i++) begin
@@ -220,8 +230,13 @@
             for (int s = 0; s < 8; s++)
                 fab[t][s] = '0;
         end
-        for (int i = 0; i < 8; i++)
+        for (int i = 0; i < 8; i++) begin
             pending[i].valid = 1'b0;
+            flag_set[i] = 4'd0;
+            flag_clear[i] = 4'd0;
+        end
+        flags = 4'd0;
+        flag_clear_seen = 0;
         for (int g = 0; g < NUM_AGEN; g++)
             gen[g].started = 1'b0;
         synced = 1'b0;
@@ -238,6 +253,7 @@
         rresp_exact = 1'b1;
         scratch = 32'd0;
         irq_q = 1'b0;
+        irq_mask = 1'b0;
     end
 
     // ------------------------------------------------------------------------
@@ -447,6 +463,12 @@
                 err_log[t] = 32'd0;
             for (int i = 0; i < 6; i++)
                 clear_seen[i] = clear_request[i];
+            flags = 4'd0;
+            for (int i = 0; i < 8; i++) begin
+                flag_set[i] = 4'd0;
+                flag_clear[i] = 4'd0;
+            end
+            flag_clear_seen = flag_clear_request;
             ready_at = 32'h3FFF_FFFF;
             if (!reset_next) begin
                 reset_exit = n + 1;
@@ -475,6 +497,16 @@
                 end
             end
 
+            // Flags at the edge that ends cycle n: a read sets its flag when
+            // its data is on the stream, and a set wins over a clear.
+            if (flag_clear_seen != flag_clear_request) begin
+                flag_clear_seen = flag_clear_request;
+                flag_clear[flag_clear_cycle % 8] |= flag_clear_bits;
+            end
+            flags = (flags & ~flag_clear[n % 8]) | flag_set[n % 8];
+            flag_clear[n % 8] = 4'd0;
+            flag_set[n % 8] = 4'd0;
+
             // operation in issue
             reads.delete();
             writes.delete();
@@ -593,6 +625,7 @@
                     if (corrected)
                         count_event(CNT_CORR + t, n);
                     if (uncorrectable) begin
+                        flag_set[(n + READ_LAG) % 8][t] = 1'b1;
                         count_event(CNT_UNCORR + t, n);
                         err_log[t] = {1'b1, 22'd0, read_win.bank, rows[t]};
                     end
@@ -639,6 +672,7 @@
         end
         for (int t = 0; t < 4; t++)
             pub_log[t] <= err_log[t];
+        pub_flags <= flags;
         if (reset_next && !reset_now)
             reset_entry <= n + 1;
         ready_from <= ready_at;
@@ -679,11 +713,13 @@
         int          tile;
         bit          any_uncorr;
         bit          irq_settled;
+        bit          masked;
 
         h = ctl_cyc;
         s = cyc;
         reset_next = !ctl_stage1;
         ctl_stage1 = ctl_rst_n;
+        masked = irq_mask;
 
         if (!ctl_rst) begin
             aw_hs = axi_awvalid && !aw_held && !bvalid_q;
@@ -715,7 +751,6 @@
                 bresp_exact = 1'b1;
                 if (is_core_register(offset) && core_copy) begin
                     bresp_q = 2'd2;
-                    bresp_exact = (offset != 12'h060);
                 end else begin
                     bresp_q = 2'd0;
                     case (offset)
@@ -738,6 +773,21 @@
                             clear_request[2+tile] <= clear_request[2+tile] + 1;
                             clear_cycle[2+tile] <= s + 1;
                         end
+
+                        // cleared at the end of the second clk cycle of
+                        // the cycle in which bvalid rises
+                        12'h060: begin
+                            if (w_strb[0] && w_data[3:0] != 4'd0) begin
+                                flag_clear_request <= flag_clear_request + 1;
+                                flag_clear_bits <= w_data[3:0];
+                                flag_clear_cycle <= s + 2;
+                            end
+                        end
+                        12'h064: begin
+                            if (w_strb[0])
+                                irq_mask = w_data[0];
+                            mask_cycle = h + 1;
+                        end
                         default: ;
                     endcase
                 end
@@ -753,8 +803,6 @@
                 rdata_q = 32'd0;
                 if (is_core_register(offset) && core_copy) begin
                     rresp_q = 2'd2;
-                    rresp_exact = (offset != 12'h060);
-                    rdata_mask = (offset != 12'h060) ? 32'hFFFF_FFFF : 32'd0;
                 end else begin
                     case (offset)
                         12'h000:
@@ -794,6 +842,13 @@
                             if (!counter_exact(CNT_UNCORR + tile, s))
                                 rdata_mask = 32'd0;
                         end
+                        12'h060:
+                            rdata_q = {28'd0, pub_flags};
+                        12'h064: begin
+                            rdata_q = {31'd0, irq_mask};
+                            if (h >= mask_cycle - 1 && h <= mask_cycle + 1)
+                                rdata_mask = 32'd0;
+                        end
                         default: ;
                     endcase
                 end
@@ -818,13 +873,14 @@
             bvalid_q = 1'b0;
             rvalid_q = 1'b0;
             scratch = 32'd0;
+            irq_mask = 1'b0;
             irq_q = 1'b0;
             irq_exact = 1'b1;
         end else begin
             if (ctl_rst)
                 ctl_exit = h + 1;
-            irq_q = any_uncorr;
-            irq_exact = irq_settled && (h + 1 >= ctl_exit + 4);
+            irq_q = any_uncorr && !masked;
+            irq_exact = (irq_settled || masked) && (h + 1 >= ctl_exit + 4);
         end
         ctl_rst = reset_next;
         ctl_cyc <= h + 1;
--- a/model/model_test.sv
+++ b/model/model_test.sv
@@ -232,6 +232,10 @@
         offer(570, single(2, 1, 1, 200, 2, 0, 2, 38));
         offer(571, single(1, 1, 1, 200, 5, 0, 0, 0));
         at_cycle(582);
+        if (model.flags != 4'h0) begin
+            errors++;
+            $display("MISMATCH flags %h in 582, before the edge that sets them", model.flags);
+        end
         for (int t = 0; t < 4; t++) begin
             flipped = data[t];
             for (int w = 0; w < 8; w++)
@@ -356,6 +360,52 @@
         axi_bready = 1'b1;
         axi_rready = 1'b1;
 
+        // UERR_FLAGS write of 0x5 taken at the ctl_clk edge that ends 902:
+        // bvalid rises in 903 and the flags clear at the edge that ends 904.
+        // IRQ_MASK write taken at the edge that ends 908: irq falls in 911.
+        if (model.flags != 4'hF) begin
+            errors++;
+            $display("MISMATCH flags %h after the uncorrectable reads", model.flags);
+        end
+        at_cycle(901);
+        axi_awvalid = 1'b1;
+        axi_wvalid = 1'b1;
+        axi_awaddr = 12'h060;
+        axi_wdata = 32'h5;
+        axi_wstrb = 4'hF;
+        at_cycle(903);
+        axi_awvalid = 1'b0;
+        axi_wvalid = 1'b0;
+        at_cycle(904);
+        if (model.flags != 4'hF || axi_bvalid !== 1'b1) begin
+            errors++;
+            $display("MISMATCH flags %h bvalid %b in 904", model.flags, axi_bvalid);
+        end
+        at_cycle(905);
+        if (model.flags != 4'hA) begin
+            errors++;
+            $display("MISMATCH flags %h in 905", model.flags);
+        end
+        at_cycle(907);
+        axi_awvalid = 1'b1;
+        axi_wvalid = 1'b1;
+        axi_awaddr = 12'h064;
+        axi_wdata = 32'h1;
+        axi_wstrb = 4'h1;
+        at_cycle(909);
+        axi_awvalid = 1'b0;
+        axi_wvalid = 1'b0;
+        at_cycle(910);
+        if (irq !== 1'b1) begin
+            errors++;
+            $display("MISMATCH irq low in 910");
+        end
+        at_cycle(911);
+        if (irq !== 1'b0) begin
+            errors++;
+            $display("MISMATCH irq high in 911 with the mask set");
+        end
+
         if (errors != 0)
             $fatal(1, "MODEL TEST FAIL (%0d)", errors);
         $display("MODEL TEST PASS");
