#!/usr/bin/env python3
# ============================================================================
# latency_table.py  pass-buffer latency checks and table
# ============================================================================

import argparse
import os
import re
import sys

# The specification's limit, in core cycles from E0
LIMIT = 7

BANKS = 8
PARTITIONS = 4
STAGES = ["port", "read", "select", "rotate", "launch", "input"]


def parse(path):
    result = {"sweeps": [], "buffered": {}, "fresh": {}, "stages": {},
              "errors": [], "failures": [], "done": None, "unparsed": []}
    try:
        log = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        result["failures"].append(f"{path} can't be read: {error.strerror}")
        return result
    with log:
        for line in log:
            words = line.split()
            if not words:
                continue
            fields = dict(re.findall(r"(\w+)=(\S+)", line))
            kind = words[0]
            try:
                if kind == "SWEEP":
                    result["sweeps"].append({key: int(value) for key, value in fields.items()})
                elif kind == "LATENCY":
                    entry = {key: int(value) for key, value in fields.items() if key != "path"}
                    if fields["path"] == "buffered":
                        result["buffered"][(entry["bank"], entry["partition"])] = entry
                    else:
                        result["fresh"][entry["partition"]] = entry
                elif kind == "STAGE":
                    edges = {}
                    for name in STAGES:
                        low, high = fields[name].split(":")
                        edges[name] = (int(low), int(high))
                    result["stages"][int(fields["bank"])] = edges
                elif kind == "ERROR":
                    result["errors"].append(line.strip())
                elif kind == "FAIL":
                    result["failures"].append(line.strip())
                elif kind == "clock" and len(words) == 3 and words[1] == "period_ps":
                    result["period_ps"] = int(words[2])
                elif kind == "DONE":
                    result["done"] = {key: int(value) for key, value in fields.items()}
            except (KeyError, ValueError):
                result["unparsed"].append(line.strip())
    return result


# ============================================================================
# Checks
# ============================================================================

def check_entry(name, entry, limit, failures):
    if entry["beats"] == 0 or entry["beats"] != entry["expected"]:
        failures.append(f"{name}: {entry['beats']} of {entry['expected']} beats arrived")
    if entry["beats"] and entry["min"] != entry["max"]:
        failures.append(f"{name}: latency varies from {entry['min']} to {entry['max']} cycles")
    if entry["beats"] and entry["max"] > limit:
        failures.append(f"{name}: {entry['max']} cycles, above {limit}")


def check(result, limit):
    failures = list(result["failures"])
    failures += [f"unparsed line: {line}" for line in result["unparsed"][:5]]
    done = result["done"]
    if done is None:
        failures.append("the simulation did not finish")
    elif done["errors"]:
        failures.append(f"{done['errors']} data errors in the simulation")
    failures += result["errors"][:5]
    if not result["sweeps"]:
        failures.append("no sweep was run")
    if "period_ps" not in result:
        failures.append("the simulation gave no clock period")

    for bank in range(BANKS):
        for partition in range(PARTITIONS):
            entry = result["buffered"].get((bank, partition))
            name = f"bank {bank} to partition {partition}"
            if entry is None:
                failures.append(f"{name}: not measured")
            else:
                check_entry(name, entry, limit, failures)

    for partition in range(PARTITIONS):
        entry = result["fresh"].get(partition)
        name = f"fresh path to partition {partition}"
        if entry is None:
            failures.append(f"{name}: not measured")
        else:
            check_entry(name, entry, limit, failures)

    for bank in range(BANKS):
        if bank not in result["stages"]:
            failures.append(f"stage edges of bank {bank}: not measured")
        elif any(low < 0 or high < low for low, high in result["stages"][bank].values()):
            failures.append(f"stage edges of bank {bank}: not seen at every stage")

    # Both passes must land on one edge, since the partitions align them
    values = {entry["max"] for entry in result["buffered"].values() if entry["beats"]}
    values |= {entry["max"] for entry in result["fresh"].values() if entry["beats"]}
    if len(values) > 1:
        failures.append("latencies differ: " + ", ".join(str(value) for value in sorted(values)))
    return failures


