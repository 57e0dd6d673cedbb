// ============================================================================
// tile_row.v: row select and bank access registers
// ============================================================================

module tile_row (
    input  wire        clk,
    input  wire        local_rst_n,
    input  wire [63:0] stream_byte0,
    input  wire        cmd_rd_valid,
    input  wire        cmd_rd_bank,
    input  wire [7:0]  cmd_rd_row,
    input  wire        cmd_rd_gather,
    input  wire [7:0]  cmd_rd_addr,
    input  wire        cmd_wr_valid,
    input  wire        cmd_wr_bank,
    input  wire [7:0]  cmd_wr_row,
    input  wire        cmd_wr_scatter,
    input  wire [7:0]  cmd_wr_addr,
    output reg  [7:0]  read_row,
    output reg  [7:0]  write_row,
    output reg         bank_a_read,
    output reg         bank_a_write,
    output reg         bank_b_read,
    output reg         bank_b_write
);

    // ------------------------------------------------------------------------
    // Byte 0 of the address stream
    // ------------------------------------------------------------------------

    // The address streams arrive one-hot and are zero unless the command
    // gathers or scatters, so gather_row and scatter_row are zero for a row
    // taken from the command.
    wire [7:0] gather_row;
    wire [7:0] scatter_row;

    assign gather_row = ({8{cmd_rd_addr[0]}} & stream_byte0[7:0])
                      | ({8{cmd_rd_addr[1]}} & stream_byte0[15:8])
                      | ({8{cmd_rd_addr[2]}} & stream_byte0[23:16])
                      | ({8{cmd_rd_addr[3]}} & stream_byte0[31:24])
                      | ({8{cmd_rd_addr[4]}} & stream_byte0[39:32])
                      | ({8{cmd_rd_addr[5]}} & stream_byte0[47:40])
                      | ({8{cmd_rd_addr[6]}} & stream_byte0[55:48])
                      | ({8{cmd_rd_addr[7]}} & stream_byte0[63:56]);

    assign scatter_row = ({8{cmd_wr_addr[0]}} & stream_byte0[7:0])
                       | ({8{cmd_wr_addr[1]}} & stream_byte0[15:8])
                       | ({8{cmd_wr_addr[2]}} & stream_byte0[23:16])
                       | ({8{cmd_wr_addr[3]}} & stream_byte0[31:24])
                       | ({8{cmd_wr_addr[4]}} & stream_byte0[39:32])
                       | ({8{cmd_wr_addr[5]}} & stream_byte0[47:40])
                       | ({8{cmd_wr_addr[6]}} & stream_byte0[55:48])
                       | ({8{cmd_wr_addr[7]}} & stream_byte0[63:56]);

    // ------------------------------------------------------------------------
    // Row registers
    // ------------------------------------------------------------------------

    // Only this OR may follow the byte 0 select. The gather base adder will
    // replace it and needs the slack, so the bank select waits for C1.
    always @(posedge clk) begin
        read_row  <= gather_row | ({8{~cmd_rd_gather}} & cmd_rd_row);
        write_row <= scatter_row | ({8{~cmd_wr_scatter}} & cmd_wr_row);
    end

    // ------------------------------------------------------------------------
    // Bank access registers
    // ------------------------------------------------------------------------

    // A read and a write to one bank are a schedule conflict that the spine
    // never sends. Should they meet here, the read wins and the write is lost,
    // as in the schedule.
    always @(posedge clk) begin
        if (!local_rst_n) begin
            bank_a_read  <= 1'b0;
            bank_a_write <= 1'b0;
            bank_b_read  <= 1'b0;
            bank_b_write <= 1'b0;
        end else begin
            bank_a_read  <= cmd_rd_valid & ~cmd_rd_bank;
            bank_a_write <= cmd_wr_valid & ~cmd_wr_bank & ~(cmd_rd_valid & ~cmd_rd_bank);
            bank_b_read  <= cmd_rd_valid & cmd_rd_bank;
            bank_b_write <= cmd_wr_valid & cmd_wr_bank & ~(cmd_rd_valid & cmd_rd_bank);
        end
    end

endmodule
