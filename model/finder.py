# ============================================================================
# finder.py   Bit-accurate model of the finder unit
# ============================================================================
"""Bit-accurate model of the finder unit.

The model takes one window in raster order and returns what the RTL leaves
behind after the capture: the contents of the four tile banks and the result
registers. Pixel arrival times do not change any result, so the model works
pixel by pixel without a notion of cycles.

Typical use::

    window = render_qr(version=2, module=4.0, angle=15.0)
    result = process(window, last_column=127, last_row=127)
    region = tile_region(result.banks, block_x=3, block_y=10)

``render_qr`` and ``render_datamatrix`` draw clean synthetic windows for the
unit bench together with the true symbol corners.
"""

import math
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

WINDOW_SIZE = 128
BANKS = 4
BANK_WORDS = 512
COLUMN_WORDS = 256

RUN_LIMIT = 63
OPEN_RUN_LIMIT = 127
COUNT_LIMIT = 63
SLOTS = 6
HIT_LIMIT = 63
PENDING_DEPTH = 4
KEEP_COUNT = 3
LEADING = 3
MISFIT_WEIGHT = 2
MODULE_SLACK_SHIFT = 2
RESTART_GAP = 2
MINIMUM_LAST = 7

ROW_MEAN_START = 128 << 4
ROW_SHIFT = 3
COLUMN_SHIFT = 3
COLUMN_MEAN_START = 128 << 2
LEVEL_FRACTION = 3
LEVEL_MARGIN = 20

QUOTIENT_BITS = 21
QUOTIENT_ALL_ONES = (1 << QUOTIENT_BITS) - 1

SIZE_STEPS = [16, 20, 24, 28, 32, 36, 40, 44, 48, 52]
PUSH_TABLE = [256, 199, 163, 138, 119, 105, 94, 85, 78, 72, 66]
LEG_SLACK_SHIFT = 2
ANGLE_SLACK_SHIFT = 1

EDGE_MINIMUM = 16
EDGE_SLACK = 3

SYMBOLOGY_NONE = 0
SYMBOLOGY_QR = 1
SYMBOLOGY_DATAMATRIX = 2


# ----------------------------------------------------------------------------
# Tile store addressing
# ----------------------------------------------------------------------------

def tile_location(x, y):
    """Return (bank, word address, byte lane) of window pixel (x, y)."""
    bank = (((y >> 1) & 1) << 1) | ((x >> 2) & 1)
    address = ((y >> 2) << 4) | (x >> 3)
    lane = 4 * (y & 1) + (x & 3)
    return bank, address, lane


def tile_region(banks, block_x, block_y):
    """Return the 8 x 4 region whose top-left block is (block_x, block_y).

    The result is a list of 32 entries, pixel (r, c) at index 8 r + c, as
    on ``tile_data``. An entry is None where the stored window never wrote
    the byte. Blocks past column 31 or row 63 wrap, as the address adders do.
    """
    region = [None] * 32
    for r in range(4):
        for c in range(8):
            column_block = (block_x + (c >> 2)) & 31
            row_block = (block_y + (r >> 1)) & 63
            x = (column_block << 2) | (c & 3)
            y = (row_block << 1) | (r & 1)
            bank, address, lane = tile_location(x, y)
            region[8 * r + c] = banks[bank][address][lane]
    return region


def pack_region(region):
    """Pack a region into the 256-bit ``tile_data`` value and a byte mask."""
    value = 0
    known = 0
    for index, pixel in enumerate(region):
        if pixel is not None:
            value |= pixel << (8 * index)
            known |= 0xFF << (8 * index)
    return value, known


# ----------------------------------------------------------------------------
# Column state
# ----------------------------------------------------------------------------

@dataclass
class RunState:
    """Run tracking state of one row or one column."""
    dark: int = 0
    open_run: int = 0
    runs: list = field(default_factory=lambda: [0, 0, 0, 0])
    count: int = 0
    mean: int = COLUMN_MEAN_START


def pack_column(state):
    """Pack a column state into its 48-bit COL entry."""
    word = state.dark
    word |= state.open_run << 1
    for index, run in enumerate(state.runs):
        word |= run << (8 + 6 * index)
    word |= state.count << 32
    word |= state.mean << 38
    return word


