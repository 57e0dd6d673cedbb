// ============================================================================
// mem_slice_model.sv: cycle-based reference model of mem_slice
// ============================================================================

module mem_slice_model (
    input  logic          clk,
    input  logic          ctl_clk,
    input  logic          rst_n,
    input  logic          ctl_rst_n,
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out,
    input  logic [4095:0] st_e_in,
    output logic [4095:0] st_e_out,
    input  logic [4095:0] st_w_in,
    output logic [4095:0] st_w_out,
    input  logic          op_valid,
    output logic          op_ready,
    input  logic [63:0]   op_data,
    input  logic          axi_awvalid,
    output logic          axi_awready,
    input  logic [11:0]   axi_awaddr,
    input  logic          axi_wvalid,
    output logic          axi_wready,
    input  logic [31:0]   axi_wdata,
    input  logic [3:0]    axi_wstrb,
    output logic          axi_bvalid,
    input  logic          axi_bready,
    output logic [1:0]    axi_bresp,
    input  logic          axi_arvalid,
    output logic          axi_arready,
    input  logic [11:0]   axi_araddr,
    output logic          axi_rvalid,
    input  logic          axi_rready,
    output logic [31:0]   axi_rdata,
    output logic [1:0]    axi_rresp,
    output logic          irq
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int NUM_AGEN    = 12;
    localparam int QUEUE_DEPTH = 128;
    localparam int INIT_CYCLES = 513;
    localparam int ISSUE_AGE   = 5;
    localparam int READ_LAG    = 6;

    // A counted event is placed anywhere from its issue cycle to 6 + 16
    // cycles later, and a clear anywhere in the 8 cycles after bvalid. Reads
    // and irq are only judged once no such window is open.
    localparam int EVENT_SPAN  = 24;
    localparam int CLEAR_SPAN  = 9;
    localparam int IRQ_SPAN    = 10;

    localparam logic [2:0] OP_NOP        = 3'd0;
    localparam logic [2:0] OP_READ       = 3'd1;
    localparam logic [2:0] OP_WRITE      = 3'd2;
    localparam logic [2:0] OP_GATHER     = 3'd3;
    localparam logic [2:0] OP_SCATTER    = 3'd4;
    localparam logic [2:0] OP_SYNC       = 3'd5;
    localparam logic [2:0] OP_PATTERN_RD = 3'd6;
    localparam logic [2:0] OP_PATTERN_WR = 3'd7;

    // counter index: 0 conflict, 1 late, 2+t corrected, 6+t uncorrectable
    localparam int CNT_CONFLICT = 0;
    localparam int CNT_LATE     = 1;
    localparam int CNT_CORR     = 2;
    localparam int CNT_UNCORR   = 6;
    localparam int NUM_COUNTS   = 10;

    localparam logic [31:0] ID_VALUE = 32'h4D53_0100;

    // ------------------------------------------------------------------------
    // Types
    // ------------------------------------------------------------------------

    typedef struct {
        logic [63:0] op;
        int          accepted;
        int          issue;
        bit          late;
        bit          timed;
    } queue_entry_t;

    typedef struct {
        bit          valid;
        int          priority_rank;
        bit          bank;
        logic [7:0]  row;
        bit          addressed;
        logic [2:0]  addr;
        logic [2:0]  stream;
        bit          zero;
        logic [1:0]  inject;
        logic [5:0]  inject_pos;
    } request_t;

    typedef struct {
        bit          started;
        bit          write;
        bit          bank;
        logic [2:0]  stream;
        bit          rows;
        logic [2:0]  addr;
        logic [7:0]  base;
        logic [7:0]  istride;
        logic [7:0]  ostride;
        int          icount;
        int          ocount;
        int          interval;
        int          total;
        int          index;
        int          next_cycle;
        int          last_cycle;
    } generator_t;

    typedef struct {
        bit           valid;
        logic [2:0]   stream;
        logic [255:0] data [4];
    } delivery_t;

    // ------------------------------------------------------------------------
    // Core domain state
    // ------------------------------------------------------------------------

    // published with nonblocking assignments, read by the control domain
    int          cyc = 0;
    bit          core_rst = 1'b1;
    int          reset_entry = 0;
    int          ready_from = 32'h3FFF_FFFF;
    logic [15:0] pub_count [NUM_COUNTS];
    bit          pub_known [NUM_COUNTS];
    int          pub_settle [NUM_COUNTS];
    logic [31:0] pub_log [4];

    // private to the core step
    bit           reset_stage1 = 1'b0;
    int           ready_at = 32'h3FFF_FFFF;
    logic [255:0] fab [4][8];
    logic [255:0] mem [4][2][256];
    logic [38:0]  flip [4][2][256][8];
    queue_entry_t queue [$];
    generator_t   gen [NUM_AGEN];
    delivery_t    pending [8];
    bit           synced;
    int           last_issue;
    logic [15:0]  count [NUM_COUNTS];
    bit           known [NUM_COUNTS];
    int           settle [NUM_COUNTS];
    int           clear_end [NUM_COUNTS];
    logic [31:0]  err_log [4];
    int           clear_seen [6];

    // for the testbench
    bit           op_ready_q = 1'b0;
    int           loose_until = 24;
    logic [7:0]   loose_mask = 8'hFF;
    logic [7:0]   read_streams;
    longint       read_commands = 0;
    longint       write_commands = 0;
    longint       conflict_cycles = 0;
    longint       late_issues = 0;
    longint       issues = 0;
    int           last_sync_issue = -1;
    int           reset_exit = 0;

    // control requests to the core (nonblocking from the control step)
    int           clear_request [6];
    int           clear_cycle [6];

    // ------------------------------------------------------------------------
    // Control domain state
    // ------------------------------------------------------------------------

    int          ctl_cyc = 0;
    bit          ctl_rst = 1'b1;
    bit          ctl_stage1 = 1'b0;
    int          ctl_exit = 0;
    bit          core_copy = 1'b1;
    bit          aw_held;
    logic [11:0] aw_addr;
    bit          w_held;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    bit          bvalid_q;
    logic [1:0]  bresp_q;
    bit          bresp_exact;
    bit          rvalid_q;
    logic [31:0] rdata_q;
    logic [1:0]  rresp_q;
    logic [31:0] rdata_mask;
    bit          rresp_exact;
    logic [31:0] scratch;
    int          scratch_cycle = -100;
    bit          irq_q;
    bit          irq_exact = 1'b0;

    initial begin
        for (int i = 0; i < 6; i++) begin
            clear_request[i] = 0;
            clear_cycle[i] = 0;
            clear_seen[i] = 0;
        end
        for (int i = 0; i < NUM_COUNTS; i++) begin
            count[i] = 16'd0;
            known[i] = 1'b1;
            settle[i] = 0;
            clear_end[i] = -100;
            pub_count[i] = 16'd0;
            pub_known[i] = 1'b1;
            pub_settle[i] = 0;
        end
        for (int t = 0; t < 4; t++) begin
            err_log[t] = 32'd0;
            pub_log[t] = 32'd0;
            for (int s = 0; s < 8; s++)
                fab[t][s] = '0;
        end
        for (int i = 0; i < 8; i++)
            pending[i].valid = 1'b0;
        for (int g = 0; g < NUM_AGEN; g++)
            gen[g].started = 1'b0;
        synced = 1'b0;
        last_issue = -1000;
        aw_held = 1'b0;
        w_held = 1'b0;
        bvalid_q = 1'b0;
        bresp_q = 2'd0;
        bresp_exact = 1'b1;
        rvalid_q = 1'b0;
        rdata_q = 32'd0;
        rresp_q = 2'd0;
        rdata_mask = 32'd0;
        rresp_exact = 1'b1;
        scratch = 32'd0;
        irq_q = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            for (int s = 0; s < 4; s++) begin
                st_e_out[1024*t + 256*s +: 256] = fab[t][s];
                st_w_out[1024*t + 256*s +: 256] = fab[t][s+4];
            end
        end
    end

    // The readies follow the synchronized reset, but the valids fall with
    // ctl_rst_n itself, which may assert between two edges of ctl_clk.
    assign scan_out    = 16'd0;
    assign op_ready    = op_ready_q;
    assign axi_awready = !ctl_rst && !aw_held && !bvalid_q;
    assign axi_wready  = !ctl_rst && !w_held && !bvalid_q;
    assign axi_bvalid  = bvalid_q && ctl_rst_n;
    assign axi_bresp   = bresp_q;
    assign axi_arready = !ctl_rst && !rvalid_q;
    assign axi_rvalid  = rvalid_q && ctl_rst_n;
    assign axi_rdata   = rdata_q;
    assign axi_rresp   = rresp_q;
    assign irq         = irq_q;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic logic [255:0] stream_input(int t, int s);
        if (s < 4)
            return st_e_in[1024*t + 256*s +: 256];
        return st_w_in[1024*t + 256*(s-4) +: 256];
    endfunction

    function automatic int max2(int a, int b);
        return (a > b) ? a : b;
    endfunction

    function automatic void count_event(int index, int when);
        if (when <= clear_end[index])
            known[index] = 1'b0;
        settle[index] = max2(settle[index], when + EVENT_SPAN);
        if (count[index] != 16'hFFFF)
            count[index] = count[index] + 16'd1;
    endfunction

    function automatic void count_clear(int index, int when);
        known[index] = (settle[index] < when - 1);
        count[index] = 16'd0;
        clear_end[index] = when + CLEAR_SPAN;
        settle[index] = max2(settle[index], when + CLEAR_SPAN);
    endfunction

    function automatic logic [38:0] inject_mask(logic [1:0] mode, logic [5:0] pos);
        logic [38:0] mask;
        int          second;
        mask = '0;
        second = (int'(pos) + 1) % 39;
        if (mode == 2'd1) begin
            mask[pos] = 1'b1;
        end
        if (mode == 2'd2) begin
            mask[pos] = 1'b1;
            mask[second] = 1'b1;
        end
        return mask;
    endfunction

    function automatic int pattern_row(generator_t g, int index);
        int outer;
        int inner;
        outer = index / g.icount;
        inner = index % g.icount;
        return (int'(g.base) + outer * int'(g.ostride) + inner * int'(g.istride)) & 255;
    endfunction

    function automatic request_t pattern_request(generator_t g, int index, int rank);
        request_t r;
        r.valid = 1'b1;
        r.priority_rank = rank;
        r.bank = g.bank;
        r.addressed = g.rows;
        r.addr = g.addr;
        r.row = g.rows ? g.base : 8'(pattern_row(g, index));
        r.stream = g.stream;
        r.zero = 1'b0;
        r.inject = 2'd0;
        r.inject_pos = 6'd0;
        return r;
    endfunction

    function automatic request_t single_request(logic [63:0] op);
        request_t r;
        r.valid = 1'b1;
        r.priority_rank = -1;
        r.bank = op[52];
        r.row = op[51:44];
        r.stream = op[43:41];
        r.addr = op[40:38];
        r.addressed = (op[63:61] == OP_GATHER) || (op[63:61] == OP_SCATTER);
        r.zero = op[37];
        r.inject = op[36:35];
        r.inject_pos = op[34:29];
        return r;
    endfunction

    function automatic void time_head();
        int delay;
        int earliest;
        if (queue.size() == 0 || queue[0].timed)
            return;
        delay = int'(queue[0].op[60:53]);
        if (delay == 0)
            delay = 1;
        earliest = queue[0].accepted + ISSUE_AGE;
        queue[0].late = 1'b0;

        // before the first SYNC nothing has issued since the reset, so a
        // discarded operation and the SYNC itself are timed by A+5 alone
        if (!synced) begin
            queue[0].issue = earliest;
        end else if (queue[0].op[63:61] == OP_SYNC) begin
            queue[0].issue = max2(last_issue + 1, earliest);
        end else begin
            queue[0].issue = max2(last_issue + delay, earliest);
            queue[0].late = (earliest > last_issue + delay);
        end
        queue[0].timed = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Core step
    // ------------------------------------------------------------------------

    always @(posedge clk) begin : core_step
        int           n;
        bit           reset_now;
        bit           reset_next;
        int           slot;
        request_t     reads [$];
        request_t     writes [$];
        request_t     read_win;
        request_t     write_win;
        bit           conflict;
        queue_entry_t entry;
        logic [2:0]   code;
        int           agen;
        logic [7:0]   rows [4];
        delivery_t    delivery;
        int           waiting;

        n = cyc;
        reset_now = core_rst;
        reset_next = !reset_stage1;
        reset_stage1 = rst_n;

        // fabric registers for the next cycle
        slot = (n + 1) % 8;
        for (int t = 0; t < 4; t++)
            for (int s = 0; s < 8; s++)
                fab[t][s] = stream_input(t, s);
        if (pending[slot].valid && !reset_now)
            for (int t = 0; t < 4; t++)
                fab[t][pending[slot].stream] = pending[slot].data[t];
        pending[slot].valid = 1'b0;

        // Reset entry. A read already in C3 or C4 may still reach its
        // stream up to X+4, because each partition registers the reset once
        // more, so those streams are left unjudged until then.
        if (reset_next && !reset_now) begin
            read_streams = '0;
            for (int i = 0; i < 8; i++)
                if (pending[i].valid)
                    read_streams[pending[i].stream] = 1'b1;
            for (int g = 0; g < NUM_AGEN; g++)
                if (gen[g].started && !gen[g].write && gen[g].last_cycle >= n)
                    read_streams[gen[g].stream] = 1'b1;
            foreach (queue[i]) begin
                code = queue[i].op[63:61];
                if (code == OP_READ || code == OP_GATHER || code == OP_PATTERN_RD)
                    read_streams[queue[i].op[43:41]] = 1'b1;
            end
            loose_mask = read_streams;
            loose_until = n + 1 + 2;
        end

        if (reset_now) begin
            queue.delete();
            for (int i = 0; i < 8; i++)
                pending[i].valid = 1'b0;
            for (int g = 0; g < NUM_AGEN; g++)
                gen[g].started = 1'b0;
            synced = 1'b0;
            last_issue = -1000;
            for (int i = 0; i < NUM_COUNTS; i++) begin
                count[i] = 16'd0;
                known[i] = 1'b1;
                settle[i] = n + 2;
                clear_end[i] = -100;
            end
            for (int t = 0; t < 4; t++)
                err_log[t] = 32'd0;
            for (int i = 0; i < 6; i++)
                clear_seen[i] = clear_request[i];
            ready_at = 32'h3FFF_FFFF;
            if (!reset_next) begin
                reset_exit = n + 1;
                ready_at = n + 1 + INIT_CYCLES;
                for (int t = 0; t < 4; t++)
                    for (int b = 0; b < 2; b++)
                        for (int r = 0; r < 256; r++) begin
                            mem[t][b][r] = '0;
                            for (int w = 0; w < 8; w++)
                                flip[t][b][r][w] = '0;
                        end
            end
        end else begin

            // counter clears from the control domain
            for (int i = 0; i < 6; i++) begin
                if (clear_seen[i] != clear_request[i]) begin
                    clear_seen[i] = clear_request[i];
                    if (i < 2) begin
                        count_clear(i, clear_cycle[i]);
                    end else begin
                        count_clear(CNT_CORR + i - 2, clear_cycle[i]);
                        count_clear(CNT_UNCORR + i - 2, clear_cycle[i]);
                        err_log[i-2] = 32'd0;
                    end
                end
            end

            // operation in issue
            reads.delete();
            writes.delete();
            conflict = 1'b0;
            if (queue.size() != 0 && queue[0].timed && queue[0].issue == n) begin
                entry = queue.pop_front();
                code = entry.op[63:61];
                issues++;
                if (code == OP_SYNC) begin
                    synced = 1'b1;
                    last_issue = n;
                    last_sync_issue = n;
                end else if (!synced) begin
                    conflict = 1'b1;
                end else begin
                    last_issue = n;
                    if (entry.late) begin
                        count_event(CNT_LATE, n);
                        late_issues++;
                    end
                    case (code)
                        OP_READ, OP_GATHER:
                            reads.push_back(single_request(entry.op));
                        OP_WRITE, OP_SCATTER:
                            writes.push_back(single_request(entry.op));
                        OP_PATTERN_RD, OP_PATTERN_WR: begin
                            agen = int'(entry.op[39:36]);
                            if (agen >= NUM_AGEN) begin
                                conflict = 1'b1;
                            end else if (gen[agen].started && gen[agen].last_cycle >= n) begin
                                conflict = 1'b1;
                            end else begin
                                gen[agen].started = 1'b1;
                                gen[agen].write = (code == OP_PATTERN_WR);
                                gen[agen].bank = entry.op[52];
                                gen[agen].base = entry.op[51:44];
                                gen[agen].stream = entry.op[43:41];
                                gen[agen].rows = entry.op[40];
                                gen[agen].interval = int'(entry.op[35:33]) + 1;
                                gen[agen].istride = entry.op[32:25];
                                gen[agen].addr = entry.op[27:25];
                                gen[agen].icount = int'(entry.op[24:17]) + 1;
                                gen[agen].ostride = entry.op[16:9];
                                gen[agen].ocount = int'(entry.op[8:1]) + 1;
                                gen[agen].total = gen[agen].icount * gen[agen].ocount;
                                gen[agen].index = 1;
                                gen[agen].next_cycle = n + gen[agen].interval;
                                gen[agen].last_cycle = n + (gen[agen].total - 1) * gen[agen].interval;
                                if (gen[agen].write)
                                    writes.push_back(pattern_request(gen[agen], 0, -1));
                                else
                                    reads.push_back(pattern_request(gen[agen], 0, -1));
                            end
                        end
                        default: ;
                    endcase
                end
            end

            // running patterns
            for (int g = 0; g < NUM_AGEN; g++) begin
                if (gen[g].started && gen[g].index < gen[g].total && gen[g].next_cycle == n) begin
                    if (gen[g].write)
                        writes.push_back(pattern_request(gen[g], gen[g].index, g));
                    else
                        reads.push_back(pattern_request(gen[g], gen[g].index, g));
                    gen[g].index++;
                    gen[g].next_cycle += gen[g].interval;
                end
            end

            // one read and one write go to the tiles
            read_win.valid = 1'b0;
            write_win.valid = 1'b0;
            foreach (reads[i])
                if (!read_win.valid || reads[i].priority_rank < read_win.priority_rank)
                    read_win = reads[i];
            foreach (writes[i])
                if (!write_win.valid || writes[i].priority_rank < write_win.priority_rank)
                    write_win = writes[i];
            if (reads.size() > 1 || writes.size() > 1)
                conflict = 1'b1;
            if (read_win.valid && write_win.valid && read_win.bank == write_win.bank) begin
                conflict = 1'b1;
                write_win.valid = 1'b0;
            end
            if (conflict) begin
                count_event(CNT_CONFLICT, n);
                conflict_cycles++;
            end

            // read: row in C0, data on the stream six cycles after issue
            if (read_win.valid) begin
                read_commands++;
                delivery.valid = 1'b1;
                delivery.stream = read_win.stream;
                for (int t = 0; t < 4; t++) begin
                    bit corrected;
                    bit uncorrectable;
                    logic [255:0] data;
                    rows[t] = read_win.addressed ? fab[t][read_win.addr][7:0] : read_win.row;
                    data = mem[t][read_win.bank][rows[t]];
                    corrected = 1'b0;
                    uncorrectable = 1'b0;
                    for (int w = 0; w < 8; w++) begin
                        case ($countones(flip[t][read_win.bank][rows[t]][w]))
                            1: corrected = 1'b1;
                            2: begin
                                uncorrectable = 1'b1;
                                data[32*w +: 32] = data[32*w +: 32] ^ flip[t][read_win.bank][rows[t]][w][31:0];
                            end
                            default: ;
                        endcase
                    end
                    delivery.data[t] = data;
                    if (corrected)
                        count_event(CNT_CORR + t, n);
                    if (uncorrectable) begin
                        count_event(CNT_UNCORR + t, n);
                        err_log[t] = {1'b1, 22'd0, read_win.bank, rows[t]};
                    end
                end
                pending[(n + READ_LAG) % 8] = delivery;
            end

            // write: tap output of C0, stored at the end of C1
            if (write_win.valid) begin
                write_commands++;
                for (int t = 0; t < 4; t++) begin
                    rows[t] = write_win.addressed ? fab[t][write_win.addr][7:0] : write_win.row;
                    mem[t][write_win.bank][rows[t]] = write_win.zero ? '0 : fab[t][write_win.stream];
                    for (int w = 0; w < 8; w++)
                        flip[t][write_win.bank][rows[t]][w] = inject_mask(write_win.inject, write_win.inject_pos);
                end
            end

            time_head();

            // operation port
            if (op_valid && op_ready_q) begin
                entry.op = op_data;
                entry.accepted = n;
                entry.issue = 0;
                entry.late = 1'b0;
                entry.timed = 1'b0;
                queue.push_back(entry);
                time_head();
            end
        end

        // an operation counts as issued from its own issue cycle on
        waiting = queue.size();
        if (waiting != 0 && queue[0].timed && queue[0].issue == n + 1)
            waiting--;
        op_ready_q <= !reset_next && (n + 1 >= ready_at) && (waiting < QUEUE_DEPTH);

        // publish
        for (int i = 0; i < NUM_COUNTS; i++) begin
            pub_count[i] <= count[i];
            pub_known[i] <= known[i];
            pub_settle[i] <= settle[i];
        end
        for (int t = 0; t < 4; t++)
            pub_log[t] <= err_log[t];
        if (reset_next && !reset_now)
            reset_entry <= n + 1;
        ready_from <= ready_at;
        core_rst <= reset_next;
        cyc <= n + 1;
    end

    // ------------------------------------------------------------------------
    // Control step
    // ------------------------------------------------------------------------

    function automatic bit is_core_register(logic [11:0] offset);
        case (offset)
            12'h010, 12'h014,
            12'h020, 12'h024, 12'h030, 12'h034,
            12'h040, 12'h044, 12'h050, 12'h054,
            12'h060:
                return 1'b1;
            default:
                return 1'b0;
        endcase
    endfunction

    function automatic bit counter_exact(int index, int sample);
        return pub_known[index] && (pub_settle[index] < sample - 4);
    endfunction

    always @(posedge ctl_clk) begin : control_step
        int          h;
        int          s;
        bit          reset_next;
        bit          aw_hs;
        bit          w_hs;
        bit          b_hs;
        bit          ar_hs;
        bit          r_hs;
        logic [11:0] offset;
        int          tile;
        bit          any_uncorr;
        bit          irq_settled;

        h = ctl_cyc;
        s = cyc;
        reset_next = !ctl_stage1;
        ctl_stage1 = ctl_rst_n;

        if (!ctl_rst) begin
            aw_hs = axi_awvalid && !aw_held && !bvalid_q;
            w_hs = axi_wvalid && !w_held && !bvalid_q;
            b_hs = bvalid_q && axi_bready;
            ar_hs = axi_arvalid && !rvalid_q;
            r_hs = rvalid_q && axi_rready;

            if (b_hs)
                bvalid_q = 1'b0;
            if (r_hs)
                rvalid_q = 1'b0;

            // write channels
            if (aw_hs) begin
                aw_held = 1'b1;
                aw_addr = axi_awaddr;
            end
            if (w_hs) begin
                w_held = 1'b1;
                w_data = axi_wdata;
                w_strb = axi_wstrb;
            end
            if ((aw_hs || w_hs) && aw_held && w_held) begin
                offset = {aw_addr[11:2], 2'b00};
                aw_held = 1'b0;
                w_held = 1'b0;
                bvalid_q = 1'b1;
                bresp_exact = 1'b1;
                if (is_core_register(offset) && core_copy) begin
                    bresp_q = 2'd2;
                    bresp_exact = (offset != 12'h060);
                end else begin
                    bresp_q = 2'd0;
                    case (offset)
                        12'h008: begin
                            for (int i = 0; i < 4; i++)
                                if (w_strb[i])
                                    scratch[8*i +: 8] = w_data[8*i +: 8];
                            scratch_cycle = h + 1;
                        end
                        12'h010: begin
                            clear_request[0] <= clear_request[0] + 1;
                            clear_cycle[0] <= s + 1;
                        end
                        12'h014: begin
                            clear_request[1] <= clear_request[1] + 1;
                            clear_cycle[1] <= s + 1;
                        end
                        12'h020, 12'h030, 12'h040, 12'h050: begin
                            tile = int'(offset[6:4]) - 2;
                            clear_request[2+tile] <= clear_request[2+tile] + 1;
                            clear_cycle[2+tile] <= s + 1;
                        end
                        default: ;
                    endcase
                end
            end

            // read channel
            if (ar_hs) begin
                offset = {axi_araddr[11:2], 2'b00};
                rvalid_q = 1'b1;
                rresp_q = 2'd0;
                rresp_exact = 1'b1;
                rdata_mask = 32'hFFFF_FFFF;
                rdata_q = 32'd0;
                if (is_core_register(offset) && core_copy) begin
                    rresp_q = 2'd2;
                    rresp_exact = (offset != 12'h060);
                    rdata_mask = (offset != 12'h060) ? 32'hFFFF_FFFF : 32'd0;
                end else begin
                    case (offset)
                        12'h000:
                            rdata_q = ID_VALUE;
                        12'h004: begin
                            rdata_q = {30'd0, core_copy, (s >= ready_from) && !core_rst};
                            if ((s >= ready_from - 8 && s <= ready_from + 8) ||
                                (s >= reset_entry - 1 && s <= reset_entry + 8))
                                rdata_mask[0] = 1'b0;
                        end
                        12'h008: begin
                            rdata_q = scratch;
                            if (h >= scratch_cycle - 1 && h <= scratch_cycle + 1)
                                rdata_mask = 32'd0;
                        end
                        12'h010: begin
                            rdata_q = {16'd0, pub_count[CNT_CONFLICT]};
                            if (!counter_exact(CNT_CONFLICT, s))
                                rdata_mask = 32'd0;
                        end
                        12'h014: begin
                            rdata_q = {16'd0, pub_count[CNT_LATE]};
                            if (!counter_exact(CNT_LATE, s))
                                rdata_mask = 32'd0;
                        end
                        12'h020, 12'h030, 12'h040, 12'h050: begin
                            tile = int'(offset[6:4]) - 2;
                            rdata_q = {pub_count[CNT_UNCORR+tile], pub_count[CNT_CORR+tile]};
                            if (!counter_exact(CNT_CORR + tile, s))
                                rdata_mask[15:0] = 16'd0;
                            if (!counter_exact(CNT_UNCORR + tile, s))
                                rdata_mask[31:16] = 16'd0;
                        end
                        12'h024, 12'h034, 12'h044, 12'h054: begin
                            tile = int'(offset[6:4]) - 2;
                            rdata_q = pub_log[tile];
                            if (!counter_exact(CNT_UNCORR + tile, s))
                                rdata_mask = 32'd0;
                        end
                        default: ;
                    endcase
                end
            end
        end

        // interrupt, judged once every count has settled
        any_uncorr = 1'b0;
        irq_settled = (s > reset_entry + 14);
        for (int t = 0; t < 4; t++) begin
            if (pub_count[CNT_UNCORR+t] != 16'd0)
                any_uncorr = 1'b1;
            if (!pub_known[CNT_UNCORR+t] || pub_settle[CNT_UNCORR+t] + IRQ_SPAN >= s)
                irq_settled = 1'b0;
        end

        core_copy = core_rst;

        if (reset_next) begin
            aw_held = 1'b0;
            w_held = 1'b0;
            bvalid_q = 1'b0;
            rvalid_q = 1'b0;
            scratch = 32'd0;
            irq_q = 1'b0;
            irq_exact = 1'b1;
        end else begin
            if (ctl_rst)
                ctl_exit = h + 1;
            irq_q = any_uncorr;
            irq_exact = irq_settled && (h + 1 >= ctl_exit + 4);
        end
        ctl_rst = reset_next;
        ctl_cyc <= h + 1;
    end

endmodule
