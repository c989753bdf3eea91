// ============================================================================
// flag_top.sv  reg_block on a free-running clock for the flag proof
// ============================================================================

module flag_top (
    input wire        rst_n,
    input wire        scan_en,
    input wire        access_request,
    input wire        access_write,
    input wire [9:0]  access_address,
    input wire [27:0] access_wdata,
    input wire        busy,
    input wire [11:0] active_columns,
    input wire [11:0] active_tail,
    input wire [8:0]  active_fraction,
    input wire        active_direction,
    input wire        active_first,
    input wire        active_flush,
    input wire [3:0]  active_seam,
    input wire [11:0] prev_columns,
    input wire [4:0]  facet,
    input wire        start_accepted,
    input wire        start_ignored,
    input wire        underrun,
    input wire [31:0] full_scale,
    input wire [4:0]  facet_select,
    input wire [63:0] cfg_rdata
);

    // Each solver step is half a clock period, so the clock gate latches
    // see both phases. Every other input is free in every step.
    reg clk;

    always @($global_clock) begin
        clk <= ~clk;
    end

    /* verilator lint_off PINCONNECTEMPTY */
    reg_block dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .access_request      (access_request),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_wdata        (access_wdata),
        .access_done         (),
        .access_rdata        (),
        .enable              (),
        .committed_columns   (),
        .committed_tail      (),
        .committed_fraction  (),
        .committed_direction (),
        .committed_first     (),
        .committed_flush     (),
        .committed_seam      (),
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
        .underrun            (underrun),
        .full_scale          (full_scale),
        .facet_select        (facet_select),
        .facet_gain          (),
        .cfg_addr            (),
        .cfg_wdata           (),
        .cfg_write           (),
        .cfg_read            (),
        .cfg_rdata           (cfg_rdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
