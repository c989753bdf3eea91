--- a/tb/bif_tb.sv
+++ b/tb/bif_tb.sv
@@ -15,7 +15,7 @@
     localparam int GROUPS       = 4;
     localparam int MAX_COLUMNS  = 2048;
     localparam int MAX_LANES    = 8;
-    localparam int MAX_SWEEPS   = 64;
+    localparam int MAX_SWEEPS   = 128;
     localparam int START_GAP    = 32;
     localparam int MAX_LATENCY  = 100;
     localparam int ERROR_LIMIT  = 10;
@@ -45,6 +45,8 @@
     localparam int A_START_IGNORED = 'h020;
     localparam int A_UNDERRUN      = 'h024;
     localparam int A_SWEEP_COUNT   = 'h028;
+    localparam int A_FULL_SCALE_LOW  = 'h02C;
+    localparam int A_FULL_SCALE_HIGH = 'h030;
     localparam int A_FACET_GAIN    = 'h100;
     localparam int A_PARTITION     = 'h400;
 
@@ -55,9 +57,12 @@
     localparam int LEN_RESET       = (2016 << 16) | 2048;
     localparam int MODE_RESET      = 128;
     localparam int GAIN_UNITY      = 2048;
+    localparam int GAIN_TOP        = 4095;
+    localparam int CODE_FULL       = 1023;
 
     localparam int PIX_RANDOM      = 0;
     localparam int PIX_CONSTANT    = 1;
+    localparam int PIX_SINGLE      = 2;
 
     localparam int REQ_ACCEPT      = 0;
     localparam int REQ_IGNORE      = 1;
@@ -184,6 +189,12 @@
     int       m_prev_cols      = 0;
     int       nlanes           = MAX_LANES;
 
+    // full-scale flags, with the flags that a clearing write left open
+    bit [31:0] m_full_scale     = '0;
+    bit [31:0] m_full_unknown   = '0;
+    real       full_set_time    [BEAMS];
+    int        full_sets        [BEAMS];
+
     int       m_facet_gain [32];
     int       m_beam_gain  [BEAMS];
     int       m_stagger    [BEAMS];
@@ -230,6 +241,9 @@
     // holds back the first column of a sweep until released
     bit       stream_hold    = 1'b0;
 
+    // holds back this column of a sweep until set to -1
+    int       hold_column    = -1;
+
     // ========================================================================
     // Scoreboard
     // ========================================================================
@@ -486,6 +500,10 @@
         m_ignored      = 0;
         m_underrun     = 0;
         m_count        = 0;
+        m_full_scale   = '0;
+        m_full_unknown = '0;
+        for (int b = 0; b < BEAMS; b++)
+            full_set_time[b] = -1.0e9;
         for (int f = 0; f < 32; f++)
             m_facet_gain[f] = GAIN_UNITY;
         for (int b = 0; b < BEAMS; b++) begin
@@ -548,6 +566,8 @@
             A_START_IGNORED: return m_ignored;
             A_UNDERRUN:      return m_underrun;
             A_SWEEP_COUNT:   return m_count;
