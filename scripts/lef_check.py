# ============================================================================
# lef_check.py  LEF abstract held to its level's final DEF
# ============================================================================

# Usage: lef_check.py LEF DEF --supply-layer M6 --top-layer M6
# The abstract must have the DEF's outline, every signal pin of the DEF on
# the same layer and no other, VDD and VSS on the supply layer, and
# obstructions on every routing layer up to the top one.

import argparse
import re
import sys


def read_lef(path):
    macro = {"pins": {}, "obstructions": set(), "size": None, "supplies": {}}
    pin = None
    use = None
    section = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, section = words[1], "SIGNAL", "pin"
                macro["pins"][pin] = set()
            elif words[0] == "USE" and section == "pin":
                use = words[1]
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] == "LAYER" and section == "pin":
                if use in ("POWER", "GROUND"):
                    macro["supplies"].setdefault(pin, set()).add(words[1])
                    macro["pins"].pop(pin, None)
                else:
                    macro["pins"][pin].add(words[1])
            elif words[0] == "LAYER" and section == "obstruction":
                macro["obstructions"].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                section = None
    return macro


def read_def(path):
    design = {"pins": {}, "die": None, "units": None}
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = design["units"]
    design["die"] = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(" ;\n"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        design["pins"][name.group(1).replace("\\", "")] = set(re.findall(r"\+ LAYER (\S+)", entry))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--top-layer", required=True)
    args = parser.parse_args()

    macro = read_lef(args.lef)
    design = read_def(args.def_file)
    faults = []

    if macro["size"] is None or any(abs(a - b) > 1e-3 for a, b in zip(macro["size"], design["die"])):
        faults.append(f"outline {macro['size']} against the DEF's {design['die']}")

    lef_pins = {name.replace("\\", ""): layers for name, layers in macro["pins"].items()}
    for name in sorted(set(design["pins"]) - set(lef_pins)):
        faults.append(f"pin {name} of the DEF is missing")
    for name in sorted(set(lef_pins) - set(design["pins"])):
        faults.append(f"pin {name} is not in the DEF")
    for name in sorted(set(lef_pins) & set(design["pins"])):
        if lef_pins[name] != design["pins"][name]:
            faults.append(f"pin {name} on {sorted(lef_pins[name])}, in the DEF on {sorted(design['pins'][name])}")

    for supply in ("VDD", "VSS"):
        if macro["supplies"].get(supply) != {args.supply_layer}:
            faults.append(f"{supply} on {sorted(macro['supplies'].get(supply, []))}, not on {args.supply_layer}")

    top = int(args.top_layer.lstrip("M"))
    for number in range(1, top + 1):
        if f"M{number}" not in macro["obstructions"]:
            faults.append(f"no obstruction on M{number}")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {args.lef}: {len(faults)} faults")
        sys.exit(1)
    print(f"PASS {args.lef}: outline, {len(lef_pins)} signal pins, supplies on {args.supply_layer}, "
          f"obstructions M1 to {args.top_layer}")


main()
