// ============================================================================
// reset_tb.sv  control outputs known from reset on, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

    localparam realtime CORE_HALF    = 0.4705ns;
    localparam realtime PORT_HALF    = 5ns;
    localparam realtime RESET_START  = 7ns;
    localparam realtime RESET_LENGTH = 40ns;
    localparam int      ACT_EDGES    = 3;
    localparam int      CORE_AFTER   = 400;
    localparam int      SHOW_LIMIT   = 4;

    // ========================================================================
    // Clocks and device
    // ========================================================================

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'bx;
    logic         presetn = 1'bx;
    logic [11:0]  apb_paddr = 12'h000;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [31:0]  apb_pwdata = 32'd0;
    wire          rin_ready;
    wire  [319:0] mod_code;
    wire          mod_strobe;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [8:0]   scan_out;

    always #CORE_HALF clk = ~clk;
    always #PORT_HALF pclk = ~pclk;

    bif_top u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .rin_data    (128'd0),
        .rin_valid   (1'b0),
        .rin_ready   (rin_ready),
        .mod_code    (mod_code),
        .mod_strobe  (mod_strobe),
        .pc_facet    (5'd0),
        .pc_start    (1'b0),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_in     (9'd0),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Checks by clock
    // ========================================================================

    // A reset acts two edges after its pin falls, when the synchronizer's
    // output is low, and the registers take it on the third. Each output is
    // sampled at the falling edge of its clock from then on. mod_code is
    // data and stays unknown until the first strobe, so it is not checked.
    int core_edges = -1;
    int port_edges = -1;
    int unknown_core = 0;
    int unknown_port = 0;
    int core_samples = 0;
    int port_samples = 0;

    always @(posedge clk) begin
        if (core_edges >= 0) core_edges++;
    end

    always @(posedge pclk) begin
        if (port_edges >= 0) port_edges++;
    end

    always @(negedge clk) begin
        if (core_edges >= ACT_EDGES) begin
            core_samples++;
            if ($isunknown({rin_ready, mod_strobe})) begin
                if (unknown_core < SHOW_LIMIT) begin
                    $display("UNKNOWN %t rin_ready %b mod_strobe %b", $realtime, rin_ready, mod_strobe);
                end
                unknown_core++;
            end
        end
    end

    always @(negedge pclk) begin
        if (port_edges >= ACT_EDGES) begin
            port_samples++;
            if ($isunknown({apb_pready, apb_pslverr})) begin
                if (unknown_port < SHOW_LIMIT) begin
                    $display("UNKNOWN %t apb_pready %b apb_pslverr %b",
                             $realtime, apb_pready, apb_pslverr);
                end
                unknown_port++;
            end
        end
    end

    // ========================================================================
    // Register read
    // ========================================================================

    task automatic apb_read(input logic [11:0] address);
        @(negedge pclk);
        apb_paddr = address;
        apb_psel  = 1'b1;
        @(negedge pclk);
        apb_penable = 1'b1;
        do @(negedge pclk); while (apb_pready !== 1'b1);
        $display("read 0x%03h data 0x%08h pslverr %b", address, apb_prdata, apb_pslverr);
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    // The reset pins are unknown until they fall, as at power-up
    initial begin
        #(RESET_START);
        $display("before the reset: rin_ready %b mod_strobe %b scan_out %b apb_pready %b apb_pslverr %b",
                 rin_ready, mod_strobe, scan_out, apb_pready, apb_pslverr);
        rst_n      = 1'b0;
        presetn    = 1'b0;
        core_edges = 0;
        port_edges = 0;
        #(RESET_LENGTH);
        rst_n   = 1'b1;
        presetn = 1'b1;

        // Status read after both resets, then the core runs on idle
        apb_read(12'h004);
        repeat (CORE_AFTER) @(posedge clk);
        @(negedge pclk);

        $display("samples after the reset acted: core %0d, register port %0d",
                 core_samples, port_samples);
        $display("unknown samples: rin_ready or mod_strobe %0d, apb_pready or apb_pslverr %0d",
                 unknown_core, unknown_port);
        if (unknown_core == 0 && unknown_port == 0) begin
            $display("PASS four-state reset: no control output unknown");
            $finish;
        end
        $display("FAIL four-state reset: control outputs unknown after the reset acted");
        $fatal(1, "four-state reset failed");
    end

endmodule
