// ============================================================================
// fakeram_256x128.v: behavioral model of the 256x128 SRAM macro
// ============================================================================

// The kit's own model ORs each write into the old row, so this model takes
// its place in simulation. A write replaces the row and leaves rd_out as it
// was, and rd_out also holds while ce_in is low.
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
