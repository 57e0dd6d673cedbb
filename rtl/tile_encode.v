// ============================================================================
// tile_encode.v: check bits and injected errors for the write data
// ============================================================================

module tile_encode (
    input  wire [255:0] write_data,
    input  wire [38:0]  inject_mask,
    output wire [255:0] sram_data,
    output wire [55:0]  sram_check
);

    // The mask flips the same codeword bits in every word, after encoding.
    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_word
            wire [6:0] check;

            ecc_encode u_encode (
                .data  (write_data[32*word+31:32*word]),
                .check (check)
            );

            assign sram_data[32*word+31:32*word] = write_data[32*word+31:32*word] ^ inject_mask[31:0];
            assign sram_check[7*word+6:7*word]   = check ^ inject_mask[38:32];
        end
    endgenerate

endmodule
