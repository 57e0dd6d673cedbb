// ============================================================================
// top_errors.v: core-domain error and schedule counters
// ============================================================================

module top_errors (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear_toggle,
    input  wire [5:0]  clear_select,
    input  wire [3:0]  err_corr,
    input  wire [3:0]  err_uncorr,
    input  wire [3:0]  err_bank,
    input  wire [31:0] err_row,
    input  wire        err_conflict,
    input  wire        err_late,
    output wire [63:0] corrected_count,
    output wire [63:0] uncorrectable_count,
    output wire [3:0]  log_valid,
    output wire [3:0]  log_bank,
    output wire [31:0] log_row,
    output wire [15:0] conflict_count,
    output wire [15:0] late_count
);

    // ------------------------------------------------------------------------
    // Clear from ctl_clk
    // ------------------------------------------------------------------------

    reg        toggle_seen;
    reg        toggle_last;
    wire       clear_pulse;
    wire [5:0] clear;

    // The toggle and its select come straight from ctl_clk registers, timed as
    // a synchronous path. A write changes them at most once every four clk
    // cycles, so the select is stable while the pulse is high.
    always @(posedge clk) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
            toggle_last <= 1'b0;
        end else begin
            toggle_seen <= clear_toggle;
            toggle_last <= toggle_seen;
        end
    end

    assign clear_pulse = toggle_seen ^ toggle_last;
    assign clear       = clear_select & {6{clear_pulse}};

    // ------------------------------------------------------------------------
    // Tile error counters
    // ------------------------------------------------------------------------

    top_tile_errors u_tile_errors0 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .clear               (clear[2]),
        .err_corr            (err_corr[0]),
        .err_uncorr          (err_uncorr[0]),
        .err_bank            (err_bank[0]),
        .err_row             (err_row[7:0]),
        .corrected_count     (corrected_count[15:0]),
        .uncorrectable_count (uncorrectable_count[15:0]),
        .log_valid           (log_valid[0]),
        .log_bank            (log_bank[0]),
        .log_row             (log_row[7:0])
    );

    top_tile_errors u_tile_errors1 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .clear               (clear[3]),
        .err_corr            (err_corr[1]),
        .err_uncorr          (err_uncorr[1]),
        .err_bank            (err_bank[1]),
        .err_row             (err_row[15:8]),
        .corrected_count     (corrected_count[31:16]),
        .uncorrectable_count (uncorrectable_count[31:16]),
        .log_valid           (log_valid[1]),
        .log_bank            (log_bank[1]),
        .log_row             (log_row[15:8])
    );

    top_tile_errors u_tile_errors2 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .clear               (clear[4]),
        .err_corr            (err_corr[2]),
        .err_uncorr          (err_uncorr[2]),
        .err_bank            (err_bank[2]),
        .err_row             (err_row[23:16]),
        .corrected_count     (corrected_count[47:32]),
        .uncorrectable_count (uncorrectable_count[47:32]),
        .log_valid           (log_valid[2]),
        .log_bank            (log_bank[2]),
        .log_row             (log_row[23:16])
    );

    top_tile_errors u_tile_errors3 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .clear               (clear[5]),
        .err_corr            (err_corr[3]),
        .err_uncorr          (err_uncorr[3]),
        .err_bank            (err_bank[3]),
        .err_row             (err_row[31:24]),
        .corrected_count     (corrected_count[63:48]),
        .uncorrectable_count (uncorrectable_count[63:48]),
        .log_valid           (log_valid[3]),
        .log_bank            (log_bank[3]),
        .log_row             (log_row[31:24])
    );

    // ------------------------------------------------------------------------
    // Schedule counters
    // ------------------------------------------------------------------------

    wire schedule_enable;
    wire schedule_clk;

    assign schedule_enable = err_conflict | err_late | clear[0] | clear[1] | ~rst_n;

    clock_gate u_schedule_gate (
        .clk         (clk),
        .enable      (schedule_enable),
        .test_enable (scan_en),
        .gated_clk   (schedule_clk)
    );

    top_event_counter u_conflict (
        .clk       (schedule_clk),
        .rst_n     (rst_n),
        .clear     (clear[0]),
        .increment (err_conflict),
        .count     (conflict_count)
    );

    top_event_counter u_late (
        .clk       (schedule_clk),
        .rst_n     (rst_n),
        .clear     (clear[1]),
        .increment (err_late),
        .count     (late_count)
    );

endmodule
