# ============================================================================
# gds_fill.py   Seal ring check, device and metal fill
# ============================================================================

import argparse
import collections
import multiprocessing
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=1)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_fill: no cell {args.top} in {args.gds}")
um = lambda value: int(round(value / layout.dbu))

failures = []
lines = []


def fail(text):
    failures.append(text)
    print(f"gds_fill: FAIL {text}")


def note(text):
    lines.append(text)
    print(f"gds_fill: {text}")


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(number, datatype):
    region = db.Region(top.begin_shapes_rec(layer(number, datatype)))
    region.merge()
    return region


# ----------------------------------------------------------------------------
# Seal ring against die and bond pads
# ----------------------------------------------------------------------------

# Seal.b (4.9 um) holds fill off the ring. Pad.dR is the kit's advice for
# wire bonding, and Pad.d1R keeps Activ off the pad opening.
seal_space     = 5.0
pad_seal_min   = 25.0
pad_activ      = 11.2

die = db.Region(top.shapes(layer(189, 4))).bbox()
boundary = flat(39, 4).bbox()
ring = flat(39, 0)
pads = flat(41, 0)
if die.empty():
    fail("no die outline (189/4) in the top cell")
if ring.is_empty() or boundary != die:
    fail(f"seal ring boundary {boundary.to_dtype(layout.dbu)} is not the die {die.to_dtype(layout.dbu)}")

inside = ring.holes()
inner_edge = (inside.bbox().left - die.left) * layout.dbu
note(f"seal ring inner edge {inner_edge:.1f} um from the die edge")

spacing = ring.separation_check(pads, um(200.0), db.Metrics.Euclidian)
pad_space = min((pair.distance() * layout.dbu for pair in spacing.each()), default=None)
if pads.is_empty() or pad_space is None:
    fail("no bond pad (dfpad) within 200 um of the seal ring")
else:
    note(f"bond pad to seal ring {pad_space:.1f} um ({pads.count()} pads)")
    if pad_space < pad_seal_min:
        fail(f"bond pad to seal ring {pad_space:.1f} um is under {pad_seal_min} um")

# ----------------------------------------------------------------------------
# Fill area
# ----------------------------------------------------------------------------

# Every placed cell is kept clear with a margin that covers the fill rules
# against its wells, diffusion, gates and contacts (AFil.c to GFil.e).
margin = 1.5
cells = db.Region()
not_cells = ("VIA_", "sealring")
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(not_cells) or name.endswith("_FILL_CELL"):
        continue
    cells.insert(instance.bbox())

device = db.Region()
for number, datatype in [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 0), (7, 21), (14, 0),
                         (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]:
    device.insert(top.shapes(layer(number, datatype)))

area = inside.sized(-um(seal_space)) - cells.sized(um(margin)) - device.sized(um(margin)) - pads.sized(um(pad_activ))
area.merge()

# ----------------------------------------------------------------------------
# Fill tiles
# ----------------------------------------------------------------------------

# A tile holds an Activ square and a GatPoly bar 1.1 um apart (AFil.c,
# GFil.d), and a tile's right and upper edges keep that space to the next.
def tile(name, side, bar):
    gap_x, gap_y = 1.1, 1.0
    cell = layout.create_cell(name)
    cell.shapes(layer(1, 22)).insert(db.DBox(0, 0, side, side))
    cell.shapes(layer(5, 22)).insert(db.DBox(side + gap_x, 0, side + gap_x + bar, side))
    return cell, db.DBox(0, 0, side + bar + 2 * gap_x, side + gap_y)


large, large_box = tile(f"{args.top}_ActGatP_FILL_L", 5.0, 2.5)
small, small_box = tile(f"{args.top}_ActGatP_FILL_S", 2.0, 1.0)


def tiles(cell):
    return sum(parent.inst().size() for parent in cell.each_parent_inst())


rest = area
for cell, box in [(large, large_box), (small, small_box)]:
    left = db.Region()
    top.fill_region(rest, cell.cell_index(), box.to_itype(layout.dbu), None, left,
                    db.Vector(um(1.1), um(1.1)), None)
    rest = left

activ_fill = flat(1, 22).area() * layout.dbu ** 2
poly_fill = flat(5, 22).area() * layout.dbu ** 2
die_area = die.area() * layout.dbu ** 2
note(f"fill area {area.area() * layout.dbu ** 2:.0f} um2, {100 * area.area() / max(1, die.area()):.1f}% of the die")
for cell in (large, small):
    note(f"{cell.name}: {tiles(cell)} tiles")
