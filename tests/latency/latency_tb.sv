// ============================================================================
// latency_tb.sv  pass-buffer latency per bank and partition
// ============================================================================

`timescale 1ns/100fs

module latency_tb;

    // ========================================================================
    // Sweeps and constants
    // ========================================================================

    localparam int SWEEPS      = 3;
    localparam int BANKS       = 8;
    localparam int PAIRS       = 4;
    localparam int GROUPS      = 4;
    localparam int MAX_COLUMNS = 2048;
    localparam int TAIL        = 16;
    localparam int ERROR_LIMIT = 20;

    // 128 and even pixels give first and second shares both equal to p / 2
    localparam int FRACTION    = 128;

    localparam logic [11:0] ADDR_CTRL        = 12'h000;
    localparam logic [11:0] ADDR_STATUS      = 12'h004;
    localparam logic [11:0] ADDR_SWEEP_LEN   = 12'h008;
    localparam logic [11:0] ADDR_SWEEP_MODE  = 12'h00C;
    localparam logic [11:0] ADDR_SWEEP_COUNT = 12'h028;

    // Sweep 0 only fills the buffer. Sweeps 1 and 2 read it back into
    // partitions 0 and 1, then 2 and 3, so every bank meets every partition.
    localparam int DIRECTION [SWEEPS] = '{0, 0, 1};

    int columns = MAX_COLUMNS;

    // ========================================================================
    // Clocks and device
    // ========================================================================

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic [127:0] rin_data;
    logic         rin_valid;
    wire          rin_ready;
    wire  [319:0] mod_code;
    wire          mod_strobe;
    logic         pc_start = 1'b0;
    logic [11:0]  apb_paddr = 12'd0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [31:0]  apb_pwdata = 32'd0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [8:0]   scan_out;

    // Core clock of the base grade unless +period_ps= names another
    int unsigned period_ps = 941;
    initial begin
        void'($value$plusargs("period_ps=%d", period_ps));
        $display("clock period_ps %0d", period_ps);
        forever #(period_ps / 2000.0) clk = ~clk;
    end
    always #5.0 pclk = ~pclk;

    bif_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .rin_data    (rin_data),
        .rin_valid   (rin_valid),
        .rin_ready   (rin_ready),
        .mod_code    (mod_code),
        .mod_strobe  (mod_strobe),
        .pc_facet    (5'd0),
        .pc_start    (pc_start),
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
    // Column tags
    // ========================================================================

    // Every share byte is a 7-bit tag of its sweep, column and line. Bytes 0
    // and 1 of a group name the column and sweep (bit 6 of byte 1 marks a
    // tag, so zero shares never decode), the other six check them.
    function automatic logic [6:0] tag_byte(input int sweep, input int column, input int line);
        logic [10:0] position;
        logic [1:0]  pass;
        position = column[10:0];
        pass     = sweep[1:0];
        case (line % 8)
            0:       tag_byte = position[6:0];
            1:       tag_byte = {1'b1, pass, position[10:7]};
            default: tag_byte = 7'((column * 5 + line * 23 + int'(pass) * 41) ^ (column >> 5));
        endcase
    endfunction

    function automatic logic [127:0] pixels(input int sweep, input int column);
        for (int line = 0; line < 16; line++) begin
            pixels[8*line +: 8] = {tag_byte(sweep, column, line), 1'b0};
        end
    endfunction

    // One group of eight shares, lines 8 * half to 8 * half + 7
    function automatic bit decode(input logic [63:0] data, input int half,
                                  output int sweep, output int column);
        sweep  = -1;
        column = -1;
        if ($isunknown(data) || data[7] || data[15] || !data[14]) begin
            return 1'b0;
        end
        column = int'({data[11:8], data[6:0]});
        sweep  = int'(data[13:12]);
        for (int j = 0; j < 8; j++) begin
            if (data[8*j +: 8] != {1'b0, tag_byte(sweep, column, 8 * half + j)}) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // ========================================================================
    // Register port
    // ========================================================================

    task automatic apb_access(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
        @(negedge pclk);
        apb_paddr   = address;
        apb_pwrite  = write;
        apb_pwdata  = data;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        @(negedge pclk);
        apb_penable = 1'b1;
        do begin
            @(negedge pclk);
        end while (!apb_pready);
        read_data = apb_prdata;
        if (apb_pslverr) begin
            $display("FAIL register access to 0x%03h ended with an error", address);
            $fatal(1);
        end
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        apb_access(1'b1, address, data, unused);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        apb_access(1'b0, address, 32'd0, data);
    endtask

    // ========================================================================
    // Rasterizer
    // ========================================================================

    int feed_sweep  = 0;
    int feed_column = MAX_COLUMNS;

    always_comb begin
        rin_valid = (feed_column < columns);
        rin_data  = pixels(feed_sweep, feed_column);
    end

    always @(posedge clk) begin
        if (rin_valid && rin_ready) begin
            feed_column <= feed_column + 1;
        end
    end

    // ========================================================================
    // Probes
    // ========================================================================

    wire          seq_store;
    wire          seq_first;
    wire  [10:0]  seq_column;
    wire          port_enable [BANKS];
    wire          port_write [BANKS];
    wire  [7:0]   port_row [BANKS];
    wire  [63:0]  pair_read_data [PAIRS];
    wire  [63:0]  select_data;
    wire  [255:0] rotated_data;
    wire  [63:0]  launch_data [GROUPS];
    wire          input_valid [GROUPS];
    wire          input_first [GROUPS];
    wire  [63:0]  input_data [GROUPS];

`ifdef LATENCY_NETLIST

    // Register bits of the netlists, named by their RTL registers
    `include "netlist_probes.svh"

`else

    assign seq_store    = dut.u_sequencer.beat_store;
    assign seq_first    = dut.u_sequencer.beat_first;
    assign seq_column   = dut.u_sequencer.read_column;
    assign select_data  = dut.u_crossbar.buffered_e4[63:0];
    assign rotated_data = dut.u_crossbar.rotated_e5;

    for (genvar b = 0; b < BANKS; b++) begin : gen_bank_probe
        assign port_enable[b]    = dut.u_pass_buffer.gen_bank[b].u_bank.port_enable;
        assign port_write[b]     = dut.u_pass_buffer.gen_bank[b].u_bank.port_write;
        assign port_row[b]       = dut.u_pass_buffer.gen_bank[b].u_bank.port_address;
    end

    for (genvar p = 0; p < PAIRS; p++) begin : gen_pair_probe
        assign pair_read_data[p] = dut.u_pass_buffer.gen_pair[p].read_data[63:0];
    end

    for (genvar g = 0; g < GROUPS; g++) begin : gen_launch_probe
        assign launch_data[g] = dut.u_crossbar.gen_launch[g].launch_data;
    end

    assign input_valid[0] = dut.u_group0.u_input_config.beat_valid;
    assign input_valid[1] = dut.u_group1.u_input_config.beat_valid;
    assign input_valid[2] = dut.u_group2.u_input_config.beat_valid;
    assign input_valid[3] = dut.u_group3.u_input_config.beat_valid;
    assign input_first[0] = dut.u_group0.u_input_config.beat_first;
    assign input_first[1] = dut.u_group1.u_input_config.beat_first;
    assign input_first[2] = dut.u_group2.u_input_config.beat_first;
    assign input_first[3] = dut.u_group3.u_input_config.beat_first;
    assign input_data[0]  = dut.u_group0.u_input_config.beat_data;
    assign input_data[1]  = dut.u_group1.u_input_config.beat_data;
    assign input_data[2]  = dut.u_group2.u_input_config.beat_data;
    assign input_data[3]  = dut.u_group3.u_input_config.beat_data;

