// ============================================================================
// seq_agen.v: strided or stream-addressed pattern generator
// ============================================================================

module seq_agen (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,
    input  wire       load,
    input  wire       start_write,
    input  wire       start_bank,
    input  wire [2:0] start_stream,
    input  wire       start_gather,
    input  wire [2:0] start_addr,
    input  wire [2:0] start_interval,
    input  wire [7:0] start_inner_count,
    input  wire [7:0] start_inner_stride,
    input  wire [7:0] start_outer_stride,
    input  wire [7:0] start_row,
    input  wire [7:0] start_outer_row,
    input  wire [7:0] start_inner_left,
    input  wire [7:0] start_outer_left,
    input  wire       start_more,
    output reg        busy,
    output reg        request,
    output reg        request_write,
    output reg        request_bank,
    output reg  [7:0] request_row,
    output reg  [2:0] request_stream,
    output reg        request_gather,
    output reg  [2:0] request_addr
);

    // The first access of a pattern goes out with the PATTERN operation
    // itself, so load brings in the state of the second access. request is
    // set in the cycle before each access that the generator makes.

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire config_enable;
    wire config_clk;
    wire step_enable;
    wire step_clk;

    assign config_enable = load | reset;
    assign step_enable   = load | request | reset;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_enable),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_enable),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    // ------------------------------------------------------------------------
    // Pattern configuration
    // ------------------------------------------------------------------------

    reg [2:0] interval;
    reg [7:0] inner_count;
    reg [7:0] inner_stride;
    reg [7:0] outer_stride;

    always @(posedge config_clk) begin
        if (reset) begin
            request_write  <= 1'b0;
            request_bank   <= 1'b0;
            request_stream <= 3'd0;
            request_gather <= 1'b0;
            request_addr   <= 3'd0;
            interval       <= 3'd0;
            inner_count    <= 8'd0;
            inner_stride   <= 8'd0;
            outer_stride   <= 8'd0;
        end else begin
            request_write  <= start_write;
            request_bank   <= start_bank;
            request_stream <= start_stream;
            request_gather <= start_gather;
            request_addr   <= start_addr;
            interval       <= start_interval;
            inner_count    <= start_inner_count;
            inner_stride   <= start_inner_stride;
            outer_stride   <= start_outer_stride;
        end
    end

    // ------------------------------------------------------------------------
    // Row and loop counters
    // ------------------------------------------------------------------------

    reg  [7:0] outer_row;
    reg  [7:0] inner_left;
    reg  [7:0] outer_left;
    wire [7:0] next_row;
    wire [7:0] next_outer_row;
    wire [7:0] next_inner_left;
    wire [7:0] next_outer_left;
    wire       last;

    seq_pattern_step u_step (
        .row             (request_row),
        .outer_row       (outer_row),
        .inner_left      (inner_left),
        .outer_left      (outer_left),
        .inner_count     (inner_count),
        .inner_stride    (inner_stride),
        .outer_stride    (outer_stride),
        .next_row        (next_row),
        .next_outer_row  (next_outer_row),
        .next_inner_left (next_inner_left),
        .next_outer_left (next_outer_left),
        .last            (last)
    );

    always @(posedge step_clk) begin
        if (reset) begin
            request_row <= 8'd0;
            outer_row   <= 8'd0;
            inner_left  <= 8'd0;
            outer_left  <= 8'd0;
        end else if (load) begin
            request_row <= start_row;
            outer_row   <= start_outer_row;
            inner_left  <= start_inner_left;
            outer_left  <= start_outer_left;
        end else begin
            request_row <= next_row;
            outer_row   <= next_outer_row;
            inner_left  <= next_inner_left;
            outer_left  <= next_outer_left;
        end
    end

    // ------------------------------------------------------------------------
    // Access timing
    // ------------------------------------------------------------------------

    // countdown is the number of idle cycles before the next access. It is
    // meaningful only while busy, which masks request.
    reg  [2:0] countdown;
    wire [2:0] countdown_next;
    wire       busy_next;

    assign countdown_next = load    ? start_interval :
                            request ? interval :
                                      countdown - 3'd1;
    assign busy_next      = load ? start_more : busy & ~(request & last);

    always @(posedge clk) begin
        countdown <= countdown_next;
    end

    always @(posedge clk) begin
        if (reset) begin
            busy    <= 1'b0;
            request <= 1'b0;
        end else begin
            busy    <= busy_next;
            request <= busy_next & (countdown_next == 3'd0);
        end
    end

endmodule
