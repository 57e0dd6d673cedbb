// ============================================================================
// top_event_counter.v: 16-bit saturating event counter
// ============================================================================

module top_event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        increment,
    output reg  [15:0] count
);

    always @(posedge clk) begin
        if (!rst_n)
            count <= 16'd0;
        else if (clear)
            count <= 16'd0;
        else if (increment && count != 16'hffff)
            count <= count + 16'd1;
    end

endmodule
