// ============================================================================
// gain_multiply.v  one beam's gain multiply and code saturation
// ============================================================================

module gain_multiply (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        gain_valid,
    input  wire [7:0]  dose,
    input  wire [12:0] gain,
    output wire [9:0]  code
);

    // ========================================================================
    // Partial products
    // ========================================================================

    // The 8 x 13 multiply is split at gain bit 7 and summed in the next
    // stage, so that it fits the cycle in LVT cells. Product bits 6..0 never
    // reach the code.
    wire        partial_clk;
    reg [7:0]   low_product;
    reg [13:0]  high_product;

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (gain_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] low_full = {7'd0, dose} * {8'd0, gain[6:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge partial_clk) begin
        low_product  <= low_full[14:7];
        high_product <= {6'd0, dose} * {8'd0, gain[12:7]};
    end

    // ========================================================================
    // Sum, round and saturate
    // ========================================================================

    // Carry select at bit 15 of the total keeps the ripple short
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]  middle_sum = {1'b0, low_product} + {1'b0, high_product[7:0]} + 9'd2;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]  upper_plus = high_product[13:8] + 6'd1;
    wire [5:0]  upper_sum = middle_sum[8] ? upper_plus : high_product[13:8];

    assign code = (upper_sum[5:4] != 2'd0) ? 10'd1023 : {upper_sum[3:0], middle_sum[7:2]};

endmodule
