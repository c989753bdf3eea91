// ============================================================================
// beat_control.v  beat counter and stage valid flags
// ============================================================================

module beat_control (
    input  wire        clk,
    input  wire        reset,
    input  wire        beat_valid,
    input  wire        beat_first,
    input  wire        beat_seam,
    output wire [10:0] beat_index,
    output wire [10:0] running_index,
    output reg         window_valid,
    output reg         window_first,
    output reg         window_seam,
    output reg         ramp_valid,
    output reg         blend_valid,
    output reg         choose_valid,
    output reg         choose_first,
    output reg         gain_valid,
    output reg         sum_valid
);

    // ========================================================================
    // Beat counter
    // ========================================================================

    reg [10:0] next_index;

    assign beat_index = beat_first ? 11'd0 : next_index;
    assign running_index = next_index;

    always @(posedge clk) begin
        if (reset) begin
            next_index <= 11'd0;
        end else if (beat_valid) begin
            next_index <= beat_index + 11'd1;
        end
    end

    // ========================================================================
    // Stage flags
    // ========================================================================

    reg ramp_first;
    reg blend_first;

    always @(posedge clk) begin
        if (reset) begin
            window_valid <= 1'b0;
            window_first <= 1'b0;
            window_seam  <= 1'b0;
            ramp_valid   <= 1'b0;
            ramp_first   <= 1'b0;
            blend_valid  <= 1'b0;
            blend_first  <= 1'b0;
            choose_valid <= 1'b0;
            choose_first <= 1'b0;
            gain_valid   <= 1'b0;
            sum_valid    <= 1'b0;
        end else begin
            window_valid <= beat_valid;
            window_first <= beat_first;
            window_seam  <= beat_seam;
            ramp_valid   <= window_valid;
            ramp_first   <= window_first;
            blend_valid  <= ramp_valid;
            blend_first  <= ramp_first;
            choose_valid <= blend_valid;
            choose_first <= blend_first;
            gain_valid   <= choose_valid;
            sum_valid    <= gain_valid;
        end
    end

endmodule
