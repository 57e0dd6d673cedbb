// ============================================================================
// tile_tap.v: stream tap and inject decode into the write register
// ============================================================================

module tile_tap (
    input  wire          clk,
    input  wire          local_rst_n,
    input  wire          scan_en,
    input  wire [2047:0] fabric,
    input  wire          cmd_wr_valid,
    input  wire [7:0]    cmd_wr_stream_low,
    input  wire [7:0]    cmd_wr_stream_high,
    input  wire          cmd_wr_zero,
    input  wire [1:0]    cmd_wr_inject,
    input  wire [5:0]    cmd_wr_inject_pos,
    output reg  [255:0]  write_data,
    output reg  [38:0]   inject_mask
);

    // ------------------------------------------------------------------------
    // Tap select
    // ------------------------------------------------------------------------

    // The source stream arrives one-hot, once for each half of the data
    // path, so no select net spans both logic regions. Each select bit then
    // drives 128 mux inputs through a single gate. Reset clears every select
    // and loads zeros.
    wire [7:0] select_low;
    wire [7:0] select_high;

    assign select_low  = {8{local_rst_n & ~cmd_wr_zero}} & cmd_wr_stream_low;
    assign select_high = {8{local_rst_n & ~cmd_wr_zero}} & cmd_wr_stream_high;

    // ------------------------------------------------------------------------
    // Tap mux
    // ------------------------------------------------------------------------

    wire [255:0] tap_data;

    assign tap_data[127:0]   = ({128{select_low[0]}} & fabric[127:0])
                             | ({128{select_low[1]}} & fabric[383:256])
                             | ({128{select_low[2]}} & fabric[639:512])
                             | ({128{select_low[3]}} & fabric[895:768])
                             | ({128{select_low[4]}} & fabric[1151:1024])
                             | ({128{select_low[5]}} & fabric[1407:1280])
                             | ({128{select_low[6]}} & fabric[1663:1536])
                             | ({128{select_low[7]}} & fabric[1919:1792]);

    assign tap_data[255:128] = ({128{select_high[0]}} & fabric[255:128])
                             | ({128{select_high[1]}} & fabric[511:384])
                             | ({128{select_high[2]}} & fabric[767:640])
                             | ({128{select_high[3]}} & fabric[1023:896])
                             | ({128{select_high[4]}} & fabric[1279:1152])
                             | ({128{select_high[5]}} & fabric[1535:1408])
                             | ({128{select_high[6]}} & fabric[1791:1664])
                             | ({128{select_high[7]}} & fabric[2047:1920]);

    // ------------------------------------------------------------------------
    // Inject mask
    // ------------------------------------------------------------------------

    // Mode 1 flips codeword bit inject_pos, mode 2 also the next bit, modulo
    // 39. Mode 3 and positions above 38 match no bit.
    wire        inject_first;
    wire        inject_second;
    wire [38:0] mask_next;

    genvar index;

    assign inject_first  = local_rst_n & ((cmd_wr_inject == 2'd1) | (cmd_wr_inject == 2'd2));
    assign inject_second = local_rst_n & (cmd_wr_inject == 2'd2);

    generate
        for (index = 0; index < 39; index = index + 1) begin : g_mask
            assign mask_next[index] = (inject_first & (cmd_wr_inject_pos == index))
                                    | (inject_second & (cmd_wr_inject_pos == (index + 38) % 39));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write data register
    // ------------------------------------------------------------------------

    wire write_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (cmd_wr_valid | ~local_rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data  <= tap_data;
        inject_mask <= mask_next;
    end

endmodule
