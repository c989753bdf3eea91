# ============================================================================
# congestion_picture.py  PNG of a global-route congestion grid
# ============================================================================

# Usage: congestion_picture.py GRID.csv PICTURE.png [PIXELS_PER_UM]
# GRID.csv holds x0,y0,x1,y1,usage in percent for each gcell, and
# GRID.csv.macros the macro outlines, both in um. Macros at least 50 um on
# a side are shown grey, as their own routing is not the level's; smaller
# ones are outlined.

import struct
import sys
import zlib


def colour(usage):
    stops = [(0, (20, 20, 90)), (50, (30, 150, 60)), (80, (230, 220, 40)),
             (95, (240, 120, 20)), (100, (220, 20, 20)), (120, (230, 40, 230))]
    if usage >= stops[-1][0]:
        return stops[-1][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if usage <= high:
            share = max(0.0, (usage - low) / (high - low))
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[0][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    grid_path, picture_path = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0

    cells = []
    with open(grid_path) as grid:
        header = grid.readline()
        if not header.startswith("x0,y0,x1,y1"):
            sys.exit(f"error: {grid_path}: unexpected header {header.strip()}")
        for number, line in enumerate(grid, 2):
            fields = line.strip().split(",")
            if len(fields) != 5:
                sys.exit(f"error: {grid_path}:{number}: {line.strip()}")
            cells.append([float(value) for value in fields])
    if not cells:
        sys.exit(f"error: {grid_path} holds no gcells")

    macros = []
    with open(grid_path + ".macros") as outlines:
        for line in outlines:
            macros.append([float(value) for value in line.strip().split(",")])

    width_um = max(cell[2] for cell in cells)
    height_um = max(cell[3] for cell in cells)
    width = int(width_um * scale) + 1
    height = int(height_um * scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, rgb):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(rgb)

    for x0, y0, x1, y1, usage in cells:
        fill(x0, y0, x1, y1, colour(usage))

    for x0, y0, x1, y1 in macros:
        if x1 - x0 >= 50 and y1 - y0 >= 50:
            fill(x0, y0, x1, y1, (110, 110, 110))
        else:
            line = 1.0 / scale
            for box in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1),
                        (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
                fill(*box, (255, 255, 255))

    write_png(picture_path, width, height, pixels)
    over = sum(1 for cell in cells if cell[4] > 100)
    print(f"wrote {picture_path}, {width} x {height} pixels, {len(cells)} gcells, {over} above 100 %")


if __name__ == "__main__":
    main()