`endif

    // ========================================================================
    // Edge records
    // ========================================================================

    localparam int STAGE_PORT   = 0;
    localparam int STAGE_READ   = 1;
    localparam int STAGE_SELECT = 2;
    localparam int STAGE_ROTATE = 3;
    localparam int STAGE_LAUNCH = 4;
    localparam int STAGE_INPUT  = 5;
    localparam int STAGES       = 6;

    // Every record holds the first cycle at which a stage showed the column
    int cycle = 0;
    int e0_sweep = -1;
    int e0_cycle [SWEEPS][MAX_COLUMNS];
    int bank_cycle [3][SWEEPS][MAX_COLUMNS];
    int group_cycle [2][GROUPS][SWEEPS][MAX_COLUMNS];

    int input_sweep [GROUPS];
    int input_column [GROUPS];

    int buffered_beats [BANKS][GROUPS];
    int buffered_min [BANKS][GROUPS];
    int buffered_max [BANKS][GROUPS];
    int stage_min [BANKS][STAGES];
    int stage_max [BANKS][STAGES];
    int fresh_beats [GROUPS];
    int fresh_min [GROUPS];
    int fresh_max [GROUPS];
    int errors = 0;
    bit controls_known = 1'b0;

    initial begin
        foreach (e0_cycle[s, c]) e0_cycle[s][c] = -1;
        foreach (bank_cycle[k, s, c]) bank_cycle[k][s][c] = -1;
        foreach (group_cycle[k, g, s, c]) group_cycle[k][g][s][c] = -1;
        foreach (input_sweep[g]) begin
            input_sweep[g]  = -1;
            input_column[g] = 0;
            fresh_beats[g]  = 0;
            fresh_min[g]    = 1 << 30;
            fresh_max[g]    = -1;
        end
        foreach (buffered_beats[b, g]) begin
            buffered_beats[b][g] = 0;
            buffered_min[b][g]   = 1 << 30;
            buffered_max[b][g]   = -1;
        end
        foreach (stage_min[b, k]) begin
            stage_min[b][k] = 1 << 30;
            stage_max[b][k] = -1;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic void report_error(input string message);
        if (errors < ERROR_LIMIT) begin
            $display("ERROR cycle=%0d %s", cycle, message);
        end
        errors++;
    endfunction

    // ========================================================================
    // Measurement, sampled between rising edges
    // ========================================================================

    always @(negedge clk) begin
        int s;
        int tag_sweep;
        int tag_column;
        int column;
        int start;
        int latency;
        int offset;
        int bank;
        int edges [STAGES];
        bit buffered;

        // Control registers are known from the first register write on
        if (controls_known) begin
            if ($isunknown({seq_store, seq_first})) begin
                report_error("sequencer beat flags unknown");
            end
            for (int b = 0; b < BANKS; b++) begin
                if ($isunknown({port_enable[b], port_write[b]}) ||
                    (port_enable[b] === 1'b1 && $isunknown(port_row[b]))) begin
                    report_error($sformatf("bank %0d port unknown", b));
                end
            end
            for (int g = 0; g < GROUPS; g++) begin
                if ($isunknown({input_valid[g], input_first[g]})) begin
                    report_error($sformatf("partition %0d beat flags unknown", g));
                end
            end
        end

        // E0 sequencer read-address register
        if (seq_store === 1'b1) begin
            if (seq_first === 1'b1) begin
                e0_sweep++;
            end
            if (e0_sweep >= 0 && e0_sweep < SWEEPS) begin
                if ($isunknown(seq_column)) begin
                    report_error("sequencer read address unknown");
                end else begin
                    e0_cycle[e0_sweep][seq_column] = cycle;
                end
            end
        end
        s = e0_sweep;

        // Tags carry the sweep modulo 4, so (s + 3) % 4 names the previous one
        if (s >= 0 && s < SWEEPS) begin

            // E1 bank port registers, reads only
            for (int b = 0; b < BANKS; b++) begin
                if (port_enable[b] === 1'b1 && port_write[b] === 1'b0) begin
                    column = 8 * int'(port_row[b]) + b;
                    if (bank_cycle[0][s][column] < 0) begin
                        bank_cycle[0][s][column] = cycle;
                    end
                end
            end

            // E3 pair read registers, each shared by banks 2p and 2p+1
            for (int p = 0; p < PAIRS; p++) begin
                if (decode(pair_read_data[p], 0, tag_sweep, tag_column) &&
                    tag_sweep == (s + 3) % 4) begin
                    if ((tag_column % BANKS) / 2 != p) begin
                        report_error($sformatf("pair %0d holds column %0d", p, tag_column));
                    end
                    if (bank_cycle[1][s][tag_column] < 0) begin
                        bank_cycle[1][s][tag_column] = cycle;
                    end
                end
            end

            // E4 bank select register
            if (decode(select_data, 0, tag_sweep, tag_column) &&
                tag_sweep == (s + 3) % 4) begin
                if (bank_cycle[2][s][tag_column] < 0) begin
                    bank_cycle[2][s][tag_column] = cycle;
                end
            end

            // E5 rotation and E6 launch registers
            for (int g = 0; g < GROUPS; g++) begin
                if (decode(rotated_data[64*g +: 64], g % 2, tag_sweep, tag_column) &&
                    (tag_sweep == s % 4 || tag_sweep == (s + 3) % 4)) begin
                    if (group_cycle[0][g][s][tag_column] < 0) begin
                        group_cycle[0][g][s][tag_column] = cycle;
                    end
                end
                if (decode(launch_data[g], g % 2, tag_sweep, tag_column) &&
                    (tag_sweep == s % 4 || tag_sweep == (s + 3) % 4)) begin
                    if (group_cycle[1][g][s][tag_column] < 0) begin
                        group_cycle[1][g][s][tag_column] = cycle;
                    end
                end
            end
        end

        // E7 partition input registers
        for (int g = 0; g < GROUPS; g++) begin
            if (input_valid[g] === 1'b1 && (input_first[g] === 1'b1 || input_sweep[g] >= 0)) begin
                if (input_first[g] === 1'b1) begin
                    input_sweep[g]++;
                    input_column[g] = 0;
                end else begin
                    input_column[g]++;
                end
                s        = input_sweep[g];
                column   = input_column[g];
                buffered = ((DIRECTION[s] == 0) == (g < 2));

                if (column >= columns || (buffered && s == 0)) begin

                    // Tail beats, and buffered shares of the first sweep, are zero
                    if (input_data[g] !== 64'd0) begin
                        report_error($sformatf("partition %0d sweep %0d beat %0d: %h, zero expected",
                                               g, s, column, input_data[g]));
                    end

                end else if (!decode(input_data[g], g % 2, tag_sweep, tag_column)) begin
                    report_error($sformatf("partition %0d sweep %0d beat %0d: %h carries no tag",
                                           g, s, column, input_data[g]));

                end else begin
                    if (tag_column != column ||
                        tag_sweep != (buffered ? (s + 3) % 4 : s % 4)) begin
                        report_error($sformatf("partition %0d sweep %0d beat %0d carries sweep %0d column %0d",
                                               g, s, column, tag_sweep, tag_column));
                    end

                    // Edges count from the tagged column's own E0
                    start   = e0_cycle[s][tag_column];
                    latency = cycle - start;
                    if (start < 0) begin
                        report_error($sformatf("partition %0d column %0d has no E0", g, tag_column));
                    end else if (buffered) begin
                        bank = tag_column % BANKS;
                        edges[STAGE_PORT]   = bank_cycle[0][s][tag_column];
                        edges[STAGE_READ]   = bank_cycle[1][s][tag_column];
                        edges[STAGE_SELECT] = bank_cycle[2][s][tag_column];
                        edges[STAGE_ROTATE] = group_cycle[0][g][s][tag_column];
                        edges[STAGE_LAUNCH] = group_cycle[1][g][s][tag_column];
                        edges[STAGE_INPUT]  = cycle;
                        buffered_beats[bank][g]++;
                        buffered_min[bank][g] = (latency < buffered_min[bank][g]) ? latency : buffered_min[bank][g];
                        buffered_max[bank][g] = (latency > buffered_max[bank][g]) ? latency : buffered_max[bank][g];
                        for (int k = 0; k < STAGES; k++) begin
                            offset = edges[k] - start;
                            if (edges[k] < 0) begin
                                report_error($sformatf("column %0d never seen at stage %0d", tag_column, k));
                            end else begin
                                stage_min[bank][k] = (offset < stage_min[bank][k]) ? offset : stage_min[bank][k];
                                stage_max[bank][k] = (offset > stage_max[bank][k]) ? offset : stage_max[bank][k];
                            end
                        end
                    end else begin
                        fresh_beats[g]++;
                        fresh_min[g] = (latency < fresh_min[g]) ? latency : fresh_min[g];
                        fresh_max[g] = (latency > fresh_max[g]) ? latency : fresh_max[g];
                    end
                end
            end
        end
    end

    // ========================================================================
    // Sweeps
    // ========================================================================

    task automatic run_sweep(input int sweep);
        logic [31:0] status;
        int          polls;

        apb_write(ADDR_SWEEP_MODE, 32'(DIRECTION[sweep] << 12) | 32'(FRACTION));
        apb_write(ADDR_CTRL, 32'd1);

        @(negedge clk);
        feed_sweep  = sweep;
        feed_column = 0;
        pc_start    = 1'b1;
        @(negedge clk);
        pc_start    = 1'b0;

        // BUSY falls after the last tail beat
        polls = 0;
        do begin
            apb_read(ADDR_STATUS, status);
            polls++;
            if (polls > 200) begin
                $display("FAIL sweep %0d still busy after %0d status reads", sweep, polls);
                $fatal(1);
            end
        end while (status[0]);
        if (status[1]) begin
            $display("FAIL sweep %0d did not take the committed settings", sweep);
            $fatal(1);
        end
        repeat (40) @(negedge clk);
    endtask

    initial begin
        logic [31:0] count;
        int          expected;
        int          value;

        if ($value$plusargs("columns=%d", value)) begin
            columns = value;
        end
        if (columns < BANKS || columns > MAX_COLUMNS || columns % BANKS != 0) begin
            $display("FAIL columns %0d is not a multiple of %0d up to %0d", columns, BANKS, MAX_COLUMNS);
            $fatal(1);
        end

        // Both resets, then the sweep length
        #100;
        rst_n   = 1'b1;
        presetn = 1'b1;
        repeat (10) @(negedge pclk);
        controls_known = 1'b1;
        apb_write(ADDR_SWEEP_LEN, 32'(TAIL << 16) | 32'(columns));

        for (int sweep = 0; sweep < SWEEPS; sweep++) begin
            $display("SWEEP index=%0d direction=%0d columns=%0d tail=%0d fraction=%0d",
                     sweep, DIRECTION[sweep], columns, TAIL, FRACTION);
            run_sweep(sweep);
        end

        apb_read(ADDR_SWEEP_COUNT, count);
        if (count != SWEEPS) begin
            $display("FAIL %0d sweeps accepted, %0d started", count, SWEEPS);
            $fatal(1);
        end

        // Results, one line a bank and partition
        for (int b = 0; b < BANKS; b++) begin
            for (int g = 0; g < GROUPS; g++) begin
                expected = 0;
                for (int s = 1; s < SWEEPS; s++) begin
                    if ((DIRECTION[s] == 0) == (g < 2)) begin
                        expected += columns / BANKS;
                    end
                end
                $display("LATENCY path=buffered bank=%0d partition=%0d beats=%0d expected=%0d min=%0d max=%0d",
                         b, g, buffered_beats[b][g], expected, buffered_min[b][g], buffered_max[b][g]);
            end
        end
        for (int g = 0; g < GROUPS; g++) begin
            expected = 0;
            for (int s = 0; s < SWEEPS; s++) begin
                if ((DIRECTION[s] == 0) != (g < 2)) begin
                    expected += columns;
                end
            end
            $display("LATENCY path=fresh partition=%0d beats=%0d expected=%0d min=%0d max=%0d",
                     g, fresh_beats[g], expected, fresh_min[g], fresh_max[g]);
        end
        for (int b = 0; b < BANKS; b++) begin
            $display("STAGE bank=%0d port=%0d:%0d read=%0d:%0d select=%0d:%0d rotate=%0d:%0d launch=%0d:%0d input=%0d:%0d",
                     b, stage_min[b][STAGE_PORT], stage_max[b][STAGE_PORT],
                     stage_min[b][STAGE_READ], stage_max[b][STAGE_READ],
                     stage_min[b][STAGE_SELECT], stage_max[b][STAGE_SELECT],
                     stage_min[b][STAGE_ROTATE], stage_max[b][STAGE_ROTATE],
                     stage_min[b][STAGE_LAUNCH], stage_max[b][STAGE_LAUNCH],
                     stage_min[b][STAGE_INPUT], stage_max[b][STAGE_INPUT]);
        end
        $display("DONE cycles=%0d errors=%0d", cycle, errors);
        if (errors != 0) begin
            $display("FAIL %0d data errors", errors);
            $fatal(1, "latency bench failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #200000;
        $display("FAIL time-out at cycle %0d", cycle);
        $fatal(1);
    end

endmodule
