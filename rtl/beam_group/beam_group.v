// ============================================================================
// beam_group.v  eight-beam partition top
// ============================================================================

module beam_group #(
    parameter SEAM_LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] grp_data,
    input  wire        grp_valid,
    input  wire        grp_first,
    input  wire        grp_seam,
    input  wire [11:0] fct_gain,
    input  wire        fct_load,
    input  wire [7:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    input  wire        cfg_write,
    input  wire        cfg_read,
    output wire [15:0] cfg_rdata,
    output wire [79:0] code_data,
    output wire        code_strobe,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan chains are stitched after placement
    input  wire [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]  scan_out
);

    assign scan_out = 2'b00;

    // ========================================================================
    // Resets
    // ========================================================================

    // Each unit takes its own copy of the core reset, so that no single net
    // reaches every control register of the partition.
    reg       config_reset;
    reg       control_reset;
    reg [7:0] delay_reset;
    reg       seam_reset;
    reg       gain_reset;
    reg       output_reset;

    always @(posedge clk) begin
        config_reset  <= ~rst_n;
        control_reset <= ~rst_n;
        delay_reset   <= {8{~rst_n}};
        seam_reset    <= ~rst_n;
        gain_reset    <= ~rst_n;
        output_reset  <= ~rst_n;
    end

    // ========================================================================
    // Input and configuration
    // ========================================================================

    wire [63:0]              beat_data;
    wire                     beat_valid;
    wire                     beat_first;
    wire                     beat_seam;
    wire [11:0]              facet_gain;
    wire                     facet_load;
    wire [95:0]              beam_gains;
    wire [87:0]              staggers;
    wire [SEAM_LANES-1:0]    lane_enables;
    wire [3*SEAM_LANES-1:0]  lane_beams;
    wire [9*SEAM_LANES-1:0]  lane_starts;
    wire [16*SEAM_LANES-1:0] lane_steps;

    input_config #(
        .SEAM_LANES (SEAM_LANES)
    ) u_input_config (
        .clk          (clk),
        .reset        (config_reset),
        .scan_en      (scan_en),
        .grp_data     (grp_data),
        .grp_valid    (grp_valid),
        .grp_first    (grp_first),
        .grp_seam     (grp_seam),
        .fct_gain     (fct_gain),
        .fct_load     (fct_load),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_write    (cfg_write),
        .cfg_read     (cfg_read),
        .cfg_rdata    (cfg_rdata),
        .beat_data    (beat_data),
        .beat_valid   (beat_valid),
        .beat_first   (beat_first),
        .beat_seam    (beat_seam),
        .facet_gain   (facet_gain),
        .facet_load   (facet_load),
        .beam_gains   (beam_gains),
        .staggers     (staggers),
        .lane_enables (lane_enables),
        .lane_beams   (lane_beams),
        .lane_starts  (lane_starts),
        .lane_steps   (lane_steps)
    );

    // ========================================================================
    // Beat control
    // ========================================================================

    wire [10:0] beat_index;
    wire [10:0] running_index;
    wire        window_valid;
    wire        window_first;
    wire        window_seam;
    wire        ramp_valid;
    wire        blend_valid;
    wire        choose_valid;
    wire        choose_first;
    wire        gain_valid;
    wire        sum_valid;

    beat_control u_beat_control (
        .clk           (clk),
        .reset         (control_reset),
        .beat_valid    (beat_valid),
        .beat_first    (beat_first),
        .beat_seam     (beat_seam),
        .beat_index    (beat_index),
        .running_index (running_index),
        .window_valid  (window_valid),
        .window_first  (window_first),
        .window_seam   (window_seam),
        .ramp_valid    (ramp_valid),
        .blend_valid   (blend_valid),
        .choose_valid  (choose_valid),
        .choose_first  (choose_first),
        .gain_valid    (gain_valid),
        .sum_valid     (sum_valid)
    );

    // ========================================================================
    // Line delays
    // ========================================================================

    wire [63:0] delayed_doses;
    wire [7:0]  ramp_starts;

    genvar beam;
    generate
        for (beam = 0; beam < 8; beam = beam + 1) begin : g_delay
            line_delay u_line_delay (
                .clk           (clk),
                .reset         (delay_reset[beam]),
                .scan_en       (scan_en),
                .stagger       (staggers[11*beam+10:11*beam]),
                .beat_valid    (beat_valid),
                .beat_first    (beat_first),
                .beat_index    (beat_index),
                .running_index (running_index),
                .dose          (beat_data[8*beam+7:8*beam]),
                .window_valid  (window_valid),
                .delayed       (delayed_doses[8*beam+7:8*beam]),
                .ramp_start    (ramp_starts[beam])
            );
        end
    endgenerate

    // ========================================================================
    // Seam blend
    // ========================================================================

    wire [63:0] blended_doses;

    seam_blend #(
        .SEAM_LANES (SEAM_LANES)
    ) u_seam_blend (
        .clk           (clk),
        .reset         (seam_reset),
        .scan_en       (scan_en),
        .window_valid  (window_valid),
        .window_first  (window_first),
        .window_seam   (window_seam),
        .lane_enables  (lane_enables),
        .lane_beams    (lane_beams),
        .lane_starts   (lane_starts),
        .lane_steps    (lane_steps),
        .ramp_valid    (ramp_valid),
        .doses         (delayed_doses),
        .ramp_starts   (ramp_starts),
        .blend_valid   (blend_valid),
        .choose_valid  (choose_valid),
        .blended_doses (blended_doses)
    );

    // ========================================================================
    // Gain
    // ========================================================================

    wire [103:0] gains;
    wire [79:0]  codes;

    gain_former u_gain_former (
        .clk          (clk),
        .reset        (gain_reset),
        .scan_en      (scan_en),
        .beam_gains   (beam_gains),
        .facet_gain   (facet_gain),
        .facet_load   (facet_load),
        .choose_valid (choose_valid),
        .choose_first (choose_first),
        .gains        (gains)
    );

    generate
        for (beam = 0; beam < 8; beam = beam + 1) begin : g_gain
            gain_multiply u_gain_multiply (
                .clk        (clk),
                .scan_en    (scan_en),
                .gain_valid (gain_valid),
                .dose       (blended_doses[8*beam+7:8*beam]),
                .gain       (gains[13*beam+12:13*beam]),
                .code       (codes[10*beam+9:10*beam])
            );
        end
    endgenerate

    // ========================================================================
    // Outputs
    // ========================================================================

    output_register u_output_register (
        .clk         (clk),
        .reset       (output_reset),
        .scan_en     (scan_en),
        .sum_valid   (sum_valid),
        .codes       (codes),
        .code_data   (code_data),
        .code_strobe (code_strobe)
    );

endmodule
