// ============================================================================
// ingress.v  rasterizer landing and transport registers
// ============================================================================

module ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [127:0] rin_data,
    input  wire         rin_valid,
    output reg          rin_ready,
    input  wire         ready_next,
    output reg          land_valid,
    output reg          land_underrun,
    output reg  [127:0] transport_data,
    output reg          transport_fresh
);

    // ========================================================================
    // Landing register at the west pins
    // ========================================================================

    wire        land_clk;
    reg [127:0] land_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            rin_ready     <= 1'b0;
            land_valid    <= 1'b0;
            land_underrun <= 1'b0;
        end else begin
            rin_ready     <= ready_next;
            land_valid    <= rin_valid & rin_ready;
            land_underrun <= ~rin_valid & rin_ready;
        end
    end

    clock_gate u_land_gate (
        .clk         (clk),
        .enable      (rin_ready),
        .test_enable (scan_en),
        .gated_clk   (land_clk)
    );

    always @(posedge land_clk) begin
        land_data <= rin_data;
    end

    // ========================================================================
    // Transport register at the crossbar
    // ========================================================================

    wire transport_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            transport_fresh <= 1'b0;
        end else begin
            transport_fresh <= land_valid;
        end
    end

    clock_gate u_transport_gate (
        .clk         (clk),
        .enable      (land_valid),
        .test_enable (scan_en),
        .gated_clk   (transport_clk)
    );

    always @(posedge transport_clk) begin
        transport_data <= land_data;
    end

endmodule
