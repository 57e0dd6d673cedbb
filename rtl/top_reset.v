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
    output wire control_reset_n,
    output wire control_pin_n,
    output wire op_reset_n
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

    // The AXI4-Lite valids must fall with the pin itself, which may assert
    // between two edges, so the pin also leaves here unsynchronized.
    assign control_pin_n = ctl_rst_n | test_mode;

    // The op port's reset gate takes the synchronizer output on a net of its
    // own. Behind the test_mode hold it would share the buffer tree and hold
    // buffers of the whole core reset, which made it the op port's longest
    // path. op_ready has no function in scan shift.
    assign op_reset_n = core_sync;

endmodule
