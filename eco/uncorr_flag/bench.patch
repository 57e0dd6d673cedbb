--- a/tb/mem_slice_tb.sv
+++ b/tb/mem_slice_tb.sv
@@ -1872,13 +1872,16 @@
             reg_write(ignored[i], 32'hFFFF_FFFF, resp);
             require(resp == 0, $sformatf("write to 0x%03h answered %0d", ignored[i], resp));
             expect_reg(ignored[i], (ignored[i] == 12'h000) ? 32'h4D53_0100 :
-                                   (ignored[i] == 12'h004) ? 32'h0000_0001 : 32'd0,
+                                   (ignored[i] == 12'h004) ? 32'h0000_0001 :
+                                   (ignored[i] == 12'h064) ? 32'h0000_0001 : 32'd0,
                        "read-only or reserved register after a write");
         end
         expect_reg(12'h000, 32'h4D53_0100, "ID after write");
         expect_reg(12'h004, 32'h0000_0001, "STATUS after write");
-        expect_reg(12'h060, 32'd0, "UERR_FLAGS reserved");
-        expect_reg(12'h064, 32'd0, "IRQ_MASK reserved");
+        expect_reg(12'h060, 32'd0, "UERR_FLAGS with no error");
+        expect_reg(12'h064, 32'h1, "IRQ_MASK written");
+        reg_write(12'h064, 32'd0, resp);
+        expect_reg(12'h064, 32'd0, "IRQ_MASK cleared");
         for (int t = 0; t < 4; t++)
             expect_reg(12'h024 + 12'(16 * t), 32'd0, "ERR_LOG after write");
 
@@ -2107,6 +2110,232 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Uncorrectable flags and interrupt mask
+    // ------------------------------------------------------------------------
+
+    localparam logic [7:0] BAD_ROW   = 8'h90;
+    localparam logic [7:0] CLEAN_ROW = 8'h10;
+
+    int uerr_count [4];
+
+    // 0 in the first clk cycle of a ctl_clk cycle, 1 in the second
+    function automatic int clk_phase(int n);
+        return (ctl_clk ? (n - now()) : (n - now() + 1)) & 1;
+    endfunction
+
+    // GATHER issued in the given cycle, uncorrectable in the given tiles
+    function automatic void error_tap(int issue, logic [3:0] tiles);
+        for (int t = 0; t < 4; t++)
+            force_byte0(issue, t, 2, tiles[t] ? BAD_ROW : CLEAN_ROW);
+    endfunction
+
+    // Uncorrectable reads in the given tiles, one per cycle, the first with
+    // its data on the stream in a clk cycle of the given phase. Returns the
+    // cycle of that data.
+    task automatic error_reads(logic [3:0] tiles [$], int phase, output int data_cycle);
+        int issue;
+        int delay;
+        send(op_nop(1), issue);
+        delay = 8 + ((clk_phase(issue + 8 + 6) != phase) ? 1 : 0);
+        foreach (tiles[i]) begin
+            send(op_gather(i == 0 ? delay : 1, 0, 2, 5), issue);
+            error_tap(issue, tiles[i]);
+            for (int t = 0; t < 4; t++)
+                uerr_count[t] += tiles[i][t];
+            if (i == 0)
+                data_cycle = issue + 6;
+        end
+        require(clk_phase(data_cycle) == phase, "error reads not in the planned phase");
+    endtask
+
+    task automatic expect_flags(logic [3:0] value, string what);
+        expect_reg(12'h060, {28'd0, value}, what);
+    endtask
+
+    task automatic expect_counts(string what);
+        for (int t = 0; t < 4; t++)
+            expect_reg(12'h020 + 12'(16 * t), {16'(uerr_count[t]), 16'd0}, what);
+    endtask
+
+    task automatic clear_flags(logic [3:0] bits);
+        int resp;
+        reg_write(12'h060, {28'd0, bits}, resp);
+        require(resp == 0, "UERR_FLAGS clear answered an error");
+    endtask
+
+    // A write to UERR_FLAGS whose clear edge ends cycle K, with an error
+    // read in each tile from K-2 to K+1. A read of UERR_FLAGS in the cycle
+    // in which bvalid rises still sees the flags before the clear.
+    task automatic clear_round(logic [3:0] tiles [$], logic [3:0] bits, logic [3:0] seen,
+                               logic [3:0] left);
+        int data_cycle;
+        int clear_cycle;
+        int write_id;
+        int read_id;
+        int write_ctl;
+        int read_ctl;
+
+        error_reads(tiles, 1, data_cycle);
+        clear_cycle = data_cycle + 2;
+        wait_cycle(clear_cycle - 5);
+        require(ctl_clk && !write_active && !read_active, "AXI4-Lite not idle before the clear");
+        write_id = axi_push_write(12'h060, {28'd0, bits}, 4'h1, 0, 0, 0);
+        wait_cycle(clear_cycle - 3);
+        write_ctl = ctl_now();
+        read_id = axi_push_read(12'h060, 0, 0);
+        wait_cycle(clear_cycle - 1);
+        read_ctl = ctl_now();
+        axi_wait(write_id);
+        axi_wait(read_id);
+        require(axi_handshake[write_id] == write_ctl && axi_handshake[read_id] == read_ctl,
+                "clear and read not in the planned cycles");
+        require(axi_resp[write_id] == 0 && axi_resp[read_id] == 0, "clear or read answered an error");
+        require(axi_data[read_id] === {28'd0, seen},
+                $sformatf("UERR_FLAGS in the clear cycle %h, expected %h", axi_data[read_id], seen));
+        idle(8);
+        expect_flags(left, "flags after a clear that meets errors");
+    endtask
+
+    task automatic test_uerr_flags();
+        int          issue;
+        int          data_cycle;
+        int          entry;
+        int          release_cycle;
+        int          exit_cycle;
+        int          start;
+        int          ids [$];
+        int          first_ctl;
+        int          resp;
+        logic [31:0] data;
+        logic [3:0]  tiles [$];
+
+        power_on();
+        sync_now(issue);
+        send(op_inject(10, 0, BAD_ROW, 1, 2, 3), issue);
+        for (int t = 0; t < 4; t++)
+            uerr_count[t] = 0;
+
+        // each tile alone, with its data in both clk cycles of a ctl_clk cycle
+        for (int t = 0; t < 4; t++) begin
+            for (int phase = 0; phase < 2; phase++) begin
+                tiles = '{4'(1 << t)};
+                error_reads(tiles, phase, data_cycle);
+                wait_cycle(data_cycle + 8);
+                expect_flags(4'(1 << t), "flag of one tile");
+                clear_flags(4'hF);
+                idle(4);
+                expect_flags(4'd0, "flags after a clear");
+            end
+        end
+        settle();
+        expect_counts("counts kept by the flag clears");
+
+        // the clear edge meets errors at K-2, K-1 (cleared) and K, K+1 (kept)
+        clear_round('{4'h1, 4'h2, 4'h4, 4'h8}, 4'hF, 4'h3, 4'hC);
+        clear_round('{4'h1, 4'h2, 4'h8, 4'h0}, 4'hA, 4'hF, 4'hD);
+        clear_round('{4'h2, 4'h0, 4'h1, 4'h0}, 4'h3, 4'hF, 4'hD);
+
+        // writes with no flag bit or without byte strobe 0 change nothing
+        reg_write(12'h060, 32'hFFFF_FFF0, resp);
+        require(resp == 0, "UERR_FLAGS write of no flag bit");
+        void'(axi_push_write(12'h060, 32'hFFFF_FFFF, 4'hE, 0, 0, 0));
+        idle(12);
+        expect_flags(4'hD, "flags after writes that clear nothing");
+
+        // mask holds irq low, new errors and counts go on beneath it
+        settle();
+        require(dut_irq === 1'b1, "irq low with uncorrectable counts");
+        reg_write(12'h064, 32'hFFFF_FFFF, resp);
+        idle(4);
+        require(dut_irq === 1'b0, "irq high with the mask set");
+        expect_reg(12'h064, 32'h1, "IRQ_MASK set");
+        tiles = '{4'hF};
+        error_reads(tiles, 0, data_cycle);
+        settle();
+        require(dut_irq === 1'b0, "irq high with the mask set and a new error");
+        expect_flags(4'hF, "flags under the mask");
+        expect_counts("counts under the mask");
+        void'(axi_push_write(12'h064, 32'h0, 4'hE, 0, 0, 0));
+        idle(8);
+        expect_reg(12'h064, 32'h1, "IRQ_MASK without byte strobe 0");
+        reg_write(12'h064, 32'hFFFF_FFFE, resp);
+        idle(4);
+        require(dut_irq === 1'b1, "irq not released by the mask");
+        expect_reg(12'h064, 32'h0, "IRQ_MASK cleared");
+
+        // core reset alone with errors, flag reads and clears under way
+        reg_write(12'h064, 32'h1, resp);
+        send(op_pattern(1'b0, 10, 0, BAD_ROW, 3, 0, 1, 0, 120, 0, 1), start);
+        wait_cycle(start + 30);
+        for (int i = 0; i < 4; i++) begin
+            ids.push_back(axi_push_read(12'h060, i % 2, 0));
+            ids.push_back(axi_push_write(12'h060, 32'(1 << i), 4'hF, 0, i % 2, 0));
+        end
+        ctl_align();
+        core_reset(40, entry, release_cycle);
+        for (int t = 0; t < 4; t++)
+            uerr_count[t] = 0;
+        foreach (ids[i])
+            require(axi_finished.exists(ids[i]), "accesses around the core reset still under way");
+
+        // The write is taken in the last control cycle that still sees the
+        // core reset, and the read in the first that does not.
+        ids.delete();
+        ids.push_back(axi_push_write(12'h060, 32'hF, 4'hF, 0, 0, 0));
+        idle(2);
+        first_ctl = ctl_now() + 1;
+        ids.push_back(axi_push_read(12'h060, 0, 0));
+        axi_wait(ids[0]);
+        axi_wait(ids[1]);
+        require(axi_resp[ids[0]] == 2 && axi_handshake[ids[0]] == first_ctl - 1,
+                $sformatf("UERR_FLAGS write in the last cycle of core reset: resp %0d in %0d, expected SLVERR in %0d",
+                          axi_resp[ids[0]], axi_handshake[ids[0]], first_ctl - 1));
+        require(axi_resp[ids[1]] == 0 && axi_handshake[ids[1]] == first_ctl && axi_data[ids[1]] === 32'd0,
+                $sformatf("UERR_FLAGS read in the first cycle after core reset: resp %0d in %0d, expected OKAY in %0d",
+                          axi_resp[ids[1]], axi_handshake[ids[1]], first_ctl));
+        expect_reg(12'h064, 32'h1, "IRQ_MASK kept through core reset");
+        wait_init(release_cycle);
+        sync_now(issue);
+        send(op_inject(10, 0, BAD_ROW, 1, 2, 3), issue);
+        settle();
+        expect_flags(4'd0, "flags after core reset");
+        expect_counts("counts after core reset");
+
+        // control reset alone while errors arrive in tiles 1 and 3
+        reg_write(12'h064, 32'h1, resp);
+        tiles = '{4'hA};
+        error_reads(tiles, 1, data_cycle);
+        settle();
+        expect_flags(4'hA, "flags before the control reset");
+        clear_flags(4'hF);
+        send(op_stream_pattern(1'b0, 80, 0, 6, 2, 1, 2, 16, 1), start);
+        for (int k = 0; k < 16; k++)
+            error_tap(start + 2 * k, (k % 2) ? 4'h2 : 4'h8);
+        ctl_align();
+        ctl_rst_n = 1'b0;
+        while (!model.ctl_rst)
+            @(step_done);
+        require(now() < start + 6, "control reset after the first error read");
+        ids.delete();
+        ids.push_back(axi_push_read(12'h064, 0, 0));
+        ids.push_back(axi_push_write(12'h060, 32'h8, 4'h1, 0, 0, 0));
+        wait_cycle(start + 40);
+        ctl_align();
+        ctl_rst_n = 1'b1;
+        exit_cycle = ctl_now() + 2;
+        axi_wait(ids[0]);
+        axi_wait(ids[1]);
+        require(axi_handshake[ids[0]] == exit_cycle && axi_handshake[ids[1]] == exit_cycle,
+                "accesses not taken in the first cycle out of control reset");
+        require(axi_resp[ids[0]] == 0 && axi_data[ids[0]] === 32'd0, "IRQ_MASK not zero after control reset");
+        require(axi_resp[ids[1]] == 0, "UERR_FLAGS clear after control reset");
+        idle(8);
+        expect_flags(4'h2, "flags set during the control reset and kept");
+        settle();
+        require(dut_irq === 1'b1, "irq low after the control reset cleared the mask");
+    endtask
+
+    // ------------------------------------------------------------------------
     // Test selection
     // ------------------------------------------------------------------------
 
@@ -2130,6 +2359,7 @@
             "axi":        max_cycles = 6000;
             "workload":   max_cycles = 7000;
             "random":     max_cycles = 6000 * rounds;
+            "uerr_flags": max_cycles = 6000;
             default: begin
                 $display("unknown test %s", test_name);
                 $display("BENCH FAIL");
@@ -2149,6 +2379,7 @@
             "axi":        test_axi();
             "workload":   test_workload();
             "random":     test_random();
+            "uerr_flags": test_uerr_flags();
             default: ;
         endcase
         idle(10);