def compare(rtl, netlist):
    """Pairs and stage edges that differ between the two runs."""
    failures = []
    for bank in range(BANKS):
        for partition in range(PARTITIONS):
            left = rtl["buffered"].get((bank, partition), {}).get("max")
            right = netlist["buffered"].get((bank, partition), {}).get("max")
            if left != right:
                failures.append(f"bank {bank} to partition {partition}: "
                                f"{left} cycles in the RTL, {right} in the netlist")
    for partition in range(PARTITIONS):
        left = rtl["fresh"].get(partition, {}).get("max")
        right = netlist["fresh"].get(partition, {}).get("max")
        if left != right:
            failures.append(f"fresh path to partition {partition}: "
                            f"{left} cycles in the RTL, {right} in the netlist")
    for bank in range(BANKS):
        if rtl["stages"].get(bank) != netlist["stages"].get(bank):
            failures.append(f"stage edges of bank {bank} differ between the RTL and the netlist")
    return failures


def summary(label, result):
    for bank in range(BANKS):
        row = [result["buffered"].get((bank, partition), {}).get("max", "-")
               for partition in range(PARTITIONS)]
        print(f"{label}bank {bank}  " + "  ".join(f"{value:>2}" for value in row))


def report(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


# ============================================================================
# Table
# ============================================================================

def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def span(low, high):
    return str(low) if low == high else f"{low} to {high}"


def read_netlists(path):
    """Level, netlist and SHA-256 of the simulated copies."""
    netlists = []
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
            netlists.append(words)
    if [level for level, name, digest in netlists] != ["bif_top", "beam_group"]:
        raise ValueError(f"{path} does not list the top and the partition")
    return netlists


def document(rtl, netlist, netlists, commit, limit):
    sweeps = rtl["sweeps"]
    columns = sweeps[0]["columns"]
    fraction = sweeps[0]["fraction"]
    tail = sweeps[0]["tail"]
    latency = rtl["buffered"][(0, 0)]["max"]
    period_ps = rtl["period_ps"]
    if netlist.get("period_ps") != period_ps:
        raise ValueError("the RTL and netlist runs had different clock periods")

    sweep_rows = []
    for sweep in sweeps:
        if sweep["index"] == 0:
            buffered = "none (buffer filled)"
        elif sweep["direction"] == 0:
            buffered = "0 and 1"
        else:
            buffered = "2 and 3"
        sweep_rows.append([sweep["index"], sweep["direction"], sweep["columns"], buffered])

    run_rows = []
    for name, result in (("RTL", rtl), ("Netlist", netlist)):
        run_rows.append([name, len(result["sweeps"]), result["sweeps"][0]["columns"],
                         result["buffered"][(0, 0)]["beats"], f"{result['done']['cycles']:,}"])

    netlist_rows = [[level, f"``{name}``", digest[:16]] for level, name, digest in netlists]

    bank_rows = []
    for bank in range(BANKS):
        for name, result in (("RTL", rtl), ("Netlist", netlist)):
            bank_rows.append([bank, name] + [result["buffered"][(bank, partition)]["max"]
                                             for partition in range(PARTITIONS)])

    fresh_rows = []
    for partition in range(PARTITIONS):
        fresh_rows.append([partition, rtl["fresh"][partition]["beats"], rtl["fresh"][partition]["max"],
                           netlist["fresh"][partition]["beats"], netlist["fresh"][partition]["max"]])

    stage_rows = []
    for bank in range(BANKS):
        edges = rtl["stages"][bank]
        stage_rows.append([bank] + [span(*edges[name]) for name in STAGES])

    title = "Lacewing-BIF pass-buffer latency"
    text = f"""{"=" * len(title)}
{title}
{"=" * len(title)}

.. sectnum::

The second-pass shares of column c are read from pass-buffer bank c mod 8 and
must reach every partition's input register at most {limit} cycles after the
column's read address leaves the sequencer (edge E0), the same from every
bank. The latency was measured in simulation of the RTL and of the final
netlists of both levels, with a core clock of {period_ps} ps. This page was generated by ``make latency-netlist``,
which runs both simulations with the testbench in ``tests/latency`` and turns
their output into these tables with ``scripts/latency_table.py``. It is not
edited by hand.

Measurement
===========

Every pixel of the stimulus is twice a 7-bit tag of its sweep, column and
line. With a fraction of {fraction} both shares of such a pixel equal the tag,
so each 64-bit group that reaches a partition names the column and sweep
that it came from. The testbench records the edge at which the sequencer
registers each column's read address and the first edge at which each stage
holds that column's tag, and checks that every beat carries the column and
sweep expected at its partition. The SRAMs are simulated with the project's
own model, which returns read data on the edge after the read.

The buffered shares of a sweep come from the sweep before it, so the
stimulus needs three sweeps to bring every bank to every partition. Each
sweep has {columns:,} columns and a tail of {tail} beats, as listed below.

{simple_table(["Sweep", "DIRECTION", "Columns", "Buffered partitions"], sweep_rows)}

Netlist run
===========

The netlist run simulates the final netlists with zero-delay cell models
made from the kit's Liberty functions, as the four-state reset check does,
and with the same SRAM models. It starts from unknown values and fails on
an unknown beat flag, bank port control or partition beat. The probes read
the same registers as in the RTL. Each register bit is the flop instance
that synthesis named after it, and the scan flops' inverted output is
inverted back. Both runs took the following cycles.

{simple_table(["Run", "Sweeps", "Columns", "Beats per pair", "Core cycles"], run_rows)}

The netlists below were copied before the run, and the first 16 digits of
their SHA-256 are given. The run is recorded against commit {commit} of the
repository.

{simple_table(["Level", "Netlist", "SHA-256"], netlist_rows)}

Buffered path
=============

The following table gives the cycles from E0 to the partition input register
for the second-pass shares of each bank, in the RTL and in the netlist. Each
entry was measured on every column of its bank in one sweep and did not
vary.

{simple_table(["Bank", "Model", "Partition 0", "Partition 1", "Partition 2", "Partition 3"], bank_rows)}

Fresh path
==========

The first-pass shares of the same columns are counted from the same edge,
at which the transport register takes the beat. They are listed below.

{simple_table(["Partition", "RTL beats", "RTL cycles", "Netlist beats", "Netlist cycles"], fresh_rows)}

Stage edges
===========

The registers of the buffered path are the bank port, pair read, bank select,
rotation, launch and partition input registers. The edge at which each of
them first holds a column's shares is given below in cycles after E0, over
all columns and partitions. The netlist run gave the same edges.

{simple_table(["Bank"] + [name.capitalize() for name in STAGES], stage_rows)}

Result
======

Every bank reaches every partition in {latency} cycles in both the RTL and the
netlist, and the fresh shares of each column arrive on the same edge. The
specification's limit is {limit} cycles.
"""
    return text


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Pass-buffer latency checks and table")
    parser.add_argument("--limit", type=int, default=LIMIT, help="cycles allowed from E0")
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("check", help="check one simulation log")
    one.add_argument("log")

    both = commands.add_parser("document", help="check both logs and write the table")
    both.add_argument("--rtl", required=True, help="RTL simulation log")
    both.add_argument("--netlist", required=True, help="netlist simulation log")
    both.add_argument("--netlists", required=True, help="level, path and SHA-256 of each netlist")
    both.add_argument("--commit", required=True, help="commit of the repository, as git describe gives it")
    both.add_argument("table", help="reStructuredText page, written only when every check passes")
    arguments = parser.parse_args()

    if arguments.command == "check":
        result = parse(arguments.log)
        summary("", result)
        status = report(check(result, arguments.limit))
        if status == 0:
            print(f"PASS pass-buffer latency {result['buffered'][(0, 0)]['max']} cycles in {arguments.log}")
        return status

    rtl = parse(arguments.rtl)
    netlist = parse(arguments.netlist)
    summary("RTL      ", rtl)
    summary("netlist  ", netlist)
    failures = [f"RTL: {failure}" for failure in check(rtl, arguments.limit)]
    failures += [f"netlist: {failure}" for failure in check(netlist, arguments.limit)]
    failures += compare(rtl, netlist)
    if not arguments.commit.strip():
        failures.append("the commit is not known")
    try:
        netlists = read_netlists(arguments.netlists)
    except (OSError, ValueError) as error:
        failures.append(str(error))
    if report(failures):
        return 1

    os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
    with open(arguments.table, "w", encoding="utf-8") as table:
        table.write(document(rtl, netlist, netlists, arguments.commit.strip(), arguments.limit))
    print(f"PASS pass-buffer latency {rtl['buffered'][(0, 0)]['max']} cycles in the RTL and the netlist, "
          f"written to {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
