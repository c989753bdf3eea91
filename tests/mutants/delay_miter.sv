// ============================================================================
// delay_miter.sv  line delay miter for top 95
// ============================================================================

module delay_miter (
    input  wire        clk,
    input  wire        reset,
    input  wire        beat_valid_in,
    input  wire        beat_first_in,
    input  wire        facet_load_in,
    input  wire [10:0] stagger_in,
    input  wire [7:0]  dose,
    input  wire [63:0] gold_unknown,
    input  wire [63:0] gate_unknown,
    output wire        bad
);

    wire beat_valid;
    wire beat_first;
    wire facet_load;

`include "environment.svh"

    // Staggers are clamped to 2,000 as they are written. The bad input
    // OPEN_STAGGER lets any 11-bit stagger through.
`ifdef OPEN_STAGGER
    wire [10:0] stagger = stagger_in;
`else
    wire [10:0] stagger = (stagger_in > 11'd2000) ? 11'd2000 : stagger_in;
`endif

    wire [10:0] gold_index,  gate_index;
    wire [10:0] gold_running, gate_running;
    wire        gold_window, gate_window;
    wire [7:0]  gold_delayed, gate_delayed;
    wire        gold_ramp,    gate_ramp;
    wire        gold_enable,  gate_enable;
    wire        gold_write,   gate_write;
    wire [7:0]  gold_address, gate_address;
    wire [63:0] gold_wdata,   gate_wdata;
    reg  [63:0] gold_rdata,   gate_rdata;
    wire [157:0] gold_common, gate_common;
    wire [193:0] gold_read,   gate_read;

    /* verilator lint_off PINCONNECTEMPTY */
    beat_control_gold gold_control (
        .clk (clk), .reset (reset), .beat_valid (beat_valid), .beat_first (beat_first), .beat_seam (1'b0),
        .beat_index (gold_index), .running_index (gold_running), .window_valid (gold_window),
        .window_first (), .window_seam (), .ramp_valid (), .blend_valid (), .choose_valid (),
        .choose_first (), .gain_valid (), .sum_valid ()
    );

    beat_control_gate gate_control (
        .clk (clk), .reset (reset), .beat_valid (beat_valid), .beat_first (beat_first), .beat_seam (1'b0),
        .beat_index (gate_index), .running_index (gate_running), .window_valid (gate_window),
        .window_first (), .window_seam (), .ramp_valid (), .blend_valid (), .choose_valid (),
        .choose_first (), .gain_valid (), .sum_valid ()
    );

    line_delay_gold gold_delay (
        .clk (clk), .reset (reset), .scan_en (1'b0), .stagger (stagger), .beat_valid (beat_valid),
        .beat_first (beat_first), .beat_index (gold_index), .running_index (gold_running), .dose (dose),
        .window_valid (gold_window), .delayed (gold_delayed), .ramp_start (gold_ramp),
        .ram_enable_pin (gold_enable), .ram_write_pin (gold_write), .ram_address_pin (gold_address),
        .ram_wdata_pin (gold_wdata), .ram_rdata_pin (gold_rdata), .common_state (gold_common),
        .read_state (gold_read)
    );

    line_delay_gate #(.MUTATE(1)) gate_delay (
        .clk (clk), .reset (reset), .scan_en (1'b0), .stagger (stagger), .beat_valid (beat_valid),
        .beat_first (beat_first), .beat_index (gate_index), .running_index (gate_running), .dose (dose),
        .window_valid (gate_window), .delayed (gate_delayed), .ramp_start (gate_ramp),
        .ram_enable_pin (gate_enable), .ram_write_pin (gate_write), .ram_address_pin (gate_address),
        .ram_wdata_pin (gate_wdata), .ram_rdata_pin (gate_rdata), .common_state (gate_common),
        .read_state (gate_read)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // One SRAM of words written through the committed side's pins, read by
    // each side through its own port. Read data that the SRAM model leaves
    // unknown (after a write or an idle cycle) is free on each side.
    reg [63:0] words [0:255];

    always @(posedge clk) begin
        if (gold_write)
            words[gold_address] <= gold_wdata;
        gold_rdata <= (gold_enable & ~gold_write) ? words[gold_address] : gold_unknown;
        gate_rdata <= (gate_enable & ~gate_write) ? words[gate_address] : gate_unknown;
    end

`ifdef DELAY_HELPER
    // Helper invariant, proved along with the outputs. Every register that
    // the mutation does not touch agrees always. From the read beat of a
    // block (phase 4) to the next block start, the word read is the one at
    // the block's read address, which is not written in that time, and each
    // side's next word holds it once the read has landed. A window half
    // agrees once it was shifted in after such a read, or before any beat,
    // and both halves agree while the output is open.
    reg fresh     = 1'b1;
    reg read_seen = 1'b0;
    reg upper_ok  = 1'b1;
    reg lower_ok  = 1'b1;

    wire [10:0] delay       = gold_common[157:147];
    wire [7:0]  read_offset = gold_common[146:139];
    wire        ram_write   = gold_common[15];
    wire [7:0]  ram_address = gold_common[14:7];
    wire        live        = gold_common[6];
    wire        window_open = gold_common[5];

    wire         gold_enable_q    = gold_read[193],     gate_enable_q    = gate_read[193];
    wire         gold_ready       = gold_read[192],     gate_ready       = gate_read[192];
    wire [63:0]  gold_next        = gold_read[191:128], gate_next        = gate_read[191:128];
    wire [127:0] gold_window_bits = gold_read[127:0],   gate_window_bits = gate_read[127:0];

    wire [2:0]  phase       = gold_index[2:0];
    wire [2:0]  next_phase  = gold_running[2:0];
    wire        block_start = beat_valid & (phase == 3'd0);
    wire        read_beat   = beat_valid & (phase == 3'd4);
    wire        read_landed = read_seen & ~gold_enable_q & ~gold_ready;

    // Address read in the current block, from the index of its last beat
    wire [10:0] last_index   = gold_running - 11'd1;
    wire [7:0]  read_address = last_index[10:3] + read_offset;
    wire [63:0] read_word    = words[read_address];

    // Ghost state
    always @(posedge clk) begin
        if (beat_valid | reset)
            fresh <= 1'b0;
        if (reset | block_start)
            read_seen <= 1'b0;
        else if (read_beat)
            read_seen <= 1'b1;
        if (block_start) begin
            upper_ok <= fresh | read_landed;
            lower_ok <= upper_ok;
        end
    end

    // Invariant terms
    wire common_bad = (gold_common != gate_common) | (gold_running != gate_running) | (gold_window != gate_window);

    wire start_bad = fresh & ((delay != 11'd0) | swept | (gold_running != 11'd0) | gold_enable_q | gate_enable_q
                              | gold_ready | gate_ready | (gold_next != gate_next) | ~upper_ok | ~lower_ok);

    wire delay_bad = ~fresh & ((delay < 11'd16) | (delay > 11'd2016));

    wire phase_bad = (((next_phase >= 3'd5) | ((next_phase == 3'd0) & (gold_running != 11'd0))) & ~read_seen)
                   | ((next_phase >= 3'd1) & (next_phase <= 3'd4) & read_seen);

    wire read_bad = read_seen & (ram_write | (gold_enable_q & (next_phase != 3'd5))
                                 | (gold_ready & (next_phase != 3'd5) & (next_phase != 3'd6))
                                 | ((gold_enable_q | gate_enable_q) & (ram_address != read_address))
                                 | (gold_ready & (gold_rdata != read_word)) | (gate_ready & (gate_rdata != read_word))
                                 | (read_landed & ((gold_next != read_word) | (gate_next != read_word))));

    wire window_bad = (upper_ok & (gold_window_bits[127:64] != gate_window_bits[127:64]))
                    | (lower_ok & (gold_window_bits[63:0] != gate_window_bits[63:0]))
                    | ((gold_running >= 11'd9) & ~upper_ok) | ((gold_running >= 11'd17) & ~lower_ok)
                    | (live & (~upper_ok | ~lower_ok | ((next_phase == 3'd0) & ~read_seen)))
                    | (gold_window & (window_open != live));

    wire helper_bad = common_bad | start_bad | delay_bad | phase_bad | read_bad | window_bad;
`else
    wire helper_bad = 1'b0;
`endif

    // Delayed dose, ramp start and write pins
    assign bad = (gold_delayed != gate_delayed) | (gold_ramp != gate_ramp) | (gold_write != gate_write)
               | (gold_write & ((gold_address != gate_address) | (gold_wdata != gate_wdata))) | helper_bad;

`ifdef ASSERT_BAD
    always @(*) assert (!bad);
`endif

endmodule
