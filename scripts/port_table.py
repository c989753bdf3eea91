#!/usr/bin/env python3
# ============================================================================
# port_table.py  ingress endpoints' setup and hold from the port sessions
# ============================================================================

# Reads the setup (SS) and hold (FF) slacks that flow/bif_top/port_slacks.tcl
# writes for every endpoint that a functional input reaches, keeps the
# ingress registers (u_ingress.*) and writes one row each, with the worst of
# each column last. Several tables (--merge) are joined by endpoint into one
# CSV with a column pair for each label. An unreadable line, an endpoint
# without both figures, or a table without ingress endpoints fails.

import argparse
import csv
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                sys.exit(f"error: {path}:{number}: not understood: {line}")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"error: {path}:{number}: no slack: {line}")
    return slacks


def table(label, setup_path, hold_path, out):
    setup = read_slacks(setup_path)
    hold = read_slacks(hold_path)
    endpoints = sorted(name for name in setup if name.startswith("u_ingress."))
    if not endpoints:
        sys.exit(f"error: {setup_path}: no ingress endpoint")
    missing = [name for name in endpoints if name not in hold]
    missing += [name for name in hold if name.startswith("u_ingress.") and name not in setup]
    if missing:
        sys.exit(f"error: no setup and hold pair for {', '.join(missing[:5])}")
    with open(out, "w") as stream:
        stream.write(f"# {label}: ingress endpoints, setup at SS and hold at FF (ps), port sessions on sign-off's extraction\n")
        stream.write("endpoint\tsetup_SS\thold_FF\n")
        for name in endpoints:
            stream.write(f"{name}\t{setup[name]:.2f}\t{hold[name]:.2f}\n")
    worst_setup = min(endpoints, key=lambda name: setup[name])
    worst_hold = min(endpoints, key=lambda name: hold[name])
    print(f"{label}: {len(endpoints)} ingress endpoints; worst setup {setup[worst_setup]:.2f} ps at {worst_setup}, "
          f"worst hold {hold[worst_hold]:.2f} ps at {worst_hold}")


def merge(paths, out):
    labels = []
    rows = {}
    for path in paths:
        with open(path) as stream:
            first = stream.readline()
            if not first.startswith("# "):
                sys.exit(f"error: {path}: no label line")
            label = first[2:].split(":")[0]
            reader = csv.DictReader(stream, delimiter="\t")
            labels.append(label)
            for row in reader:
                rows.setdefault(row["endpoint"], {})[label] = (row["setup_SS"], row["hold_FF"])
    with open(out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["endpoint"] + [f"{label} {column}" for label in labels for column in ("setup_SS", "hold_FF")])
        for endpoint in sorted(rows):
            if len(rows[endpoint]) != len(labels):
                sys.exit(f"error: {endpoint} is not in every table")
            writer.writerow([endpoint] + [value for label in labels for value in rows[endpoint][label]])
    print(f"wrote {out}: {len(rows)} endpoints, {len(labels)} layouts")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label")
    parser.add_argument("--setup")
    parser.add_argument("--hold")
    parser.add_argument("--merge", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.merge:
        merge(args.merge, args.out)
    elif args.label and args.setup and args.hold:
        table(args.label, args.setup, args.hold, args.out)
    else:
        sys.exit("error: give --label, --setup and --hold, or --merge")


main()
