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

    // Beam 0 is selected in the load cycle itself and the count wraps back
    // to 0, which gains a cycle for the split sum below.
    wire [2:0] select_beam = facet_load ? 3'd0 : form_beam;
    wire       advance = facet_load | forming;

    always @(posedge clk) begin
        if (reset) begin
            forming   <= 1'b0;
            form_beam <= 3'd0;
        end else if (advance) begin
            forming   <= (select_beam != 3'd7);
            form_beam <= select_beam + 3'd1;
        end
    end

    // ========================================================================
    // Shared multiplier
    // ========================================================================

    // The 12 x 12 multiply is split into four 12 x 3 products, and the
    // rounded sum takes two stages.
    reg [11:0] operand;
    reg        operand_valid;
    reg [2:0]  operand_beam;
    reg [59:0] products;
    reg        product_valid;
    reg [2:0]  product_beam;

    integer part;

    always @(posedge clk) begin
        operand      <= beam_gains[12*select_beam +: 12];
        operand_beam <= select_beam;
        for (part = 0; part < 4; part = part + 1) begin
            products[15*part +: 15] <= {3'd0, operand} * {12'd0, facet_hold[3*part +: 3]};
        end
        product_beam <= operand_beam;
    end

    // ========================================================================
    // Rounded sum
    // ========================================================================

    // Bits 10..0 of the product only give the carry into bit 11, so they are
    // summed apart from the upper bits and the two meet in the next stage.
    wire [14:0] product_0 = products[14:0];
    wire [14:0] product_1 = products[29:15];
    wire [14:0] product_2 = products[44:30];
    wire [14:0] product_3 = products[59:45];

    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] low_sum = {3'd0, product_0[10:0]} + {3'd0, product_1[7:0], 3'd0} + {3'd0, product_2[4:0], 6'd0} + {3'd0, product_3[1:0], 9'd0} + 14'd1024;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [12:0] high_sum = {9'd0, product_0[14:11]} + {6'd0, product_1[14:8]} + {3'd0, product_2[14:5]} + product_3[14:2];

    reg [2:0]  sum_carry;
    reg [12:0] sum_upper;
    reg        sum_valid;
    reg [2:0]  sum_beam;

    always @(posedge clk) begin
        sum_carry <= low_sum[13:11];
        sum_upper <= high_sum;
        sum_beam  <= product_beam;
    end

    always @(posedge clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
        end else begin
            operand_valid <= advance;
            product_valid <= operand_valid;
            sum_valid     <= product_valid;
        end
    end

    // The joined sum gets a register of its own before the gain sets. This
    // uses the last spare cycle, so the eighth gain is ready exactly as the
    // first beat reaches the gain stage when fct_load leads by eight cycles.
    reg [12:0] combined;
    reg        combined_valid;
    reg [2:0]  combined_beam;

    always @(posedge clk) begin
        combined      <= sum_upper + {10'd0, sum_carry};
        combined_beam <= sum_beam;
    end

    always @(posedge clk) begin
        if (reset) begin
            combined_valid <= 1'b0;
        end else begin
            combined_valid <= sum_valid;
        end
    end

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
                .enable      ((combined_valid & (combined_beam == BEAM_NUMBER)) | reset),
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
