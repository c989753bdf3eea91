// ============================================================================
// gain_former.v  combined beam gains, formed per facet
// ============================================================================

module gain_former (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [95:0]  beam_gains,
    input  wire [11:0]  facet_gain,
    input  wire         facet_load,
    input  wire         choose_valid,
    input  wire         choose_first,
    output wire [103:0] gains
);

    // ========================================================================
    // Facet gain and beam sequence
    // ========================================================================

    wire       facet_clk;
    reg [11:0] facet_hold;
    reg        forming;
    reg [2:0]  form_beam;

    clock_gate u_facet_gate (
        .clk         (clk),
        .enable      (facet_load),
        .test_enable (scan_en),
        .gated_clk   (facet_clk)
    );

    always @(posedge facet_clk) begin
        facet_hold <= facet_gain;
    end

    always @(posedge clk) begin
        if (reset) begin
            forming   <= 1'b0;
            form_beam <= 3'd0;
        end else if (facet_load) begin
            forming   <= 1'b1;
            form_beam <= 3'd0;
        end else if (forming) begin
            forming   <= (form_beam != 3'd7);
            form_beam <= form_beam + 3'd1;
        end
    end

    // ========================================================================
    // Shared multiplier
    // ========================================================================

    // The 12 x 12 multiply is split at facet gain bit 6 and summed in the
    // next stage. The eighth gain is still ready a cycle before the first
    // beat reaches the gain stage.
    reg [11:0] operand;
    reg        operand_valid;
    reg [2:0]  operand_beam;
    reg [17:0] low_product;
    reg [17:0] high_product;
    reg        product_valid;
    reg [2:0]  product_beam;

    always @(posedge clk) begin
        operand      <= beam_gains[12*form_beam +: 12];
        operand_beam <= form_beam;
        low_product  <= {6'd0, operand} * {12'd0, facet_hold[5:0]};
        high_product <= {6'd0, operand} * {12'd0, facet_hold[11:6]};
        product_beam <= operand_beam;
    end

    always @(posedge clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            operand_valid <= forming;
            product_valid <= operand_valid;
        end
    end

    // Bits 10..0 fall away in the rounding
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] rounded = {6'd0, low_product} + {high_product, 6'd0} + 24'd1024;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [12:0] combined = rounded[23:11];

    // ========================================================================
    // Next and current gain sets
    // ========================================================================

    // Beats still in flight keep the current set. The first beat of a sweep
    // switches it as the beat enters the gain stage.
    wire switch = choose_valid & choose_first;
    wire switch_clk;

    clock_gate u_switch_gate (
        .clk         (clk),
        .enable      (switch | reset),
        .test_enable (scan_en),
        .gated_clk   (switch_clk)
    );

    genvar beam;
    generate
        for (beam = 0; beam < 8; beam = beam + 1) begin : g_beam
            localparam [2:0] BEAM_NUMBER = beam;

            wire       next_clk;
            reg [12:0] next_gain;
            reg [12:0] gain;

            clock_gate u_next_gate (
                .clk         (clk),
                .enable      ((product_valid & (product_beam == BEAM_NUMBER)) | reset),
                .test_enable (scan_en),
                .gated_clk   (next_clk)
            );

            always @(posedge next_clk) begin
                if (reset) begin
                    next_gain <= 13'd2048;
                end else begin
                    next_gain <= combined;
                end
            end

            always @(posedge switch_clk) begin
                if (reset) begin
                    gain <= 13'd2048;
                end else begin
                    gain <= next_gain;
                end
            end

            assign gains[13*beam+12:13*beam] = gain;
        end
    endgenerate

endmodule
