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
    reg        init_write;
    reg        init_bank;
    reg  [7:0] init_row;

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

    // Zero writes from a register of their own, one cycle behind the counter.
    // The spine is then the OR of this register and the sequencer's commands,
    // which are zero while it does not issue, so neither the reset nor
    // init_done selects anything on the path up the spine. The last write
    // reaches the tiles in C0 four cycles before the first operation can.
    always @(posedge clk) begin
        if (!rst_n) begin
            init_write <= 1'b0;
            init_bank  <= 1'b0;
            init_row   <= 8'd0;
        end else begin
            init_write <= ~init_done;
            init_bank  <= ~init_done & init_count[8];
            init_row   <= {8{~init_done}} & init_count[7:0];
        end
    end

    assign spine_rd_valid   = seq_rd_valid;
    assign spine_wr_valid   = seq_wr_valid | init_write;
    assign spine_wr_bank    = seq_wr_bank | init_bank;
    assign spine_wr_row     = seq_wr_row | init_row;
    assign spine_wr_scatter = seq_wr_scatter;
    assign spine_wr_zero    = seq_wr_zero | init_write;
    assign spine_wr_inject  = seq_wr_inject;

endmodule
