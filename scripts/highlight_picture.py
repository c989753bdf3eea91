# ============================================================================
# highlight_picture.py  PNG of a layout with some cells marked
# ============================================================================

# Usage: highlight_picture.py BOXES.csv PICTURE.png [PIXELS_PER_UM]
# BOXES.csv is written by highlight_picture.tcl. Macros are grey, other
# cells dark blue, and marked cells red, drawn at least three pixels wide
# so that single gates stay visible.

import struct
import sys
import zlib

COLOURS = {"macro": (110, 110, 110), "cell": (40, 70, 150), "marked": (240, 40, 40)}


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
    boxes_path, picture_path = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 4.0

    boxes = {kind: [] for kind in COLOURS}
    with open(boxes_path) as stream:
        header = stream.readline()
        if not header.startswith("x0,y0,x1,y1,kind"):
            sys.exit(f"error: {boxes_path}: unexpected header {header.strip()}")
        for number, line in enumerate(stream, 2):
            fields = line.strip().split(",")
            if len(fields) != 5 or fields[4] not in COLOURS:
                sys.exit(f"error: {boxes_path}:{number}: {line.strip()}")
            boxes[fields[4]].append([float(value) for value in fields[:4]])
    if not boxes["marked"]:
        sys.exit(f"error: {boxes_path} marks no cell")

    every = [box for kind in boxes.values() for box in kind]
    width = int(max(box[2] for box in every) * scale) + 1
    height = int(max(box[3] for box in every) * scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, rgb, least=0):
        left, right = int(x0 * scale), int(x1 * scale)
        bottom, top = int(y0 * scale), int(y1 * scale)
        if right - left < least:
            right = left + least
        if top - bottom < least:
            top = bottom + least
        for y in range(max(0, bottom), min(height, top + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, left), min(width, right + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(rgb)

    for kind in ("macro", "cell", "marked"):
        for box in boxes[kind]:
            fill(*box, COLOURS[kind], 2 if kind == "marked" else 0)

    write_png(picture_path, width, height, pixels)
    print(f"wrote {picture_path}, {width} x {height} pixels, {len(boxes['marked'])} marked cells")


main()
