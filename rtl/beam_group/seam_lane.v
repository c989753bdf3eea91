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
            step   <= 16'd0;
        end else begin
            active <= setting_enable & seam;
            beam   <= setting_beam;
            step   <= setting_step;
        end
    end

    // ========================================================================
    // Beam select and ramp
    // ========================================================================

    wire [7:0] dose = doses[8*beam +: 8];
    wire       begin_ramp = ramp_starts[beam];

    // The ramp is START * 256 + k * STEP, held once it leaves 0..65,536, and
    // the weight is clamped as it is read. A ramp only moves away from its
    // start, so this equals clamping at every step, and the clamp stays out
    // of the adder loop. The ramp is loaded as the sweep is taken and the
    // ramp start only enables the steps.
    reg         ramping;
    reg [17:0]  ramp;
    wire [17:0] ramp_sum = ramp + {{2{step[15]}}, step};
    wire        held = ramp[17] | (ramp[16] & ~step[15]);
    wire [8:0]  weight = ramp[17] ? 9'd0 : (ramp[16] ? 9'h100 : {1'b0, ramp[15:8]});
    wire        stepping = ramp_valid & (begin_ramp | ramping) & ~held;
    wire        ramp_clk;

    always @(posedge clk) begin
        if (reset || take) begin
            ramping <= 1'b0;
        end else if (ramp_valid && begin_ramp) begin
            ramping <= 1'b1;
        end
    end

    clock_gate u_ramp_gate (
        .clk         (clk),
        .enable      (take | stepping | reset),
        .test_enable (scan_en),
        .gated_clk   (ramp_clk)
    );

    always @(posedge ramp_clk) begin
        if (reset) begin
            ramp <= 18'd0;
        end else if (take) begin
            ramp <= {1'b0, setting_start, 8'd0};
        end else begin
            ramp <= ramp_sum;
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
