// ============================================================================
// top_tile_errors.v: error counters and log of one tile
// ============================================================================

module top_tile_errors (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        err_corr,
    input  wire        err_uncorr,
    input  wire        err_bank,
    input  wire [7:0]  err_row,
    output wire [15:0] corrected_count,
    output wire [15:0] uncorrectable_count,
    output reg         log_valid,
    output reg         log_bank,
    output reg  [7:0]  log_row
);

    wire log_enable;
    wire log_clk;

    // Reset in the enable lets the synchronous reset through the gate
    assign log_enable = err_corr | err_uncorr | clear | ~rst_n;

    clock_gate u_log_gate (
        .clk         (clk),
        .enable      (log_enable),
        .test_enable (scan_en),
        .gated_clk   (log_clk)
    );

    // Counts
    top_event_counter u_corrected (
        .clk       (log_clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .increment (err_corr),
        .count     (corrected_count)
    );

    top_event_counter u_uncorrectable (
        .clk       (log_clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .increment (err_uncorr),
        .count     (uncorrectable_count)
    );

    // Last uncorrectable read
    always @(posedge log_clk) begin
        if (!rst_n || clear) begin
            log_valid <= 1'b0;
            log_bank  <= 1'b0;
            log_row   <= 8'd0;
        end else if (err_uncorr) begin
            log_valid <= 1'b1;
            log_bank  <= err_bank;
            log_row   <= err_row;
        end
    end

endmodule