+            A_FULL_SCALE_LOW:  return int'(m_full_scale[15:0]);
+            A_FULL_SCALE_HIGH: return int'(m_full_scale[31:16]);
             default: ;
         endcase
         if (a >= A_FACET_GAIN && a < A_FACET_GAIN + 'h80)
@@ -606,6 +626,74 @@
     endfunction
 
     // ========================================================================
+    // Full-scale flags
+    // ========================================================================
+
+    function automatic bit full_scale_address(input int addr);
+        return (addr & 'hFFC) == A_FULL_SCALE_LOW || (addr & 'hFFC) == A_FULL_SCALE_HIGH;
+    endfunction
+
+    function automatic int full_scale_base(input int addr);
+        return ((addr & 'hFFC) == A_FULL_SCALE_LOW) ? 0 : 16;
+    endfunction
+
+    // A clearing write acts in some core cycle between its setup phase and
+    // apb_pready. Each flag written as 1 is judged by the last saturating
+    // strobe of its beam, and one in between is left open until it is read.
+    function automatic void full_scale_clear(input int addr, input int data, input real setup_begin,
+                                             input real ready_edge);
+        int beam;
+        for (int k = 0; k < 16; k++) begin
+            if (!data[k])
+                continue;
+            beam = full_scale_base(addr) + k;
+            if (full_set_time[beam] > ready_edge) begin
+                m_full_scale[beam]   = 1'b1;
+                m_full_unknown[beam] = 1'b0;
+            end else if (full_set_time[beam] + clk_period <= setup_begin) begin
+                m_full_scale[beam]   = 1'b0;
+                m_full_unknown[beam] = 1'b0;
+            end else begin
+                m_full_scale[beam]   = 1'b0;
+                m_full_unknown[beam] = 1'b1;
+            end
+        end
+    endfunction
+
+    // A flag certainly set when the read began must read 1, and a flag that
+    // no saturating strobe could have set must read 0. An open flag with no
+    // strobe since takes the value read.
+    function automatic void full_scale_check(input int addr, input int rdata, input string name,
+                                             input bit [31:0] certain_before, input bit [31:0] possible_before,
+                                             input bit [31:0] unknown_before, input int sets_before [BEAMS],
+                                             input bit reset_near);
+        int        base;
+        bit [15:0] certain;
+        bit [15:0] possible;
+        bit [15:0] lost;
+        bit [15:0] extra;
+        base     = full_scale_base(addr);
+        certain  = reset_near ? 16'h0 : certain_before[base +: 16];
+        possible = possible_before[base +: 16] | m_full_scale[base +: 16] | m_full_unknown[base +: 16];
+        lost     = certain & ~rdata[15:0];
+        extra    = rdata[15:0] & ~possible;
+        if (rdata[31:16] != 0)
+            fail($sformatf("%s (0x%03h) read 0x%08h, bits 31..16 not zero", name, addr, rdata));
+        if (lost != 0)
+            fail($sformatf("%s (0x%03h) read 0x%08h, flags 0x%04h lost (set before the read: 0x%04h)",
+                           name, addr, rdata, lost, certain));
+        if (extra != 0)
+            fail($sformatf("%s (0x%03h) read 0x%08h, flags 0x%04h set without a code of %0d (possible: 0x%04h)",
+                           name, addr, rdata, extra, CODE_FULL, possible));
+        for (int k = 0; k < 16; k++) begin
+            if (m_full_unknown[base + k] && unknown_before[base + k] && full_sets[base + k] == sets_before[base + k]) begin
+                m_full_scale[base + k]   = rdata[k];
+                m_full_unknown[base + k] = 1'b0;
+            end
+        end
+    endfunction
+
+    // ========================================================================
     // Reference model of the beat arithmetic
     // ========================================================================
 
@@ -613,6 +701,8 @@
         int unsigned h;
         if (sw_pix_mode[id] == PIX_CONSTANT)
             return sw_pix_seed[id] & 255;
+        if (sw_pix_mode[id] == PIX_SINGLE)
+            return (column == 0) ? sw_pix_seed[id] & 255 : 0;
         h = mix32(sw_pix_seed[id] ^ ((column * 16 + line) * 32'h9e3779b9));
         case (h[11:8])
             4'd0:    return 255;
@@ -943,6 +1033,16 @@
         from_rin = exp_rin.pop_front();
         strobes_checked++;
 
+        // flags set at the end of this cycle
+        for (int b = 0; b < BEAMS; b++) begin
+            if (code[10 * b +: 10] == CODE_FULL) begin
+                m_full_scale[b]   = 1'b1;
+                m_full_unknown[b] = 1'b0;
+                full_set_time[b]  = $realtime - clk_high;
+                full_sets[b]++;
+            end
+        end
+
         // codes of every beam
         if (mod_code !== code) begin
             shown = 0;
@@ -1004,7 +1104,7 @@
         id = raster_sweep();
         data = {rand32(), rand32(), rand32(), rand32()};
         if (id >= 0) begin
-            if (stream_hold) begin
+            if (stream_hold || sw_taken[id] == hold_column) begin
                 valid = 1'b0;
             end else if (pause_left > 0) begin
                 valid = 1'b0;
@@ -1295,6 +1395,10 @@
         int          wdata;
         string       name;
         logic [31:0] first_wait_rdata;
+        bit   [31:0] full_certain;
+        bit   [31:0] full_possible;
+        bit   [31:0] full_open;
+        int          full_sets_before [BEAMS];
 
         forever begin
             while (!apb_request)
@@ -1321,6 +1425,10 @@
                 busy_before    = busy_state();
                 pending_before = m_pending;
                 sweeps_before  = sweeps_started;
+                full_certain   = m_full_scale & ~m_full_unknown;
+                full_possible  = m_full_scale | m_full_unknown;
+                full_open      = m_full_unknown;
+                full_sets_before = full_sets;
 
                 // setup phase
                 apb_psel    = 1'b1;
@@ -1386,15 +1494,22 @@
                     if (apb_rsp_slverr && !write && apb_rsp_rdata != 0)
                         fail($sformatf("APB read of 0x%03h with apb_pslverr returned 0x%08h, not zero",
                                        addr, apb_rsp_rdata));
-                    if (write && !apb_rsp_slverr && (apb_rsp_expect == ERR_NEVER || apb_rsp_expect == ERR_AFTER_RESET))
-                        model_write(addr, wdata);
+                    if (write && !apb_rsp_slverr && (apb_rsp_expect == ERR_NEVER || apb_rsp_expect == ERR_AFTER_RESET)) begin
+                        if (full_scale_address(addr))
+                            full_scale_clear(addr, wdata, t_setup - PCLK_PERIOD, t_end);
+                        else
+                            model_write(addr, wdata);
+                    end
                 end
 
                 // read data
                 if (!apb_rsp_slverr) begin
                     case (command)
                         CMD_CHECK:
-                            if (known && apb_rsp_rdata != model_value)
+                            if (full_scale_address(addr))
+                                full_scale_check(addr, apb_rsp_rdata, name, full_certain, full_possible, full_open,
+                                                 full_sets_before, apb_rsp_expect != ERR_NEVER);
+                            else if (known && apb_rsp_rdata != model_value)
                                 fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h",
                                                name, addr, apb_rsp_rdata, model_value));
                         CMD_EXPECT:
@@ -1467,6 +1582,12 @@
         reg_check(A_START_IGNORED, "START_IGNORED");
         reg_check(A_UNDERRUN, "UNDERRUN");
         reg_check(A_SWEEP_COUNT, "SWEEP_COUNT");
+        full_scale_check_both("");
+    endtask
+
+    task automatic full_scale_check_both(input string where);
+        reg_check(A_FULL_SCALE_LOW, {"FULL_SCALE_LOW", where});
+        reg_check(A_FULL_SCALE_HIGH, {"FULL_SCALE_HIGH", where});
     endtask
 
     function automatic void burst_clear();
@@ -1931,6 +2052,12 @@
         finish_sweeps();
         counters_check();
 
+        // random doses at these gains stay below full scale
+        if (m_full_scale != 0)
+            fail($sformatf("bench: the workload drove beams 0x%08h to full scale", m_full_scale));
+        reg_expect(A_FULL_SCALE_LOW, 0, "FULL_SCALE_LOW after sweeps below full scale");
+        reg_expect(A_FULL_SCALE_HIGH, 0, "FULL_SCALE_HIGH after sweeps below full scale");
+
         // throughput over each sweep's active columns
         worst = 1.0e9;
         for (int k = 0; k < 3; k++) begin
@@ -2248,6 +2375,287 @@
         finish_sweeps();
         counters_check();
         info("beam and facet gains, saturation at 1023, gains changed with beats of the old facet in flight, gains on rounding steps, gains written before the first column");
+
+        full_scale_beams();
+        full_scale_race();
+        counters_check();
+    endtask
+
+    // ========================================================================
+    // Full-scale flags set by beam gains
+    // ========================================================================
+
+    task automatic set_beam_gains(input bit [31:0] top_beams);
+        burst_clear();
+        for (int b = 0; b < BEAMS; b++)
+            burst_add(1'b1, part_addr(b / 8, b % 8), top_beams[b] ? GAIN_TOP : GAIN_UNITY);
+        burst_run();
+    endtask
+
+    // Constant pixels of 255 give a code of 1020 at unity gains, so only the
+    // beams with BEAM_GAIN at 4095 reach 1023.
+    task automatic full_scale_beams();
+        int id;
+
+        // everything the gain test saturated, with bits 31..16 written too
+        reg_write(A_FULL_SCALE_LOW, 'hFFFF_FFFF);
+        reg_write(A_FULL_SCALE_HIGH, 'h0000_FFFF);
+        reg_expect(A_FULL_SCALE_LOW, 0, "FULL_SCALE_LOW after a clear of every flag");
+        reg_expect(A_FULL_SCALE_HIGH, 0, "FULL_SCALE_HIGH after a clear of every flag");
+
+        // one flag, the top bit of the low register
+        set_beam_gains(32'h0000_8000);
+        set_facet_gain(0, GAIN_UNITY);
+        set_sweep(8, 16, 256, MODE_FIRST | MODE_DIRECTION);
+        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
+        start_sweep(0, id);
+        wait_done(id);
+        reg_expect(A_FULL_SCALE_LOW, 'h8000, "FULL_SCALE_LOW with beam 15 alone at full scale");
+        reg_expect(A_FULL_SCALE_HIGH, 0, "FULL_SCALE_HIGH with beam 15 alone at full scale");
+        full_scale_check_both(" with beam 15 alone at full scale");
+        reg_write(A_FULL_SCALE_LOW, 'h8000);
+        reg_expect(A_FULL_SCALE_LOW, 0, "FULL_SCALE_LOW after beam 15 was cleared");
+
+        // Several flags in both registers from one sweep. The first sweep
+        // stores second shares of 255, which beams 0 to 15 take buffered in
+        // the second while beams 16 to 31 take fresh shares of 128.
+        set_beam_gains(32'h8081_8081);
+        set_sweep(8, 16, 0, MODE_FIRST | MODE_DIRECTION);
+        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
+        start_sweep(0, id);
+        wait_done(id);
+        full_scale_check_both(" after a sweep below full scale");
+        set_sweep(8, 16, 128, 0);
+        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
+        start_sweep(0, id);
+        wait_done(id);
+        reg_expect(A_FULL_SCALE_LOW, 'h8081, "FULL_SCALE_LOW with beams 0, 7 and 15 at full scale");
+        reg_expect(A_FULL_SCALE_HIGH, 'h8081, "FULL_SCALE_HIGH with beams 16, 23 and 31 at full scale");
+
+        // clears of some flags only
+        reg_write(A_FULL_SCALE_LOW, 'h0081);
+        reg_expect(A_FULL_SCALE_LOW, 'h8000, "FULL_SCALE_LOW after beams 0 and 7 were cleared");
+        reg_expect(A_FULL_SCALE_HIGH, 'h8081, "FULL_SCALE_HIGH after a clear of the low register");
+        reg_write(A_FULL_SCALE_HIGH, 'h8000);
+        reg_expect(A_FULL_SCALE_HIGH, 'h0081, "FULL_SCALE_HIGH after beam 31 was cleared");
+        reg_write(A_FULL_SCALE_HIGH, 'hFFFF_0000);
+        reg_expect(A_FULL_SCALE_HIGH, 'h0081, "FULL_SCALE_HIGH after a write of bits 31..16");
+        reg_write(A_FULL_SCALE_LOW, 0);
+        reg_expect(A_FULL_SCALE_LOW, 'h8000, "FULL_SCALE_LOW after a write of zero");
+        reg_write(A_FULL_SCALE_HIGH, 'h0001);
+        reg_expect(A_FULL_SCALE_HIGH, 'h0080, "FULL_SCALE_HIGH after beam 16 was cleared");
+        reg_expect(A_FULL_SCALE_LOW, 'h8000, "FULL_SCALE_LOW after a clear of the high register");
+
+        // set again beside flags that stayed; the buffered shares of 127 no
+        // longer reach full scale
+        set_mode(128, 0);
+        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
+        start_sweep(0, id);
+        wait_done(id);
+        reg_expect(A_FULL_SCALE_LOW, 'h8000, "FULL_SCALE_LOW after a sweep at full scale in the high beams");
+        reg_expect(A_FULL_SCALE_HIGH, 'h8081, "FULL_SCALE_HIGH after beams 16 and 31 were set again");
+        full_scale_check_both(" after the flags were set again");
+
+        // A beam gain of 2054 gives a code of exactly 1023 without the clamp,
+        // and 2053 gives 1022, which leaves the flag clear.
+        reg_write(A_FULL_SCALE_LOW, 'hFFFF);
+        reg_write(A_FULL_SCALE_HIGH, 'hFFFF);
+        burst_clear();
+        for (int b = 0; b < BEAMS; b++)
+            burst_add(1'b1, part_addr(b / 8, b % 8), ((b / 8) % 2 == 0) ? 2054 : 2053);
+        burst_run();
+        set_sweep(8, 16, 256, MODE_FIRST);
+        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
+        start_sweep(0, id);
+        wait_done(id);
+        set_mode(256, MODE_FIRST | MODE_DIRECTION);
+        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
+        start_sweep(0, id);
+        wait_done(id);
+        reg_expect(A_FULL_SCALE_LOW, 'h00FF, "FULL_SCALE_LOW with codes of 1023 in beams 0 to 7 and 1022 in beams 8 to 15");
+        reg_expect(A_FULL_SCALE_HIGH, 'h00FF, "FULL_SCALE_HIGH with codes of 1023 in beams 16 to 23 and 1022 in beams 24 to 31");
+        full_scale_check_both(" with codes of 1022 and 1023");
+
+        // Codes one bit short of full scale, 1023 - 2^k with k walking over
+        // the beams from sweep to sweep, so that every beam meets every k.
+        // Constant pixels of 255 at FRACTION 128 give fresh doses of 128 and
+        // buffered doses of 127 from the sweep before.
+        reg_write(A_FULL_SCALE_LOW, 'hFFFF);
+        reg_write(A_FULL_SCALE_HIGH, 'hFFFF);
+        set_facet_gain(1, GAIN_TOP);
+        set_sweep(8, 16, 128, MODE_FIRST);
+        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
+        start_sweep(0, id);
+        wait_done(id);
+        set_mode(128, 0);
+        for (int k = 0; k < 10; k++) begin
+            burst_clear();
+            for (int b = 0; b < BEAMS; b++)
+                burst_add(1'b1, part_addr(b / 8, b % 8),
+                          gain_for_code((b < 16) ? 127 : 128, GAIN_TOP, CODE_FULL - (1 << ((b + k) % 10))));
+            burst_run();
+            plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
+            start_sweep(1, id);
+            wait_done(id);
+            if (m_full_scale != 0)
+                fail($sformatf("bench: a sweep one bit short of full scale gave a code of 1023, flags 0x%08h", m_full_scale));
+            full_scale_check_both($sformatf(" with codes one bit short of full scale, pattern %0d", k));
+        end
+        info("full-scale flags of beams 15, 16, 31 and others by BEAM_GAIN, one flag and several, cleared in part, codes of 1023 exactly and one bit short of it");
+    endtask
+
+    // beam gain that gives a code from a dose at a facet gain
+    function automatic int gain_for_code(input int dose, input int facet_gain, input int code);
+        for (int gain = 0; gain < 4096; gain++)
+            if ((dose * ((gain * facet_gain + 1024) >> 11) + 256) >> 9 == code)
+                return gain;
+        fail($sformatf("bench: no beam gain gives code %0d from dose %0d", code, dose));
+        return 0;
+    endfunction
+
+    // ========================================================================
+    // Clearing write near a saturating strobe
+    // ========================================================================
+
+    localparam int RULE_CLEAR  = 0;
+    localparam int RULE_SET    = 1;
+    localparam int RULE_EITHER = 2;
+
+    real race_strobe_offset = 0.0;
+
+    // Beam 15 or 16 reaches full scale on exactly one beat of a sweep,
+    // column 0 after its line delay. That column is held back and released
+    // so that its strobe comes offset core cycles after the setup edge of a
+    // write that clears the beam's flag alone.
+    task automatic full_scale_trial(input int offset, input int beam, output bit outcome, output int rule);
+        int  id;
+        int  address;
+        int  sets;
+        real t_setup;
+        real t_accept;
+        real t_end;
+        real strobe;
+
+        address = (beam < 16) ? A_FULL_SCALE_LOW : A_FULL_SCALE_HIGH;
+        set_mode(256, MODE_FIRST | ((beam < 16) ? MODE_DIRECTION : 0));
+        plan_stream(PIX_SINGLE, 255, 0, -1, 0);
+        hold_column = 16 + m_stagger[beam];
+        start_sweep(0, id);
+        while (!sw_abandoned[id] && sw_taken[id] < hold_column)
+            @(posedge clk);
+        sets = full_sets[beam];
+
+        @(posedge pclk);
+        t_setup  = next_pclk_rise($realtime + real'(latency + 24) * clk_period + PCLK_PERIOD);
+        t_accept = next_clk_rise(t_setup + real'(offset - latency) * clk_period - 0.01);
+        fork
+            begin
+                #(t_setup - PCLK_PERIOD + 0.5 - $realtime);
+                reg_write(address, 1 << (beam % 16));
+                t_end = last_access_end;
+            end
+            begin
+                #(t_accept - clk_period + 0.05 - $realtime);
+                hold_column = -1;
+            end
+        join
+        if (last_access_start < t_setup - 0.01 || last_access_start > t_setup + 0.01)
+            fail($sformatf("bench: clearing write started at %0.2f ns, planned %0.2f ns", last_access_start, t_setup));
+        wait_done(id);
+        if (full_sets[beam] != sets + 1)
+            fail($sformatf("bench: clear at offset %0d: %0d saturating strobes of beam %0d, planned one",
+                           offset, full_sets[beam] - sets, beam));
+
+        strobe = full_set_time[beam];
+        race_strobe_offset = (strobe - t_setup) / clk_period;
+        if (strobe + clk_period <= t_setup - PCLK_PERIOD)
+            rule = RULE_CLEAR;
+        else if (strobe > t_end)
+            rule = RULE_SET;
+        else
+            rule = RULE_EITHER;
+
+        reg_check(address, $sformatf("%s after a clear at offset %0d from the saturating strobe of beam %0d",
+                                     (beam < 16) ? "FULL_SCALE_LOW" : "FULL_SCALE_HIGH", offset, beam));
+        if (m_full_unknown[beam])
+            fail($sformatf("bench: flag of beam %0d still open after its read", beam));
+        outcome = m_full_scale[beam];
+        if (rule == RULE_CLEAR && outcome)
+            fail($sformatf("beam %0d: flag read 1 after a clear whose setup phase began after its only saturating strobe ended (strobe %0.1f core cycles before the setup edge)",
+                           beam, -race_strobe_offset));
+        if (rule == RULE_SET && !outcome)
+            fail($sformatf("beam %0d: flag lost, its saturating strobe came %0.1f ns after apb_pready of the clear",
+                           beam, strobe - t_end));
+    endtask
+
+    task automatic full_scale_race();
+        int  id;
+        int  offsets [40];
+        int  outcomes [3][2];
+        int  last_clear;
+        int  first_set;
+        int  beam;
+        int  rule;
+        bit  outcome;
+        real earliest;
+        real latest;
+
+        for (int k = 0; k < 3; k++)
+            offsets[k] = -20 + 3 * k;
+        for (int k = 3; k < 28; k++)
+            offsets[k] = k - 15;
+        for (int k = 28; k < 40; k++)
+            offsets[k] = 16 + 8 * (k - 28);
+
+        if (!latency_known)
+            fail("bench: no strobe latency known before the clear trials");
+        // all other flags set, so that each clearing write must leave 30 of them
+        set_beam_gains('1);
+        set_facet_gain(0, GAIN_UNITY);
+        set_sweep(16 + largest_stagger() + 8, 16 + largest_stagger(), 256, MODE_FIRST);
+        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
+        start_sweep(0, id);
+        wait_done(id);
+        set_mode(256, MODE_FIRST | MODE_DIRECTION);
+        plan_stream(PIX_CONSTANT, 255, 0, -1, 0);
+        start_sweep(0, id);
+        wait_done(id);
+        reg_write(A_FULL_SCALE_LOW, 'h8000);
+        reg_write(A_FULL_SCALE_HIGH, 'h0001);
+        reg_expect(A_FULL_SCALE_LOW, 'h7FFF, "FULL_SCALE_LOW before the clearing writes");
+        reg_expect(A_FULL_SCALE_HIGH, 'hFFFE, "FULL_SCALE_HIGH before the clearing writes");
+        set_beam_gains(32'h0001_8000);
+
+        for (int r = 0; r < 3; r++)
+            outcomes[r] = '{0, 0};
+        last_clear = -1000;
+        first_set  = 1000;
+        earliest   = 1.0e9;
+        latest     = -1.0e9;
+        for (int k = 0; k < 40; k++) begin
+            beam = (k % 2 == 0) ? 16 : 15;
+            full_scale_trial(offsets[k], beam, outcome, rule);
+            outcomes[rule][outcome]++;
+            if (!outcome && offsets[k] > last_clear)
+                last_clear = offsets[k];
+            if (outcome && offsets[k] < first_set)
+                first_set = offsets[k];
+            if (race_strobe_offset < earliest)
+                earliest = race_strobe_offset;
+            if (race_strobe_offset > latest)
+                latest = race_strobe_offset;
+        end
+        info($sformatf("clear against one saturating strobe at 40 offsets, strobe %0.1f to %0.1f core cycles from the setup edge: %0d before the setup phase read 0, %0d after apb_pready read 1, %0d in between read 0 and %0d read 1; last 0 at offset %0d, first 1 at offset %0d",
+                       earliest, latest, outcomes[RULE_CLEAR][0], outcomes[RULE_SET][1],
+                       outcomes[RULE_EITHER][0], outcomes[RULE_EITHER][1], last_clear, first_set));
+        if (outcomes[RULE_CLEAR][0] + outcomes[RULE_CLEAR][1] == 0 || outcomes[RULE_SET][0] + outcomes[RULE_SET][1] == 0
+                || outcomes[RULE_EITHER][0] + outcomes[RULE_EITHER][1] == 0)
+            fail("bench: the offsets did not reach strobes before, inside and after the clearing write");
+
+        reg_write(A_FULL_SCALE_LOW, 'hFFFF);
+        reg_write(A_FULL_SCALE_HIGH, 'hFFFF);
+        reg_expect(A_FULL_SCALE_LOW, 0, "FULL_SCALE_LOW after the clearing writes and a clear of every flag");
+        reg_expect(A_FULL_SCALE_HIGH, 0, "FULL_SCALE_HIGH after the clearing writes and a clear of every flag");
     endtask
 
     // ========================================================================
@@ -2528,7 +2936,7 @@
     endtask
 
     task automatic test_registers();
-        int unmapped [9] = '{'h02C, 'h030, 'h0FC, 'h180, 'h1FC, 'h200, 'h3FC, 'h800, 'hFFC};
+        int unmapped [7] = '{'h0FC, 'h180, 'h1FC, 'h200, 'h3FC, 'h800, 'hFFC};
         int id;
         int data;
         int low;
@@ -2842,6 +3250,61 @@
         finish_sweeps();
         counters_check();
         info("core reset in mid-sweep, APB access during and right after it, restart with ENABLE");
+
+        // full-scale flags cleared by a core reset alone in mid-sweep
+        full_scale_load(10, id);
+        core_reset_fall();
+        #60.0;
+        @(posedge pclk);
+        #0.5;
+        core_reset_rise();
+        reg_check(A_FULL_SCALE_LOW, "FULL_SCALE_LOW in the first cycle after a core reset");
+        if (last_access_start < core_reset_end() || last_access_start > core_reset_end() + PCLK_PERIOD)
+            fail("bench: FULL_SCALE_LOW read after the core reset did not start in the first pclk cycle");
+        reg_check(A_FULL_SCALE_HIGH, "FULL_SCALE_HIGH right after a core reset");
+        wait_for_setup_edge_after(core_end_time + RESET_WINDOW);
+        full_scale_check_both(" after a core reset in mid-sweep");
+
+        // and by both resets together
+        full_scale_load(11, id);
+        core_reset_fall();
+        port_reset_fall();
+        #60.0;
+        @(posedge pclk);
+        #0.5;
+        core_reset_rise();
+        port_reset_rise();
+        @(posedge pclk);
+        @(posedge pclk);
+        reg_check(A_FULL_SCALE_HIGH, "FULL_SCALE_HIGH in the first cycle after both resets");
+        if (last_access_start < port_func_time - 0.01 || last_access_start > port_func_time + 0.01
+                || last_access_start < core_reset_end())
+            fail("bench: FULL_SCALE_HIGH read after both resets did not start in the first pclk cycle");
+        reg_check(A_FULL_SCALE_LOW, "FULL_SCALE_LOW right after both resets");
+        wait_for_setup_edge_after(core_end_time + RESET_WINDOW);
+        full_scale_check_both(" after both resets in mid-sweep");
+        info("full-scale flags in both registers cleared by a core reset and by both resets in mid-sweep, read in the first cycle after");
+    endtask
+
+    // Random doses at a facet gain of 4095 reach full scale on many beams,
+    // first in groups 0 and 1 and then in groups 2 and 3. Returns with the
+    // second sweep running.
+    task automatic full_scale_load(input int facet, output int id);
+        set_facet_gain(facet, GAIN_TOP);
+        set_beam_gain(15, GAIN_TOP);
+        set_beam_gain(31, GAIN_TOP);
+        set_sweep(256, 40, 128, MODE_DIRECTION);
+        plan_random_stream();
+        start_sweep(facet, id);
+        wait_settled(id);
+        set_sweep(2048, 40, 128, 0);
+        plan_random_stream();
+        start_window(facet, id);
+        while (!sw_abandoned[id] && sw_taken[id] < 256)
+            @(posedge clk);
+        if (m_full_scale[15] !== 1'b1 || m_full_scale[31] !== 1'b1)
+            fail($sformatf("bench: flags 0x%08h before the reset, beams 15 and 31 not among them", m_full_scale));
+        full_scale_check_both(" before the reset");
     endtask
 
     // ========================================================================
@@ -2910,6 +3373,31 @@
         finish_sweeps();
         counters_check();
         info("register-port resets during a write, during an access and while idle, with a sweep running");
+
+        // full-scale flags kept through register-port resets
+        full_scale_load(12, id);
+        finish_sweeps();
+        for (int k = 0; k < 2; k++) begin
+            @(posedge pclk);
+            #(real'(rand_range(500, 4000)) / 1000.0);
+            port_reset_fall();
+            #60.0;
+            @(posedge pclk);
+            #0.5;
+            port_reset_rise();
+            @(posedge pclk);
+            @(posedge pclk);
+            reg_check((k == 0) ? A_FULL_SCALE_LOW : A_FULL_SCALE_HIGH,
+                      $sformatf("FULL_SCALE_%s in the first cycle after a register-port reset", (k == 0) ? "LOW" : "HIGH"));
+            if (last_access_start < port_func_time - 0.01 || last_access_start > port_func_time + 0.01)
+                fail("bench: read after the register-port reset did not start in its first pclk cycle");
+            reg_check((k == 0) ? A_FULL_SCALE_HIGH : A_FULL_SCALE_LOW,
+                      $sformatf("FULL_SCALE_%s right after a register-port reset", (k == 0) ? "HIGH" : "LOW"));
+        end
+        if (m_full_scale[15:0] == 0 || m_full_scale[31:16] == 0)
+            fail("bench: the register-port resets met an empty flag register");
+        counters_check();
+        info("full-scale flags in both registers kept through two register-port resets, read in the first cycle after each");
     endtask
 
     // ========================================================================
