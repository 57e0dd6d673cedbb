// ============================================================================
// seq_fetch.v: operation port, queue and prefetch register
// ============================================================================

module seq_fetch (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        op_valid,
    output wire        op_ready,
    input  wire [63:0] op_data,
    input  wire        init_done,
    input  wire        take,
    output wire        head_load,
    output wire [7:0]  load_delay,
    output reg         head_valid,
    output reg  [63:1] head
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    // op_valid and op_data go into registers at the pins and nowhere else.
    // An operation is qualified one cycle later with the op_ready it was
    // seen with.
    reg        in_valid;
    reg        in_ready;
    reg [63:1] in_data;
    wire       accepted;

    always @(posedge clk) begin
        in_valid <= op_valid;
        in_data  <= op_data[63:1];
    end

    assign accepted = in_valid & in_ready;

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------

    reg  [7:0]  write_pointer;
    reg  [7:0]  read_pointer;
    reg         read_valid;
    wire        readable;
    wire        read_enable;
    wire [63:0] read_data;

    assign readable    = write_pointer != read_pointer;
    assign head_load   = read_valid & (~head_valid | take);
    assign read_enable = readable & (~read_valid | head_load);

    sram_queue u_queue (
        .clk          (clk),
        .write_enable (accepted),
        .write_addr   (write_pointer[6:0]),
        .write_data   ({in_data, 1'b0}),
        .read_enable  (read_enable),
        .read_addr    (read_pointer[6:0]),
        .read_data    (read_data)
    );

    // The register file output holds its entry until the prefetch register
    // takes it, so it serves as the second buffer stage behind the head.
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            read_valid    <= 1'b0;
            head_valid    <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {7'd0, accepted};
            read_pointer  <= read_pointer + {7'd0, read_enable};
            read_valid    <= read_enable | (read_valid & ~head_load);
            head_valid    <= head_load | (head_valid & ~take);
        end
    end

    // ------------------------------------------------------------------------
    // Prefetch register
    // ------------------------------------------------------------------------

    wire head_enable;
    wire head_clk;

    assign head_enable = head_load | reset;
    assign load_delay  = read_data[60:53];

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_enable),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (reset) begin
            head <= 63'd0;
        end else begin
            head <= read_data[63:1];
        end
    end

    // ------------------------------------------------------------------------
    // Occupancy and op_ready
    // ------------------------------------------------------------------------

    // queued counts accepted operations past the input register that have
    // not issued. op_ready is formed after the registers, so that op_valid
    // has no path beyond the input register. ready_idle is the next op_ready
    // when no operation is taken at this edge, and last_slot is set when
    // taking one fills the queue.
    reg  [7:0] queued;
    reg        ready_idle;
    reg        last_slot;
    wire [7:0] queued_next;

    assign queued_next = queued + {7'd0, accepted} - {7'd0, take};
    assign op_ready    = ready_idle & ~(in_valid & last_slot);

    always @(posedge clk) begin
        if (reset) begin
            queued     <= 8'd0;
            ready_idle <= 1'b0;
            last_slot  <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            queued     <= queued_next;
            ready_idle <= init_done & ~queued_next[7];
            last_slot  <= init_done & op_ready & (queued_next == 8'd127);
            in_ready   <= op_ready;
        end
    end

endmodule
