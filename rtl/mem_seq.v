// ============================================================================
// mem_seq.v: operation sequencer partition
// ============================================================================

module mem_seq #(
    parameter NUM_AGEN = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,

    input  wire        op_valid,
    output wire        op_ready,
    input  wire [63:0] op_data,
    input  wire        init_done,

    output wire        cmd_rd_valid,
    output wire        cmd_rd_bank,
    output wire [7:0]  cmd_rd_row,
    output wire        cmd_rd_gather,
    output wire [7:0]  cmd_rd_addr,
    output wire [2:0]  cmd_rd_stream,
    output wire        cmd_wr_valid,
    output wire        cmd_wr_bank,
    output wire [7:0]  cmd_wr_row,
    output wire        cmd_wr_scatter,
    output wire [7:0]  cmd_wr_addr,
    output wire [7:0]  cmd_wr_stream,
    output wire        cmd_wr_zero,
    output wire [1:0]  cmd_wr_inject,
    output wire [5:0]  cmd_wr_inject_pos,

    output wire        err_conflict,
    output wire        err_late
);

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    reg  rst_local_n;
    wire reset;

    always @(posedge clk) begin
        rst_local_n <= rst_n;
    end

    assign reset = ~rst_local_n & ~test_mode;

    // Chains are stitched after placement.
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Queue and prefetch
    // ------------------------------------------------------------------------

    wire        take;
    wire        head_load;
    wire [7:0]  load_delay;
    wire        head_valid;
    wire [63:1] head;

    seq_fetch u_fetch (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .op_valid   (op_valid),
        .op_ready   (op_ready),
        .op_data    (op_data),
        .init_done  (init_done),
        .take       (take),
        .head_load  (head_load),
        .load_delay (load_delay),
        .head_valid (head_valid),
        .head       (head)
    );

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    wire                op_read;
    wire                op_write;
    wire                op_bank;
    wire [7:0]          op_row;
    wire [2:0]          op_stream;
    wire                op_gather;
    wire [2:0]          op_addr;
    wire                op_zero;
    wire [1:0]          op_inject;
    wire [5:0]          op_inject_pos;
    wire                op_conflict;
    wire                op_late;
    wire [NUM_AGEN-1:0] agen_load;
    wire                start_write;
    wire [2:0]          start_interval;
    wire [7:0]          start_inner_count;
    wire [7:0]          start_inner_stride;
    wire [7:0]          start_outer_stride;
    wire [7:0]          start_row;
    wire [7:0]          start_outer_row;
    wire [7:0]          start_inner_left;
    wire [7:0]          start_outer_left;
    wire                start_more;
    wire [NUM_AGEN-1:0] agen_busy;

    seq_schedule #(
        .NUM_AGEN (NUM_AGEN)
    ) u_schedule (
        .clk                (clk),
        .reset              (reset),
        .head_load          (head_load),
        .load_delay         (load_delay),
        .head_valid         (head_valid),
        .head               (head),
        .agen_busy          (agen_busy),
        .take               (take),
        .op_read            (op_read),
        .op_write           (op_write),
        .op_bank            (op_bank),
        .op_row             (op_row),
        .op_stream          (op_stream),
        .op_gather          (op_gather),
        .op_addr            (op_addr),
        .op_zero            (op_zero),
        .op_inject          (op_inject),
        .op_inject_pos      (op_inject_pos),
        .op_conflict        (op_conflict),
        .op_late            (op_late),
        .agen_load          (agen_load),
        .start_write        (start_write),
        .start_interval     (start_interval),
        .start_inner_count  (start_inner_count),
        .start_inner_stride (start_inner_stride),
        .start_outer_stride (start_outer_stride),
        .start_row          (start_row),
        .start_outer_row    (start_outer_row),
        .start_inner_left   (start_inner_left),
        .start_outer_left   (start_outer_left),
        .start_more         (start_more)
    );

    // ------------------------------------------------------------------------
    // Address generators
    // ------------------------------------------------------------------------

    wire [NUM_AGEN-1:0]   agen_request;
    wire [NUM_AGEN-1:0]   agen_write;
    wire [NUM_AGEN-1:0]   agen_bank;
    wire [8*NUM_AGEN-1:0] agen_row;
    wire [3*NUM_AGEN-1:0] agen_stream;
    wire [NUM_AGEN-1:0]   agen_gather;
    wire [3*NUM_AGEN-1:0] agen_addr;

    genvar g;
    generate
        for (g = 0; g < NUM_AGEN; g = g + 1) begin : agen
            seq_agen u_agen (
                .clk                (clk),
                .reset              (reset),
                .scan_en            (scan_en),
                .load               (agen_load[g]),
                .start_write        (start_write),
                .start_bank         (op_bank),
                .start_stream       (op_stream),
                .start_gather       (op_gather),
                .start_addr         (op_addr),
                .start_interval     (start_interval),
                .start_inner_count  (start_inner_count),
                .start_inner_stride (start_inner_stride),
                .start_outer_stride (start_outer_stride),
                .start_row          (start_row),
                .start_outer_row    (start_outer_row),
                .start_inner_left   (start_inner_left),
                .start_outer_left   (start_outer_left),
                .start_more         (start_more),
                .busy               (agen_busy[g]),
                .request            (agen_request[g]),
                .request_write      (agen_write[g]),
                .request_bank       (agen_bank[g]),
                .request_row        (agen_row[8*g +: 8]),
                .request_stream     (agen_stream[3*g +: 3]),
                .request_gather     (agen_gather[g]),
                .request_addr       (agen_addr[3*g +: 3])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Arbitration and issue register
    // ------------------------------------------------------------------------

    seq_issue #(
        .NUM_AGEN (NUM_AGEN)
    ) u_issue (
        .clk               (clk),
        .reset             (reset),
        .op_read           (op_read),
        .op_write          (op_write),
        .op_bank           (op_bank),
        .op_row            (op_row),
        .op_stream         (op_stream),
        .op_gather         (op_gather),
        .op_addr           (op_addr),
        .op_zero           (op_zero),
        .op_inject         (op_inject),
        .op_inject_pos     (op_inject_pos),
        .op_conflict       (op_conflict),
        .op_late           (op_late),
        .agen_request      (agen_request),
        .agen_write        (agen_write),
        .agen_bank         (agen_bank),
        .agen_row          (agen_row),
        .agen_stream       (agen_stream),
        .agen_gather       (agen_gather),
        .agen_addr         (agen_addr),
        .cmd_rd_valid      (cmd_rd_valid),
        .cmd_rd_bank       (cmd_rd_bank),
        .cmd_rd_row        (cmd_rd_row),
        .cmd_rd_gather     (cmd_rd_gather),
        .cmd_rd_addr       (cmd_rd_addr),
        .cmd_rd_stream     (cmd_rd_stream),
        .cmd_wr_valid      (cmd_wr_valid),
        .cmd_wr_bank       (cmd_wr_bank),
        .cmd_wr_row        (cmd_wr_row),
        .cmd_wr_scatter    (cmd_wr_scatter),
        .cmd_wr_addr       (cmd_wr_addr),
        .cmd_wr_stream     (cmd_wr_stream),
        .cmd_wr_zero       (cmd_wr_zero),
        .cmd_wr_inject     (cmd_wr_inject),
        .cmd_wr_inject_pos (cmd_wr_inject_pos),
        .err_conflict      (err_conflict),
        .err_late          (err_late)
    );

endmodule
