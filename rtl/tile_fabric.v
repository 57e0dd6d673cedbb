// ============================================================================
// tile_fabric.v: stream fabric registers with read data overwrite
// ============================================================================

module tile_fabric (
    input  wire          clk,
    input  wire [1023:0] st_e_in,
    input  wire [1023:0] st_w_in,
    input  wire [255:0]  read_data,
    input  wire [7:0]    overwrite,
    output wire [1023:0] st_e_out,
    output wire [1023:0] st_w_out
);

    // ------------------------------------------------------------------------
    // Overwrite mux
    // ------------------------------------------------------------------------

    // Streams 0 to 3 are eastbound and 4 to 7 westbound.
    wire [2047:0] stream_in;
    wire [2047:0] fabric_next;

    assign stream_in = {st_w_in, st_e_in};

    genvar stream;
    generate
        for (stream = 0; stream < 8; stream = stream + 1) begin : g_stream
            assign fabric_next[256*stream+255:256*stream] = overwrite[stream]
                                                          ? read_data
                                                          : stream_in[256*stream+255:256*stream];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fabric registers
    // ------------------------------------------------------------------------

    // The fabric owns these registers, so they have no reset and capture in
    // every cycle, during a reset too.
    reg [2047:0] fabric;

    always @(posedge clk) begin
        fabric <= fabric_next;
    end

    assign {st_w_out, st_e_out} = fabric;

endmodule
