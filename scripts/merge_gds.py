# ============================================================================
# merge_gds.py  level GDS from its DEF and the cell layouts
# ============================================================================

# Run as: klayout -zz -r scripts/merge_gds.py -rd tech=LYT -rd def_file=DEF
#   -rd lefs="A.lef B.lef" -rd layouts="A.gds B.gds" -rd top=NAME
#   -rd empty=REGEX -rd out=GDS

import os
import re
import sys

import pya


METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50,
                "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def lef_pins(paths, wanted):
    """Pin rectangles of the wanted macros in the LEF files, by name."""
    pins = {}
    for path in paths:
        macro = None
        in_port = False
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if wanted.fullmatch(words[1]) else None
                    if macro:
                        pins.setdefault(macro, [])
                elif macro is None:
                    continue
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END" and in_port and len(words) == 1:
                    in_port = False
                elif in_port and words[0] == "LAYER":
                    layer = words[1]
                elif in_port and words[0] == "RECT":
                    if layer not in METAL_LAYERS:
                        print(f"error: {path}: pin of {macro} on layer {layer}")
                        sys.exit(1)
                    box = [float(value) for value in words[1:5]]
                    pins[macro].append((layer, box))
    return pins


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # The reader takes relative LEF paths from the DEF's folder, where a
    # block's abstract is not found; it then places the block as an empty
    # dummy, which puts every mirrored or turned copy beside its place
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)

    # Cells keep only their names from the LEF views, and take their
    # shapes from the cell layouts read next. Vias and fill from the DEF
    # are drawn in full and stay.
    for cell in layout.each_cell():
        if cell.cell_index() == top_cell.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()

    for path in layouts.split():
        layout.read(path)

    # Only the tree under the top cell is kept
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top)
    merged_top.copy_tree(layout.cell(top))

    # The SRAM macros have no layout in the kit. Each gets the pin shapes of
    # its LEF, because a partition's supply vias land on the SRAM's M4 bars
    # and stand alone in the top's GDS without them (M4.W.3)
    allowed = re.compile(empty)
    pins = lef_pins([os.path.abspath(path) for path in lefs.split()], allowed)
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed.fullmatch(cell.name) and cell.name in pins:
                for layer_name, box in pins[cell.name]:
                    number = METAL_LAYERS[layer_name]
                    layer = merged.layer(number, 0)
                    cell.shapes(layer).insert(pya.DBox(*box).to_itype(merged.dbu))
                print(f"cell {cell.name} drawn as its {len(pins[cell.name])} LEF pin shapes")
            elif allowed.fullmatch(cell.name):
                print(f"empty cell {cell.name} kept as a black box")
            else:
                print(f"error: cell {cell.name} has no layout")
                faults += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed in {top}")
            faults += 1

    merged.write(out)
    print(f"wrote {out}, {merged.cells()} cells, {faults} faults")
    if faults:
        sys.exit(1)


main()
