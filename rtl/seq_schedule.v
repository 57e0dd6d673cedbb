// ============================================================================
// seq_schedule.v: issue timing, synchronization and pattern start
// ============================================================================

module seq_schedule #(
    parameter NUM_AGEN = 8
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                head_load,
    input  wire [7:0]          load_delay,
    input  wire                head_valid,
    input  wire [63:1]         head,
    input  wire [NUM_AGEN-1:0] agen_busy,
    output wire                take,
    output wire                op_read,
    output wire                op_write,
    output wire                op_bank,
    output wire [7:0]          op_row,
    output wire [2:0]          op_stream,
    output wire                op_gather,
    output wire [2:0]          op_addr,
    output wire                op_zero,
    output wire [1:0]          op_inject,
    output wire [5:0]          op_inject_pos,
    output wire                op_conflict,
    output wire                op_late,
    output wire [NUM_AGEN-1:0] agen_load,
    output wire                start_write,
    output wire [2:0]          start_interval,
    output wire [7:0]          start_inner_count,
    output wire [7:0]          start_inner_stride,
    output wire [7:0]          start_outer_stride,
    output wire [7:0]          start_row,
    output wire [7:0]          start_outer_row,
    output wire [7:0]          start_inner_left,
    output wire [7:0]          start_outer_left,
    output wire                start_more
);

    localparam [2:0] OP_READ       = 3'd1;
    localparam [2:0] OP_WRITE      = 3'd2;
    localparam [2:0] OP_GATHER     = 3'd3;
    localparam [2:0] OP_SCATTER    = 3'd4;
    localparam [2:0] OP_SYNC       = 3'd5;
    localparam [2:0] OP_PATTERN_RD = 3'd6;
    localparam [2:0] OP_PATTERN_WR = 3'd7;

    // ------------------------------------------------------------------------
    // Field decode
    // ------------------------------------------------------------------------

    wire [2:0] opcode;
    wire [7:0] delay;
    wire       stream_rows;
    wire [3:0] agen;
    wire       is_sync;
    wire       is_pattern;
    wire       is_indirect;
    wire       single_read;
    wire       single_write;

    assign opcode      = head[63:61];
    assign delay       = head[60:53];
    assign stream_rows = head[40];
    assign agen        = head[39:36];

    assign is_sync      = opcode == OP_SYNC;
    assign is_pattern   = (opcode == OP_PATTERN_RD) | (opcode == OP_PATTERN_WR);
    assign is_indirect  = (opcode == OP_GATHER) | (opcode == OP_SCATTER);
    assign single_read  = (opcode == OP_READ) | (opcode == OP_GATHER);
    assign single_write = (opcode == OP_WRITE) | (opcode == OP_SCATTER);

    // ------------------------------------------------------------------------
    // Issue timing
    // ------------------------------------------------------------------------

    // elapsed is the distance from the last issue to the cycle after this
    // one. It stops at 256, one past the largest delay, so that an
    // operation after a long gap is still seen as late.
    reg  [8:0] elapsed;
    reg        synced;
    wire       timed;
    wire       active;
    wire       discard;

    // The delay compares for the head are made a cycle ahead, on the next
    // head and the next elapsed, so that the issue decision starts from
    // registers. A delay of 0 counts as 1, and elapsed is never below 1.
    reg        due;
    reg        late;
    wire [8:0] elapsed_next;
    wire [8:0] delay_next;

    assign elapsed_next = timed       ? 9'd1 :
                          elapsed[8]  ? elapsed :
                                        elapsed + 9'd1;
    assign delay_next   = {1'b0, head_load ? load_delay : delay};

    assign take    = head_valid & (is_sync | due);
    assign timed   = take & (synced | is_sync);
    assign active  = take & synced & ~is_sync;
    assign discard = take & ~synced & ~is_sync;
    assign op_late = active & late;

    always @(posedge clk) begin
        if (reset) begin
            elapsed <= 9'd256;
            synced  <= 1'b0;
            due     <= 1'b0;
            late    <= 1'b0;
        end else begin
            elapsed <= elapsed_next;
            synced  <= synced | (take & is_sync);
            due     <= elapsed_next >= delay_next;
            late    <= (elapsed_next > delay_next) & (elapsed_next != 9'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Generator select
    // ------------------------------------------------------------------------

    wire [NUM_AGEN-1:0] agen_select;
    wire                agen_free;
    wire                start;

    genvar g;
    generate
        for (g = 0; g < NUM_AGEN; g = g + 1) begin : select
            localparam [3:0] INDEX = g;
            assign agen_select[g] = agen == INDEX;
        end
    endgenerate

    // agen_select is all zero for agen >= NUM_AGEN.
    assign agen_free = |(agen_select & ~agen_busy);
    assign start     = active & is_pattern & agen_free;
    assign agen_load = {NUM_AGEN{start}} & agen_select;

    assign op_conflict = discard | (active & is_pattern & ~agen_free);

    // ------------------------------------------------------------------------
    // Operation access
    // ------------------------------------------------------------------------

    assign op_read  = (active & single_read) | (start & ~head[61]);
    assign op_write = (active & single_write) | (start & head[61]);

    assign op_bank       = head[52];
    assign op_row        = head[51:44];
    assign op_stream     = head[43:41];
    assign op_gather     = is_pattern ? stream_rows : is_indirect;
    assign op_addr       = is_pattern  ? {3{stream_rows}} & head[27:25] :
                           is_indirect ? head[40:38] :
                                         3'd0;
    assign op_zero       = ~is_pattern & head[37];
    assign op_inject     = {2{~is_pattern}} & head[36:35];
    assign op_inject_pos = {6{~is_pattern}} & head[34:29];

    // ------------------------------------------------------------------------
    // Pattern start
    // ------------------------------------------------------------------------

    // Stream-addressed patterns step with zero strides, so every access
    // carries the base in its row field.
    wire last;

    assign start_write        = head[61];
    assign start_interval     = head[35:33];
    assign start_inner_count  = head[24:17];
    assign start_inner_stride = {8{~stream_rows}} & head[32:25];
    assign start_outer_stride = {8{~stream_rows}} & head[16:9];
    assign start_more         = ~last;

    seq_pattern_step u_first_step (
        .row             (head[51:44]),
        .outer_row       (head[51:44]),
        .inner_left      (head[24:17]),
        .outer_left      (head[8:1]),
        .inner_count     (head[24:17]),
        .inner_stride    (start_inner_stride),
        .outer_stride    (start_outer_stride),
        .next_row        (start_row),
        .next_outer_row  (start_outer_row),
        .next_inner_left (start_inner_left),
        .next_outer_left (start_outer_left),
        .last            (last)
    );

endmodule