note(f"Activ fill {activ_fill:.0f} um2 ({100 * activ_fill / die_area:.2f}%), "
     f"GatPoly fill {poly_fill:.0f} um2 ({100 * poly_fill / die_area:.2f}%)")
if not activ_fill or not poly_fill:
    fail("no Activ or GatPoly fill was placed")

# ----------------------------------------------------------------------------
# Metal1 between the rails
# ----------------------------------------------------------------------------

# The kit's Metal1 fill is laid on its own grid and misses most of the 2.5 um
# between the rails of filler cells. These boxes follow the rows: 0.44 um
# rails, 0.42 um to any metal (M1Fil.b, M1Fil.c), 1 um to TRANS (M1Fil.d).
rail = 0.44
metal_space = 0.42
rows = []
scale = 1.0
for line in open(args.def_file):
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        scale = 1.0 / (int(words[3]) * layout.dbu)
    elif words[:1] == ["ROW"]:
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        rows.append([round(value * scale) for value in (x, y, x + count * step)])
    elif words[:1] in (["COMPONENTS"], ["NETS"]):
        break
if not rows:
    sys.exit(f"gds_fill: no ROW in {args.def_file}")
levels = sorted({y for _, y, _ in rows})
row_height = min(upper - lower for lower, upper in zip(levels, levels[1:])) * layout.dbu

strips = db.Region()
for start, bottom, end in rows:
    strips.insert(db.Box(start, bottom + um(rail / 2 + metal_space), end, bottom + um(row_height - rail / 2 - metal_space)))

metal1 = flat(8, 0) + flat(8, 22)
avoid = metal1.sized(um(metal_space)) + flat(26, 0).sized(um(1.0)) + flat(8, 23) + flat(8, 24) + flat(160, 0)
metal1_area = (strips & inside.sized(-um(seal_space))) - avoid

box_width, box_height = 3.0, 2.0
strip_height = row_height - rail - 2 * metal_space
metal1_cell = layout.create_cell(f"{args.top}_Met1_FILL_ROW")
metal1_cell.shapes(layer(8, 22)).insert(db.DBox(0, 0, box_width, box_height))
origin = db.DPoint(0, levels[0] * layout.dbu + rail / 2 + metal_space + (strip_height - box_height) / 2)
top.fill_region(metal1_area, metal1_cell.cell_index(), db.DBox(0, 0, box_width, box_height).to_itype(layout.dbu),
                db.DVector(box_width + metal_space, 0).to_itype(layout.dbu),
                db.DVector(0, row_height).to_itype(layout.dbu), origin.to_itype(layout.dbu),
                None, db.Vector(), None)
note(f"{metal1_cell.name}: {tiles(metal1_cell)} boxes in {len(rows)} rows")

# ----------------------------------------------------------------------------
# Metal1 to Metal5 between wires
# ----------------------------------------------------------------------------

# The kit's metal fill keeps 1.5 to 2 um from wires and fill, which left
# Metal2 at 32.9% over the die against 35% and 800 um windows under 25% on
# Metal2 to Metal5. This fill keeps 0.45 um from any other shape of its
# layer (MxFil.b and MxFil.c ask 0.42) and 1 um from TRANS (MxFil.d), and
# lays bars along the routing direction in the narrow gaps between wires.
# Memories are kept clear up to Metal4, their top metal, since their own
# metal is dense.
wire_space = 0.45
grid = um(0.005)


# The filler shifts its pattern in steps of the database unit (1 nm) to fit
# each polygon, which left 62,156 fill shapes of Metal1, Metal3, Metal4 and
# Metal5 off the kit's 5 nm drawing grid in the pad ring (MxFil Offgrid);
# snapping the fill polygons' corners first did not help (115,156). Each
# placement of a fill cell is moved to the nearest grid point instead,
# 2.5 nm at most, within the 30 nm between the fill's 0.45 um and the
# rules' 0.42 um spacing. The cells' shapes and array steps are on the
# grid already. Returns the number of placements moved.
def snap_to_grid(cell):
    moved = 0
    for parent in list(cell.each_parent_inst()):
        instance = parent.child_inst()
        array = instance.cell_inst
        disp = array.trans.disp
        x = int(round(disp.x / grid)) * grid
        y = int(round(disp.y / grid)) * grid
        if (x, y) != (disp.x, disp.y):
            array.trans = db.Trans(array.trans.rot, array.trans.is_mirror(), x, y)
            instance.cell_inst = array
            moved += 1
    return moved
memories = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        memories.insert(instance.bbox())
fill_limit = inside.sized(-um(seal_space)) - flat(26, 0).sized(um(1.0)) - flat(160, 0)

