#!/usr/bin/env python3
# ============================================================================
# trace.py  last edge of a flag counterexample
# ============================================================================

import sys

SCOPE = "flag_top.dut.rule"


def read_vcd(path):
    names = {}
    values = {}
    scope = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and ".".join(scope) == SCOPE:
                names[words[3]] = words[4]
            elif words[0][0] == "b" and len(words) == 2 and words[1] in names:
                values[names[words[1]]] = int(words[0][1:], 2)
            elif words[0][0] in "01" and words[0][1:] in names:
                values[names[words[0][1:]]] = int(words[0][0])
    return values


def bit(value, index):
    return (value >> index) & 1


values = read_vcd(sys.argv[1])
needed = ["reset", "flag_read", "access_rdata", "beats", "full_scale_low", "full_scale_high",
          "low_before", "low_clear", "high_before", "high_clear", "low_next", "high_next"]
missing = [name for name in needed if name not in values]
if missing:
    sys.exit(f"trace.py: {sys.argv[1]} has no {', '.join(missing)} in {SCOPE}")

found = []

# Flags against the rule
for register, side, offset in (("FULL_SCALE_LOW", "low", 0), ("FULL_SCALE_HIGH", "high", 16)):
    flags = values[f"full_scale_{side}"]
    if values["reset"]:
        if flags:
            found.append(f"{register} reads 0x{flags:04x} after an edge with rst_n low")
        continue
    for index in range(16):
        if bit(flags, index) != bit(values[f"{side}_next"], index):
            found.append(f"{register} bit {index} is {bit(flags, index)} after an edge with flag "
                         f"{bit(values[f'{side}_before'], index)}, clear "
                         f"{bit(values[f'{side}_clear'], index)} and beat "
                         f"{bit(values['beats'], offset + index)}")

# Upper read data
upper = values["access_rdata"] >> 16
if values["flag_read"] and upper:
    found.append(f"a flag register read returns 0x{upper:03x} in bits 27..16")

if not found:
    sys.exit(f"trace.py: no broken rule at the last edge of {sys.argv[1]}")
print("; ".join(found))
