#!/usr/bin/env python3
# ============================================================================
# ir_split.py  static IR drop of both levels against their shares
# ============================================================================

import argparse
import json
import re
import sys

TOTAL_PCT = 3.0
SHARES_PCT = {"beam_group": 0.5, "bif_top": 2.5}


def read_drops(level, path):
    """Worst drop in percent of each rail, and the level's ir_drop_pct figure."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return None, {}, f"{level}: cannot read {path} ({error})"

    check = report.get("checks", {}).get("ir", {})
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        return None, {}, f"{level}: {path} has no figure ir_drop_pct"

    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if name.startswith("drop/") and match:
            rails[name[len("drop/"):]] = float(match.group(1))
    return float(figure), rails, None


def main():
    parser = argparse.ArgumentParser(description="IR drop of the partition and the top against the 3% budget")
    parser.add_argument("--partition", default="build/signoff/beam_group/report.json")
    parser.add_argument("--top", default="build/signoff/bif_top/report.json")
    arguments = parser.parse_args()

    figures = {}
    rails = {}
    errors = []
    for level, path in (("beam_group", arguments.partition), ("bif_top", arguments.top)):
        figure, drops, error = read_drops(level, path)
        if error:
            errors.append(error)
            continue
        figures[level] = figure
        rails[level] = drops
        print(f"{level:<11} {path}  ir_drop_pct {figure:.3f}")

    if errors:
        for error in errors:
            print(f"FAIL ir split: {error}")
        return 1

    # Without rail items the level's figure, its worst rail, stands for every rail
    names = sorted(set(rails["beam_group"]) | set(rails["bif_top"]))
    if not names:
        names = ["all"]
    failures = []
    print(f"{'rail':<6} {'partition':>10} {'top':>10} {'sum':>10}   limits {SHARES_PCT['beam_group']}, "
          f"{SHARES_PCT['bif_top']}, {TOTAL_PCT} %")
    for rail in names:
        drops = {}
        for level in figures:
            if rails[level]:
                if rail not in rails[level]:
                    failures.append(f"{level} reports no drop on {rail}")
                    continue
                drops[level] = rails[level][rail]
            else:
                drops[level] = figures[level]
        if len(drops) < 2:
            continue
        total = drops["beam_group"] + drops["bif_top"]
        print(f"{rail:<6} {drops['beam_group']:10.3f} {drops['bif_top']:10.3f} {total:10.3f}")
        for level, share in SHARES_PCT.items():
            if drops[level] > share:
                failures.append(f"{level} drops {drops[level]:.3f} % on {rail}, over its share of {share} %")
        if total > TOTAL_PCT:
            failures.append(f"{rail} drops {total:.3f} % over both levels, over {TOTAL_PCT} %")

    for failure in failures:
        print(f"FAIL ir split: {failure}")
    if failures:
        return 1
    print("PASS ir split")
    return 0


if __name__ == "__main__":
    sys.exit(main())
