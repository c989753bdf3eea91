# ============================================================================
# spare_check.py  spare groups of a final layout against the plan
# ============================================================================

import argparse
import math
import os
import re
import sys

GROUP_CELLS = {"INVx2": 2, "BUFx4": 2, "NAND2x1": 2, "NOR2x1": 2, "AOI22x1": 1,
               "OAI22x1": 1, "XOR2x1": 1, "SDFHx1": 1, "TIELOx1": 1}
KIT = "_ASAP7_75t_L"
HEADER = ["cell", "master", "group", "unit", "clock", "x_um", "y_um"]

GROUPS_PER_UNIT = {
    "beam_group": dict([("gain[%d]" % b, 1) for b in range(8)]
                       + [("lane[%d]" % l, 1) for l in range(8)] + [("cover", 8)]),
    "bif_top": dict([("reg_block", 2), ("apb_bridge", 1), ("sequencer", 1),
                     ("splitter_crossbar", 3), ("ingress", 2), ("egress", 2), ("gain_table", 1)]
                    + [("channel[%d]" % k, 1) for k in range(4)]),
}

# Distance limits in um
COVER_LIMIT    = 25.0
BESIDE_LIMIT   = 5.0
BG_UNIT_LIMIT  = 25.0
TOP_UNIT_LIMIT = 40.0

# A group that ends up farther than this from the point the placement step
# chose has been pushed away by the legalizer, and no longer stands where
# the plan put it.
SHIFT_LIMIT    = 10.0

LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]

failures = []


def fail(message):
    failures.append("FAIL " + message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ============================================================================
# Inputs
# ============================================================================

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "inputs": [], "outputs": [], "supplies": []}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin and words[0] == "END" and words[1:2] == [pin["name"]]:
                    if pin["use"] in ("POWER", "GROUND"):
                        macro["supplies"].append(pin["name"])
                    elif pin["direction"] == "INPUT":
                        macro["inputs"].append(pin["name"])
                    else:
                        macro["outputs"].append(pin["name"])
                    pin = None
    return macros


