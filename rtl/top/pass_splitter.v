// ============================================================================
// pass_splitter.v  first and second pass shares, two stages
// ============================================================================

module pass_splitter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire [8:0]   fraction,
    input  wire [127:0] transport_data,
    input  wire         transport_fresh,
    output wire [127:0] first_share,
    output wire [127:0] second_share
);

    // ========================================================================
    // Stage valids
    // ========================================================================

    reg  stage1_valid;
    wire stage1_clk;
    wire stage2_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= beat_valid;
        end
    end

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    // A local copy of the fraction keeps the long wire from the sequencer out
    // of the multiplier stage. The fraction changes only at a start, after the
    // previous sweep's last beat has left E0.
    reg [8:0] fraction_copy;

    always @(posedge clk) begin
        fraction_copy <= fraction;
    end

    // Flush and tail beats carry zero pixels
    wire [127:0] pixels = transport_fresh ? transport_data : 128'd0;

    // ========================================================================
    // Sixteen lanes
    // ========================================================================

    // Stage 1 forms the products of the fraction's low five and high four
    // bits. Stage 2 adds them with the rounding constant and subtracts. The
    // fraction is clamped to 256, so the high product fits in 11 bits.
    genvar lane;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : gen_lane
            wire [7:0]  pixel = pixels[8*lane +: 8];
            reg  [7:0]  pixel_hold;
            reg  [12:0] low_product;
            reg  [10:0] high_product;
            reg  [7:0]  first;
            reg  [7:0]  second;

            always @(posedge stage1_clk) begin
                pixel_hold   <= pixel;
                low_product  <= {5'd0, pixel} * {8'd0, fraction_copy[4:0]};
                high_product <= {3'd0, pixel} * {7'd0, fraction_copy[8:5]};
            end

            // The low byte only rounds
            /* verilator lint_off UNUSEDSIGNAL */
            wire [15:0] rounded = {3'd0, low_product} + {high_product, 5'd0} + 16'd128;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge stage2_clk) begin
                first  <= rounded[15:8];
                second <= pixel_hold - rounded[15:8];
            end

            assign first_share[8*lane +: 8]  = first;
            assign second_share[8*lane +: 8] = second;
        end
    endgenerate

endmodule
