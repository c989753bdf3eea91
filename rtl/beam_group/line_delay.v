// ============================================================================
// line_delay.v  one beam's stagger delay through its SRAM
// ============================================================================

module line_delay (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [10:0] stagger,
    input  wire        beat_valid,
    input  wire        beat_first,
    input  wire [10:0] beat_index,
    input  wire [10:0] running_index,
    input  wire [7:0]  dose,
    input  wire        window_valid,
    output reg  [7:0]  delayed,
    output reg         ramp_start
);

    // Read at phase 4 so that the word is captured before the next block
    // boundary shifts the window. Phases 1 to 5 all leave that margin.
    localparam [2:0] READ_PHASE = 3'd4;

    wire [2:0] phase = beat_index[2:0];
    wire       block_start = beat_valid & (phase == 3'd0);
    wire       read_beat = beat_valid & (phase == READ_PHASE);
    wire       sweep_take = beat_valid & beat_first;

    // ========================================================================
    // Delay of the sweep
    // ========================================================================

    // The first beat itself never needs the new delay, because it is blanked
    // and writes without a read. The delay is taken as it leaves.
    wire       delay_clk;
    reg [10:0] delay;
    reg [7:0]  read_offset;
    reg [2:0]  delay_phase;

    clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (sweep_take | reset),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    // The read word is block + 1 - delay / 8, and delay / 8 is
    // 2 + stagger / 8, so the offset is the complement of stagger / 8.
    always @(posedge delay_clk) begin
        if (reset) begin
            delay       <= 11'd16;
            read_offset <= 8'hFF;
            delay_phase <= 3'd0;
        end else begin
            delay       <= stagger + 11'd16;
            read_offset <= ~stagger[10:3];
            delay_phase <= stagger[2:0];
        end
    end

    // ========================================================================
    // Write packing
    // ========================================================================

    wire [55:0] packed_doses;
    wire        word_clk;
    reg [63:0]  word;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 7; byte_index = byte_index + 1) begin : g_pack
            localparam [2:0] PACK_PHASE = byte_index;

            wire      pack_clk;
            reg [7:0] pack_byte;

            clock_gate u_pack_gate (
                .clk         (clk),
                .enable      (beat_valid & (phase == PACK_PHASE)),
                .test_enable (scan_en),
                .gated_clk   (pack_clk)
            );

            always @(posedge pack_clk) begin
                pack_byte <= dose;
            end

            assign packed_doses[8*byte_index+7:8*byte_index] = pack_byte;
        end
    endgenerate

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (beat_valid & (phase == 3'd7)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    // The word stays put for seven beats, so it feeds the SRAM directly
    always @(posedge word_clk) begin
        word <= {dose, packed_doses};
    end

    // ========================================================================
    // SRAM port
    // ========================================================================

    reg        ram_enable;
    reg        ram_write;
    reg [7:0]  ram_address;
    reg        read_ready;
    wire [63:0] ram_data;

    always @(posedge clk) begin
        if (reset) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            ram_enable <= block_start | read_beat;
            ram_write  <= block_start;
            read_ready <= ram_enable & ~ram_write;
        end
    end

    // Write the finished word of the previous block, read ahead for the next.
    // The sweep's first beat is index 0 and writes word 255, so beat_first
    // only steers the last mux and stays out of the adder.
    wire [7:0] running_block = running_index[10:3];
    wire       running_start = beat_valid & (running_index[2:0] == 3'd0);
    wire [7:0] running_address = running_block + (running_start ? 8'hFF : read_offset);

    always @(posedge clk) begin
        ram_address <= beat_first ? 8'hFF : running_address;
    end

    sram_256x64 u_ram (
        .clk          (clk),
        .chip_enable  (ram_enable),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (word),
        .read_data    (ram_data)
    );

    // ========================================================================
    // Read window
    // ========================================================================

    wire        next_clk;
    wire        window_clk;
    reg [63:0]  next_word;
    reg [127:0] window;

    // Read data is valid only in the cycle after the read
    clock_gate u_next_gate (
        .clk         (clk),
        .enable      (read_ready),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always @(posedge next_clk) begin
        next_word <= ram_data;
    end

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (block_start),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        window <= {next_word, window[127:64]};
    end

    // ========================================================================
    // Start blanking
    // ========================================================================

    // The beat index wraps after 2,048 beats, so the open state is kept in a
    // flag rather than compared again.
    reg  live;
    wire live_before = live & ~beat_first;
    wire reached = (beat_index == delay);

    always @(posedge clk) begin
        if (reset) begin
            live <= 1'b0;
        end else if (beat_valid) begin
            live <= live_before | reached;
        end
    end

    // ========================================================================
    // Byte select
    // ========================================================================

    reg       window_open;
    reg       window_start;
    reg [3:0] window_select;

    always @(posedge clk) begin
        window_open   <= live_before | reached;
        window_start  <= reached & ~live_before;
        window_select <= {1'b0, phase} + 4'd8 - {1'b0, delay_phase};
    end

    wire select_clk;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (window_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        delayed    <= window_open ? window[8*window_select +: 8] : 8'd0;
        ramp_start <= window_start;
    end

endmodule
