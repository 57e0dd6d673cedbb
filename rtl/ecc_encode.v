// ============================================================================
// ecc_encode.v: Hsiao (39,32) check bit encoder
// ============================================================================

module ecc_encode (
    input  wire [31:0] data,
    output wire [6:0]  check
);

    // ------------------------------------------------------------------------
    // Check matrix rows
    // ------------------------------------------------------------------------

    // Every data column has weight three and every check column weight one.
    // The 32 data columns are the weight-three columns in ascending order,
    // without {0,1,2}, {0,3,4} and {1,5,6}, so each row covers 13 or 14 data
    // bits. ecc_decode holds a copy of these rows.
    localparam [31:0] ROW0 = 32'h00001FFF;
    localparam [31:0] ROW1 = 32'h003FE00F;
    localparam [31:0] ROW2 = 32'h0FC1E0F0;
    localparam [31:0] ROW3 = 32'h71CE2311;
    localparam [31:0] ROW4 = 32'hB6724C22;
    localparam [31:0] ROW5 = 32'hDA949544;
    localparam [31:0] ROW6 = 32'hED291A88;

    assign check[0] = ^(data & ROW0);
    assign check[1] = ^(data & ROW1);
    assign check[2] = ^(data & ROW2);
    assign check[3] = ^(data & ROW3);
    assign check[4] = ^(data & ROW4);
    assign check[5] = ^(data & ROW5);
    assign check[6] = ^(data & ROW6);

endmodule
