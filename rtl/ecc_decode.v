// ============================================================================
// ecc_decode.v: Hsiao (39,32) correction and error flags
// ============================================================================

module ecc_decode (
    input  wire [31:0] data,
    input  wire [6:0]  syndrome,
    output wire [31:0] corrected,
    output wire        corrected_error,
    output wire        uncorrectable_error
);

    // ------------------------------------------------------------------------
    // Check matrix rows
    // ------------------------------------------------------------------------

    // These must equal the rows in ecc_encode. A difference between the
    // copies shows as errors on clean reads.
    localparam [31:0] ROW0 = 32'h00001FFF;
    localparam [31:0] ROW1 = 32'h003FE00F;
    localparam [31:0] ROW2 = 32'h0FC1E0F0;
    localparam [31:0] ROW3 = 32'h71CE2311;
    localparam [31:0] ROW4 = 32'hB6724C22;
    localparam [31:0] ROW5 = 32'hDA949544;
    localparam [31:0] ROW6 = 32'hED291A88;

    // ------------------------------------------------------------------------
    // Data bit locator
    // ------------------------------------------------------------------------

    wire [31:0] flip;

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_data
            localparam [6:0] COLUMN = {ROW6[index], ROW5[index], ROW4[index], ROW3[index],
                                       ROW2[index], ROW1[index], ROW0[index]};

            assign flip[index] = (syndrome == COLUMN);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Check bit locator
    // ------------------------------------------------------------------------

    wire [6:0] check_flip;

    generate
        for (index = 0; index < 7; index = index + 1) begin : g_check
            assign check_flip[index] = (syndrome == (7'd1 << index));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Correction and flags
    // ------------------------------------------------------------------------

    // A syndrome that matches no column (two or more flipped bits) leaves
    // the word as stored.
    assign corrected           = data ^ flip;
    assign corrected_error     = (|flip) | (|check_flip);
    assign uncorrectable_error = (|syndrome) & ~corrected_error;

endmodule
