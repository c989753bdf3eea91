#!/usr/bin/env python3
# ============================================================================
# netlist_probes.py  latency probes on the final netlists' registers
# ============================================================================

import argparse
import hashlib
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402

BANKS = 8
GROUPS = 4


def fail(message):
    print(f"FAIL latency probes: {message}")
    sys.exit(1)


# ============================================================================
# Probe points
# ============================================================================

# Testbench signal, register in the RTL, bits taken (None for one bit).
# Arrays of the testbench are indexed by bank or partition.
def top_probes():
    probes = [
        ("seq_store", "u_sequencer.beat_store", None),
        ("seq_first", "u_sequencer.beat_first", None),
        ("seq_column", "u_sequencer.read_column", 11),
        ("select_data", "u_crossbar.buffered_e4", 64),
        ("rotated_data", "u_crossbar.rotated_e5", 256),
    ]
    for bank in range(BANKS):
        scope = f"u_pass_buffer.gen_bank[{bank}].u_bank"
        probes += [
            (f"port_enable[{bank}]", f"{scope}.port_enable", None),
            (f"port_write[{bank}]", f"{scope}.port_write", None),
            (f"port_row[{bank}]", f"{scope}.port_address", 8),
        ]
    for pair in range(BANKS // 2):
        probes.append((f"pair_read_data[{pair}]", f"u_pass_buffer.gen_pair[{pair}].read_data", 64))
    for group in range(GROUPS):
        probes.append((f"launch_data[{group}]", f"u_crossbar.gen_launch[{group}].launch_data", 64))
    return probes


def partition_probes():
    return [
        ("input_valid", "u_input_config.beat_valid", None),
        ("input_first", "u_input_config.beat_first", None),
        ("input_data", "u_input_config.beat_data", 64),
    ]


# ============================================================================
# Flop lookup
# ============================================================================

def flop_index(module):
    """Instances by the register bit that synthesis named them after."""
    index = {}
    for cell, name, connections in module.instances:
        base = name.lstrip("\\").split("$", 1)[0]
        index.setdefault(base, []).append((cell, name))
    return index


def output_polarity(cell):
    """Output pin of a flop and whether it holds the inverse of D."""
    if not cell.flop:
        return None, None
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if "D" not in inputs or len(outputs) != 1:
        return None, None
    results = []
    for data in (0, 1):
        values = {pin: 0 for pin in inputs}
        values["D"] = data
        state = scan_shift.evaluate(cell.flop["next_state"], values)
        values[cell.flop["vars"][0]] = state
        values[cell.flop["vars"][1]] = 1 - state
        results.append(scan_shift.evaluate(cell.functions[outputs[0]], values))
    if results == [0, 1]:
        return outputs[0], False
    if results == [1, 0]:
        return outputs[0], True
    return None, None


def bit_reference(scope, register, index, cells, errors):
    found = index.get(register, [])
    if len(found) != 1:
        errors.append(f"{register}: {len(found)} flops in the netlist, one expected")
        return "1'bx"
    cell_name, instance = found[0]
    cell = cells.get(cell_name)
    pin, inverted = output_polarity(cell) if cell else (None, None)
    if pin is None:
        errors.append(f"{register}: {cell_name} is not a flop whose one output follows D")
        return "1'bx"
    reference = f"{scope}.{instance} .{pin}"
    return f"~{reference}" if inverted else reference


def register_bits(register, width):
    """Register bit names, most significant first."""
    if width is None:
        return [register]
    return [f"{register}[{bit}]" for bit in range(width - 1, -1, -1)]


def assignments(scope, probes, index, cells, errors):
    lines = []
    for signal, register, width in probes:
        bits = [bit_reference(scope, name, index, cells, errors) for name in register_bits(register, width)]
        if len(bits) == 1:
            lines.append(f"    assign {signal} = {bits[0]};")
        else:
            lines.append(f"    assign {signal} = {{")
            lines += [f"        {bit}," for bit in bits[:-1]]
            lines += [f"        {bits[-1]}", "    };"]
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Latency probes on the final netlists")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Copies, so that a layout written meanwhile can't change the run
    os.makedirs(arguments.out, exist_ok=True)
    copies = []
    for level, path in (("bif_top", arguments.top), ("beam_group", arguments.partition)):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        copy = os.path.join(arguments.out, f"{level}.v")
        shutil.copyfile(path, copy)
        with open(copy, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        copies.append((level, path, copy, digest))
    modules = {}
    for level, path, copy, digest in copies:
        modules.update(scan_shift.read_netlist(copy))
    for name in ("bif_top", "beam_group"):
        if name not in modules:
            fail(f"module {name} is not in the netlists")
    top = modules["bif_top"]
    partition = modules["beam_group"]

    # Instances of the partition in the top
    groups = {name: cell for cell, name, connections in top.instances if cell == "beam_group"}
    expected = {f"u_group{group}" for group in range(GROUPS)}
    if set(groups) != expected:
        fail(f"partition instances are {', '.join(sorted(groups))}, not u_group0 to u_group{GROUPS - 1}")

    # Liberty of the probed cells only
    top_index = flop_index(top)
    partition_index = flop_index(partition)
    registers = [(top_index, name) for probe in top_probes() for name in register_bits(*probe[1:])]
    registers += [(partition_index, name) for probe in partition_probes()
                  for name in register_bits(*probe[1:])]
    wanted = {cell for index, name in registers for cell, instance in index.get(name, [])}
    cells = {}
    for path in scan_shift.liberty_files(wanted):
        scan_shift.read_liberty(path, wanted, cells)

    # References
    errors = []
    lines = ["// Generated by tests/latency/netlist_probes.py from the final netlists", ""]
    lines += assignments("dut", top_probes(), top_index, cells, errors)
    for group in range(GROUPS):
        probes = [(f"{signal}[{group}]", register, width) for signal, register, width in partition_probes()]
        lines += assignments(f"dut.u_group{group}", probes, partition_index, cells, errors)
    if errors:
        for error in errors[:20]:
            print(f"FAIL latency probes: {error}")
        fail(f"{len(errors)} probe bits not found")

    with open(os.path.join(arguments.out, "netlist_probes.svh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "netlists.txt"), "w") as stream:
        for level, path, copy, digest in copies:
            stream.write(f"{level} {path} {digest}\n")

    # Cell models are written beside the copies
    with open(os.path.join(arguments.out, "design.f"), "w") as stream:
        stream.write(f"+incdir+{arguments.out}\n")
        stream.write("+define+LATENCY_NETLIST\n")
        stream.write(os.path.join(arguments.out, "cells.v") + "\n")
        for level, path, copy, digest in copies:
            stream.write(copy + "\n")
    count = sum(1 for line in lines if "dut." in line)
    print(f"{count} probe bits on registers of the final netlists")


if __name__ == "__main__":
    main()
