// ============================================================================
// scan_tb.sv  shift patterns through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

    `include "chains.svh"

    localparam time PERIOD     = 10ns;
    localparam int  WALK       = 64;
    localparam int  PATTERN    = 256;
    localparam int  SHOW_LIMIT = 4;

`ifdef SCAN_TOP
    localparam string LEVEL = "bif_top";
`else
    localparam string LEVEL = "beam_group";
`endif

    // ========================================================================
    // Device
    // ========================================================================

    logic              clk = 1'b0;
    logic              pclk = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // The functional inputs are left open on purpose. They float, so a
    // chain that takes anything but its scan input shows unknown data.
`ifdef SCAN_TOP
    bif_top u_dut (
        .clk         (clk),
        .rst_n       (),
        .pclk        (pclk),
        .presetn     (),
        .rin_data    (),
        .rin_valid   (),
        .rin_ready   (),
        .mod_code    (),
        .mod_strobe  (),
        .pc_facet    (),
        .pc_start    (),
        .apb_paddr   (),
        .apb_psel    (),
        .apb_penable (),
        .apb_pwrite  (),
        .apb_pwdata  (),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`else
    beam_group u_dut (
        .clk         (clk),
        .rst_n       (),
        .grp_data    (),
        .grp_valid   (),
        .grp_first   (),
        .grp_seam    (),
        .fct_gain    (),
        .fct_load    (),
        .cfg_addr    (),
        .cfg_wdata   (),
        .cfg_write   (),
        .cfg_read    (),
        .cfg_rdata   (),
        .code_data   (),
        .code_strobe (),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`endif

    // ========================================================================
    // Patterns
    // ========================================================================

    // A single one in zeros, then a pseudo-random sequence of its own per chain
    bit stream [CHAINS][$];
    int mismatches [CHAINS];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic logic [15:0] lfsr = 16'hACE1 + 16'(chain);
            for (int bit_index = 0; bit_index < WALK; bit_index++) begin
                stream[chain].push_back(bit_index == WALK / 2);
            end
            for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
                stream[chain].push_back(lfsr[0]);
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
            end
        end
    end

    // ========================================================================
    // Shift one clock domain
    // ========================================================================

    // Only the domain's own clock runs, so a flop of the other domain on a
    // chain stops the pattern.
    task automatic shift_domain(input bit use_pclk);
        int cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (ON_PCLK[chain] == use_pclk) begin
                cycles = (LENGTH[chain] + WALK + PATTERN > cycles) ? LENGTH[chain] + WALK + PATTERN : cycles;
                scan_in[chain] = stream[chain][0];
            end
        end

        for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
            #(PERIOD / 2);
            if (use_pclk) pclk = 1'b1;
            else          clk = 1'b1;
            #1ns;

            for (int chain = 0; chain < CHAINS; chain++) begin
                int position = edge_count - LENGTH[chain];
                if (ON_PCLK[chain] != use_pclk) continue;
                if (position >= 0 && position < stream[chain].size()) begin
                    logic expected = stream[chain][position] ^ INVERTED[chain];
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < SHOW_LIMIT) begin
                            $display("MISMATCH chain %0d edge %0d scan_out %b expected %b",
                                     chain, edge_count, scan_out[chain], expected);
                        end
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = (edge_count < stream[chain].size()) ? stream[chain][edge_count] : 1'b0;
            end

            #(PERIOD / 2 - 1ns);
            if (use_pclk) pclk = 1'b0;
            else          clk = 1'b0;
        end
    endtask

    // ========================================================================
    // Run and verdict
    // ========================================================================

    initial begin
        automatic int failed = 0;
        #(PERIOD);
        shift_domain(1'b0);
        shift_domain(1'b1);

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d  clock %s  length %5d  inverted %0d  mismatches %0d  %s",
                     chain, ON_PCLK[chain] ? "pclk" : "clk ", LENGTH[chain], INVERTED[chain],
                     mismatches[chain], mismatches[chain] == 0 ? "PASS" : "FAIL");
            if (mismatches[chain] != 0) failed++;
        end

        if (failed == 0) begin
            $display("PASS scan shift %s: %0d chains, %0d scan flops", LEVEL, CHAINS, SCAN_FLOPS);
            $finish;
        end
        $display("FAIL scan shift %s: %0d of %0d chains", LEVEL, failed, CHAINS);
        $fatal(1, "scan shift failed");
    end

endmodule
