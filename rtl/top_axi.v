// ============================================================================
// top_axi.v: AXI4-Lite slave handshake and responses
// ============================================================================

module top_axi (
    input  wire        ctl_clk,
    input  wire        rst_n,
    input  wire        reset_pin_n,
    input  wire        scan_en,
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [11:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [11:0] axi_araddr,
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output wire        write_fire,
    output wire [11:2] write_address,
    output wire [31:0] write_data,
    output wire [3:0]  write_strobe,
    input  wire        write_error,
    output wire [11:2] read_address,
    input  wire [31:0] read_data,
    input  wire        read_error
);

    localparam [1:0] RESP_OKAY   = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    // ------------------------------------------------------------------------
    // Write channels
    // ------------------------------------------------------------------------

    reg        address_held;
    reg [11:2] address_buffer;
    reg        data_held;
    reg [31:0] data_buffer;
    reg [3:0]  strobe_buffer;
    reg        write_response;
    reg        write_slave_error;
    wire       address_handshake;
    wire       data_handshake;

    // Readies come from registers and the synchronized reset only
    assign axi_awready = rst_n & ~address_held & ~write_response;
    assign axi_wready  = rst_n & ~data_held & ~write_response;

    assign address_handshake = axi_awvalid & axi_awready;
    assign data_handshake    = axi_wvalid & axi_wready;

    // Performed at the later of the two handshakes
    assign write_fire    = (address_held | address_handshake) & (data_held | data_handshake);
    assign write_address = address_held ? address_buffer : axi_awaddr[11:2];
    assign write_data    = data_held ? data_buffer : axi_wdata;
    assign write_strobe  = data_held ? strobe_buffer : axi_wstrb;

    always @(posedge ctl_clk) begin
        if (!rst_n) begin
            address_held      <= 1'b0;
            data_held         <= 1'b0;
            write_response    <= 1'b0;
            write_slave_error <= 1'b0;
        end else if (write_fire) begin
            address_held      <= 1'b0;
            data_held         <= 1'b0;
            write_response    <= 1'b1;
            write_slave_error <= write_error;
        end else begin
            if (address_handshake)
                address_held <= 1'b1;
            if (data_handshake)
                data_held <= 1'b1;
            if (axi_bready)
                write_response <= 1'b0;
        end
    end

    // Held halves of a write
    always @(posedge ctl_clk) begin
        if (address_handshake)
            address_buffer <= axi_awaddr[11:2];
        if (data_handshake) begin
            data_buffer   <= axi_wdata;
            strobe_buffer <= axi_wstrb;
        end
    end

    // A response in progress is dropped when the pin falls, and neither valid
    // rises before the synchronized reset has cleared its register
    assign axi_bvalid = reset_pin_n & rst_n & write_response;
    assign axi_bresp  = write_slave_error ? RESP_SLVERR : RESP_OKAY;

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    reg        read_response;
    reg        read_slave_error;
    reg [31:0] read_buffer;
    wire       read_handshake;
    wire       read_enable;
    wire       read_clk;

    assign axi_arready    = rst_n & ~read_response;
    assign read_handshake = axi_arvalid & axi_arready;
    assign read_address   = axi_araddr[11:2];

    always @(posedge ctl_clk) begin
        if (!rst_n)
            read_response <= 1'b0;
        else if (read_handshake)
            read_response <= 1'b1;
        else if (axi_rready)
            read_response <= 1'b0;
    end

    // Read data register
    assign read_enable = read_handshake | ~rst_n;

    clock_gate u_read_gate (
        .clk         (ctl_clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (!rst_n) begin
            read_slave_error <= 1'b0;
            read_buffer      <= 32'd0;
        end else begin
            read_slave_error <= read_error;
            read_buffer      <= read_data;
        end
    end

    assign axi_rvalid = reset_pin_n & rst_n & read_response;
    assign axi_rdata  = read_buffer;
    assign axi_rresp  = read_slave_error ? RESP_SLVERR : RESP_OKAY;

endmodule
