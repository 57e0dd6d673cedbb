// ============================================================================
// tile_bank.v: one bank of two data macros and one check macro
// ============================================================================

module tile_bank (
    input  wire         clk,
    input  wire         read,
    input  wire         write,
    input  wire [7:0]   read_row,
    input  wire [7:0]   write_row,
    input  wire [255:0] write_data,
    input  wire [55:0]  write_check,
    output wire [255:0] read_data,
    output wire [55:0]  read_check
);

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------

    // Without an access the address is zero.
    wire       chip_enable;
    wire [7:0] address;

    assign chip_enable = read | write;
    assign address     = ({8{read}} & read_row) | ({8{write}} & write_row);

    // ------------------------------------------------------------------------
    // Check macro layout
    // ------------------------------------------------------------------------

    // Word w takes check macro bits 8w to 8w+6. Bit 8w+7 is written as zero
    // and never read.
    wire [63:0] check_in;
    wire [63:0] check_out;

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_word
            assign check_in[8*word+7:8*word]   = {1'b0, write_check[7*word+6:7*word]};
            assign read_check[7*word+6:7*word] = check_out[8*word+6:8*word];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    sram_data u_data_low (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write),
        .address      (address),
        .write_data   (write_data[127:0]),
        .read_data    (read_data[127:0])
    );

    sram_data u_data_high (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write),
        .address      (address),
        .write_data   (write_data[255:128]),
        .read_data    (read_data[255:128])
    );

    sram_check u_check (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write),
        .address      (address),
        .write_data   (check_in),
        .read_data    (check_out)
    );

endmodule
