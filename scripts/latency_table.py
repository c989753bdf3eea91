#!/usr/bin/env python3
# ============================================================================
# latency_table.py  pass-buffer latency table from the simulation log
# ============================================================================

import argparse
import re
import sys

# The specification's limit, in core cycles from E0
LIMIT = 7

BANKS = 8
PARTITIONS = 4
STAGES = ["port", "read", "select", "rotate", "launch", "input"]


def parse(path):
    result = {"sweeps": [], "buffered": {}, "fresh": {}, "stages": {},
              "errors": [], "failures": [], "done": None}
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            words = line.split()
            if not words:
                continue
            fields = dict(re.findall(r"(\w+)=(\S+)", line))
            kind = words[0]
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
            elif kind == "DONE":
                result["done"] = {key: int(value) for key, value in fields.items()}
    return result


# ============================================================================
# Checks
# ============================================================================

def check_entry(name, entry, failures):
    if entry["beats"] == 0 or entry["beats"] != entry["expected"]:
        failures.append(f"{name}: {entry['beats']} of {entry['expected']} beats arrived")
    if entry["beats"] and entry["min"] != entry["max"]:
        failures.append(f"{name}: latency varies from {entry['min']} to {entry['max']} cycles")
    if entry["beats"] and entry["max"] > LIMIT:
        failures.append(f"{name}: {entry['max']} cycles, above {LIMIT}")


def check(result):
    failures = list(result["failures"])
    done = result["done"]
    if done is None:
        failures.append("the simulation did not finish")
    elif done["errors"]:
        failures.append(f"{done['errors']} data errors in the simulation")
    failures += result["errors"][:5]

    for bank in range(BANKS):
        for partition in range(PARTITIONS):
            entry = result["buffered"].get((bank, partition))
            name = f"bank {bank} to partition {partition}"
            if entry is None:
                failures.append(f"{name}: not measured")
            else:
                check_entry(name, entry, failures)

    for partition in range(PARTITIONS):
        entry = result["fresh"].get(partition)
        name = f"fresh path to partition {partition}"
        if entry is None:
            failures.append(f"{name}: not measured")
        else:
            check_entry(name, entry, failures)

    # Both passes must land on one edge, since the partitions align them
    values = {entry["max"] for entry in result["buffered"].values() if entry["beats"]}
    values |= {entry["max"] for entry in result["fresh"].values() if entry["beats"]}
    if len(values) > 1:
        failures.append("latencies differ: " + ", ".join(str(value) for value in sorted(values)))
    return failures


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


def document(result):
    sweeps = result["sweeps"]
    columns = sweeps[0]["columns"]
    fraction = sweeps[0]["fraction"]
    tail = sweeps[0]["tail"]
    latency = result["buffered"][(0, 0)]["max"]
    beats = result["buffered"][(0, 0)]["beats"]

    sweep_rows = []
    for sweep in sweeps:
        if sweep["index"] == 0:
            buffered = "none (buffer filled)"
        elif sweep["direction"] == 0:
            buffered = "0 and 1"
        else:
            buffered = "2 and 3"
        sweep_rows.append([sweep["index"], sweep["direction"], sweep["columns"], buffered])

    bank_rows = []
    for bank in range(BANKS):
        bank_rows.append([bank] + [result["buffered"][(bank, partition)]["max"]
                                   for partition in range(PARTITIONS)])

    fresh_rows = []
    for partition in range(PARTITIONS):
        entry = result["fresh"][partition]
        fresh_rows.append([partition, entry["beats"], entry["max"]])

    stage_rows = []
    for bank in range(BANKS):
        edges = result["stages"][bank]
        stage_rows.append([bank] + [span(*edges[name]) for name in STAGES])

    title = "Lacewing-BIF pass-buffer latency"
    text = f"""{"=" * len(title)}
{title}
{"=" * len(title)}

.. sectnum::

The second-pass shares of column c are read from pass-buffer bank c mod 8 and
must reach every partition's input register at most {LIMIT} cycles after the
column's read address leaves the sequencer (edge E0), the same from every
bank. This page was generated by ``make latency``, which simulates the RTL
with the testbench in ``tests/latency`` and turns its output into these
tables with ``scripts/latency_table.py``. It is not edited by hand.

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

The simulation ran the sweeps listed below, each of {columns:,} columns and a tail
of {tail} beats, in {result["done"]["cycles"]:,} core cycles.

{simple_table(["Sweep", "DIRECTION", "Columns", "Buffered partitions"], sweep_rows)}

Buffered path
=============

The following table gives the cycles from E0 to the partition input register
for the second-pass shares of each bank. Each entry was measured on {beats}
beats, one for every column of its bank in one sweep, and did not vary.

{simple_table(["Bank", "Partition 0", "Partition 1", "Partition 2", "Partition 3"], bank_rows)}

Fresh path
==========

The first-pass shares of the same columns are counted from the same edge,
at which the transport register takes the beat. They are listed below.

{simple_table(["Partition", "Beats", "Cycles"], fresh_rows)}

Stage edges
===========

The registers of the buffered path are the bank port, bank read, bank select,
rotation, launch and partition input registers. The edge at which each of
them first holds a column's shares is given below in cycles after E0, over
all columns and partitions.

{simple_table(["Bank"] + [name.capitalize() for name in STAGES], stage_rows)}

Result
======

Every bank reaches every partition in {latency} cycles, and the fresh shares of
each column arrive on the same edge. The specification's limit is {LIMIT}
cycles.
"""
    return text


def main():
    parser = argparse.ArgumentParser(description="Pass-buffer latency table from the simulation log")
    parser.add_argument("log", help="simulation output")
    parser.add_argument("table", help="reStructuredText table, written only when every check passes")
    arguments = parser.parse_args()

    result = parse(arguments.log)
    failures = check(result)
    for bank in range(BANKS):
        row = [result["buffered"].get((bank, partition), {}).get("max", "-")
               for partition in range(PARTITIONS)]
        print(f"bank {bank}  " + "  ".join(f"{value:>2}" for value in row))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    with open(arguments.table, "w", encoding="utf-8") as table:
        table.write(document(result))
    print(f"PASS pass-buffer latency {result['buffered'][(0, 0)]['max']} cycles, "
          f"written to {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
