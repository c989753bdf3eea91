// ============================================================================
// register_reset_tb.sv  register values through each reset, read at the ports
// ============================================================================

// Written from the interface's register map and reset rules. Every register
// is loaded with a value other than its reset value, by writes and by
// sweeps, and every register is read back over APB:
//   - after the first reset of both pins, from the power-up state: unknown
//     in a four-state simulator, random where a two-state run randomises it;
//   - loaded, before any reset;
//   - after a register-port reset alone, which leaves every register;
//   - after a core reset alone in mid-sweep, which returns every register
//     to its reset value;
//   - after a commit with no write of the staged settings since that core
//     reset, where the next sweep must take the reset values of SWEEP_LEN
//     and SWEEP_MODE (read in ACTIVE_LEN and ACTIVE_MODE);
//   - after both resets together, once everything was loaded again.
// A run ends with BENCH PASS, or with BENCH FAIL and $fatal.

`timescale 1ns/1ps

module register_reset_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  BEAMS        = 32;
    localparam int  GROUPS       = 4;
    localparam int  MAX_LANES    = 8;
    localparam int  GROUP_WORDS  = 48;
    localparam int  ERROR_LIMIT  = 10;
    localparam int  APB_TIMEOUT  = 40;
    localparam int  BUSY_POLLS   = 400;
    localparam real PCLK_HALF    = 5.0;
    localparam real RESET_LENGTH = 60.0;
    localparam real WATCHDOG_NS  = 1_000_000.0;

    localparam int A_CTRL            = 'h000;
    localparam int A_STATUS          = 'h004;
    localparam int A_SWEEP_LEN       = 'h008;
    localparam int A_SWEEP_MODE      = 'h00C;
    localparam int A_ACTIVE_LEN      = 'h010;
    localparam int A_ACTIVE_MODE     = 'h014;
    localparam int A_PREV_LEN        = 'h018;
    localparam int A_FACET           = 'h01C;
    localparam int A_START_IGNORED   = 'h020;
    localparam int A_UNDERRUN        = 'h024;
    localparam int A_SWEEP_COUNT     = 'h028;
    localparam int A_FULL_SCALE_LOW  = 'h02C;
    localparam int A_FULL_SCALE_HIGH = 'h030;
    localparam int A_FACET_GAIN      = 'h100;
    localparam int A_PARTITION       = 'h400;

    localparam int MODE_DIRECTION = 1 << 12;
    localparam int MODE_FIRST     = 1 << 13;
    localparam int MODE_FLUSH     = 1 << 14;
    localparam int SEAM_ALL       = 'hF << 16;

    // Reset values of the interface's register tables
    localparam int LEN_RESET   = (2016 << 16) | 2048;
    localparam int MODE_RESET  = 128;
    localparam int GAIN_RESET  = 2048;

    // Loaded values: every field of the staged settings and of the tables
    // differs from its reset value. The staged set is never swept.
    localparam int LEN_STAGED  = (2079 << 16) | 2047;
    localparam int MODE_STAGED = SEAM_ALL | MODE_FLUSH | MODE_FIRST | MODE_DIRECTION | 127;
    localparam int FACET_GAIN_LOADED = 'h7FF;
    localparam int BEAM_GAIN_LOADED  = 4095;
    localparam int LANE_START_LOADED = 256;
    localparam int LANE_STEP_LOADED  = 'h5A5A;

    // The loaded sweeps: facet 21 at full gain, so that codes saturate
    localparam int SWEEP_FACET = 21;
    localparam int SWEEP_LEN_1 = (40 << 16) | 64;
    localparam int SWEEP_MODE_1 = SEAM_ALL | MODE_FIRST | 128;
    localparam int SWEEP_MODE_2 = SEAM_ALL | 128;
    localparam int LAST_FACET  = 10;
    localparam int RESET_FACET = 3;

    // ========================================================================
    // Clocks, pins and device
    // ========================================================================

    logic         clk         = 1'b0;
    logic         pclk        = 1'b0;
    logic         rst_n       = 1'b0;
    logic         presetn     = 1'b0;
    logic [127:0] rin_data    = {128{1'b1}};
    logic         rin_valid   = 1'b0;
    logic [4:0]   pc_facet    = 5'd0;
    logic         pc_start    = 1'b0;
    logic [11:0]  apb_paddr   = 12'h000;
    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [31:0]  apb_pwdata  = 32'd0;
    wire          rin_ready;
    wire  [319:0] mod_code;
    wire          mod_strobe;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [8:0]   scan_out;

    real clk_period = 0.941;
    real clk_high   = 0.4705;
    real clk_low    = 0.4705;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.941;
        clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
        clk_low  = clk_period - clk_high;
        forever begin
            #(clk_low) clk = 1'b1;
            #(clk_high) clk = 1'b0;
        end
    end

    // pclk starts at a phase that is no multiple of clk
    initial begin
        #(3.3);
        forever begin
            #(PCLK_HALF) pclk = 1'b1;
            #(PCLK_HALF) pclk = 1'b0;
        end
    end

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
        .pc_facet    (pc_facet),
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
    // Reporting
    // ========================================================================

    string test_name = "none";
    int    errors    = 0;
    int    checked   = 0;
    bit    finished  = 1'b0;

    function automatic void end_run();
        if (finished)
            return;
        finished = 1'b1;
        $display("INFO run %s: %0d register reads compared, %0d errors", test_name, checked, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "bench failed with %0d errors", errors);
        end
    endfunction

    function automatic void fail(input string message);
        if (finished)
            return;
        errors++;
        $display("ERROR %0.3f ns: %s", $realtime, message);
        if (errors >= ERROR_LIMIT) begin
            $display("INFO error limit reached");
            end_run();
        end
    endfunction

    function automatic void info(input string message);
        if (!finished)
            $display("INFO %s", message);
    endfunction

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog: the run did not end");
        end_run();
    end

    // ========================================================================
    // Monitors of the core ports
    // ========================================================================

    // Counted from the release of the first reset until the next core reset:
    // underrun cycles, and the beams whose code reached 1023 at a strobe.
    bit          monitor_on = 1'b0;
    int          underruns  = 0;
    logic [31:0] saturated  = 32'd0;

    always @(posedge clk) begin
        if (monitor_on) begin
            if (rin_ready && !rin_valid)
                underruns++;
            if (mod_strobe) begin
                for (int b = 0; b < BEAMS; b++)
                    if (mod_code[10*b +: 10] == 10'd1023)
                        saturated[b] = 1'b1;
            end
        end
    end

    // Rasterizer: full pixels, with a gap in every 29 cycles while feeding
    bit feeding     = 1'b0;
    int feed_cycles = 0;

    always @(negedge clk) begin
        feed_cycles++;
        rin_valid = feeding && (feed_cycles % 29 != 0);
    end

    // ========================================================================
    // Register port
    // ========================================================================

    task automatic apb(input bit write, input int address, input int wdata,
                       output logic [31:0] rdata, output logic slverr);
        int waited;
        @(negedge pclk);
        apb_paddr   = address[11:0];
        apb_pwrite  = write;
        apb_pwdata  = wdata;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1)
                break;
            waited++;
            if (waited > APB_TIMEOUT) begin
                fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d cycles",
                               write ? "write" : "read", address, APB_TIMEOUT));
                break;
            end
        end
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic reg_write(input int address, input int value);
        logic [31:0] rdata;
        logic        slverr;
        apb(1'b1, address, value, rdata, slverr);
        if (slverr !== 1'b0)
            fail($sformatf("write of 0x%03h ended with apb_pslverr", address));
    endtask

    task automatic reg_read(input int address, output logic [31:0] value);
        logic slverr;
        apb(1'b0, address, 0, value, slverr);
        if (slverr !== 1'b0)
            fail($sformatf("read of 0x%03h ended with apb_pslverr", address));
    endtask

    // ========================================================================
    // Register list and expected values
    // ========================================================================

    int addresses [$];
    int expected  [int];
    string names  [int];

    // Seam lanes that answer, found by count_lanes
    int lanes = 0;

    function automatic int group_address(input int group, input int word);
        return A_PARTITION + 'h100 * group + 4 * word;
    endfunction

    function automatic void add(input int address, input string name);
        addresses.push_back(address);
        names[address] = name;
    endfunction

    function automatic void build_list();
        add(A_CTRL, "CTRL");
        add(A_STATUS, "STATUS");
        add(A_SWEEP_LEN, "SWEEP_LEN");
        add(A_SWEEP_MODE, "SWEEP_MODE");
        add(A_ACTIVE_LEN, "ACTIVE_LEN");
        add(A_ACTIVE_MODE, "ACTIVE_MODE");
        add(A_PREV_LEN, "PREV_LEN");
        add(A_FACET, "FACET");
        add(A_START_IGNORED, "START_IGNORED");
        add(A_UNDERRUN, "UNDERRUN");
        add(A_SWEEP_COUNT, "SWEEP_COUNT");
        add(A_FULL_SCALE_LOW, "FULL_SCALE_LOW");
        add(A_FULL_SCALE_HIGH, "FULL_SCALE_HIGH");
        for (int f = 0; f < 32; f++)
            add(A_FACET_GAIN + 4 * f, $sformatf("FACET_GAIN[%0d]", f));
        for (int g = 0; g < GROUPS; g++) begin
            for (int w = 0; w < GROUP_WORDS; w++) begin
                string name;
                if (w < 8)
                    name = $sformatf("BEAM_GAIN[%0d]", w);
                else if (w < 16)
                    name = $sformatf("STAGGER[%0d]", w - 8);
                else if (w % 4 == 0)
                    name = $sformatf("LANE_BEAM and LANE_ENABLE[%0d]", (w - 16) / 4);
                else if (w % 4 == 1)
                    name = $sformatf("LANE_START[%0d]", (w - 16) / 4);
                else if (w % 4 == 2)
                    name = $sformatf("LANE_STEP[%0d]", (w - 16) / 4);
                else
                    name = $sformatf("word %0d", w);
                add(group_address(g, w), $sformatf("partition %0d %s", g, name));
            end
        end
    endfunction

    // Reset value of a listed register
    function automatic int reset_value(input int address);
        if (address == A_SWEEP_LEN)
            return LEN_RESET;
        if (address == A_SWEEP_MODE)
            return MODE_RESET;
        if (address >= A_FACET_GAIN && address < A_FACET_GAIN + 4 * 32)
            return GAIN_RESET;
        if (address >= A_PARTITION && ((address - A_PARTITION) % 'h100) < 4 * 8)
            return GAIN_RESET;
        return 0;
    endfunction

    // Whether a listed address holds a register: every core register and
    // facet gain, and in a partition the gains, staggers and the three
    // words of each seam lane that answers
    function automatic bit is_register(input int address);
        int word;
        if (address < A_PARTITION)
            return 1'b1;
        word = ((address - A_PARTITION) % 'h100) / 4;
        if (word < 16)
            return 1'b1;
        return (word - 16) / 4 < lanes && word % 4 != 3;
    endfunction

    function automatic void expect_reset();
        foreach (addresses[i])
            expected[addresses[i]] = reset_value(addresses[i]);
    endfunction

    // Loaded values of the tables, as written by load_tables

    function automatic int stagger_loaded(input int group, input int beam);
        return 8 + 2 * beam + group;
    endfunction

    function automatic void expect_tables();
        for (int f = 0; f < 32; f++)
            expected[A_FACET_GAIN + 4 * f] = (f == SWEEP_FACET) ? 4095 : FACET_GAIN_LOADED;
        for (int g = 0; g < GROUPS; g++) begin
            for (int j = 0; j < 8; j++) begin
                expected[group_address(g, j)]     = BEAM_GAIN_LOADED;
                expected[group_address(g, 8 + j)] = stagger_loaded(g, j);
            end
            for (int l = 0; l < MAX_LANES; l++) begin
                expected[group_address(g, 16 + 4 * l)] = (l < lanes) ? ('h100 | (7 - l)) : 0;
                expected[group_address(g, 17 + 4 * l)] = (l < lanes) ? LANE_START_LOADED : 0;
                expected[group_address(g, 18 + 4 * l)] = (l < lanes) ? LANE_STEP_LOADED : 0;
                expected[group_address(g, 19 + 4 * l)] = 0;
            end
        end
    endfunction

    // Reads every listed register and compares it with its expected value
    task automatic check_all(input string where);
        logic [31:0] value;
        int wrong;
        wrong = 0;
        foreach (addresses[i]) begin
            reg_read(addresses[i], value);
            checked++;
            if (value !== 32'(expected[addresses[i]])) begin
                wrong++;
                fail($sformatf("%s %s: read 0x%08h, expected 0x%08h", names[addresses[i]], where,
                               value, expected[addresses[i]]));
            end
        end
        info($sformatf("%0d registers read %s, %0d wrong", addresses.size(), where, wrong));
    endtask

    task automatic check_one(input int address, input string where);
        logic [31:0] value;
        reg_read(address, value);
        checked++;
        if (value !== 32'(expected[address]))
            fail($sformatf("%s %s: read 0x%08h, expected 0x%08h", names[address], where,
                           value, expected[address]));
    endtask

    // ========================================================================
    // Resets and sweeps
    // ========================================================================

    // Accesses wait well past the register port's window after a core reset
    task automatic settle_after_reset();
        repeat (6) @(posedge pclk);
    endtask

    task automatic core_reset();
        monitor_on = 1'b0;
        feeding    = 1'b0;
        #(0.2);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        settle_after_reset();
    endtask

    task automatic port_reset();
        presetn = 1'b0;
        #(RESET_LENGTH);
        presetn = 1'b1;
        settle_after_reset();
    endtask

    task automatic both_resets();
        monitor_on = 1'b0;
        feeding    = 1'b0;
        #(0.2);
        rst_n   = 1'b0;
        presetn = 1'b0;
        #(RESET_LENGTH);
        rst_n   = 1'b1;
        presetn = 1'b1;
        settle_after_reset();
    endtask

    task automatic pulse_start(input int facet);
        @(negedge clk);
        pc_facet = facet[4:0];
        pc_start = 1'b1;
        @(negedge clk);
        pc_start = 1'b0;
    endtask

    task automatic wait_idle(input string what);
        logic [31:0] status;
        for (int i = 0; i < BUSY_POLLS; i++) begin
            reg_read(A_STATUS, status);
            if (status[0] === 1'b0)
                return;
        end
        fail($sformatf("STATUS.BUSY still high after %s", what));
    endtask

    task automatic wait_busy(input string what);
        logic [31:0] status;
        for (int i = 0; i < 4; i++) begin
            reg_read(A_STATUS, status);
            if (status[0] === 1'b1)
                return;
        end
        fail($sformatf("%s was not accepted", what));
    endtask

    // Finds how many seam lanes answer, from LANE_START of partition 0
    task automatic count_lanes();
        logic [31:0] value;
        lanes = 0;
        for (int l = 0; l < MAX_LANES; l++) begin
            reg_read(group_address(0, 17 + 4 * l), value);
            if (value === 32'(LANE_START_LOADED))
                lanes = l + 1;
        end
        if (lanes < 4)
            fail($sformatf("only %0d seam lanes answer, at least 4 expected", lanes));
        info($sformatf("%0d seam lanes in each partition", lanes));
    endtask

    // Facet gains, beam gains, staggers and seam lanes, all off their reset
    // values. An enabled lane that starts at 256 and steps upwards keeps a
    // weight of 256, so the seam flags change no code.
    task automatic load_tables();
        for (int f = 0; f < 32; f++)
            reg_write(A_FACET_GAIN + 4 * f, (f == SWEEP_FACET) ? 4095 : FACET_GAIN_LOADED);
        for (int g = 0; g < GROUPS; g++) begin
            for (int j = 0; j < 8; j++) begin
                reg_write(group_address(g, j), BEAM_GAIN_LOADED);
                reg_write(group_address(g, 8 + j), stagger_loaded(g, j));
            end
            for (int l = 0; l < MAX_LANES; l++) begin
                reg_write(group_address(g, 16 + 4 * l), 'h100 | (7 - l));
                reg_write(group_address(g, 17 + 4 * l), LANE_START_LOADED);
                reg_write(group_address(g, 18 + 4 * l), LANE_STEP_LOADED);
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    int ignored  = 0;
    int accepted = 0;

    initial begin
        logic [31:0] value;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";
        if (test_name != "resets") begin
            fail({"unknown test ", test_name});
            end_run();
        end
        build_list();

        // First reset of both pins, from whatever state the device powered
        // up in
        #(RESET_LENGTH);
        rst_n   = 1'b1;
        presetn = 1'b1;
        settle_after_reset();
        monitor_on = 1'b1;
        expect_reset();
        check_all("after the first reset of both pins");

        // Tables, then two short sweeps on facet 21 at full gain: the first
        // saturates beams 16 to 31 with first shares, the second beams 0 to
        // 15 with the buffered shares of the first
        load_tables();
        count_lanes();
        reg_write(A_SWEEP_LEN, SWEEP_LEN_1);
        reg_write(A_SWEEP_MODE, SWEEP_MODE_1);
        reg_write(A_CTRL, 1);
        feeding = 1'b1;
        pulse_start(SWEEP_FACET);
        accepted++;
        repeat (2) @(posedge clk);
        pulse_start(SWEEP_FACET);
        ignored++;
        wait_idle("the first sweep");
        reg_write(A_SWEEP_MODE, SWEEP_MODE_2);
        reg_write(A_CTRL, 1);
        pulse_start(SWEEP_FACET);
        accepted++;
        wait_idle("the second sweep");
        feeding = 1'b0;

        // Staged settings of the never-swept set, committed
        reg_write(A_SWEEP_LEN, LEN_STAGED);
        reg_write(A_SWEEP_MODE, MODE_STAGED);
        reg_write(A_CTRL, 1);

        expect_tables();
        expected[A_CTRL]            = 1;
        expected[A_STATUS]          = 2;
        expected[A_SWEEP_LEN]       = LEN_STAGED;
        expected[A_SWEEP_MODE]      = MODE_STAGED;
        expected[A_ACTIVE_LEN]      = SWEEP_LEN_1;
        expected[A_ACTIVE_MODE]     = SWEEP_MODE_2;
        expected[A_PREV_LEN]        = SWEEP_LEN_1 & 'hFFF;
        expected[A_FACET]           = SWEEP_FACET;
        expected[A_START_IGNORED]   = ignored;
        expected[A_UNDERRUN]        = underruns;
        expected[A_SWEEP_COUNT]     = accepted;
        expected[A_FULL_SCALE_LOW]  = saturated[15:0];
        expected[A_FULL_SCALE_HIGH] = saturated[31:16];
        if (underruns == 0 || saturated[15:0] == 0 || saturated[31:16] == 0)
            fail($sformatf("bench: the sweeps left %0d underruns and flags 0x%08h, none may be zero",
                           underruns, saturated));
        foreach (addresses[i]) begin
            if (is_register(addresses[i]) && expected[addresses[i]] == reset_value(addresses[i]))
                fail($sformatf("bench: %s is not loaded off its reset value", names[addresses[i]]));
        end
        check_all("loaded, before any reset");

        // A register-port reset alone leaves every register
        port_reset();
        check_all("after a register-port reset alone");

        // A core reset alone in mid-sweep: the committed set is a flush
        // sweep, and a second commit sets PENDING again
        pulse_start(LAST_FACET);
        wait_busy("the flush sweep");
        reg_write(A_CTRL, 1);
        repeat (200) @(posedge clk);
        core_reset();
        expect_reset();
        check_all("after a core reset alone in mid-sweep");

        // Commit with no write of the staged settings since the reset: the
        // next sweep takes their reset values
        reg_write(A_CTRL, 1);
        feeding    = 1'b1;
        monitor_on = 1'b1;
        pulse_start(RESET_FACET);
        wait_busy("the sweep after the core reset");
        expected[A_ACTIVE_LEN]  = LEN_RESET;
        expected[A_ACTIVE_MODE] = MODE_RESET;
        expected[A_FACET]       = RESET_FACET;
        check_one(A_ACTIVE_LEN, "of the first sweep after the core reset, with no SWEEP_LEN write");
        check_one(A_ACTIVE_MODE, "of the first sweep after the core reset, with no SWEEP_MODE write");
        check_one(A_FACET, "of the first sweep after the core reset");

        // Everything loaded again, then both resets together in mid-sweep:
        // the committed set is the flush sweep again, and a second commit
        // sets PENDING
        wait_idle("the sweep after the core reset");
        feeding = 1'b0;
        load_tables();
        reg_write(A_SWEEP_LEN, LEN_STAGED);
        reg_write(A_SWEEP_MODE, MODE_STAGED);
        reg_write(A_CTRL, 1);
        pulse_start(LAST_FACET);
        wait_busy("the flush sweep before both resets");
        reg_write(A_CTRL, 1);
        reg_read(A_SWEEP_MODE, value);
        if (value !== 32'(MODE_STAGED))
            fail($sformatf("SWEEP_MODE loaded again: read 0x%08h, expected 0x%08h", value, MODE_STAGED));
        reg_read(A_STATUS, value);
        if (value !== 32'd3)
            fail($sformatf("STATUS before both resets: read 0x%08h, expected 0x00000003", value));
        both_resets();
        expect_reset();
        check_all("after both resets together in mid-sweep");

        end_run();
    end

endmodule