# The fill area is cut into 100 um tiles, 1 nm apart. The grid snap below
# closes those gaps, so the free polygons join across the tiles of a
# stripe, and only the stripes' edges keep them apart.
tile_side = um(100.0)
tiles_grid = db.Region()
for x in range(die.left, die.right, tile_side):
    for y in range(die.bottom, die.top, tile_side):
        tiles_grid.insert(db.Box(x, y, min(x + tile_side, die.right) - 1, min(y + tile_side, die.top) - 1))

# Channel fill stays inside the cells of a grid of cuts as wide as the wire
# spacing, so no piece is over 5 um (MxFil.a2) and cells keep apart.
channel_layers = {10, 67}
cut_pitch = um(5.0 + wire_space)
cuts = db.Region()
for position in range(die.left, die.right, cut_pitch):
    cuts.insert(db.Box(position - um(wire_space), die.bottom, position, die.top))
for position in range(die.bottom, die.top, cut_pitch):
    cuts.insert(db.Box(die.left, position - um(wire_space), die.right, position))


def apart(first, second):
    across = max(0, second.left - first.right, first.left - second.right)
    along = max(0, second.bottom - first.top, first.bottom - second.top)
    return across ** 2 + along ** 2 >= um(wire_space) ** 2


LAYERS = [("Metal1", 8, False), ("Metal2", 10, True), ("Metal3", 30, False), ("Metal4", 50, True),
          ("Metal5", 67, False)]


limits = {number: fill_limit if number == 67 else fill_limit - memories.sized(um(wire_space))
          for _, number, _ in LAYERS}


def drawn_near(number, box):
    """Merged drawn shapes of a layer that touch a box, fill excluded."""
    drawn = db.Region()
    for info in layout.layer_infos():
        if info.layer == number and info.datatype not in (22, 23, 24):
            drawn.insert(top.begin_shapes_rec_touching(layout.layer(info), box))
    drawn.merge()
    return drawn


def blocked(number, box):
    """Drawn shapes and fill of a layer near a box, with their spacing."""
    near = box.enlarged(um(5.0), um(5.0))
    shapes = {}
    for datatype in (22, 23, 24):
        shapes[datatype] = db.Region(top.begin_shapes_rec_touching(layer(number, datatype), near))
        shapes[datatype].merge()
    return drawn_near(number, near).sized(um(wire_space)) + shapes[22].sized(um(wire_space)) \
        + shapes[23] + shapes[24]


def shape_list(number, vertical):
    # Metal5 takes no bars, and the channel step fills its narrow gaps.
    shapes = [("square", (2.5, 2.5), 0.8)]
    if number != 67:
        shapes.append(("bar", (1.0, 4.0) if vertical else (4.0, 1.0), wire_space))
    shapes.append(("small", (1.0, 1.0), wire_space))
    return shapes


