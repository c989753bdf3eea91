# ============================================================================
# congestion_band.py  PNG of gcell grids of one window, side by side
# ============================================================================

# Usage: congestion_band.py PICTURE.png PIXELS_PER_UM GRID.csv [GRID.csv ...]
# Each GRID.csv (x0,y0,x1,y1,usage in percent, with GRID.csv.macros) is one
# panel, left to right in the order given, as route_edge_trace.tcl writes
# them for one window; the colours are congestion_picture.py's. Macros are
# grey, and a white strip parts the panels.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_picture import colour, write_png  # noqa: E402


def read_grid(path):
    cells = []
    with open(path) as grid:
        header = grid.readline()
        if not header.startswith("x0,y0,x1,y1,usage"):
            sys.exit(f"error: {path}: unexpected header {header.strip()}")
        for number, line in enumerate(grid, 2):
            fields = line.strip().split(",")
            if len(fields) != 5:
                sys.exit(f"error: {path}:{number}: {line.strip()}")
            cells.append([float(value) for value in fields])
    if not cells:
        sys.exit(f"error: {path} holds no gcells")
    macros = []
    with open(path + ".macros") as outlines:
        for line in outlines:
            macros.append([float(value) for value in line.strip().split(",")])
    return cells, macros


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: congestion_band.py PICTURE.png PIXELS_PER_UM GRID.csv [GRID.csv ...]")
    picture, scale, paths = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    grids = [read_grid(path) for path in paths]
    x0 = min(cell[0] for cells, _ in grids for cell in cells)
    y0 = min(cell[1] for cells, _ in grids for cell in cells)
    x1 = max(cell[2] for cells, _ in grids for cell in cells)
    y1 = max(cell[3] for cells, _ in grids for cell in cells)
    panel = int((x1 - x0) * scale) + 1
    gap = 6
    height = int((y1 - y0) * scale) + 1
    width = len(grids) * panel + (len(grids) - 1) * gap
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(left, a, b, c, d, rgb):
        a, c = max(a, x0), min(c, x1)
        b, d = max(b, y0), min(d, y1)
        if a >= c or b >= d:
            return
        for y in range(int((b - y0) * scale), min(height, int((d - y0) * scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(int((a - x0) * scale), min(panel, int((c - x0) * scale) + 1)):
                pixels[(row + left + x) * 3:(row + left + x) * 3 + 3] = bytes(rgb)

    over = []
    for index, (cells, macros) in enumerate(grids):
        left = index * (panel + gap)
        for a, b, c, d, usage in cells:
            fill(left, a, b, c, d, colour(usage))
        for a, b, c, d in macros:
            fill(left, a, b, c, d, (110, 110, 110))
        over.append(sum(1 for cell in cells if cell[4] > 100))
    write_png(picture, width, height, pixels)
    print(f"wrote {picture}, {width} x {height} pixels, gcells above 100 % by panel: {over}")


main()
