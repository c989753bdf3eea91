#!/usr/bin/env python3
# ============================================================================
# bridge_copy.py  formal copies of the APB bridge and register block
# ============================================================================

import pathlib
import re
import sys

out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# Each clock gate becomes an enable of its flip-flops, on clk or pclk. The
# gate's latch takes its enable while the clock is low, so a flip-flop on
# the gated clock loads at a rising edge exactly where the enable was high.
gate_re = re.compile(r"clock_gate (\w+) \(\n\s*\.clk\s*\((\w+)\),\n\s*\.enable\s*\((.*)\),\n"
                     r"\s*\.test_enable\s*\((.*)\),\n\s*\.gated_clk\s*\((\w+)\)\n\s*\);")


def convert(text, name):
    gated = {}

    def repl(m):
        gated[m.group(5)] = m.group(2)
        return f"wire {m.group(5)}_enable = ({m.group(3)}) | ({m.group(4)});"

    text = gate_re.sub(repl, text)
    for net, clock in gated.items():
        text = text.replace(f"@(posedge {net})", f"@(posedge {clock}) if ({net}_enable)")
    if "clock_gate" in text:
        sys.exit(f"bridge_copy.py: {name}: clock gate left")
    return text


def one(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"bridge_copy.py: {name}: {old!r} found {text.count(old)} times")
    return text.replace(old, new)


bridge = pathlib.Path("rtl/top/apb_bridge.v").read_text()
block = pathlib.Path("rtl/top/reg_block.v").read_text()
sync = pathlib.Path("rtl/common/sync_2ff.v").read_text()

# Top 97, read_clear stuck at 1 in the enable of the read-data gate. The bad
# input lost-capture drops read_capture there instead.
change = sys.argv[2] if len(sys.argv) > 2 else "top-97"
enable = "        .enable      (read_capture | read_clear | ~preset_n),\n"
changed = {"top-97": "        .enable      (read_capture | 1'b1 | ~preset_n),\n",
           "lost-capture": "        .enable      (1'b0 | read_clear | ~preset_n),\n"}
if change not in changed:
    sys.exit(f"bridge_copy.py: unknown change {change}")
mutant = one(bridge, enable, changed[change], "apb_bridge.v")

for side, text in (("gold", bridge), ("gate", mutant)):
    text = text.replace("module apb_bridge (", f"module apb_bridge_{side} (")
    text = text.replace("sync_2ff ", f"sync_2ff_{side} ")
    (out / f"apb_bridge_{side}.v").write_text(convert(text, "apb_bridge.v"))
    (out / f"sync_2ff_{side}.v").write_text(sync.replace("module sync_2ff (", f"module sync_2ff_{side} ("))
block = block.replace("module reg_block (", "module reg_block_gold (")
(out / "reg_block_gold.v").write_text(convert(block, "reg_block.v"))
print(f"bridge_copy.py: copies written to {out}")
