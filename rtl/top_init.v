// ============================================================================
// top_init.v: power-on zero fill and spine command select
// ============================================================================

module top_init (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       seq_rd_valid,
    input  wire       seq_wr_valid,
    input  wire       seq_wr_bank,
    input  wire [7:0] seq_wr_row,
    input  wire       seq_wr_scatter,
    input  wire       seq_wr_zero,
    input  wire [1:0] seq_wr_inject,
    output wire       spine_rd_valid,
    output wire       spine_wr_valid,
    output wire       spine_wr_bank,
    output wire [7:0] spine_wr_row,
    output wire       spine_wr_scatter,
    output wire       spine_wr_zero,
    output wire [1:0] spine_wr_inject,
    output reg        init_done
);

    reg  [8:0] init_count;
    wire       init_write;

    // Row counter, bank in the top bit
    always @(posedge clk) begin
        if (!rst_n) begin
            init_done  <= 1'b0;
            init_count <= 9'd0;
        end else if (!init_done) begin
            init_count <= init_count + 9'd1;
            if (init_count == 9'd511)
                init_done <= 1'b1;
        end
    end

    // The first zero write enters the channel registers in the first cycle
    // out of reset. It reaches the tiles one cycle later, the first cycle in
    // which their own reset copy is released.
    assign init_write = rst_n & ~init_done;

    // Only the fields that decide the access are switched. Stream, address and
    // inject position pass from the sequencer unchanged, because a zero write
    // with no inject and no scatter does not use them.
    assign spine_rd_valid   = init_done & seq_rd_valid;
    assign spine_wr_valid   = init_done ? seq_wr_valid : init_write;
    assign spine_wr_bank    = init_done ? seq_wr_bank : init_count[8];
    assign spine_wr_row     = init_done ? seq_wr_row : init_count[7:0];
    assign spine_wr_scatter = init_done & seq_wr_scatter;
    assign spine_wr_zero    = ~init_done | seq_wr_zero;
    assign spine_wr_inject  = {2{init_done}} & seq_wr_inject;

endmodule
