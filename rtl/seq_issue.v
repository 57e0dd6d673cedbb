// ============================================================================
// seq_issue.v: read and write arbitration and issue register
// ============================================================================

module seq_issue #(
    parameter NUM_AGEN = 8
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  op_read,
    input  wire                  op_write,
    input  wire                  op_bank,
    input  wire [7:0]            op_row,
    input  wire [2:0]            op_stream,
    input  wire                  op_gather,
    input  wire [2:0]            op_addr,
    input  wire                  op_zero,
    input  wire [1:0]            op_inject,
    input  wire [5:0]            op_inject_pos,
    input  wire                  op_conflict,
    input  wire                  op_late,
    input  wire [NUM_AGEN-1:0]   agen_request,
    input  wire [NUM_AGEN-1:0]   agen_write,
    input  wire [NUM_AGEN-1:0]   agen_bank,
    input  wire [8*NUM_AGEN-1:0] agen_row,
    input  wire [3*NUM_AGEN-1:0] agen_stream,
    input  wire [NUM_AGEN-1:0]   agen_gather,
    input  wire [3*NUM_AGEN-1:0] agen_addr,
    output reg                   cmd_rd_valid,
    output reg                   cmd_rd_bank,
    output reg  [7:0]            cmd_rd_row,
    output reg                   cmd_rd_gather,
    output reg  [7:0]            cmd_rd_addr,
    output reg  [2:0]            cmd_rd_stream,
    output reg                   cmd_wr_valid,
    output reg                   cmd_wr_bank,
    output reg  [7:0]            cmd_wr_row,
    output reg                   cmd_wr_scatter,
    output reg  [7:0]            cmd_wr_addr,
    output reg  [7:0]            cmd_wr_stream,
    output reg                   cmd_wr_zero,
    output reg  [1:0]            cmd_wr_inject,
    output reg  [5:0]            cmd_wr_inject_pos,
    output reg                   err_conflict,
    output reg                   err_late
);

    wire [NUM_AGEN-1:0] agen_read_request;
    wire [NUM_AGEN-1:0] agen_write_request;

    assign agen_read_request  = agen_request & ~agen_write;
    assign agen_write_request = agen_request & agen_write;

    integer g;

    // ------------------------------------------------------------------------
    // Generator grants
    // ------------------------------------------------------------------------

    // Generators are ranked among themselves from registers alone. The
    // issuing operation, which ranks first, is decided late in the cycle
    // and only steers the final select.
    reg [NUM_AGEN-1:0] read_grant;
    reg [NUM_AGEN-1:0] write_grant;
    reg                agen_read_any;
    reg                agen_write_any;

    always @(*) begin
        agen_read_any  = 1'b0;
        agen_write_any = 1'b0;
        for (g = 0; g < NUM_AGEN; g = g + 1) begin
            read_grant[g]  = agen_read_request[g] & ~agen_read_any;
            write_grant[g] = agen_write_request[g] & ~agen_write_any;
            agen_read_any  = agen_read_any | agen_read_request[g];
            agen_write_any = agen_write_any | agen_write_request[g];
        end
    end

    // ------------------------------------------------------------------------
    // Generator select
    // ------------------------------------------------------------------------

    reg       agen_read_bank;
    reg [7:0] agen_read_row;
    reg [2:0] agen_read_stream;
    reg       agen_read_gather;
    reg [2:0] agen_read_addr;
    reg       agen_write_bank;
    reg [7:0] agen_write_row;
    reg [2:0] agen_write_stream;
    reg       agen_write_scatter;
    reg [2:0] agen_write_addr;

    always @(*) begin
        agen_read_bank     = 1'b0;
        agen_read_row      = 8'd0;
        agen_read_stream   = 3'd0;
        agen_read_gather   = 1'b0;
        agen_read_addr     = 3'd0;
        agen_write_bank    = 1'b0;
        agen_write_row     = 8'd0;
        agen_write_stream  = 3'd0;
        agen_write_scatter = 1'b0;
        agen_write_addr    = 3'd0;
        for (g = 0; g < NUM_AGEN; g = g + 1) begin
            agen_read_bank     = agen_read_bank | (read_grant[g] & agen_bank[g]);
            agen_read_row      = agen_read_row | ({8{read_grant[g]}} & agen_row[8*g +: 8]);
            agen_read_stream   = agen_read_stream | ({3{read_grant[g]}} & agen_stream[3*g +: 3]);
            agen_read_gather   = agen_read_gather | (read_grant[g] & agen_gather[g]);
            agen_read_addr     = agen_read_addr | ({3{read_grant[g]}} & agen_addr[3*g +: 3]);
            agen_write_bank    = agen_write_bank | (write_grant[g] & agen_bank[g]);
            agen_write_row     = agen_write_row | ({8{write_grant[g]}} & agen_row[8*g +: 8]);
            agen_write_stream  = agen_write_stream | ({3{write_grant[g]}} & agen_stream[3*g +: 3]);
            agen_write_scatter = agen_write_scatter | (write_grant[g] & agen_gather[g]);
            agen_write_addr    = agen_write_addr | ({3{write_grant[g]}} & agen_addr[3*g +: 3]);
        end
    end

    // ------------------------------------------------------------------------
    // Bank clash
    // ------------------------------------------------------------------------

    // The three cases are compared ahead of the operation's request, which
    // then picks one. An operation never reads and writes at once.
    wire agen_clash;
    wire read_clash;
    wire write_clash;
    wire bank_clash;

    assign agen_clash  = agen_read_any & agen_write_any & (agen_read_bank == agen_write_bank);
    assign read_clash  = agen_write_any & (agen_write_bank == op_bank);
    assign write_clash = agen_read_any & (agen_read_bank == op_bank);
    assign bank_clash  = op_read  ? read_clash :
                         op_write ? write_clash :
                                    agen_clash;

    // ------------------------------------------------------------------------
    // Final select and conflicts
    // ------------------------------------------------------------------------

    wire       read_go;
    wire       read_bank;
    wire [7:0] read_row;
    wire [2:0] read_stream;
    wire       read_gather;
    wire [2:0] read_addr;
    wire       write_go;
    wire       write_bank;
    wire [7:0] write_row;
    wire [2:0] write_stream;
    wire       write_scatter;
    wire [2:0] write_addr;
    wire       read_dropped;
    wire       write_dropped;
    wire       conflict;

    assign read_go     = op_read | agen_read_any;
    assign read_bank   = op_read ? op_bank : agen_read_bank;
    assign read_row    = op_read ? op_row : agen_read_row;
    assign read_stream = op_read ? op_stream : agen_read_stream;
    assign read_gather = op_read ? op_gather : agen_read_gather;
    assign read_addr   = op_read ? op_addr : agen_read_addr;

    assign write_go      = (op_write | agen_write_any) & ~bank_clash;
    assign write_bank    = op_write ? op_bank : agen_write_bank;
    assign write_row     = op_write ? op_row : agen_write_row;
    assign write_stream  = op_write ? op_stream : agen_write_stream;
    assign write_scatter = op_write ? op_gather : agen_write_scatter;
    assign write_addr    = op_write ? op_addr : agen_write_addr;

    assign read_dropped  = (op_read & agen_read_any) | |(agen_read_request & ~read_grant);
    assign write_dropped = (op_write & agen_write_any) | |(agen_write_request & ~write_grant);
    assign conflict      = op_conflict | read_dropped | write_dropped | bank_clash;

    // ------------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------------

    // Every cmd field is 0 while its valid is 0. The address stream goes out
    // one-hot, so that the tiles select byte 0 without a decoder on the C0
    // path that the gather base adder will lengthen. The write's source
    // stream goes out one-hot too, because in the tile it selects 2,048 mux
    // inputs in the same cycle.
    always @(posedge clk) begin
        if (reset) begin
            cmd_rd_valid      <= 1'b0;
            cmd_rd_bank       <= 1'b0;
            cmd_rd_row        <= 8'd0;
            cmd_rd_gather     <= 1'b0;
            cmd_rd_addr       <= 8'd0;
            cmd_rd_stream     <= 3'd0;
            cmd_wr_valid      <= 1'b0;
            cmd_wr_bank       <= 1'b0;
            cmd_wr_row        <= 8'd0;
            cmd_wr_scatter    <= 1'b0;
            cmd_wr_addr       <= 8'd0;
            cmd_wr_stream     <= 8'd0;
            cmd_wr_zero       <= 1'b0;
            cmd_wr_inject     <= 2'd0;
            cmd_wr_inject_pos <= 6'd0;
            err_conflict      <= 1'b0;
            err_late          <= 1'b0;
        end else begin
            cmd_rd_valid      <= read_go;
            cmd_rd_bank       <= read_bank;
            cmd_rd_row        <= read_row;
            cmd_rd_gather     <= read_gather;
            cmd_rd_addr       <= {8{read_gather}} & (8'd1 << read_addr);
            cmd_rd_stream     <= read_stream;
            cmd_wr_valid      <= write_go;
            cmd_wr_bank       <= write_go & write_bank;
            cmd_wr_row        <= {8{write_go}} & write_row;
            cmd_wr_scatter    <= write_go & write_scatter;
            cmd_wr_addr       <= {8{write_go & write_scatter}} & (8'd1 << write_addr);
            cmd_wr_stream     <= {8{write_go}} & (8'd1 << write_stream);
            cmd_wr_zero       <= write_go & op_write & op_zero;
            cmd_wr_inject     <= {2{write_go & op_write}} & op_inject;
            cmd_wr_inject_pos <= {6{write_go & op_write}} & op_inject_pos;
            err_conflict      <= conflict;
            err_late          <= op_late;
        end
    end

endmodule