def placements(cell):
    found = []
    for parent in cell.each_parent_inst():
        array = parent.child_inst().cell_inst
        trans = array.trans
        found.append((trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y,
                       array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
    return found


def stripe_fill(task):
    """Fill one layer inside one stripe of whole 100 um tiles.

    Runs in a forked worker on its own copy of the layout and returns the
    placements of each fill shape. Each free polygon takes its own origin
    and ends at the stripe's edges, so the fill does not depend on which
    worker fills a stripe or on how many workers there are.
    """
    name, number, vertical, left, right = task
    box = db.Box(left, die.bottom, right - 1, die.top)
    rest = (limits[number] & db.Region(box)) - blocked(number, box)
    rest = rest & tiles_grid
    result = []
    work_cells = []
    for label, (width, height), space in shape_list(number, vertical):
        # The free region is snapped to the grid as well. Without it the
        # same fill placed 5% fewer Metal2 shapes on run C's GDS, and
        # density missed in two more windows.
        rest = rest.snapped(grid, grid)
        shape = layout.create_cell(f"{args.top}_{name}_FILL_{label}_work")
        shape.shapes(layer(number, 22)).insert(db.DBox(space / 2, space / 2, space / 2 + width, space / 2 + height))
        remaining = db.Region()
        top.fill_region(rest, shape.cell_index(), db.DBox(0, 0, width + space, height + space).to_itype(layout.dbu),
                        None, remaining, db.Vector(), None)
        rest = remaining
        result.append(placements(shape))
        work_cells.append(shape)

    # A worker fills several stripes in turn, and its own fill would count
    # as drawn metal in the next stripe of the layer.
    for cell in work_cells:
        layout.delete_cell(cell.cell_index())
    return result


# Each layer is cut into stripes of whole tiles, filled side by side.
stripe_tiles = 4
tasks = []
for name, number, vertical in LAYERS:
    for left in range(die.left, die.right, stripe_tiles * tile_side):
        tasks.append((name, number, vertical, left, min(left + stripe_tiles * tile_side, die.right)))
start = time.time()
if args.threads > 1:
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        filled = pool.map(stripe_fill, tasks, chunksize=1)
else:
    filled = [stripe_fill(task) for task in tasks]
note(f"metal fill of {len(tasks)} stripes with {args.threads} processes, {time.time() - start:.0f} s")

for name, number, vertical in LAYERS:
    start = time.time()
    for index, (label, (width, height), space) in enumerate(shape_list(number, vertical)):
        shape = layout.create_cell(f"{args.top}_{name}_FILL_{label}")
        shape.shapes(layer(number, 22)).insert(db.DBox(space / 2, space / 2, space / 2 + width, space / 2 + height))
        for task, result in zip(tasks, filled):
            if task[1] != number:
                continue
            for rot, mirror, x, y, ax, ay, bx, by, na, nb in result[index]:
                trans = db.Trans(rot, mirror, x, y)
                if na == 1 and nb == 1:
                    top.insert(db.CellInstArray(shape.cell_index(), trans))
                else:
                    top.insert(db.CellInstArray(shape.cell_index(), trans, db.Vector(ax, ay), db.Vector(bx, by), na, nb))
        note(f"{shape.name}: {tiles(shape)} shapes, {snap_to_grid(shape)} placements moved onto the grid")

    # The arrays take one origin for each free polygon, and the narrow room
    # between routing tracks rarely lines up with it, so Metal2 and Metal5
    # also take that room themselves. In the core, Metal5 wires cover only
    # 14 to 16% of an 800 um window, and the arrays alone left such a window
    # at 24.4% (M5Fil.h asks 25%). A piece that is not a rectangle can have
    # a neck under 1 um across a corner, which MxFil.a1 measures as
    # Euclidian, so every piece offers its horizontal and vertical slabs
    # instead. The largest slabs are kept first, each 0.45 um from those
    # already kept in its cell.
    drawn = drawn_near(number, die)
    if number in channel_layers:
        room = limits[number] - drawn.sized(um(wire_space)) - flat(number, 22).sized(um(wire_space)) \
            - flat(number, 23) - flat(number, 24)
        room = room.snapped(grid, grid)

        # Opening grows a piece past its 45-degree edges. Beside the pad
        # ring's corners that put Metal5 slabs 0.27 um from its rails, so
        # the opened pieces are clipped back to the room.
        pieces = room.sized(-um(0.5)).sized(um(0.5)) - cuts
        pieces = (pieces.sized(-um(0.5)).sized(um(0.5)) & (room - cuts)).merged()
        slabs = []
        for polygon in pieces.each():
            for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
                for part in polygon.decompose_trapezoids(mode):
                    box = part.bbox()

                    # Room beside the pad ring's 45-degree corners splits
                    # into slanted trapezoids. Their bounding boxes would
                    # reach into the rails' spacing and leave the grid.
                    if part.is_box() and min(box.width(), box.height()) >= um(1.0):
                        slabs.append(box)
        kept = collections.defaultdict(list)
        for box in sorted(slabs, key=lambda box: -box.area()):
            cut_cell = ((box.left - die.left) // cut_pitch, (box.bottom - die.bottom) // cut_pitch)
            if all(apart(box, other) for other in kept[cut_cell]):
                kept[cut_cell].append(box)
        channel = layout.create_cell(f"{args.top}_{name}_FILL_channel")
        for boxes in kept.values():
            for box in boxes:
                channel.shapes(layer(number, 22)).insert(box)
        top.insert(db.CellInstArray(channel.cell_index(), db.Trans()))
        note(f"{channel.name}: {sum(map(len, kept.values()))} shapes of {len(slabs)} slabs")
    covered = (drawn + flat(number, 22)).merged().area() / die.area()
    note(f"{name} over the die {100 * covered:.1f}% with fill, {time.time() - start:.0f} s")

# ----------------------------------------------------------------------------
# Metal fill on every layer
# ----------------------------------------------------------------------------

for name, number in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                     ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]:
    shapes = sum(1 for _ in top.begin_shapes_rec(layer(number, 22)))
    note(f"{name} fill shapes {shapes}")
    if shapes == 0:
        fail(f"no {name} fill")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

with open(args.report, "w") as report:
    report.write("\n".join(lines + [f"FAIL {text}" for text in failures]) + "\n")
if failures:
    sys.exit(f"gds_fill: {len(failures)} failure(s), no GDS written")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.out, options)
print(f"gds_fill: wrote {args.out}")
