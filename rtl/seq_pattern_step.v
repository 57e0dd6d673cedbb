// ============================================================================
// seq_pattern_step.v: next access of a two-level pattern
// ============================================================================

module seq_pattern_step (
    input  wire [7:0] row,
    input  wire [7:0] outer_row,
    input  wire [7:0] inner_left,
    input  wire [7:0] outer_left,
    input  wire [7:0] inner_count,
    input  wire [7:0] inner_stride,
    input  wire [7:0] outer_stride,
    output wire [7:0] next_row,
    output wire [7:0] next_outer_row,
    output wire [7:0] next_inner_left,
    output wire [7:0] next_outer_left,
    output wire       last
);

    wire       inner_done;
    wire [7:0] inner_row;
    wire [7:0] stepped_outer_row;

    assign inner_done        = inner_left == 8'd0;
    assign inner_row         = row + inner_stride;
    assign stepped_outer_row = outer_row + outer_stride;

    assign next_row        = inner_done ? stepped_outer_row : inner_row;
    assign next_outer_row  = inner_done ? stepped_outer_row : outer_row;
    assign next_inner_left = inner_done ? inner_count : inner_left - 8'd1;
    assign next_outer_left = inner_done ? outer_left - 8'd1 : outer_left;
    assign last            = inner_done & (outer_left == 8'd0);

endmodule