def unpack_column(word):
    """Unpack a 48-bit COL entry."""
    state = RunState()
    state.dark = word & 1
    state.open_run = (word >> 1) & 0x7F
    state.runs = [(word >> (8 + 6 * index)) & 0x3F for index in range(4)]
    state.count = (word >> 32) & 0x3F
    state.mean = (word >> 38) & 0x3FF
    return state


def advance(state, dark, first):
    """Add one pixel to a run state.

    Returns the ended dark run as (r4, r3, r2, r1, r0) when a dark run ends
    before this pixel, else None. ``first`` starts a new row or column.
    """
    if first:
        state.dark = dark
        state.open_run = 1
        state.runs = [0, 0, 0, 0]
        state.count = 1
        return None
    if dark == state.dark:
        state.open_run = min(state.open_run + 1, OPEN_RUN_LIMIT)
        return None
    ended = None
    if state.dark:
        ended = (state.runs[3], state.runs[2], state.runs[1], state.runs[0], state.open_run)
    state.runs = [min(state.open_run, RUN_LIMIT)] + state.runs[:3]
    state.dark = dark
    state.open_run = 1
    state.count = min(state.count + 1, COUNT_LIMIT)
    return ended


def flush(state):
    """Return the open run as an ended dark run at a row or column end."""
    if not state.dark:
        return None
    return (state.runs[3], state.runs[2], state.runs[1], state.runs[0], state.open_run)


# ----------------------------------------------------------------------------
# Pattern check
# ----------------------------------------------------------------------------

@dataclass
class Hit:
    centre: int
    position: int
    total: int
    module: int


def check_pattern(runs, end):
    """Test five runs for 1:1:3:1:1 and return a Hit or None.

    ``end`` is the index of the last dark pixel. The hit centre is in
    half-pixel units, the module estimate in half-pixel units.
    """
    r4, r3, r2, r1, r0 = runs
    total = r4 + r3 + r2 + r1 + r0
    for run in (r4, r3, r1, r0):
        if 14 * run < total or 14 * run > 3 * total:
            return None
    if 7 * r2 < 2 * total or 7 * r2 > 4 * total:
        return None
    centre = 2 * end + 1 - 2 * r0 - 2 * r1 - r2
    module = (9 * total + 16) >> 5
    return Hit(centre=centre, position=0, total=total, module=module)


# ----------------------------------------------------------------------------
# Column cross-check
# ----------------------------------------------------------------------------

def check_column(state, total):
    """Test the column state above a row hit for the top half of a pattern.

    ``state`` is the column state after the hit's row. The open run must be
    dark and at most four modules long, and the two runs before it must be
    between half a module and one and a half modules, with the module taken
    as total / 7 of the row hit.
    """
    if not state.dark or 7 * state.open_run > 4 * total:
        return False
    for run in state.runs[:2]:
        if 14 * run < total or 14 * run > 3 * total:
            return False
    return True


# ----------------------------------------------------------------------------
# Pattern slots
# ----------------------------------------------------------------------------

@dataclass
class Slot:
    valid: int = 0
    anchor_x: int = 0
    anchor_y: int = 0
    module: int = 0
    sum_x: int = 0
    sum_y: int = 0
    count: int = 0
    sum_total: int = 0


def slot_ranks(slots):
    """Rank of each valid slot by hits, 0 for the most, lower slot first on a tie.

    An invalid slot gets None.
    """
    ranks = []
    for index, slot in enumerate(slots):
        if not slot.valid:
            ranks.append(None)
            continue
        ahead = 0
        for other_index, other in enumerate(slots):
            if other_index == index or not other.valid:
                continue
            if other.count > slot.count or (other.count == slot.count and other_index < index):
                ahead += 1
        ranks.append(ahead)
    return ranks


def slot_matches(slot, hit):
    """A confirmed centre joins a slot near its anchor with a like module."""
    if abs(hit.centre - slot.anchor_x) > hit.module:
        return False
    if hit.position - slot.anchor_y > 2 * hit.module:
        return False
    return abs(hit.module - slot.module) <= slot.module >> MODULE_SLACK_SHIFT


