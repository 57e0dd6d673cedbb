--- a/tb/mem_slice_tb.sv
+++ b/tb/mem_slice_tb.sv
@@ -2107,6 +2107,180 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Gather and scatter rows of byte 0 plus base
+    // ------------------------------------------------------------------------
+
+    logic [255:0] shadow [4][2][256];
+
+    function automatic logic [63:0] op_based(int code, int delay, int bank, int base, int stream, int addr);
+        return op_single(code, delay, bank, base, stream, addr, 0, 0, 0);
+    endfunction
+
+    // A neighbor cycle carries another row, so that a tap one cycle off
+    // reads wrong data. It never replaces the row of another access.
+    function automatic void force_decoy(int cycle, int t, int s, logic [7:0] value);
+        longint key;
+        key = stream_key(cycle, t, s);
+        if (!force_mask.exists(key))
+            force_byte0(cycle, t, s, value);
+    endfunction
+
+    function automatic void row_tap(int issue, int t, int addr, logic [7:0] byte0);
+        force_decoy(issue - 1, t, addr, byte0 ^ 8'h5A);
+        force_byte0(issue, t, addr, byte0);
+        force_decoy(issue + 1, t, addr, byte0 ^ 8'hA5);
+    endfunction
+
+    function automatic void gather_access(int issue, int bank, int base, int addr, int dest,
+                                          logic [7:0] byte0 [4]);
+        logic [7:0] row;
+        for (int t = 0; t < 4; t++) begin
+            row = byte0[t] + 8'(base);
+            row_tap(issue, t, addr, byte0[t]);
+            expect_passthrough(issue + 5, t, dest);
+            expect_stream(issue + 6, t, dest, shadow[t][bank][row]);
+            expect_passthrough(issue + 7, t, dest);
+        end
+    endfunction
+
+    function automatic void scatter_access(int issue, int bank, int base, int addr, int source,
+                                           logic [7:0] byte0 [4]);
+        logic [7:0] row;
+        for (int t = 0; t < 4; t++) begin
+            row = byte0[t] + 8'(base);
+            row_tap(issue, t, addr, byte0[t]);
+            shadow[t][bank][row] = random256();
+            force_stream(issue, t, source, shadow[t][bank][row]);
+        end
+    endfunction
+
+    task automatic gather_based(int delay, int bank, int base, int addr, int dest, logic [7:0] byte0 [4]);
+        int issue;
+        send(op_based(OP_GATHER, delay, bank, base, dest, addr), issue);
+        gather_access(issue, bank, base, addr, dest, byte0);
+    endtask
+
+    task automatic scatter_based(int delay, int bank, int base, int addr, int source, logic [7:0] byte0 [4]);
+        int issue;
+        send(op_based(OP_SCATTER, delay, bank, base, source, addr), issue);
+        scatter_access(issue, bank, base, addr, source, byte0);
+    endtask
+
+    task automatic test_gather_base();
+        int           issue;
+        int           start;
+        logic [7:0]   byte0 [4];
+        logic [7:0]   rows [4];
+        logic [63:0]  op;
+        int           bases [6] = '{8'h01, 8'hFF, 8'h80, 8'h3F, 8'h00, 8'hC4};
+
+        power_on();
+        sync_now(issue);
+
+        // own data in every row of both banks in every tile
+        for (int i = 0; i < 512; i++) begin
+            send(op_write(i == 0 ? 10 : 1, i / 256, i % 256, i % 8), issue);
+            for (int t = 0; t < 4; t++) begin
+                shadow[t][i / 256][i % 256] = random256();
+                force_stream(issue, t, i % 8, shadow[t][i / 256][i % 256]);
+            end
+        end
+
+        // gathers in both banks, a different row in every tile, wrapping
+        // through 0xFF (base 0x01 on byte 0 0xFF reads row 0x00)
+        foreach (bases[i]) begin
+            for (int b = 0; b < 2; b++) begin
+                for (int t = 0; t < 4; t++)
+                    byte0[t] = 8'hFF + 8'(t) + 8'(64 * b * (t % 2));
+                gather_based(4, b, bases[i], (i + b) % 4, 4 + (i + 2 * b) % 4, byte0);
+            end
+        end
+
+        // scatters in both banks, each followed in the next cycle by a
+        // gather of the new row through another base
+        foreach (bases[i]) begin
+            for (int b = 0; b < 2; b++) begin
+                for (int t = 0; t < 4; t++)
+                    byte0[t] = 8'hF0 + 8'(4 * t) + 8'(i);
+                byte0[3] = 8'hFF;
+                scatter_based(4, b, bases[i], (i + b) % 4, 4 + (i + b) % 4, byte0);
+                for (int t = 0; t < 4; t++)
+                    rows[t] = byte0[t] + 8'(bases[i]) - 8'h40;
+                gather_based(1, b, 8'h40, (i + b + 1) % 4, 4 + (i + b + 2) % 4, rows);
+            end
+        end
+
+        // a gather pattern and a SCATTER in one cycle, each with its own base
+        op = op_stream_pattern(1'b0, 10, 0, 4, 1, 1, 3, 2, 1);
+        op[51:44] = 8'h2B;
+        send(op, start);
+        send(op_based(OP_SCATTER, 3, 1, 8'h9C, 6, 2), issue);
+        require(issue == start + 3, "scatter not in the gather pattern's second access");
+        for (int t = 0; t < 4; t++) begin
+            byte0[t] = 8'(t * 17);
+            rows[t] = 8'hA0 + 8'(t);
+        end
+        gather_access(start, 0, 8'h2B, 1, 4, byte0);
+        gather_access(start + 3, 0, 8'h2B, 1, 4, rows);
+        scatter_access(issue, 1, 8'h9C, 2, 6, byte0);
+
+        // a scatter pattern and a GATHER in one cycle
+        op = op_stream_pattern(1'b1, 10, 1, 7, 0, 3, 2, 2, 1);
+        op[51:44] = 8'hD7;
+        send(op, start);
+        send(op_based(OP_GATHER, 2, 0, 8'h66, 5, 3), issue);
+        require(issue == start + 2, "gather not in the scatter pattern's second access");
+        for (int t = 0; t < 4; t++) begin
+            byte0[t] = 8'h30 + 8'(64 * t);
+            rows[t] = 8'hFE - 8'(t);
+        end
+        scatter_access(start, 1, 8'hD7, 0, 7, byte0);
+        scatter_access(start + 2, 1, 8'hD7, 0, 7, rows);
+        gather_access(issue, 0, 8'h66, 3, 5, rows);
+
+        // patterns with stream rows at every cycle and every other cycle
+        op = op_stream_pattern(1'b0, 10, 1, 5, 3, 2, 2, 3, 1);
+        op[51:44] = 8'hE3;
+        send(op, start);
+        for (int k = 0; k < 3; k++) begin
+            for (int t = 0; t < 4; t++)
+                byte0[t] = 8'h1D + 8'(64 * t) + 8'(k);
+            gather_access(start + 2 * k, 1, 8'hE3, 3, 5, byte0);
+        end
+        op = op_stream_pattern(1'b1, 10, 0, 7, 0, 3, 1, 4, 1);
+        op[51:44] = 8'h71;
+        send(op, start);
+        for (int k = 0; k < 4; k++) begin
+            for (int t = 0; t < 4; t++)
+                byte0[t] = 8'hC0 + 8'(t) + 8'(4 * k);
+            scatter_access(start + k, 0, 8'h71, 0, 7, byte0);
+        end
+
+        // the address stream carries read data in the gather's C0 cycle
+        send(op_read(10, 1, 8'h10, 2), issue);
+        send(op_based(OP_GATHER, 5, 0, 8'h55, 7, 2), start);
+        require(start == issue + 5, "gather not in the cycle of the read data");
+        for (int t = 0; t < 4; t++) begin
+            force_stream(start, t, 2, random256());
+            expect_stream(issue + 6, t, 2, shadow[t][1][8'h10]);
+            rows[t] = shadow[t][1][8'h10][7:0] + 8'h55;
+            expect_stream(start + 6, t, 7, shadow[t][0][rows[t]]);
+        end
+
+        // every row of both banks holds what the scatters left
+        for (int i = 0; i < 512; i++) begin
+            send(op_read(i == 0 ? 10 : 1, i / 256, i % 256, i % 8), issue);
+            for (int t = 0; t < 4; t++)
+                expect_stream(issue + 6, t, i % 8, shadow[t][i / 256][i % 256]);
+        end
+        wait_cycle(issue + 8);
+        settle();
+        expect_reg(12'h010, 32'd0, "no conflict");
+        for (int t = 0; t < 4; t++)
+            expect_reg(12'h020 + 12'(16 * t), 32'd0, "no check error");
+    endtask
+
+    // ------------------------------------------------------------------------
     // Test selection
     // ------------------------------------------------------------------------
 
@@ -2130,6 +2304,7 @@
             "axi":        max_cycles = 6000;
             "workload":   max_cycles = 7000;
             "random":     max_cycles = 6000 * rounds;
+            "gather_base": max_cycles = 4000;
             default: begin
                 $display("unknown test %s", test_name);
                 $display("BENCH FAIL");
@@ -2149,6 +2324,7 @@
             "axi":        test_axi();
             "workload":   test_workload();
             "random":     test_random();
+            "gather_base": test_gather_base();
             default: ;
         endcase
         idle(10);
