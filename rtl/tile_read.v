// ============================================================================
// tile_read.v: read pipeline from bank output to stream overwrite
// ============================================================================

module tile_read (
    input  wire         clk,
    input  wire         local_rst_n,
    input  wire         scan_en,
    input  wire [2:0]   cmd_rd_stream,
    input  wire         bank_a_read,
    input  wire         bank_b_read,
    input  wire [7:0]   read_row,
    input  wire [255:0] bank_a_data,
    input  wire [55:0]  bank_a_check,
    input  wire [255:0] bank_b_data,
    input  wire [55:0]  bank_b_check,
    output reg  [255:0] read_data,
    output reg  [7:0]   overwrite,
    output reg          err_corr,
    output reg          err_uncorr,
    output reg          err_bank,
    output reg  [7:0]   err_row
);

    // ------------------------------------------------------------------------
    // Read control pipeline
    // ------------------------------------------------------------------------

    reg [2:0] stream_c1;
    reg [2:0] stream_c2;
    reg [2:0] stream_c3;
    reg [7:0] row_c2;
    reg       read_a_c2;
    reg       read_b_c2;
    reg       read_c3;

    always @(posedge clk) begin
        stream_c1 <= cmd_rd_stream;
        stream_c2 <= stream_c1;
        stream_c3 <= stream_c2;
        row_c2    <= read_row;
    end

    always @(posedge clk) begin
        if (!local_rst_n) begin
            read_a_c2 <= 1'b0;
            read_b_c2 <= 1'b0;
            read_c3   <= 1'b0;
        end else begin
            read_a_c2 <= bank_a_read;
            read_b_c2 <= bank_b_read;
            read_c3   <= read_a_c2 | read_b_c2;
        end
    end

    // ------------------------------------------------------------------------
    // C2: bank mux and syndrome
    // ------------------------------------------------------------------------

    // The syndrome is formed in C2, which has time after the SRAM output, so
    // C3 is left with the locator, the correction and the flags.
    wire [255:0] bank_data;
    wire [55:0]  bank_check;
    wire [55:0]  syndrome;

    assign bank_data  = ({256{read_a_c2}} & bank_a_data) | ({256{read_b_c2}} & bank_b_data);
    assign bank_check = ({56{read_a_c2}} & bank_a_check) | ({56{read_b_c2}} & bank_b_check);

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_syndrome
            wire [6:0] expected;

            ecc_encode u_encode (
                .data  (bank_data[32*word+31:32*word]),
                .check (expected)
            );

            assign syndrome[7*word+6:7*word] = expected ^ bank_check[7*word+6:7*word];
        end
    endgenerate

    // Reset closes both selects and opens the gate, so the raw register
    // fills with zeros and the corrected register follows a cycle later.
    wire raw_clk;

    clock_gate u_gate_raw (
        .clk         (clk),
        .enable      (read_a_c2 | read_b_c2 | ~local_rst_n),
        .test_enable (scan_en),
        .gated_clk   (raw_clk)
    );

    reg [255:0] raw_data;
    reg [55:0]  raw_syndrome;
    reg [7:0]   row_c3;
    reg         bank_c3;

    always @(posedge raw_clk) begin
        raw_data     <= bank_data;
        raw_syndrome <= syndrome;
        row_c3       <= row_c2;
        bank_c3      <= read_b_c2;
    end

    // ------------------------------------------------------------------------
    // C3: correction and flags
    // ------------------------------------------------------------------------

    wire [255:0] corrected;
    wire [7:0]   corrected_error;
    wire [7:0]   uncorrectable_error;

    generate
        for (word = 0; word < 8; word = word + 1) begin : g_decode
            ecc_decode u_decode (
                .data                (raw_data[32*word+31:32*word]),
                .syndrome            (raw_syndrome[7*word+6:7*word]),
                .corrected           (corrected[32*word+31:32*word]),
                .corrected_error     (corrected_error[word]),
                .uncorrectable_error (uncorrectable_error[word])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // C3: corrected register and error log
    // ------------------------------------------------------------------------

    wire corrected_clk;

    clock_gate u_gate_corrected (
        .clk         (clk),
        .enable      (read_c3 | ~local_rst_n),
        .test_enable (scan_en),
        .gated_clk   (corrected_clk)
    );

    always @(posedge corrected_clk) begin
        read_data <= corrected;
    end

    always @(posedge corrected_clk) begin
        if (!local_rst_n) begin
            err_bank <= 1'b0;
            err_row  <= 8'd0;
        end else begin
            err_bank <= bank_c3;
            err_row  <= row_c3;
        end
    end

    // ------------------------------------------------------------------------
    // C3: error pulses and overwrite selects
    // ------------------------------------------------------------------------

    // read_c3 is ungated, so each read raises a flag for one cycle only.
    // The overwrite selects are one-hot registers, so the 256 mux selects
    // of a stream hang off a flop and not off the stream decode.
    wire [7:0] overwrite_next;

    genvar stream;
    generate
        for (stream = 0; stream < 8; stream = stream + 1) begin : g_overwrite
            assign overwrite_next[stream] = read_c3 & (stream_c3 == stream);
        end
    endgenerate

    always @(posedge clk) begin
        if (!local_rst_n) begin
            err_corr   <= 1'b0;
            err_uncorr <= 1'b0;
            overwrite  <= 8'd0;
        end else begin
            err_corr   <= read_c3 & (|corrected_error);
            err_uncorr <= read_c3 & (|uncorrectable_error);
            overwrite  <= overwrite_next;
        end
    end

endmodule
