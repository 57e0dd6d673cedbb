// ============================================================================
// top_reset.v: reset synchronizers for clk and ctl_clk
// ============================================================================

module top_reset (
    input  wire clk,
    input  wire ctl_clk,
    input  wire rst_n,
    input  wire ctl_rst_n,
    input  wire test_mode,
    output wire core_reset_n,
    output wire control_reset_n
);

    wire core_sync;
    wire control_sync;

    sync_2ff u_core_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (core_sync)
    );

    sync_2ff u_control_sync (
        .clk      (ctl_clk),
        .data_in  (ctl_rst_n),
        .data_out (control_sync)
    );

    // Held inactive in scan shift
    assign core_reset_n    = core_sync | test_mode;
    assign control_reset_n = control_sync | test_mode;

endmodule
