// ============================================================================
// bif_tb.sv  self-checking top-level testbench of bif_top
// ============================================================================

`timescale 1ns/1ps

module bif_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int BEAMS        = 32;
    localparam int LINES        = 16;
    localparam int GROUPS       = 4;
    localparam int MAX_COLUMNS  = 2048;
    localparam int MAX_LANES    = 8;
    localparam int MAX_SWEEPS   = 128;
    localparam int START_GAP    = 32;
    localparam int MAX_LATENCY  = 100;
    localparam int ERROR_LIMIT  = 10;
    localparam int APB_TIMEOUT  = 300;
    localparam int WAIT_SLACK   = 3000;

    localparam real PCLK_PERIOD = 10.0;
    localparam real PCLK_HALF   = 5.0;

    // The register port sees the core reset through its own synchronizer,
    // so an access that overlaps the edge of a core reset by less than this
    // may end either way.
    localparam real CROSSING_GRACE = 30.0;

    // An access that starts within three pclk cycles after a core reset ends
    // may still fail, with no effect.
    localparam real RESET_WINDOW   = 3.0 * PCLK_PERIOD;

    localparam int A_CTRL          = 'h000;
    localparam int A_STATUS        = 'h004;
    localparam int A_SWEEP_LEN     = 'h008;
    localparam int A_SWEEP_MODE    = 'h00C;
    localparam int A_ACTIVE_LEN    = 'h010;
    localparam int A_ACTIVE_MODE   = 'h014;
    localparam int A_PREV_LEN      = 'h018;
    localparam int A_FACET         = 'h01C;
    localparam int A_START_IGNORED = 'h020;
    localparam int A_UNDERRUN      = 'h024;
    localparam int A_SWEEP_COUNT   = 'h028;
    localparam int A_FULL_SCALE_LOW  = 'h02C;
    localparam int A_FULL_SCALE_HIGH = 'h030;
    localparam int A_FACET_GAIN    = 'h100;
    localparam int A_PARTITION     = 'h400;

    localparam int MODE_DIRECTION  = 1 << 12;
    localparam int MODE_FIRST      = 1 << 13;
    localparam int MODE_FLUSH      = 1 << 14;

    localparam int LEN_RESET       = (2016 << 16) | 2048;
    localparam int MODE_RESET      = 128;
    localparam int GAIN_UNITY      = 2048;
    localparam int GAIN_TOP        = 4095;
    localparam int CODE_FULL       = 1023;

    localparam int PIX_RANDOM      = 0;
    localparam int PIX_CONSTANT    = 1;
    localparam int PIX_SINGLE      = 2;

    localparam int REQ_ACCEPT      = 0;
    localparam int REQ_IGNORE      = 1;
    localparam int REQ_UNCOUNTED   = 2;
    localparam int REQ_AMBIGUOUS   = 3;

    localparam int ERR_NEVER       = 0;
    localparam int ERR_ALWAYS      = 1;
    localparam int ERR_EITHER      = 2;
    localparam int ERR_AFTER_RESET = 3;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic         clk;
    logic         rst_n;
    logic         pclk;
    logic         presetn;
    logic [127:0] rin_data;
    logic         rin_valid;
    wire          rin_ready;
    wire  [319:0] mod_code;
    wire          mod_strobe;
    logic [4:0]   pc_facet;
    logic         pc_start;
    logic [11:0]  apb_paddr;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [31:0]  apb_pwdata;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    logic         scan_en;
    logic [8:0]   scan_in;
    wire  [8:0]   scan_out;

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
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Run state
    // ========================================================================

    string    test_name   = "";
    int       seed        = 1;
    int       errors      = 0;
    bit       finished    = 1'b0;
    real      watchdog_ns = 200000.0;

    real      clk_period  = 0.941;
    real      clk_high    = 0.471;
    real      clk_low     = 0.470;
    real      pclk_phase  = 0.0;

    longint   cycle       = 0;
    longint   pcycle      = 0;

    int unsigned rng_state = 32'h1234_5678;

    // ========================================================================
    // Reset tracking
    // ========================================================================

    longint   core_fall_cycle  = 0;
    longint   core_rise_cycle  = -1000;
    real      core_fall_time   = 0.0;
    real      core_rise_time   = -1.0;
    real      core_end_time    = -1.0;
    bit       core_flushed     = 1'b0;
    bit       core_acted       = 1'b0;
    int       core_resets      = 0;

    longint   port_fall_pcycle = 0;
    longint   port_rise_pcycle = -1000;
    real      port_fall_time   = 0.0;
    real      port_end_time    = -1.0;
    real      port_func_time   = -1.0;
    bit       port_acted       = 1'b0;
    int       port_resets      = 0;

    // ========================================================================
    // Register model
    // ========================================================================

    int       m_enable         = 0;
    int       m_pending        = 0;
    int       m_len_staged     = LEN_RESET;
    int       m_mode_staged    = MODE_RESET;
    int       m_len_commit     = LEN_RESET;
    int       m_mode_commit    = MODE_RESET;
    int       m_len_active     = 0;
    int       m_mode_active    = 0;
    bit       m_active_known   = 1'b0;
    int       m_prev_len_reg   = 0;
    int       m_facet_reg      = 0;
    bit       m_facet_known    = 1'b0;
    int       m_ignored        = 0;
    int       m_underrun       = 0;
    int       m_count          = 0;
    int       m_prev_cols      = 0;
    int       nlanes           = MAX_LANES;

    // full-scale flags, with the flags that a clearing write left open
    bit [31:0] m_full_scale     = '0;
    bit [31:0] m_full_unknown   = '0;
    real       full_set_time    [BEAMS];
    int        full_sets        [BEAMS];

    int       m_facet_gain [32];
    int       m_beam_gain  [BEAMS];
    int       m_stagger    [BEAMS];
    int       m_lane_cfg   [GROUPS][MAX_LANES];
    int       m_lane_start [GROUPS][MAX_LANES];
    int       m_lane_step  [GROUPS][MAX_LANES];

    bit [7:0] pass_buffer    [MAX_COLUMNS][LINES];
    int       fresh_share    [MAX_COLUMNS][LINES];
    int       buffered_share [MAX_COLUMNS][LINES];

    // ========================================================================
    // Sweep records
    // ========================================================================

    int       sweeps_started = 0;
    int       sw_cols        [MAX_SWEEPS];
    int       sw_tail        [MAX_SWEEPS];
    int       sw_total       [MAX_SWEEPS];
    int       sw_mode        [MAX_SWEEPS];
    bit       sw_flush       [MAX_SWEEPS];
    int       sw_taken       [MAX_SWEEPS];
    int       sw_strobes     [MAX_SWEEPS];
    bit       sw_abandoned   [MAX_SWEEPS];
    longint   sw_accept_edge [MAX_SWEEPS];
    longint   sw_first_take  [MAX_SWEEPS];
    longint   sw_done_cycle  [MAX_SWEEPS];
    longint   sw_first_act   [MAX_SWEEPS];
    longint   sw_last_act    [MAX_SWEEPS];
    int       sw_pix_mode    [MAX_SWEEPS];
    int       sw_pix_seed    [MAX_SWEEPS];
    int       sw_gap_pct     [MAX_SWEEPS];
    int       sw_pause_col   [MAX_SWEEPS];
    int       sw_pause_len   [MAX_SWEEPS];
    bit       sw_pause_done  [MAX_SWEEPS];

    // settings the next accepted sweep takes for its stream
    int       next_pix_mode  = PIX_RANDOM;
    int       next_pix_seed  = 1;
    int       next_gap_pct   = 0;
    int       next_pause_col = -1;
    int       next_pause_len = 0;

    // holds back the first column of a sweep until released
    bit       stream_hold    = 1'b0;

    // holds back this column of a sweep until set to -1
    int       hold_column    = -1;

    // ========================================================================
    // Scoreboard
    // ========================================================================

    logic [319:0] exp_code  [$];
    int           exp_sweep [$];
    int           exp_beat  [$];
    bit           exp_rin   [$];
    longint       accept_q  [$];

    logic [319:0] last_code;
    bit           last_code_valid   = 1'b0;
    int           latency           = 0;
    bit           latency_known     = 1'b0;
    int           last_strobe_sweep = -1;
    int           last_strobe_phase = -1;
    longint       last_strobe_cycle = 0;
    int           strobes_checked   = 0;
    int           beats_accepted    = 0;
    int           underruns_seen    = 0;
    int           abandoned_beats   = 0;
    int           pause_left        = 0;
    bit           idle_valid        = 1'b1;

    // ========================================================================
    // Polygon controller requests
    // ========================================================================

    bit       pc_pulse_pending   = 1'b0;
    int       pc_pulse_facet     = 0;
    int       pc_last_result     = REQ_ACCEPT;
    int       pc_hold_left       = 0;
    int       pc_hold_requests   = 0;
    bit       pc_window_request  = 1'b0;
    bit       pc_window_open     = 1'b0;
    int       pc_window_facet    = 0;
    bit       pc_window_pattern  = 1'b0;
    longint   pc_window_base     = 0;
    int       pc_window_prev     = -1;
    longint   pc_window_min_end  = 0;
    longint   pc_window_first    = 0;
    longint   pc_window_last     = 0;
    int       pc_window_requests = 0;
    longint   last_accept_lo     = -1000;
    longint   last_accept_hi     = -1000;

    // ========================================================================
    // APB statistics
    // ========================================================================

    int       apb_accesses      = 0;
    int       apb_min_cycles    = 1000;
    int       apb_max_cycles    = 0;
    real      last_access_start = 0.0;
    real      last_access_end   = 0.0;
    int       apb_edges_checked = 0;
    int       apb_completions   = 0;
    int       apb_chained       = 0;

    // ========================================================================
    // Reporting
    // ========================================================================

    function automatic void end_run();
        if (finished)
            return;
        finished = 1'b1;
        $display("INFO run %s: %0d sweeps, %0d strobes checked, %0d beats accepted, %0d underrun cycles, %0d beats abandoned by core resets",
                 test_name, sweeps_started, strobes_checked, beats_accepted, underruns_seen, abandoned_beats);
        if (latency_known)
            $display("INFO latency from an accepted beat to its strobe: %0d cycles", latency);
        if (apb_accesses > 0)
            $display("INFO %0d APB accesses, %0d to %0d pclk cycles each", apb_accesses, apb_min_cycles, apb_max_cycles);
        $display("INFO APB protocol checked at %0d pclk edges, %0d transfers completed, %0d of them followed at once by the next setup phase",
                 apb_edges_checked, apb_completions, apb_chained);
        $display("INFO %0d errors", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            // $finish exits 0 whatever its argument, so a failure ends in $fatal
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

    // ========================================================================
    // Random numbers
    // ========================================================================

    function automatic int unsigned rand32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic int rand_range(input int low, input int high);
        return low + int'(rand32() % (high - low + 1));
    endfunction

    function automatic int unsigned mix32(input int unsigned value);
        int unsigned x;
        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7feb352d;
        x = x ^ (x >> 15);
        x = x * 32'h846ca68b;
        x = x ^ (x >> 16);
        return x;
    endfunction

    function automatic int unsigned text_hash(input string text);
        int unsigned h;
        h = 32'h811c9dc5;
        for (int i = 0; i < text.len(); i++)
            h = (h ^ text[i]) * 32'h01000193;
        return h;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.941;
        clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
        clk_low  = clk_period - clk_high;
        forever begin
            #(clk_low) clk = 1'b1;
            #(clk_high) clk = 1'b0;
        end
    end

    // pclk phase differs between runs, and pclk is not a multiple of clk
    initial begin
        string name;
        int    run_seed;
        pclk = 1'b0;
        if (!$value$plusargs("test=%s", name))
            name = "none";
        if (!$value$plusargs("seed=%d", run_seed))
            run_seed = 1;
        pclk_phase = real'((text_hash(name) ^ (run_seed * 7919) ^ $urandom) % 10000) / 1000.0;
        #(pclk_phase);
        forever begin
            #(PCLK_HALF) pclk = 1'b1;
            #(PCLK_HALF) pclk = 1'b0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge pclk)
        pcycle <= pcycle + 1;

    initial begin
        forever begin
            #1000.0;
            if ($realtime > watchdog_ns) begin
                fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
                end_run();
            end
        end
    end

    // distance from time t to the nearest edge of clk
    function automatic real clk_edge_distance(input real t);
        real rise;
        real fall;
        rise = t - clk_low - $floor((t - clk_low) / clk_period) * clk_period;
        fall = t - $floor(t / clk_period) * clk_period;
        rise = (rise < clk_period - rise) ? rise : clk_period - rise;
        fall = (fall < clk_period - fall) ? fall : clk_period - fall;
        return (rise < fall) ? rise : fall;
    endfunction

    // Reset pins never move on a clk edge, so that edge counts from a pin
    // change are exact.
    task automatic clear_of_clk_edge();
        while (clk_edge_distance($realtime) < 0.06)
            #0.1;
    endtask

    // ========================================================================
    // Field clamps and addresses
    // ========================================================================

    function automatic int clamp_len(input int value);
        int cols;
        int tail;
        cols = value & 'hFFF;
        tail = (value >> 16) & 'hFFF;
        if (cols == 0)
            cols = 1;
        if (cols > 2048)
            cols = 2048;
        return (tail << 16) | cols;
    endfunction

    function automatic int clamp_mode(input int value);
        int fraction;
        fraction = value & 'h1FF;
        if (fraction > 256)
            fraction = 256;
        return (value & 'hF7000) | fraction;
    endfunction

    function automatic int saturate16(input int value);
        return (value > 65535) ? 65535 : value;
    endfunction

    function automatic int part_addr(input int group, input int word);
        return A_PARTITION + 'h100 * group + 4 * word;
    endfunction

    // ========================================================================
    // Register model access
    // ========================================================================

    function automatic void model_reset_registers();
        m_enable       = 0;
        m_pending      = 0;
        m_len_staged   = LEN_RESET;
        m_mode_staged  = MODE_RESET;
        m_len_commit   = LEN_RESET;
        m_mode_commit  = MODE_RESET;
        m_len_active   = 0;
        m_mode_active  = 0;
        m_active_known = 1'b1;
        m_facet_reg    = 0;
        m_facet_known  = 1'b1;
        m_prev_len_reg = 0;
        m_prev_cols    = 0;
        m_ignored      = 0;
        m_underrun     = 0;
        m_count        = 0;
        m_full_scale   = '0;
        m_full_unknown = '0;
        for (int b = 0; b < BEAMS; b++)
            full_set_time[b] = -1.0e9;
        for (int f = 0; f < 32; f++)
            m_facet_gain[f] = GAIN_UNITY;
        for (int b = 0; b < BEAMS; b++) begin
            m_beam_gain[b] = GAIN_UNITY;
            m_stagger[b]   = 0;
        end
        for (int g = 0; g < GROUPS; g++)
            for (int l = 0; l < MAX_LANES; l++) begin
                m_lane_cfg[g][l]   = 0;
                m_lane_start[g][l] = 0;
                m_lane_step[g][l]  = 0;
            end
    endfunction

    function automatic int model_part_read(input int group, input int word);
        int lane;
        if (word < 8)
            return m_beam_gain[8 * group + word];
        if (word < 16)
            return m_stagger[8 * group + word - 8];
        if (word >= 48)
            return 0;
        lane = (word - 16) / 4;
        if (lane >= nlanes)
            return 0;
        case ((word - 16) % 4)
            0:       return m_lane_cfg[group][lane];
            1:       return m_lane_start[group][lane];
            2:       return m_lane_step[group][lane];
            default: return 0;
        endcase
    endfunction

    // known is cleared where the value depends on timing the model can't see
    function automatic int model_read(input int addr, output bit known);
        int a;
        a = addr & 'hFFC;
        known = 1'b1;
        case (a)
            A_CTRL:          return m_enable;
            A_STATUS: begin
                known = 1'b0;
                return 0;
            end
            A_SWEEP_LEN:     return m_len_staged;
            A_SWEEP_MODE:    return m_mode_staged;
            A_ACTIVE_LEN: begin
                known = m_active_known;
                return m_len_active;
            end
            A_ACTIVE_MODE: begin
                known = m_active_known;
                return m_mode_active;
            end
            A_PREV_LEN:      return m_prev_len_reg;
            A_FACET: begin
                known = m_facet_known;
                return m_facet_reg;
            end
            A_START_IGNORED: return m_ignored;
            A_UNDERRUN:      return m_underrun;
            A_SWEEP_COUNT:   return m_count;
            A_FULL_SCALE_LOW:  return int'(m_full_scale[15:0]);
            A_FULL_SCALE_HIGH: return int'(m_full_scale[31:16]);
            default: ;
        endcase
        if (a >= A_FACET_GAIN && a < A_FACET_GAIN + 'h80)
            return m_facet_gain[(a - A_FACET_GAIN) / 4];
        if (a >= A_PARTITION && a < A_PARTITION + 'h400)
            return model_part_read((a - A_PARTITION) / 'h100, (a / 4) % 64);
        return 0;
    endfunction

    function automatic void model_write(input int addr, input int data);
        int a;
        int group;
        int word;
        int lane;
        int value;
        a = addr & 'hFFC;
        case (a)
            A_CTRL: begin
                m_enable      = data & 1;
                m_len_commit  = m_len_staged;
                m_mode_commit = m_mode_staged;
                m_pending     = 1;
            end
            A_SWEEP_LEN:     m_len_staged  = clamp_len(data);
            A_SWEEP_MODE:    m_mode_staged = clamp_mode(data);
            A_START_IGNORED: m_ignored     = 0;
            A_UNDERRUN:      m_underrun    = 0;
            A_SWEEP_COUNT:   m_count       = 0;
            default: ;
        endcase
        if (a >= A_FACET_GAIN && a < A_FACET_GAIN + 'h80)
            m_facet_gain[(a - A_FACET_GAIN) / 4] = data & 'hFFF;
        if (a >= A_PARTITION && a < A_PARTITION + 'h400) begin
            group = (a - A_PARTITION) / 'h100;
            word  = (a / 4) % 64;
            if (word < 8) begin
                m_beam_gain[8 * group + word] = data & 'hFFF;
            end else if (word < 16) begin
                value = data & 'h7FF;
                m_stagger[8 * group + word - 8] = (value > 2000) ? 2000 : value;
            end else if (word < 48) begin
                lane = (word - 16) / 4;
                if (lane < nlanes) begin
                    case ((word - 16) % 4)
                        0: m_lane_cfg[group][lane] = data & 'h107;
                        1: begin
                            value = data & 'h1FF;
                            m_lane_start[group][lane] = (value > 256) ? 256 : value;
                        end
                        2: m_lane_step[group][lane] = data & 'hFFFF;
                        default: ;
                    endcase
                end
            end
        end
    endfunction

    // ========================================================================
    // Full-scale flags
    // ========================================================================

    function automatic bit full_scale_address(input int addr);
        return (addr & 'hFFC) == A_FULL_SCALE_LOW || (addr & 'hFFC) == A_FULL_SCALE_HIGH;
    endfunction

    function automatic int full_scale_base(input int addr);
        return ((addr & 'hFFC) == A_FULL_SCALE_LOW) ? 0 : 16;
    endfunction

    // A clearing write acts in some core cycle between its setup phase and
    // apb_pready. Each flag written as 1 is judged by the last saturating
    // strobe of its beam, and one in between is left open until it is read.
    function automatic void full_scale_clear(input int addr, input int data, input real setup_begin,
                                             input real ready_edge);
        int beam;
        for (int k = 0; k < 16; k++) begin
            if (!data[k])
                continue;
            beam = full_scale_base(addr) + k;
            if (full_set_time[beam] > ready_edge) begin
                m_full_scale[beam]   = 1'b1;
                m_full_unknown[beam] = 1'b0;
            end else if (full_set_time[beam] + clk_period <= setup_begin) begin
                m_full_scale[beam]   = 1'b0;
                m_full_unknown[beam] = 1'b0;
            end else begin
                m_full_scale[beam]   = 1'b0;
                m_full_unknown[beam] = 1'b1;
            end
        end
    endfunction

    // A flag certainly set when the read began must read 1, and a flag that
    // no saturating strobe could have set must read 0. An open flag with no
    // strobe since takes the value read.
    function automatic void full_scale_check(input int addr, input int rdata, input string name,
                                             input bit [31:0] certain_before, input bit [31:0] possible_before,
                                             input bit [31:0] unknown_before, input int sets_before [BEAMS],
                                             input bit reset_near);
        int        base;
        bit [15:0] certain;
        bit [15:0] possible;
        bit [15:0] lost;
        bit [15:0] extra;
        base     = full_scale_base(addr);
        certain  = reset_near ? 16'h0 : certain_before[base +: 16];
        possible = possible_before[base +: 16] | m_full_scale[base +: 16] | m_full_unknown[base +: 16];
        lost     = certain & ~rdata[15:0];
        extra    = rdata[15:0] & ~possible;
        if (rdata[31:16] != 0)
            fail($sformatf("%s (0x%03h) read 0x%08h, bits 31..16 not zero", name, addr, rdata));
        if (lost != 0)
            fail($sformatf("%s (0x%03h) read 0x%08h, flags 0x%04h lost (set before the read: 0x%04h)",
                           name, addr, rdata, lost, certain));
        if (extra != 0)
            fail($sformatf("%s (0x%03h) read 0x%08h, flags 0x%04h set without a code of %0d (possible: 0x%04h)",
                           name, addr, rdata, extra, CODE_FULL, possible));
        for (int k = 0; k < 16; k++) begin
            if (m_full_unknown[base + k] && unknown_before[base + k] && full_sets[base + k] == sets_before[base + k]) begin
                m_full_scale[base + k]   = rdata[k];
                m_full_unknown[base + k] = 1'b0;
            end
        end
    endfunction

    // ========================================================================
    // Reference model of the beat arithmetic
    // ========================================================================

    function automatic int pixel(input int id, input int column, input int line);
        int unsigned h;
        if (sw_pix_mode[id] == PIX_CONSTANT)
            return sw_pix_seed[id] & 255;
        if (sw_pix_mode[id] == PIX_SINGLE)
            return (column == 0) ? sw_pix_seed[id] & 255 : 0;
        h = mix32(sw_pix_seed[id] ^ ((column * 16 + line) * 32'h9e3779b9));
        case (h[11:8])
            4'd0:    return 255;
            4'd1:    return 0;
            default: return int'(h[7:0]);
        endcase
    endfunction

    function automatic logic [127:0] column_data(input int id, input int column);
        logic [127:0] data;
        for (int i = 0; i < LINES; i++)
            data[8 * i +: 8] = 8'(pixel(id, column, i));
        return data;
    endfunction

    // beam b takes line j of its group, fresh or buffered as DIRECTION routes
    function automatic int dose(input int beam, input bit direction, input int column);
        int  group;
        int  line;
        bit  fresh;
        group = beam / 8;
        line  = (group % 2) * 8 + beam % 8;
        fresh = direction ? (group < 2) : (group >= 2);
        return fresh ? fresh_share[column][line] : buffered_share[column][line];
    endfunction

    // Takes the committed settings, computes every beat's codes of the sweep
    // and stores its second shares for the next one.
    function automatic void accept_sweep(input longint edge_number, input int facet, input bit facet_known);
        int           id;
        int           cols;
        int           tail;
        int           fraction;
        int           seam;
        int           total;
        bit           direction;
        bit           first;
        bit           flush;
        int           combined [BEAMS];
        int           delay    [BEAMS];
        int           lane_of  [BEAMS];
        int           ramp     [BEAMS];
        int           step     [BEAMS];
        logic [319:0] code;

        if (sweeps_started >= MAX_SWEEPS) begin
            fail("bench: sweep table full");
            return;
        end
        id = sweeps_started;
        sweeps_started++;

        cols      = m_len_commit & 'hFFF;
        tail      = (m_len_commit >> 16) & 'hFFF;
        fraction  = m_mode_commit & 'h1FF;
        direction = (m_mode_commit & MODE_DIRECTION) != 0;
        first     = (m_mode_commit & MODE_FIRST) != 0;
        flush     = (m_mode_commit & MODE_FLUSH) != 0;
        seam      = (m_mode_commit >> 16) & 'hF;
        total     = cols + tail;

        sw_cols[id]        = cols;
        sw_tail[id]        = tail;
        sw_total[id]       = total;
        sw_mode[id]        = m_mode_commit;
        sw_flush[id]       = flush;
        sw_taken[id]       = 0;
        sw_strobes[id]     = 0;
        sw_abandoned[id]   = 1'b0;
        sw_accept_edge[id] = edge_number;
        sw_first_take[id]  = -1;
        sw_done_cycle[id]  = -1;
        sw_first_act[id]   = -1;
        sw_last_act[id]    = -1;
        sw_pix_mode[id]    = next_pix_mode;
        sw_pix_seed[id]    = next_pix_seed;
        sw_gap_pct[id]     = next_gap_pct;
        sw_pause_col[id]   = next_pause_col;
        sw_pause_len[id]   = next_pause_len;
        sw_pause_done[id]  = 1'b0;

        // pass splitter and pass buffer
        for (int n = 0; n < cols; n++) begin
            for (int i = 0; i < LINES; i++) begin
                int p;
                int share;
                p     = flush ? 0 : pixel(id, n, i);
                share = (p * fraction + 128) >> 8;
                fresh_share[n][i]    = share;
                buffered_share[n][i] = (first || n >= m_prev_cols) ? 0 : int'(pass_buffer[n][i]);
                pass_buffer[n][i]    = 8'(p - share);
            end
        end

        // per-beam settings of this sweep
        for (int b = 0; b < BEAMS; b++) begin
            int g;
            g = b / 8;
            combined[b] = (m_beam_gain[b] * m_facet_gain[facet] + 1024) >> 11;
            delay[b]    = 16 + m_stagger[b];
            lane_of[b]  = -1;
            if (seam[g]) begin
                for (int l = 0; l < nlanes; l++) begin
                    if (lane_of[b] < 0 && (m_lane_cfg[g][l] & 'h100) != 0 && (m_lane_cfg[g][l] & 7) == b % 8)
                        lane_of[b] = l;
                end
            end
            ramp[b] = 0;
            step[b] = 0;
            if (lane_of[b] >= 0) begin
                ramp[b] = m_lane_start[g][lane_of[b]] * 256;
                step[b] = int'($signed(16'(m_lane_step[g][lane_of[b]])));
            end
        end

        // line delay, seam blend and gain for every beat
        for (int n = 0; n < total; n++) begin
            for (int b = 0; b < BEAMS; b++) begin
                int y;
                int c;
                y = 0;
                if (n >= delay[b]) begin
                    if (n - delay[b] < cols)
                        y = dose(b, direction, n - delay[b]);
                    if (lane_of[b] >= 0) begin
                        y = (y * (ramp[b] >> 8) + 128) >> 8;
                        ramp[b] = ramp[b] + step[b];
                        if (ramp[b] < 0)
                            ramp[b] = 0;
                        if (ramp[b] > 65536)
                            ramp[b] = 65536;
                    end
                end
                c = (y * combined[b] + 256) >> 9;
                if (c > 1023)
                    c = 1023;
                code[10 * b +: 10] = 10'(c);
            end
            exp_code.push_back(code);
            exp_sweep.push_back(id);
            exp_beat.push_back(n);
            exp_rin.push_back(!flush && n < cols);
        end

        // registers that follow an accepted request
        m_prev_len_reg = m_prev_cols;
        m_prev_cols    = cols;
        m_len_active   = m_len_commit;
        m_mode_active  = m_mode_commit;
        m_active_known = 1'b1;
        m_facet_reg    = facet;
        m_facet_known  = facet_known;
        m_pending      = 0;
        m_count        = saturate16(m_count + 1);
        last_accept_lo = edge_number;
        last_accept_hi = edge_number;
    endfunction

    function automatic void model_core_reset();
        abandoned_beats += exp_code.size();
        exp_code.delete();
        exp_sweep.delete();
        exp_beat.delete();
        exp_rin.delete();
        accept_q.delete();
        for (int id = 0; id < sweeps_started; id++)
            if (sw_strobes[id] < sw_total[id])
                sw_abandoned[id] = 1'b1;
        model_reset_registers();
        core_flushed      = 1'b1;
        core_acted        = 1'b1;
        last_code_valid   = 1'b0;
        pause_left        = 0;
        pc_window_open    = 1'b0;
        pc_window_request = 1'b0;
        pc_hold_left      = 0;
        last_accept_lo    = -1000;
        last_accept_hi    = -1000;
        last_strobe_sweep = -1;
    endfunction

    // ========================================================================
    // Sweep state seen from the ports
    // ========================================================================

    function automatic int newest_sweep();
        if (sweeps_started == 0)
            return -1;
        if (sw_abandoned[sweeps_started - 1])
            return -1;
        return sweeps_started - 1;
    endfunction

    // Beats leave the sequencer at least one cycle before their strobes and
    // no more than MAX_LATENCY cycles before them.
    function automatic bit certainly_busy();
        int id;
        id = newest_sweep();
        if (id < 0)
            return 1'b0;
        if (!sw_flush[id] && sw_taken[id] < sw_cols[id])
            return 1'b1;
        return (sw_total[id] - sw_strobes[id]) > MAX_LATENCY;
    endfunction

    function automatic bit certainly_idle();
        int id;
        id = newest_sweep();
        if (pc_window_open)
            return 1'b0;
        if (id < 0)
            return 1'b1;
        return sw_strobes[id] == sw_total[id] && cycle >= sw_done_cycle[id] + 4;
    endfunction

    function automatic int busy_state();
        if (certainly_busy())
            return 1;
        if (certainly_idle())
            return 0;
        return -1;
    endfunction

    function automatic int raster_sweep();
        int id;
        id = newest_sweep();
        if (id < 0 || sw_flush[id] || sw_taken[id] >= sw_cols[id])
            return -1;
        return id;
    endfunction

    function automatic bit core_quiet();
        if (!core_acted)
            return 1'b0;
        if (!rst_n)
            return (cycle - core_fall_cycle) >= 4;
        return (cycle - core_rise_cycle) <= 2;
    endfunction

    function automatic bit core_settled();
        return rst_n && core_acted && (cycle - core_rise_cycle) >= 6;
    endfunction

    // outcome of a start request sampled at edge_number
    function automatic int start_decision(input longint edge_number);
        if (!rst_n)
            return ((cycle - core_fall_cycle) >= 3) ? REQ_UNCOUNTED : REQ_AMBIGUOUS;
        if (edge_number - core_rise_cycle <= 2)
            return REQ_UNCOUNTED;
        if (edge_number - core_rise_cycle <= 4)
            return REQ_AMBIGUOUS;
        if (m_enable == 0)
            return REQ_IGNORE;
        if (edge_number - last_accept_lo < START_GAP)
            return REQ_IGNORE;
        if (edge_number - last_accept_hi < START_GAP)
            return REQ_AMBIGUOUS;
        if (certainly_busy())
            return REQ_IGNORE;
        if (certainly_idle())
            return REQ_ACCEPT;
        return REQ_AMBIGUOUS;
    endfunction

    // ========================================================================
    // Core clock side, once a cycle at the falling edge
    // ========================================================================

    // Inputs change at the falling edge and outputs are read there, so that
    // a value seen here is the one the next rising edge samples.
    always @(negedge clk)
        if (!finished)
            core_tick();

    function automatic void core_tick();
        bit quiet;

        if (!rst_n && !core_flushed && (cycle - core_fall_cycle) >= 3)
            model_core_reset();
        quiet = core_quiet();

        if (core_acted) begin
            if ($isunknown(rin_ready))
                fail("rin_ready is unknown after reset");
            if ($isunknown(mod_strobe))
                fail("mod_strobe is unknown after reset");
            if (quiet && mod_strobe === 1'b1)
                fail("mod_strobe high during a core reset");
            if (quiet && rin_ready === 1'b1)
                fail("rin_ready high during a core reset");
        end

        observe_strobe(quiet);
        drive_rasterizer(quiet);
        drive_polygon();
    endfunction

    function automatic void observe_strobe(input bit quiet);
        int           id;
        int           beat;
        bit           from_rin;
        int           phase;
        int           shown;
        logic [319:0] code;
        string        text;

        if (!core_acted || quiet)
            return;

        if (mod_strobe !== 1'b1) begin
            if (last_code_valid && rst_n && mod_code !== last_code) begin
                fail("mod_code changed while mod_strobe was low");
                last_code = mod_code;
            end
            return;
        end

        last_code       = mod_code;
        last_code_valid = 1'b1;
        if (exp_code.size() == 0) begin
            fail("mod_strobe with no outstanding beat");
            return;
        end

        id       = exp_sweep.pop_front();
        beat     = exp_beat.pop_front();
        code     = exp_code.pop_front();
        from_rin = exp_rin.pop_front();
        strobes_checked++;

        // flags set at the end of this cycle
        for (int b = 0; b < BEAMS; b++) begin
            if (code[10 * b +: 10] == CODE_FULL) begin
                m_full_scale[b]   = 1'b1;
                m_full_unknown[b] = 1'b0;
                full_set_time[b]  = $realtime - clk_high;
                full_sets[b]++;
            end
        end

        // codes of every beam
        if (mod_code !== code) begin
            shown = 0;
            text  = "";
            for (int b = 0; b < BEAMS; b++) begin
                if (mod_code[10 * b +: 10] !== code[10 * b +: 10]) begin
                    if (shown < 3)
                        text = {text, $sformatf(" beam %0d expected %0d got %0d;", b,
                                                code[10 * b +: 10], mod_code[10 * b +: 10])};
                    shown++;
                end
            end
            fail($sformatf("sweep %0d beat %0d: %0d beams wrong:%s", id, beat, shown, text));
        end

        // fixed latency of rasterizer beats
        if (from_rin) begin
            if (accept_q.size() == 0) begin
                fail($sformatf("sweep %0d beat %0d: strobe before the beat was accepted", id, beat));
            end else begin
                longint accepted;
                accepted = accept_q.pop_front();
                if (!latency_known) begin
                    latency       = int'(cycle - accepted);
                    latency_known = 1'b1;
                end else if (cycle - accepted != latency) begin
                    fail($sformatf("sweep %0d beat %0d: latency %0d cycles, first beat had %0d",
                                   id, beat, cycle - accepted, latency));
                end
            end
        end

        // sequencer beats leave at one a cycle
        phase = (beat < sw_cols[id]) ? (sw_flush[id] ? 1 : 0) : 2;
        if (phase != 0 && id == last_strobe_sweep && phase == last_strobe_phase
                && cycle != last_strobe_cycle + 1)
            fail($sformatf("sweep %0d beat %0d: sequencer beat strobed %0d cycles after the one before",
                           id, beat, cycle - last_strobe_cycle));
        if (phase == 0) begin
            if (sw_first_act[id] < 0)
                sw_first_act[id] = cycle;
            sw_last_act[id] = cycle;
        end
        last_strobe_sweep = id;
        last_strobe_phase = phase;
        last_strobe_cycle = cycle;

        sw_strobes[id]++;
        if (sw_strobes[id] == sw_total[id])
            sw_done_cycle[id] = cycle;
    endfunction

    function automatic void drive_rasterizer(input bit quiet);
        int           id;
        bit           valid;
        bit           ready;
        logic [127:0] data;

        id = raster_sweep();
        data = {rand32(), rand32(), rand32(), rand32()};
        if (id >= 0) begin
            if (stream_hold || sw_taken[id] == hold_column) begin
                valid = 1'b0;
            end else if (pause_left > 0) begin
                valid = 1'b0;
                pause_left--;
            end else if (sw_taken[id] == sw_pause_col[id] && !sw_pause_done[id] && sw_pause_len[id] > 0) begin
                sw_pause_done[id] = 1'b1;
                pause_left        = sw_pause_len[id] - 1;
                valid             = 1'b0;
            end else begin
                valid = (sw_gap_pct[id] == 0) || (int'(rand32() % 100) >= sw_gap_pct[id]);
            end
            if (valid)
                data = column_data(id, sw_taken[id]);
        end else begin
            valid = idle_valid;
        end

        ready = (rin_ready === 1'b1);
        if (core_acted && ready && !quiet) begin
            if (id < 0) begin
                fail("rin_ready high outside the active phase of a sweep");
            end else if (valid) begin
                accept_q.push_back(cycle + 1);
                if (sw_taken[id] == 0)
                    sw_first_take[id] = cycle + 1;
                sw_taken[id]++;
                beats_accepted++;
            end else begin
                m_underrun = saturate16(m_underrun + 1);
                underruns_seen++;
            end
        end

        rin_valid = valid;
        rin_data  = data;
    endfunction

    // The register port can't align a CTRL write with a start request, so a
    // request placed near one is taken with the model's committed set of the
    // moment and the state before it is kept. race_retake() computes the sweep
    // again with the other set once its registers have been read.
    bit       race_armed        = 1'b0;
    int       race_id           = -1;
    int       race_facet        = 0;
    bit [7:0] race_buffer       [MAX_COLUMNS][LINES];
    int       race_prev_cols    = 0;
    int       race_prev_len     = 0;
    int       race_count        = 0;
    int       race_len_active   = 0;
    int       race_mode_active  = 0;
    bit       race_active_known = 1'b0;
    int       race_facet_reg    = 0;
    bit       race_facet_known  = 1'b0;
    longint   race_accept_lo    = 0;
    longint   race_accept_hi    = 0;

    function automatic void race_save();
        race_buffer       = pass_buffer;
        race_prev_cols    = m_prev_cols;
        race_prev_len     = m_prev_len_reg;
        race_count        = m_count;
        race_len_active   = m_len_active;
        race_mode_active  = m_mode_active;
        race_active_known = m_active_known;
        race_facet_reg    = m_facet_reg;
        race_facet_known  = m_facet_known;
        race_accept_lo    = last_accept_lo;
        race_accept_hi    = last_accept_hi;
    endfunction

    function automatic void race_retake(input int len, input int mode);
        int id;
        int len_now;
        int mode_now;
        id = race_id;
        if (id != sweeps_started - 1 || sw_taken[id] != 0 || sw_strobes[id] != 0
                || exp_sweep.size() < sw_total[id]) begin
            fail("bench: the sweep near the CTRL write moved on before its set was known");
            return;
        end
        for (int n = 0; n < sw_total[id]; n++) begin
            void'(exp_code.pop_back());
            void'(exp_sweep.pop_back());
            void'(exp_beat.pop_back());
            void'(exp_rin.pop_back());
        end
        pass_buffer    = race_buffer;
        m_prev_cols    = race_prev_cols;
        m_prev_len_reg = race_prev_len;
        m_count        = race_count;
        m_len_active   = race_len_active;
        m_mode_active  = race_mode_active;
        m_active_known = race_active_known;
        m_facet_reg    = race_facet_reg;
        m_facet_known  = race_facet_known;
        last_accept_lo = race_accept_lo;
        last_accept_hi = race_accept_hi;
        sweeps_started = id;

        next_pix_mode  = sw_pix_mode[id];
        next_pix_seed  = sw_pix_seed[id];
        next_gap_pct   = sw_gap_pct[id];
        next_pause_col = sw_pause_col[id];
        next_pause_len = sw_pause_len[id];
        len_now        = m_len_commit;
        mode_now       = m_mode_commit;
        m_len_commit   = len;
        m_mode_commit  = mode;
        accept_sweep(sw_accept_edge[id], race_facet, 1'b1);
        m_len_commit   = len_now;
        m_mode_commit  = mode_now;
    endfunction

    function automatic void take_request(input longint edge_number, input int facet);
        pc_last_result = start_decision(edge_number);
        case (pc_last_result)
            REQ_ACCEPT: begin
                if (race_armed)
                    race_save();
                accept_sweep(edge_number, facet, 1'b1);
                if (race_armed) begin
                    race_armed = 1'b0;
                    race_id    = sweeps_started - 1;
                    race_facet = facet;
                end
            end
            REQ_IGNORE:    m_ignored = saturate16(m_ignored + 1);
            REQ_AMBIGUOUS: fail($sformatf("bench: start request at edge %0d has no certain outcome", edge_number));
            default: ;
        endcase
    endfunction

    function automatic void drive_polygon();
        longint edge_number;
        bit     start;
        int     facet;
        int     prev;

        edge_number = cycle + 1;
        start = 1'b0;
        facet = int'(rand32() % 32);

        if (pc_pulse_pending) begin
            start = 1'b1;
            facet = pc_pulse_facet;
            pc_pulse_pending = 1'b0;
            take_request(edge_number, facet);
        end else if (pc_hold_left > 0) begin
            start = 1'b1;
            facet = pc_pulse_facet;
            pc_hold_left--;
            pc_hold_requests++;
            take_request(edge_number, facet);
        end else if (pc_window_request || pc_window_open) begin
            start = 1'b1;
            facet = pc_window_pattern ? int'((edge_number - pc_window_base) % 32) : pc_window_facet;
            if (pc_window_request) begin
                pc_window_request  = 1'b0;
                pc_window_open     = 1'b1;
                pc_window_first    = edge_number;
                pc_window_requests = 0;
                accept_sweep(edge_number, pc_window_facet, !pc_window_pattern);
                pc_window_open     = 1'b1;
            end
            pc_window_requests++;
            pc_window_last = edge_number;
            prev = pc_window_prev;
            if (edge_number >= pc_window_min_end
                    && (prev < 0 || sw_abandoned[prev]
                        || (sw_strobes[prev] == sw_total[prev] && cycle >= sw_done_cycle[prev] + 4))) begin
                pc_window_open = 1'b0;
                sw_accept_edge[sweeps_started - 1] = pc_window_last;
                m_ignored      = saturate16(m_ignored + pc_window_requests - 1);
                last_accept_lo = pc_window_first;
                last_accept_hi = pc_window_last;
            end
        end

        pc_start = start;
        pc_facet = 5'(facet);
    endfunction

    // ========================================================================
    // Register port side
    // ========================================================================

    always @(negedge pclk)
        if (!finished)
            port_tick();

    function automatic void port_tick();
        bit quiet;
        if (!presetn && !port_acted && (pcycle - port_fall_pcycle) >= 3)
            port_acted = 1'b1;
        if (!port_acted)
            return;
        if ($isunknown(apb_pready))
            fail("apb_pready is unknown after reset");
        if ($isunknown(apb_pslverr))
            fail("apb_pslverr is unknown after reset");
        if (!presetn)
            quiet = (pcycle - port_fall_pcycle) >= 4;
        else
            quiet = (pcycle - port_rise_pcycle) <= 2;
        if (quiet && (apb_pready === 1'b1 || apb_pslverr === 1'b1))
            fail("apb_pready or apb_pslverr high during a register-port reset");
    endfunction

    // time at which the last core reset ended, or far ahead while it lasts
    function automatic real core_reset_end();
        if (!rst_n || core_rise_time < core_fall_time)
            return 1.0e12;
        if (core_end_time >= core_rise_time)
            return core_end_time;
        return core_rise_time + 2.0 * clk_period;
    endfunction

    // apb_pslverr of an access, judged against the last core reset
    function automatic int pslverr_expected(input real t_start, input real t_end);
        real reset_from;
        real reset_to;
        if (core_resets == 0)
            return ERR_NEVER;
        reset_from = core_fall_time + 2.0 * clk_period;
        reset_to   = core_reset_end();
        if (t_end < reset_from)
            return ERR_NEVER;
        if (t_start > reset_to + RESET_WINDOW)
            return ERR_NEVER;
        if (t_start > reset_to)
            return ERR_AFTER_RESET;
        if (t_start <= reset_to - CROSSING_GRACE && t_end >= reset_from + CROSSING_GRACE)
            return ERR_ALWAYS;
        return ERR_EITHER;
    endfunction

    localparam int CMD_WRITE  = 0;
    localparam int CMD_READ   = 1;
    localparam int CMD_CHECK  = 2;
    localparam int CMD_EXPECT = 3;
    localparam int CMD_STATUS = 4;
    localparam int CMD_BURST  = 5;

    localparam int BURST_MAX  = 64;

    bit    apb_request    = 1'b0;
    int    apb_cmd        = CMD_READ;
    bit    apb_req_raw    = 1'b0;
    int    apb_req_addr   = 0;
    int    apb_req_wdata  = 0;
    string apb_req_name   = "";
    int    apb_rsp_rdata  = 0;
    bit    apb_rsp_slverr = 1'b0;
    int    apb_rsp_expect = 0;
    int    apb_rsp_waits  = 0;
    bit    apb_rsp_early  = 1'b0;

    // transfers of one burst, issued with apb_psel held high between them
    int    burst_count    = 0;
    bit    burst_write    [BURST_MAX];
    int    burst_addr     [BURST_MAX];
    int    burst_data     [BURST_MAX];
    int    burst_waits    [BURST_MAX];
    bit    burst_early    [BURST_MAX];

    // Setup phases longer than one cycle are not APB. Set only by the
    // +apb_setup_cycles fault plusarg, to show the protocol check failing.
    int    apb_setup_cycles = 1;

    // APB master. The access phase lasts until apb_pready is seen high, and
    // the response is judged against the model unless the request is raw.
    initial begin
        real         t_setup;
        real         t_end;
        int          waited;
        bit          write;
        string       kind;
        int          model_value;
        bit          known;
        int          busy_before;
        int          busy_after;
        int          pending_before;
        int          sweeps_before;
        int          transfers;
        int          command;
        bit          raw;
        int          addr;
        int          wdata;
        string       name;
        logic [31:0] first_wait_rdata;
        bit   [31:0] full_certain;
        bit   [31:0] full_possible;
        bit   [31:0] full_open;
        int          full_sets_before [BEAMS];

        forever begin
            while (!apb_request)
                @(negedge pclk);
            transfers = (apb_cmd == CMD_BURST) ? burst_count : 1;

            for (int k = 0; k < transfers; k++) begin
                if (apb_cmd == CMD_BURST) begin
                    command = burst_write[k] ? CMD_WRITE : CMD_CHECK;
                    raw     = 1'b0;
                    addr    = burst_addr[k];
                    wdata   = burst_write[k] ? burst_data[k] : 0;
                    name    = $sformatf("burst transfer %0d", k);
                end else begin
                    command = apb_cmd;
                    raw     = apb_req_raw;
                    addr    = apb_req_addr;
                    wdata   = apb_req_wdata;
                    name    = apb_req_name;
                end
                write          = (command == CMD_WRITE);
                kind           = write ? "write" : "read";
                model_value    = model_read(addr, known);
                busy_before    = busy_state();
                pending_before = m_pending;
                sweeps_before  = sweeps_started;
                full_certain   = m_full_scale & ~m_full_unknown;
                full_possible  = m_full_scale | m_full_unknown;
                full_open      = m_full_unknown;
                full_sets_before = full_sets;

                // setup phase
                apb_psel    = 1'b1;
                apb_penable = 1'b0;
                apb_pwrite  = write;
                apb_paddr   = 12'(addr);
                apb_pwdata  = wdata;
                t_setup     = $realtime + PCLK_HALF;
                for (int s = 1; s < apb_setup_cycles; s++)
                    @(negedge pclk);

                // access phase, with the read data of the first wait state kept
                @(negedge pclk);
                apb_penable      = 1'b1;
                waited           = 0;
                first_wait_rdata = apb_prdata;
                while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
                    @(negedge pclk);
                    waited++;
                end
                if (waited >= APB_TIMEOUT)
                    fail($sformatf("APB %s of 0x%03h: no apb_pready after %0d cycles", kind, addr, waited));
                apb_rsp_rdata  = apb_prdata;
                apb_rsp_slverr = (apb_pslverr === 1'b1);
                apb_rsp_waits  = waited;
                apb_rsp_early  = waited > 0 && first_wait_rdata !== apb_prdata;
                if (!write && $isunknown(apb_prdata))
                    fail($sformatf("APB read of 0x%03h: apb_prdata unknown", addr));
                t_end = $realtime + PCLK_HALF;

                // The next transfer of a burst starts its setup phase here,
                // in the cycle right after this one completed.
                @(negedge pclk);
                if (k + 1 == transfers) begin
                    apb_psel    = 1'b0;
                    apb_penable = 1'b0;
                    apb_pwrite  = 1'b0;
                    apb_paddr   = 12'(rand32());
                    apb_pwdata  = rand32();
                end

                // an access held through a register-port reset starts after it
                last_access_start = t_setup;
                if (port_func_time > t_setup && port_func_time < t_end)
                    last_access_start = port_func_time;
                last_access_end = t_end;
                apb_accesses++;
                if (waited + 2 < apb_min_cycles)
                    apb_min_cycles = waited + 2;
                if (waited + 2 > apb_max_cycles)
                    apb_max_cycles = waited + 2;

                // response against the model
                apb_rsp_expect = pslverr_expected(last_access_start, last_access_end);
                if (!raw) begin
                    if (apb_rsp_expect == ERR_NEVER && apb_rsp_slverr)
                        fail($sformatf("APB %s of 0x%03h ended with apb_pslverr outside a core reset (access %0.1f to %0.1f ns, last core reset pin low %0.1f to %0.1f ns, reset ended %0.1f ns)",
                                       kind, addr, last_access_start, last_access_end,
                                       core_fall_time, core_rise_time, core_end_time));
                    if (apb_rsp_expect == ERR_ALWAYS && !apb_rsp_slverr)
                        fail($sformatf("APB %s of 0x%03h overlapped a core reset but ended without apb_pslverr",
                                       kind, addr));
                    if (apb_rsp_slverr && !write && apb_rsp_rdata != 0)
                        fail($sformatf("APB read of 0x%03h with apb_pslverr returned 0x%08h, not zero",
                                       addr, apb_rsp_rdata));
                    if (write && !apb_rsp_slverr && (apb_rsp_expect == ERR_NEVER || apb_rsp_expect == ERR_AFTER_RESET)) begin
                        if (full_scale_address(addr))
                            full_scale_clear(addr, wdata, t_setup - PCLK_PERIOD, t_end);
                        else
                            model_write(addr, wdata);
                    end
                end

                // read data
                if (!apb_rsp_slverr) begin
                    case (command)
                        CMD_CHECK:
                            if (full_scale_address(addr))
                                full_scale_check(addr, apb_rsp_rdata, name, full_certain, full_possible, full_open,
                                                 full_sets_before, apb_rsp_expect != ERR_NEVER);
                            else if (known && apb_rsp_rdata != model_value)
                                fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h",
                                               name, addr, apb_rsp_rdata, model_value));
                        CMD_EXPECT:
                            if (apb_rsp_rdata != wdata)
                                fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h",
                                               name, addr, apb_rsp_rdata, wdata));
                        CMD_STATUS: begin
                            // judged only where BUSY can't change during the access
                            busy_after = busy_state();
                            if (busy_before < 0 || busy_before != busy_after || sweeps_before != sweeps_started)
                                fail($sformatf("bench: STATUS read %s at an uncertain time", name));
                            else if (apb_rsp_rdata != (pending_before << 1 | busy_before))
                                fail($sformatf("STATUS %s read 0x%08h, expected BUSY %0d PENDING %0d",
                                               name, apb_rsp_rdata, busy_before, pending_before));
                        end
                        default: ;
                    endcase
                end

                if (apb_cmd == CMD_BURST) begin
                    burst_waits[k] = apb_rsp_waits;
                    burst_early[k] = apb_rsp_early;
                end
            end
            apb_request = 1'b0;
        end
    end

    task automatic apb_command(input int command, input bit raw, input int addr, input int value,
                               input string name);
        apb_cmd       = command;
        apb_req_raw   = raw;
        apb_req_addr  = addr;
        apb_req_wdata = value;
        apb_req_name  = name;
        apb_request   = 1'b1;
        wait (!apb_request);
    endtask

    task automatic apb_op(input bit write, input int addr, input int wdata,
                          output int rdata, output bit slverr, output int expected);
        apb_command(write ? CMD_WRITE : CMD_READ, 1'b0, addr, wdata, "");
        rdata    = apb_rsp_rdata;
        slverr   = apb_rsp_slverr;
        expected = apb_rsp_expect;
    endtask

    task automatic reg_write(input int addr, input int data);
        apb_command(CMD_WRITE, 1'b0, addr, data, "");
    endtask

    task automatic reg_read(input int addr, output int data);
        apb_command(CMD_READ, 1'b0, addr, 0, "");
        data = apb_rsp_rdata;
    endtask

    task automatic reg_expect(input int addr, input int value, input string name);
        apb_command(CMD_EXPECT, 1'b0, addr, value, name);
    endtask

    task automatic reg_check(input int addr, input string name);
        apb_command(CMD_CHECK, 1'b0, addr, 0, name);
    endtask

    task automatic status_check(input string where);
        apb_command(CMD_STATUS, 1'b0, A_STATUS, 0, where);
    endtask

    task automatic counters_check();
        reg_check(A_START_IGNORED, "START_IGNORED");
        reg_check(A_UNDERRUN, "UNDERRUN");
        reg_check(A_SWEEP_COUNT, "SWEEP_COUNT");
        full_scale_check_both("");
    endtask

    task automatic full_scale_check_both(input string where);
        reg_check(A_FULL_SCALE_LOW, {"FULL_SCALE_LOW", where});
        reg_check(A_FULL_SCALE_HIGH, {"FULL_SCALE_HIGH", where});
    endtask

    function automatic void burst_clear();
        burst_count = 0;
    endfunction

    function automatic void burst_add(input bit write, input int addr, input int data);
        if (burst_count >= BURST_MAX) begin
            fail("bench: burst table full");
            return;
        end
        burst_write[burst_count] = write;
        burst_addr[burst_count]  = addr;
        burst_data[burst_count]  = data;
        burst_count++;
    endfunction

    // Every read of a burst is checked against the model as it stands after
    // the transfers before it.
    task automatic burst_run();
        apb_command(CMD_BURST, 1'b0, 0, 0, "");
    endtask

    // ========================================================================
    // APB protocol
    // ========================================================================

    bit          apb_was_done      = 1'b0;
    logic [11:0] apb_setup_addr;
    logic        apb_setup_write;
    logic [31:0] apb_setup_wdata;

    // Sampled at the rising edge of pclk, before the edge changes anything,
    // from the first register-port reset on. The response rule holds in every
    // run, whatever the master does.
    always @(posedge pclk) begin
        if (!finished && port_acted) begin
            apb_edges_checked++;
            if ((apb_pready === 1'b1 || apb_pslverr === 1'b1) && !(apb_psel === 1'b1 && apb_penable === 1'b1))
                fail($sformatf("APB protocol: apb_pready %b apb_pslverr %b outside an access phase (apb_psel %b apb_penable %b)",
                               apb_pready, apb_pslverr, apb_psel, apb_penable));
            if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
                fail("APB protocol: apb_pslverr high without apb_pready");

            // the master's own side: address, direction and data held
            if (apb_psel === 1'b1 && apb_penable !== 1'b1) begin
                if (apb_was_done)
                    apb_chained++;
                apb_setup_addr  = apb_paddr;
                apb_setup_write = apb_pwrite;
                apb_setup_wdata = apb_pwdata;
            end else if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
                if (apb_paddr !== apb_setup_addr || apb_pwrite !== apb_setup_write
                        || (apb_pwrite === 1'b1 && apb_pwdata !== apb_setup_wdata))
                    fail("bench: APB master changed address, direction or write data in an access phase");
            end else if (apb_penable === 1'b1) begin
                fail("bench: APB master raised apb_penable without apb_psel");
            end
            apb_was_done = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
            if (apb_was_done)
                apb_completions++;
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    function automatic real pclk_edge_distance(input real t);
        real offset;
        offset = t - pclk_phase - $floor((t - pclk_phase) / PCLK_HALF) * PCLK_HALF;
        return (offset < PCLK_HALF - offset) ? offset : PCLK_HALF - offset;
    endfunction

    task automatic core_reset_fall();
        clear_of_clk_edge();
        core_fall_cycle = cycle;
        core_fall_time  = $realtime;
        core_resets++;
        rst_n = 1'b0;
    endtask

    task automatic core_reset_rise();
        clear_of_clk_edge();
        core_rise_cycle = cycle;
        core_rise_time  = $realtime;
        core_end_time   = -1.0;
        core_flushed    = 1'b0;
        rst_n = 1'b1;
        fork
            begin
                repeat (2) @(posedge clk);
                core_end_time = $realtime;
            end
        join_none
    endtask

    task automatic port_reset_fall();
        while (pclk_edge_distance($realtime) < 0.2)
            #0.1;
        port_fall_pcycle = pcycle;
        port_fall_time   = $realtime;
        port_resets++;
        presetn = 1'b0;
    endtask

    task automatic port_reset_rise();
        while (pclk_edge_distance($realtime) < 0.2)
            #0.1;
        port_rise_pcycle = pcycle;
        port_end_time    = -1.0;
        presetn = 1'b1;
        fork
            begin
                repeat (2) @(posedge pclk);
                port_end_time = $realtime;
                @(posedge pclk);
                port_func_time = $realtime;
            end
        join_none
    endtask

    // both pins are low from time zero
    task automatic reset_start(input real length_ns);
        #(length_ns);
        core_reset_rise();
        port_reset_rise();
        while (!core_settled() || port_func_time < 0.0)
            @(posedge clk);
        repeat (2) @(posedge pclk);
    endtask

    // the next access's setup edge is the first pclk edge after time t
    task automatic wait_for_setup_edge_after(input real t);
        @(negedge pclk);
        while ($realtime + 1.5 * PCLK_PERIOD <= t)
            @(negedge pclk);
    endtask

    // next rising edges, from the clock generators' own arithmetic
    function automatic real next_clk_rise(input real t);
        return clk_low + ($floor((t - clk_low) / clk_period + 1.0e-6) + 1.0) * clk_period;
    endfunction

    function automatic real next_pclk_rise(input real t);
        real first;
        first = pclk_phase + PCLK_HALF;
        return first + ($floor((t - first) / PCLK_PERIOD + 1.0e-6) + 1.0) * PCLK_PERIOD;
    endfunction

    // setup edge of the first access after resets whose pins rise at time t
    function automatic real target_edge(input real t, input bit core, input bit port, input bit late);
        real core_end;
        real ends;
        core_end = next_clk_rise(next_clk_rise(t));
        ends = 0.0;
        if (core)
            ends = late ? core_end + RESET_WINDOW : core_end;
        if (port && next_pclk_rise(next_pclk_rise(t)) > ends)
            ends = next_pclk_rise(next_pclk_rise(t));
        return next_pclk_rise(ends);
    endfunction

    // ========================================================================
    // Settings
    // ========================================================================

    task automatic set_stagger(input int beam, input int value);
        reg_write(part_addr(beam / 8, 8 + beam % 8), value);
    endtask

    task automatic set_beam_gain(input int beam, input int value);
        reg_write(part_addr(beam / 8, beam % 8), value);
    endtask

    task automatic set_facet_gain(input int facet, input int value);
        reg_write(A_FACET_GAIN + 4 * facet, value);
    endtask

    task automatic set_lane(input int group, input int lane, input int beam, input bit enable,
                            input int start, input int step);
        reg_write(part_addr(group, 16 + 4 * lane), (int'(enable) << 8) | beam);
        reg_write(part_addr(group, 17 + 4 * lane), start);
        reg_write(part_addr(group, 18 + 4 * lane), step & 'hFFFF);
    endtask

    task automatic set_sweep(input int cols, input int tail, input int fraction, input int flags);
        reg_write(A_SWEEP_LEN, (tail << 16) | cols);
        reg_write(A_SWEEP_MODE, flags | fraction);
        reg_write(A_CTRL, 1);
    endtask

    task automatic set_mode(input int fraction, input int flags);
        reg_write(A_SWEEP_MODE, flags | fraction);
        reg_write(A_CTRL, 1);
    endtask

    function automatic int seam_flags(input int seam);
        return seam << 16;
    endfunction

    function automatic int largest_stagger();
        int largest;
        largest = 0;
        for (int b = 0; b < BEAMS; b++)
            if (m_stagger[b] > largest)
                largest = m_stagger[b];
        return largest;
    endfunction

    function automatic void plan_stream(input int mode, input int value, input int gap,
                                        input int pause_col, input int pause_len);
        next_pix_mode  = mode;
        next_pix_seed  = value;
        next_gap_pct   = gap;
        next_pause_col = pause_col;
        next_pause_len = pause_len;
    endfunction

    function automatic void plan_random_stream();
        plan_stream(PIX_RANDOM, int'(rand32()), 0, -1, 0);
    endfunction

    // Finds SEAM_LANES from which lane words hold a value in partition 0.
    task automatic discover_lanes();
        int data;
        bit slverr;
        int count;
        for (int l = 0; l < MAX_LANES; l++)
            apb_command(CMD_WRITE, 1'b1, part_addr(0, 17 + 4 * l), l + 1, "");
        count = 0;
        for (int l = 0; l < MAX_LANES; l++) begin
            apb_command(CMD_READ, 1'b1, part_addr(0, 17 + 4 * l), 0, "");
            data = apb_rsp_rdata;
            if (data == l + 1 && count == l)
                count++;
            else if (data != 0)
                fail($sformatf("LANE_START[%0d] of partition 0 read %0d, expected %0d or 0 for a lane that is absent",
                               l, data, l + 1));
        end
        if (count < 4)
            fail($sformatf("only %0d seam lanes answer, at least 4 expected", count));
        nlanes = (count < 4) ? 4 : count;
        for (int l = 0; l < nlanes; l++)
            apb_command(CMD_WRITE, 1'b1, part_addr(0, 17 + 4 * l), 0, "");
        info($sformatf("%0d seam lanes in each partition", nlanes));
    endtask

    // ========================================================================
    // Sweep sequencing
    // ========================================================================

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    localparam int SEQ_NONE        = 0;
    localparam int SEQ_START       = 1;
    localparam int SEQ_PULSE       = 2;
    localparam int SEQ_WINDOW      = 3;
    localparam int SEQ_SETTLED     = 4;
    localparam int SEQ_ACTIVE_DONE = 5;
    localparam int SEQ_DONE        = 6;
    localparam int SEQ_FINISH      = 7;

    int    seq_cmd    = SEQ_NONE;
    int    seq_arg    = 0;
    int    seq_expect = 0;
    string seq_name   = "";
    int    seq_result = 0;

    // Sweep sequencing, polled at the rising edge while the model moves at
    // the falling edge.
    initial begin
        longint limit;
        int     id;
        int     prev;

        forever begin
            while (seq_cmd == SEQ_NONE)
                @(posedge clk);
            id = seq_arg;
            limit = cycle + WAIT_SLACK;
            if (id >= 0 && id < sweeps_started)
                limit = limit + 4 * sw_total[id];
            case (seq_cmd)

                // one request while the block is certainly idle
                SEQ_START: begin
                    if (newest_sweep() >= 0)
                        limit = limit + 4 * sw_total[newest_sweep()];
                    while (!(core_settled() && certainly_idle() && cycle + 1 - last_accept_hi >= START_GAP
                             && !pc_window_open && !pc_window_request)) begin
                        @(posedge clk);
                        if (cycle > limit) begin
                            fail("timeout waiting for the block to go idle");
                            end_run();
                        end
                    end
                    pc_pulse_facet   = seq_arg;
                    pc_pulse_pending = 1'b1;
                    while (pc_pulse_pending)
                        @(posedge clk);
                    if (pc_last_result != REQ_ACCEPT)
                        fail("bench: start request was not accepted");
                    seq_result = sweeps_started - 1;
                end

                SEQ_PULSE: begin
                    pc_pulse_facet   = seq_arg;
                    pc_pulse_pending = 1'b1;
                    while (pc_pulse_pending)
                        @(posedge clk);
                    if (pc_last_result != seq_expect)
                        fail($sformatf("bench: start request %s had outcome %0d, planned %0d",
                                       seq_name, pc_last_result, seq_expect));
                end

                // Requests every cycle from near the end of the previous
                // sweep until it has drained, as a polygon controller that
                // raises the next start early. Exactly one is accepted.
                SEQ_WINDOW: begin
                    prev = newest_sweep();
                    if (prev >= 0) begin
                        while (!sw_abandoned[prev] && sw_strobes[prev] < sw_total[prev]
                               && ((!sw_flush[prev] && sw_taken[prev] < sw_cols[prev])
                                   || sw_total[prev] - sw_strobes[prev] > 48))
                            @(posedge clk);
                    end
                    pc_window_prev    = prev;
                    pc_window_facet   = seq_arg;
                    pc_window_pattern = 1'b0;
                    pc_window_min_end = last_accept_hi + START_GAP + 1;
                    pc_window_request = 1'b1;
                    while (pc_window_request || pc_window_open)
                        @(posedge clk);
                    seq_result = sweeps_started - 1;
                end

                // the first beat has passed every partition, so settings
                // written from here on act from the next sweep
                SEQ_SETTLED: begin
                    while (pc_window_open || pc_window_request)
                        @(posedge clk);
                    if (!sw_flush[id]) begin
                        while (!sw_abandoned[id] && sw_taken[id] == 0) begin
                            @(posedge clk);
                            if (cycle > limit) begin
                                fail($sformatf("sweep %0d: no beat taken", id));
                                end_run();
                            end
                        end
                        while (cycle < sw_first_take[id] + 40)
                            @(posedge clk);
                    end else begin
                        while (cycle < sw_accept_edge[id] + 40)
                            @(posedge clk);
                    end
                end

                SEQ_ACTIVE_DONE: begin
                    while (!sw_abandoned[id] && !sw_flush[id] && sw_taken[id] < sw_cols[id]) begin
                        @(posedge clk);
                        if (cycle > limit) begin
                            fail($sformatf("sweep %0d: %0d of %0d columns taken before the time limit",
                                           id, sw_taken[id], sw_cols[id]));
                            end_run();
                        end
                    end
                end

                SEQ_DONE, SEQ_FINISH: begin
                    for (int k = (seq_cmd == SEQ_DONE) ? id : 0; k <= id; k++) begin
                        limit = cycle + WAIT_SLACK + 4 * sw_total[k];
                        while (!sw_abandoned[k] && sw_strobes[k] < sw_total[k]) begin
                            @(posedge clk);
                            if (cycle > limit) begin
                                fail($sformatf("sweep %0d: %0d of %0d strobes before the time limit",
                                               k, sw_strobes[k], sw_total[k]));
                                end_run();
                            end
                        end
                    end
                    if (seq_cmd == SEQ_FINISH) begin
                        repeat (8) @(posedge clk);
                        if (exp_code.size() != 0)
                            fail($sformatf("%0d expected strobes never came", exp_code.size()));
                    end
                end

                default: ;
            endcase
            seq_cmd = SEQ_NONE;
        end
    end

    task automatic sequence_step(input int command, input int argument, input int expected, input string name);
        seq_arg    = argument;
        seq_expect = expected;
        seq_name   = name;
        seq_cmd    = command;
        wait (seq_cmd == SEQ_NONE);
    endtask

    task automatic start_sweep(input int facet, output int id);
        sequence_step(SEQ_START, facet, 0, "");
        id = seq_result;
    endtask

    task automatic start_window(input int facet, output int id);
        sequence_step(SEQ_WINDOW, facet, 0, "");
        id = seq_result;
    endtask

    task automatic pulse_start(input int facet, input int expected, input string where);
        sequence_step(SEQ_PULSE, facet, expected, where);
    endtask

    task automatic wait_settled(input int id);
        sequence_step(SEQ_SETTLED, id, 0, "");
    endtask

    task automatic wait_active_done(input int id);
        sequence_step(SEQ_ACTIVE_DONE, id, 0, "");
    endtask

    task automatic wait_done(input int id);
        sequence_step(SEQ_DONE, id, 0, "");
    endtask

    task automatic finish_sweeps();
        sequence_step(SEQ_FINISH, sweeps_started - 1, 0, "");
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    task automatic test_workload();
        int  ids [3];
        real figure;
        real worst;

        reset_start(60.0);
        for (int b = 0; b < BEAMS; b++) begin
            set_stagger(b, rand_range(0, 15));
            set_beam_gain(b, rand_range(1536, 2560));
        end
        for (int f = 0; f < 3; f++)
            set_facet_gain(f, rand_range(1800, 2300));

        set_sweep(2048, 16 + largest_stagger(), 128, MODE_FIRST);
        plan_random_stream();
        start_sweep(0, ids[0]);
        wait_settled(ids[0]);
        set_mode(128, 0);
        for (int k = 1; k < 3; k++) begin
            plan_random_stream();
            start_window(k, ids[k]);
            wait_settled(ids[k]);
        end
        finish_sweeps();
        counters_check();

        // random doses at these gains stay below full scale
        if (m_full_scale != 0)
            fail($sformatf("bench: the workload drove beams 0x%08h to full scale", m_full_scale));
        reg_expect(A_FULL_SCALE_LOW, 0, "FULL_SCALE_LOW after sweeps below full scale");
        reg_expect(A_FULL_SCALE_HIGH, 0, "FULL_SCALE_HIGH after sweeps below full scale");

        // throughput over each sweep's active columns
        worst = 1.0e9;
        for (int k = 0; k < 3; k++) begin
            if (sw_last_act[ids[k]] < 0) begin
                fail($sformatf("sweep %0d: no strobes of active columns", ids[k]));
                continue;
            end
            figure = 32.0 * real'(sw_cols[ids[k]]) / real'(sw_last_act[ids[k]] - sw_first_act[ids[k]] + 1);
            info($sformatf("sweep %0d: %0d active strobes over %0d cycles", ids[k], sw_cols[ids[k]],
                           sw_last_act[ids[k]] - sw_first_act[ids[k]] + 1));
            if (figure < worst)
                worst = figure;
        end
        if (!finished)
            $display("FIGURE codes_per_cycle %0.2f", worst);
        if (worst < 32.0)
            fail($sformatf("codes per cycle %0.2f, below 32", worst));
    endtask

    // ========================================================================
    // Test: direction
    // ========================================================================

    task automatic test_direction();
        int flags     [8] = '{MODE_FIRST, MODE_DIRECTION, 0, MODE_DIRECTION, MODE_FLUSH,
                              MODE_FLUSH | MODE_DIRECTION, MODE_FIRST | MODE_DIRECTION, 0};
        int fractions [8] = '{100, 200, 0, 256, 128, 77, 128, 300};
        int id;

        reset_start(60.0);
        for (int b = 0; b < BEAMS; b += 3)
            set_stagger(b, rand_range(0, 6));

        set_sweep(96, 24, fractions[0], flags[0]);
        plan_random_stream();
        start_sweep(rand_range(0, 31), id);
        for (int k = 1; k < 8; k++) begin
            wait_settled(id);
            reg_check(A_ACTIVE_MODE, "ACTIVE_MODE");
            reg_check(A_PREV_LEN, "PREV_LEN");
            set_mode(fractions[k], flags[k]);
            plan_random_stream();
            if (k % 2 == 1)
                start_window(rand_range(0, 31), id);
            else
                start_sweep(rand_range(0, 31), id);
        end
        wait_settled(id);
        reg_check(A_ACTIVE_MODE, "ACTIVE_MODE");
        finish_sweeps();
        counters_check();
        info("both directions, FIRST and FLUSH sweeps, buffered shares carried across 8 sweeps");
    endtask

    // ========================================================================
    // Test: stagger
    // ========================================================================

    task automatic test_stagger();
        int id;

        reset_start(60.0);
        set_stagger(1, 2000);
        set_stagger(30, 2000);
        set_stagger(9, 1999);
        set_stagger(17, 1000);
        set_stagger(2, 5);
        set_stagger(26, 5);
        set_stagger(12, 37);

        // first sweep after reset, stagger 0 and 2000
        set_sweep(64, 2016, 128, MODE_FIRST | MODE_DIRECTION);
        plan_random_stream();
        start_sweep(0, id);
        wait_settled(id);

        // staggers raised between sweeps
        set_stagger(2, 1500);
        set_stagger(26, 1200);
        set_stagger(0, 800);
        set_mode(128, 0);
        plan_random_stream();
        start_window(1, id);
        wait_settled(id);

        // tail shorter than 16 plus the largest stagger
        set_sweep(64, 600, 128, MODE_DIRECTION);
        plan_random_stream();
        start_window(2, id);
        wait_settled(id);

        set_sweep(64, 2016, 128, 0);
        plan_random_stream();
        start_window(3, id);
        finish_sweeps();
        counters_check();
        info("staggers 0 to 2000 from reset, raised between sweeps, and after a short tail");
    endtask

    // ========================================================================
    // Test: seam
    // ========================================================================

    task automatic test_seam();
        int flags [7] = '{MODE_FIRST | (4 << 16), 1 << 16, MODE_FLUSH | (1 << 16),
                          MODE_FIRST | MODE_DIRECTION | (3 << 16), MODE_DIRECTION | (4 << 16),
                          MODE_FLUSH | MODE_DIRECTION | (6 << 16), 15 << 16};
        int fractions [7] = '{220, 30, 128, 230, 30, 128, 200};
        int id;
        int landed;

        reset_start(60.0);
        discover_lanes();
        set_stagger(0, 3);
        set_stagger(16, 5);
        set_stagger(8, 2);
        set_stagger(23, 1);
        set_stagger(7, 4);

        // lanes, with a shadowed lane and a disabled one
        set_lane(0, 0, 0, 1'b1, 256, -2000);
        set_lane(0, 1, 7, 1'b1, 0, 3000);
        set_lane(0, 2, 0, 1'b1, 128, 0);
        set_lane(0, 3, 3, 1'b0, 200, 5);
        set_lane(1, 0, 0, 1'b1, 64, 700);
        set_lane(1, 1, 5, 1'b1, 256, 50);
        set_lane(2, 0, 0, 1'b1, 0, 2500);
        set_lane(2, 1, 7, 1'b1, 256, -30000);
        set_lane(2, 2, 7, 1'b1, 10, 10);
        set_lane(3, 0, 0, 1'b1, 10, -200);
        set_lane(3, 3, 2, 1'b1, 200, 3);
        if (nlanes > 4) begin
            set_lane(0, nlanes - 1, 1, 1'b1, 100, 10);
            set_lane(2, nlanes - 1, 3, 1'b1, 256, -1);
        end

        set_sweep(80, 24, fractions[0], flags[0]);
        plan_random_stream();
        start_sweep(0, id);
        for (int k = 1; k < 7; k++) begin
            wait_settled(id);
            if (k == 3) begin
                set_lane(0, 0, 0, 1'b1, 0, 500);
                reg_write(part_addr(2, 16 + 4), 7);
            end
            set_mode(fractions[k], flags[k]);
            plan_random_stream();
            if (k % 2 == 1)
                start_window(k, id);
            else
                start_sweep(k, id);
        end

        // Every lane of every group serves a beam of its own, and each lane
        // serves every beam once. Steps are steep in the first half, and
        // shallow in the second so that the long last sweep never clamps.
        for (int k = 0; k < 8; k++) begin
            wait_settled(id);
            for (int g = 0; g < GROUPS; g++) begin
                for (int l = 0; l < nlanes; l++) begin
                    if (k == 0)
                        set_lane(g, l, (l + k + g) % 8, 1'b1, rand_range(0, 256),
                                 ((rand_range(0, 1) == 1) ? 1 : -1) * rand_range(50, 4000));
                    else if (k == 4)
                        set_lane(g, l, (l + k + g) % 8, 1'b1, rand_range(100, 156),
                                 ((rand_range(0, 1) == 1) ? 1 : -1) * rand_range(5, 12));
                    else
                        reg_write(part_addr(g, 16 + 4 * l), 'h100 | ((l + k + g) % 8));
                end
            end
            if (k < 7)
                set_mode(rand_range(60, 230), seam_flags(15) | ((k % 2 == 1) ? MODE_DIRECTION : 0));
            else
                set_sweep(2048, 40, rand_range(60, 230), seam_flags(15));
            plan_random_stream();
            start_window(10 + k, id);
        end

        // lane steps written while their ramps run act from the next sweep
        wait_settled(id);
        landed = 0;
        for (int g = 0; g < GROUPS; g++) begin
            for (int l = 0; l < nlanes; l++) begin
                reg_write(part_addr(g, 18 + 4 * l), -m_lane_step[g][l] & 'hFFFF);
                if (sw_taken[id] < sw_cols[id])
                    landed++;
            end
        end
        info($sformatf("%0d lane steps written while the long sweep streamed", landed));
        if (landed < nlanes)
            fail("bench: too few lane steps written while the long sweep streamed");

        // Lane beams and steps written while a sweep pauses in its active
        // phase. Every group carries doses here, the buffered groups from
        // the long sweep before, so a lane that takes a write early shows.
        set_sweep(2048, 40, 128, seam_flags(15) | MODE_DIRECTION);
        plan_stream(PIX_RANDOM, int'(rand32()), 0, 64, 7000);
        start_window(18, id);
        while (!sw_abandoned[id] && !sw_pause_done[id])
            @(posedge clk);
        landed = 0;
        for (int g = 0; g < GROUPS; g++) begin
            for (int l = 0; l < nlanes; l++) begin
                reg_write(part_addr(g, 16 + 4 * l), 'h100 | ((l + 3 + g) % 8));
                reg_write(part_addr(g, 18 + 4 * l), -m_lane_step[g][l] & 'hFFFF);
                if (pause_left > 0 && sw_taken[id] == 64)
                    landed++;
            end
        end
        info($sformatf("%0d lanes rewritten while a sweep paused at column 64", landed));
        if (landed != GROUPS * nlanes)
            fail("bench: lane writes did not all land in the pause");
        set_sweep(96, 40, 128, seam_flags(15));
        plan_random_stream();
        start_window(19, id);
        finish_sweeps();
        counters_check();
        info("stripe start and end in both directions, both passes of the seam lines, lane priority and ramp clamps, every lane in use");
    endtask

    // ========================================================================
    // Test: gain
    // ========================================================================

    task automatic test_gain();
        int id;
        int prev;

        reset_start(60.0);
        set_beam_gain(0, 0);
        set_beam_gain(1, 4095);
        set_beam_gain(9, 4095);
        set_beam_gain(16, 1);
        set_beam_gain(31, 4095);
        set_beam_gain(20, 3000);
        set_beam_gain(12, 777);
        set_facet_gain(3, 4095);
        set_facet_gain(7, 1000);
        set_facet_gain(12, 0);

        // full pixels drive the codes into saturation
        set_sweep(128, 24, 128, MODE_FIRST);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_sweep(3, id);
        wait_settled(id);
        set_sweep(2048, 24, 128, MODE_DIRECTION);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_window(3, id);
        wait_settled(id);

        // new gains while the old facet's beats are still in flight
        set_beam_gain(0, 4095);
        set_beam_gain(1, 100);
        set_beam_gain(13, 2500);
        set_beam_gain(22, 0);
        set_beam_gain(27, 3333);
        set_beam_gain(31, 2048);
        set_facet_gain(7, 3000);
        set_facet_gain(3, 500);
        set_sweep(128, 24, 200, 0);
        plan_random_stream();
        prev = id;
        start_window(7, id);
        if (pc_window_first >= sw_done_cycle[prev])
            fail("bench: the new facet did not start while the old facet's beats were in flight");
        wait_settled(id);

        set_mode(60, MODE_DIRECTION);
        plan_random_stream();
        start_window(3, id);
        wait_settled(id);
        set_mode(128, 0);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_sweep(12, id);
        finish_sweeps();

        // Combined gains next to a rounding step, so that an error of one or
        // two in the former's sum moves the gain. With an odd facet gain f,
        // beam gain g = r / f (mod 2048) gives g * f = r (mod 2048).
        for (int k = 0; k < 4; k++) begin
            int facet_gain;
            int inverse;
            facet_gain = rand_range(1000, 2047) | 1;
            inverse = 1;
            while ((inverse * facet_gain) % 2048 != 1)
                inverse += 2;
            set_facet_gain(20 + k, facet_gain);
            for (int b = 0; b < BEAMS; b++)
                set_beam_gain(b, ((1022 + (b + k) % 4) * inverse) % 2048);
            set_sweep(64, 24, rand_range(40, 220), (k % 2 == 1) ? MODE_DIRECTION : 0);
            plan_random_stream();
            start_sweep(20 + k, id);
            wait_done(id);
        end

        // Gains written after the request was accepted, while the rasterizer
        // holds back the first column, act from the next sweep only
        set_sweep(64, 24, 150, 0);
        plan_random_stream();
        stream_hold = 1'b1;
        start_sweep(24, id);
        wait_cycles(40);
        for (int g = 0; g < GROUPS; g++) begin
            set_beam_gain(8 * g, 700 + 900 * g);
            set_beam_gain(8 * g + 5, 3900 - 800 * g);
        end
        set_facet_gain(24, 1500);
        if (sw_taken[id] != 0)
            fail("bench: a column was taken before the gain writes ended");
        stream_hold = 1'b0;
        wait_settled(id);
        set_mode(110, MODE_DIRECTION);
        plan_random_stream();
        start_window(24, id);
        finish_sweeps();
        counters_check();
        info("beam and facet gains, saturation at 1023, gains changed with beats of the old facet in flight, gains on rounding steps, gains written before the first column");

        full_scale_beams();
        full_scale_race();
        counters_check();
    endtask

    // ========================================================================
    // Full-scale flags set by beam gains
    // ========================================================================

    task automatic set_beam_gains(input bit [31:0] top_beams);
        burst_clear();
        for (int b = 0; b < BEAMS; b++)
            burst_add(1'b1, part_addr(b / 8, b % 8), top_beams[b] ? GAIN_TOP : GAIN_UNITY);
        burst_run();
    endtask

    // Constant pixels of 255 give a code of 1020 at unity gains, so only the
    // beams with BEAM_GAIN at 4095 reach 1023.
    task automatic full_scale_beams();
        int id;

        // everything the gain test saturated, with bits 31..16 written too
        reg_write(A_FULL_SCALE_LOW, 'hFFFF_FFFF);
        reg_write(A_FULL_SCALE_HIGH, 'h0000_FFFF);
        reg_expect(A_FULL_SCALE_LOW, 0, "FULL_SCALE_LOW after a clear of every flag");
        reg_expect(A_FULL_SCALE_HIGH, 0, "FULL_SCALE_HIGH after a clear of every flag");

        // one flag, the top bit of the low register
        set_beam_gains(32'h0000_8000);
        set_facet_gain(0, GAIN_UNITY);
        set_sweep(8, 16, 256, MODE_FIRST | MODE_DIRECTION);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_sweep(0, id);
        wait_done(id);
        reg_expect(A_FULL_SCALE_LOW, 'h8000, "FULL_SCALE_LOW with beam 15 alone at full scale");
        reg_expect(A_FULL_SCALE_HIGH, 0, "FULL_SCALE_HIGH with beam 15 alone at full scale");
        full_scale_check_both(" with beam 15 alone at full scale");
        reg_write(A_FULL_SCALE_LOW, 'h8000);
        reg_expect(A_FULL_SCALE_LOW, 0, "FULL_SCALE_LOW after beam 15 was cleared");

        // Several flags in both registers from one sweep. The first sweep
        // stores second shares of 255, which beams 0 to 15 take buffered in
        // the second while beams 16 to 31 take fresh shares of 128.
        set_beam_gains(32'h8081_8081);
        set_sweep(8, 16, 0, MODE_FIRST | MODE_DIRECTION);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_sweep(0, id);
        wait_done(id);
        full_scale_check_both(" after a sweep below full scale");
        set_sweep(8, 16, 128, 0);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_sweep(0, id);
        wait_done(id);
        reg_expect(A_FULL_SCALE_LOW, 'h8081, "FULL_SCALE_LOW with beams 0, 7 and 15 at full scale");
        reg_expect(A_FULL_SCALE_HIGH, 'h8081, "FULL_SCALE_HIGH with beams 16, 23 and 31 at full scale");

        // clears of some flags only
        reg_write(A_FULL_SCALE_LOW, 'h0081);
        reg_expect(A_FULL_SCALE_LOW, 'h8000, "FULL_SCALE_LOW after beams 0 and 7 were cleared");
        reg_expect(A_FULL_SCALE_HIGH, 'h8081, "FULL_SCALE_HIGH after a clear of the low register");
        reg_write(A_FULL_SCALE_HIGH, 'h8000);
        reg_expect(A_FULL_SCALE_HIGH, 'h0081, "FULL_SCALE_HIGH after beam 31 was cleared");
        reg_write(A_FULL_SCALE_HIGH, 'hFFFF_0000);
        reg_expect(A_FULL_SCALE_HIGH, 'h0081, "FULL_SCALE_HIGH after a write of bits 31..16");
        reg_write(A_FULL_SCALE_LOW, 0);
        reg_expect(A_FULL_SCALE_LOW, 'h8000, "FULL_SCALE_LOW after a write of zero");
        reg_write(A_FULL_SCALE_HIGH, 'h0001);
        reg_expect(A_FULL_SCALE_HIGH, 'h0080, "FULL_SCALE_HIGH after beam 16 was cleared");
        reg_expect(A_FULL_SCALE_LOW, 'h8000, "FULL_SCALE_LOW after a clear of the high register");

        // set again beside flags that stayed; the buffered shares of 127 no
        // longer reach full scale
        set_mode(128, 0);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_sweep(0, id);
        wait_done(id);
        reg_expect(A_FULL_SCALE_LOW, 'h8000, "FULL_SCALE_LOW after a sweep at full scale in the high beams");
        reg_expect(A_FULL_SCALE_HIGH, 'h8081, "FULL_SCALE_HIGH after beams 16 and 31 were set again");
        full_scale_check_both(" after the flags were set again");

        // A beam gain of 2054 gives a code of exactly 1023 without the clamp,
        // and 2053 gives 1022, which leaves the flag clear.
        reg_write(A_FULL_SCALE_LOW, 'hFFFF);
        reg_write(A_FULL_SCALE_HIGH, 'hFFFF);
        burst_clear();
        for (int b = 0; b < BEAMS; b++)
            burst_add(1'b1, part_addr(b / 8, b % 8), ((b / 8) % 2 == 0) ? 2054 : 2053);
        burst_run();
        set_sweep(8, 16, 256, MODE_FIRST);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_sweep(0, id);
        wait_done(id);
        set_mode(256, MODE_FIRST | MODE_DIRECTION);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_sweep(0, id);
        wait_done(id);
        reg_expect(A_FULL_SCALE_LOW, 'h00FF, "FULL_SCALE_LOW with codes of 1023 in beams 0 to 7 and 1022 in beams 8 to 15");
        reg_expect(A_FULL_SCALE_HIGH, 'h00FF, "FULL_SCALE_HIGH with codes of 1023 in beams 16 to 23 and 1022 in beams 24 to 31");
        full_scale_check_both(" with codes of 1022 and 1023");

        // Codes one bit short of full scale, 1023 - 2^k with k walking over
        // the beams from sweep to sweep, so that every beam meets every k.
        // Constant pixels of 255 at FRACTION 128 give fresh doses of 128 and
        // buffered doses of 127 from the sweep before.
        reg_write(A_FULL_SCALE_LOW, 'hFFFF);
        reg_write(A_FULL_SCALE_HIGH, 'hFFFF);
        set_facet_gain(1, GAIN_TOP);
        set_sweep(8, 16, 128, MODE_FIRST);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_sweep(0, id);
        wait_done(id);
        set_mode(128, 0);
        for (int k = 0; k < 10; k++) begin
            burst_clear();
            for (int b = 0; b < BEAMS; b++)
                burst_add(1'b1, part_addr(b / 8, b % 8),
                          gain_for_code((b < 16) ? 127 : 128, GAIN_TOP, CODE_FULL - (1 << ((b + k) % 10))));
            burst_run();
            plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
            start_sweep(1, id);
            wait_done(id);
            if (m_full_scale != 0)
                fail($sformatf("bench: a sweep one bit short of full scale gave a code of 1023, flags 0x%08h", m_full_scale));
            full_scale_check_both($sformatf(" with codes one bit short of full scale, pattern %0d", k));
        end
        info("full-scale flags of beams 15, 16, 31 and others by BEAM_GAIN, one flag and several, cleared in part, codes of 1023 exactly and one bit short of it");
    endtask

    // beam gain that gives a code from a dose at a facet gain
    function automatic int gain_for_code(input int dose, input int facet_gain, input int code);
        for (int gain = 0; gain < 4096; gain++)
            if ((dose * ((gain * facet_gain + 1024) >> 11) + 256) >> 9 == code)
                return gain;
        fail($sformatf("bench: no beam gain gives code %0d from dose %0d", code, dose));
        return 0;
    endfunction

    // ========================================================================
    // Clearing write near a saturating strobe
    // ========================================================================

    localparam int RULE_CLEAR  = 0;
    localparam int RULE_SET    = 1;
    localparam int RULE_EITHER = 2;

    real race_strobe_offset = 0.0;

    // Beam 15 or 16 reaches full scale on exactly one beat of a sweep,
    // column 0 after its line delay. That column is held back and released
    // so that its strobe comes offset core cycles after the setup edge of a
    // write that clears the beam's flag alone.
    task automatic full_scale_trial(input int offset, input int beam, output bit outcome, output int rule);
        int  id;
        int  address;
        int  sets;
        real t_setup;
        real t_accept;
        real t_end;
        real strobe;

        address = (beam < 16) ? A_FULL_SCALE_LOW : A_FULL_SCALE_HIGH;
        set_mode(256, MODE_FIRST | ((beam < 16) ? MODE_DIRECTION : 0));
        plan_stream(PIX_SINGLE, 255, 0, -1, 0);
        hold_column = 16 + m_stagger[beam];
        start_sweep(0, id);
        while (!sw_abandoned[id] && sw_taken[id] < hold_column)
            @(posedge clk);
        sets = full_sets[beam];

        @(posedge pclk);
        t_setup  = next_pclk_rise($realtime + real'(latency + 24) * clk_period + PCLK_PERIOD);
        t_accept = next_clk_rise(t_setup + real'(offset - latency) * clk_period - 0.01);
        fork
            begin
                #(t_setup - PCLK_PERIOD + 0.5 - $realtime);
                reg_write(address, 1 << (beam % 16));
                t_end = last_access_end;
            end
            begin
                #(t_accept - clk_period + 0.05 - $realtime);
                hold_column = -1;
            end
        join
        if (last_access_start < t_setup - 0.01 || last_access_start > t_setup + 0.01)
            fail($sformatf("bench: clearing write started at %0.2f ns, planned %0.2f ns", last_access_start, t_setup));
        wait_done(id);
        if (full_sets[beam] != sets + 1)
            fail($sformatf("bench: clear at offset %0d: %0d saturating strobes of beam %0d, planned one",
                           offset, full_sets[beam] - sets, beam));

        strobe = full_set_time[beam];
        race_strobe_offset = (strobe - t_setup) / clk_period;
        if (strobe + clk_period <= t_setup - PCLK_PERIOD)
            rule = RULE_CLEAR;
        else if (strobe > t_end)
            rule = RULE_SET;
        else
            rule = RULE_EITHER;

        reg_check(address, $sformatf("%s after a clear at offset %0d from the saturating strobe of beam %0d",
                                     (beam < 16) ? "FULL_SCALE_LOW" : "FULL_SCALE_HIGH", offset, beam));
        if (m_full_unknown[beam])
            fail($sformatf("bench: flag of beam %0d still open after its read", beam));
        outcome = m_full_scale[beam];
        if (rule == RULE_CLEAR && outcome)
            fail($sformatf("beam %0d: flag read 1 after a clear whose setup phase began after its only saturating strobe ended (strobe %0.1f core cycles before the setup edge)",
                           beam, -race_strobe_offset));
        if (rule == RULE_SET && !outcome)
            fail($sformatf("beam %0d: flag lost, its saturating strobe came %0.1f ns after apb_pready of the clear",
                           beam, strobe - t_end));
    endtask

    task automatic full_scale_race();
        int  id;
        int  offsets [40];
        int  outcomes [3][2];
        int  last_clear;
        int  first_set;
        int  beam;
        int  rule;
        bit  outcome;
        real earliest;
        real latest;

        for (int k = 0; k < 3; k++)
            offsets[k] = -20 + 3 * k;
        for (int k = 3; k < 28; k++)
            offsets[k] = k - 15;
        for (int k = 28; k < 40; k++)
            offsets[k] = 16 + 8 * (k - 28);

        if (!latency_known)
            fail("bench: no strobe latency known before the clear trials");
        // all other flags set, so that each clearing write must leave 30 of them
        set_beam_gains('1);
        set_facet_gain(0, GAIN_UNITY);
        set_sweep(16 + largest_stagger() + 8, 16 + largest_stagger(), 256, MODE_FIRST);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_sweep(0, id);
        wait_done(id);
        set_mode(256, MODE_FIRST | MODE_DIRECTION);
        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
        start_sweep(0, id);
        wait_done(id);
        reg_write(A_FULL_SCALE_LOW, 'h8000);
        reg_write(A_FULL_SCALE_HIGH, 'h0001);
        reg_expect(A_FULL_SCALE_LOW, 'h7FFF, "FULL_SCALE_LOW before the clearing writes");
        reg_expect(A_FULL_SCALE_HIGH, 'hFFFE, "FULL_SCALE_HIGH before the clearing writes");
        set_beam_gains(32'h0001_8000);

        for (int r = 0; r < 3; r++)
            outcomes[r] = '{0, 0};
        last_clear = -1000;
        first_set  = 1000;
        earliest   = 1.0e9;
        latest     = -1.0e9;
        for (int k = 0; k < 40; k++) begin
            beam = (k % 2 == 0) ? 16 : 15;
            full_scale_trial(offsets[k], beam, outcome, rule);
            outcomes[rule][outcome]++;
            if (!outcome && offsets[k] > last_clear)
                last_clear = offsets[k];
            if (outcome && offsets[k] < first_set)
                first_set = offsets[k];
            if (race_strobe_offset < earliest)
                earliest = race_strobe_offset;
            if (race_strobe_offset > latest)
                latest = race_strobe_offset;
        end
        info($sformatf("clear against one saturating strobe at 40 offsets, strobe %0.1f to %0.1f core cycles from the setup edge: %0d before the setup phase read 0, %0d after apb_pready read 1, %0d in between read 0 and %0d read 1; last 0 at offset %0d, first 1 at offset %0d",
                       earliest, latest, outcomes[RULE_CLEAR][0], outcomes[RULE_SET][1],
                       outcomes[RULE_EITHER][0], outcomes[RULE_EITHER][1], last_clear, first_set));
        if (outcomes[RULE_CLEAR][0] + outcomes[RULE_CLEAR][1] == 0 || outcomes[RULE_SET][0] + outcomes[RULE_SET][1] == 0
                || outcomes[RULE_EITHER][0] + outcomes[RULE_EITHER][1] == 0)
            fail("bench: the offsets did not reach strobes before, inside and after the clearing write");

        reg_write(A_FULL_SCALE_LOW, 'hFFFF);
        reg_write(A_FULL_SCALE_HIGH, 'hFFFF);
        reg_expect(A_FULL_SCALE_LOW, 0, "FULL_SCALE_LOW after the clearing writes and a clear of every flag");
        reg_expect(A_FULL_SCALE_HIGH, 0, "FULL_SCALE_HIGH after the clearing writes and a clear of every flag");
    endtask

    // ========================================================================
    // Test: sweep_control
    // ========================================================================

    task automatic test_sweep_control();
        int     id;
        int     first_id;
        longint t0;
        longint accepted;
        int     facet;

        reset_start(60.0);
        set_stagger(3, 7);
        set_stagger(20, 12);

        // underruns, and requests in the active phase and in the tail
        set_sweep(400, 300, 128, MODE_FIRST);
        plan_stream(PIX_RANDOM, int'(rand32()), 10, 200, 50);
        start_sweep(4, id);
        wait_settled(id);
        pulse_start(5, REQ_IGNORE, "in the active phase");
        status_check("in the active phase");
        wait_active_done(id);
        pulse_start(6, REQ_IGNORE, "in the tail");
        status_check("in the tail");
        wait_done(id);
        counters_check();
        info($sformatf("%0d underrun cycles in a sweep with pauses", m_underrun));

        // ENABLE cleared in mid-sweep
        set_mode(128, 0);
        plan_random_stream();
        start_sweep(7, id);
        wait_settled(id);
        reg_write(A_CTRL, 0);
        status_check("after ENABLE was cleared");
        wait_active_done(id);
        status_check("in the tail after ENABLE was cleared");
        pulse_start(8, REQ_IGNORE, "in the tail with ENABLE clear");
        wait_done(id);
        wait_cycles(8);
        status_check("after the tail");
        pulse_start(9, REQ_IGNORE, "with ENABLE clear");
        wait_cycles(60);
        counters_check();

        // 32 cycles between accepted requests
        set_sweep(1, 0, 128, MODE_FLUSH);
        start_sweep(0, first_id);
        t0 = sw_accept_edge[first_id];
        pc_window_prev    = first_id;
        pc_window_facet   = 0;
        pc_window_pattern = 1'b1;
        pc_window_base    = t0;
        pc_window_min_end = t0 + 40;
        pc_window_request = 1'b1;
        while (pc_window_request || pc_window_open)
            @(posedge clk);
        id = sweeps_started - 1;
        wait_done(id);
        reg_read(A_FACET, facet);
        accepted = t0 + 32 + facet;
        if (sw_done_cycle[first_id] + 4 < t0 + 32) begin
            if (accepted != t0 + 32)
                fail($sformatf("request accepted %0d cycles after the last accepted one, expected 32", accepted - t0));
        end else if (accepted > pc_window_last) begin
            fail($sformatf("request accepted %0d cycles after the last accepted one, after the requests ended", accepted - t0));
        end
        info($sformatf("second request accepted %0d cycles after the first", accepted - t0));
        finish_sweeps();
        counters_check();
    endtask

    // ========================================================================
    // Test: registers
    // ========================================================================

    task automatic check_partition_words(input string when);
        for (int g = 0; g < GROUPS; g++)
            for (int w = 0; w < 64; w++)
                if (w < 48 || w == 48 || w == 63)
                    reg_check(part_addr(g, w), $sformatf("partition %0d word %0d %s", g, w, when));
    endtask

    // ========================================================================
    // APB transfers back to back and with wait states
    // ========================================================================

    task automatic apb_transfers();
        int chained_before;
        int completed_before;
        int stretched;
        int early;

        // writes and reads mixed, apb_psel held high between transfers
        chained_before   = apb_chained;
        completed_before = apb_completions;
        burst_clear();
        for (int f = 0; f < 8; f++) begin
            burst_add(1'b1, A_FACET_GAIN + 4 * f, 'h5A0 + 37 * f);
            burst_add(1'b0, A_FACET_GAIN + 4 * f, 0);
            burst_add(1'b0, A_FACET_GAIN + 4 * ((f + 5) % 8), 0);
        end
        burst_add(1'b1, part_addr(1, 3), 1234);
        burst_add(1'b0, part_addr(1, 3), 0);
        burst_add(1'b1, A_SWEEP_LEN, 'h0012_0034);
        burst_add(1'b0, A_SWEEP_LEN, 0);
        burst_add(1'b0, part_addr(2, 17), 0);
        burst_add(1'b1, part_addr(2, 17), 300);
        burst_add(1'b0, part_addr(2, 17), 0);
        burst_add(1'b0, 'h800, 0);
        burst_add(1'b1, part_addr(3, 9), 2001);
        burst_add(1'b0, part_addr(3, 9), 0);
        burst_run();
        if (apb_completions - completed_before != burst_count || apb_chained - chained_before != burst_count - 1)
            fail($sformatf("APB burst of %0d transfers: %0d completed, %0d setup phases right after a completion",
                           burst_count, apb_completions - completed_before, apb_chained - chained_before));
        info($sformatf("%0d writes and reads back to back with apb_psel held high", burst_count));

        // Wait states. Neighbouring reads return different values, so the
        // first wait state still shows the word of the read before.
        burst_clear();
        for (int g = 0; g < GROUPS; g++) begin
            burst_add(1'b0, part_addr(g, 0), 0);
            burst_add(1'b0, part_addr(g, 9), 0);
            burst_add(1'b0, A_FACET_GAIN + 4 * g, 0);
        end
        burst_run();
        stretched = 0;
        early     = 0;
        for (int k = 0; k < burst_count; k++) begin
            if (burst_waits[k] >= 3)
                stretched++;
            if (burst_early[k])
                early++;
        end
        reg_check(part_addr(0, 10), "STAGGER[2] read alone");
        if (apb_rsp_waits >= 3)
            stretched++;
        if (apb_rsp_early)
            early++;
        if (stretched != burst_count + 1)
            fail($sformatf("only %0d of %0d reads had three wait states or more", stretched, burst_count + 1));
        if (early < burst_count)
            fail($sformatf("bench: only %0d of %0d reads showed other data in their first wait state", early, burst_count + 1));
        info($sformatf("%0d reads with wait states, %0d of them with other data on apb_prdata before apb_pready",
                       stretched, early));
    endtask

    // ========================================================================
    // Start request near a CTRL write
    // ========================================================================

    int race_len  [2] = '{(20 << 16) | 12, (28 << 16) | 20};
    int race_mode [2] = '{64, MODE_DIRECTION | 192};

    // One request placed offset core cycles after the setup edge of a CTRL
    // write, which commits the other of the two sets. Returns the set taken.
    task automatic race_trial(input int offset, input int old_set, output bit took_new);
        int  new_set;
        real t_setup;
        real t_request;
        real t_end;
        int  len;
        int  mode;
        bit  old_match;
        bit  new_match;
        bit  model_new;
        int  id;

        new_set = 1 - old_set;
        reg_write(A_SWEEP_LEN, race_len[new_set]);
        reg_write(A_SWEEP_MODE, race_mode[new_set]);
        while (!(core_settled() && certainly_idle() && cycle + 1 - last_accept_hi >= START_GAP + 4
                 && !pc_window_open && !pc_window_request))
            @(posedge clk);

        @(posedge pclk);
        t_setup   = $realtime + 2.0 * PCLK_PERIOD;
        t_request = next_clk_rise(t_setup + real'(offset) * clk_period - 0.01);
        plan_random_stream();
        stream_hold = 1'b1;
        race_armed  = 1'b1;
        race_id     = -1;
        fork
            begin
                #(t_setup - PCLK_PERIOD + 0.5 - $realtime);
                reg_write(A_CTRL, 1);
                t_end = last_access_end;
            end
            begin
                #(t_request - clk_period + 0.05 - $realtime);
                pc_pulse_facet   = (offset + 64) % 32;
                pc_pulse_pending = 1'b1;
                while (pc_pulse_pending)
                    @(posedge clk);
            end
        join
        if (pc_last_result != REQ_ACCEPT || race_id < 0) begin
            fail($sformatf("bench: request at offset %0d was not accepted", offset));
            race_armed  = 1'b0;
            stream_hold = 1'b0;
            took_new    = 1'b0;
            return;
        end
        if (last_access_start < t_setup - 0.01 || last_access_start > t_setup + 0.01)
            fail($sformatf("bench: CTRL write started at %0.2f ns, planned %0.2f ns", last_access_start, t_setup));
        id = race_id;

        // the sweep's set, read while its first column is held back
        reg_read(A_ACTIVE_LEN, len);
        reg_read(A_ACTIVE_MODE, mode);
        old_match = len == race_len[old_set] && mode == race_mode[old_set];
        new_match = len == race_len[new_set] && mode == race_mode[new_set];
        model_new = m_len_active == race_len[new_set] && m_mode_active == race_mode[new_set];
        took_new  = new_match;
        if (!old_match && !new_match)
            fail($sformatf("request at offset %0d: ACTIVE_LEN 0x%08h and ACTIVE_MODE 0x%08h mix the two sets",
                           offset, len, mode));
        else if (t_request <= t_setup && took_new)
            fail($sformatf("request at offset %0d, before the CTRL write began, took the new set", offset));
        else if (model_new && !took_new)
            fail($sformatf("request at offset %0d, after the CTRL write ended at %0.1f ns, took the older set",
                           offset, t_end));
        else if (took_new != model_new)
            race_retake(race_len[took_new ? new_set : old_set], race_mode[took_new ? new_set : old_set]);
        m_pending   = took_new ? 0 : 1;
        stream_hold = 1'b0;

        // codes, then PENDING, against the set that the registers show
        wait_done(id);
        wait_cycles(8);
        status_check($sformatf("after a request at offset %0d from a CTRL write", offset));
    endtask

    task automatic commit_race();
        int offsets [31];
        int took_old;
        int took_new_count;
        int last_old;
        int first_new;
        bit took_new;

        for (int k = 0; k < 25; k++)
            offsets[k] = k - 8;
        for (int k = 25; k < 31; k++)
            offsets[k] = 24 + 16 * (k - 25);

        // small staggers, so that every group shows its codes
        burst_clear();
        for (int b = 0; b < BEAMS; b++)
            burst_add(1'b1, part_addr(b / 8, 8 + b % 8), rand_range(0, 7));
        burst_run();

        set_sweep(race_len[0] & 'hFFF, race_len[0] >> 16, race_mode[0] & 'h1FF, race_mode[0] & ~'h1FF);
        took_old       = 0;
        took_new_count = 0;
        last_old       = -1000;
        first_new      = 1000;
        for (int k = 0; k < 31; k++) begin
            race_trial(offsets[k], k % 2, took_new);
            if (took_new) begin
                took_new_count++;
                if (offsets[k] < first_new)
                    first_new = offsets[k];
            end else begin
                took_old++;
                if (offsets[k] > last_old)
                    last_old = offsets[k];
            end
        end
        info($sformatf("request against a CTRL write at %0d offsets from %0d to %0d core cycles: %0d took the older set with PENDING 1, %0d the new set with PENDING 0; last older at %0d, first new at %0d",
                       31, offsets[0], offsets[30], took_old, took_new_count, last_old, first_new));
        if (took_old == 0 || took_new_count == 0)
            fail("bench: the offsets did not reach both outcomes");
    endtask

    task automatic test_registers();
        int unmapped [7] = '{'h0FC, 'h180, 'h1FC, 'h200, 'h3FC, 'h800, 'hFFC};
        int id;
        int data;
        int low;
        int high;
        int count_before;
        int count_after;
        int len_a;
        int mode_a;

        watchdog_ns = 300000.0;
        reset_start(60.0);

        // reset values
        reg_check(A_CTRL, "CTRL");
        status_check("after reset");
        reg_check(A_SWEEP_LEN, "SWEEP_LEN");
        reg_check(A_SWEEP_MODE, "SWEEP_MODE");
        reg_check(A_ACTIVE_LEN, "ACTIVE_LEN");
        reg_check(A_ACTIVE_MODE, "ACTIVE_MODE");
        reg_check(A_PREV_LEN, "PREV_LEN");
        reg_check(A_FACET, "FACET");
        counters_check();
        for (int f = 0; f < 32; f++)
            reg_check(A_FACET_GAIN + 4 * f, $sformatf("FACET_GAIN[%0d]", f));
        check_partition_words("after reset");
        info("reset values checked");

        discover_lanes();

        // control registers, with clamping on write
        reg_write(A_SWEEP_LEN, 'h0ABC_0123);
        reg_check(A_SWEEP_LEN, "SWEEP_LEN");
        reg_write(A_SWEEP_LEN, 'hFFFF_FFFF);
        reg_check(A_SWEEP_LEN, "SWEEP_LEN above range");
        reg_write(A_SWEEP_LEN, 0);
        reg_check(A_SWEEP_LEN, "SWEEP_LEN zero columns");
        reg_write(A_SWEEP_LEN, 2049);
        reg_check(A_SWEEP_LEN, "SWEEP_LEN 2049 columns");
        reg_write(A_SWEEP_MODE, 300);
        reg_check(A_SWEEP_MODE, "SWEEP_MODE fraction 300");
        reg_write(A_SWEEP_MODE, 'hFFFF_FFFF);
        reg_check(A_SWEEP_MODE, "SWEEP_MODE all ones");
        reg_write(A_SWEEP_MODE, 'hFFF0_8E80);
        reg_check(A_SWEEP_MODE, "SWEEP_MODE unused bits");
        reg_write(A_SWEEP_MODE, 'h0005_20C8);
        reg_check(A_SWEEP_MODE, "SWEEP_MODE");
        reg_write(A_CTRL, 'hFFFF_FFFE);
        reg_check(A_CTRL, "CTRL");
        reg_write(A_CTRL, 'hFFFF_FFFF);
        reg_check(A_CTRL, "CTRL");
        reg_write(A_CTRL, 0);
        reg_check(A_CTRL, "CTRL");
        reg_write(A_STATUS, 'hFFFF_FFFF);
        status_check("after a write to STATUS");
        reg_write(A_PREV_LEN, 'hFFFF_FFFF);
        reg_check(A_PREV_LEN, "PREV_LEN after a write");
        reg_write(A_FACET, 'hFFFF_FFFF);
        reg_write(A_ACTIVE_LEN, 'hFFFF_FFFF);
        reg_write(A_ACTIVE_MODE, 'hFFFF_FFFF);
        foreach (unmapped[k]) begin
            reg_write(unmapped[k], 'hFFFF_FFFF);
            reg_expect(unmapped[k], 0, "unmapped address");
        end

        // byte address bits are ignored
        reg_write(A_FACET_GAIN + 2, 'h0ABC);
        reg_check(A_FACET_GAIN + 1, "FACET_GAIN[0] by byte address");

        // facet gain table
        for (int f = 0; f < 32; f++)
            reg_write(A_FACET_GAIN + 4 * f, 'hFFFF_F000 | ((1500 + 97 * f) & 'hFFF));
        for (int f = 0; f < 32; f++)
            reg_check(A_FACET_GAIN + 4 * f, $sformatf("FACET_GAIN[%0d]", f));

        // partition registers, every word
        for (int g = 0; g < GROUPS; g++) begin
            for (int j = 0; j < 8; j++) begin
                int values [8] = '{2047, 2001, 2000, 1999, 0, 1, 1234, 700};
                reg_write(part_addr(g, j), 'hFFFF_0000 | (100 + 300 * j + g));
                reg_write(part_addr(g, 8 + j), values[(j + g) % 8]);
            end
            for (int l = 0; l < MAX_LANES; l++) begin
                reg_write(part_addr(g, 16 + 4 * l), 'hFFFF);
                reg_write(part_addr(g, 17 + 4 * l), (l % 2 == 0) ? 'h1FF : 17 * l);
                reg_write(part_addr(g, 18 + 4 * l), 'h8001 + l);
                reg_write(part_addr(g, 19 + 4 * l), 'hFFFF);
            end
            reg_write(part_addr(g, 48), 'hFFFF);
            reg_write(part_addr(g, 63), 'hFFFF);
        end
        check_partition_words("after writes");
        apb_transfers();

        // clamped FRACTION and STAGGER in the stream
        set_stagger(5, 2047);
        set_sweep(16, 2016, 300, MODE_FIRST | MODE_DIRECTION);
        plan_random_stream();
        start_sweep(2, id);
        wait_settled(id);
        reg_check(A_ACTIVE_MODE, "ACTIVE_MODE with fraction 300");
        wait_done(id);

        // staged settings and the commit by CTRL
        set_sweep(40, 20, 64, MODE_FIRST);
        len_a  = m_len_commit;
        mode_a = m_mode_commit;
        status_check("after a commit");
        reg_write(A_SWEEP_LEN, (24 << 16) | 56);
        plan_random_stream();
        start_sweep(1, id);
        reg_expect(A_ACTIVE_LEN, len_a, "ACTIVE_LEN for a request between two setting writes");
        reg_expect(A_ACTIVE_MODE, mode_a, "ACTIVE_MODE for a request between two setting writes");
        wait_done(id);
        wait_cycles(8);
        status_check("after the request took the commit");
        reg_write(A_SWEEP_MODE, MODE_DIRECTION | 200);
        plan_random_stream();
        start_sweep(2, id);
        reg_expect(A_ACTIVE_LEN, len_a, "ACTIVE_LEN without a new commit");
        reg_expect(A_ACTIVE_MODE, mode_a, "ACTIVE_MODE without a new commit");
        wait_done(id);
        reg_write(A_CTRL, 1);
        plan_random_stream();
        start_sweep(3, id);
        reg_check(A_ACTIVE_LEN, "ACTIVE_LEN after the commit");
        reg_check(A_ACTIVE_MODE, "ACTIVE_MODE after the commit");
        reg_check(A_FACET, "FACET");
        reg_check(A_PREV_LEN, "PREV_LEN");
        wait_done(id);
        wait_cycles(8);
        status_check("after the last sweep");
        counters_check();

        commit_race();
        counters_check();

        // a counter cleared while it counts
        reg_write(A_CTRL, 0);
        pc_pulse_facet   = 0;
        pc_hold_requests = 0;
        pc_hold_left     = 600;
        wait_cycles(100);
        count_before = pc_hold_requests;
        reg_write(A_START_IGNORED, 0);
        count_after = pc_hold_requests;
        while (pc_hold_left > 0)
            @(posedge clk);
        wait_cycles(4);
        reg_read(A_START_IGNORED, data);
        low  = pc_hold_requests - count_after;
        high = pc_hold_requests - count_before;
        if (data < low || data > high)
            fail($sformatf("START_IGNORED cleared while counting read %0d, expected %0d to %0d", data, low, high));
        m_ignored = data;

        reg_write(A_CTRL, 1);
        plan_stream(PIX_RANDOM, int'(rand32()), 0, 8, 400);
        start_sweep(4, id);
        while (!sw_pause_done[id] || pause_left > 340)
            @(posedge clk);
        count_before = underruns_seen;
        reg_write(A_UNDERRUN, 0);
        count_after = underruns_seen;
        wait_done(id);
        reg_read(A_UNDERRUN, data);
        low  = underruns_seen - count_after;
        high = underruns_seen - count_before;
        if (data < low || data > high)
            fail($sformatf("UNDERRUN cleared while counting read %0d, expected %0d to %0d", data, low, high));
        m_underrun = data;
        reg_write(A_SWEEP_COUNT, 0);
        counters_check();
        info($sformatf("counters cleared while counting: START_IGNORED and UNDERRUN within their bounds"));

        // saturation of a counter
        reg_write(A_CTRL, 0);
        pc_hold_left = 65540;
        while (pc_hold_left > 0)
            @(posedge clk);
        wait_cycles(4);
        counters_check();
        info("START_IGNORED saturates at 65535");
    endtask

    // ========================================================================
    // Test: prev_len
    // ========================================================================

    task automatic test_prev_len();
        int id;

        reset_start(60.0);
        set_sweep(2048, 16, 128, MODE_FIRST);
        plan_random_stream();
        start_sweep(0, id);
        wait_settled(id);
        reg_check(A_PREV_LEN, "PREV_LEN of the first sweep");

        set_sweep(1024, 16, 128, 0);
        plan_random_stream();
        start_window(1, id);
        wait_settled(id);
        reg_check(A_PREV_LEN, "PREV_LEN of the 1024-column sweep");
        reg_check(A_ACTIVE_LEN, "ACTIVE_LEN");

        set_sweep(2048, 16, 128, 0);
        plan_random_stream();
        start_window(2, id);
        wait_settled(id);
        reg_check(A_PREV_LEN, "PREV_LEN of the third sweep");
        finish_sweeps();
        counters_check();
        info("sweeps of 2048, 1024 and 2048 columns in one stripe");
    endtask

    // ========================================================================
    // Test: core_reset
    // ========================================================================

    task automatic test_core_reset();
        int    id;
        int    data;
        bit    slverr;
        int    expected;
        real   fall;
        string outcome;
        string where;

        reset_start(60.0);
        set_stagger(4, 9);
        set_stagger(25, 30);
        set_beam_gain(11, 3000);
        set_facet_gain(4, 1000);
        set_sweep(2048, 48, 128, MODE_FIRST);
        plan_random_stream();
        start_sweep(2, id);
        while (sw_taken[id] < 1000)
            @(posedge clk);

        // core reset alone in mid-sweep
        core_reset_fall();
        fall = $realtime;
        wait_cycles(8);
        pulse_start(5, REQ_UNCOUNTED, "during the core reset");
        #40.0;
        apb_op(1'b1, A_FACET_GAIN + 16, 'h123, data, slverr, expected);
        if (expected != ERR_ALWAYS)
            fail("bench: write during the core reset was not judged as one");
        apb_op(1'b0, A_FACET_GAIN + 16, 0, data, slverr, expected);
        if (expected != ERR_ALWAYS)
            fail("bench: read during the core reset was not judged as one");
        pulse_start(6, REQ_UNCOUNTED, "during the core reset");
        while ($realtime < fall + 300.0)
            @(posedge pclk);

        // release just after a pclk edge, so that the next access starts in
        // the first pclk cycle after the reset ends
        @(posedge pclk);
        #0.5;
        core_reset_rise();
        apb_op(1'b1, A_FACET_GAIN + 16, 777, data, slverr, expected);
        if (last_access_start < core_reset_end() || last_access_start > core_reset_end() + PCLK_PERIOD)
            fail("bench: first access after the core reset did not start in the first pclk cycle");
        if (expected != ERR_AFTER_RESET)
            fail("bench: first access after the core reset was not judged as one");
        info($sformatf("write in the first pclk cycle after the core reset ended %s",
                       slverr ? "with apb_pslverr" : "cleanly"));
        reg_check(A_FACET_GAIN + 16, "FACET_GAIN[4] written in the first cycle after the core reset");

        // reset values after the core reset
        reg_check(A_CTRL, "CTRL after the core reset");
        status_check("after the core reset");
        reg_check(A_SWEEP_LEN, "SWEEP_LEN after the core reset");
        reg_check(A_SWEEP_MODE, "SWEEP_MODE after the core reset");
        reg_check(A_ACTIVE_LEN, "ACTIVE_LEN after the core reset");
        reg_check(A_ACTIVE_MODE, "ACTIVE_MODE after the core reset");
        reg_check(A_PREV_LEN, "PREV_LEN after the core reset");
        reg_check(A_FACET, "FACET after the core reset");
        counters_check();
        reg_check(part_addr(0, 12), "STAGGER[4] after the core reset");
        reg_check(part_addr(3, 9), "STAGGER[25] after the core reset");
        reg_check(part_addr(1, 3), "BEAM_GAIN[11] after the core reset");

        // core reset while idle, then a write in the first cycle after the
        // register port's window, which must succeed
        core_reset_fall();
        #40.0;
        core_reset_rise();
        while (core_end_time < 0.0)
            @(posedge clk);
        wait_for_setup_edge_after(core_end_time + RESET_WINDOW);
        apb_op(1'b1, A_FACET_GAIN + 20, 555, data, slverr, expected);
        if (last_access_start <= core_end_time + RESET_WINDOW
                || last_access_start > core_end_time + RESET_WINDOW + PCLK_PERIOD)
            fail("bench: write after the window did not start in its first pclk cycle");
        if (expected != ERR_NEVER)
            fail("bench: write after the window was not judged as one that must succeed");
        reg_check(A_FACET_GAIN + 20, "FACET_GAIN[5] written in the first cycle after the window");
        reg_check(A_FACET_GAIN + 16, "FACET_GAIN[4] after the second core reset");

        // request before ENABLE is set again, then a fresh stripe
        pulse_start(7, REQ_IGNORE, "before ENABLE is set again");
        wait_cycles(50);
        reg_check(A_START_IGNORED, "START_IGNORED after a request with ENABLE clear");
        set_sweep(300, 32, 128, 0);
        plan_random_stream();
        start_sweep(8, id);
        wait_settled(id);
        reg_check(A_PREV_LEN, "PREV_LEN of the first sweep after the core reset");
        set_mode(128, MODE_DIRECTION);
        plan_random_stream();
        start_window(9, id);
        finish_sweeps();
        counters_check();
        info("core reset in mid-sweep, APB access during and right after it, restart with ENABLE");

        // full-scale flags cleared by a core reset alone in mid-sweep
        full_scale_load(10, id);
        core_reset_fall();
        #60.0;
        @(posedge pclk);
        #0.5;
        core_reset_rise();
        reg_check(A_FULL_SCALE_LOW, "FULL_SCALE_LOW in the first cycle after a core reset");
        if (last_access_start < core_reset_end() || last_access_start > core_reset_end() + PCLK_PERIOD)
            fail("bench: FULL_SCALE_LOW read after the core reset did not start in the first pclk cycle");
        reg_check(A_FULL_SCALE_HIGH, "FULL_SCALE_HIGH right after a core reset");
        wait_for_setup_edge_after(core_end_time + RESET_WINDOW);
        full_scale_check_both(" after a core reset in mid-sweep");

        // and by both resets together
        full_scale_load(11, id);
        core_reset_fall();
        port_reset_fall();
        #60.0;
        @(posedge pclk);
        #0.5;
        core_reset_rise();
        port_reset_rise();
        @(posedge pclk);
        @(posedge pclk);
        reg_check(A_FULL_SCALE_HIGH, "FULL_SCALE_HIGH in the first cycle after both resets");
        if (last_access_start < port_func_time - 0.01 || last_access_start > port_func_time + 0.01
                || last_access_start < core_reset_end())
            fail("bench: FULL_SCALE_HIGH read after both resets did not start in the first pclk cycle");
        reg_check(A_FULL_SCALE_LOW, "FULL_SCALE_LOW right after both resets");
        wait_for_setup_edge_after(core_end_time + RESET_WINDOW);
        full_scale_check_both(" after both resets in mid-sweep");
        info("full-scale flags in both registers cleared by a core reset and by both resets in mid-sweep, read in the first cycle after");

        // clearing writes while the core is in reset, which must fail
        full_scale_load(13, id);
        core_reset_fall();
        fall = $realtime;
        #40.0;
        apb_op(1'b1, A_FULL_SCALE_LOW, 'hFFFF_FFFF, data, slverr, expected);
        if (expected != ERR_ALWAYS)
            fail("bench: FULL_SCALE_LOW write during the core reset was not judged as one");
        apb_op(1'b1, A_FULL_SCALE_HIGH, 'h0000_FFFF, data, slverr, expected);
        if (expected != ERR_ALWAYS)
            fail("bench: FULL_SCALE_HIGH write during the core reset was not judged as one");
        apb_op(1'b0, A_FULL_SCALE_LOW, 0, data, slverr, expected);
        if (expected != ERR_ALWAYS)
            fail("bench: FULL_SCALE_LOW read during the core reset was not judged as one");
        while ($realtime < fall + 300.0)
            @(posedge pclk);

        // and in the register port's window, where either outcome is allowed
        @(posedge pclk);
        #0.5;
        core_reset_rise();
        apb_op(1'b1, A_FULL_SCALE_HIGH, 'hFFFF_FFFF, data, slverr, expected);
        if (last_access_start < core_reset_end() || last_access_start > core_reset_end() + PCLK_PERIOD)
            fail("bench: FULL_SCALE_HIGH write after the core reset did not start in the first pclk cycle");
        if (expected != ERR_AFTER_RESET)
            fail("bench: FULL_SCALE_HIGH write after the core reset was not judged as one in the window");
        outcome = slverr ? "with apb_pslverr" : "cleanly";
        info({"FULL_SCALE_HIGH write in the first pclk cycle after the core reset ended ", outcome});
        apb_op(1'b1, A_FULL_SCALE_LOW, 'h0000_FFFF, data, slverr, expected);
        outcome = slverr ? "with apb_pslverr" : "cleanly";
        where   = (expected == ERR_AFTER_RESET) ? "inside" : "after";
        info({"FULL_SCALE_LOW write right after it ended ", outcome, ", ", where, " the window"});
        full_scale_check_both(" after clearing writes during a core reset and in its window");
        wait_for_setup_edge_after(core_end_time + RESET_WINDOW);
        full_scale_check_both(" after the register port's window");

        // The failed writes left nothing behind, so flags set afterwards
        // read 1 until a write after the window clears them.
        full_scale_load(14, id);
        finish_sweeps();
        full_scale_check_both(" set after the core reset");
        if (m_full_scale[15:0] == 0 || m_full_scale[31:16] == 0)
            fail("bench: the sweeps after the core reset left a flag register empty");
        reg_write(A_FULL_SCALE_LOW, 'hFFFF);
        reg_write(A_FULL_SCALE_HIGH, 'hFFFF);
        reg_expect(A_FULL_SCALE_LOW, 0, "FULL_SCALE_LOW after a clear once the window had passed");
        reg_expect(A_FULL_SCALE_HIGH, 0, "FULL_SCALE_HIGH after a clear once the window had passed");
        counters_check();
        info("clearing writes of both flag registers during a core reset and in the register port's window after it, flags set and cleared again afterwards");
    endtask

    // Random doses at a facet gain of 4095 reach full scale on many beams,
    // first in groups 0 and 1 and then in groups 2 and 3. Returns with the
    // second sweep running.
    task automatic full_scale_load(input int facet, output int id);
        set_facet_gain(facet, GAIN_TOP);
        set_beam_gain(15, GAIN_TOP);
        set_beam_gain(31, GAIN_TOP);
        set_sweep(256, 40, 128, MODE_DIRECTION);
        plan_random_stream();
        start_sweep(facet, id);
        wait_settled(id);
        set_sweep(2048, 40, 128, 0);
        plan_random_stream();
        start_window(facet, id);
        while (!sw_abandoned[id] && sw_taken[id] < 256)
            @(posedge clk);
        if (m_full_scale[15] !== 1'b1 || m_full_scale[31] !== 1'b1)
            fail($sformatf("bench: flags 0x%08h before the reset, beams 15 and 31 not among them", m_full_scale));
        full_scale_check_both(" before the reset");
    endtask

    // ========================================================================
    // Test: apb_reset
    // ========================================================================

    task automatic test_apb_reset();
        int id;
        int next_id;

        reset_start(60.0);
        set_facet_gain(9, 1111);
        set_sweep(2048, 40, 128, MODE_FIRST);
        plan_random_stream();
        start_sweep(1, id);
        wait_settled(id);
        status_check("before the register-port reset");

        // reset in mid-write, the write held through it
        fork
            begin
                @(negedge pclk);
                repeat (3) @(posedge pclk);
                #(real'(rand_range(500, 8500)) / 1000.0);
                port_reset_fall();
                #60.0;
                port_reset_rise();
            end
        join_none
        reg_write(A_FACET_GAIN + 36, 'h321);
        if (port_resets != 1 || !presetn)
            fail("bench: register-port reset did not fall inside the write");
        reg_check(A_FACET_GAIN + 36, "FACET_GAIN[9] after a write held through a register-port reset");

        // access started while the register port is in reset
        @(posedge pclk);
        #(real'(rand_range(500, 8500)) / 1000.0);
        port_reset_fall();
        fork
            begin
                #60.0;
                port_reset_rise();
            end
        join_none
        #15.0;
        reg_check(A_SWEEP_LEN, "SWEEP_LEN read started during a register-port reset");

        // reset while idle, then an access in the first cycle after it
        @(posedge pclk);
        #(real'(rand_range(500, 4000)) / 1000.0);
        port_reset_fall();
        #60.0;
        @(posedge pclk);
        #0.5;
        port_reset_rise();
        @(posedge pclk);
        @(posedge pclk);
        reg_check(A_CTRL, "CTRL in the first cycle after a register-port reset");
        status_check("after the register-port resets");
        reg_check(A_FACET_GAIN + 36, "FACET_GAIN[9]");

        // the core and the sweep carried on
        set_sweep(256, 40, 100, 0);
        plan_random_stream();
        start_window(2, next_id);
        finish_sweeps();
        counters_check();
        info("register-port resets during a write, during an access and while idle, with a sweep running");

        // full-scale flags kept through register-port resets
        full_scale_load(12, id);
        finish_sweeps();
        for (int k = 0; k < 2; k++) begin
            @(posedge pclk);
            #(real'(rand_range(500, 4000)) / 1000.0);
            port_reset_fall();
            #60.0;
            @(posedge pclk);
            #0.5;
            port_reset_rise();
            @(posedge pclk);
            @(posedge pclk);
            reg_check((k == 0) ? A_FULL_SCALE_LOW : A_FULL_SCALE_HIGH,
                      $sformatf("FULL_SCALE_%s in the first cycle after a register-port reset", (k == 0) ? "LOW" : "HIGH"));
            if (last_access_start < port_func_time - 0.01 || last_access_start > port_func_time + 0.01)
                fail("bench: read after the register-port reset did not start in its first pclk cycle");
            reg_check((k == 0) ? A_FULL_SCALE_HIGH : A_FULL_SCALE_LOW,
                      $sformatf("FULL_SCALE_%s right after a register-port reset", (k == 0) ? "HIGH" : "LOW"));
        end
        if (m_full_scale[15:0] == 0 || m_full_scale[31:16] == 0)
            fail("bench: the register-port resets met an empty flag register");
        counters_check();
        info("full-scale flags in both registers kept through two register-port resets, read in the first cycle after each");

        full_scale_through_port_reset();
    endtask

    // Saturating strobes through a register-port reset. Each beam reaches
    // full scale on one beat only, beams 0 to 3 and 16 to 19 before the
    // reset, beams 4 to 7 and 20 to 23 while it acts, and the others after
    // both registers have been read in the first cycles after it.
    task automatic full_scale_through_port_reset();
        int        id;
        int        sets_start [BEAMS];
        int        sets_acted [BEAMS];
        int        sets_rise  [BEAMS];
        int        sets_read  [BEAMS];
        bit [31:0] early;
        bit [31:0] during;
        bit [31:0] late;
        int        rank;

        early  = 32'h000F_000F;
        during = 32'h00F0_00F0;
        late   = ~(early | during);

        // A pixel of 255 in column 0 alone, at FRACTION 128, gives a fresh
        // dose of 128 and, after a FIRST sweep, a buffered dose of 127. At
        // top gains both give 1023.
        set_beam_gains(32'hFFFF_FFFF);
        set_facet_gain(13, GAIN_TOP);
        set_sweep(1, 16, 128, MODE_FIRST);
        plan_stream(PIX_SINGLE, 255, 0, -1, 0);
        start_sweep(13, id);
        wait_done(id);
        reg_write(A_FULL_SCALE_LOW, 'hFFFF);
        reg_write(A_FULL_SCALE_HIGH, 'hFFFF);
        reg_expect(A_FULL_SCALE_LOW, 0, "FULL_SCALE_LOW cleared before the sweep through a register-port reset");
        reg_expect(A_FULL_SCALE_HIGH, 0, "FULL_SCALE_HIGH cleared before the sweep through a register-port reset");

        // the saturating beat of each beam, 8 cycles apart within a set
        burst_clear();
        for (int b = 0; b < BEAMS; b++) begin
            rank = b % 4 + 4 * (b / 16);
            burst_add(1'b1, part_addr(b / 8, 8 + b % 8), early[b] ? 8 * rank : (during[b] ? 600 + 8 * rank : 1400 + 8 * rank));
        end
        burst_run();
        set_sweep(1, 1480, 128, 0);
        plan_stream(PIX_SINGLE, 255, 0, -1, 0);
        sets_start = full_sets;
        start_sweep(13, id);

        // register-port reset from beat 560, 150 ns of pin low
        while (!sw_abandoned[id] && sw_strobes[id] < 560)
            @(posedge clk);
        port_reset_fall();
        repeat (3) @(posedge pclk);
        sets_acted = full_sets;
        #150.0;
        @(posedge pclk);
        #0.5;
        sets_rise = full_sets;
        port_reset_rise();
        @(posedge pclk);
        @(posedge pclk);
        reg_check(A_FULL_SCALE_LOW, "FULL_SCALE_LOW in the first cycle after a register-port reset with saturating strobes");
        if (last_access_start < port_func_time - 0.01 || last_access_start > port_func_time + 0.01)
            fail("bench: FULL_SCALE_LOW read after the register-port reset did not start in its first pclk cycle");
        reg_check(A_FULL_SCALE_HIGH, "FULL_SCALE_HIGH right after a register-port reset with saturating strobes");
        sets_read = full_sets;

        // the strobes fell where planned
        for (int b = 0; b < BEAMS; b++) begin
            if (early[b] && !(sets_acted[b] > sets_start[b] && sets_read[b] == sets_acted[b]))
                fail($sformatf("bench: beam %0d did not reach full scale before the register-port reset alone", b));
            if (during[b] && !(sets_acted[b] == sets_start[b] && sets_rise[b] > sets_acted[b]))
                fail($sformatf("bench: beam %0d did not first reach full scale during the register-port reset", b));
            if (late[b] && sets_read[b] != sets_start[b])
                fail($sformatf("bench: beam %0d reached full scale before both flag registers were read", b));
        end

        finish_sweeps();
        reg_expect(A_FULL_SCALE_LOW, 'hFFFF, "FULL_SCALE_LOW after the sweep through a register-port reset");
        reg_expect(A_FULL_SCALE_HIGH, 'hFFFF, "FULL_SCALE_HIGH after the sweep through a register-port reset");
        counters_check();
        info("full-scale flags set before and during a register-port reset with saturating strobes, read in the first cycle after it, and none set early");
    endtask

    // ========================================================================
    // Test: reset_min
    // ========================================================================

    task automatic test_reset_min();
        int  id;
        int  data;
        bit  slverr;
        int  expected;
        int  value;
        int  facet;
        bit  core_hit;
        bit  port_hit;
        real t_start;
        real t_end;
        real t_fall;
        real ends;
        real after;
        bit  reset_done;
        bit  late;
        bit  fell;
        bit  placed;
        real planned;
        bit  write_failed;
        int  first_cycle [2] = '{0, 0};
        int  first_failed = 0;

        watchdog_ns = 100000.0;
        reset_start(40.0);

        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 10; offset++) begin
                core_hit   = (kind != 1);
                port_hit   = (kind != 0);
                facet      = (kind * 10 + offset) % 32;
                value      = 'h100 + 16 * kind + offset;
                reset_done = 1'b0;
                fell       = 1'b0;

                // reset of 40 ns in cycle 'offset' of a write
                fork
                    begin
                        @(negedge pclk);
                        @(posedge pclk);
                        repeat (offset) @(posedge pclk);
                        #(real'(rand_range(300, 9000)) / 1000.0);
                        if (core_hit)
                            core_reset_fall();
                        if (port_hit)
                            port_reset_fall();
                        t_fall = $realtime;
                        fell   = 1'b1;
                        #40.0;
                        if (core_hit)
                            core_reset_rise();
                        if (port_hit)
                            port_reset_rise();
                        reset_done = 1'b1;
                    end
                join_none
                apb_op(1'b1, A_FACET_GAIN + 4 * facet, value, data, slverr, expected);
                write_failed = slverr;
                t_start = last_access_start;
                t_end   = last_access_end;

                // Read in the first cycle after the reset ends, or, in every
                // other core reset, in the first cycle after the register
                // port's window. The request is placed from the planned rise
                // of the pins, because the setup edge can come before the
                // bench sees the reset end.
                late = core_hit && offset % 2 == 1;
                wait (fell);
                planned = target_edge(t_fall + 40.0, core_hit, port_hit, late);
                placed  = planned == target_edge(t_fall + 40.3, core_hit, port_hit, late)
                          && $realtime < planned - PCLK_HALF - 0.5;
                if (placed)
                    #(planned - PCLK_HALF - 0.5 - $realtime);
                else
                    wait_for_setup_edge_after(planned - PCLK_PERIOD + 0.1);
                apb_op(1'b0, A_FACET_GAIN + 4 * facet, 0, data, slverr, expected);

                while (!reset_done || (core_hit && core_end_time < 0.0) || (port_hit && port_end_time < 0.0))
                    @(posedge clk);
                ends = 0.0;
                if (core_hit && core_end_time > ends)
                    ends = core_end_time;
                if (port_hit && port_end_time > ends)
                    ends = port_end_time;
                after = late ? core_end_time + RESET_WINDOW : ends;
                if (last_access_start > after && last_access_start <= after + PCLK_PERIOD) begin
                    first_cycle[late]++;
                    if (slverr)
                        first_failed++;
                end else if (placed) begin
                    fail($sformatf("bench: read after the reset started at %0.1f ns, not in the first pclk cycle after %0.1f ns",
                                   last_access_start, after));
                end
                if (late && expected != ERR_NEVER)
                    fail("bench: read after the window was not judged as one that must succeed");
                if (slverr) begin
                    wait_for_setup_edge_after(core_end_time + RESET_WINDOW);
                    apb_op(1'b0, A_FACET_GAIN + 4 * facet, 0, data, slverr, expected);
                end
                if (slverr)
                    continue;
                if (!core_hit) begin
                    if (data != value)
                        fail($sformatf("register-port reset in cycle %0d of a write: FACET_GAIN[%0d] read %0d, expected %0d",
                                       offset, facet, data, value));
                end else if (data != GAIN_UNITY && data != value) begin
                    fail($sformatf("core reset in cycle %0d of a write: FACET_GAIN[%0d] read %0d, expected %0d or %0d",
                                   offset, facet, data, GAIN_UNITY, value));
                end else if (data == value && write_failed) begin
                    fail($sformatf("core reset in cycle %0d of a write: the write ended with apb_pslverr but took effect",
                                   offset));
                end else if (data == value && t_end < t_fall + 2.0 * clk_period) begin
                    fail($sformatf("core reset in cycle %0d of a write: FACET_GAIN[%0d] kept a value written before the reset",
                                   offset, facet));
                end
                m_facet_gain[facet] = data;
                wait_cycles(4);
            end
        end
        info($sformatf("resets of 40 ns, core, register port and both, in each cycle of a write, %0d reads in the first cycle after a reset (%0d with apb_pslverr) and %0d after the window",
                       first_cycle[0], first_failed, first_cycle[1]));
        if (first_cycle[0] < 5 || first_cycle[1] < 5)
            fail("bench: too few reads in the first cycle after a reset or after the window");

        // the block still runs sweeps
        set_sweep(64, 16, 128, MODE_FIRST);
        plan_random_stream();
        start_sweep(1, id);
        finish_sweeps();
        counters_check();
    endtask

    // ========================================================================
    // Test: random
    // ========================================================================

    task automatic test_random();
        int id;
        int cols;
        int tail;
        int flags;
        int fraction;
        int largest;

        reset_start(60.0);
        discover_lanes();
        id = -1;
        for (int s = 0; s < 8; s++) begin
            if (id >= 0)
                wait_settled(id);

            // settings for the next sweep
            for (int k = 0; k < 4; k++) begin
                set_stagger(rand_range(0, 31), (rand_range(0, 9) == 0) ? rand_range(100, 300) : rand_range(0, 40));
                set_beam_gain(rand_range(0, 31), rand_range(0, 4095));
            end
            set_lane(rand_range(0, 3), rand_range(0, nlanes - 1), rand_range(0, 7), rand_range(0, 3) != 0,
                     rand_range(0, 300), rand_range(-3000, 3000));
            set_facet_gain(rand_range(0, 7), rand_range(0, 4095));
            largest  = largest_stagger();
            cols     = rand_range(1, 300);
            tail     = (rand_range(0, 3) == 0) ? rand_range(0, 16 + largest) : 16 + largest + rand_range(0, 20);
            fraction = rand_range(0, 300);
            flags    = seam_flags(rand_range(0, 15));
            if (rand_range(0, 1) == 1)
                flags = flags | MODE_DIRECTION;
            if (rand_range(0, 4) == 0)
                flags = flags | MODE_FIRST;
            if (rand_range(0, 6) == 0)
                flags = flags | MODE_FLUSH;
            set_sweep(cols, tail, fraction, flags);

            plan_stream((rand_range(0, 9) == 0) ? PIX_CONSTANT : PIX_RANDOM, int'(rand32()), rand_range(0, 20),
                        (rand_range(0, 2) == 0) ? rand_range(0, cols) : -1, rand_range(1, 80));
            if (id >= 0 && rand_range(0, 1) == 1)
                start_window(rand_range(0, 7), id);
            else
                start_sweep(rand_range(0, 7), id);
            info($sformatf("sweep %0d: %0d columns, tail %0d, fraction %0d, mode 0x%05h",
                           id, sw_cols[id], sw_tail[id], sw_mode[id] & 'h1FF, sw_mode[id]));
        end
        finish_sweeps();
        counters_check();
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    int test_number   = 0;
    bit test_complete = 1'b0;

    // each test in a process of its own
    initial begin wait (test_number == 1);  test_workload();      test_complete = 1'b1; end
    initial begin wait (test_number == 2);  test_direction();     test_complete = 1'b1; end
    initial begin wait (test_number == 3);  test_stagger();       test_complete = 1'b1; end
    initial begin wait (test_number == 4);  test_seam();          test_complete = 1'b1; end
    initial begin wait (test_number == 5);  test_gain();          test_complete = 1'b1; end
    initial begin wait (test_number == 6);  test_sweep_control(); test_complete = 1'b1; end
    initial begin wait (test_number == 7);  test_registers();     test_complete = 1'b1; end
    initial begin wait (test_number == 8);  test_prev_len();      test_complete = 1'b1; end
    initial begin wait (test_number == 9);  test_core_reset();    test_complete = 1'b1; end
    initial begin wait (test_number == 10); test_apb_reset();     test_complete = 1'b1; end
    initial begin wait (test_number == 11); test_reset_min();     test_complete = 1'b1; end
    initial begin wait (test_number == 12); test_random();        test_complete = 1'b1; end

    initial begin
        rst_n       = 1'b0;
        presetn     = 1'b0;
        rin_valid   = 1'b0;
        rin_data    = '0;
        pc_start    = 1'b0;
        pc_facet    = '0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
        scan_en     = 1'b0;
        scan_in     = '0;
        last_code   = '0;
        model_reset_registers();
        for (int n = 0; n < MAX_COLUMNS; n++)
            for (int i = 0; i < LINES; i++)
                pass_buffer[n][i] = '0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("apb_setup_cycles=%d", apb_setup_cycles))
            apb_setup_cycles = 1;
        if (apb_setup_cycles != 1)
            info($sformatf("fault injection: APB setup phases of %0d cycles", apb_setup_cycles));
        rng_state = text_hash(test_name) ^ (seed * 32'h9e3779b9);
        if (rng_state == 0)
            rng_state = 1;
        info($sformatf("test %s, seed %0d, clk period %0.3f ns, pclk phase %0.3f ns",
                       test_name, seed, clk_period, pclk_phase));

        case (test_name)
            "workload":      test_number = 1;
            "direction":     test_number = 2;
            "stagger":       test_number = 3;
            "seam":          test_number = 4;
            "gain":          test_number = 5;
            "sweep_control": test_number = 6;
            "registers":     test_number = 7;
            "prev_len":      test_number = 8;
            "core_reset":    test_number = 9;
            "apb_reset":     test_number = 10;
            "reset_min":     test_number = 11;
            "random":        test_number = 12;
            default: begin
                fail($sformatf("unknown test '%s'", test_name));
                end_run();
            end
        endcase
        wait (test_complete);
        end_run();
    end

endmodule
