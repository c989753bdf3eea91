// ============================================================================
// crossbar.v  bank select, fresh delay, rotation and launch
// ============================================================================

module crossbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Beat control, edge E0
    input  wire          beat_valid,
    input  wire          beat_first,
    input  wire          beat_direction,
    input  wire [3:0]    beat_seam,

    // Shares
    input  wire [127:0]  first_share,
    input  wire [511:0]  pair_data,
    input  wire          select_read,
    input  wire [1:0]    select_pair,

    // Partition inputs, edge E6
    output wire [255:0]  group_data,
    output reg  [3:0]    group_valid,
    output reg  [3:0]    group_first,
    output reg  [3:0]    group_seam
);

    // ========================================================================
    // Control pipeline, E1 to E5
    // ========================================================================

    reg [5:1]  valid_pipe;
    reg [5:1]  first_pipe;
    reg [4:1]  direction_pipe;
    reg [19:0] seam_pipe;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe     <= 5'd0;
            first_pipe     <= 5'd0;
            direction_pipe <= 4'd0;
            seam_pipe      <= 20'd0;
        end else begin
            valid_pipe     <= {valid_pipe[4:1], beat_valid};
            first_pipe     <= {first_pipe[4:1], beat_first};
            direction_pipe <= {direction_pipe[3:1], beat_direction};
            seam_pipe      <= {seam_pipe[15:0], beat_seam};
        end
    end

    // ========================================================================
    // Fresh delay, E3 and E4
    // ========================================================================

    reg  [127:0] fresh_e3;
    reg  [127:0] fresh_e4;
    wire         fresh_e3_clk;
    wire         fresh_e4_clk;

    clock_gate u_fresh_e3_gate (
        .clk         (clk),
        .enable      (valid_pipe[2]),
        .test_enable (scan_en),
        .gated_clk   (fresh_e3_clk)
    );

    clock_gate u_fresh_e4_gate (
        .clk         (clk),
        .enable      (valid_pipe[3]),
        .test_enable (scan_en),
        .gated_clk   (fresh_e4_clk)
    );

    always @(posedge fresh_e3_clk) begin
        fresh_e3 <= first_share;
    end

    always @(posedge fresh_e4_clk) begin
        fresh_e4 <= fresh_e3;
    end

    // ========================================================================
    // Bank select, E4
    // ========================================================================

    // A beat without a buffered read takes zero shares
    reg [127:0] buffered_e4;

    always @(posedge fresh_e4_clk) begin
        buffered_e4 <= select_read ? pair_data[128*select_pair +: 128] : 128'd0;
    end

    // ========================================================================
    // Rotation, E5
    // ========================================================================

    reg  [255:0] rotated_e5;
    wire         rotate_clk;

    clock_gate u_rotate_gate (
        .clk         (clk),
        .enable      (valid_pipe[4]),
        .test_enable (scan_en),
        .gated_clk   (rotate_clk)
    );

    always @(posedge rotate_clk) begin
        if (direction_pipe[4]) begin
            rotated_e5 <= {buffered_e4, fresh_e4};
        end else begin
            rotated_e5 <= {fresh_e4, buffered_e4};
        end
    end

    // ========================================================================
    // Launch registers beside each partition, E6
    // ========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            group_valid <= 4'd0;
            group_first <= 4'd0;
            group_seam  <= 4'd0;
        end else begin
            group_valid <= {4{valid_pipe[5]}};
            group_first <= {4{first_pipe[5]}};
            group_seam  <= seam_pipe[19:16];
        end
    end

    genvar group;

    generate
        for (group = 0; group < 4; group = group + 1) begin : gen_launch
            wire       launch_clk;
            reg [63:0] launch_data;

            clock_gate u_launch_gate (
                .clk         (clk),
                .enable      (valid_pipe[5]),
                .test_enable (scan_en),
                .gated_clk   (launch_clk)
            );

            always @(posedge launch_clk) begin
                launch_data <= rotated_e5[64*group +: 64];
            end

            assign group_data[64*group +: 64] = launch_data;
        end
    endgenerate

endmodule
