// ============================================================================
// mem_tile.v: bank tile with two ECC banks and stream tap
// ============================================================================

module mem_tile (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [2:0]    scan_in,
    output wire [2:0]    scan_out,
    input  wire [1023:0] st_e_in,
    output wire [1023:0] st_e_out,
    input  wire [1023:0] st_w_in,
    output wire [1023:0] st_w_out,
    input  wire          cmd_rd_valid,
    input  wire          cmd_rd_bank,
    input  wire [7:0]    cmd_rd_row,
    input  wire          cmd_rd_gather,
    input  wire [7:0]    cmd_rd_addr,
    input  wire [2:0]    cmd_rd_stream,
    input  wire          cmd_wr_valid,
    input  wire          cmd_wr_bank,
    input  wire [7:0]    cmd_wr_row,
    input  wire          cmd_wr_scatter,
    input  wire [7:0]    cmd_wr_addr,
    input  wire [7:0]    cmd_wr_stream_low,
    input  wire [7:0]    cmd_wr_stream_high,
    input  wire          cmd_wr_zero,
    input  wire [1:0]    cmd_wr_inject,
    input  wire [5:0]    cmd_wr_inject_pos,
    output wire          err_corr,
    output wire          err_uncorr,
    output wire          err_bank,
    output wire [7:0]    err_row
);

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    // rst_n is already synchronized in the top. The copy here sits on a scan
    // chain, so test_mode holds the reset off while it shifts.
    reg  rst_n_q;
    wire local_rst_n;

    always @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    assign local_rst_n = rst_n_q | test_mode;

    // The flow stitches the chains after placement.
    assign scan_out = 3'b000;

    // ------------------------------------------------------------------------
    // Stream fabric
    // ------------------------------------------------------------------------

    wire [255:0]  read_data;
    wire [7:0]    overwrite;
    wire [2047:0] fabric;
    wire [63:0]   stream_byte0;

    tile_fabric u_fabric (
        .clk       (clk),
        .st_e_in   (st_e_in),
        .st_w_in   (st_w_in),
        .read_data (read_data),
        .overwrite (overwrite),
        .st_e_out  (st_e_out),
        .st_w_out  (st_w_out)
    );

    assign fabric = {st_w_out, st_e_out};

    genvar stream;
    generate
        for (stream = 0; stream < 8; stream = stream + 1) begin : g_byte0
            assign stream_byte0[8*stream+7:8*stream] = fabric[256*stream+7:256*stream];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // C0: tap and row select
    // ------------------------------------------------------------------------

    wire [255:0] write_data;
    wire [38:0]  inject_mask;
    wire [7:0]   read_row;
    wire [7:0]   write_row;
    wire         bank_a_read;
    wire         bank_a_write;
    wire         bank_b_read;
    wire         bank_b_write;

    tile_tap u_tap (
        .clk                (clk),
        .local_rst_n        (local_rst_n),
        .scan_en            (scan_en),
        .fabric             (fabric),
        .cmd_wr_valid       (cmd_wr_valid),
        .cmd_wr_stream_low  (cmd_wr_stream_low),
        .cmd_wr_stream_high (cmd_wr_stream_high),
        .cmd_wr_zero        (cmd_wr_zero),
        .cmd_wr_inject      (cmd_wr_inject),
        .cmd_wr_inject_pos  (cmd_wr_inject_pos),
        .write_data         (write_data),
        .inject_mask        (inject_mask)
    );

    tile_row u_row (
        .clk            (clk),
        .local_rst_n    (local_rst_n),
        .stream_byte0   (stream_byte0),
        .cmd_rd_valid   (cmd_rd_valid),
        .cmd_rd_bank    (cmd_rd_bank),
        .cmd_rd_row     (cmd_rd_row),
        .cmd_rd_gather  (cmd_rd_gather),
        .cmd_rd_addr    (cmd_rd_addr),
        .cmd_wr_valid   (cmd_wr_valid),
        .cmd_wr_bank    (cmd_wr_bank),
        .cmd_wr_row     (cmd_wr_row),
        .cmd_wr_scatter (cmd_wr_scatter),
        .cmd_wr_addr    (cmd_wr_addr),
        .read_row       (read_row),
        .write_row      (write_row),
        .bank_a_read    (bank_a_read),
        .bank_a_write   (bank_a_write),
        .bank_b_read    (bank_b_read),
        .bank_b_write   (bank_b_write)
    );

    // ------------------------------------------------------------------------
    // C1: encode and bank access
    // ------------------------------------------------------------------------

    wire [255:0] sram_data;
    wire [55:0]  sram_check;
    wire [255:0] bank_a_data;
    wire [55:0]  bank_a_check;
    wire [255:0] bank_b_data;
    wire [55:0]  bank_b_check;

    tile_encode u_encode (
        .write_data  (write_data),
        .inject_mask (inject_mask),
        .sram_data   (sram_data),
        .sram_check  (sram_check)
    );

    tile_bank u_bank_a (
        .clk          (clk),
        .read         (bank_a_read),
        .write        (bank_a_write),
        .read_row     (read_row),
        .write_row    (write_row),
        .write_data   (sram_data),
        .write_check  (sram_check),
        .read_data    (bank_a_data),
        .read_check   (bank_a_check)
    );

    tile_bank u_bank_b (
        .clk          (clk),
        .read         (bank_b_read),
        .write        (bank_b_write),
        .read_row     (read_row),
        .write_row    (write_row),
        .write_data   (sram_data),
        .write_check  (sram_check),
        .read_data    (bank_b_data),
        .read_check   (bank_b_check)
    );

    // ------------------------------------------------------------------------
    // C2 to C4: check, correct and deliver
    // ------------------------------------------------------------------------

    tile_read u_read (
        .clk            (clk),
        .local_rst_n    (local_rst_n),
        .scan_en        (scan_en),
        .cmd_rd_stream  (cmd_rd_stream),
        .bank_a_read    (bank_a_read),
        .bank_b_read    (bank_b_read),
        .read_row       (read_row),
        .bank_a_data    (bank_a_data),
        .bank_a_check   (bank_a_check),
        .bank_b_data    (bank_b_data),
        .bank_b_check   (bank_b_check),
        .read_data      (read_data),
        .overwrite      (overwrite),
        .err_corr       (err_corr),
        .err_uncorr     (err_uncorr),
        .err_bank       (err_bank),
        .err_row        (err_row)
    );

endmodule
