// ============================================================================
// mem_slice.v: memory slice top level
// ============================================================================

module mem_slice (
    input  wire          clk,
    input  wire          ctl_clk,
    input  wire          rst_n,
    input  wire          ctl_rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out,
    input  wire [4095:0] st_e_in,
    output wire [4095:0] st_e_out,
    input  wire [4095:0] st_w_in,
    output wire [4095:0] st_w_out,
    input  wire          op_valid,
    output wire          op_ready,
    input  wire [63:0]   op_data,
    input  wire          axi_awvalid,
    output wire          axi_awready,
    input  wire [11:0]   axi_awaddr,
    input  wire          axi_wvalid,
    output wire          axi_wready,
    input  wire [31:0]   axi_wdata,
    input  wire [3:0]    axi_wstrb,
    output wire          axi_bvalid,
    input  wire          axi_bready,
    output wire [1:0]    axi_bresp,
    input  wire          axi_arvalid,
    output wire          axi_arready,
    input  wire [11:0]   axi_araddr,
    output wire          axi_rvalid,
    input  wire          axi_rready,
    output wire [31:0]   axi_rdata,
    output wire [1:0]    axi_rresp,
    output wire          irq
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_reset_n;
    wire control_reset_n;
    wire control_pin_n;
    wire op_reset_n;

    top_reset u_reset (
        .clk             (clk),
        .ctl_clk         (ctl_clk),
        .rst_n           (rst_n),
        .ctl_rst_n       (ctl_rst_n),
        .test_mode       (test_mode),
        .core_reset_n    (core_reset_n),
        .control_reset_n (control_reset_n),
        .control_pin_n   (control_pin_n),
        .op_reset_n      (op_reset_n)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    wire       seq_op_ready;
    wire       init_done;
    wire       seq_rd_valid;
    wire       seq_rd_bank;
    wire [7:0] seq_rd_row;
    wire       seq_rd_gather;
    wire [7:0] seq_rd_addr;
    wire [2:0] seq_rd_stream;
    wire       seq_wr_valid;
    wire       seq_wr_bank;
    wire [7:0] seq_wr_row;
    wire       seq_wr_scatter;
    wire [7:0] seq_wr_addr;
    wire [7:0] seq_wr_stream;
    wire       seq_wr_zero;
    wire [1:0] seq_wr_inject;
    wire [5:0] seq_wr_inject_pos;
    wire       err_conflict;
    wire       err_late;

    mem_seq u_seq (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[13:12]),
        .scan_out          (scan_out[13:12]),
        .op_valid          (op_valid),
        .op_data           (op_data),
        .op_ready          (seq_op_ready),
        .init_done         (init_done),
        .cmd_rd_valid      (seq_rd_valid),
        .cmd_rd_bank       (seq_rd_bank),
        .cmd_rd_row        (seq_rd_row),
        .cmd_rd_gather     (seq_rd_gather),
        .cmd_rd_addr       (seq_rd_addr),
        .cmd_rd_stream     (seq_rd_stream),
        .cmd_wr_valid      (seq_wr_valid),
        .cmd_wr_bank       (seq_wr_bank),
        .cmd_wr_row        (seq_wr_row),
        .cmd_wr_scatter    (seq_wr_scatter),
        .cmd_wr_addr       (seq_wr_addr),
        .cmd_wr_stream     (seq_wr_stream),
        .cmd_wr_zero       (seq_wr_zero),
        .cmd_wr_inject     (seq_wr_inject),
        .cmd_wr_inject_pos (seq_wr_inject_pos),
        .err_conflict      (err_conflict),
        .err_late          (err_late)
    );

    // The partitions release reset one cycle after the top, so the top's own
    // copy closes the port from the reset edge on.
    assign op_ready = seq_op_ready & op_reset_n;

    // ------------------------------------------------------------------------
    // Command spine
    // ------------------------------------------------------------------------

    wire       spine_rd_valid;
    wire       spine_wr_valid;
    wire       spine_wr_bank;
    wire [7:0] spine_wr_row;
    wire       spine_wr_scatter;
    wire       spine_wr_zero;
    wire [1:0] spine_wr_inject;

    top_init u_init (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .seq_rd_valid     (seq_rd_valid),
        .seq_wr_valid     (seq_wr_valid),
        .seq_wr_bank      (seq_wr_bank),
        .seq_wr_row       (seq_wr_row),
        .seq_wr_scatter   (seq_wr_scatter),
        .seq_wr_zero      (seq_wr_zero),
        .seq_wr_inject    (seq_wr_inject),
        .spine_rd_valid   (spine_rd_valid),
        .spine_wr_valid   (spine_wr_valid),
        .spine_wr_bank    (spine_wr_bank),
        .spine_wr_row     (spine_wr_row),
        .spine_wr_scatter (spine_wr_scatter),
        .spine_wr_zero    (spine_wr_zero),
        .spine_wr_inject  (spine_wr_inject),
        .init_done        (init_done)
    );

    // Channel registers, one below each tile
    wire [3:0]  tile_rd_valid;
    wire [3:0]  tile_rd_bank;
    wire [31:0] tile_rd_row;
    wire [3:0]  tile_rd_gather;
    wire [31:0] tile_rd_addr;
    wire [11:0] tile_rd_stream;
    wire [3:0]  tile_wr_valid;
    wire [3:0]  tile_wr_bank;
    wire [31:0] tile_wr_row;
    wire [3:0]  tile_wr_scatter;
    wire [31:0] tile_wr_addr;
    wire [31:0] tile_wr_stream_low;
    wire [31:0] tile_wr_stream_high;
    wire [3:0]  tile_wr_zero;
    wire [7:0]  tile_wr_inject;
    wire [23:0] tile_wr_inject_pos;
    wire [3:0]  tile_err_corr;
    wire [3:0]  tile_err_uncorr;
    wire [3:0]  tile_err_bank;
    wire [31:0] tile_err_row;
    wire [3:0]  err_corr;
    wire [3:0]  err_uncorr;
    wire [3:0]  err_bank;
    wire [31:0] err_row;

    top_spine_stage u_spine0 (
        .clk                 (clk),
        .issue_rd_valid      (spine_rd_valid),
        .issue_rd_bank       (seq_rd_bank),
        .issue_rd_row        (seq_rd_row),
        .issue_rd_gather     (seq_rd_gather),
        .issue_rd_addr       (seq_rd_addr),
        .issue_rd_stream     (seq_rd_stream),
        .issue_wr_valid      (spine_wr_valid),
        .issue_wr_bank       (spine_wr_bank),
        .issue_wr_row        (spine_wr_row),
        .issue_wr_scatter    (spine_wr_scatter),
        .issue_wr_addr       (seq_wr_addr),
        .issue_wr_stream     (seq_wr_stream),
        .issue_wr_zero       (spine_wr_zero),
        .issue_wr_inject     (spine_wr_inject),
        .issue_wr_inject_pos (seq_wr_inject_pos),
        .cmd_rd_valid        (tile_rd_valid[0]),
        .cmd_rd_bank         (tile_rd_bank[0]),
        .cmd_rd_row          (tile_rd_row[7:0]),
        .cmd_rd_gather       (tile_rd_gather[0]),
        .cmd_rd_addr         (tile_rd_addr[7:0]),
        .cmd_rd_stream       (tile_rd_stream[2:0]),
        .cmd_wr_valid        (tile_wr_valid[0]),
        .cmd_wr_bank         (tile_wr_bank[0]),
        .cmd_wr_row          (tile_wr_row[7:0]),
        .cmd_wr_scatter      (tile_wr_scatter[0]),
        .cmd_wr_addr         (tile_wr_addr[7:0]),
        .cmd_wr_stream_low   (tile_wr_stream_low[7:0]),
        .cmd_wr_stream_high  (tile_wr_stream_high[7:0]),
        .cmd_wr_zero         (tile_wr_zero[0]),
        .cmd_wr_inject       (tile_wr_inject[1:0]),
        .cmd_wr_inject_pos   (tile_wr_inject_pos[5:0]),
        .tile_err_corr       (tile_err_corr[0]),
        .tile_err_uncorr     (tile_err_uncorr[0]),
        .tile_err_bank       (tile_err_bank[0]),
        .tile_err_row        (tile_err_row[7:0]),
        .err_corr            (err_corr[0]),
        .err_uncorr          (err_uncorr[0]),
        .err_bank            (err_bank[0]),
        .err_row             (err_row[7:0])
    );

    top_spine_stage u_spine1 (
        .clk                 (clk),
        .issue_rd_valid      (spine_rd_valid),
        .issue_rd_bank       (seq_rd_bank),
        .issue_rd_row        (seq_rd_row),
        .issue_rd_gather     (seq_rd_gather),
        .issue_rd_addr       (seq_rd_addr),
        .issue_rd_stream     (seq_rd_stream),
        .issue_wr_valid      (spine_wr_valid),
        .issue_wr_bank       (spine_wr_bank),
        .issue_wr_row        (spine_wr_row),
        .issue_wr_scatter    (spine_wr_scatter),
        .issue_wr_addr       (seq_wr_addr),
        .issue_wr_stream     (seq_wr_stream),
        .issue_wr_zero       (spine_wr_zero),
        .issue_wr_inject     (spine_wr_inject),
        .issue_wr_inject_pos (seq_wr_inject_pos),
        .cmd_rd_valid        (tile_rd_valid[1]),
        .cmd_rd_bank         (tile_rd_bank[1]),
        .cmd_rd_row          (tile_rd_row[15:8]),
        .cmd_rd_gather       (tile_rd_gather[1]),
        .cmd_rd_addr         (tile_rd_addr[15:8]),
        .cmd_rd_stream       (tile_rd_stream[5:3]),
        .cmd_wr_valid        (tile_wr_valid[1]),
        .cmd_wr_bank         (tile_wr_bank[1]),
        .cmd_wr_row          (tile_wr_row[15:8]),
        .cmd_wr_scatter      (tile_wr_scatter[1]),
        .cmd_wr_addr         (tile_wr_addr[15:8]),
        .cmd_wr_stream_low   (tile_wr_stream_low[15:8]),
        .cmd_wr_stream_high  (tile_wr_stream_high[15:8]),
        .cmd_wr_zero         (tile_wr_zero[1]),
        .cmd_wr_inject       (tile_wr_inject[3:2]),
        .cmd_wr_inject_pos   (tile_wr_inject_pos[11:6]),
        .tile_err_corr       (tile_err_corr[1]),
        .tile_err_uncorr     (tile_err_uncorr[1]),
        .tile_err_bank       (tile_err_bank[1]),
        .tile_err_row        (tile_err_row[15:8]),
        .err_corr            (err_corr[1]),
        .err_uncorr          (err_uncorr[1]),
        .err_bank            (err_bank[1]),
        .err_row             (err_row[15:8])
    );

    top_spine_stage u_spine2 (
        .clk                 (clk),
        .issue_rd_valid      (spine_rd_valid),
        .issue_rd_bank       (seq_rd_bank),
        .issue_rd_row        (seq_rd_row),
        .issue_rd_gather     (seq_rd_gather),
        .issue_rd_addr       (seq_rd_addr),
        .issue_rd_stream     (seq_rd_stream),
        .issue_wr_valid      (spine_wr_valid),
        .issue_wr_bank       (spine_wr_bank),
        .issue_wr_row        (spine_wr_row),
        .issue_wr_scatter    (spine_wr_scatter),
        .issue_wr_addr       (seq_wr_addr),
        .issue_wr_stream     (seq_wr_stream),
        .issue_wr_zero       (spine_wr_zero),
        .issue_wr_inject     (spine_wr_inject),
        .issue_wr_inject_pos (seq_wr_inject_pos),
        .cmd_rd_valid        (tile_rd_valid[2]),
        .cmd_rd_bank         (tile_rd_bank[2]),
        .cmd_rd_row          (tile_rd_row[23:16]),
        .cmd_rd_gather       (tile_rd_gather[2]),
        .cmd_rd_addr         (tile_rd_addr[23:16]),
        .cmd_rd_stream       (tile_rd_stream[8:6]),
        .cmd_wr_valid        (tile_wr_valid[2]),
        .cmd_wr_bank         (tile_wr_bank[2]),
        .cmd_wr_row          (tile_wr_row[23:16]),
        .cmd_wr_scatter      (tile_wr_scatter[2]),
        .cmd_wr_addr         (tile_wr_addr[23:16]),
        .cmd_wr_stream_low   (tile_wr_stream_low[23:16]),
        .cmd_wr_stream_high  (tile_wr_stream_high[23:16]),
        .cmd_wr_zero         (tile_wr_zero[2]),
        .cmd_wr_inject       (tile_wr_inject[5:4]),
        .cmd_wr_inject_pos   (tile_wr_inject_pos[17:12]),
        .tile_err_corr       (tile_err_corr[2]),
        .tile_err_uncorr     (tile_err_uncorr[2]),
        .tile_err_bank       (tile_err_bank[2]),
        .tile_err_row        (tile_err_row[23:16]),
        .err_corr            (err_corr[2]),
        .err_uncorr          (err_uncorr[2]),
        .err_bank            (err_bank[2]),
        .err_row             (err_row[23:16])
    );

    top_spine_stage u_spine3 (
        .clk                 (clk),
        .issue_rd_valid      (spine_rd_valid),
        .issue_rd_bank       (seq_rd_bank),
        .issue_rd_row        (seq_rd_row),
        .issue_rd_gather     (seq_rd_gather),
        .issue_rd_addr       (seq_rd_addr),
        .issue_rd_stream     (seq_rd_stream),
        .issue_wr_valid      (spine_wr_valid),
        .issue_wr_bank       (spine_wr_bank),
        .issue_wr_row        (spine_wr_row),
        .issue_wr_scatter    (spine_wr_scatter),
        .issue_wr_addr       (seq_wr_addr),
        .issue_wr_stream     (seq_wr_stream),
        .issue_wr_zero       (spine_wr_zero),
        .issue_wr_inject     (spine_wr_inject),
        .issue_wr_inject_pos (seq_wr_inject_pos),
        .cmd_rd_valid        (tile_rd_valid[3]),
        .cmd_rd_bank         (tile_rd_bank[3]),
        .cmd_rd_row          (tile_rd_row[31:24]),
        .cmd_rd_gather       (tile_rd_gather[3]),
        .cmd_rd_addr         (tile_rd_addr[31:24]),
        .cmd_rd_stream       (tile_rd_stream[11:9]),
        .cmd_wr_valid        (tile_wr_valid[3]),
        .cmd_wr_bank         (tile_wr_bank[3]),
        .cmd_wr_row          (tile_wr_row[31:24]),
        .cmd_wr_scatter      (tile_wr_scatter[3]),
        .cmd_wr_addr         (tile_wr_addr[31:24]),
        .cmd_wr_stream_low   (tile_wr_stream_low[31:24]),
        .cmd_wr_stream_high  (tile_wr_stream_high[31:24]),
        .cmd_wr_zero         (tile_wr_zero[3]),
        .cmd_wr_inject       (tile_wr_inject[7:6]),
        .cmd_wr_inject_pos   (tile_wr_inject_pos[23:18]),
        .tile_err_corr       (tile_err_corr[3]),
        .tile_err_uncorr     (tile_err_uncorr[3]),
        .tile_err_bank       (tile_err_bank[3]),
        .tile_err_row        (tile_err_row[31:24]),
        .err_corr            (err_corr[3]),
        .err_uncorr          (err_uncorr[3]),
        .err_bank            (err_bank[3]),
        .err_row             (err_row[31:24])
    );

    // ------------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------------

    mem_tile u_tile0 (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[2:0]),
        .scan_out           (scan_out[2:0]),
        .st_e_in            (st_e_in[1023:0]),
        .st_e_out           (st_e_out[1023:0]),
        .st_w_in            (st_w_in[1023:0]),
        .st_w_out           (st_w_out[1023:0]),
        .cmd_rd_valid       (tile_rd_valid[0]),
        .cmd_rd_bank        (tile_rd_bank[0]),
        .cmd_rd_row         (tile_rd_row[7:0]),
        .cmd_rd_gather      (tile_rd_gather[0]),
        .cmd_rd_addr        (tile_rd_addr[7:0]),
        .cmd_rd_stream      (tile_rd_stream[2:0]),
        .cmd_wr_valid       (tile_wr_valid[0]),
        .cmd_wr_bank        (tile_wr_bank[0]),
        .cmd_wr_row         (tile_wr_row[7:0]),
        .cmd_wr_scatter     (tile_wr_scatter[0]),
        .cmd_wr_addr        (tile_wr_addr[7:0]),
        .cmd_wr_stream_low  (tile_wr_stream_low[7:0]),
        .cmd_wr_stream_high (tile_wr_stream_high[7:0]),
        .cmd_wr_zero        (tile_wr_zero[0]),
        .cmd_wr_inject      (tile_wr_inject[1:0]),
        .cmd_wr_inject_pos  (tile_wr_inject_pos[5:0]),
        .err_corr           (tile_err_corr[0]),
        .err_uncorr         (tile_err_uncorr[0]),
        .err_bank           (tile_err_bank[0]),
        .err_row            (tile_err_row[7:0])
    );

    mem_tile u_tile1 (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[5:3]),
        .scan_out           (scan_out[5:3]),
        .st_e_in            (st_e_in[2047:1024]),
        .st_e_out           (st_e_out[2047:1024]),
        .st_w_in            (st_w_in[2047:1024]),
        .st_w_out           (st_w_out[2047:1024]),
        .cmd_rd_valid       (tile_rd_valid[1]),
        .cmd_rd_bank        (tile_rd_bank[1]),
        .cmd_rd_row         (tile_rd_row[15:8]),
        .cmd_rd_gather      (tile_rd_gather[1]),
        .cmd_rd_addr        (tile_rd_addr[15:8]),
        .cmd_rd_stream      (tile_rd_stream[5:3]),
        .cmd_wr_valid       (tile_wr_valid[1]),
        .cmd_wr_bank        (tile_wr_bank[1]),
        .cmd_wr_row         (tile_wr_row[15:8]),
        .cmd_wr_scatter     (tile_wr_scatter[1]),
        .cmd_wr_addr        (tile_wr_addr[15:8]),
        .cmd_wr_stream_low  (tile_wr_stream_low[15:8]),
        .cmd_wr_stream_high (tile_wr_stream_high[15:8]),
        .cmd_wr_zero        (tile_wr_zero[1]),
        .cmd_wr_inject      (tile_wr_inject[3:2]),
        .cmd_wr_inject_pos  (tile_wr_inject_pos[11:6]),
        .err_corr           (tile_err_corr[1]),
        .err_uncorr         (tile_err_uncorr[1]),
        .err_bank           (tile_err_bank[1]),
        .err_row            (tile_err_row[15:8])
    );

    mem_tile u_tile2 (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[8:6]),
        .scan_out           (scan_out[8:6]),
        .st_e_in            (st_e_in[3071:2048]),
        .st_e_out           (st_e_out[3071:2048]),
        .st_w_in            (st_w_in[3071:2048]),
        .st_w_out           (st_w_out[3071:2048]),
        .cmd_rd_valid       (tile_rd_valid[2]),
        .cmd_rd_bank        (tile_rd_bank[2]),
        .cmd_rd_row         (tile_rd_row[23:16]),
        .cmd_rd_gather      (tile_rd_gather[2]),
        .cmd_rd_addr        (tile_rd_addr[23:16]),
        .cmd_rd_stream      (tile_rd_stream[8:6]),
        .cmd_wr_valid       (tile_wr_valid[2]),
        .cmd_wr_bank        (tile_wr_bank[2]),
        .cmd_wr_row         (tile_wr_row[23:16]),
        .cmd_wr_scatter     (tile_wr_scatter[2]),
        .cmd_wr_addr        (tile_wr_addr[23:16]),
        .cmd_wr_stream_low  (tile_wr_stream_low[23:16]),
        .cmd_wr_stream_high (tile_wr_stream_high[23:16]),
        .cmd_wr_zero        (tile_wr_zero[2]),
        .cmd_wr_inject      (tile_wr_inject[5:4]),
        .cmd_wr_inject_pos  (tile_wr_inject_pos[17:12]),
        .err_corr           (tile_err_corr[2]),
        .err_uncorr         (tile_err_uncorr[2]),
        .err_bank           (tile_err_bank[2]),
        .err_row            (tile_err_row[23:16])
    );

    mem_tile u_tile3 (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[11:9]),
        .scan_out           (scan_out[11:9]),
        .st_e_in            (st_e_in[4095:3072]),
        .st_e_out           (st_e_out[4095:3072]),
        .st_w_in            (st_w_in[4095:3072]),
        .st_w_out           (st_w_out[4095:3072]),
        .cmd_rd_valid       (tile_rd_valid[3]),
        .cmd_rd_bank        (tile_rd_bank[3]),
        .cmd_rd_row         (tile_rd_row[31:24]),
        .cmd_rd_gather      (tile_rd_gather[3]),
        .cmd_rd_addr        (tile_rd_addr[31:24]),
        .cmd_rd_stream      (tile_rd_stream[11:9]),
        .cmd_wr_valid       (tile_wr_valid[3]),
        .cmd_wr_bank        (tile_wr_bank[3]),
        .cmd_wr_row         (tile_wr_row[31:24]),
        .cmd_wr_scatter     (tile_wr_scatter[3]),
        .cmd_wr_addr        (tile_wr_addr[31:24]),
        .cmd_wr_stream_low  (tile_wr_stream_low[31:24]),
        .cmd_wr_stream_high (tile_wr_stream_high[31:24]),
        .cmd_wr_zero        (tile_wr_zero[3]),
        .cmd_wr_inject      (tile_wr_inject[7:6]),
        .cmd_wr_inject_pos  (tile_wr_inject_pos[23:18]),
        .err_corr           (tile_err_corr[3]),
        .err_uncorr         (tile_err_uncorr[3]),
        .err_bank           (tile_err_bank[3]),
        .err_row            (tile_err_row[31:24])
    );

    // ------------------------------------------------------------------------
    // Error counters
    // ------------------------------------------------------------------------

    wire        clear_toggle;
    wire [5:0]  clear_select;
    wire [63:0] corrected_count;
    wire [63:0] uncorrectable_count;
    wire [3:0]  log_valid;
    wire [3:0]  log_bank;
    wire [31:0] log_row;
    wire [15:0] conflict_count;
    wire [15:0] late_count;

    top_errors u_errors (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .clear_toggle        (clear_toggle),
        .clear_select        (clear_select),
        .err_corr            (err_corr),
        .err_uncorr          (err_uncorr),
        .err_bank            (err_bank),
        .err_row             (err_row),
        .err_conflict        (err_conflict),
        .err_late            (err_late),
        .corrected_count     (corrected_count),
        .uncorrectable_count (uncorrectable_count),
        .log_valid           (log_valid),
        .log_bank            (log_bank),
        .log_row             (log_row),
        .conflict_count      (conflict_count),
        .late_count          (late_count)
    );

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    wire        write_fire;
    wire [11:2] write_address;
    wire [31:0] write_data;
    wire [3:0]  write_strobe;
    wire        write_error;
    wire [11:2] read_address;
    wire [31:0] read_data;
    wire        read_error;

    top_axi u_axi (
        .ctl_clk       (ctl_clk),
        .rst_n         (control_reset_n),
        .reset_pin_n   (control_pin_n),
        .scan_en       (scan_en),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_awaddr    (axi_awaddr),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_bresp     (axi_bresp),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .write_fire    (write_fire),
        .write_address (write_address),
        .write_data    (write_data),
        .write_strobe  (write_strobe),
        .write_error   (write_error),
        .read_address  (read_address),
        .read_data     (read_data),
        .read_error    (read_error)
    );

    top_regs u_regs (
        .ctl_clk             (ctl_clk),
        .rst_n               (control_reset_n),
        .scan_en             (scan_en),
        .core_reset_n        (core_reset_n),
        .init_done           (init_done),
        .write_fire          (write_fire),
        .write_address       (write_address),
        .write_data          (write_data),
        .write_strobe        (write_strobe),
        .write_error         (write_error),
        .read_address        (read_address),
        .read_data           (read_data),
        .read_error          (read_error),
        .corrected_count     (corrected_count),
        .uncorrectable_count (uncorrectable_count),
        .log_valid           (log_valid),
        .log_bank            (log_bank),
        .log_row             (log_row),
        .conflict_count      (conflict_count),
        .late_count          (late_count),
        .clear_toggle        (clear_toggle),
        .clear_select        (clear_select),
        .irq                 (irq)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The top's own clk and ctl_clk chains are stitched after placement
    assign scan_out[14] = 1'b0;
    assign scan_out[15] = 1'b0;

endmodule
