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

    # The SRAM macros have no layout in the kit, so they stay empty cells
    # and are read as black boxes. Any other empty cell is a fault.
    allowed = re.compile(empty)
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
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
