// ============================================================================
// output_register.v  code and strobe registers at the pins
// ============================================================================

module output_register (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        sum_valid,
    input  wire [79:0] codes,
    output reg  [79:0] code_data,
    output reg         code_strobe
);

    wire code_clk;

    // Codes hold between strobes
    clock_gate u_code_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (code_clk)
    );

    always @(posedge code_clk) begin
        code_data <= codes;
    end

    always @(posedge clk) begin
        if (reset) begin
            code_strobe <= 1'b0;
        end else begin
            code_strobe <= sum_valid;
        end
    end

endmodule
