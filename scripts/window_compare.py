#!/usr/bin/env python3
# ============================================================================
# window_compare.py  ingress windows of several layouts side by side
# ============================================================================

import argparse
import csv
import sys

COLUMNS = ["setup_func_SS", "hold_func_FF", "hold_cells_SS", "hold_cells_FF", "land_clock_SS", "reference_SS"]


def read_window(path):
    """Rows of one window table by port, and its reference pin line."""
    rows = {}
    reference = ""
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines or not lines[0].startswith("# reference pin"):
        raise ValueError(f"{path}: no reference pin line")
    reference = lines[0][2:]
    header = lines[1].split("\t")
    missing = [name for name in ["port"] + COLUMNS if name not in header]
    if missing:
        raise ValueError(f"{path}: no column {', '.join(missing)}")
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path}: line not understood: {line}")
        row = dict(zip(header, fields))
        for name in COLUMNS:
            float(row[name])
        rows[row["port"]] = row
    return rows, reference


def main():
    parser = argparse.ArgumentParser(description="ingress window tables of several layouts in one CSV")
    parser.add_argument("--out", required=True)
    parser.add_argument("tables", nargs="+", help="LABEL=window.tsv")
    arguments = parser.parse_args()

    layouts = []
    for entry in arguments.tables:
        label, _, path = entry.partition("=")
        if not path:
            print(f"FAIL window compare: {entry} is not LABEL=PATH")
            return 1
        try:
            rows, reference = read_window(path)
        except (OSError, ValueError) as error:
            print(f"FAIL window compare: {error}")
            return 1
        layouts.append((label, rows, reference))

    ports = list(layouts[0][1])
    for label, rows, _ in layouts[1:]:
        if sorted(rows) != sorted(ports):
            print(f"FAIL window compare: {label} has other ports than {layouts[0][0]}")
            return 1

    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["port"] + [f"{label} {name}" for label, _, _ in layouts for name in COLUMNS])
        for port in ports:
            writer.writerow([port] + [rows[port][name] for _, rows, _ in layouts for name in COLUMNS])
    for label, rows, reference in layouts:
        worst_setup = min(rows.values(), key=lambda row: float(row["setup_func_SS"]))
        worst_hold = min(rows.values(), key=lambda row: float(row["hold_func_FF"]))
        print(f"{label}: {reference}; worst setup {worst_setup['setup_func_SS']} ps ({worst_setup['port']}), "
              f"worst hold {worst_hold['hold_func_FF']} ps ({worst_hold['port']})")
    print(f"window compare: {len(ports)} inputs, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