def slot_closed(slot, row):
    """A slot is closed past twice its module from its anchor, or once it has
    missed two rows of hits, a pattern giving one hit a row."""
    age = row - slot.anchor_y
    return age > 2 * slot.module or age > slot.count + 1


def new_slot(hit):
    return Slot(valid=1, anchor_x=hit.centre, anchor_y=hit.position, module=hit.module,
                sum_x=hit.centre, sum_y=hit.position, count=1, sum_total=hit.total)


def update_slots(slots, row_start, row, hit, replaced=None):
    """Apply one pixel's row-start eviction and confirmed centre to the slots.

    ``hit`` is a confirmed centre found in ``hit.position`` or None. The
    match, the free slot and the spare slot see the slots as they were
    before this pixel. A slot that takes the hit is not evicted. Each
    replacement is appended to ``replaced``, when given, as the row, the
    slot and the ranks of all slots before it.
    """
    ranks = slot_ranks(slots)
    match = None
    free = None
    spare = None
    for index, slot in enumerate(slots):
        if not slot.valid:
            if free is None:
                free = index
            continue
        if hit is not None and match is None and slot_matches(slot, hit):
            match = index
        if ranks[index] >= LEADING and slot_closed(slot, row) and \
                (spare is None or ranks[index] > ranks[spare]):
            spare = index

    target = None
    if hit is not None:
        if match is not None:
            target = match
        elif free is not None:
            target = free
        else:
            target = spare
            if spare is not None and replaced is not None:
                replaced.append((row, spare, ranks))

    for index, slot in enumerate(slots):
        age = row - slot.anchor_y
        if row_start and slot.valid and index != target and \
                ((slot.count < KEEP_COUNT and age > slot.module) or
                 (slot.count < (slot.module >> 1) and age > 2 * slot.module)):
            slot.valid = 0

    if target is None:
        return
    slot = slots[target]
    if target != match or (slot.count == 1 and hit.position - slot.anchor_y > RESTART_GAP):
        slots[target] = new_slot(hit)
    elif slot.count < HIT_LIMIT:
        slot.sum_x += hit.centre
        slot.sum_y += hit.position
        slot.count += 1
        slot.sum_total += hit.total


def patterns_of(slots):
    """Slots of three hits or more, in slot order."""
    return [index for index, slot in enumerate(slots) if slot.valid and slot.count >= KEEP_COUNT]


def pattern_triples(patterns):
    """Every three patterns, in the order of their slot numbers."""
    return [(a, b, c) for a in patterns for b in patterns for c in patterns if a < b < c]


def enclosed(slots, triple, box):
    """True when the pixel centres of all three patterns lie in the box of
    Data Matrix edges that meet."""
    if box is None:
        return False
    left, top, right, bottom = box
    centre_x, centre_y = pattern_centres(slots, triple)
    return all(left <= x >> 4 <= right and top <= y >> 4 <= bottom
               for x, y in zip(centre_x, centre_y))


def choose_patterns(slots, box=None, strong_bit=True):
    """Patterns, and the three that the QR geometry uses, or None.

    Every triple of patterns that passes the triangle test and does not lie
    inside ``box``, the Data Matrix box of datamatrix_box, is scored by its
    squared legs less twice its misfit, and a triple whose patterns all have
    at least half the hits of the pattern with most hits ranks above any
    other. The highest score wins, the first triple in slot order on a tie.
    strong_bit False leaves the second rule out, for the bench's cases.
    """
    patterns = patterns_of(slots)
    most = max((slots[index].count for index in patterns), default=0)
    chosen = None
    best = None
    for triple in pattern_triples(patterns):
        fit = qr_triangle(slots, triple)
        if fit is None or enclosed(slots, triple, box):
            continue
        strong = strong_bit and all(2 * slots[index].count >= most for index in triple)
        score = (strong, fit[3] - MISFIT_WEIGHT * fit[4])
        if best is None or score > best:
            chosen, best = triple, score
    return patterns, chosen


# ----------------------------------------------------------------------------
# Finish arithmetic
# ----------------------------------------------------------------------------

def divide(dividend, divisor):
    """Unsigned 21-bit quotient, all ones for a zero divisor."""
    assert 0 <= dividend < (1 << QUOTIENT_BITS)
    if divisor == 0:
        return QUOTIENT_ALL_ONES
    return dividend // divisor


