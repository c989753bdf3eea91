#!/usr/bin/env python3
# ============================================================================
# make_formal.py  formal copies of the RTL for the mutant proofs
# ============================================================================

import pathlib
import re
import shutil
import sys

mutant = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])

FILES = ["beam_group.v", "beat_control.v", "gain_former.v", "gain_multiply.v", "input_config.v",
         "line_delay.v", "output_register.v", "seam_blend.v", "seam_lane.v"]
MODULES = ["beam_group", "beat_control", "gain_former", "gain_multiply", "input_config",
           "line_delay", "output_register", "seam_blend", "seam_lane", "clock_gate", "sram_256x64"]

# Each clock gate becomes an enable of its flip-flops. The gate's latch takes
# its enable while the clock is low, so a flip-flop on the gated clock loads
# at a rising edge exactly where enable or test_enable was high before it.
gate_re = re.compile(r"clock_gate_(\w+) (\w+) \(\n\s*\.clk\s*\((.*)\),\n\s*\.enable\s*\((.*)\),\n"
                     r"\s*\.test_enable\s*\((.*)\),\n\s*\.gated_clk\s*\((\w+)\)\n\s*\);")


def one(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"make_formal.py: {name}: {old!r} found {text.count(old)} times")
    return text.replace(old, new)


def convert(text, suffix, name):
    gated = []

    def repl(m):
        clock, enable, test, net = m.group(3), m.group(4), m.group(5), m.group(6)
        if clock != "clk" and "~clk" not in clock:
            sys.exit(f"make_formal.py: {name}: gate {m.group(2)} on clock {clock}")
        gated.append(net)
        return f"wire {net}_enable = ({enable}) | ({test});"

    text = gate_re.sub(repl, text)
    for net in gated:
        text = text.replace(f"@(posedge {net})", f"@(posedge clk) if ({net}_enable)")
    if "clock_gate" in text:
        sys.exit(f"make_formal.py: {name}: clock gate left")
    return text


def cut_ram(text, suffix, name):
    if name == "line_delay.v":
        text = one(text, "    output reg         ramp_start\n);",
                   "    output reg         ramp_start,\n"
                   "    output wire        ram_enable_pin,\n"
                   "    output wire        ram_write_pin,\n"
                   "    output wire [7:0]  ram_address_pin,\n"
                   "    output wire [63:0] ram_wdata_pin,\n"
                   "    input  wire [63:0] ram_rdata_pin\n);", name)
        start = text.index(f"    sram_256x64_{suffix} u_ram (")
        end = text.index(");", start) + 2
        text = (text[:start] +
                "    // pins compared where they act: address on an access, data on a write\n"
                "    assign ram_enable_pin  = ram_enable;\n"
                "    assign ram_write_pin   = ram_enable & ram_write;\n"
                "    assign ram_address_pin = ram_enable ? ram_address : 8'd0;\n"
                "    assign ram_wdata_pin   = (ram_enable & ram_write) ? word : 64'd0;\n"
                "    assign ram_data        = ram_rdata_pin;" + text[end:])
    if name == "beam_group.v":
        text = one(text, "    output wire [1:0]  scan_out\n);",
                   "    output wire [1:0]  scan_out,\n"
                   "    output wire [7:0]   ram_enable_pins,\n"
                   "    output wire [7:0]   ram_write_pins,\n"
                   "    output wire [63:0]  ram_address_pins,\n"
                   "    output wire [511:0] ram_wdata_pins,\n"
                   "    input  wire [511:0] ram_rdata_pins\n);", name)
        text = one(text, "                .ramp_start    (ramp_starts[beam])\n",
                   "                .ramp_start    (ramp_starts[beam]),\n"
                   "                .ram_enable_pin  (ram_enable_pins[beam]),\n"
                   "                .ram_write_pin   (ram_write_pins[beam]),\n"
                   "                .ram_address_pin (ram_address_pins[8*beam+7:8*beam]),\n"
                   "                .ram_wdata_pin   (ram_wdata_pins[64*beam+63:64*beam]),\n"
                   "                .ram_rdata_pin   (ram_rdata_pins[64*beam+63:64*beam])\n", name)
    return text


def lane_bypass(text, name):
    # Part. 25 loads at the falling edge, seen as a bypass from that edge on
    old = text[text.index("    always @(posedge clk) if (sweep_clk_enable) begin"):]
    old = old[:old.index("    end\n    end\n") + len("    end\n    end\n")]
    new = ("    reg        active_q;\n    reg [2:0]  beam_q;\n    reg [15:0] step_q;\n"
           "    wire       active_d = reset ? 1'b0 : (setting_enable & seam);\n"
           "    wire [2:0] beam_d = reset ? 3'd0 : setting_beam;\n"
           "    wire [15:0] step_d = reset ? 16'd0 : setting_step;\n\n"
           "    always @(posedge clk) if (sweep_clk_enable) begin\n"
           "        active_q <= active_d;\n        beam_q   <= beam_d;\n        step_q   <= step_d;\n    end\n\n"
           "    always @(*) begin\n"
           "        if (MUTATE && sweep_clk_enable) begin\n"
           "            active = active_d;\n            beam   = beam_d;\n            step   = step_d;\n"
           "        end else begin\n"
           "            active = active_q;\n            beam   = beam_q;\n            step   = step_q;\n"
           "        end\n    end\n")
    text = one(text, old, new, name)
    return one(text, "(MUTATE ? ~clk : clk)", "clk", name) if "(MUTATE ? ~clk : clk)" in text else text


