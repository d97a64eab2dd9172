# ============================================================================
# picture.py   Floorplan picture in PNG from picture.tcl boxes
# ============================================================================

import re
import struct
import sys
import zlib

boxes_file, png_file = sys.argv[1], sys.argv[2]
congestion_file = sys.argv[3] if len(sys.argv) > 3 else None
boxes = [line.split() for line in open(boxes_file)]
die = [float(value) for value in boxes[0][1:]]
scale = 800.0 / (die[2] - die[0])
size = 800

colours = {
    "die": (255, 255, 255), "core": (235, 235, 235), "soft": (250, 225, 190),
    "halo": (245, 180, 110), "macro": (120, 120, 150), "pad": (90, 160, 90),
    "supply": (200, 70, 70),
}

# Cell density is drawn as shades of blue on tiles of four pixels.
tile = 4
tiles = size // tile
pixels = [[colours["die"] for column in range(size)] for row in range(size)]
density = [[0.0] * tiles for row in range(tiles)]


def span(low, high):
    first = max(0, int(low * scale))
    last = min(size, max(first + 1, int(high * scale + 0.999)))
    return range(first, last)


for kind, *values in boxes:
    x0, y0, x1, y1 = (float(value) for value in values)
    if kind == "cell":
        area = (x1 - x0) * (y1 - y0)
        row = min(tiles - 1, int((y0 + y1) / 2 * scale / tile))
        column = min(tiles - 1, int((x0 + x1) / 2 * scale / tile))
        density[row][column] += area
        continue
    for row in span(y0, y1):
        for column in span(x0, x1):
            pixels[row][column] = colours[kind]

tile_area = (tile / scale) ** 2
for row in range(size):
    for column in range(size):
        fill = min(1.0, density[row // tile][column // tile] / tile_area)
        if fill > 0.0:
            pixels[row][column] = (int(235 - 200 * fill), int(235 - 150 * fill), 235)

# Overflowed global-route cells from the router's congestion report, in red
if congestion_file:
    report = open(congestion_file).read()
    found = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    if not found and "violation" in report:
        sys.exit(f"picture: no box read from {congestion_file}")
    for x0, y0, x1, y1 in found:
        for row in span(float(y0), float(y1)):
            for column in span(float(x0), float(x1)):
                pixels[row][column] = (220, 30, 30)

# PNG rows run from the top, the layout from the bottom.
raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel)
               for row in reversed(range(size)))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", size, size, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