def pattern_centres(slots, chosen):
    """Centres of the chosen slots in 1/16 pixel."""
    centre_x = [divide(8 * slots[k].sum_x, slots[k].count) for k in chosen]
    centre_y = [divide(16 * slots[k].sum_y, slots[k].count) for k in chosen]
    return centre_x, centre_y


def qr_triangle(slots, chosen):
    """Corner, first and second pattern (0 to 2 in ``chosen``) and the sum
    of the squared legs, or None when the three centres do not form the
    right isosceles triangle of a QR symbol."""
    centre_x, centre_y = pattern_centres(slots, chosen)
    pixel_x = [value >> 4 for value in centre_x]
    pixel_y = [value >> 4 for value in centre_y]

    def square_distance(i, j):
        dx = pixel_x[i] - pixel_x[j]
        dy = pixel_y[i] - pixel_y[j]
        return dx * dx + dy * dy

    side_12 = square_distance(1, 2)
    side_02 = square_distance(0, 2)
    side_01 = square_distance(0, 1)
    if side_12 >= side_02 and side_12 >= side_01:
        corner, first, second = 0, 1, 2
    elif side_02 >= side_01:
        corner, first, second = 1, 0, 2
    else:
        corner, first, second = 2, 0, 1

    # equal legs and a right angle at the corner pattern
    first_leg = square_distance(corner, first)
    second_leg = square_distance(corner, second)
    legs = first_leg + second_leg
    longest = square_distance(first, second)
    if abs(first_leg - second_leg) > legs >> LEG_SLACK_SHIFT:
        return None
    if abs(longest - legs) > legs >> ANGLE_SLACK_SHIFT:
        return None
    misfit = abs(first_leg - second_leg) + abs(longest - legs)
    return corner, first, second, legs, misfit


def finish_qr(slots, chosen):
    """Corners (1/16 px) and module count from three pattern slots that
    pass the triangle test."""
    centre_x, centre_y = pattern_centres(slots, chosen)
    module = divide(16 * sum(slots[k].sum_total for k in chosen),
                    7 * sum(slots[k].count for k in chosen))
    module_quarter = (module + 2) >> 2
    pixel_x = [value >> 4 for value in centre_x]
    pixel_y = [value >> 4 for value in centre_y]
    corner, first, second, legs, _ = qr_triangle(slots, chosen)

    cross = (pixel_x[first] - pixel_x[corner]) * (pixel_y[second] - pixel_y[corner]) - \
        (pixel_y[first] - pixel_y[corner]) * (pixel_x[second] - pixel_x[corner])
    if cross < 0:
        first, second = second, first

    # Horizontal runs across a pattern turned by an angle a are longer by
    # 1 / max(|cos a|, |sin a|), so the larger leg component corrects them.
    spans = max(abs(pixel_x[first] - pixel_x[corner]), abs(pixel_y[first] - pixel_y[corner])) + \
        max(abs(pixel_x[second] - pixel_x[corner]), abs(pixel_y[second] - pixel_y[corner]))
    ratio = divide(4 * legs, module_quarter * spans)
    step = sum(1 for size in SIZE_STEPS if ratio >= size)
    module_count = 21 + 4 * step
    push = PUSH_TABLE[step]

    first_x = centre_x[first] - centre_x[corner]
    first_y = centre_y[first] - centre_y[corner]
    second_x = centre_x[second] - centre_x[corner]
    second_y = centre_y[second] - centre_y[corner]
    sum_x = (push * ((first_x + second_x) >> 4)) >> 6
    sum_y = (push * ((first_y + second_y) >> 4)) >> 6
    difference_x = (push * ((first_x - second_x) >> 4)) >> 6
    difference_y = (push * ((first_y - second_y) >> 4)) >> 6

    corners = [
        (centre_x[corner] - sum_x, centre_y[corner] - sum_y),
        (centre_x[first] + difference_x, centre_y[first] + difference_y),
        (centre_x[first] + centre_x[second] - centre_x[corner] + sum_x,
         centre_y[first] + centre_y[second] - centre_y[corner] + sum_y),
        (centre_x[second] - difference_x, centre_y[second] - difference_y),
    ]
    return corners, module_count


