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
titles = [" ".join(box[1:]) for box in boxes if box[0] == "title"]
boxes = [box for box in boxes if box[0] != "title"]
die = [float(value) for value in boxes[0][1:]]
scale = 800.0 / (die[2] - die[0])
size = 800

colours = {
    "die": (255, 255, 255), "core": (235, 235, 235), "soft": (250, 225, 190),
    "halo": (245, 180, 110), "macro": (120, 120, 150), "pad": (90, 160, 90),
    "supply": (200, 70, 70),
}

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

# A labelled boxes file colours each cell by its label instead of by density.
# Labels take the palette in name order, and the fixed ones come last.
palette = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (0, 0, 128),
    (255, 200, 0), (0, 128, 128), (128, 0, 0), (110, 230, 160), (60, 60, 60),
]
fixed = {
    "buffers": ((160, 160, 160), "tree and repair"),
    "logic":   ((215, 215, 215), "other logic"),
}
counts = {}
for box in boxes:
    if len(box) > 5:
        counts[box[5]] = counts.get(box[5], 0) + (box[0] == "cell")
named = sorted(label for label in counts if label not in fixed)
if len(named) > len(palette):
    sys.exit(f"picture: {len(named)} labels, {len(palette)} colours")
legend = [(label, palette[index], label) for index, label in enumerate(named)]
legend += [(label, *fixed[label]) for label in fixed if label in counts]
label_colours = {label: colour for label, colour, caption in legend}
labelled = bool(legend)

# Cell density is drawn as shades of blue on tiles of four pixels.
tile = 4
tiles = size // tile
width = size + 360 if labelled else size
pixels = [[colours["die"] for column in range(width)] for row in range(size)]
density = [[0.0] * tiles for row in range(tiles)]
shares = {}


def span(low, high):
    first = max(0, int(low * scale))
    last = min(size, max(first + 1, int(high * scale + 0.999)))
    return range(first, last)


def overlap(low, high, pixel):
    return max(0.0, min(high, (pixel + 1) / scale) - max(low, pixel / scale))


for kind, *values in boxes:
    x0, y0, x1, y1 = (float(value) for value in values[:4])
    label = values[4] if len(values) > 4 else None
    if kind == "cell" and label:
        for row in span(y0, y1):
            for column in span(x0, x1):
                share = shares.setdefault((row, column), {})
                share[label] = share.get(label, 0.0) + overlap(y0, y1, row) * overlap(x0, x1, column)
        continue
    if kind == "cell":
        area = (x1 - x0) * (y1 - y0)
        row = min(tiles - 1, int((y0 + y1) / 2 * scale / tile))
        column = min(tiles - 1, int((x0 + x1) / 2 * scale / tile))
        density[row][column] += area
        continue
    colour = colours[kind]
    if label:
        colour = tuple((own + other) // 2 for own, other in zip(colour, label_colours[label]))
    for row in span(y0, y1):
        for column in span(x0, x1):
            pixels[row][column] = colour

# A pixel takes the label with most cell area in it, and other logic shows
# only where nothing else stands, so sparse registers stay visible.
for (row, column), share in shares.items():
    ranked = [label for label in share if label != "logic"] or ["logic"]
    pixels[row][column] = label_colours[max(ranked, key=share.get)]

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

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

# Glyphs of five columns, least significant bit in the top row
glyphs = {
    " ": "0000000000", "_": "4040404040", "*": "14083e0814", ",": "0050300000",
    ".": "0060600000", "-": "0808080808", "(": "001c224100", ")": "0041221c00",
    "/": "2010080402", ":": "0036360000",
    "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31",
    "4": "1814127f10", "5": "2745454539", "6": "3c4a494930", "7": "0171090503",
    "8": "3649494936", "9": "064949291e",
    "a": "2054545478", "b": "7f48444438", "c": "3844444420", "d": "384444487f",
    "e": "3854545418", "f": "087e090102", "g": "0c5252523e", "h": "7f08040478",
    "i": "00447d4000", "j": "2040443d00", "k": "7f10284400", "l": "00417f4000",
    "m": "7c04180478", "n": "7c08040478", "o": "3844444438", "p": "7c14141408",
    "q": "081414187c", "r": "7c08040408", "s": "4854545420", "t": "043f444020",
    "u": "3c4040207c", "v": "1c2040201c", "w": "3c4030403c", "x": "4428102844",
    "y": "0c5050503c", "z": "4464544c44",
}


# Text is drawn at twice the glyph size, with its top at the given row from
# the top of the picture.
def text(string, left, top, colour=(0, 0, 0)):
    for place, character in enumerate(string.lower()):
        if character not in glyphs:
            sys.exit(f"picture: no glyph for {character!r} in {string!r}")
        columns = bytes.fromhex(glyphs[character])
        for offset, bits in enumerate(columns):
            for bit in range(8):
                if bits >> bit & 1:
                    for row in range(2):
                        for column in range(2):
                            pixels[size - 1 - top - 2 * bit - row][left + 12 * place + 2 * offset + column] = colour


if labelled:
    top = 20
    for title in titles:
        text(title, size + 10, top)
        top += 24
    top += 12
    for label, colour, caption in legend:
        for row in range(top, top + 14):
            for column in range(size + 10, size + 24):
                pixels[size - 1 - row][column] = colour
        text(f"{caption:<18}{counts[label]:>7}", size + 32, top)
        top += 22
    text("cells per label", size + 32, top + 12, (90, 90, 90))
    if any(box[0] == "macro" and len(box) > 5 for box in boxes):
        text("macros shaded by label", size + 32, top + 34, (90, 90, 90))

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

# PNG rows run from the top, the layout from the bottom.
raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel)
               for row in reversed(range(size)))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, size, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
