# ============================================================================
# gds_stream.py   DEF to GDS with kit cell layouts
# ============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--macros", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"gds_stream: FAIL {text}")


def stop():
    if failures:
        print(f"gds_stream: {len(failures)} failure(s), no GDS written")
        sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for path in [args.def_file, args.map, *args.lef, *args.gds, *args.macros]:
    if not os.path.exists(path):
        fail(f"missing input {path}")
stop()

# ----------------------------------------------------------------------------
# DEF content
# ----------------------------------------------------------------------------

ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

design = None
masters = collections.Counter()
vias = collections.Counter()
segments = 0
rects = 0
pin_shapes = 0
fills = 0


def route_counts(tokens, special):
    """Wire segments, patches and via references of one net statement."""
    global segments, rects
    position, layer, point, virtual = 0, None, None, False
    routing, last_via = False, None
    while position < len(tokens):
        token = tokens[position]
        if token in ROUTE_START or token == "NEW" or token == "SHIELD":
            if token == "SHIELD":
                position += 1
            routing, point, last_via = True, None, None
            layer = tokens[position + 1]
            position += 2
            if special and position < len(tokens) and NUMBER.match(tokens[position]):
                position += 1
            continue
        if token == "+":
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if routing and following in ("SHAPE", "STYLE", "MASK"):
                position += 3
                continue
            routing = False
            if following == "RECT":
                rects += 1
                position = tokens.index(")", tokens.index(")", position) + 1) + 1
                continue
            if following == "POLYGON":
                rects += 1
                position += 3
                while position < len(tokens) and tokens[position] == "(":
                    position += 4
                continue
            position += 1
            continue
        if not routing:
            position += 1
            continue
        if token == "(":
            end = tokens.index(")", position)
            x, y = tokens[position + 1], tokens[position + 2]
            new = (point[0] if x == "*" and point else x, point[1] if y == "*" and point else y)
            if point is not None and not virtual and new != point:
                segments += 1
            point, virtual = new, False
            position = end + 1
            continue
        if token == "RECT":
            rects += 1
            position = tokens.index(")", position) + 1
            continue
        if token == "VIRTUAL":
            virtual = True
            position += 1
            continue
        if token == "MASK" or token == "TAPERRULE":
            position += 2
            continue
        if token == "TAPER":
            position += 1
            continue
        if token == "DO":
            columns, rows = int(tokens[position + 1]), int(tokens[position + 3])
            vias[last_via] += columns * rows - 1
            position += 7
            continue
        if token == ";":
            break
        if token in ORIENTS and last_via is not None:
            position += 1
            continue
        vias[token] += 1
        last_via = token
        position += 1


section = None
statement = []
with open(args.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "FILLS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += words
        if words[-1] != ";":
            continue
        if section == "COMPONENTS":
            masters[statement[2]] += 1
        elif section in ("NETS", "SPECIALNETS"):
            route_counts(statement, section == "SPECIALNETS")
        elif section == "PINS":
            pin_shapes += sum(1 for at, word in enumerate(statement[:-1])
                              if word == "+" and statement[at + 1] in ("LAYER", "POLYGON"))
        elif section == "FILLS":
            fills += statement.count("RECT") + statement.count("POLYGON")
        statement = []

if design != args.top:
    fail(f"the DEF holds design {design}, not {args.top}")

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

lef_macros = {}
for path in args.lef:
    for name in re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.M):
        lef_macros[name] = path

# A macro such as an SRAM has its own LEF and GDS in the kit, named after it.
lef_files, gds_files = list(args.lef), list(args.gds)
for master in sorted(masters):
    if master in lef_macros:
        continue
    for folder in args.macros:
        lef, gds = f"{folder}/lef/{master}.lef", f"{folder}/gds/{master}.gds"
        if os.path.exists(lef) and os.path.exists(gds):
            lef_macros[master] = lef
            lef_files.append(lef)
            gds_files.append(gds)
            break
    else:
        fail(f"{master} has no LEF macro among the inputs")
stop()

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = lef_files
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

for master in masters:
    layout.cell(master).clear()

# Kit macros share subcells by name, drawn alike, so a later copy replaces an
# earlier one rather than doubling its shapes.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------

placed = collections.Counter()
via_refs = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        via_refs[name[4:]] += instance.size()
    else:
        placed[name] += instance.size()

for master, count in sorted(masters.items()):
    if placed[master] != count:
        fail(f"{master}: {count} in the DEF, {placed[master]} in the GDS")
    if layout.cell(master).is_empty():
        fail(f"{master} has no layout in the cell GDS files (LEF only)")
for master in sorted(set(placed) - set(masters)):
    fail(f"{master} is placed in the GDS but not in the DEF")

for via, count in sorted(vias.items()):
    cell = layout.cell(f"VIA_{via}")
    if via_refs[via] != count:
        fail(f"via {via}: {count} in the DEF, {via_refs[via]} in the GDS")
    elif cell is None or len([index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]) < 3:
        fail(f"via {via} has no cut between two metals")

metals = [layout.find_layer(number, 0) for number in (8, 10, 30, 50, 67, 126, 134)]
metals = [index for index in metals if index is not None]
wires = sum(top.shapes(index).size() for index in metals)
thin = sum(1 for index in metals for shape in top.shapes(index).each() if shape.is_path() and shape.path_width == 0)
expected = segments + rects + pin_shapes
if wires != expected:
    fail(f"wires: {expected} in the DEF ({segments} segments, {rects} patches, {pin_shapes} pin shapes), {wires} in the GDS")
if thin:
    fail(f"{thin} wires have no width, so the technology LEF was not read")

fill_layers = [layout.find_layer(number, 22) for number in (8, 10, 30, 50, 67, 126, 134)]
fill_shapes = sum(top.shapes(index).size() for index in fill_layers if index is not None)
if fill_shapes != fills:
    fail(f"fill: {fills} in the DEF, {fill_shapes} in the GDS")

# ----------------------------------------------------------------------------
# Report and output
# ----------------------------------------------------------------------------

with open(args.report, "w") as report:
    report.write(f"{'item':<12} {'DEF':>10} {'GDS':>10}\n")
    report.write(f"{'instances':<12} {sum(masters.values()):>10} {sum(placed.values()):>10}\n")
    report.write(f"{'masters':<12} {len(masters):>10} {len(placed):>10}\n")
    report.write(f"{'vias':<12} {sum(vias.values()):>10} {sum(via_refs.values()):>10}\n")
    report.write(f"{'wires':<12} {expected:>10} {wires:>10}\n")
    report.write(f"{'fill':<12} {fills:>10} {fill_shapes:>10}\n")
    report.write(f"{'failures':<12} {len(failures):>10}\n")
print(open(args.report).read(), end="")
stop()

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.top).copy_tree(top)
output.write(args.out)
print(f"gds_stream: wrote {args.out}")
