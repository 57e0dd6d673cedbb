// ============================================================================
// sram_check.v: 256x64 check bit macro wrapper
// ============================================================================

module sram_check (
    input  wire        clk,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    fakeram_256x64 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

endmodule
