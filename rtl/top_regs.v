// ============================================================================
// top_regs.v: control register file, clear requests and interrupt
// ============================================================================

module top_regs (
    input  wire        ctl_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        core_reset_n,
    input  wire        init_done,
    input  wire        write_fire,
    input  wire [11:2] write_address,
    input  wire [31:0] write_data,
    input  wire [3:0]  write_strobe,
    output wire        write_error,
    input  wire [11:2] read_address,
    output wire [31:0] read_data,
    output wire        read_error,
    input  wire [63:0] corrected_count,
    input  wire [63:0] uncorrectable_count,
    input  wire [3:0]  log_valid,
    input  wire [3:0]  log_bank,
    input  wire [31:0] log_row,
    input  wire [15:0] conflict_count,
    input  wire [15:0] late_count,
    output reg         clear_toggle,
    output reg  [5:0]  clear_select,
    output wire        irq
);

    localparam [11:0] ADDR_ID         = 12'h000;
    localparam [11:0] ADDR_STATUS     = 12'h004;
    localparam [11:0] ADDR_SCRATCH    = 12'h008;
    localparam [11:0] ADDR_CONFLICT   = 12'h010;
    localparam [11:0] ADDR_LATE       = 12'h014;
    localparam [11:0] ADDR_ERR_COUNT0 = 12'h020;
    localparam [11:0] ADDR_ERR_LOG0   = 12'h024;
    localparam [11:0] ADDR_ERR_COUNT1 = 12'h030;
    localparam [11:0] ADDR_ERR_LOG1   = 12'h034;
    localparam [11:0] ADDR_ERR_COUNT2 = 12'h040;
    localparam [11:0] ADDR_ERR_LOG2   = 12'h044;
    localparam [11:0] ADDR_ERR_COUNT3 = 12'h050;
    localparam [11:0] ADDR_ERR_LOG3   = 12'h054;

    localparam [31:0] ID_VALUE        = 32'h4d530100;

    wire [11:0] write_word;
    wire [11:0] read_word;

    assign write_word = {write_address, 2'b00};
    assign read_word  = {read_address, 2'b00};

    // ------------------------------------------------------------------------
    // Core reset state
    // ------------------------------------------------------------------------

    reg core_reset;

    // Plain sampler of the clk-domain reset, also read as STATUS bit 1
    always @(posedge ctl_clk) begin
        core_reset <= ~core_reset_n;
    end

    // ------------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------------

    reg  [5:0] write_clear;
    reg        write_core;
    wire       write_effect;
    wire       scratch_write;

    // Clear targets: CONFLICT, LATE, ERR_COUNT0 to ERR_COUNT3
    always @(*) begin
        case (write_word)
            ADDR_CONFLICT: begin
                write_clear = 6'b000001;
                write_core  = 1'b1;
            end
            ADDR_LATE: begin
                write_clear = 6'b000010;
                write_core  = 1'b1;
            end
            ADDR_ERR_COUNT0: begin
                write_clear = 6'b000100;
                write_core  = 1'b1;
            end
            ADDR_ERR_COUNT1: begin
                write_clear = 6'b001000;
                write_core  = 1'b1;
            end
            ADDR_ERR_COUNT2: begin
                write_clear = 6'b010000;
                write_core  = 1'b1;
            end
            ADDR_ERR_COUNT3: begin
                write_clear = 6'b100000;
                write_core  = 1'b1;
            end
            ADDR_ERR_LOG0,
            ADDR_ERR_LOG1,
            ADDR_ERR_LOG2,
            ADDR_ERR_LOG3: begin
                write_clear = 6'b000000;
                write_core  = 1'b1;
            end
            default: begin
                write_clear = 6'b000000;
                write_core  = 1'b0;
            end
        endcase
    end

    assign write_error   = write_core & core_reset;
    assign write_effect  = write_fire & ~core_reset & (|write_clear);
    assign scratch_write = write_fire & (write_word == ADDR_SCRATCH);

    // ------------------------------------------------------------------------
    // Clear request to clk
    // ------------------------------------------------------------------------

    // The toggle is reset by the core reset state, not by the control reset.
    // A control reset alone then sends no clear, and both ends of the toggle
    // are zero again before the core leaves reset.
    always @(posedge ctl_clk) begin
        if (core_reset)
            clear_toggle <= 1'b0;
        else if (write_effect)
            clear_toggle <= ~clear_toggle;
    end

    always @(posedge ctl_clk) begin
        if (write_effect)
            clear_select <= write_clear;
    end

    // ------------------------------------------------------------------------
    // SCRATCH
    // ------------------------------------------------------------------------

    reg  [31:0] scratch;
    wire        scratch_enable;
    wire        scratch_clk;

    assign scratch_enable = scratch_write | ~rst_n;

    clock_gate u_scratch_gate (
        .clk         (ctl_clk),
        .enable      (scratch_enable),
        .test_enable (scan_en),
        .gated_clk   (scratch_clk)
    );

    always @(posedge scratch_clk) begin
        if (!rst_n) begin
            scratch <= 32'd0;
        end else begin
            if (write_strobe[0])
                scratch[7:0] <= write_data[7:0];
            if (write_strobe[1])
                scratch[15:8] <= write_data[15:8];
            if (write_strobe[2])
                scratch[23:16] <= write_data[23:16];
            if (write_strobe[3])
                scratch[31:24] <= write_data[31:24];
        end
    end

    // ------------------------------------------------------------------------
    // Read select
    // ------------------------------------------------------------------------

    reg [31:0] read_value;
    reg        read_core;

    // Core registers are read straight from their clk-domain flops
    always @(*) begin
        case (read_word)
            ADDR_ID: begin
                read_value = ID_VALUE;
                read_core  = 1'b0;
            end
            ADDR_STATUS: begin
                read_value = {30'd0, core_reset, init_done};
                read_core  = 1'b0;
            end
            ADDR_SCRATCH: begin
                read_value = scratch;
                read_core  = 1'b0;
            end
            ADDR_CONFLICT: begin
                read_value = {16'd0, conflict_count};
                read_core  = 1'b1;
            end
            ADDR_LATE: begin
                read_value = {16'd0, late_count};
                read_core  = 1'b1;
            end
            ADDR_ERR_COUNT0: begin
                read_value = {uncorrectable_count[15:0], corrected_count[15:0]};
                read_core  = 1'b1;
            end
            ADDR_ERR_LOG0: begin
                read_value = {log_valid[0], 22'd0, log_bank[0], log_row[7:0]};
                read_core  = 1'b1;
            end
            ADDR_ERR_COUNT1: begin
                read_value = {uncorrectable_count[31:16], corrected_count[31:16]};
                read_core  = 1'b1;
            end
            ADDR_ERR_LOG1: begin
                read_value = {log_valid[1], 22'd0, log_bank[1], log_row[15:8]};
                read_core  = 1'b1;
            end
            ADDR_ERR_COUNT2: begin
                read_value = {uncorrectable_count[47:32], corrected_count[47:32]};
                read_core  = 1'b1;
            end
            ADDR_ERR_LOG2: begin
                read_value = {log_valid[2], 22'd0, log_bank[2], log_row[23:16]};
                read_core  = 1'b1;
            end
            ADDR_ERR_COUNT3: begin
                read_value = {uncorrectable_count[63:48], corrected_count[63:48]};
                read_core  = 1'b1;
            end
            ADDR_ERR_LOG3: begin
                read_value = {log_valid[3], 22'd0, log_bank[3], log_row[31:24]};
                read_core  = 1'b1;
            end
            default: begin
                read_value = 32'd0;
                read_core  = 1'b0;
            end
        endcase
    end

    assign read_error = read_core & core_reset;
    assign read_data  = read_error ? 32'd0 : read_value;

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    reg irq_flag;

    always @(posedge ctl_clk) begin
        if (!rst_n)
            irq_flag <= 1'b0;
        else
            irq_flag <= |uncorrectable_count;
    end

    // Low from the reset edge on, like the AXI4-Lite valids
    assign irq = rst_n & irq_flag;

endmodule