def probes(text, suffix, name):
    # State for the helper invariants
    if name == "line_delay.v":
        text = one(text, "    input  wire [63:0] ram_rdata_pin\n);",
                   "    input  wire [63:0] ram_rdata_pin,\n"
                   "    output wire [157:0] common_state,\n"
                   "    output wire [193:0] read_state\n);", name)
        text = text.rstrip()
        text = text[:-len("endmodule")] + (
            "    assign common_state = {delay, read_offset, delay_phase, packed_doses, word, ram_write, ram_address,\n"
            "                           live, window_open, window_start, window_select};\n"
            "    assign read_state   = {ram_enable, read_ready, next_word, window};\n\nendmodule\n")
    if name == "seam_lane.v":
        text = one(text, "    output reg  [7:0]  blended\n);",
                   "    output reg  [7:0]  blended,\n    output wire [63:0] lane_state\n);", name)
        text = text.rstrip()
        assert text.endswith("endmodule")
        text = text[:-len("endmodule")] + (
            "    assign lane_state = {active, beam, step, ramping, ramp, lane_dose, lane_weight, blended};\n\n"
            "endmodule\n")
    if name == "seam_blend.v":
        text = one(text, "    output reg  [63:0]              blended_doses\n);",
                   "    output reg  [63:0]              blended_doses,\n"
                   "    output wire [703:0]             seam_state\n);", name)
        text = one(text, "                    .blended        (lane_blended[8*lane+7:8*lane])\n",
                   "                    .blended        (lane_blended[8*lane+7:8*lane]),\n"
                   "                    .lane_state     (lane_states[64*lane+63:64*lane])\n", name)
        text = one(text, "    wire [63:0] lane_blended;\n",
                   "    wire [63:0] lane_blended;\n    wire [511:0] lane_states;\n", name)
        text = text.rstrip()
        text = text[:-len("endmodule")] + (
            "    assign seam_state = {lane_states, blend_doses, blend_owned, blend_owner, choose_doses,\n"
            "                         choose_owned, choose_owner};\n\nendmodule\n")
    if name == "gain_former.v":
        text = one(text, "    output wire [103:0] gains\n);",
                   "    output wire [103:0] gains,\n    output wire [236:0] form_state\n);", name)
        text = one(text, "            assign gains[13*beam+12:13*beam] = gain;\n",
                   "            assign gains[13*beam+12:13*beam] = gain;\n"
                   "            assign next_gains[13*beam+12:13*beam] = next_gain;\n", name)
        text = one(text, "    genvar beam;\n", "    wire [103:0] next_gains;\n    genvar beam;\n", name)
        text = text.rstrip()
        text = text[:-len("endmodule")] + (
            "    assign form_state = {facet_hold, forming, form_beam, operand, operand_valid, operand_beam,\n"
            "                         products, product_valid, product_beam, sum_carry, sum_upper, sum_valid,\n"
            "                         sum_beam, combined, combined_valid, combined_beam, next_gains};\n\nendmodule\n")
    return text


def build(source_dir, source_suffix, suffix, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in FILES:
        text = (source_dir / name).read_text()
        for module in MODULES:
            text = re.sub(rf"\b{module}{source_suffix}\b", f"{module}_{suffix}", text)
        text = convert(text, suffix, name)
        text = cut_ram(text, suffix, name)
        text = probes(text, suffix, name)
        if suffix == "gate" and name == "seam_lane.v":
            text = lane_bypass(text, name)
        (target / name).write_text(f"// Generated by tests/mutants/make_formal.py from {source_dir}/{name}\n" + text)


build(pathlib.Path("rtl/beam_group"), "", "gold", out / "gold")
build(mutant, "_mutant", "gate", out / "gate")

# Sweep sequencer for the gap proof
sequencer = out / "sequencer"
sequencer.mkdir(parents=True, exist_ok=True)
text = pathlib.Path("rtl/top/sweep_sequencer.v").read_text().replace("clock_gate ", "clock_gate_gold ")
text = convert(text, "gold", "sweep_sequencer.v")
(sequencer / "sweep_sequencer.v").write_text(
    "// Generated by tests/mutants/make_formal.py from rtl/top/sweep_sequencer.v\n" + text)
print(f"make_formal.py: copies written to {out}")
