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
    // stage, so that it fits the cycle in LVT cells.
    wire        partial_clk;
    reg [14:0]  low_product;
    reg [13:0]  high_product;

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (gain_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        low_product  <= {7'd0, dose} * {8'd0, gain[6:0]};
        high_product <= {6'd0, dose} * {8'd0, gain[12:7]};
    end

    // ========================================================================
    // Sum, round and saturate
    // ========================================================================

    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] total = {6'd0, low_product} + {high_product, 7'd0} + 21'd256;
    /* verilator lint_on UNUSEDSIGNAL */

    assign code = (total[20:19] != 2'd0) ? 10'd1023 : total[18:9];

endmodule