@dataclass
class Edge:
    length: int = 0
    line: int = 0
    end: int = 0
    count: int = 0


def datamatrix_box(row_edge, column_edge):
    """Left column, top row, right column and bottom row of the symbol when
    the longest row and column dark runs meet as Data Matrix edges, or None."""
    if row_edge.length < EDGE_MINIMUM or column_edge.length < EDGE_MINIMUM:
        return None
    row_start = row_edge.end - row_edge.length + 1
    column_start = column_edge.end - column_edge.length + 1
    if abs(column_edge.end - row_edge.line) > EDGE_SLACK:
        return None
    if abs(column_edge.line - row_start) > EDGE_SLACK:
        return None
    return column_edge.line, column_start, row_edge.end, row_edge.line


def finish_datamatrix(row_edge, column_edge):
    """Corners and module count from the longest row and column dark runs."""
    box = datamatrix_box(row_edge, column_edge)
    if box is None:
        return None
    left, top, right, bottom = box
    corners = [(16 * left - 8, 16 * top - 8), (16 * right + 8, 16 * top - 8),
               (16 * right + 8, 16 * bottom + 8), (16 * left - 8, 16 * bottom + 8)]
    return corners, row_edge.count


# ----------------------------------------------------------------------------
# Whole window
# ----------------------------------------------------------------------------

@dataclass
class Result:
    banks: list
    symbology: int
    corners: list
    module_count: int
    pattern_count: int
    binary: np.ndarray
    slots: list
    row_edge: Edge
    column_edge: Edge
    replaced: list


def process(window, last_column=127, last_row=127):
    """Run one complete window through the finder.

    ``window`` is a uint8 array indexed [y, x] with at least
    last_row + 1 rows and last_column + 1 columns. Sizes below the
    specification's minimum of 8 are raised to it, as the register does.
    Returns a Result with the tile banks (each word a list of eight bytes,
    None where unwritten) and the values of the result registers.
    """
    last_column = max(last_column, MINIMUM_LAST)
    last_row = max(last_row, MINIMUM_LAST)
    window = np.asarray(window, dtype=np.uint8)

    banks = [[[None] * 8 for _ in range(BANK_WORDS)] for _ in range(BANKS)]
    binary = np.zeros((last_row + 1, last_column + 1), dtype=np.uint8)
    columns = [RunState() for _ in range(WINDOW_SIZE)]
    row_state = RunState()
    row_mean = ROW_MEAN_START
    light_level = dark_level = 0
    slots = [Slot() for _ in range(SLOTS)]
    replaced = []
    row_edge = Edge()
    column_edge = Edge()
    previous_count = 0
    pending = []

    for y in range(last_row + 1):
        for x in range(last_column + 1):
            pixel = int(window[y, x])
            bank, address, lane = tile_location(x, y)
            banks[bank][address][lane] = pixel

            # threshold
            column = columns[x]
            if x == 0:
                row_mean = ROW_MEAN_START
                light_level = dark_level = pixel << LEVEL_FRACTION
            column_mean = COLUMN_MEAN_START if y == 0 else column.mean
            local_mean = (row_mean + 4 * column_mean) >> 5
            below_light = pixel + LEVEL_MARGIN <= light_level >> LEVEL_FRACTION
            near_dark = pixel <= (dark_level >> LEVEL_FRACTION) + LEVEL_MARGIN
            dark = 1 if below_light and (pixel <= local_mean or near_dark) else 0
            binary[y, x] = dark
            row_mean += (16 * pixel - row_mean) >> ROW_SHIFT
            column.mean = column_mean + ((4 * pixel - column_mean) >> COLUMN_SHIFT)
            light_level = max(pixel << LEVEL_FRACTION, light_level - 1)
            dark_level = min(pixel << LEVEL_FRACTION, dark_level + 1)

            # runs
            row_ended = advance(row_state, dark, x == 0)
            row_end = x - 1
            if row_ended is None and x == last_column:
                row_ended = flush(row_state)
                row_end = x
            column_before = RunState(column.dark, column.open_run, list(column.runs))
            column_ended = advance(column, dark, y == 0)
            column_end = y - 1
            if column_ended is None and y == last_row:
                column_ended = flush(column)
                column_end = y

            # A run that ends at the row end was counted in this column,
            # one that ends on a change of colour in the previous one.
            row_count = column.count if row_end == x else previous_count
            previous_count = column.count

            # longest edges
            if row_ended is not None and row_ended[4] >= row_edge.length:
                row_edge = Edge(length=row_ended[4], line=y, end=row_end, count=row_count)
            if column_ended is not None and column_ended[4] > column_edge.length:
                column_edge = Edge(length=column_ended[4], line=x, end=column_end)

            # patterns
            confirmed = None
            if pending and pending[0][2] == y - 1 and pending[0][0] >> 1 == x:
                centre, total, hit_row = pending.pop(0)
                if check_column(column_before, total):
                    confirmed = Hit(centre=centre, position=hit_row, total=total,
                                    module=(9 * total + 16) >> 5)
            if row_ended is not None:
                row_hit = check_pattern(row_ended, row_end)
                if row_hit is not None and len(pending) < PENDING_DEPTH:
                    pending.append((row_hit.centre, row_hit.total, y))
            update_slots(slots, x == 0, y, confirmed, replaced)

    patterns, chosen = choose_patterns(slots, datamatrix_box(row_edge, column_edge))
    pattern_count = len(patterns)
    symbology = SYMBOLOGY_NONE
    corners = [(0, 0)] * 4
    module_count = 0
    found = finish_qr(slots, chosen) if chosen is not None else None
    if found is not None:
        symbology = SYMBOLOGY_QR
        corners, module_count = found
    else:
        found = finish_datamatrix(row_edge, column_edge)
        if found is not None:
            symbology = SYMBOLOGY_DATAMATRIX
            corners, module_count = found

    return Result(banks=banks, symbology=symbology, corners=corners,
                  module_count=module_count, pattern_count=pattern_count,
                  binary=binary, slots=slots, row_edge=row_edge,
                  column_edge=column_edge, replaced=replaced)