def def_section(text, name, required=True):
    match = re.search(r"^%s (\d+) ;\s*\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        if required:
            fail("DEF has no readable %s section" % name)
        return None
    statements = [s.strip() for s in re.split(r";\s*\n", match.group(2)) if s.strip()]
    if len(statements) != int(match.group(1)):
        fail("DEF %s section declares %s entries, %d read" % (name, match.group(1), len(statements)))
    return statements


def read_def(path):
    design = {"components": {}, "regions": {}, "nets": {}, "pin_net": {}, "members": {}}
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("DEF has no UNITS DISTANCE MICRONS line")
        return None
    scale = float(units.group(1))

    for entry in def_section(text, "COMPONENTS") or []:
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            fail("unparsed DEF component: %s" % entry[:80])
            continue
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        region = re.search(r"\+\s*REGION\s+(\S+)", entry)
        design["components"][unescape(head.group(1))] = (
            head.group(2), place is not None,
            int(place.group(2)) / scale if place else 0.0,
            int(place.group(3)) / scale if place else 0.0,
            place.group(4) if place else "N",
            region.group(1) if region else None)

    for entry in def_section(text, "REGIONS", required=False) or []:
        head = re.match(r"-\s+(\S+)", entry)
        corners = [int(v) / scale for v in re.findall(r"-?\d+", entry.split("+")[0][head.end():])] if head else []
        if not corners or len(corners) % 4:
            fail("unparsed DEF region: %s" % entry[:80])
            continue
        design["regions"][head.group(1)] = [
            (min(corners[i], corners[i + 2]), min(corners[i + 1], corners[i + 3]),
             max(corners[i], corners[i + 2]), max(corners[i + 1], corners[i + 3]))
            for i in range(0, len(corners), 4)]

    # Region members may also be given by GROUPS instead of the component's own REGION
    for entry in def_section(text, "GROUPS", required=False) or []:
        region = re.search(r"\+\s*REGION\s+(\S+)", entry)
        words = entry.split("+")[0].split()
        if words[0] != "-" or len(words) < 2:
            fail("unparsed DEF group: %s" % entry[:80])
            continue
        if region:
            for pattern in words[2:]:
                design["members"][unescape(pattern)] = region.group(1)

    for entry in def_section(text, "NETS") or []:
        head = re.match(r"-\s+(\S+)", entry)
        if not head:
            fail("unparsed DEF net: %s" % entry[:80])
            continue
        net = unescape(head.group(1))
        pins = [(unescape(inst), pin) for inst, pin in
                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", entry[head.end():] + " ")[0])]
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        design["nets"][net] = (use.group(1) if use else "SIGNAL", pins)
        for pin in pins:
            design["pin_net"][pin] = net
    return design


def read_list(path):
    rows = []
    lines = open(path).read().splitlines()
    if not lines:
        fail("spare list %s is empty" % path)
        return rows
    if lines[0].split("\t") != HEADER:
        fail("spare list header is not: %s" % " ".join(HEADER))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER) or not all(fields[:5]):
                raise ValueError
            rows.append(dict(zip(HEADER[:5], fields[:5]), x=float(fields[5]), y=float(fields[6])))
        except ValueError:
            fail("spare list line %d unparsed: %s" % (number, line))
    if not rows:
        fail("spare list %s holds no cells" % path)
    return rows


# ============================================================================
# Geometry
# ============================================================================

def centre(component, macros):
    master, placed, x, y, orient, region = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def outline(component, macros):
    master, placed, x, y, orient, region = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# The partitions are macros at the top
def excluded(master):
    return master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram")) or master == "beam_group"


def unit_of(level, name, region):
    if level == "beam_group":
        match = re.match(r"g_gain\[(\d+)\]\.", name) or re.match(r"u_seam_blend\.g_lane\[(\d+)\]\.", name)
        if match:
            return ("gain[%s]" if name.startswith("g_gain") else "lane[%s]") % match.group(1)
        return None
    if region and region.startswith("bank_channel_"):
        return "channel[%s]" % region[len("bank_channel_"):]
    prefixes = [("u_reg_block.gen_facet", "gain_table"), ("u_reg_block.", "reg_block"),
                ("u_apb_bridge.", "apb_bridge"), ("u_sequencer.", "sequencer"),
                ("u_splitter.", "splitter_crossbar"), ("u_crossbar.", "splitter_crossbar"),
                ("u_ingress.", "ingress"), ("u_egress.", "egress")]
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    return None


# ============================================================================
# Checks
# ============================================================================

def check_list(level, rows):
    groups = {}
    seen = set()
    for row in rows:
        groups.setdefault(row["group"], []).append(row)
        if row["cell"] in seen:
            fail("cell %s listed twice" % row["cell"])
        seen.add(row["cell"])

    expected = GROUPS_PER_UNIT[level]
    if len(groups) != sum(expected.values()):
        fail("%d groups listed, %d expected at %s" % (len(groups), sum(expected.values()), level))
    served = {}
    for group, members in sorted(groups.items()):
        units = sorted(set(row["unit"] for row in members))
        if len(units) != 1 or units[0] not in expected:
            fail("group %s serves %s, not one unit of %s" % (group, ",".join(units), level))
        served.setdefault(units[0], []).append(group)
        kinds = {}
        for row in members:
            kind = row["master"][:-len(KIT)] if row["master"].endswith(KIT) else row["master"]
            kinds[kind] = kinds.get(kind, 0) + 1
            clock = "-" if kind != "SDFHx1" else "pclk" if units[0] == "apb_bridge" else "clk"
            if row["clock"] != clock:
                fail("group %s cell %s has clock %s, %s expected" % (group, row["cell"], row["clock"], clock))
        if kinds != GROUP_CELLS:
            fail("group %s holds %s, not the 13 planned cells" %
                 (group, " ".join("%s:%d" % item for item in sorted(kinds.items()))))
    for unit, count in expected.items():
        if len(served.get(unit, [])) != count:
            fail("unit %s has %d groups, %d planned" % (unit, len(served.get(unit, [])), count))
    return groups


def check_wiring(group, members, design, macros):
    pin_net = design["pin_net"]
    cells = dict((row["cell"], row["master"][:-len(KIT)]) for row in members)
    tie = [cell for cell, kind in cells.items() if kind == "TIELOx1"]
    tie_net = pin_net.get((tie[0], "L")) if tie else None
    if tie_net is None:
        fail("group %s tie cell drives no net" % group)
        return
    for inst, pin in design["nets"][tie_net][1]:
        if inst not in cells:
            fail("group %s tie net %s also reaches %s %s" % (group, tie_net, inst, pin))

    for cell, kind in sorted(cells.items()):
        master = macros[kind + KIT]
        if kind == "TIELOx1":
            continue
        if kind != "SDFHx1":
            for pin in master["inputs"]:
                if pin_net.get((cell, pin)) != tie_net:
                    fail("group %s %s %s is not on tie net %s" % (group, cell, pin, tie_net))
            for pin in master["outputs"]:
                if (cell, pin) in pin_net:
                    fail("group %s %s %s is on net %s" % (group, cell, pin, pin_net[(cell, pin)]))
            continue
        if pin_net.get((cell, "D")) != tie_net:
            fail("group %s flop %s D is not on tie net %s" % (group, cell, tie_net))
        clock_net = pin_net.get((cell, "CLK"))
        if clock_net is None or design["nets"][clock_net][0] != "CLOCK":
            fail("group %s flop %s CLK is not on a clock net" % (group, cell))
        if pin_net.get((cell, "SE")) in (None, tie_net):
            fail("group %s flop %s SE is not on a scan enable net" % (group, cell))
        for pin in ("SI", "QN"):
            net = pin_net.get((cell, pin))
            if net is None or len(design["nets"][net][1]) < 2:
                fail("group %s flop %s %s is not in a chain" % (group, cell, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(GROUPS_PER_UNIT))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", dest="list_path", required=True)
    parser.add_argument("--report")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()
    level = args.level
    lines = ["Spare check of %s" % level, "DEF   %s" % args.def_path, "List  %s" % args.list_path,
             "Cell places are centres from the kit LEF sizes, distances straight-line, P90 by nearest rank", ""]

    inputs = [args.list_path, args.def_path] + [os.path.join(args.lef_dir, name) for name in LEF_FILES]
    for path in inputs:
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    if failures:
        return finish(lines, args.report)
    macros = read_lef(inputs[2:])
    rows = read_list(args.list_path)
    design = read_def(args.def_path)
    if not rows or design is None:
        return finish(lines, args.report)
    groups = check_list(level, rows)
    components = design["components"]

    # Listed cells in the layout
    listed = set(row["cell"] for row in rows)
    for name in sorted(components):
        if name.startswith("spare_") and name not in listed:
            fail("DEF cell %s is not in the spare list" % name)
    for row in rows:
        component = components.get(row["cell"])
        if component is None:
            fail("listed cell %s is not in the DEF" % row["cell"])
        elif component[0] != row["master"]:
            fail("listed cell %s is %s in the DEF, listed as %s" % (row["cell"], component[0], row["master"]))
        elif not component[1]:
            fail("listed cell %s is not placed" % row["cell"])
        elif row["master"] not in macros or not macros[row["master"]]["size"]:
            fail("listed cell %s has master %s, not in the kit LEF" % (row["cell"], row["master"]))
    good = set(row["cell"] for row in rows if row["cell"] in components
               and components[row["cell"]][0] == row["master"] and components[row["cell"]][1]
               and row["master"] in macros)

    # Group places
    places = {}
    lines.append("%-10s %-18s %5s %9s %9s %9s %9s" %
                 ("Group", "Unit", "Cells", "X um", "Y um", "Shift um", "Spread um"))
    for group, members in sorted(groups.items()):
        centres = [centre(components[row["cell"]], macros) for row in members if row["cell"] in good]
        if len(centres) != len(members):
            lines.append("%-10s %-18s %5d  (cells missing from the DEF)" % (group, members[0]["unit"], len(centres)))
            continue
        place = mean(centres)
        places[group] = place
        shift = distance(place, mean([(row["x"], row["y"]) for row in members]))
        spread = max(distance(place, point) for point in centres)
        lines.append("%-10s %-18s %5d %9.2f %9.2f %9.2f %9.2f" %
                     (group, members[0]["unit"], len(centres), place[0], place[1], shift, spread))
        if shift > SHIFT_LIMIT:
            fail("group %s lies %.1f um from its listed place (limit %.0f um)" % (group, shift, SHIFT_LIMIT))
        if all(row["master"][:-len(KIT)] in GROUP_CELLS for row in members) and len(members) == 13:
            check_wiring(group, members, design, macros)
    lines.append("")
    if not places:
        fail("no group could be placed")
        return finish(lines, args.report)

    # Logic cells and units
    unit_cells = {}
    logic = []
    for name, component in components.items():
        if name in listed or excluded(component[0]):
            continue
        if component[0] not in macros or not component[1]:
            fail("logic cell %s (%s) is unplaced or not in the kit LEF" % (name, component[0]))
            continue
        point = centre(component, macros)
        region = component[5] or design["members"].get(name)
        nearest = min(distance(point, place) for place in places.values())
        logic.append(nearest)
        unit_cells.setdefault(unit_of(level, name, region), []).append((name, point, nearest))

    served = {}
    for group, members in groups.items():
        served.setdefault(members[0]["unit"], []).append(group)
    unit_limit = BG_UNIT_LIMIT if level == "beam_group" else TOP_UNIT_LIMIT
    lines.append("%-18s %6s %6s %10s %9s %9s %10s" %
                 ("Unit", "Groups", "Cells", "Centre um", "P90 um", "Max um", "Beside um"))
    for unit in sorted(GROUPS_PER_UNIT[level]) + [None]:
        if unit == "cover":
            continue
        cells = unit_cells.get(unit, [])
        if not cells:
            if unit:
                fail("unit %s has no cells in the DEF" % unit)
            continue
        middle = mean([point for name, point, nearest in cells])
        centre_distance = min(distance(middle, place) for place in places.values())
        distances = [nearest for name, point, nearest in cells]
        beside = "-"
        if level == "beam_group":
            own = [places[group] for group in served.get(unit, []) if group in places]
            if own:
                beside = min(distance(own[0], point) for name, point, nearest in cells)
                centre_distance = distance(middle, own[0])
                if beside > BESIDE_LIMIT:
                    fail("group %s of %s lies %.1f um from the unit's nearest cell (limit %.0f um)" %
                         (served[unit][0], unit, beside, BESIDE_LIMIT))
                beside = "%.2f" % beside
        lines.append("%-18s %6d %6d %10.2f %9.2f %9.2f %10s" %
                     (unit or "(no unit)", len(served.get(unit, [])), len(cells), centre_distance,
                      percentile(distances, 0.9), max(distances), beside))
        if unit and centre_distance > unit_limit:
            fail("unit %s centre lies %.1f um from its group (limit %.0f um)" % (unit, centre_distance, unit_limit))
    lines.append("")

    if level == "beam_group":
        worst = max(logic) if logic else float("nan")
        lines.append("Logic cells %d, farthest %.2f um from the nearest group (limit %.0f um)" %
                     (len(logic), worst, COVER_LIMIT))
        if not logic:
            fail("no logic cells in the DEF")
        far = sum(1 for value in logic if value > COVER_LIMIT)
        if far:
            fail("%d logic cells lie more than %.0f um from every group, the farthest %.1f um" %
                 (far, COVER_LIMIT, worst))
    else:
        for group, members in sorted(groups.items()):
            unit = members[0]["unit"]
            if not unit.startswith("channel["):
                continue
            region = "bank_channel_" + unit[len("channel["):-1]
            boxes = design["regions"].get(region)
            if not boxes:
                fail("DEF has no region %s for group %s" % (region, group))
                continue
            for row in members:
                if row["cell"] not in good:
                    continue
                component = components[row["cell"]]
                left, bottom, right, top = outline(component, macros)
                if not any(left >= box[0] - 1e-6 and bottom >= box[1] - 1e-6 and right <= box[2] + 1e-6
                           and top <= box[3] + 1e-6 for box in boxes):
                    fail("group %s cell %s lies outside region %s" % (group, row["cell"], region))
                if (component[5] or design["members"].get(row["cell"])) != region:
                    fail("group %s cell %s is not a member of region %s" % (group, row["cell"], region))
    lines.append("Groups %d, listed cells %d" % (len(groups), len(rows)))
    return finish(lines, args.report)


def finish(lines, report):
    lines += failures + ["Spare check: %s" % ("PASS" if not failures else "FAIL, %d failures" % len(failures))]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        open(report, "w").write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
