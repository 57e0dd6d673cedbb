// ============================================================================
// tile_tap.v: stream tap and inject decode into the write register
// ============================================================================

module tile_tap (
    input  wire          clk,
    input  wire          local_rst_n,
    input  wire          scan_en,
    input  wire [2047:0] fabric,
    input  wire          cmd_wr_valid,
    input  wire [2:0]    cmd_wr_stream,
    input  wire          cmd_wr_zero,
    input  wire [1:0]    cmd_wr_inject,
    input  wire [5:0]    cmd_wr_inject_pos,
    output reg  [255:0]  write_data,
    output reg  [38:0]   inject_mask
);

    // ------------------------------------------------------------------------
    // Tap select
    // ------------------------------------------------------------------------

    // Each select drives 256 mux inputs through a buffer tree, so the decode
    // in front of it is kept to a single gate. Reset clears every select and
    // loads zeros.
    wire [7:0] tap_select;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_select
            assign tap_select[index] = local_rst_n & ~cmd_wr_zero & (cmd_wr_stream == index);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tap mux
    // ------------------------------------------------------------------------

    wire [255:0] tap_data;

    assign tap_data = ({256{tap_select[0]}} & fabric[255:0])
                    | ({256{tap_select[1]}} & fabric[511:256])
                    | ({256{tap_select[2]}} & fabric[767:512])
                    | ({256{tap_select[3]}} & fabric[1023:768])
                    | ({256{tap_select[4]}} & fabric[1279:1024])
                    | ({256{tap_select[5]}} & fabric[1535:1280])
                    | ({256{tap_select[6]}} & fabric[1791:1536])
                    | ({256{tap_select[7]}} & fabric[2047:1792]);

    // ------------------------------------------------------------------------
    // Inject mask
    // ------------------------------------------------------------------------

    // Mode 1 flips codeword bit inject_pos, mode 2 also the next bit, modulo
    // 39. Mode 3 and positions above 38 match no bit.
    wire        inject_first;
    wire        inject_second;
    wire [38:0] mask_next;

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
