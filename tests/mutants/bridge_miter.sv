// ============================================================================
// bridge_miter.sv  APB bridge miter for top 97
// ============================================================================

module bridge_miter (
    input  wire        clk_in,
    input  wire        pclk_in,
    input  wire        rst_n_in,
    input  wire        preset_n_in,
    input  wire [9:0]  apb_address,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [27:0] apb_pwdata,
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
    input  wire [4:0]  facet_select,
    input  wire [63:0] cfg_rdata,
    output wire        bad
);

    wire clk;
    wire pclk;
    wire rst_n;
    wire preset_n;

    // Timing rules
    // The two clocks are free inputs of one global clock. pclk (10 ns) rises
    // only after 10 rising edges of clk (0.941 ns) since its own last rise.
    // Each synchronized reset changes only at a rising edge of its clock,
    // and a reset of 40 ns or more at the pin keeps the core side low for 42
    // clk cycles and the register port for 4 pclk cycles. The bad input
    // FREE_TIMING drops these rules.
`ifdef FREE_TIMING
    assign clk      = clk_in;
    assign pclk     = pclk_in;
    assign rst_n    = rst_n_in;
    assign preset_n = preset_n_in;
`else
    reg       clk_before;
    reg       pclk_before;
    reg [3:0] clk_rises;
    reg       core_before;
    reg       port_before;
    reg [5:0] core_low;
    reg [2:0] port_low;

    wire clk_rise  = clk & ~clk_before;
    wire pclk_rise = pclk & ~pclk_before;
    wire core_hold = ~core_before & (core_low < 6'd42);
    wire port_hold = ~port_before & (port_low < 3'd4);

    assign clk      = clk_in;
    assign pclk     = (pclk_in & ~pclk_before & (clk_rises < 4'd10)) ? pclk_before : pclk_in;
    assign rst_n    = clk_rise ? (rst_n_in & ~core_hold) : core_before;
    assign preset_n = pclk_rise ? (preset_n_in & ~port_hold) : port_before;

    always @($global_clock) begin
        clk_before  <= clk;
        pclk_before <= pclk;
        core_before <= rst_n;
        port_before <= preset_n;
        if (pclk_rise)
            clk_rises <= {3'd0, clk_rise};
        else if (clk_rise && clk_rises != 4'd15)
            clk_rises <= clk_rises + 4'd1;
        if (clk_rise)
            core_low <= rst_n ? 6'd0 : ((core_low == 6'd63) ? core_low : core_low + 6'd1);
        if (pclk_rise)
            port_low <= preset_n ? 3'd0 : ((port_low == 3'd7) ? port_low : port_low + 3'd1);
    end
`endif

    wire [31:0] gold_prdata,  gate_prdata;
    wire        gold_pready,  gate_pready;
    wire        gold_pslverr, gate_pslverr;
    wire        gold_request, gate_request;
    wire        gold_write,   gate_write;
    wire [9:0]  gold_address, gate_address;
    wire [27:0] gold_wdata,   gate_wdata;
    wire        access_done;
    wire [27:0] access_rdata;

    apb_bridge_gold gold (
        .pclk (pclk), .preset_n (preset_n), .apb_address (apb_address), .apb_psel (apb_psel),
        .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_pwdata (apb_pwdata),
        .apb_prdata (gold_prdata), .apb_pready (gold_pready), .apb_pslverr (gold_pslverr),
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .access_request (gold_request),
        .access_write (gold_write), .access_address (gold_address), .access_wdata (gold_wdata),
        .access_done (access_done), .access_rdata (access_rdata)
    );

    apb_bridge_gate gate (
        .pclk (pclk), .preset_n (preset_n), .apb_address (apb_address), .apb_psel (apb_psel),
        .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_pwdata (apb_pwdata),
        .apb_prdata (gate_prdata), .apb_pready (gate_pready), .apb_pslverr (gate_pslverr),
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .access_request (gate_request),
        .access_write (gate_write), .access_address (gate_address), .access_wdata (gate_wdata),
        .access_done (access_done), .access_rdata (access_rdata)
    );

    // One register block behind both bridges. It is driven by the committed
    // side, which is exact while the access outputs of the two sides agree.
    /* verilator lint_off PINCONNECTEMPTY */
    reg_block_gold core (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .access_request (gold_request),
        .access_write (gold_write), .access_address (gold_address), .access_wdata (gold_wdata),
        .access_done (access_done), .access_rdata (access_rdata), .enable (), .committed_columns (),
        .committed_tail (), .committed_fraction (), .committed_direction (), .committed_first (),
        .committed_flush (), .committed_seam (), .busy (busy), .active_columns (active_columns),
        .active_tail (active_tail), .active_fraction (active_fraction), .active_direction (active_direction),
        .active_first (active_first), .active_flush (active_flush), .active_seam (active_seam),
        .prev_columns (prev_columns), .facet (facet), .start_accepted (start_accepted),
        .start_ignored (start_ignored), .underrun (underrun), .full_scale (full_scale),
        .facet_select (facet_select), .facet_gain (), .cfg_addr (), .cfg_wdata (), .cfg_write (),
        .cfg_read (), .cfg_rdata (cfg_rdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Read data counts only while apb_pready is high, where the interface
    // defines it. The bad input EVERY_CYCLE compares it in every cycle.
`ifdef EVERY_CYCLE
    wire read_differ = gold_prdata != gate_prdata;
`else
    wire read_differ = gold_pready & (gold_prdata != gate_prdata);
`endif

    assign bad = read_differ | (gold_pready != gate_pready) | (gold_pslverr != gate_pslverr)
               | (gold_request != gate_request) | (gold_write != gate_write)
               | (gold_address != gate_address) | (gold_wdata != gate_wdata);

endmodule
