// ============================================================================
// egress.v  modulator code registers at the east pins
// ============================================================================

module egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [319:0] code_data,
    input  wire [3:0]   code_strobe,
    output wire [319:0] mod_code,
    output reg          mod_strobe,
    output wire [31:0]  full_scale
);

    // ========================================================================
    // Strobe
    // ========================================================================

    // The four partitions share one pipeline, so group 0 stands for all
    always @(posedge clk) begin
        if (!rst_n) begin
            mod_strobe <= 1'b0;
        end else begin
            mod_strobe <= code_strobe[0];
        end
    end

    // ========================================================================
    // Codes, one gated group per partition
    // ========================================================================

    genvar group;

    generate
        for (group = 0; group < 4; group = group + 1) begin : gen_group
            wire       code_clk;
            reg [79:0] codes;

            clock_gate u_code_gate (
                .clk         (clk),
                .enable      (code_strobe[group]),
                .test_enable (scan_en),
                .gated_clk   (code_clk)
            );

            always @(posedge code_clk) begin
                codes <= code_data[80*group +: 80];
            end

            assign mod_code[80*group +: 80] = codes;
        end
    endgenerate

    // ========================================================================
    // Full-scale detectors
    // ========================================================================

    genvar beam;

    generate
        for (beam = 0; beam < 32; beam = beam + 1) begin : gen_full_scale
            assign full_scale[beam] = mod_strobe & (&mod_code[10*beam +: 10]);
        end
    endgenerate

endmodule
