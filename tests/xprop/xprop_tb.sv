// ============================================================================
// xprop_tb.sv: four-state run of mem_slice through both resets
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

    localparam real CLK_HALF = 0.4445;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    reg           clk = 1'b0;
    reg           ctl_clk = 1'b0;
    reg           rst_n;
    reg           ctl_rst_n;
    reg           scan_en;
    reg           test_mode;
    reg  [15:0]   scan_in;
    wire [15:0]   scan_out;
    reg  [4095:0] st_e_in;
    wire [4095:0] st_e_out;
    reg  [4095:0] st_w_in;
    wire [4095:0] st_w_out;
    reg           op_valid;
    wire          op_ready;
    reg  [63:0]   op_data;
    reg           axi_awvalid;
    wire          axi_awready;
    reg  [11:0]   axi_awaddr;
    reg           axi_wvalid;
    wire          axi_wready;
    reg  [31:0]   axi_wdata;
    reg  [3:0]    axi_wstrb;
    wire          axi_bvalid;
    reg           axi_bready;
    wire [1:0]    axi_bresp;
    reg           axi_arvalid;
    wire          axi_arready;
    reg  [11:0]   axi_araddr;
    wire          axi_rvalid;
    reg           axi_rready;
    wire [31:0]   axi_rdata;
    wire [1:0]    axi_rresp;
    wire          irq;

    mem_slice dut (
        .clk         (clk),
        .ctl_clk     (ctl_clk),
        .rst_n       (rst_n),
        .ctl_rst_n   (ctl_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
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

    // ctl_clk changes in the same time step as the rising edge of clk, so
    // that neither domain samples the other's new values
    integer cycle = 0;

    always begin
        #(CLK_HALF);
        clk = 1'b1;
        ctl_clk = ~ctl_clk;
        cycle = cycle + 1;
        #(CLK_HALF);
        clk = 1'b0;
    end

    // Known stream inputs, so that gathers take known rows
    always @(posedge clk) begin
        st_e_in <= #0.1 {128{cycle[7:0] ^ 8'h5a, 24'h00c3a5}};
        st_w_in <= #0.1 {128{cycle[7:0] ^ 8'h3c, 24'h0096e1}};
    end

    // ------------------------------------------------------------------------
    // Unknown control outputs
    // ------------------------------------------------------------------------

    reg     checking = 1'b0;
    integer unknown_cycles = 0;

    always @(negedge clk) begin
        if (checking && ^{op_ready, axi_awready, axi_wready, axi_bvalid, axi_bresp,
                          axi_arready, axi_rvalid, axi_rdata, axi_rresp, irq} === 1'bx) begin
            unknown_cycles = unknown_cycles + 1;
            if (unknown_cycles <= 10)
                $display("cycle %0d: unknown op_ready %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rdata %h rresp %b irq %b",
                         cycle, op_ready, axi_awready, axi_wready, axi_bvalid, axi_bresp,
                         axi_arready, axi_rvalid, axi_rdata, axi_rresp, irq);
        end
    end

    // Valids while ctl_rst_n is low
    // Judged from the first cycle in which the pin is driven, before either
    // synchronizer has taken the reset.
    integer valid_cycles = 0;

    always @(negedge clk) begin
        if (ctl_rst_n === 1'b0 && {axi_bvalid, axi_rvalid} !== 2'b00) begin
            valid_cycles = valid_cycles + 1;
            if (valid_cycles <= 10)
                $display("cycle %0d: ctl_rst_n low with bvalid %b rvalid %b", cycle, axi_bvalid, axi_rvalid);
        end
    end

    // ------------------------------------------------------------------------
    // Operation port
    // ------------------------------------------------------------------------

    integer accepted = 0;

    task automatic core_cycles(input integer count);
        repeat (count) @(posedge clk);
        #0.1;
    endtask

    function automatic [63:0] single(input [2:0] opcode, input [7:0] delay, input bank,
                                     input [7:0] row, input [2:0] stream, input [2:0] address,
                                     input [1:0] inject, input [5:0] position);
        single = {opcode, delay, bank, row, stream, address, 1'b0, inject, position, 29'd0};
    endfunction

    // Offered for at most 600 cycles. op_data is unknown while op_valid is low.
    task automatic send(input [63:0] operation);
        integer waited;
        op_data = operation;
        op_valid = 1'b1;
        waited = 0;
        while (op_ready !== 1'b1 && waited < 600) begin
            core_cycles(1);
            waited = waited + 1;
        end
        if (op_ready === 1'b1)
            accepted = accepted + 1;
        core_cycles(1);
        op_valid = 1'b0;
        op_data = 64'bx;
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    integer responses = 0;

    task automatic ctl_cycles(input integer count);
        repeat (count) @(posedge ctl_clk);
        #0.1;
    endtask

    // Abandoned after 20 cycles, as in a control reset
    task automatic axi_write(input [11:0] address, input [31:0] data);
        integer waited;
        reg address_done;
        reg data_done;
        address_done = 1'b0;
        data_done = 1'b0;
        waited = 0;
        axi_awaddr = address;
        axi_wdata = data;
        axi_wstrb = 4'hf;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        while (!(address_done && data_done) && waited < 20) begin
            if (axi_awvalid && axi_awready === 1'b1)
                address_done = 1'b1;
            if (axi_wvalid && axi_wready === 1'b1)
                data_done = 1'b1;
            ctl_cycles(1);
            waited = waited + 1;
            if (address_done)
                axi_awvalid = 1'b0;
            if (data_done)
                axi_wvalid = 1'b0;
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_awaddr = 12'bx;
        axi_wdata = 32'bx;
        axi_wstrb = 4'bx;
        axi_bready = 1'b1;
        while (axi_bvalid !== 1'b1 && waited < 20) begin
            ctl_cycles(1);
            waited = waited + 1;
        end
        if (axi_bvalid === 1'b1) begin
            responses = responses + 1;
            $display("cycle %0d: write 0x%h with %h, response %0d", cycle, address, data, axi_bresp);
        end
        ctl_cycles(1);
        axi_bready = 1'b0;
    endtask

    task automatic axi_read(input [11:0] address);
        integer waited;
        waited = 0;
        axi_araddr = address;
        axi_arvalid = 1'b1;
        while (axi_arready !== 1'b1 && waited < 20) begin
            ctl_cycles(1);
            waited = waited + 1;
        end
        ctl_cycles(1);
        axi_arvalid = 1'b0;
        axi_araddr = 12'bx;
        axi_rready = 1'b1;
        while (axi_rvalid !== 1'b1 && waited < 20) begin
            ctl_cycles(1);
            waited = waited + 1;
        end
        if (axi_rvalid === 1'b1) begin
            responses = responses + 1;
            $display("cycle %0d: read 0x%h gives %h, response %0d", cycle, address, axi_rdata, axi_rresp);
        end
        ctl_cycles(1);
        axi_rready = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg irq_seen = 1'b0;

    always @(negedge clk) begin
        if (irq === 1'b1)
            irq_seen = 1'b1;
    end

    initial begin
        // Every input unknown for four cycles
        core_cycles(4);

        // Both resets are held for eight ctl_clk cycles. Checking starts six
        // clk cycles in, once both synchronizers and the partitions' own
        // copies have taken the reset.
        rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 16'd0;
        op_valid = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        core_cycles(6);
        checking = 1'b1;
        core_cycles(10);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;

        // Registers during initialization
        ctl_cycles(1);
        axi_read(12'h004);
        axi_write(12'h008, 32'h1234abcd);
        axi_read(12'h008);
        axi_read(12'h020);

        // A write with two flipped bits, read back, then a gather and a pattern
        send(single(3'd5, 8'd1, 1'b0, 8'd0, 3'd0, 3'd0, 2'd0, 6'd0));
        send(single(3'd2, 8'd2, 1'b0, 8'd17, 3'd1, 3'd0, 2'd2, 6'd4));
        send(single(3'd1, 8'd2, 1'b0, 8'd17, 3'd5, 3'd0, 2'd0, 6'd0));
        send(single(3'd3, 8'd1, 1'b1, 8'd0, 3'd2, 3'd3, 2'd0, 6'd0));
        send({3'd6, 8'd1, 1'b1, 8'd4, 3'd6, 1'b0, 4'd2, 3'd1, 8'd3, 8'd5, 8'd1, 8'd1, 1'b0});
        core_cycles(40);
        axi_read(12'h020);
        axi_read(12'h024);

        // Control reset alone, with a write in progress
        fork
            axi_write(12'h008, 32'h0badf00d);
            begin
                ctl_rst_n = 1'b0;
                ctl_cycles(6);
                ctl_rst_n = 1'b1;
            end
        join
        axi_read(12'h008);
        axi_write(12'h020, 32'd0);
        core_cycles(20);

        // Core reset alone, with operations and an access in progress
        fork
            send(single(3'd1, 8'd1, 1'b1, 8'd9, 3'd4, 3'd0, 2'd0, 6'd0));
            begin
                core_cycles(1);
                rst_n = 1'b0;
                core_cycles(8);
                rst_n = 1'b1;
            end
            axi_read(12'h010);
        join
        axi_read(12'h010);
        send(single(3'd5, 8'd1, 1'b0, 8'd0, 3'd0, 3'd0, 2'd0, 6'd0));
        send(single(3'd1, 8'd1, 1'b0, 8'd17, 3'd3, 3'd0, 2'd0, 6'd0));
        core_cycles(40);

        // The run must have carried traffic
        $display("xprop: %0d cycles, %0d operations accepted, %0d AXI4-Lite responses, irq raised %b, %0d cycles with an unknown control output, %0d with a valid not 0 in a control reset",
                 cycle, accepted, responses, irq_seen, unknown_cycles, valid_cycles);
        if (unknown_cycles == 0 && valid_cycles == 0 && accepted == 8 && responses >= 9 && irq_seen)
            $display("XPROP PASS");
        else
            $display("XPROP FAIL");
        $finish;
    end

    // Watchdog
    initial begin
        #5000;
        $display("XPROP FAIL: watchdog at cycle %0d", cycle);
        $finish;
    end

endmodule
