// ============================================================================
// seam_blend.v  seam lanes and per-beam choice of blended dose
// ============================================================================

module seam_blend #(
    parameter SEAM_LANES = 8
) (
    input  wire                     clk,
    input  wire                     reset,
    input  wire                     scan_en,
    input  wire                     window_valid,
    input  wire                     window_first,
    input  wire                     window_seam,
    input  wire [SEAM_LANES-1:0]    lane_enables,
    input  wire [3*SEAM_LANES-1:0]  lane_beams,
    input  wire [9*SEAM_LANES-1:0]  lane_starts,
    input  wire [16*SEAM_LANES-1:0] lane_steps,
    input  wire                     ramp_valid,
    input  wire [63:0]              doses,
    input  wire [7:0]               ramp_starts,
    input  wire                     blend_valid,
    input  wire                     choose_valid,
    output reg  [63:0]              blended_doses
);

    // ========================================================================
    // Lanes
    // ========================================================================

    wire        take = window_valid & window_first;
    wire [7:0]  lane_active;
    wire [23:0] lane_beam;
    wire [63:0] lane_blended;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            if (lane < SEAM_LANES) begin : g_used
                seam_lane u_lane (
                    .clk            (clk),
                    .reset          (reset),
                    .scan_en        (scan_en),
                    .take           (take),
                    .seam           (window_seam),
                    .setting_enable (lane_enables[lane]),
                    .setting_beam   (lane_beams[3*lane+2:3*lane]),
                    .setting_start  (lane_starts[9*lane+8:9*lane]),
                    .setting_step   (lane_steps[16*lane+15:16*lane]),
                    .ramp_valid     (ramp_valid),
                    .doses          (doses),
                    .ramp_starts    (ramp_starts),
                    .blend_valid    (blend_valid),
                    .active         (lane_active[lane]),
                    .beam           (lane_beam[3*lane+2:3*lane]),
                    .blended        (lane_blended[8*lane+7:8*lane])
                );
            end else begin : g_absent
                assign lane_active[lane] = 1'b0;
                assign lane_beam[3*lane+2:3*lane] = 3'd0;
                assign lane_blended[8*lane+7:8*lane] = 8'd0;
            end
        end
    endgenerate

    // ========================================================================
    // Lane owning each beam
    // ========================================================================

    // Scan from the top lane down, so the lowest-numbered lane wins
    reg [7:0]  owned;
    reg [23:0] owner;
    integer    beam_index;
    integer    lane_index;

    always @(*) begin
        owned = 8'd0;
        owner = 24'd0;
        for (beam_index = 0; beam_index < 8; beam_index = beam_index + 1) begin
            for (lane_index = 7; lane_index >= 0; lane_index = lane_index - 1) begin
                if (lane_active[lane_index] && lane_beam[3*lane_index +: 3] == beam_index[2:0]) begin
                    owned[beam_index] = 1'b1;
                    owner[3*beam_index +: 3] = lane_index[2:0];
                end
            end
        end
    end

    // ========================================================================
    // Pass-through doses and owners
    // ========================================================================

    wire       blend_clk;
    wire       choose_clk;
    reg [63:0] blend_doses;
    reg [7:0]  blend_owned;
    reg [23:0] blend_owner;
    reg [63:0] choose_doses;
    reg [7:0]  choose_owned;
    reg [23:0] choose_owner;

    clock_gate u_blend_gate (
        .clk         (clk),
        .enable      (ramp_valid),
        .test_enable (scan_en),
        .gated_clk   (blend_clk)
    );

    always @(posedge blend_clk) begin
        blend_doses <= doses;
        blend_owned <= owned;
        blend_owner <= owner;
    end

    clock_gate u_choose_gate (
        .clk         (clk),
        .enable      (blend_valid),
        .test_enable (scan_en),
        .gated_clk   (choose_clk)
    );

    always @(posedge choose_clk) begin
        choose_doses <= blend_doses;
        choose_owned <= blend_owned;
        choose_owner <= blend_owner;
    end

    // ========================================================================
    // Choice
    // ========================================================================

    wire gain_clk;
    integer choice_index;
    reg [63:0] chosen;

    always @(*) begin
        for (choice_index = 0; choice_index < 8; choice_index = choice_index + 1) begin
            if (choose_owned[choice_index]) begin
                chosen[8*choice_index +: 8] = lane_blended[8*choose_owner[3*choice_index +: 3] +: 8];
            end else begin
                chosen[8*choice_index +: 8] = choose_doses[8*choice_index +: 8];
            end
        end
    end

    clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (choose_valid),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
    );

    always @(posedge gain_clk) begin
        blended_doses <= chosen;
    end

endmodule
