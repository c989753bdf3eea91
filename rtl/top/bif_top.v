// ============================================================================
// bif_top.v  Lacewing-BIF top level
// ============================================================================

module bif_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    // Rasterizer ingress, west
    input  wire [127:0] rin_data,
    input  wire         rin_valid,
    output wire         rin_ready,

    // Modulator codes, east
    output wire [319:0] mod_code,
    output wire         mod_strobe,

    // Polygon controller, north
    input  wire [4:0]   pc_facet,
    input  wire         pc_start,

    // Register port, north
    /* verilator lint_off UNUSEDSIGNAL */
    // Byte lanes, the access phase and the upper data bits carry nothing here
    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // Scan, south
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // Chain 8 holds the register-port flops once the chains are stitched
    input  wire [8:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8:0]   scan_out
);

    // ========================================================================
    // Reset synchronizers
    // ========================================================================

    wire core_rst_n;
    wire port_rst_n;

    sync_2ff u_core_reset (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (core_rst_n)
    );

    sync_2ff u_port_reset (
        .clk      (pclk),
        .async_in (presetn),
        .sync_out (port_rst_n)
    );

    // ========================================================================
    // APB bridge and register block
    // ========================================================================

    wire        access_request;
    wire        access_write;
    wire [9:0]  access_address;
    wire [27:0] access_wdata;
    wire        access_done;
    wire [27:0] access_rdata;

    wire        enable;
    wire [11:0] committed_columns;
    wire [11:0] committed_tail;
    wire [8:0]  committed_fraction;
    wire        committed_direction;
    wire        committed_first;
    wire        committed_flush;
    wire [3:0]  committed_seam;
    wire [11:0] active_columns;
    wire [11:0] active_tail;
    wire [8:0]  active_fraction;
    wire        active_direction;
    wire        active_first;
    wire        active_flush;
    wire [3:0]  active_seam;
    wire [11:0] prev_columns;
    wire [4:0]  facet;
    wire        busy;
    wire        start_accepted;
    wire        start_ignored;
    wire [4:0]  facet_select;
    wire [11:0] facet_gain;

    wire [7:0]  cfg_addr;
    wire [15:0] cfg_wdata;
    wire [3:0]  cfg_write;
    wire [3:0]  cfg_read;
    wire [63:0] cfg_rdata;

    wire [31:0] full_scale;
    wire        land_valid;
    wire        land_underrun;

    apb_bridge u_apb_bridge (
        .pclk           (pclk),
        .preset_n       (port_rst_n),
        .apb_address    (apb_paddr[11:2]),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata[27:0]),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .access_request (access_request),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata)
    );

    reg_block u_reg_block (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .access_request      (access_request),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_wdata        (access_wdata),
        .access_done         (access_done),
        .access_rdata        (access_rdata),
        .enable              (enable),
        .committed_columns   (committed_columns),
        .committed_tail      (committed_tail),
        .committed_fraction  (committed_fraction),
        .committed_direction (committed_direction),
        .committed_first     (committed_first),
        .committed_flush     (committed_flush),
        .committed_seam      (committed_seam),
        .busy                (busy),
        .active_columns      (active_columns),
        .active_tail         (active_tail),
        .active_fraction     (active_fraction),
        .active_direction    (active_direction),
        .active_first        (active_first),
        .active_flush        (active_flush),
        .active_seam         (active_seam),
        .prev_columns        (prev_columns),
        .facet               (facet),
        .start_accepted      (start_accepted),
        .start_ignored       (start_ignored),
        .underrun            (land_underrun),
        .full_scale          (full_scale),
        .facet_select        (facet_select),
        .facet_gain          (facet_gain),
        .cfg_addr            (cfg_addr),
        .cfg_wdata           (cfg_wdata),
        .cfg_write           (cfg_write),
        .cfg_read            (cfg_read),
        .cfg_rdata           (cfg_rdata)
    );

    // ========================================================================
    // Sweep sequencer
    // ========================================================================

    wire        ready_next;
    wire [11:0] fct_gain;
    wire        fct_load;
    wire        beat_valid;
    wire [10:0] read_column;
    wire        beat_read;
    wire        beat_store;
    wire        beat_first;
    wire        beat_direction;
    wire [3:0]  beat_seam;

    sweep_sequencer u_sequencer (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .pc_start            (pc_start),
        .pc_facet            (pc_facet),
        .enable              (enable),
        .committed_columns   (committed_columns),
        .committed_tail      (committed_tail),
        .committed_fraction  (committed_fraction),
        .committed_direction (committed_direction),
        .committed_first     (committed_first),
        .committed_flush     (committed_flush),
        .committed_seam      (committed_seam),
        .active_columns      (active_columns),
        .active_tail         (active_tail),
        .active_fraction     (active_fraction),
        .active_direction    (active_direction),
        .active_first        (active_first),
        .active_flush        (active_flush),
        .active_seam         (active_seam),
        .prev_columns        (prev_columns),
        .facet               (facet),
        .busy                (busy),
        .start_accepted      (start_accepted),
        .start_ignored       (start_ignored),
        .facet_select        (facet_select),
        .facet_gain          (facet_gain),
        .land_valid          (land_valid),
        .ready_next          (ready_next),
        .fct_gain            (fct_gain),
        .fct_load            (fct_load),
        .beat_valid          (beat_valid),
        .read_column         (read_column),
        .beat_read           (beat_read),
        .beat_store          (beat_store),
        .beat_first          (beat_first),
        .beat_direction      (beat_direction),
        .beat_seam           (beat_seam)
    );

    // ========================================================================
    // Ingress and pass splitter
    // ========================================================================

    wire [127:0] transport_data;
    wire         transport_fresh;
    wire [127:0] first_share;
    wire [127:0] second_share;

    ingress u_ingress (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .rin_data        (rin_data),
        .rin_valid       (rin_valid),
        .rin_ready       (rin_ready),
        .ready_next      (ready_next),
        .land_valid      (land_valid),
        .land_underrun   (land_underrun),
        .transport_data  (transport_data),
        .transport_fresh (transport_fresh)
    );

    pass_splitter u_splitter (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .fraction        (active_fraction),
        .transport_data  (transport_data),
        .transport_fresh (transport_fresh),
        .first_share     (first_share),
        .second_share    (second_share)
    );

    // ========================================================================
    // Pass buffer and crossbar
    // ========================================================================

    wire [511:0]  pair_data;
    wire          select_read;
    wire [1:0]    select_pair;
    wire [255:0]  group_data;
    wire [3:0]    group_valid;
    wire [3:0]    group_first;
    wire [3:0]    group_seam;

    pass_buffer u_pass_buffer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .read_column  (read_column),
        .beat_read    (beat_read),
        .beat_store   (beat_store),
        .second_share (second_share),
        .pair_data    (pair_data),
        .select_read  (select_read),
        .select_pair  (select_pair)
    );

    crossbar u_crossbar (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .beat_valid     (beat_valid),
        .beat_first     (beat_first),
        .beat_direction (beat_direction),
        .beat_seam      (beat_seam),
        .first_share    (first_share),
        .pair_data      (pair_data),
        .select_read    (select_read),
        .select_pair    (select_pair),
        .group_data     (group_data),
        .group_valid    (group_valid),
        .group_first    (group_first),
        .group_seam     (group_seam)
    );

    // ========================================================================
    // Beam-group partitions
    // ========================================================================

    wire [319:0] code_data;
    wire [3:0]   code_strobe;

    beam_group u_group0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .grp_data    (group_data[63:0]),
        .grp_valid   (group_valid[0]),
        .grp_first   (group_first[0]),
        .grp_seam    (group_seam[0]),
        .fct_gain    (fct_gain),
        .fct_load    (fct_load),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_write   (cfg_write[0]),
        .cfg_read    (cfg_read[0]),
        .cfg_rdata   (cfg_rdata[15:0]),
        .code_data   (code_data[79:0]),
        .code_strobe (code_strobe[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[1:0]),
        .scan_out    (scan_out[1:0])
    );

    beam_group u_group1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .grp_data    (group_data[127:64]),
        .grp_valid   (group_valid[1]),
        .grp_first   (group_first[1]),
        .grp_seam    (group_seam[1]),
        .fct_gain    (fct_gain),
        .fct_load    (fct_load),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_write   (cfg_write[1]),
        .cfg_read    (cfg_read[1]),
        .cfg_rdata   (cfg_rdata[31:16]),
        .code_data   (code_data[159:80]),
        .code_strobe (code_strobe[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:2]),
        .scan_out    (scan_out[3:2])
    );

    beam_group u_group2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .grp_data    (group_data[191:128]),
        .grp_valid   (group_valid[2]),
        .grp_first   (group_first[2]),
        .grp_seam    (group_seam[2]),
        .fct_gain    (fct_gain),
        .fct_load    (fct_load),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_write   (cfg_write[2]),
        .cfg_read    (cfg_read[2]),
        .cfg_rdata   (cfg_rdata[47:32]),
        .code_data   (code_data[239:160]),
        .code_strobe (code_strobe[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[5:4]),
        .scan_out    (scan_out[5:4])
    );

    beam_group u_group3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .grp_data    (group_data[255:192]),
        .grp_valid   (group_valid[3]),
        .grp_first   (group_first[3]),
        .grp_seam    (group_seam[3]),
        .fct_gain    (fct_gain),
        .fct_load    (fct_load),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_write   (cfg_write[3]),
        .cfg_read    (cfg_read[3]),
        .cfg_rdata   (cfg_rdata[63:48]),
        .code_data   (code_data[319:240]),
        .code_strobe (code_strobe[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:6]),
        .scan_out    (scan_out[7:6])
    );

    assign scan_out[8] = 1'b0;

    // ========================================================================
    // Egress
    // ========================================================================

    egress u_egress (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .code_data   (code_data),
        .code_strobe (code_strobe),
        .mod_code    (mod_code),
        .mod_strobe  (mod_strobe),
        .full_scale  (full_scale)
    );

endmodule