def result_registers(result):
    """Return the RESULT and CORNER register values by address."""
    registers = {
        0x03: result.symbology | (result.pattern_count << 4) | (result.module_count << 8),
    }
    for index, (x, y) in enumerate(result.corners):
        registers[0x04 + index] = (x & 0xFFFF) | ((y & 0xFFFF) << 16)
    return registers


# ----------------------------------------------------------------------------
# Synthetic windows
# ----------------------------------------------------------------------------

def qr_modules(version, seed):
    """Module matrix (1 dark) of a QR-like symbol with random data."""
    size = 17 + 4 * version
    generator = np.random.default_rng(seed)
    modules = generator.integers(0, 2, size=(size, size), dtype=np.uint8)

    def finder(top, left):
        for r in range(-1, 8):
            for c in range(-1, 8):
                row, col = top + r, left + c
                if 0 <= row < size and 0 <= col < size:
                    ring = max(abs(r - 3), abs(c - 3))
                    modules[row, col] = 1 if ring in (0, 1, 3) else 0

    finder(0, 0)
    finder(0, size - 7)
    finder(size - 7, 0)
    for i in range(8, size - 8):
        modules[6, i] = 1 - (i & 1)
        modules[i, 6] = 1 - (i & 1)
    if version >= 2:
        centre = size - 7
        for r in range(-2, 3):
            for c in range(-2, 3):
                ring = max(abs(r), abs(c))
                modules[centre + r, centre + c] = 1 if ring != 1 else 0
    return modules


def datamatrix_modules(size, seed):
    """Module matrix (1 dark) of a Data-Matrix-like symbol."""
    generator = np.random.default_rng(seed)
    modules = generator.integers(0, 2, size=(size, size), dtype=np.uint8)
    modules[:, 0] = 1
    modules[size - 1, :] = 1
    for i in range(size):
        modules[0, i] = 1 - (i & 1)
        modules[size - 1 - i, size - 1] = 1 - (i & 1)
    return modules


