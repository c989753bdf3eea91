// ============================================================================
// reg_block.v  core registers, facet gains and configuration bus
// ============================================================================

module reg_block (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Register access from the APB bridge
    input  wire        access_request,
    input  wire        access_write,
    input  wire [9:0]  access_address,
    input  wire [27:0] access_wdata,
    output reg         access_done,
    output reg  [27:0] access_rdata,

    // Control and committed sweep settings
    output reg         enable,
    output reg  [11:0] committed_columns,
    output reg  [11:0] committed_tail,
    output reg  [8:0]  committed_fraction,
    output reg         committed_direction,
    output reg         committed_first,
    output reg         committed_flush,
    output reg  [3:0]  committed_seam,

    // Sweep status
    input  wire        busy,
    input  wire [11:0] active_columns,
    input  wire [11:0] active_tail,
    input  wire [8:0]  active_fraction,
    input  wire        active_direction,
    input  wire        active_first,
    input  wire        active_flush,
    input  wire [3:0]  active_seam,
    input  wire [11:0] prev_columns,
    input  wire [4:0]  facet,
    input  wire        start_accepted,
    input  wire        start_ignored,
    input  wire        underrun,
    input  wire [31:0] full_scale,

    // Facet gain lookup
    input  wire [4:0]  facet_select,
    output wire [11:0] facet_gain,

    // Partition configuration bus
    output reg  [7:0]  cfg_addr,
    output reg  [15:0] cfg_wdata,
    output reg  [3:0]  cfg_write,
    output reg  [3:0]  cfg_read,
    input  wire [63:0] cfg_rdata
);

    // ========================================================================
    // Address decode
    // ========================================================================

    localparam [9:0] ADDR_CTRL          = 10'h000;
    localparam [9:0] ADDR_STATUS        = 10'h001;
    localparam [9:0] ADDR_SWEEP_LEN     = 10'h002;
    localparam [9:0] ADDR_SWEEP_MODE    = 10'h003;
    localparam [9:0] ADDR_ACTIVE_LEN    = 10'h004;
    localparam [9:0] ADDR_ACTIVE_MODE   = 10'h005;
    localparam [9:0] ADDR_PREV_LEN      = 10'h006;
    localparam [9:0] ADDR_FACET         = 10'h007;
    localparam [9:0] ADDR_START_IGNORED = 10'h008;
    localparam [9:0] ADDR_UNDERRUN      = 10'h009;
    localparam [9:0] ADDR_SWEEP_COUNT   = 10'h00A;
    localparam [9:0] ADDR_FULL_LOW      = 10'h00B;
    localparam [9:0] ADDR_FULL_HIGH     = 10'h00C;

    wire       facet_space    = (access_address[9:5] == 5'b00010);
    wire       group_space    = (access_address[9:8] == 2'b01);
    wire [1:0] group_index    = access_address[7:6];
    wire       write_strobe   = access_request & access_write;
    wire       ctrl_write     = write_strobe & (access_address == ADDR_CTRL);
    wire       len_write      = write_strobe & (access_address == ADDR_SWEEP_LEN);
    wire       mode_write     = write_strobe & (access_address == ADDR_SWEEP_MODE);
    wire       ignored_clear  = write_strobe & (access_address == ADDR_START_IGNORED);
    wire       underrun_clear = write_strobe & (access_address == ADDR_UNDERRUN);
    wire       count_clear    = write_strobe & (access_address == ADDR_SWEEP_COUNT);
    wire       full_low_clear  = write_strobe & (access_address == ADDR_FULL_LOW);
    wire       full_high_clear = write_strobe & (access_address == ADDR_FULL_HIGH);
    wire       facet_write    = write_strobe & facet_space;

    // ========================================================================
    // Staged sweep settings
    // ========================================================================

    reg  [11:0] staged_columns;
    reg  [11:0] staged_tail;
    reg  [8:0]  staged_fraction;
    reg         staged_direction;
    reg         staged_first;
    reg         staged_flush;
    reg  [3:0]  staged_seam;
    wire        len_clk;
    wire        mode_clk;

    // Out-of-range values are clamped on the way in
    wire [11:0] columns_written  = access_wdata[11:0];
    wire [11:0] columns_clamped  = (columns_written == 12'd0)    ? 12'd1 :
                                   (columns_written > 12'd2048)  ? 12'd2048 :
                                   columns_written;
    wire [8:0]  fraction_clamped = (access_wdata[8:0] > 9'd256) ? 9'd256 : access_wdata[8:0];

    clock_gate u_len_gate (
        .clk         (clk),
        .enable      (len_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (len_clk)
    );

    clock_gate u_mode_gate (
        .clk         (clk),
        .enable      (mode_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (mode_clk)
    );

    always @(posedge len_clk) begin
        if (!rst_n) begin
            staged_columns <= 12'd2048;
            staged_tail    <= 12'd2016;
        end else begin
            staged_columns <= columns_clamped;
            staged_tail    <= access_wdata[27:16];
        end
    end

    always @(posedge mode_clk) begin
        if (!rst_n) begin
            staged_fraction  <= 9'd128;
            staged_direction <= 1'b0;
            staged_first     <= 1'b0;
            staged_flush     <= 1'b0;
            staged_seam      <= 4'd0;
        end else begin
            staged_fraction  <= fraction_clamped;
            staged_direction <= access_wdata[12];
            staged_first     <= access_wdata[13];
            staged_flush     <= access_wdata[14];
            staged_seam      <= access_wdata[19:16];
        end
    end

    // ========================================================================
    // Control and committed set
    // ========================================================================

    reg  commit_pending;
    wire commit_clk;

    clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (ctrl_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
    );

    always @(posedge commit_clk) begin
        if (!rst_n) begin
            enable              <= 1'b0;
            committed_columns   <= 12'd2048;
            committed_tail      <= 12'd2016;
            committed_fraction  <= 9'd128;
            committed_direction <= 1'b0;
            committed_first     <= 1'b0;
            committed_flush     <= 1'b0;
            committed_seam      <= 4'd0;
        end else begin
            enable              <= access_wdata[0];
            committed_columns   <= staged_columns;
            committed_tail      <= staged_tail;
            committed_fraction  <= staged_fraction;
            committed_direction <= staged_direction;
            committed_first     <= staged_first;
            committed_flush     <= staged_flush;
            committed_seam      <= staged_seam;
        end
    end

    // A commit in the cycle of an accepted request keeps PENDING set
    always @(posedge clk) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
        end else if (ctrl_write) begin
            commit_pending <= 1'b1;
        end else if (start_accepted) begin
            commit_pending <= 1'b0;
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    reg [15:0] ignored_count;
    reg [15:0] underrun_count;
    reg [15:0] sweep_count;

    // A clearing write wins over a count in the same cycle
    always @(posedge clk) begin
        if (!rst_n || ignored_clear) begin
            ignored_count <= 16'd0;
        end else if (start_ignored && ignored_count != 16'hFFFF) begin
            ignored_count <= ignored_count + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || underrun_clear) begin
            underrun_count <= 16'd0;
        end else if (underrun && underrun_count != 16'hFFFF) begin
            underrun_count <= underrun_count + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || count_clear) begin
            sweep_count <= 16'd0;
        end else if (start_accepted && sweep_count != 16'hFFFF) begin
            sweep_count <= sweep_count + 16'd1;
        end
    end

    // ========================================================================
    // Full-scale flags
    // ========================================================================

    // A flag set in the cycle of its clearing write stays set
    reg [15:0] full_scale_low;
    reg [15:0] full_scale_high;

    always @(posedge clk) begin
        if (!rst_n) begin
            full_scale_low  <= 16'd0;
            full_scale_high <= 16'd0;
        end else begin
            full_scale_low  <= (full_scale_low & ~({16{full_low_clear}} & access_wdata[15:0]))
                               | full_scale[15:0];
            full_scale_high <= (full_scale_high & ~({16{full_high_clear}} & access_wdata[15:0]))
                               | full_scale[31:16];
        end
    end

    // ========================================================================
    // Facet gain table
    // ========================================================================

    wire [383:0] facet_table;

    genvar entry;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : gen_facet
            localparam [4:0] INDEX = entry;

            wire       entry_clk;
            reg [11:0] gain;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((facet_write & (access_address[4:0] == INDEX)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!rst_n) begin
                    gain <= 12'd2048;
                end else begin
                    gain <= access_wdata[11:0];
                end
            end

            assign facet_table[12*entry +: 12] = gain;
        end
    endgenerate

    assign facet_gain = facet_table[12*facet_select +: 12];

    // ========================================================================
    // Local read data
    // ========================================================================

    // Bits 31 to 28 of every register read zero and are added at the port

    reg [27:0] local_data;

    always @(*) begin
        case (access_address)
            ADDR_CTRL:          local_data = {27'd0, enable};
            ADDR_STATUS:        local_data = {26'd0, commit_pending, busy};
            ADDR_SWEEP_LEN:     local_data = {staged_tail, 4'd0, staged_columns};
            ADDR_SWEEP_MODE:    local_data = {8'd0, staged_seam, 1'b0, staged_flush, staged_first,
                                              staged_direction, 3'd0, staged_fraction};
            ADDR_ACTIVE_LEN:    local_data = {active_tail, 4'd0, active_columns};
            ADDR_ACTIVE_MODE:   local_data = {8'd0, active_seam, 1'b0, active_flush, active_first,
                                              active_direction, 3'd0, active_fraction};
            ADDR_PREV_LEN:      local_data = {16'd0, prev_columns};
            ADDR_FACET:         local_data = {23'd0, facet};
            ADDR_START_IGNORED: local_data = {12'd0, ignored_count};
            ADDR_UNDERRUN:      local_data = {12'd0, underrun_count};
            ADDR_SWEEP_COUNT:   local_data = {12'd0, sweep_count};
            ADDR_FULL_LOW:      local_data = {12'd0, full_scale_low};
            ADDR_FULL_HIGH:     local_data = {12'd0, full_scale_high};
            default:            local_data = facet_space ? {16'd0, facet_table[12*access_address[4:0] +: 12]} : 28'd0;
        endcase
    end

    // ========================================================================
    // Access sequencing and configuration bus
    // ========================================================================

    // Partition read data is valid two cycles after cfg_read and is taken
    // one cycle later again, when read_wait reaches one.
    reg  [1:0] read_wait;
    reg  [1:0] read_group;
    wire       local_read   = access_request & ~access_write & ~group_space;
    wire       group_access = access_request & group_space;
    wire       group_done   = (read_wait == 2'd1);
    wire       bus_clk;
    wire       rdata_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_done <= 1'b0;
            cfg_write   <= 4'd0;
            cfg_read    <= 4'd0;
            read_wait   <= 2'd0;
        end else begin
            access_done <= (access_request & (access_write | ~group_space)) | group_done;
            cfg_write   <= {4{group_access & access_write}} & (4'd1 << group_index);
            cfg_read    <= {4{group_access & ~access_write}} & (4'd1 << group_index);
            if (group_access & ~access_write) begin
                read_wait <= 2'd3;
            end else if (read_wait != 2'd0) begin
                read_wait <= read_wait - 2'd1;
            end
        end
    end

    clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (group_access),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
    );

    always @(posedge bus_clk) begin
        cfg_addr   <= {2'd0, access_address[5:0]};
        cfg_wdata  <= access_wdata[15:0];
        read_group <= group_index;
    end

    clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (local_read | group_done),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (group_done) begin
            access_rdata <= {12'd0, cfg_rdata[16*read_group +: 16]};
        end else begin
            access_rdata <= local_data;
        end
    end

endmodule
