// ============================================================================
// input_config.v  input registers and configuration registers
// ============================================================================

module input_config #(
    parameter SEAM_LANES = 8
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,
    input  wire [63:0]                grp_data,
    input  wire                       grp_valid,
    input  wire                       grp_first,
    input  wire                       grp_seam,
    input  wire [11:0]                fct_gain,
    input  wire                       fct_load,
    input  wire [7:0]                 cfg_addr,
    input  wire [15:0]                cfg_wdata,
    input  wire                       cfg_write,
    input  wire                       cfg_read,
    output reg  [15:0]                cfg_rdata,
    output reg  [63:0]                beat_data,
    output reg                        beat_valid,
    output reg                        beat_first,
    output reg                        beat_seam,
    output reg  [11:0]                facet_gain,
    output reg                        facet_load,
    output wire [95:0]                beam_gains,
    output wire [87:0]                staggers,
    output wire [SEAM_LANES-1:0]      lane_enables,
    output wire [3*SEAM_LANES-1:0]    lane_beams,
    output wire [9*SEAM_LANES-1:0]    lane_starts,
    output wire [16*SEAM_LANES-1:0]   lane_steps
);

    // ========================================================================
    // Input registers
    // ========================================================================

    reg [7:0]  config_address;
    reg [15:0] config_data;
    reg        config_write;
    reg        config_read;

    always @(posedge clk) begin
        beat_data      <= grp_data;
        facet_gain     <= fct_gain;
        config_address <= cfg_addr;
        config_data    <= cfg_wdata;
    end

    always @(posedge clk) begin
        if (reset) begin
            beat_valid   <= 1'b0;
            beat_first   <= 1'b0;
            beat_seam    <= 1'b0;
            facet_load   <= 1'b0;
            config_write <= 1'b0;
            config_read  <= 1'b0;
        end else begin
            beat_valid   <= grp_valid;
            beat_first   <= grp_first;
            beat_seam    <= grp_seam;
            facet_load   <= fct_load;
            config_write <= cfg_write;
            config_read  <= cfg_read;
        end
    end

    // ========================================================================
    // Clamped write values
    // ========================================================================

    wire [10:0] stagger_field = config_data[10:0];
    wire [10:0] stagger_value = (stagger_field > 11'd2000) ? 11'd2000 : stagger_field;
    wire [8:0]  start_field = config_data[8:0];
    wire [8:0]  start_value = (start_field > 9'd256) ? 9'd256 : start_field;

    // ========================================================================
    // Beam gains and staggers
    // ========================================================================

    genvar beam;
    generate
        for (beam = 0; beam < 8; beam = beam + 1) begin : g_beam
            localparam [7:0] GAIN_WORD = beam;
            localparam [7:0] STAGGER_WORD = 8 + beam;

            wire       gain_clk;
            wire       stagger_clk;
            reg [11:0] gain;
            reg [10:0] stagger;

            clock_gate u_gain_gate (
                .clk         (clk),
                .enable      ((config_write & (config_address == GAIN_WORD)) | reset),
                .test_enable (scan_en),
                .gated_clk   (gain_clk)
            );

            always @(posedge gain_clk) begin
                if (reset) begin
                    gain <= 12'd2048;
                end else begin
                    gain <= config_data[11:0];
                end
            end

            clock_gate u_stagger_gate (
                .clk         (clk),
                .enable      ((config_write & (config_address == STAGGER_WORD)) | reset),
                .test_enable (scan_en),
                .gated_clk   (stagger_clk)
            );

            always @(posedge stagger_clk) begin
                if (reset) begin
                    stagger <= 11'd0;
                end else begin
                    stagger <= stagger_value;
                end
            end

            assign beam_gains[12*beam+11:12*beam] = gain;
            assign staggers[11*beam+10:11*beam] = stagger;
        end
    endgenerate

    // ========================================================================
    // Seam lanes
    // ========================================================================

    wire [7:0]   all_enables;
    wire [23:0]  all_beams;
    wire [71:0]  all_starts;
    wire [127:0] all_steps;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            if (lane < SEAM_LANES) begin : g_used
                localparam [7:0] SELECT_WORD = 16 + 4 * lane;
                localparam [7:0] START_WORD = 17 + 4 * lane;
                localparam [7:0] STEP_WORD = 18 + 4 * lane;

                wire       select_clk;
                wire       start_clk;
                wire       step_clk;
                reg        enable;
                reg [2:0]  beam_served;
                reg [8:0]  start;
                reg [15:0] step;

                clock_gate u_select_gate (
                    .clk         (clk),
                    .enable      ((config_write & (config_address == SELECT_WORD)) | reset),
                    .test_enable (scan_en),
                    .gated_clk   (select_clk)
                );

                always @(posedge select_clk) begin
                    if (reset) begin
                        enable      <= 1'b0;
                        beam_served <= 3'd0;
                    end else begin
                        enable      <= config_data[8];
                        beam_served <= config_data[2:0];
                    end
                end

                clock_gate u_start_gate (
                    .clk         (clk),
                    .enable      ((config_write & (config_address == START_WORD)) | reset),
                    .test_enable (scan_en),
                    .gated_clk   (start_clk)
                );

                always @(posedge start_clk) begin
                    if (reset) begin
                        start <= 9'd0;
                    end else begin
                        start <= start_value;
                    end
                end

                clock_gate u_step_gate (
                    .clk         (clk),
                    .enable      ((config_write & (config_address == STEP_WORD)) | reset),
                    .test_enable (scan_en),
                    .gated_clk   (step_clk)
                );

                always @(posedge step_clk) begin
                    if (reset) begin
                        step <= 16'd0;
                    end else begin
                        step <= config_data;
                    end
                end

                assign all_enables[lane] = enable;
                assign all_beams[3*lane+2:3*lane] = beam_served;
                assign all_starts[9*lane+8:9*lane] = start;
                assign all_steps[16*lane+15:16*lane] = step;
            end else begin : g_absent
                assign all_enables[lane] = 1'b0;
                assign all_beams[3*lane+2:3*lane] = 3'd0;
                assign all_starts[9*lane+8:9*lane] = 9'd0;
                assign all_steps[16*lane+15:16*lane] = 16'd0;
            end
        end
    endgenerate

    assign lane_enables = all_enables[SEAM_LANES-1:0];
    assign lane_beams = all_beams[3*SEAM_LANES-1:0];
    assign lane_starts = all_starts[9*SEAM_LANES-1:0];
    assign lane_steps = all_steps[16*SEAM_LANES-1:0];

    // ========================================================================
    // Read data
    // ========================================================================

    // The word select is decoded as the address is registered, so that the
    // read mux fits the one cycle before cfg_rdata.
    reg [7:0] read_beam;
    reg [7:0] read_lane;
    reg       read_gain;
    reg       read_stagger;
    reg       read_select;
    reg       read_start;
    reg       read_step;

    wire lane_address = (cfg_addr[7:6] == 2'd0) & (cfg_addr[5] ^ cfg_addr[4]);

    always @(posedge clk) begin
        read_beam    <= 8'd1 << cfg_addr[2:0];
        read_lane    <= 8'd1 << {cfg_addr[5], cfg_addr[3:2]};
        read_gain    <= (cfg_addr[7:3] == 5'd0);
        read_stagger <= (cfg_addr[7:3] == 5'd1);
        read_select  <= lane_address & (cfg_addr[1:0] == 2'd0);
        read_start   <= lane_address & (cfg_addr[1:0] == 2'd1);
        read_step    <= lane_address & (cfg_addr[1:0] == 2'd2);
    end

    reg [15:0] read_value;
    integer    index;

    always @(*) begin
        read_value = 16'd0;
        for (index = 0; index < 8; index = index + 1) begin
            if (read_gain && read_beam[index]) begin
                read_value = read_value | {4'd0, beam_gains[12*index +: 12]};
            end
            if (read_stagger && read_beam[index]) begin
                read_value = read_value | {5'd0, staggers[11*index +: 11]};
            end
            if (read_select && read_lane[index]) begin
                read_value = read_value | {7'd0, all_enables[index], 5'd0, all_beams[3*index +: 3]};
            end
            if (read_start && read_lane[index]) begin
                read_value = read_value | {7'd0, all_starts[9*index +: 9]};
            end
            if (read_step && read_lane[index]) begin
                read_value = read_value | all_steps[16*index +: 16];
            end
        end
    end

    wire read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (config_read | reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (reset) begin
            cfg_rdata <= 16'd0;
        end else begin
            cfg_rdata <= read_value;
        end
    end

endmodule