def render(modules, module, angle=0.0, centre=None, width=WINDOW_SIZE,
           height=WINDOW_SIZE, dark=40, light=210, shading=20):
    """Draw a module matrix into a window with 4 x 4 supersampling.

    The pixel centre of pixel (x, y) is at (x, y). Returns the window and
    the true symbol corners (top-left, top-right, bottom-right,
    bottom-left, in pixels).
    """
    size = modules.shape[0]
    if centre is None:
        centre = ((width - 1) / 2.0, (height - 1) / 2.0)
    theta = math.radians(angle)
    cos_t, sin_t = math.cos(theta), math.sin(theta)

    offsets = (np.arange(4) + 0.5) / 4.0 - 0.5
    ys, xs = np.mgrid[0:height, 0:width]
    coverage = np.zeros((height, width))
    for dy in offsets:
        for dx in offsets:
            px = xs + dx - centre[0]
            py = ys + dy - centre[1]
            u = (cos_t * px + sin_t * py) / module + size / 2.0
            v = (-sin_t * px + cos_t * py) / module + size / 2.0
            column = np.floor(u).astype(int)
            row = np.floor(v).astype(int)
            inside = (column >= 0) & (column < size) & (row >= 0) & (row < size)
            value = np.zeros_like(coverage)
            value[inside] = modules[row[inside], column[inside]]
            coverage += value
    coverage /= 16.0

    background = light - shading * (xs + ys) / float(width + height)
    image = background - (background - dark) * coverage
    window = np.clip(np.rint(image), 0, 255).astype(np.uint8)

    corners = []
    for u, v in ((0, 0), (size, 0), (size, size), (0, size)):
        mx = (u - size / 2.0) * module
        my = (v - size / 2.0) * module
        corners.append((centre[0] + cos_t * mx - sin_t * my,
                        centre[1] + sin_t * mx + cos_t * my))
    return window, corners


def render_points(modules, x0, y0, pitch, dark=30, light=210):
    """Draw an upright module matrix by point sampling: pixel (x, y) is dark
    when the point (x, y) lies in a dark module, module row
    floor((y - y0) / pitch) and column floor((x - x0) / pitch).

    Returns the 128 x 128 window and the symbol corners (top-left,
    top-right, bottom-right, bottom-left, in pixels).
    """
    size = modules.shape[0]
    rows, columns = np.mgrid[0:WINDOW_SIZE, 0:WINDOW_SIZE]
    module_rows = np.floor((rows - y0) / pitch).astype(int)
    module_columns = np.floor((columns - x0) / pitch).astype(int)
    inside = (module_rows >= 0) & (module_rows < size) & (module_columns >= 0) & \
        (module_columns < size)
    dark_pixels = inside & (modules[np.clip(module_rows, 0, size - 1),
                                    np.clip(module_columns, 0, size - 1)] != 0)
    window = np.where(dark_pixels, dark, light).astype(np.uint8)
    side = size * pitch
    corners = [(x0, y0), (x0 + side, y0), (x0 + side, y0 + side), (x0, y0 + side)]
    return window, corners


def placed_qr(seed):
    """An upright QR window of version 1 to 4, drawn by render_points at a
    pitch of 3 pixels or more, with its outer corner drawn at random so that
    a quiet zone of four modules lies inside the window.

    Returns the window, its corners, the version and the pitch, or None
    when the drawn version does not fit at 3 pixels a module.
    """
    generator = np.random.default_rng(seed)
    version = int(generator.integers(1, 5))
    size = 17 + 4 * version
    largest = WINDOW_SIZE / (size + 8.0)
    if largest < 3.0:
        return None
    pitch = generator.uniform(3.0, largest)
    x0 = generator.uniform(4 * pitch, WINDOW_SIZE - (size + 4) * pitch)
    y0 = generator.uniform(4 * pitch, WINDOW_SIZE - (size + 4) * pitch)
    window, corners = render_points(qr_modules(version, seed + 100000), x0, y0, pitch)
    return window, corners, version, pitch


def render_qr(version=1, module=4.0, angle=0.0, centre=None, seed=1, **options):
    """QR-like window and its true corners."""
    return render(qr_modules(version, seed), module, angle, centre, **options)


def render_datamatrix(size=16, module=4.0, angle=0.0, centre=None, seed=1, **options):
    """Data-Matrix-like window and its true corners."""
    return render(datamatrix_modules(size, seed), module, angle, centre, **options)
