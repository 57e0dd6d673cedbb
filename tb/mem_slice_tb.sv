// ============================================================================
// mem_slice_tb.sv: self-checking top-level testbench of mem_slice
// ============================================================================

`timescale 1ns/1ps

module mem_slice_tb;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic          clk = 1'b0;
    logic          ctl_clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          ctl_rst_n = 1'b0;
    logic          scan_en = 1'b0;
    logic          test_mode = 1'b0;
    logic [15:0]   scan_in = '0;
    logic [4095:0] st_e_in = '0;
    logic [4095:0] st_w_in = '0;
    logic          op_valid = 1'b0;
    logic [63:0]   op_data = '0;
    logic          axi_awvalid = 1'b0;
    logic [11:0]   axi_awaddr = '0;
    logic          axi_wvalid = 1'b0;
    logic [31:0]   axi_wdata = '0;
    logic [3:0]    axi_wstrb = '0;
    logic          axi_bready = 1'b0;
    logic          axi_arvalid = 1'b0;
    logic [11:0]   axi_araddr = '0;
    logic          axi_rready = 1'b0;

    logic [15:0]   dut_scan_out;
    logic [4095:0] dut_st_e_out;
    logic [4095:0] dut_st_w_out;
    logic          dut_op_ready;
    logic          dut_awready;
    logic          dut_wready;
    logic          dut_bvalid;
    logic [1:0]    dut_bresp;
    logic          dut_arready;
    logic          dut_rvalid;
    logic [31:0]   dut_rdata;
    logic [1:0]    dut_rresp;
    logic          dut_irq;

    logic [15:0]   ref_scan_out;
    logic [4095:0] ref_st_e_out;
    logic [4095:0] ref_st_w_out;
    logic          ref_op_ready;
    logic          ref_awready;
    logic          ref_wready;
    logic          ref_bvalid;
    logic [1:0]    ref_bresp;
    logic          ref_arready;
    logic          ref_rvalid;
    logic [31:0]   ref_rdata;
    logic [1:0]    ref_rresp;
    logic          ref_irq;

    mem_slice dut (
        .clk         (clk),
        .ctl_clk     (ctl_clk),
        .rst_n       (rst_n),
        .ctl_rst_n   (ctl_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (dut_scan_out),
        .st_e_in     (st_e_in),
        .st_e_out    (dut_st_e_out),
        .st_w_in     (st_w_in),
        .st_w_out    (dut_st_w_out),
        .op_valid    (op_valid),
        .op_ready    (dut_op_ready),
        .op_data     (op_data),
        .axi_awvalid (axi_awvalid),
        .axi_awready (dut_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (dut_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (dut_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (dut_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (dut_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (dut_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (dut_rdata),
        .axi_rresp   (dut_rresp),
        .irq         (dut_irq)
    );

    mem_slice_model model (
        .clk         (clk),
        .ctl_clk     (ctl_clk),
        .rst_n       (rst_n),
        .ctl_rst_n   (ctl_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (ref_scan_out),
        .st_e_in     (st_e_in),
        .st_e_out    (ref_st_e_out),
        .st_w_in     (st_w_in),
        .st_w_out    (ref_st_w_out),
        .op_valid    (op_valid),
        .op_ready    (ref_op_ready),
        .op_data     (op_data),
        .axi_awvalid (axi_awvalid),
        .axi_awready (ref_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (ref_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (ref_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (ref_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (ref_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (ref_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (ref_rdata),
        .axi_rresp   (ref_rresp),
        .irq         (ref_irq)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // ctl_clk toggles in the same statement group as clk, so both rising
    // edges fall in one time step with no delta between them.
    real period_ns = 0.8889;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.8889;
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            ctl_clk = !ctl_clk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Run control and reporting
    // ------------------------------------------------------------------------

    localparam int MAX_REPORTS = 12;

    string test_name = "latency";
    int    seed = 1;
    int    rounds = 1;
    int    errors = 0;
    int    max_cycles = 20000;
    int    expectations_checked = 0;
    bit    model_judges = 1'b1;
    event  step_done;

    function automatic int now();
        return model.cyc;
    endfunction

    function automatic int ctl_now();
        return model.ctl_cyc;
    endfunction

    task automatic finish_run();
        if (expect_value.size() != 0) begin
            errors++;
            $display("ERROR: %0d stream expectations were never reached", expect_value.size());
        end
        $display("test %s: %0d cycles, %0d explicit stream checks, %0d errors",
                 test_name, now(), expectations_checked, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    function automatic void fail(string message);
        errors++;
        if (errors <= MAX_REPORTS)
            $display("ERROR cycle %0d (ctl %0d): %s", now(), ctl_now(), message);
    endfunction

    task automatic require(bit condition, string message);
        if (!condition)
            fail(message);
    endtask

    // ------------------------------------------------------------------------
    // Stream access
    // ------------------------------------------------------------------------

    logic [255:0] history [64][4][8];
    logic [255:0] force_value [longint];
    logic [255:0] force_mask [longint];
    logic [255:0] expect_value [longint];
    longint       observed_reads = 0;
    longint       read_log [8192];
    longint       write_log [8192];
    longint       observed_log [8192];

    function automatic longint stream_key(int cycle, int t, int s);
        return longint'(cycle) * 32 + longint'(t * 8 + s);
    endfunction

    function automatic logic [255:0] random256();
        logic [255:0] v;
        for (int i = 0; i < 8; i++)
            v[32*i +: 32] = $urandom;
        return v;
    endfunction

    function automatic logic [255:0] dut_stream(int t, int s);
        if (s < 4)
            return dut_st_e_out[1024*t + 256*s +: 256];
        return dut_st_w_out[1024*t + 256*(s-4) +: 256];
    endfunction

    function automatic logic [255:0] ref_stream(int t, int s);
        if (s < 4)
            return ref_st_e_out[1024*t + 256*s +: 256];
        return ref_st_w_out[1024*t + 256*(s-4) +: 256];
    endfunction

    function automatic logic [255:0] input_at(int cycle, int t, int s);
        return history[cycle % 64][t][s];
    endfunction

    // input of stream s in tile t during the given cycle
    function automatic void force_stream(int cycle, int t, int s, logic [255:0] value);
        longint key;
        key = stream_key(cycle, t, s);
        force_value[key] = value;
        force_mask[key] = '1;
    endfunction

    function automatic void force_byte0(int cycle, int t, int s, logic [7:0] value);
        longint key;
        logic [255:0] v;
        logic [255:0] m;
        key = stream_key(cycle, t, s);
        v = force_value.exists(key) ? force_value[key] : '0;
        m = force_mask.exists(key) ? force_mask[key] : '0;
        v[7:0] = value;
        m[7:0] = 8'hFF;
        force_value[key] = v;
        force_mask[key] = m;
    endfunction

    // output of stream s in tile t during the given cycle
    function automatic void expect_stream(int cycle, int t, int s, logic [255:0] value);
        expect_value[stream_key(cycle, t, s)] = value;
    endfunction

    // the output in the given cycle must be the input of the cycle before
    function automatic void expect_passthrough(int cycle, int t, int s);
        logic [255:0] v;
        v = random256();
        force_stream(cycle - 1, t, s, v);
        expect_stream(cycle, t, s, v);
    endfunction

    // ------------------------------------------------------------------------
    // Operation encoding
    // ------------------------------------------------------------------------

    localparam int OP_NOP        = 0;
    localparam int OP_READ       = 1;
    localparam int OP_WRITE      = 2;
    localparam int OP_GATHER     = 3;
    localparam int OP_SCATTER    = 4;
    localparam int OP_SYNC       = 5;
    localparam int OP_PATTERN_RD = 6;
    localparam int OP_PATTERN_WR = 7;

    function automatic logic [63:0] op_single(int code, int delay, int bank, int row, int stream,
                                              int addr, int zero, int inject, int pos);
        logic [63:0] op;
        op = '0;
        op[63:61] = 3'(code);
        op[60:53] = 8'(delay);
        op[52] = 1'(bank);
        op[51:44] = 8'(row);
        op[43:41] = 3'(stream);
        op[40:38] = 3'(addr);
        op[37] = 1'(zero);
        op[36:35] = 2'(inject);
        op[34:29] = 6'(pos);
        return op;
    endfunction

    function automatic logic [63:0] op_nop(int delay);
        return op_single(OP_NOP, delay, 0, 0, 0, 0, 0, 0, 0);
    endfunction

    function automatic logic [63:0] op_sync(int delay);
        return op_single(OP_SYNC, delay, 0, 0, 0, 0, 0, 0, 0);
    endfunction

    function automatic logic [63:0] op_read(int delay, int bank, int row, int dest);
        return op_single(OP_READ, delay, bank, row, dest, 0, 0, 0, 0);
    endfunction

    function automatic logic [63:0] op_write(int delay, int bank, int row, int source);
        return op_single(OP_WRITE, delay, bank, row, source, 0, 0, 0, 0);
    endfunction

    function automatic logic [63:0] op_inject(int delay, int bank, int row, int source, int mode, int pos);
        return op_single(OP_WRITE, delay, bank, row, source, 0, 0, mode, pos);
    endfunction

    function automatic logic [63:0] op_gather(int delay, int bank, int addr, int dest);
        return op_single(OP_GATHER, delay, bank, 0, dest, addr, 0, 0, 0);
    endfunction

    function automatic logic [63:0] op_scatter(int delay, int bank, int addr, int source);
        return op_single(OP_SCATTER, delay, bank, 0, source, addr, 0, 0, 0);
    endfunction

    // interval, icount and ocount are the real values (1 to 8, 1 to 256)
    function automatic logic [63:0] op_pattern(bit write, int delay, int bank, int base, int stream,
                                               int agen, int interval, int istride, int icount,
                                               int ostride, int ocount);
        logic [63:0] op;
        op = '0;
        op[63:61] = write ? 3'(OP_PATTERN_WR) : 3'(OP_PATTERN_RD);
        op[60:53] = 8'(delay);
        op[52] = 1'(bank);
        op[51:44] = 8'(base);
        op[43:41] = 3'(stream);
        op[40] = 1'b0;
        op[39:36] = 4'(agen);
        op[35:33] = 3'(interval - 1);
        op[32:25] = 8'(istride);
        op[24:17] = 8'(icount - 1);
        op[16:9] = 8'(ostride);
        op[8:1] = 8'(ocount - 1);
        return op;
    endfunction

    function automatic logic [63:0] op_stream_pattern(bit write, int delay, int bank, int stream,
                                                      int addr, int agen, int interval,
                                                      int icount, int ocount);
        logic [63:0] op;
        op = op_pattern(write, delay, bank, 0, stream, agen, interval, 0, icount, 0, ocount);
        op[40] = 1'b1;
        op[27:25] = 3'(addr);
        return op;
    endfunction

    // ------------------------------------------------------------------------
    // Operation port driver
    // ------------------------------------------------------------------------

    logic [63:0] op_fifo [$];
    int          op_fifo_id [$];
    int          op_next_id = 0;
    int          op_accepted [int];
    logic [63:0] op_of [int];
    int          sched_prev = -1000;
    bit          sched_synced = 1'b0;
    int          late_expected = 0;

    function automatic int push_op(logic [63:0] op);
        int id;
        id = op_next_id;
        op_next_id++;
        op_fifo.push_back(op);
        op_fifo_id.push_back(id);
        op_of[id] = op;
        return id;
    endfunction

    task automatic wait_accepted(int id, output int accepted);
        while (!op_accepted.exists(id))
            @(step_done);
        accepted = op_accepted[id];
    endtask

    // issue cycle from the schedule rule, kept by the bench on its own
    function automatic int schedule(logic [63:0] op, int accepted);
        int delay;
        int issue;
        delay = int'(op[60:53]);
        if (delay == 0)
            delay = 1;

        // a discarded operation is not an issue and moves no time reference
        if (!sched_synced && op[63:61] != 3'(OP_SYNC))
            return accepted + 5;

        if (op[63:61] == 3'(OP_SYNC)) begin
            issue = (sched_prev + 1 > accepted + 5) ? sched_prev + 1 : accepted + 5;
            sched_synced = 1'b1;
        end else begin
            issue = (sched_prev + delay > accepted + 5) ? sched_prev + delay : accepted + 5;
            if (accepted + 5 > sched_prev + delay)
                late_expected++;
        end
        sched_prev = issue;
        return issue;
    endfunction

    task automatic resolve(int id, output int issue);
        int accepted;
        wait_accepted(id, accepted);
        issue = schedule(op_of[id], accepted);
    endtask

    task automatic send(logic [63:0] op, output int issue);
        resolve(push_op(op), issue);
    endtask

    task automatic sync_now(output int issue);
        send(op_sync($urandom_range(0, 255)), issue);
    endtask

    // NOPs that move the time reference by exactly the given number of cycles
    task automatic pause_schedule(int cycles);
        int issue;
        while (cycles > 0) begin
            send(op_nop(cycles > 255 ? 255 : cycles), issue);
            cycles -= 255;
        end
    endtask

    function automatic void drive_ops(int n);
        op_valid = 1'b0;
        op_data = {$urandom, $urandom};
        if (op_fifo.size() != 0) begin
            op_valid = 1'b1;
            op_data = op_fifo[0];
            if (dut_op_ready === 1'b1) begin
                op_accepted[op_fifo_id[0]] = n;
                void'(op_fifo.pop_front());
                void'(op_fifo_id.pop_front());
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    typedef struct {
        bit          write;
        logic [11:0] addr;
        logic [31:0] data;
        logic [3:0]  strb;
        int          addr_delay;
        int          data_delay;
        int          resp_delay;
        int          id;
    } axi_txn_t;

    localparam int RESP_ABORTED = -1;

    axi_txn_t    write_queue [$];
    axi_txn_t    read_queue [$];
    axi_txn_t    write_now;
    axi_txn_t    read_now;
    bit          write_active = 1'b0;
    bit          read_active = 1'b0;
    bit          aw_done;
    bit          w_done;
    bit          ar_done;
    int          aw_wait;
    int          w_wait;
    int          b_wait;
    int          ar_wait;
    int          r_wait;
    int          axi_next_id = 0;
    bit          axi_finished [int];
    int          axi_resp [int];
    logic [31:0] axi_data [int];
    int          axi_handshake [int];
    int          axi_aw_cycle [int];
    int          axi_w_cycle [int];
    bit          master_reset_by_pin = 1'b0;
    bit          read_address_early = 1'b0;

    function automatic int axi_push_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                          int addr_delay, int data_delay, int resp_delay);
        axi_txn_t txn;
        txn.write = 1'b1;
        txn.addr = addr;
        txn.data = data;
        txn.strb = strb;
        txn.addr_delay = addr_delay;
        txn.data_delay = data_delay;
        txn.resp_delay = resp_delay;
        txn.id = axi_next_id;
        axi_next_id++;
        write_queue.push_back(txn);
        return txn.id;
    endfunction

    function automatic int axi_push_read(logic [11:0] addr, int addr_delay, int resp_delay);
        axi_txn_t txn;
        txn.write = 1'b0;
        txn.addr = addr;
        txn.data = '0;
        txn.strb = '0;
        txn.addr_delay = addr_delay;
        txn.data_delay = 0;
        txn.resp_delay = resp_delay;
        txn.id = axi_next_id;
        axi_next_id++;
        read_queue.push_back(txn);
        return txn.id;
    endfunction

    task automatic axi_wait(int id);
        while (!axi_finished.exists(id))
            @(step_done);
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output int resp);
        int id;
        id = axi_push_read(addr, 0, 0);
        axi_wait(id);
        data = axi_data[id];
        resp = axi_resp[id];
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data, output int resp);
        int id;
        id = axi_push_write(addr, data, 4'hF, 0, 0, 0);
        axi_wait(id);
        resp = axi_resp[id];
    endtask

    task automatic expect_reg(logic [11:0] addr, logic [31:0] value, string what);
        logic [31:0] data;
        int          resp;
        reg_read(addr, data, resp);
        require(resp == 0 && data === value,
                $sformatf("%s: register 0x%03h reads %h resp %0d, expected %h OKAY",
                          what, addr, data, resp, value));
    endtask

    task automatic clear_reg(logic [11:0] addr);
        int resp;
        reg_write(addr, 32'hFFFF_FFFF, resp);
        require(resp == 0, $sformatf("clear of 0x%03h answered %0d", addr, resp));
    endtask

    function automatic void drive_axi(int h);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        axi_awaddr = 12'($urandom);
        axi_wdata = $urandom;
        axi_wstrb = 4'($urandom);
        axi_araddr = 12'($urandom);
        axi_bready = 1'($urandom);
        axi_rready = 1'($urandom);

        // master held in reset by ctl_rst_n
        if (master_reset_by_pin && !ctl_rst_n) begin
            axi_bready = 1'b0;
            axi_rready = 1'b0;
            if (write_active) begin
                axi_resp[write_now.id] = RESP_ABORTED;
                axi_finished[write_now.id] = 1'b1;
                write_active = 1'b0;
            end
            if (read_active) begin
                axi_resp[read_now.id] = RESP_ABORTED;
                axi_finished[read_now.id] = 1'b1;
                read_active = 1'b0;
            end
            return;
        end

        // a reset discards transfers that are under way
        if (model.ctl_rst) begin
            if (write_active && (aw_done || w_done)) begin
                axi_resp[write_now.id] = RESP_ABORTED;
                axi_finished[write_now.id] = 1'b1;
                write_active = 1'b0;
            end
            if (read_active && ar_done) begin
                axi_resp[read_now.id] = RESP_ABORTED;
                axi_finished[read_now.id] = 1'b1;
                read_active = 1'b0;
            end
        end

        // write address, data and response
        if (!write_active && write_queue.size() != 0) begin
            write_now = write_queue.pop_front();
            write_active = 1'b1;
            aw_done = 1'b0;
            w_done = 1'b0;
            aw_wait = write_now.addr_delay;
            w_wait = write_now.data_delay;
            b_wait = write_now.resp_delay;
        end
        if (write_active) begin
            if (aw_done && w_done) begin
                if (dut_bvalid === 1'b1 && b_wait > 0) begin
                    axi_bready = 1'b0;
                    b_wait--;
                end else if (dut_bvalid === 1'b1) begin
                    axi_bready = 1'b1;
                    axi_resp[write_now.id] = int'(dut_bresp);
                    axi_finished[write_now.id] = 1'b1;
                    write_active = 1'b0;
                end else begin
                    axi_bready = (b_wait == 0);
                end
            end else begin
                axi_bready = (b_wait == 0);
                if (!aw_done && aw_wait > 0) begin
                    aw_wait--;
                end else if (!aw_done) begin
                    axi_awvalid = 1'b1;
                    axi_awaddr = write_now.addr;
                    if (dut_awready === 1'b1) begin
                        aw_done = 1'b1;
                        axi_aw_cycle[write_now.id] = h;
                        axi_handshake[write_now.id] = h;
                    end
                end
                if (!w_done && w_wait > 0) begin
                    w_wait--;
                end else if (!w_done) begin
                    axi_wvalid = 1'b1;
                    axi_wdata = write_now.data;
                    axi_wstrb = write_now.strb;
                    if (dut_wready === 1'b1) begin
                        w_done = 1'b1;
                        axi_w_cycle[write_now.id] = h;
                        axi_handshake[write_now.id] = h;
                    end
                end
            end
        end

        // read address and data
        if (!read_active && read_queue.size() != 0) begin
            read_now = read_queue.pop_front();
            read_active = 1'b1;
            ar_done = 1'b0;
            ar_wait = read_now.addr_delay;
            r_wait = read_now.resp_delay;
        end
        if (read_active) begin
            if (ar_done) begin
                if (dut_rvalid === 1'b1 && r_wait > 0) begin
                    axi_rready = 1'b0;
                    r_wait--;
                end else if (dut_rvalid === 1'b1) begin
                    axi_rready = 1'b1;
                    axi_resp[read_now.id] = int'(dut_rresp);
                    axi_data[read_now.id] = dut_rdata;
                    axi_finished[read_now.id] = 1'b1;
                    read_active = 1'b0;
                end else begin
                    axi_rready = (r_wait == 0);
                end

                // next address offered while the response waits
                if (read_address_early && read_active && read_queue.size() != 0) begin
                    axi_arvalid = 1'b1;
                    axi_araddr = read_queue[0].addr;
                end
            end else begin
                axi_rready = (r_wait == 0);
                if (ar_wait > 0) begin
                    ar_wait--;
                end else begin
                    axi_arvalid = 1'b1;
                    axi_araddr = read_now.addr;
                    if (dut_arready === 1'b1) begin
                        ar_done = 1'b1;
                        axi_handshake[read_now.id] = h;
                    end
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Cycle step, outputs compared with the model before inputs change
    // ------------------------------------------------------------------------

    function automatic void compare_outputs(int n);
        logic [255:0] got;
        logic [255:0] want;
        longint       key;

        // operation port, from the first cycle in reset
        if (model_judges && n >= 3 && dut_op_ready !== ref_op_ready)
            fail($sformatf("op_ready %b, model %b", dut_op_ready, ref_op_ready));

        // streams, every tile and stream in every cycle
        for (int t = 0; t < 4; t++) begin
            for (int s = 0; s < 8; s++) begin
                got = dut_stream(t, s);
                if (model_judges && !(n <= model.loose_until && model.loose_mask[s])) begin
                    want = ref_stream(t, s);
                    if (got !== want)
                        fail($sformatf("tile %0d stream %0d: %h, model %h", t, s, got, want));
                end
                key = stream_key(n, t, s);
                if (expect_value.exists(key)) begin
                    expectations_checked++;
                    if (got !== expect_value[key])
                        fail($sformatf("tile %0d stream %0d: %h, expected %h", t, s, got, expect_value[key]));
                    expect_value.delete(key);
                end
                if (n > 0 && got !== input_at(n - 1, t, s))
                    observed_reads++;
            end
        end
    endfunction

    function automatic void compare_control(int h);
        if (h < 3 || !model_judges)
            return;
        if (dut_awready !== ref_awready)
            fail($sformatf("awready %b, model %b", dut_awready, ref_awready));
        if (dut_wready !== ref_wready)
            fail($sformatf("wready %b, model %b", dut_wready, ref_wready));
        if (dut_arready !== ref_arready)
            fail($sformatf("arready %b, model %b", dut_arready, ref_arready));
        if (dut_bvalid !== ref_bvalid)
            fail($sformatf("bvalid %b, model %b", dut_bvalid, ref_bvalid));
        if (dut_rvalid !== ref_rvalid)
            fail($sformatf("rvalid %b, model %b", dut_rvalid, ref_rvalid));
        if (ref_bvalid && model.bresp_exact && dut_bresp !== ref_bresp)
            fail($sformatf("bresp %0d, model %0d", dut_bresp, ref_bresp));
        if (ref_rvalid && model.rresp_exact && dut_rresp !== ref_rresp)
            fail($sformatf("rresp %0d, model %0d", dut_rresp, ref_rresp));
        if (ref_rvalid && ((dut_rdata ^ ref_rdata) & model.rdata_mask) !== 32'd0)
            fail($sformatf("rdata %h, model %h (mask %h)", dut_rdata, ref_rdata, model.rdata_mask));
        if (model.irq_exact && dut_irq !== ref_irq)
            fail($sformatf("irq %b, model %b", dut_irq, ref_irq));
    endfunction

    // The valids are judged in both clk cycles of a control cycle, so that a
    // fall of ctl_rst_n between two ctl_clk edges is seen in its own cycle.
    int reset_valid_samples = 0;

    function automatic void check_reset_valids();
        reset_valid_samples++;
        if (dut_bvalid !== 1'b0 || dut_rvalid !== 1'b0)
            fail($sformatf("bvalid %b rvalid %b in control reset (ctl_rst_n %b)",
                           dut_bvalid, dut_rvalid, ctl_rst_n));
    endfunction

    function automatic void drive_streams(int n);
        logic [255:0] v;
        longint       key;
        for (int t = 0; t < 4; t++) begin
            for (int s = 0; s < 8; s++) begin
                v = random256();
                key = stream_key(n, t, s);
                if (force_mask.exists(key)) begin
                    v = (v & ~force_mask[key]) | (force_value[key] & force_mask[key]);
                    force_mask.delete(key);
                    force_value.delete(key);
                end
                if (s < 4)
                    st_e_in[1024*t + 256*s +: 256] = v;
                else
                    st_w_in[1024*t + 256*(s-4) +: 256] = v;
                history[n % 64][t][s] = v;
            end
        end
        scan_in = 16'($urandom);
    endfunction

    always @(negedge clk) begin : step
        int n;
        n = now();
        compare_outputs(n);
        read_log[n % 8192] = model.read_commands;
        write_log[n % 8192] = model.write_commands;
        observed_log[n % 8192] = observed_reads;
        if (ctl_clk)
            compare_control(ctl_now());
        if (!ctl_rst_n || model.ctl_rst)
            check_reset_valids();
        if (errors >= MAX_REPORTS) begin
            $display("too many errors, stopping");
            finish_run();
        end
        if (n > max_cycles) begin
            fail($sformatf("watchdog: test still running after %0d cycles", max_cycles));
            finish_run();
        end
        drive_streams(n);
        drive_ops(n);
        if (ctl_clk)
            drive_axi(ctl_now());
        -> step_done;
    end

    // ------------------------------------------------------------------------
    // Timeline helpers
    // ------------------------------------------------------------------------

    task automatic wait_cycle(int cycle);
        while (now() < cycle)
            @(step_done);
    endtask

    task automatic idle(int cycles);
        wait_cycle(now() + cycles);
    endtask

    // wait for a step in the first clk cycle of a control cycle
    task automatic ctl_align();
        @(step_done);
        while (!ctl_clk)
            @(step_done);
    endtask

    // counters and irq settle within 6 + 16 clk cycles and 4 ctl cycles of
    // the last issue
    task automatic settle();
        wait_cycle(sched_prev + 6);
        idle(40);
    endtask

    // rst_n falls during the current cycle X; returns R, the first cycle out
    task automatic core_reset(int hold, output int entry, output int release_cycle);
        entry = now() + 2;
        rst_n = 1'b0;
        idle(hold);
        rst_n = 1'b1;
        release_cycle = now() + 2;
        sched_prev = -1000;
        sched_synced = 1'b0;
    endtask

    // the first operation after a reset is accepted in R + 513
    task automatic wait_init(int release_cycle);
        wait_cycle(release_cycle + 512);
        require(dut_op_ready === 1'b0, $sformatf("op_ready high in R+512 (R = %0d)", release_cycle));
        wait_cycle(release_cycle + 513);
        require(dut_op_ready === 1'b1, $sformatf("op_ready low in R+513 (R = %0d)", release_cycle));
    endtask

    task automatic power_on();
        wait_cycle(12);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        wait_init(14);
    endtask

    // every row of both banks in every tile reads zero
    task automatic read_all_zero(int first_delay);
        int ids [512];
        int issue;
        for (int i = 0; i < 512; i++)
            ids[i] = push_op(op_read(i == 0 ? first_delay : 1, i / 256, i % 256, i % 8));
        for (int i = 0; i < 512; i++) begin
            resolve(ids[i], issue);
            for (int t = 0; t < 4; t++)
                expect_stream(issue + 6, t, i % 8, '0);
        end
        wait_cycle(issue + 8);
    endtask

    function automatic logic [255:0] inject_effect(logic [255:0] data, int mode, int pos);
        int second;
        second = (pos + 1) % 39;
        if (mode != 2)
            return data;
        for (int w = 0; w < 8; w++) begin
            if (pos < 32)
                data[32*w + pos] = !data[32*w + pos];
            if (second < 32)
                data[32*w + second] = !data[32*w + second];
        end
        return data;
    endfunction

    // ------------------------------------------------------------------------
    // Read latency, write sampling, gather and scatter rows
    // ------------------------------------------------------------------------

    task automatic test_latency();
        int           sync_issue;
        int           ids [8];
        int           issue [8];
        int           gather_issue;
        int           scatter_issue;
        logic [255:0] first [4];
        logic [255:0] second [4];
        logic [255:0] rows_a [4][4];
        logic [255:0] scatter_data [4];
        logic [255:0] pattern_data [4];
        logic [255:0] tapped [4];

        power_on();
        sync_now(sync_issue);

        // row written twice, read after each write, the first read one cycle
        // after its write
        ids[0] = push_op(op_write(10, 0, 10, 2));
        ids[1] = push_op(op_read(1, 0, 10, 5));
        ids[2] = push_op(op_write(1, 0, 10, 2));
        ids[3] = push_op(op_read(1, 0, 10, 6));
        for (int i = 0; i < 4; i++)
            resolve(ids[i], issue[i]);
        require(issue[0] == sync_issue + 10, "write not timed from SYNC");
        for (int t = 0; t < 4; t++) begin
            first[t] = random256();
            second[t] = random256();
            force_stream(issue[0], t, 2, first[t]);
            force_stream(issue[2], t, 2, second[t]);
            expect_passthrough(issue[1] + 5, t, 5);
            expect_stream(issue[1] + 6, t, 5, first[t]);
            expect_passthrough(issue[1] + 7, t, 5);
            expect_stream(issue[3] + 6, t, 6, second[t]);
        end

        // known data in rows 100 to 103 of bank A
        for (int k = 0; k < 4; k++) begin
            send(op_write(k == 0 ? 10 : 1, 0, 100 + k, 1), issue[k]);
            for (int t = 0; t < 4; t++) begin
                rows_a[t][k] = random256();
                force_stream(issue[k], t, 1, rows_a[t][k]);
            end
        end

        // gather pattern (accesses in P and P+3) and SCATTER in P+3
        send(op_stream_pattern(1'b0, 10, 0, 4, 3, 1, 3, 2, 1), gather_issue);
        send(op_scatter(3, 1, 6, 1), scatter_issue);
        require(scatter_issue == gather_issue + 3, "scatter not in the gather's second access");
        for (int t = 0; t < 4; t++) begin
            force_byte0(gather_issue, t, 3, 8'(104 + t));
            force_byte0(scatter_issue - 1, t, 3, 8'(110 + t));
            force_byte0(scatter_issue, t, 3, 8'(100 + t));
            force_byte0(scatter_issue + 1, t, 3, 8'(112 + t));
            force_byte0(scatter_issue - 1, t, 6, 8'(160 + t));
            force_byte0(scatter_issue, t, 6, 8'(150 + t));
            force_byte0(scatter_issue + 1, t, 6, 8'(164 + t));
            scatter_data[t] = random256();
            force_stream(scatter_issue, t, 1, scatter_data[t]);
            expect_stream(scatter_issue + 6, t, 4, rows_a[t][t]);
        end

        // scatter pattern (accesses in Q and Q+2) and GATHER in Q+2
        send(op_stream_pattern(1'b1, 10, 1, 0, 7, 2, 2, 2, 1), issue[4]);
        send(op_gather(2, 0, 3, 6), issue[5]);
        require(issue[5] == issue[4] + 2, "gather not in the scatter's second access");
        for (int t = 0; t < 4; t++) begin
            force_byte0(issue[4], t, 7, 8'(180 + t));
            force_byte0(issue[5], t, 7, 8'(170 + t));
            force_byte0(issue[5], t, 3, 8'(103 - t));
            pattern_data[t] = random256();
            force_stream(issue[5], t, 0, pattern_data[t]);
            expect_stream(issue[5] + 6, t, 6, rows_a[t][3 - t]);
        end

        // every tile holds its own scattered rows in bank B
        for (int k = 0; k < 4; k++) begin
            send(op_read(k == 0 ? 10 : 1, 1, 150 + k, 7), issue[0]);
            send(op_read(1, 1, 170 + k, 0), issue[1]);
            send(op_read(1, 1, 160 + k, 2), issue[2]);
            for (int t = 0; t < 4; t++) begin
                expect_stream(issue[0] + 6, t, 7, (t == k) ? scatter_data[t] : '0);
                expect_stream(issue[1] + 6, t, 0, (t == k) ? pattern_data[t] : '0);
                expect_stream(issue[2] + 6, t, 2, '0);
            end
        end

        // a write tapping a stream that read data overwrites takes the read data
        send(op_read(10, 0, 10, 2), issue[0]);
        send(op_write(5, 1, 77, 2), issue[1]);
        send(op_read(10, 1, 77, 3), issue[2]);
        for (int t = 0; t < 4; t++) begin
            tapped[t] = random256();
            force_stream(issue[0] + 5, t, 2, tapped[t]);
            expect_stream(issue[0] + 6, t, 2, second[t]);
            expect_stream(issue[2] + 6, t, 3, second[t]);
        end

        // two reads to one stream in consecutive cycles
        send(op_read(10, 0, 10, 7), issue[0]);
        send(op_read(1, 0, 101, 7), issue[1]);
        for (int t = 0; t < 4; t++) begin
            expect_stream(issue[0] + 6, t, 7, second[t]);
            expect_stream(issue[1] + 6, t, 7, rows_a[t][1]);
            expect_passthrough(issue[1] + 7, t, 7);
        end

        // GATHER whose address stream carries read data in its C0 cycle:
        // the row comes from the fabric register, as the write tap does
        send(op_write(10, 0, 120, 4), issue[0]);
        send(op_write(1, 1, 121, 4), issue[1]);
        send(op_write(1, 1, 122, 4), issue[2]);
        send(op_read(1, 0, 120, 3), issue[3]);
        send(op_gather(5, 1, 3, 5), issue[4]);
        for (int t = 0; t < 4; t++) begin
            logic [255:0] v;
            v = random256();
            v[7:0] = 8'd121;
            force_stream(issue[0], t, 4, v);
            force_byte0(issue[4], t, 3, 8'd122);
        end

        // write with the zero bit
        send(op_single(OP_WRITE, 10, 0, 10, 2, 0, 1, 0, 0), issue[0]);
        send(op_read(1, 0, 10, 1), issue[1]);
        for (int t = 0; t < 4; t++)
            expect_stream(issue[1] + 6, t, 1, '0);

        wait_cycle(issue[1] + 20);
        expect_reg(12'h010, 32'd0, "no conflict");
    endtask

    // ------------------------------------------------------------------------
    // Initialization zeroes every row, again after a core reset
    // ------------------------------------------------------------------------

    task automatic test_init();
        int          issue;
        int          entry;
        int          release_cycle;
        int          status_id;

        power_on();
        idle(20);
        expect_reg(12'h004, 32'h1, "STATUS after initialization");
        sync_now(issue);
        read_all_zero(10);

        // dirty rows, some with check errors, then a core reset
        for (int i = 0; i < 24; i++) begin
            send(op_inject(i == 0 ? 10 : 1, i % 2, (i * 37) % 256, i % 8, i % 3, (i * 5) % 39), issue);
            send(op_read(1, i % 2, (i * 37) % 256, 0), issue);
        end
        wait_cycle(issue + 10);
        status_id = axi_push_read(12'h004, 6, 0);
        core_reset(16, entry, release_cycle);
        axi_wait(status_id);
        require(axi_resp[status_id] == 0 && axi_data[status_id] === 32'h2,
                $sformatf("STATUS during core reset %h", axi_data[status_id]));
        wait_init(release_cycle);
        sync_now(issue);
        read_all_zero(10);
        settle();
        for (int t = 0; t < 4; t++) begin
            expect_reg(12'h020 + 12'(16 * t), 32'd0, "no check error after initialization");
            expect_reg(12'h024 + 12'(16 * t), 32'd0, "no error log after initialization");
        end
        require(dut_irq === 1'b0, "irq after initialization");
    endtask

    // ------------------------------------------------------------------------
    // Schedule, late operations and a full queue
    // ------------------------------------------------------------------------

    task automatic test_schedule();
        int ids [16];
        int issue [16];
        int accepted;
        int first;
        int last;
        int late_before;
        int base;

        power_on();
        sync_now(issue[0]);
        late_before = late_expected;

        // back-to-back reads after a long NOP
        ids[0] = push_op(op_nop(20));
        for (int i = 1; i < 9; i++)
            ids[i] = push_op(op_read(1, 0, i, i % 8));
        ids[9] = push_op(op_read(0, 1, 9, 1));
        ids[10] = push_op(op_nop(10));
        ids[11] = push_op(op_read(3, 0, 11, 2));
        ids[12] = push_op(op_sync(200));
        ids[13] = push_op(op_read(2, 1, 13, 3));
        base = issue[0];
        for (int i = 0; i < 14; i++)
            resolve(ids[i], issue[i]);
        require(issue[0] == base + 20, "NOP delay");
        for (int i = 1; i < 9; i++)
            require(issue[i] == issue[0] + i, "delay 1 not back to back");
        require(issue[9] == issue[8] + 1, "delay 0 not taken as 1");
        require(issue[11] == issue[9] + 13, "NOP spacing");
        require(issue[12] == issue[11] + 1, "SYNC delay not ignored");
        for (int i = 1; i < 14; i++) begin
            if (i == 10 || i == 12)
                continue;
            for (int t = 0; t < 4; t++) begin
                expect_passthrough(issue[i] + 5, t, int'(op_of[ids[i]][43:41]));
                expect_stream(issue[i] + 6, t, int'(op_of[ids[i]][43:41]), '0);
            end
        end
        wait_cycle(issue[13] + 10);
        require(late_expected == late_before, "unexpected late operation");

        // late operation: issues in A+5 and later ones are timed from it
        idle(30);
        send(op_read(2, 0, 1, 4), issue[0]);
        send(op_read(3, 0, 2, 5), issue[1]);
        require(issue[1] == issue[0] + 3, "not timed from the late operation");
        for (int t = 0; t < 4; t++) begin
            expect_stream(issue[0] + 6, t, 4, '0);
            expect_stream(issue[1] + 6, t, 5, '0);
        end
        wait_cycle(issue[1] + 2);

        // boundary: due exactly in A+5 is not late, one later is
        for (int k = 0; k < 2; k++) begin
            int delay;
            idle(3);
            delay = now() + 1 + 5 - sched_prev - k;
            send(op_read(delay, 1, 5, 6), issue[0]);
            for (int t = 0; t < 4; t++)
                expect_stream(issue[0] + 6, t, 6, '0);
            wait_cycle(issue[0] + 2);
        end
        settle();
        expect_reg(12'h014, 32'(late_expected), "LATE count");
        clear_reg(12'h014);
        settle();
        expect_reg(12'h014, 32'd0, "LATE after clear");

        // 128 operations waiting: op_ready falls, then follows each issue
        first = push_op(op_nop(255));
        for (int i = 0; i < 140; i++)
            void'(push_op((i % 4 == 0) ? op_read(1, i % 2, i, i % 8) : op_nop(1)));
        wait_accepted(first, accepted);
        wait_accepted(first + 127, last);
        require(last == accepted + 127, "queue did not take 128 operations back to back");
        resolve(first, issue[0]);
        wait_cycle(accepted + 128);
        while (now() < issue[0]) begin
            require(dut_op_ready === 1'b0, "op_ready high with 128 operations waiting");
            @(step_done);
        end
        wait_accepted(first + 128, last);
        require(last >= issue[0] && last <= issue[0] + 1,
                $sformatf("op 129 accepted in %0d, first issue %0d", last, issue[0]));
        for (int i = 1; i <= 140; i++)
            resolve(first + i, issue[1]);
        wait_cycle(issue[1] + 10);
        settle();
        expect_reg(12'h014, 32'd0, "no late operation in the full queue");
        expect_reg(12'h010, 32'd0, "no conflict");
    endtask

    // ------------------------------------------------------------------------
    // Error checking and correction, counters, log and irq
    // ------------------------------------------------------------------------

    task automatic test_ecc();
        int           single_pos [39];
        int           double_pos [39];
        int           issue;
        int           read_issue;
        int           corrected;
        int           uncorrectable;
        logic [255:0] data [4];

        foreach (single_pos[i]) begin
            single_pos[i] = i;
            double_pos[i] = (i * 7) % 39;
        end

        power_on();
        sync_now(issue);

        // one corrected read, then idle: counts exactly once
        send(op_inject(10, 0, 3, 1, 1, 5), issue);
        for (int t = 0; t < 4; t++) begin
            data[t] = random256();
            force_stream(issue, t, 1, data[t]);
        end
        send(op_read(1, 0, 3, 2), read_issue);
        for (int t = 0; t < 4; t++)
            expect_stream(read_issue + 6, t, 2, data[t]);
        idle(60);
        for (int t = 0; t < 4; t++)
            expect_reg(12'h020 + 12'(16 * t), 32'h0000_0001, "one corrected read");
        require(dut_irq === 1'b0, "irq after a corrected error");

        // single errors in every data and check bit
        corrected = 1;
        foreach (single_pos[i]) begin
            send(op_inject(i == 0 ? 10 : 2, i % 2, 20 + i, 3, 1, single_pos[i]), issue);
            for (int t = 0; t < 4; t++) begin
                data[t] = random256();
                force_stream(issue, t, 3, data[t]);
            end
            send(op_read(1 + i % 3, i % 2, 20 + i, 4), read_issue);
            for (int t = 0; t < 4; t++)
                expect_stream(read_issue + 6, t, 4, data[t]);
            corrected++;
        end
        settle();
        for (int t = 0; t < 4; t++)
            expect_reg(12'h020 + 12'(16 * t), 32'(corrected), "corrected count");

        // double errors at every position, including 31 and 32 across data
        // and check bits and 38 wrapping to 0
        uncorrectable = 0;
        foreach (double_pos[i]) begin
            send(op_inject(i == 0 ? 10 : 2, 1 - i % 2, 80 + i, 5, 2, double_pos[i]), issue);
            for (int t = 0; t < 4; t++) begin
                data[t] = random256();
                force_stream(issue, t, 5, data[t]);
            end
            send(op_read(1, 1 - i % 2, 80 + i, 6), read_issue);
            for (int t = 0; t < 4; t++)
                expect_stream(read_issue + 6, t, 6, inject_effect(data[t], 2, double_pos[i]));
            uncorrectable++;
        end
        settle();
        for (int t = 0; t < 4; t++) begin
            expect_reg(12'h020 + 12'(16 * t), {16'(uncorrectable), 16'(corrected)}, "both counts");
            expect_reg(12'h024 + 12'(16 * t), 32'h8000_0000 | (32'(1 - 38 % 2) << 8) | 32'(80 + 38),
                       "log of the last uncorrectable read");
        end
        require(dut_irq === 1'b1, "irq low with uncorrectable counts");

        // the same row read twice counts twice; a clean rewrite counts nothing
        send(op_read(10, 1, 80, 0), issue);
        send(op_read(1, 1, 80, 1), issue);
        send(op_write(1, 1, 80, 2), issue);
        send(op_read(1, 1, 80, 3), issue);
        uncorrectable += 2;
        settle();
        for (int t = 0; t < 4; t++) begin
            expect_reg(12'h020 + 12'(16 * t), {16'(uncorrectable), 16'(corrected)}, "repeated read");
            expect_reg(12'h024 + 12'(16 * t), 32'h8000_0150, "log of row 80 bank B");
        end

        // gather from a different corrupted row in every tile
        for (int t = 0; t < 4; t++) begin
            send(op_inject(10, 0, 200 + t, 1, 2, 10), issue);
        end
        send(op_gather(10, 0, 2, 7), read_issue);
        for (int t = 0; t < 4; t++)
            force_byte0(read_issue, t, 2, 8'(200 + t));
        uncorrectable++;
        settle();
        for (int t = 0; t < 4; t++)
            expect_reg(12'h024 + 12'(16 * t), 32'h8000_0000 | 32'(200 + t), "gather log per tile");

        // clearing tiles one by one: irq falls with the last
        for (int t = 0; t < 3; t++)
            clear_reg(12'h020 + 12'(16 * t));
        settle();
        require(dut_irq === 1'b1, "irq fell before every count was cleared");
        for (int t = 0; t < 3; t++) begin
            expect_reg(12'h020 + 12'(16 * t), 32'd0, "cleared count");
            expect_reg(12'h024 + 12'(16 * t), 32'd0, "cleared log");
        end
        expect_reg(12'h050, {16'(uncorrectable), 16'(corrected)}, "tile 3 untouched");
        clear_reg(12'h050);
        settle();
        require(dut_irq === 1'b0, "irq high after every count was cleared");
        expect_reg(12'h054, 32'd0, "tile 3 log cleared");

        // an uncorrectable read raises irq again
        send(op_read(10, 0, 201, 0), issue);
        settle();
        require(dut_irq === 1'b1, "irq after a new uncorrectable read");
        for (int t = 0; t < 4; t++)
            expect_reg(12'h020 + 12'(16 * t), 32'h0001_0000, "uncorrectable after the clears");
    endtask

    // ------------------------------------------------------------------------
    // Schedule conflicts and their counter
    // ------------------------------------------------------------------------

    task automatic test_conflict();
        int           ids [4];
        int           issue;
        int           start;
        int           expected;
        logic [255:0] data [4];

        power_on();

        // operations before the first SYNC are discarded, each in its own cycle
        ids[0] = push_op(op_write(1, 0, 5, 0));
        ids[1] = push_op(op_read(1, 0, 5, 1));
        ids[2] = push_op(op_pattern(1'b0, 1, 0, 0, 2, 0, 1, 1, 4, 0, 1));
        ids[3] = push_op(op_nop(1));
        for (int i = 0; i < 4; i++)
            wait_accepted(ids[i], issue);
        idle(10);
        sync_now(issue);
        send(op_read(10, 0, 5, 3), issue);
        for (int t = 0; t < 4; t++)
            expect_stream(issue + 6, t, 3, '0);
        expected = 4;
        settle();
        expect_reg(12'h010, 32'(expected), "operations before SYNC");

        // read op against a generator's read: op wins, generator skips a row
        send(op_pattern(1'b0, 10, 0, 0, 4, 2, 1, 1, 8, 0, 1), start);
        send(op_read(3, 1, 9, 5), issue);
        expected++;
        wait_cycle(start + 20);

        // generator against generator; a pattern's first access beats both
        send(op_pattern(1'b0, 10, 0, 20, 6, 5, 1, 1, 6, 0, 1), start);
        send(op_pattern(1'b0, 2, 1, 40, 7, 3, 1, 1, 6, 0, 1), issue);
        expected += 4;
        wait_cycle(start + 20);

        // write op against a generator's write, and generator against generator
        send(op_pattern(1'b1, 10, 1, 60, 2, 1, 1, 1, 4, 0, 1), start);
        send(op_write(1, 1, 70, 3), issue);
        expected++;
        send(op_pattern(1'b1, 10, 0, 80, 2, 6, 1, 1, 5, 0, 1), start);
        send(op_pattern(1'b1, 1, 0, 90, 3, 0, 1, 1, 5, 0, 1), issue);
        expected += 4;
        wait_cycle(start + 20);

        // read and write to one bank: the write is dropped
        send(op_pattern(1'b1, 10, 0, 100, 1, 2, 1, 1, 6, 0, 1), start);
        send(op_read(2, 0, 60, 4), issue);
        expected++;
        send(op_pattern(1'b0, 10, 1, 60, 5, 3, 1, 1, 4, 0, 1), start);
        send(op_pattern(1'b1, 1, 1, 110, 6, 4, 1, 1, 4, 0, 1), issue);
        expected += 3;
        wait_cycle(start + 20);

        // two reads and two writes in one cycle count once
        send(op_pattern(1'b0, 10, 0, 0, 0, 0, 1, 1, 4, 0, 1), start);
        send(op_pattern(1'b1, 1, 1, 120, 1, 1, 1, 1, 4, 0, 1), issue);
        send(op_pattern(1'b0, 1, 0, 8, 2, 2, 1, 1, 4, 0, 1), issue);
        send(op_pattern(1'b1, 1, 1, 130, 3, 3, 1, 1, 4, 0, 1), issue);
        expected += 3;
        wait_cycle(start + 20);

        // PATTERN on a busy generator, at its last access and one cycle later
        send(op_pattern(1'b0, 10, 0, 30, 4, 4, 2, 1, 6, 0, 1), start);
        send(op_pattern(1'b0, 10, 1, 140, 5, 4, 1, 1, 3, 0, 1), issue);
        require(issue == start + 10, "busy generator test timing");
        expected++;
        send(op_pattern(1'b0, 1, 1, 150, 6, 4, 1, 1, 3, 0, 1), issue);
        wait_cycle(start + 20);

        // generator numbers at and above NUM_AGEN = 12, and the highest valid one
        send(op_pattern(1'b0, 10, 0, 0, 1, 12, 1, 1, 3, 0, 1), issue);
        send(op_pattern(1'b1, 5, 1, 0, 1, 15, 1, 1, 3, 0, 1), issue);
        send(op_pattern(1'b1, 5, 1, 56, 1, 11, 1, 1, 3, 0, 1), issue);
        expected += 2;
        wait_cycle(issue + 10);

        // read every row touched above so dropped writes show
        for (int b = 0; b < 2; b++)
            for (int r = 56; r < 136; r++)
                send(op_read(1, b, r, r % 8), issue);
        wait_cycle(issue + 10);
        settle();
        expect_reg(12'h010, 32'(expected), "conflict count");
        clear_reg(12'h010);
        settle();
        expect_reg(12'h010, 32'd0, "conflict count after clear");
    endtask

    // ------------------------------------------------------------------------
    // SYNC after resets released at two phases
    // ------------------------------------------------------------------------

    task automatic sync_round(int release_cycle, int sync_offset);
        int ids [6];
        int accepted;
        int issue;
        int read_issue;

        // operations wait on op_valid before op_ready rises
        ids[0] = push_op(op_write(1, 0, 5, 0));
        ids[1] = push_op(op_read(1, 0, 6, 1));
        ids[2] = push_op(op_gather(1, 0, 2, 3));
        ids[3] = push_op(op_scatter(1, 1, 4, 5));
        ids[4] = push_op(op_pattern(1'b1, 1, 0, 7, 6, 0, 1, 1, 8, 0, 1));
        ids[5] = push_op(op_nop(1));
        wait_init(release_cycle);
        for (int i = 0; i < 6; i++) begin
            wait_accepted(ids[i], accepted);
            require(accepted == release_cycle + 513 + i,
                    $sformatf("waiting operation %0d accepted in %0d", i, accepted));
        end
        wait_cycle(accepted + 5 + sync_offset);

        // SYNC with the queue empty issues in A+5, and the schedule follows
        send(op_sync(77), issue);
        wait_accepted(op_next_id - 1, accepted);
        require(issue == accepted + 5, "SYNC not in A+5");
        send(op_read(7, 0, 5, 2), read_issue);
        require(read_issue == accepted + 12, "read after SYNC not in A+5+d");
        for (int t = 0; t < 4; t++) begin
            expect_passthrough(read_issue + 5, t, 2);
            expect_stream(read_issue + 6, t, 2, '0);
        end
        send(op_read(1, 1, 0, 3), issue);
        send(op_read(1, 0, 7, 4), issue);
        for (int t = 0; t < 4; t++) begin
            expect_stream(issue - 1 + 6, t, 3, '0);
            expect_stream(issue + 6, t, 4, '0);
        end
        wait_cycle(issue + 10);
        settle();
        expect_reg(12'h010, 32'd6, "discarded operations");
        expect_reg(12'h014, 32'd0, "discarded operations are not late");
    endtask

    task automatic test_sync();
        int entry;
        int release_cycle;

        wait_cycle(12);
        rst_n = 1'b1;
        ctl_rst_n = 1'b1;
        sync_round(14, 0);

        // second reset released one cycle later in the control phase
        idle(1 + (now() % 2));
        core_reset(16, entry, release_cycle);
        require((release_cycle % 2) != 0, "second release in the same phase");
        sync_round(release_cycle, 1);

        idle(3 - (now() % 2));
        core_reset(17, entry, release_cycle);
        sync_round(release_cycle, 2);
    endtask

    // ------------------------------------------------------------------------
    // Core reset alone in mid-traffic
    // ------------------------------------------------------------------------

    task automatic core_reset_round(int parity, int hold);
        int          issue;
        int          entry;
        int          release_cycle;
        int          accepted;
        int          first_after;
        int          read_ids [$];
        int          write_ids [$];
        logic [11:0] write_addr [$];
        int          slverr_reads = 0;
        int          slverr_writes = 0;
        logic [31:0] scratch_value;
        int          resp;

        sync_now(issue);

        // an uncorrectable error so irq is high, then traffic
        send(op_inject(10, 0, 9, 0, 2, 3), issue);
        send(op_read(1, 0, 9, 0), issue);
        send(op_pattern(1'b0, 5, 0, 0, 1, 0, 1, 1, 256, 1, 8), issue);
        send(op_pattern(1'b1, 1, 1, 0, 2, 1, 1, 3, 256, 1, 8), issue);
        for (int i = 0; i < 200; i++)
            void'(push_op((i % 3 == 0) ? op_read(2, 1, i, 3) : op_nop(2)));
        scratch_value = $urandom;
        reg_write(12'h008, scratch_value, resp);
        idle(40);
        require(dut_irq === 1'b1, "irq before the core reset");

        // control traffic around the reset
        for (int i = 0; i < 24; i++) begin
            read_ids.push_back(axi_push_read((i % 3 == 2) ? 12'h004 : 12'h010 + 12'(4 * (i % 2)), 0, 0));
            write_addr.push_back((i % 2) ? 12'h014 : 12'h008);
            write_ids.push_back(axi_push_write(write_addr[i], scratch_value, 4'hF, 0, 0, 0));
        end
        idle(6);
        while ((now() % 2) != parity)
            @(step_done);
        core_reset(hold, entry, release_cycle);
        require(op_fifo.size() != 0, "operation port idle at the reset");
        foreach (op_accepted[id])
            require(op_accepted[id] < entry, $sformatf("operation accepted in %0d during reset", op_accepted[id]));
        first_after = op_fifo_id[0];

        foreach (read_ids[i]) begin
            axi_wait(read_ids[i]);
            if (axi_resp[read_ids[i]] == 2)
                slverr_reads++;
        end
        foreach (write_ids[i]) begin
            axi_wait(write_ids[i]);
            if (axi_resp[write_ids[i]] == 2)
                slverr_writes++;
            if (write_addr[i] == 12'h008)
                require(axi_resp[write_ids[i]] == 0, "SCRATCH write during core reset");
        end
        require(slverr_reads > 0 && slverr_writes > 0, "no SLVERR around the core reset");

        wait_init(release_cycle);
        wait_accepted(first_after, accepted);
        require(accepted == release_cycle + 513, "first operation after reset");
        op_fifo.delete();
        op_fifo_id.delete();
        settle();
        expect_reg(12'h008, scratch_value, "SCRATCH kept through core reset");
        require(dut_irq === 1'b0, "irq after core reset");
        for (int t = 0; t < 4; t++)
            expect_reg(12'h020 + 12'(16 * t), 32'd0, "counts after core reset");
        clear_reg(12'h010);
        clear_reg(12'h014);
        settle();
    endtask

    // Reads are issued in every cycle from X-5 to X+1 around a reset that
    // falls in cycle X. The model leaves the streams of reads in flight
    // unjudged up to X+4, so the delivered and the lost reads are named here.
    task automatic reset_edge_round(int bank, int hold);
        int           ids [14];
        int           issue [14];
        int           fall_cycle;
        int           entry;
        int           release_cycle;
        logic [255:0] rows [4][7];

        sync_now(issue[0]);
        for (int k = 0; k < 7; k++)
            ids[k] = push_op(op_write(k == 0 ? 10 : 1, bank, 40 + k, 0));
        for (int k = 0; k < 7; k++)
            ids[7 + k] = push_op(op_read(k == 0 ? 10 : 1, bank, 40 + k, k + 1));
        for (int k = 0; k < 7; k++) begin
            resolve(ids[k], issue[k]);
            for (int t = 0; t < 4; t++) begin
                rows[t][k] = random256();
                force_stream(issue[k], t, 0, rows[t][k]);
            end
        end
        for (int k = 7; k < 14; k++)
            resolve(ids[k], issue[k]);

        fall_cycle = issue[7] + 5;
        for (int k = 0; k < 7; k++) begin
            require(issue[7 + k] == fall_cycle - 5 + k, "reads around the reset not back to back");
            for (int t = 0; t < 4; t++) begin
                if (issue[7 + k] <= fall_cycle - 2)
                    expect_stream(issue[7 + k] + 6, t, k + 1, rows[t][k]);
                else
                    expect_passthrough(issue[7 + k] + 6, t, k + 1);
            end
        end

        wait_cycle(fall_cycle);
        core_reset(hold, entry, release_cycle);
        require(entry == fall_cycle + 2, "reset edge not in the planned cycle");
        wait_init(release_cycle);
    endtask

    // rst_n falls in X and test_mode rises in X+3, the first cycle in which
    // the partitions' own reset copies are low. test_mode must hold them
    // inactive, so every read issued from X-5 to X+2 is delivered, where a
    // functional reset loses those after X-2. scan_en stays 0, as in the
    // capture cycles of a scan test, so the registers keep their functional
    // inputs. The model has no test mode, so the bench alone judges the
    // streams from X+4 on, and the run ends in this state.
    task automatic test_mode_round();
        int           ids [16];
        int           issue [16];
        int           fall_cycle;
        int           delivered;
        logic [255:0] rows [4][8];

        sync_now(issue[0]);
        for (int k = 0; k < 8; k++)
            ids[k] = push_op(op_write(k == 0 ? 10 : 1, 0, 80 + k, 0));
        for (int k = 0; k < 8; k++)
            ids[8 + k] = push_op(op_read(k == 0 ? 10 : 1, 0, 80 + k, (k + 1) % 8));
        for (int k = 0; k < 8; k++) begin
            resolve(ids[k], issue[k]);
            for (int t = 0; t < 4; t++) begin
                rows[t][k] = random256();
                force_stream(issue[k], t, 0, rows[t][k]);
            end
        end
        for (int k = 8; k < 16; k++)
            resolve(ids[k], issue[k]);

        fall_cycle = issue[8] + 5;
        for (int k = 0; k < 8; k++) begin
            require(issue[8 + k] == fall_cycle - 5 + k, "reads around test_mode entry not back to back");
            for (int t = 0; t < 4; t++)
                expect_stream(issue[8 + k] + 6, t, (k + 1) % 8, rows[t][k]);
        end

        // read k leaves on stream (k + 1) mod 8 in X+1+k, the rest pass through
        for (int c = fall_cycle + 4; c <= fall_cycle + 16; c++) begin
            delivered = (c - fall_cycle <= 8) ? (c - fall_cycle) % 8 : -1;
            for (int t = 0; t < 4; t++)
                for (int s = 0; s < 8; s++)
                    if (s != delivered)
                        expect_passthrough(c, t, s);
        end

        wait_cycle(fall_cycle);
        rst_n = 1'b0;
        wait_cycle(fall_cycle + 3);
        test_mode = 1'b1;
        model_judges = 1'b0;
        wait_cycle(fall_cycle + 18);
    endtask

    task automatic test_core_reset();
        int issue;
        // rst_n falls and rises in the second clk cycle of a control cycle,
        // then in the first
        power_on();
        core_reset_round(0, 20);
        core_reset_round(1, 20);

        // reads at the reset edge, in bank B with the shortest reset and in
        // bank A with a longer one
        reset_edge_round(1, 4);
        reset_edge_round(0, 6);

        // rows written before the reset read zero
        sync_now(issue);
        for (int r = 0; r < 16; r++) begin
            send(op_read(r == 0 ? 10 : 1, 1, r, r % 8), issue);
            for (int t = 0; t < 4; t++)
                expect_stream(issue + 6, t, r % 8, '0);
        end
        wait_cycle(issue + 10);

        // test_mode raised during a core reset, the last round
        test_mode_round();
    endtask

    // ------------------------------------------------------------------------
    // Control reset alone in mid-traffic
    // ------------------------------------------------------------------------

    task automatic ctl_reset_round(bit late_phase, int hold);
        int          issue;
        int          start;
        int          entry;
        int          exit_cycle;
        int          ids [4];
        int          pending_write;
        int          resp;
        int          expected_uncorr;

        // counts that keep counting: uncorrectable reads before, during and
        // after the reset
        send(op_inject(10, 1, 33, 0, 2, 7), issue);
        send(op_pattern(1'b0, 10, 1, 33, 4, 0, 2, 0, 30, 0, 1), start);
        expected_uncorr = 30;
        reg_write(12'h008, 32'hA5A5_0000 | 32'($urandom_range(0, 65535)), resp);

        // a response held by bready low when the reset arrives
        idle(6);
        pending_write = axi_push_write(12'h008, 32'h1234_5678, 4'hF, 0, 0, 100);
        idle(12);
        require(dut_bvalid === 1'b1, "write response not held before the control reset");

        // valid held high through the reset
        ctl_align();
        if (late_phase)
            @(step_done);
        entry = ctl_now() + 2;
        ctl_rst_n = 1'b0;
        while (!model.ctl_rst)
            @(step_done);
        require(ctl_now() == entry, $sformatf("control reset from ctl cycle %0d, expected %0d", ctl_now(), entry));
        ids[0] = axi_push_write(12'h008, 32'hCAFE_0001, 4'hF, 0, 0, 0);
        ids[1] = axi_push_read(12'h008, 0, 0);
        repeat (2 * hold)
            @(step_done);
        ctl_align();
        ctl_rst_n = 1'b1;
        exit_cycle = ctl_now() + 2;

        axi_wait(pending_write);
        require(axi_resp[pending_write] == RESP_ABORTED, "held response survived the control reset");
        ids[2] = axi_push_write(12'h008, 32'hCAFE_0002, 4'hF, 0, 0, 0);
        ids[3] = axi_push_read(12'h008, 0, 0);
        for (int i = 0; i < 4; i++)
            axi_wait(ids[i]);
        require(axi_resp[ids[0]] == 0 && axi_handshake[ids[0]] == exit_cycle,
                $sformatf("write in the first cycle out of reset: handshake %0d, exit %0d",
                          axi_handshake[ids[0]], exit_cycle));
        require(axi_handshake[ids[1]] == exit_cycle, "read in the first cycle out of reset");
        require(axi_resp[ids[1]] == 0, "read after control reset");
        wait_cycle(start + 80);
        settle();
        expect_reg(12'h050, {16'(expected_uncorr), 16'd0}, "counts kept through control reset");
        require(dut_irq === 1'b1, "irq after control reset");
        clear_reg(12'h020);
        clear_reg(12'h030);
        clear_reg(12'h040);
        clear_reg(12'h050);
        settle();
    endtask

    task automatic test_ctl_reset();
        int          issue;
        logic [31:0] data;
        int          resp;

        power_on();
        sync_now(issue);
        ctl_reset_round(1'b0, 6);
        ctl_reset_round(1'b1, 5);

        // a control reset with nothing written leaves SCRATCH at zero
        ctl_align();
        ctl_rst_n = 1'b0;
        idle(12);
        ctl_rst_n = 1'b1;
        idle(8);
        expect_reg(12'h008, 32'd0, "SCRATCH after control reset");
        expect_reg(12'h000, 32'h4D53_0100, "ID");
        expect_reg(12'h004, 32'h0000_0001, "STATUS");
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite responses at the control reset pin
    // ------------------------------------------------------------------------

    // step in the first clk cycle of the given control cycle
    task automatic ctl_wait(int h);
        while (!ctl_clk || ctl_now() < h)
            @(step_done);
    endtask

    // A write and a read response wait with bready and rready low when
    // ctl_rst_n falls in control cycle K, a quarter period after the edge
    // or at the clk edge in mid-period. The master is reset with the pin.
    // A STATUS read is offered while the ID response waits, and again after
    // the reset, where it must be taken in the first cycle out of reset.
    task automatic axi_reset_round(bit late_phase, int hold);
        int          write_id;
        int          read_id;
        int          fall;
        int          exit_cycle;
        int          samples;
        int          scratch_id;
        int          status_id;
        logic [31:0] value;

        // both responses held from K-10
        write_id = axi_push_write(12'h008, $urandom, 4'hF, 0, 0, 1000);
        read_id = axi_push_read(12'h000, 0, 1000);
        status_id = axi_push_read(12'h004, 0, 0);
        while (!axi_handshake.exists(write_id) || !axi_handshake.exists(read_id))
            @(step_done);
        require(axi_aw_cycle[write_id] == axi_w_cycle[write_id] &&
                axi_aw_cycle[write_id] == axi_handshake[read_id],
                "write address, write data and read not accepted in one cycle");
        fall = axi_handshake[write_id] + 10;
        ctl_wait(fall - 1);
        require(dut_bvalid === 1'b1 && dut_rvalid === 1'b1, "responses not waiting before the control reset");

        // fall and rise in the same phase
        ctl_wait(fall);
        if (late_phase)
            @(posedge clk);
        require(ctl_clk == !late_phase, "control reset not in the planned phase");
        ctl_rst_n = 1'b0;
        samples = reset_valid_samples;
        while (!model.ctl_rst)
            @(step_done);
        require(ctl_now() == fall + 2, $sformatf("control reset from ctl cycle %0d, expected %0d",
                                                 ctl_now(), fall + 2));
        ctl_wait(fall + hold);
        if (late_phase)
            @(posedge clk);
        ctl_rst_n = 1'b1;
        exit_cycle = fall + hold + 2;

        // write and read taken in the first cycle out of reset
        value = $urandom;
        scratch_id = axi_push_write(12'h008, value, 4'hF, 0, 0, 0);
        axi_wait(scratch_id);
        axi_wait(status_id);
        require(reset_valid_samples - samples >= 2 * hold,
                $sformatf("valids judged in %0d samples of a %0d-cycle reset",
                          reset_valid_samples - samples, hold));
        require(axi_resp[write_id] == RESP_ABORTED && axi_resp[read_id] == RESP_ABORTED,
                "held responses taken across the control reset");
        require(axi_handshake[scratch_id] == exit_cycle && axi_handshake[status_id] == exit_cycle,
                $sformatf("accesses after the control reset taken in %0d and %0d, expected %0d",
                          axi_handshake[scratch_id], axi_handshake[status_id], exit_cycle));
        require(axi_resp[scratch_id] == 0 && axi_resp[status_id] == 0 && axi_data[status_id] === 32'h0000_0001,
                "write or STATUS read after the control reset");
        expect_reg(12'h008, value, "SCRATCH written in the first cycle after the control reset");
    endtask

    task automatic test_axi_reset();
        master_reset_by_pin = 1'b1;
        read_address_early = 1'b1;

        // ctl_rst_n low from the start, so the valids are judged from the
        // first cycle of power-up, once before the first clock edge
        #(period_ns / 4.0);
        check_reset_valids();
        power_on();
        require(reset_valid_samples >= 12, "valids not judged during power-up");

        axi_reset_round(1'b0, 4);
        axi_reset_round(1'b1, 7);
        axi_reset_round(1'b1, 4);
        axi_reset_round(1'b0, 7);
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite slave and register map
    // ------------------------------------------------------------------------

    task automatic test_axi();
        logic [31:0] scratch;
        logic [31:0] value;
        logic [3:0]  strb;
        int          id;
        int          ids [$];
        int          issue;
        int          resp;
        logic [11:0] addr;
        logic [11:0] map [16] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h020, 12'h024,
                                  12'h030, 12'h034, 12'h040, 12'h044, 12'h050, 12'h054, 12'h060,
                                  12'h064, 12'h00C};
        logic [11:0] ignored [10] = '{12'h000, 12'h004, 12'h060, 12'h064, 12'h00C, 12'h024,
                                      12'h034, 12'h044, 12'h054, 12'hFFC};
        logic [11:0] writable [14] = '{12'h008, 12'h008, 12'h008, 12'h010, 12'h014, 12'h020,
                                       12'h030, 12'h040, 12'h050, 12'h000, 12'h060, 12'h064,
                                       12'h024, 12'h0A0};

        power_on();
        idle(20);
        expect_reg(12'h000, 32'h4D53_0100, "ID");
        expect_reg(12'h004, 32'h0000_0001, "STATUS");
        expect_reg(12'h008, 32'd0, "SCRATCH reset value");
        foreach (map[i])
            if (map[i] >= 12'h00C)
                expect_reg(map[i], 32'd0, "zero after reset");

        // byte strobes and ignored address bits
        scratch = 32'd0;
        for (int i = 0; i < 20; i++) begin
            value = $urandom;
            strb = (i < 16) ? 4'(i) : 4'($urandom);
            addr = 12'h008 | 12'(i % 4);
            id = axi_push_write(addr, value, strb, 0, 0, 0);
            axi_wait(id);
            require(axi_resp[id] == 0, "SCRATCH write response");
            for (int b = 0; b < 4; b++)
                if (strb[b])
                    scratch[8*b +: 8] = value[8*b +: 8];
            expect_reg(12'h008 | 12'(3 - i % 4), scratch, "SCRATCH after a strobed write");
        end

        // read-only and reserved addresses ignore writes
        foreach (ignored[i]) begin
            reg_write(ignored[i], 32'hFFFF_FFFF, resp);
            require(resp == 0, $sformatf("write to 0x%03h answered %0d", ignored[i], resp));
            expect_reg(ignored[i], (ignored[i] == 12'h000) ? 32'h4D53_0100 :
                                   (ignored[i] == 12'h004) ? 32'h0000_0001 : 32'd0,
                       "read-only or reserved register after a write");
        end
        expect_reg(12'h000, 32'h4D53_0100, "ID after write");
        expect_reg(12'h004, 32'h0000_0001, "STATUS after write");
        expect_reg(12'h060, 32'd0, "UERR_FLAGS reserved");
        expect_reg(12'h064, 32'd0, "IRQ_MASK reserved");
        for (int t = 0; t < 4; t++)
            expect_reg(12'h024 + 12'(16 * t), 32'd0, "ERR_LOG after write");

        // address and data handshakes in either order, back-pressure on B and R
        for (int i = 0; i < 40; i++) begin
            value = $urandom;
            id = axi_push_write(12'h008, value, 4'hF, i % 5, (i / 5) % 5, i % 4);
            ids.push_back(axi_push_read(12'h008, i % 3, i % 5));
            axi_wait(id);
            require(axi_resp[id] == 0, "SCRATCH write response");
            if ((i % 5) < ((i / 5) % 5))
                require(axi_aw_cycle[id] < axi_w_cycle[id], "address not ahead of data");
        end
        foreach (ids[i])
            axi_wait(ids[i]);

        // counters read and cleared through the map
        sync_now(issue);
        for (int i = 0; i < 5; i++)
            send(op_pattern(1'b0, 10, 0, 0, 1, (i < 4) ? 12 + i : 15, 1, 1, 2, 0, 1), issue);
        send(op_read(1, 0, 0, 0), issue);
        wait_cycle(issue + 10);
        send(op_read(3, 0, 0, 0), issue);
        settle();
        expect_reg(12'h010, 32'd5, "CONFLICT");
        expect_reg(12'h014, 32'd1, "LATE");
        clear_reg(12'h010);
        settle();
        expect_reg(12'h010, 32'd0, "CONFLICT cleared");
        expect_reg(12'h014, 32'd1, "LATE kept");
        clear_reg(12'h014);
        settle();
        expect_reg(12'h014, 32'd0, "LATE cleared");

        // random traffic over the whole map, checked against the model
        for (int i = 0; i < 150; i++) begin
            if ($urandom_range(0, 2) == 0) begin
                addr = writable[$urandom_range(0, 13)];
                void'(axi_push_write(addr | 12'($urandom_range(0, 3)), $urandom,
                                     (addr == 12'h008) ? 4'($urandom) : 4'hF, $urandom_range(0, 3),
                                     $urandom_range(0, 3), $urandom_range(0, 3)));
            end else begin
                addr = map[$urandom_range(0, 15)] | 12'($urandom_range(0, 3));
                ids.push_back(axi_push_read(addr, $urandom_range(0, 3), $urandom_range(0, 3)));
            end
        end
        foreach (ids[i])
            axi_wait(ids[i]);
        while (write_queue.size() != 0 || write_active)
            @(step_done);
        idle(20);
    endtask

    // ------------------------------------------------------------------------
    // Sustained workload and bandwidth
    // ------------------------------------------------------------------------

    // the model has counted the commands of cycles before n at the step of n
    task automatic measure(int first, int last, string phase, output real bytes_per_cycle);
        longint reads;
        longint writes;
        longint observed;
        wait_cycle(last + 7);
        reads = read_log[(last + 1) % 8192] - read_log[first % 8192];
        writes = write_log[(last + 1) % 8192] - write_log[first % 8192];
        observed = observed_log[(last + 6) % 8192] - observed_log[(first + 5) % 8192];
        bytes_per_cycle = real'((observed + 4 * writes) * 32) / real'(last - first + 1);
        $display("%s: cycles %0d to %0d, %0d reads and %0d writes sent, %0d tile reads seen on the streams, %.1f bytes per cycle",
                 phase, first, last, reads, writes, observed, bytes_per_cycle);
        require(observed == 4 * reads, "read data missing on the streams");
    endtask

    task automatic test_workload();
        localparam int ACCESSES = 1024;
        int  issue;
        int  ids [$];
        int  starts [3];
        real strided;
        real addressed;

        power_on();
        sync_now(issue);

        // every phase is queued ahead, so each starts exactly on schedule
        // fill bank A while reading bank B
        ids.push_back(push_op(op_pattern(1'b0, 10, 1, 0, 4, 8, 1, 3, 8, 24, 32)));
        ids.push_back(push_op(op_pattern(1'b1, 1, 0, 0, 1, 9, 1, 1, 16, 16, 16)));
        ids.push_back(push_op(op_nop(255)));
        ids.push_back(push_op(op_nop(1)));

        // strided rows: one read of bank A and one write of bank B per cycle
        ids.push_back(push_op(op_pattern(1'b0, 1, 0, 7, 5, 2, 1, 5, 32, 3, ACCESSES / 32)));
        ids.push_back(push_op(op_pattern(1'b1, 1, 1, 0, 2, 3, 1, 64, 4, 1, ACCESSES / 4)));
        for (int i = 0; i < ACCESSES / 255; i++)
            ids.push_back(push_op(op_nop(255)));
        ids.push_back(push_op(op_nop(ACCESSES % 255)));

        // stream-addressed rows: gather from bank B, scatter into bank A
        ids.push_back(push_op(op_stream_pattern(1'b0, 1, 1, 6, 3, 4, 1, 16, ACCESSES / 16)));
        ids.push_back(push_op(op_stream_pattern(1'b1, 1, 0, 0, 7, 5, 1, 64, ACCESSES / 64)));
        for (int i = 0; i < ACCESSES / 255; i++)
            ids.push_back(push_op(op_nop(255)));
        ids.push_back(push_op(op_nop(ACCESSES % 255)));

        // read back bank A to check the scattered rows
        ids.push_back(push_op(op_pattern(1'b0, 1, 0, 0, 1, 10, 1, 1, 2, 2, 128)));
        ids.push_back(push_op(op_pattern(1'b1, 1, 1, 0, 2, 11, 1, 0, 1, 1, 256)));
        ids.push_back(push_op(op_nop(255)));
        ids.push_back(push_op(op_nop(2)));

        // all twelve generators at once, still one read and one write per
        // cycle: eight reads 8 cycles apart and four writes 4 cycles apart,
        // first sweeping the inner counts and then the outer ones
        for (int round = 0; round < 2; round++) begin
            for (int g = 0; g < 8; g++)
                ids.push_back(push_op(op_pattern(1'b0, 1, round, 17 * g, g % 4, g, 8, 2 * g + 1,
                                                 (round == 0) ? 129 : 1, 3 * g + 1,
                                                 (round == 0) ? 1 : 129)));
            for (int g = 8; g < 12; g++)
                ids.push_back(push_op(op_pattern(1'b1, 1, 1 - round, 11 * g, 4 + g % 4, g, 4, g,
                                                 (round == 0) ? 2 : 129, 5 * g,
                                                 (round == 0) ? 129 : 2)));
            ids.push_back(push_op(op_nop(255)));
            ids.push_back(push_op(op_nop(255)));
            ids.push_back(push_op(op_nop(255)));
            ids.push_back(push_op(op_nop(255)));
            ids.push_back(push_op(op_nop(22)));
        end

        foreach (ids[i]) begin
            resolve(ids[i], issue);
            if (i == 0)
                starts[0] = issue;
            if (i == 4)
                starts[1] = issue;
            if (i == 6 + ACCESSES / 255 + 1)
                starts[2] = issue;
        end
        require(starts[2] == starts[1] + ACCESSES + 2, "phases not back to back");

        measure(starts[1] + 1, starts[1] + ACCESSES - 1, "strided rows", strided);
        measure(starts[2] + 1, starts[2] + ACCESSES - 1, "stream-addressed rows", addressed);
        wait_cycle(issue + 20);
        settle();
        expect_reg(12'h010, 32'd0, "no conflict in the workload");
        expect_reg(12'h014, 32'd0, "no late operation in the workload");

        // both phases run at full rate, so the figure is the lower of the two
        $display("FIGURE bytes_per_cycle %.1f", (strided < addressed) ? strided : addressed);
    endtask

    // ------------------------------------------------------------------------
    // Random operations and register accesses against the model
    // ------------------------------------------------------------------------

    function automatic logic [63:0] random_op();
        int          kind;
        logic [63:0] op;
        int          delay;
        delay = ($urandom_range(0, 9) == 0) ? $urandom_range(0, 40) : $urandom_range(0, 3);
        kind = $urandom_range(0, 99);
        if (kind < 20)
            return op_single(OP_READ, delay, $urandom_range(0, 1), $urandom_range(0, 255),
                             $urandom_range(0, 7), $urandom_range(0, 7), 0, 0, 0);
        if (kind < 40)
            return op_single(OP_WRITE, delay, $urandom_range(0, 1), $urandom_range(0, 255),
                             $urandom_range(0, 7), $urandom_range(0, 7), ($urandom_range(0, 15) == 0),
                             $urandom_range(0, 2), $urandom_range(0, 38));
        if (kind < 50)
            return op_single(OP_GATHER, delay, $urandom_range(0, 1), $urandom_range(0, 255),
                             $urandom_range(0, 7), $urandom_range(0, 7), 0, 0, 0);
        if (kind < 60)
            return op_single(OP_SCATTER, delay, $urandom_range(0, 1), $urandom_range(0, 255),
                             $urandom_range(0, 7), $urandom_range(0, 7), ($urandom_range(0, 15) == 0),
                             $urandom_range(0, 2), $urandom_range(0, 38));
        if (kind < 66)
            return op_nop(delay);
        if (kind < 68)
            return op_sync(delay);
        if (kind < 84) begin
            bit long_outer;
            long_outer = ($urandom_range(0, 3) == 0);
            return op_pattern(kind < 76, delay, $urandom_range(0, 1), $urandom_range(0, 255),
                              $urandom_range(0, 7), $urandom_range(0, 13),
                              long_outer ? 1 : $urandom_range(1, 8), $urandom_range(0, 255),
                              long_outer ? $urandom_range(1, 2) : $urandom_range(1, 6),
                              $urandom_range(0, 255), long_outer ? $urandom_range(4, 40) : $urandom_range(1, 3));
        end
        op = op_stream_pattern(kind < 92, delay, $urandom_range(0, 1), $urandom_range(0, 7),
                               $urandom_range(0, 7), $urandom_range(0, 13),
                               $urandom_range(1, 4), $urandom_range(1, 5), $urandom_range(1, 2));
        op[51:44] = 8'($urandom);
        return op;
    endfunction

    task automatic test_random();
        int          issue;
        logic [11:0] regs [16] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h020, 12'h024,
                                   12'h030, 12'h034, 12'h040, 12'h044, 12'h050, 12'h054, 12'h060,
                                   12'h064, 12'h00C};
        int          id;

        power_on();
        sync_now(issue);
        for (int i = 0; i < 1800 * rounds; i++) begin
            if (i % 1800 == 0 && i != 0)
                void'($urandom(seed + i / 1800));
            if ($urandom_range(0, 3) != 0)
                void'(push_op(random_op()));
            if ($urandom_range(0, 7) == 0 && read_queue.size() < 4)
                void'(axi_push_read(regs[$urandom_range(0, 15)], $urandom_range(0, 2), $urandom_range(0, 2)));
            if ($urandom_range(0, 60) == 0 && write_queue.size() < 2)
                void'(axi_push_write(regs[$urandom_range(2, 5)], $urandom, 4'hF,
                                     $urandom_range(0, 2), $urandom_range(0, 2), $urandom_range(0, 2)));
            if (op_fifo.size() > 40)
                idle(8);
            @(step_done);
        end
        while (op_fifo.size() != 0)
            @(step_done);
        idle(300);
        settle();
        for (int i = 3; i < 13; i++)
            id = axi_push_read(regs[i], 0, 0);
        axi_wait(id);
    endtask

    // ------------------------------------------------------------------------
    // Test selection
    // ------------------------------------------------------------------------

    initial begin
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        else
            void'($urandom(1));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("rounds=%d", rounds));
        case (test_name)
            "latency":    max_cycles = 3000;
            "init":       max_cycles = 4000;
            "schedule":   max_cycles = 3000;
            "ecc":        max_cycles = 4000;
            "conflict":   max_cycles = 3000;
            "sync":       max_cycles = 3000;
            "core_reset": max_cycles = 4000;
            "ctl_reset":  max_cycles = 3000;
            "axi_reset":  max_cycles = 2000;
            "axi":        max_cycles = 6000;
            "workload":   max_cycles = 7000;
            "random":     max_cycles = 6000 * rounds;
            default: begin
                $display("unknown test %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        case (test_name)
            "latency":    test_latency();
            "init":       test_init();
            "schedule":   test_schedule();
            "ecc":        test_ecc();
            "conflict":   test_conflict();
            "sync":       test_sync();
            "core_reset": test_core_reset();
            "ctl_reset":  test_ctl_reset();
            "axi_reset":  test_axi_reset();
            "axi":        test_axi();
            "workload":   test_workload();
            "random":     test_random();
            default: ;
        endcase
        idle(10);
        finish_run();
    end

endmodule
