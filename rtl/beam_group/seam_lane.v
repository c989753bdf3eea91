// ============================================================================
// seam_lane.v  one seam lane, ramp weight and 8x9 multiply
// ============================================================================

module seam_lane (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        take,
    input  wire        seam,
    input  wire        setting_enable,
    input  wire [2:0]  setting_beam,
    input  wire [8:0]  setting_start,
    input  wire [15:0] setting_step,
    input  wire        ramp_valid,
    input  wire [63:0] doses,
    input  wire [7:0]  ramp_starts,
    input  wire        blend_valid,
    output reg         active,
    output reg  [2:0]  beam,
    output reg  [7:0]  blended
);

    // ========================================================================
    // Lane settings of the sweep
    // ========================================================================

    wire       sweep_clk;
    reg [8:0]  start;
    reg [15:0] step;

    clock_gate u_sweep_gate (
        .clk         (clk),
        .enable      (take | reset),
        .test_enable (scan_en),
        .gated_clk   (sweep_clk)
    );

    always @(posedge sweep_clk) begin
        if (reset) begin
            active <= 1'b0;
            beam   <= 3'd0;
            start  <= 9'd0;
            step   <= 16'd0;
        end else begin
            active <= setting_enable & seam;
            beam   <= setting_beam;
            start  <= setting_start;
            step   <= setting_step;
        end
    end

    // ========================================================================
    // Beam select and ramp
    // ========================================================================

    wire [7:0] dose = doses[8*beam +: 8];
    wire       begin_ramp = ramp_starts[beam];

    // Both sums are formed and the ramp start picks one, to keep the beam
    // select out of the adder path
    reg [16:0]  accumulator;
    wire [17:0] step_extended = {{2{step[15]}}, step};
    wire [17:0] running_sum = {1'b0, accumulator} + step_extended;
    wire [17:0] first_sum = {1'b0, start, 8'd0} + step_extended;
    wire [17:0] sum = begin_ramp ? first_sum : running_sum;
    wire        below = sum[17];
    wire        above = sum[16] & (sum[15:0] != 16'd0);
    wire [8:0]  weight = begin_ramp ? start : accumulator[16:8];
    wire        accumulator_clk;

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (ramp_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    // Reset only keeps the ramp defined before the beam's first open beat
    always @(posedge accumulator_clk) begin
        if (reset || below) begin
            accumulator <= 17'd0;
        end else if (above) begin
            accumulator <= 17'h10000;
        end else begin
            accumulator <= sum[16:0];
        end
    end

    // ========================================================================
    // Multiply
    // ========================================================================

    wire       blend_clk;
    reg [7:0]  lane_dose;
    reg [8:0]  lane_weight;

    clock_gate u_blend_gate (
        .clk         (clk),
        .enable      (ramp_valid),
        .test_enable (scan_en),
        .gated_clk   (blend_clk)
    );

    always @(posedge blend_clk) begin
        lane_dose   <= dose;
        lane_weight <= weight;
    end

    wire [16:0] product = {9'd0, lane_dose} * {8'd0, lane_weight};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] rounded = product + 17'd128;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        blended_clk;

    clock_gate u_blended_gate (
        .clk         (clk),
        .enable      (blend_valid),
        .test_enable (scan_en),
        .gated_clk   (blended_clk)
    );

    always @(posedge blended_clk) begin
        blended <= rounded[15:8];
    end

endmodule
