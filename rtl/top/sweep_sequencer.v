// ============================================================================
// sweep_sequencer.v  sweep state, beat counting and read addresses
// ============================================================================

module sweep_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Polygon controller
    input  wire        pc_start,
    input  wire [4:0]  pc_facet,

    // Register block
    input  wire        enable,
    input  wire [11:0] committed_columns,
    input  wire [11:0] committed_tail,
    input  wire [8:0]  committed_fraction,
    input  wire        committed_direction,
    input  wire        committed_first,
    input  wire        committed_flush,
    input  wire [3:0]  committed_seam,
    output reg  [11:0] active_columns,
    output reg  [11:0] active_tail,
    output reg  [8:0]  active_fraction,
    output reg         active_direction,
    output reg         active_first,
    output reg         active_flush,
    output reg  [3:0]  active_seam,
    output reg  [11:0] prev_columns,
    output reg  [4:0]  facet,
    output wire        busy,
    output wire        start_accepted,
    output wire        start_ignored,
    output wire [4:0]  facet_select,
    input  wire [11:0] facet_gain,

    // Ingress
    input  wire        land_valid,
    output wire        ready_next,

    // Facet gain to the partitions
    output reg  [11:0] fct_gain,
    output reg         fct_load,

    // Beat issue, edge E0
    output reg         beat_valid,
    output reg  [10:0] read_column,
    output reg         beat_read,
    output reg         beat_store,
    output reg         beat_first,
    output reg         beat_direction,
    output reg  [3:0]  beat_seam
);

    localparam [1:0] STATE_IDLE   = 2'd0;
    localparam [1:0] STATE_ACTIVE = 2'd1;
    localparam [1:0] STATE_TAIL   = 2'd2;

    // ========================================================================
    // Start requests
    // ========================================================================

    reg       start_request;
    reg [4:0] start_facet;
    reg [5:0] start_spacing;
    reg [1:0] state;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_request <= 1'b0;
        end else begin
            start_request <= pc_start;
        end
    end

    always @(posedge clk) begin
        start_facet <= pc_facet;
    end

    wire accept = start_request & enable & (state == STATE_IDLE) & start_spacing[5];

    assign start_accepted = accept;
    assign start_ignored  = start_request & ~accept;
    assign facet_select   = start_facet;
    assign busy           = (state != STATE_IDLE);

    // Counts cycles since the last accepted request, saturating at 32
    always @(posedge clk) begin
        if (!rst_n) begin
            start_spacing <= 6'd32;
        end else if (accept) begin
            start_spacing <= 6'd1;
        end else if (!start_spacing[5]) begin
            start_spacing <= start_spacing + 6'd1;
        end
    end

    // ========================================================================
    // Settings taken at the start
    // ========================================================================

    wire settings_clk;

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (accept | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    // A reset clears the stored length, so the first sweep reads no buffered shares
    always @(posedge settings_clk) begin
        if (!rst_n) begin
            active_columns   <= 12'd0;
            active_tail      <= 12'd0;
            active_fraction  <= 9'd0;
            active_direction <= 1'b0;
            active_first     <= 1'b0;
            active_flush     <= 1'b0;
            active_seam      <= 4'd0;
            prev_columns     <= 12'd0;
            facet            <= 5'd0;
            fct_gain         <= 12'd0;
        end else begin
            active_columns   <= committed_columns;
            active_tail      <= committed_tail;
            active_fraction  <= committed_fraction;
            active_direction <= committed_direction;
            active_first     <= committed_first;
            active_flush     <= committed_flush;
            active_seam      <= committed_seam;
            prev_columns     <= active_columns;
            facet            <= start_facet;
            fct_gain         <= facet_gain;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fct_load <= 1'b0;
        end else begin
            fct_load <= accept;
        end
    end

    // ========================================================================
    // Active phase with read-ahead ready
    // ========================================================================

    // The ready register stands at the west pins, so a beat is seen here one
    // cycle after the offer. Every cycle with ready high counts as a possible
    // beat until the landing register reports it, which never asks for more
    // than the sweep's columns and costs no cycle at full rate.
    reg        request;
    reg        flush_beat;
    reg [11:0] pending;
    reg [10:0] column;
    reg [11:0] buffered_left;
    reg [11:0] tail_left;
    reg        first_pending;

    wire       beat_in      = land_valid | flush_beat;
    wire [1:0] claimed      = {1'b0, beat_in} + {1'b0, request};
    wire       request_next = (state == STATE_ACTIVE) & (pending > {10'd0, claimed});
    wire       last_column  = beat_in & (pending == 12'd1);
    wire       tail_issue   = (state == STATE_TAIL);

    assign ready_next = request_next & ~active_flush;

    always @(posedge clk) begin
        if (!rst_n) begin
            request    <= 1'b0;
            flush_beat <= 1'b0;
        end else begin
            request    <= request_next;
            flush_beat <= request & active_flush;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending       <= 12'd0;
            column        <= 11'd0;
            buffered_left <= 12'd0;
            first_pending <= 1'b0;
        end else if (accept) begin
            pending       <= committed_columns;
            column        <= 11'd0;
            buffered_left <= active_columns;
            first_pending <= 1'b1;
        end else if (beat_in) begin
            pending       <= pending - 12'd1;
            column        <= column + 11'd1;
            first_pending <= 1'b0;
            if (buffered_left != 12'd0) begin
                buffered_left <= buffered_left - 12'd1;
            end
        end
    end

    // ========================================================================
    // Sweep state and tail
    // ========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            state     <= STATE_IDLE;
            tail_left <= 12'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (accept) begin
                        state     <= STATE_ACTIVE;
                        tail_left <= committed_tail;
                    end
                end
                STATE_ACTIVE: begin
                    if (last_column) begin
                        state <= (active_tail == 12'd0) ? STATE_IDLE : STATE_TAIL;
                    end
                end
                STATE_TAIL: begin
                    tail_left <= tail_left - 12'd1;
                    if (tail_left == 12'd1) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // ========================================================================
    // Beat issue and read-address register, edge E0
    // ========================================================================

    wire column_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid     <= 1'b0;
            beat_read      <= 1'b0;
            beat_store     <= 1'b0;
            beat_first     <= 1'b0;
            beat_direction <= 1'b0;
            beat_seam      <= 4'd0;
        end else begin
            beat_valid     <= beat_in | tail_issue;
            beat_read      <= beat_in & ~active_first & (buffered_left != 12'd0);
            beat_store     <= beat_in;
            beat_first     <= beat_in & first_pending;
            beat_direction <= active_direction;
            beat_seam      <= active_seam;
        end
    end

    clock_gate u_column_gate (
        .clk         (clk),
        .enable      (beat_in),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always @(posedge column_clk) begin
        read_column <= column;
    end

endmodule
