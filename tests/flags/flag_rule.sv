// ============================================================================
// flag_rule.sv  full-scale flag rules bound into reg_block
// ============================================================================

module flag_rule (
    input wire        clk,
    input wire        rst_n,
    input wire        access_request,
    input wire        access_write,
    input wire [9:0]  access_address,
    input wire [27:0] access_wdata,
    input wire [27:0] access_rdata,
    input wire [31:0] full_scale,
    input wire [15:0] full_scale_low,
    input wire [15:0] full_scale_high
);

    localparam [9:0] FULL_SCALE_LOW  = 10'h00B;
    localparam [9:0] FULL_SCALE_HIGH = 10'h00C;

    wire write = access_request & access_write;
    wire read  = access_request & ~access_write;

    // ========================================================================
    // Inputs and flags at the last edge
    // ========================================================================

    // The assertions start at the second edge. The first edge of a trace can
    // load values sampled before the trace began, which the flags and this
    // checker do not share.
    reg [1:0]  edges = 2'd0;
    reg        reset;
    reg [15:0] low_before;
    reg [15:0] high_before;
    reg [15:0] low_clear;
    reg [15:0] high_clear;
    reg [31:0] beats;
    reg        flag_read;

    always @(posedge clk) begin
        if (edges != 2'd2) begin
            edges <= edges + 2'd1;
        end
        reset       <= ~rst_n;
        low_before  <= full_scale_low;
        high_before <= full_scale_high;
        low_clear   <= (write && access_address == FULL_SCALE_LOW)  ? access_wdata[15:0] : 16'd0;
        high_clear  <= (write && access_address == FULL_SCALE_HIGH) ? access_wdata[15:0] : 16'd0;
        beats       <= full_scale;
        flag_read   <= read && (access_address == FULL_SCALE_LOW || access_address == FULL_SCALE_HIGH);
    end

    // ========================================================================
    // Rules
    // ========================================================================

    // A beat sets its flag even where the same edge clears it
    wire [15:0] low_next  = (low_before & ~low_clear) | beats[15:0];
    wire [15:0] high_next = (high_before & ~high_clear) | beats[31:16];

    always @(*) begin
        if (edges == 2'd2) begin
            if (!reset) begin
                low_rule:  assert (full_scale_low == low_next);
                high_rule: assert (full_scale_high == high_next);
            end else begin
                low_reset:  assert (full_scale_low == 16'd0);
                high_reset: assert (full_scale_high == 16'd0);
            end
            if (flag_read) begin
                read_upper: assert (access_rdata[27:16] == 12'd0);
            end
        end
    end

endmodule

bind reg_block flag_rule rule (.*);
