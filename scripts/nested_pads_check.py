# ============================================================================
# nested_pads_check.py  top width markers against the partitions' SRAM bars
# ============================================================================

# Usage: nested_pads_check.py VIOLATIONS TOP.def PARTITION.def SRAM.lef RULE
# The partition's GDS holds its SRAMs as empty cells. Its own sign-off
# reads them as their LEF pins, the top's does not, so the partition's
# supply vias onto the SRAMs' M4 bars stand alone in the top's check. This
# stands in for that check: every marker of the rule must lie on an M4
# supply bar of an SRAM inside a partition, and none may lie elsewhere.

import re
import sys


def placements(def_path, master):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    pattern = r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, x, y, orient in re.findall(pattern, text):
        found.append((name, int(x) / units, int(y) / units, orient))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    size = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)
    return found, size


def supply_bars(lef_path):
    bars = []
    size = None
    supply = False
    layer = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            supply = False
        elif words[0] == "USE":
            supply = words[1] in ("POWER", "GROUND")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and supply and layer == "M4":
            bars.append(tuple(float(value) for value in words[1:5]))
    return bars, size


def place(box, x, y, orient, size):
    width, height = size
    x0, y0, x1, y1 = box
    if orient == "N":
        corners = [(x + x0, y + y0), (x + x1, y + y1)]
    elif orient == "S":
        corners = [(x + width - x0, y + height - y0), (x + width - x1, y + height - y1)]
    elif orient == "FN":
        corners = [(x + width - x0, y + y0), (x + width - x1, y + y1)]
    elif orient == "FS":
        corners = [(x + x0, y + height - y0), (x + x1, y + height - y1)]
    else:
        sys.exit(f"error: orientation {orient} not handled")
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def main():
    violations, top_def, partition_def, sram_lef, rule = sys.argv[1:6]
    bars, sram_size = supply_bars(sram_lef)
    srams, partition_size = placements(partition_def, "fakeram_256x64")
    copies, _ = placements(top_def, "beam_group")
    if not bars or not srams or not copies:
        sys.exit(f"FAIL bars {len(bars)}, SRAMs {len(srams)}, partitions {len(copies)}: nothing to hold the markers to")

    top_bars = []
    for _, px, py, porient in copies:
        for _, sx, sy, sorient in srams:
            for bar in bars:
                inside = place(bar, sx, sy, sorient, sram_size)
                top_bars.append(place(inside, px, py, porient, partition_size))

    markers = []
    for number, line in enumerate(open(violations), 1):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"FAIL {violations}:{number}: unparsed line")
        if words[0] == rule:
            markers.append(tuple(float(value) for value in words[1:]))

    tolerance = 0.001
    outside = [m for m in markers
               if not any(b[0] - tolerance <= min(m[0], m[2]) and max(m[0], m[2]) <= b[2] + tolerance and
                          b[1] - tolerance <= min(m[1], m[3]) and max(m[1], m[3]) <= b[3] + tolerance
                          for b in top_bars)]
    for marker in outside[:10]:
        print(f"FAIL {rule} marker {marker} lies on no SRAM supply bar")
    if outside:
        print(f"FAIL {len(outside)} of {len(markers)} {rule} markers lie elsewhere")
        sys.exit(1)
    print(f"PASS all {len(markers)} {rule} markers lie on the {len(top_bars)} M4 supply bars of the "
          f"{len(srams) * len(copies)} SRAMs inside the partitions")


main()
