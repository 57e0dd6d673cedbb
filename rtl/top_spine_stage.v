// ============================================================================
// top_spine_stage.v: channel register between the spine and one tile
// ============================================================================

module top_spine_stage (
    input  wire       clk,
    input  wire       issue_rd_valid,
    input  wire       issue_rd_bank,
    input  wire [7:0] issue_rd_row,
    input  wire       issue_rd_gather,
    input  wire [7:0] issue_rd_addr,
    input  wire [2:0] issue_rd_stream,
    input  wire       issue_wr_valid,
    input  wire       issue_wr_bank,
    input  wire [7:0] issue_wr_row,
    input  wire       issue_wr_scatter,
    input  wire [7:0] issue_wr_addr,
    input  wire [7:0] issue_wr_stream,
    input  wire       issue_wr_zero,
    input  wire [1:0] issue_wr_inject,
    input  wire [5:0] issue_wr_inject_pos,
    output wire       cmd_rd_valid,
    output wire       cmd_rd_bank,
    output wire [7:0] cmd_rd_row,
    output wire       cmd_rd_gather,
    output wire [7:0] cmd_rd_addr,
    output wire [2:0] cmd_rd_stream,
    output wire       cmd_wr_valid,
    output wire       cmd_wr_bank,
    output wire [7:0] cmd_wr_row,
    output wire       cmd_wr_scatter,
    output wire [7:0] cmd_wr_addr,
    output wire [7:0] cmd_wr_stream_low,
    output wire [7:0] cmd_wr_stream_high,
    output wire       cmd_wr_zero,
    output wire [1:0] cmd_wr_inject,
    output wire [5:0] cmd_wr_inject_pos,
    input  wire       tile_err_corr,
    input  wire       tile_err_uncorr,
    input  wire       tile_err_bank,
    input  wire [7:0] tile_err_row,
    output wire       err_corr,
    output wire       err_uncorr,
    output wire       err_bank,
    output wire [7:0] err_row
);

    reg [65:0] command;
    reg [10:0] error;

    // The four stages hold equal commands. keep on the process marks its
    // flops, so synthesis does not merge them into one register that drives
    // the whole spine. For the same reason the one-hot write stream is held
    // twice, one copy for each half of the tile's data path.
    (* keep *) always @(posedge clk) begin
        command <= {issue_rd_valid, issue_rd_bank, issue_rd_row, issue_rd_gather,
                    issue_rd_addr, issue_rd_stream,
                    issue_wr_valid, issue_wr_bank, issue_wr_row, issue_wr_scatter,
                    issue_wr_addr, issue_wr_stream, issue_wr_stream, issue_wr_zero,
                    issue_wr_inject, issue_wr_inject_pos};
    end

    assign {cmd_rd_valid, cmd_rd_bank, cmd_rd_row, cmd_rd_gather,
            cmd_rd_addr, cmd_rd_stream,
            cmd_wr_valid, cmd_wr_bank, cmd_wr_row, cmd_wr_scatter,
            cmd_wr_addr, cmd_wr_stream_low, cmd_wr_stream_high, cmd_wr_zero,
            cmd_wr_inject, cmd_wr_inject_pos} = command;

    // Error return
    always @(posedge clk) begin
        error <= {tile_err_corr, tile_err_uncorr, tile_err_bank, tile_err_row};
    end

    assign {err_corr, err_uncorr, err_bank, err_row} = error;

endmodule
