// ============================================================================
// model_test.sv: directed check of the reference model
// ============================================================================

`timescale 1ns/1ps

module model_test;

    logic          clk = 1'b0;
    logic          ctl_clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          ctl_rst_n = 1'b0;
    logic [4095:0] st_e_in = '0;
    logic [4095:0] st_w_in = '0;
    logic [4095:0] st_e_out;
    logic [4095:0] st_w_out;
    logic [15:0]   scan_out;
    logic          op_valid = 1'b0;
    logic          op_ready;
    logic [63:0]   op_data = '0;
    logic          axi_awvalid = 1'b0;
    logic          axi_awready;
    logic [11:0]   axi_awaddr = '0;
    logic          axi_wvalid = 1'b0;
    logic          axi_wready;
    logic [31:0]   axi_wdata = '0;
    logic [3:0]    axi_wstrb = '0;
    logic          axi_bvalid;
    logic          axi_bready = 1'b1;
    logic [1:0]    axi_bresp;
    logic          axi_arvalid = 1'b0;
    logic          axi_arready;
    logic [11:0]   axi_araddr = '0;
    logic          axi_rvalid;
    logic          axi_rready = 1'b1;
    logic [31:0]   axi_rdata;
    logic [1:0]    axi_rresp;
    logic          irq;
    int            errors = 0;

    mem_slice_model model (
        .clk         (clk),
        .ctl_clk     (ctl_clk),
        .rst_n       (rst_n),
        .ctl_rst_n   (ctl_rst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (16'd0),
        .scan_out    (scan_out),
        .st_e_in     (st_e_in),
        .st_e_out    (st_e_out),
        .st_w_in     (st_w_in),
        .st_w_out    (st_w_out),
        .op_valid    (op_valid),
        .op_ready    (op_ready),
        .op_data     (op_data),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .irq         (irq)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        forever begin
            #0.5;
            clk = 1'b1;
            ctl_clk = !ctl_clk;
            #0.5;
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic check(string what, logic [255:0] got, logic [255:0] want);
        if (got !== want) begin
            errors++;
            $display("MISMATCH %s: got %h want %h", what, got, want);
        end
    endtask

    function automatic logic [255:0] out_stream(int t, int s);
        if (s < 4)
            return st_e_out[1024*t + 256*s +: 256];
        return st_w_out[1024*t + 256*(s-4) +: 256];
    endfunction

    task automatic set_stream(int t, int s, logic [255:0] value);
        if (s < 4)
            st_e_in[1024*t + 256*s +: 256] = value;
        else
            st_w_in[1024*t + 256*(s-4) +: 256] = value;
    endtask

    task automatic at_cycle(int n);
        while (model.cyc < n)
            @(negedge clk);
        if (model.cyc != n) begin
            errors++;
            $display("MISMATCH schedule: wanted cycle %0d, at %0d", n, model.cyc);
        end
    endtask

    // accepted at the end of cycle n when op_ready is high in n
    task automatic offer(int n, logic [63:0] op);
        at_cycle(n);
        op_valid = 1'b1;
        op_data = op;
        if (!op_ready) begin
            errors++;
            $display("MISMATCH op_ready low in cycle %0d", n);
        end
        @(negedge clk);
        op_valid = 1'b0;
    endtask

    function automatic logic [63:0] single(int code, int delay, int bank, int row, int stream,
                                           int addr, int inject, int pos);
        logic [63:0] op;
        op = '0;
        op[63:61] = 3'(code);
        op[60:53] = 8'(delay);
        op[52] = 1'(bank);
        op[51:44] = 8'(row);
        op[43:41] = 3'(stream);
        op[40:38] = 3'(addr);
        op[36:35] = 2'(inject);
        op[34:29] = 6'(pos);
        return op;
    endfunction

    function automatic logic [255:0] word_pattern(logic [31:0] base);
        logic [255:0] v;
        for (int w = 0; w < 8; w++)
            v[32*w +: 32] = base + 32'(w);
        return v;
    endfunction

    // ------------------------------------------------------------------------
    // Hand-worked cases
    // ------------------------------------------------------------------------

    initial begin
        logic [255:0] data [4];
        logic [255:0] flipped;

        // reset released during cycle 10, so R = 12 and op_ready rises in 525
        at_cycle(10);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        at_cycle(524);
        if (op_ready !== 1'b0) begin
            errors++;
            $display("MISMATCH op_ready high in 524");
        end
        at_cycle(525);
        if (op_ready !== 1'b1) begin
            errors++;
            $display("MISMATCH op_ready low in 525");
        end

        // SYNC accepted in 525 issues in 530
        offer(525, single(5, 9, 0, 0, 0, 0, 0, 0));

        // WRITE row 9 from stream 2, delay 3, issues 533; READ delay 2 to
        // stream 5 issues 535 and shows in 541
        offer(526, single(2, 3, 0, 9, 2, 0, 0, 0));
        offer(527, single(1, 2, 0, 9, 5, 0, 0, 0));
        at_cycle(533);
        for (int t = 0; t < 4; t++) begin
            data[t] = word_pattern(32'h1000_0000 * (t + 1));
            set_stream(t, 2, data[t]);
            set_stream(t, 5, ~data[t]);
        end
        @(negedge clk);
        set_stream(0, 2, '0);
        set_stream(1, 2, '0);
        set_stream(2, 2, '0);
        set_stream(3, 2, '0);
        at_cycle(540);
        for (int t = 0; t < 4; t++)
            set_stream(t, 5, '1);
        at_cycle(541);
        for (int t = 0; t < 4; t++) begin
            check($sformatf("read data tile %0d in 541", t), out_stream(t, 5), data[t]);
            set_stream(t, 5, '0);
        end
        at_cycle(542);
        for (int t = 0; t < 4; t++)
            check($sformatf("stream 5 tile %0d in 542", t), out_stream(t, 5), '0);
        if (model.last_sync_issue != 530) begin
            errors++;
            $display("MISMATCH SYNC issued in %0d", model.last_sync_issue);
        end

        // single error at check bit 38 on row 9: corrected, count 1 per tile
        offer(550, single(2, 1, 0, 9, 2, 0, 1, 38));
        offer(551, single(1, 1, 0, 9, 5, 0, 0, 0));
        at_cycle(555);
        for (int t = 0; t < 4; t++)
            set_stream(t, 2, data[t]);
        at_cycle(562);
        for (int t = 0; t < 4; t++)
            check($sformatf("corrected tile %0d", t), out_stream(t, 5), data[t]);
        for (int t = 0; t < 4; t++)
            if (model.count[2+t] != 16'd1) begin
                errors++;
                $display("MISMATCH corrected count tile %0d = %0d", t, model.count[2+t]);
            end

        // double error at 38 wraps to data bit 0 of every word
        offer(570, single(2, 1, 1, 200, 2, 0, 2, 38));
        offer(571, single(1, 1, 1, 200, 5, 0, 0, 0));
        at_cycle(582);
        for (int t = 0; t < 4; t++) begin
            flipped = data[t];
            for (int w = 0; w < 8; w++)
                flipped[32*w] = !flipped[32*w];
            check($sformatf("uncorrectable tile %0d", t), out_stream(t, 5), flipped);
            if (model.count[6+t] != 16'd1 || model.err_log[t] != 32'h8000_01C8) begin
                errors++;
                $display("MISMATCH uncorrectable count %0d log %h", model.count[6+t], model.err_log[t]);
            end
        end

        // the writes of 550 and 570 were late already; READ delay 1 accepted
        // in 600 after an issue in 576 goes in 605 as the third
        offer(600, single(1, 1, 0, 9, 0, 0, 0, 0));
        at_cycle(606);
        if (model.count[1] != 16'd3 || model.last_issue != 605) begin
            errors++;
            $display("MISMATCH late count %0d issue %0d", model.count[1], model.last_issue);
        end

        // PATTERN_WR bank A from 620 meets READ bank A in 621: write dropped
        offer(610, single(0, 5, 0, 0, 0, 0, 0, 0));
        begin
            logic [63:0] op;
            op = '0;
            op[63:61] = 3'd7;
            op[60:53] = 8'd5;
            op[52] = 1'b0;
            op[51:44] = 8'd40;
            op[43:41] = 3'd1;
            op[39:36] = 4'd2;
            op[32:25] = 8'd1;
            op[24:17] = 8'd3;
            offer(611, op);
        end
        offer(612, single(1, 1, 0, 100, 0, 0, 0, 0));
        at_cycle(630);
        if (model.count[0] != 16'd1 || model.write_commands != 3 + 3) begin
            errors++;
            $display("MISMATCH conflict %0d writes %0d", model.count[0], model.write_commands);
        end

        // NOP delay 255 accepted in 640 issues in 621 + 255 = 876; with op_valid
        // held, 128 are waiting from 768 and op_ready returns in 876 itself
        at_cycle(640);
        op_valid = 1'b1;
        op_data = single(0, 255, 0, 0, 0, 0, 0, 0);
        @(negedge clk);
        op_data = single(0, 1, 0, 0, 0, 0, 0, 0);
        at_cycle(767);
        if (op_ready !== 1'b1) begin
            errors++;
            $display("MISMATCH op_ready low in 767");
        end
        at_cycle(768);
        if (op_ready !== 1'b0) begin
            errors++;
            $display("MISMATCH op_ready high in 768 with 128 waiting");
        end
        at_cycle(875);
        if (op_ready !== 1'b0) begin
            errors++;
            $display("MISMATCH op_ready high in 875");
        end
        at_cycle(876);
        if (op_ready !== 1'b1) begin
            errors++;
            $display("MISMATCH op_ready low in 876, the first issue");
        end
        op_valid = 1'b0;

        // SCRATCH write and ID read taken at the ctl_clk edge that ends 882,
        // responses held by bready and rready low. ctl_rst_n falls in 886,
        // mid-period, and the valids fall with it. The synchronized reset
        // holds from 889 to 896 and drops both responses.
        at_cycle(881);
        axi_bready = 1'b0;
        axi_rready = 1'b0;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        axi_awaddr = 12'h008;
        axi_wdata = 32'h1234_5678;
        axi_wstrb = 4'hF;
        axi_arvalid = 1'b1;
        axi_araddr = 12'h000;
        at_cycle(883);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        at_cycle(885);
        if (axi_bvalid !== 1'b1 || axi_rvalid !== 1'b1) begin
            errors++;
            $display("MISMATCH bvalid %b rvalid %b in 885, responses not held", axi_bvalid, axi_rvalid);
        end
        at_cycle(886);
        ctl_rst_n = 1'b0;
        #0.1;
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0 || model.ctl_rst) begin
            errors++;
            $display("MISMATCH bvalid %b rvalid %b ctl_rst %b after the fall in 886",
                     axi_bvalid, axi_rvalid, model.ctl_rst);
        end
        at_cycle(889);
        if (!model.ctl_rst) begin
            errors++;
            $display("MISMATCH control domain not in reset in 889");
        end
        at_cycle(893);
        ctl_rst_n = 1'b1;
        at_cycle(896);
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0 || axi_arready !== 1'b0) begin
            errors++;
            $display("MISMATCH bvalid %b rvalid %b arready %b in 896, still in reset",
                     axi_bvalid, axi_rvalid, axi_arready);
        end
        at_cycle(897);
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0 || axi_arready !== 1'b1 || axi_awready !== 1'b1) begin
            errors++;
            $display("MISMATCH bvalid %b rvalid %b arready %b awready %b in 897, the first cycle out of reset",
                     axi_bvalid, axi_rvalid, axi_arready, axi_awready);
        end
        axi_bready = 1'b1;
        axi_rready = 1'b1;

        if (errors != 0)
            $fatal(1, "MODEL TEST FAIL (%0d)", errors);
        $display("MODEL TEST PASS");
        $finish;
    end

endmodule
