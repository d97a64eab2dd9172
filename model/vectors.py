#!/usr/bin/env python3
# ============================================================================
# vectors.py   Vector files of the top-level testbench
# ============================================================================
"""Write the frames, ring scripts and result streams of tb/cardston_tb.sv.

Every expected value comes from the unit models: the input unit and
texture locator for location frames, and the finder, sampler, codeword
reader and decoder for windows. The files go to tests/cases/ and start
with a comment line that names this generator.

A ring script is a list of steps, one 88-bit hex word a line:

    [87:80] operation   0 write, 1 read and compare, 2 poll until equal,
                        3 write with the bench's grid buffer in bit 0
    [79:72] node
    [71:64] address
    [63:32] mask of the compared bits
    [31:0]  value

A frame file holds the width, the height and the 10-bit pixels in raster
order. A result file holds the byte count and then {last, byte} words.
"""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import codeword_reader, finder, rs, sampler, symbols  # noqa: E402
from model.input_unit import InputUnit  # noqa: E402
from model.texture_locator import REGIONS, TextureLocator, render_review_frame, render_wide_frame  # noqa: E402

CASES = ROOT / "tests" / "cases"
HEADER = "// made by model/vectors.py\n"

# ----------------------------------------------------------------------------
# Ring nodes and registers
# ----------------------------------------------------------------------------

INPUT_UNIT = 0x02
LOCATOR = 0x03
FINDER = 0x04
SAMPLER = 0x05
READER = 0x06
DECODER = 0x07

WRITE, EXPECT, POLL, WRITE_BUFFER = range(4)
ALL = 0xFFFFFFFF

FINDER_STATUS = 0x01
FINDER_RESULT = 0x03
FINDER_CORNER = 0x04
SAMPLER_CORNER = 0x00
SAMPLER_SIZE = 0x04
SAMPLER_CYCLES = 0x07
READER_SETTINGS = 0x00
READER_BLOCKS = 0x01
READER_STATUS = 0x04
READER_GRID_INFO = 0x05
READER_WINDOW_ADDRESS = 0x06
READER_WINDOW_DATA = 0x07
DECODER_NAMES = {
    0x00: "BLOCKS_DECODED",
    0x01: "BLOCKS_CORRECTED",
    0x02: "BLOCKS_UNCORRECTABLE",
    0x03: "SYMBOLS_CORRECTED",
    0x04: "STATUS",
    0x05: "LOCATOR_LATENCY_MAX",
    0x06: "LOCATOR_LATENCY_LAST",
}

FINDER_STORED = 0x30
WINDOW_BUSY = 0x80

# ----------------------------------------------------------------------------
# File writers
# ----------------------------------------------------------------------------


def write_file(name, lines):
    path = CASES / name
    path.write_text(HEADER + "".join(line + "\n" for line in lines))


def write_frame(name, pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    height, width = pixels.shape
    lines = ["%04x" % width, "%04x" % height]
    lines += ["%03x" % value for value in pixels.reshape(-1)]
    write_file(name, lines)


def write_script(name, steps):
    lines = ["%02x%02x%02x%08x%08x" % (operation, node, address, mask & ALL, value & ALL)
             for operation, node, address, mask, value in steps]
    write_file(name, lines)


def write_result(name, output):
    lines = ["%04x" % len(output)]
    lines += ["%03x" % ((last << 8) | byte) for byte, last in output]
    write_file(name, lines)


def sensor_pixels(window, seed):
    """10-bit sensor values whose top eight bits are the window."""
    generator = np.random.default_rng(seed)
    low = generator.integers(0, 4, size=window.shape)
    return (window.astype(np.int64) << 2) | low


# ----------------------------------------------------------------------------
# Location frame
# ----------------------------------------------------------------------------


def located(frame):
    """Locator after one location frame through fresh models."""
    unit = InputUnit()
    unit.expected_lines = len(frame)
    locator = TextureLocator()
    locator.process(unit.frame(frame)[0])
    return locator


def table_steps(registers):
    """Poll for done, then STATUS, CANDIDATES and every region's box and score.

    SKIPPED_FRAMES depends on the run, so it is left out.
    """
    steps = [(POLL, LOCATOR, 0x00, 0x1, 0x1)]
    steps += [(EXPECT, LOCATOR, address, ALL, registers[address]) for address in (0x00, 0x04)]
    steps += [(EXPECT, LOCATOR, 0x10 + index, ALL, registers[0x10 + index]) for index in range(REGIONS)]
    steps += [(EXPECT, LOCATOR, 0x20 + index, ALL, registers[0x20 + index]) for index in range(REGIONS)]
    return steps


def location_case():
    frame = render_review_frame(width=256, height=64, seed=1)
    write_frame("location_frame.hex", frame)

    locator = located(frame)
    registers = locator.registers()
    regions = len(locator.regions)
    if regions == 0:
        raise SystemExit("the location frame gives no region")

    # Only the code block may become a candidate, never the thin line
    line_cell = 150 // 8
    for region in locator.regions:
        if region["x0"] <= line_cell <= region["x1"]:
            raise SystemExit("the thin line in the location frame became a candidate")

    write_script("location_table.hex", table_steps(registers))

    # Short check of one frame, small enough for the frame gap
    steps = [(POLL, LOCATOR, 0x00, 0x1, 0x1)]
    steps += [(EXPECT, LOCATOR, address, ALL, registers[address]) for address in (0x00, 0x04, 0x10, 0x20)]
    steps += [(WRITE, LOCATOR, 0x00, 0, 0x1)]
    write_script("location_brief.hex", steps)
    return regions


# ----------------------------------------------------------------------------
# Wide location frame
# ----------------------------------------------------------------------------

# Two whole cell rows, which need 17 lines because the first and last line
# are no window centres
WIDE_WIDTH = 1280
WIDE_LINES = 17


def wide_case():
    """Strip of 1,280-pixel lines across six symbols, for the func_power run."""
    placements = [
        (symbols.qr_symbol(1, "M", mask=3, seed=71).modules, 24, 3, 4),
        (symbols.datamatrix_symbol(16, seed=72).modules, 232, -22, 3),
        (symbols.qr_symbol(2, "L", mask=5, seed=73).modules, 420, -40, 3),
        (symbols.datamatrix_symbol(22, seed=74).modules, 690, 6, 2),
        (symbols.qr_symbol(1, "Q", mask=4, seed=75).modules, 900, -70, 4),
        (symbols.datamatrix_symbol(12, seed=76).modules, 1150, -30, 4),
    ]
    frame = render_wide_frame(placements, width=WIDE_WIDTH, height=WIDE_LINES, seed=2)
    write_frame("wide_frame.hex", frame)

    locator = located(frame)
    if locator.full or len(locator.regions) < 2:
        raise SystemExit("the wide frame gives %d regions, full %d" % (len(locator.regions), locator.full))
    if not any(region["y0"] == 0 and region["y1"] == 1 for region in locator.regions):
        raise SystemExit("no region of the wide frame spans both cell rows")

    # Every symbol holds a region, and every region lies on a symbol. A cell
    # beside a symbol sees its edge pixels, so the spans have a cell of margin.
    spans = [((left - 1) // 8, (left + modules.shape[1] * module_size) // 8)
             for modules, left, _, module_size in placements]
    for first, last in spans:
        if not any(first <= region["x1"] and region["x0"] <= last for region in locator.regions):
            raise SystemExit("the symbol at cells %d to %d gives no region" % (first, last))
    for region in locator.regions:
        if not any(first <= region["x0"] and region["x1"] <= last for first, last in spans):
            raise SystemExit("region at cells %d to %d lies beside every symbol" % (region["x0"], region["x1"]))

    write_script("wide_table.hex", table_steps(locator.registers()))
    return len(locator.regions), locator.candidates


# ----------------------------------------------------------------------------
# Left edge frame
# ----------------------------------------------------------------------------

LEFT_EDGE_WIDTH = 128
LEFT_EDGE_LINES = 108


def left_edge_case():
    """Two symbols on the frame's left edge, for the pixel_rate run.

    The Data Matrix has its solid edge in column 0 and the QR code is cut
    by the edge. The centres at x = 1 take column 0 from the line buffers.
    Lines one blanking cycle apart at the pixel rate limit bring each first
    pixel in the cycle in which word 0 is read out (Input unit, section 4.3).
    """
    placements = [
        (symbols.datamatrix_symbol(12, seed=81).modules, 0, 2, 3),
        (symbols.qr_symbol(1, "M", mask=2, seed=82).modules, -7, 42, 3),
    ]
    frame = render_wide_frame(placements, width=LEFT_EDGE_WIDTH, height=LEFT_EDGE_LINES, seed=9)
    write_frame("left_edge_frame.hex", frame)

    locator = located(frame)
    if locator.full:
        raise SystemExit("the left edge frame fills the region table")
    for modules, _, top, module_size in placements:
        first = top // 8
        last = (top + modules.shape[0] * module_size - 1) // 8
        if not any(region["x0"] == 0 and region["y0"] <= last and first <= region["y1"]
                   for region in locator.regions):
            raise SystemExit("the symbol at row %d gives no region in cell column 0" % top)

    # The scores must depend on the windows centred on column 1
    unit = InputUnit()
    unit.expected_lines = len(frame)
    events = [event for event in unit.frame(frame)[0] if event[0] != "window" or event[1] != 1]
    without = TextureLocator()
    without.process(events)
    if without.registers() == locator.registers():
        raise SystemExit("the left edge frame's table does not depend on the centres in column 1")

    write_script("left_edge_table.hex", table_steps(locator.registers()))
    return len(locator.regions), locator.candidates


# ----------------------------------------------------------------------------
# Symbols with errors
# ----------------------------------------------------------------------------


def interleave(blocks):
    """Codeword stream of equal-length blocks, data first, as QR and the reader send them."""
    stream = []
    for index in range(max(len(block) for block in blocks)):
        for block in blocks:
            if index < len(block):
                stream.append(block[index])
    return stream


def stream_layout(table):
    """(block, position) of every stream index for a block table."""
    blocks = table["group1"] + table["group2"]
    data = [table["data"] + (1 if block >= table["group1"] else 0) for block in range(blocks)]
    data_part = interleave([[(block, position) for position in range(data[block])] for block in range(blocks)])
    check_part = interleave([[(block, data[block] + position) for position in range(table["check"])]
                             for block in range(blocks)])
    return data_part + check_part


def stream_modules(symbol):
    """Module positions of the eight bits of every stream codeword, most significant first."""
    if symbol.symbology == "qr":
        order = symbols.qr_placement((symbol.size - 17) // 4)
        return [order[8 * index:8 * index + 8] for index in range(len(symbol.codewords))]
    regions, region_size = symbols.datamatrix_region(symbol.size)
    placement = symbols.datamatrix_placement(regions * region_size)
    bits = {}
    for mapping_row, mapping_column in zip(*np.nonzero(placement >= 0)):
        row = mapping_row + 2 * (mapping_row // region_size) + 1
        column = mapping_column + 2 * (mapping_column // region_size) + 1
        bits[int(placement[mapping_row, mapping_column])] = (row, column)
    return [[bits[8 * index + bit] for bit in range(8)] for index in range(len(symbol.codewords))]


def add_errors(symbol, table, errors, seed):
    """Corrupt errors[b] codewords of block b in the module matrix."""
    generator = np.random.default_rng(seed)
    layout = stream_layout(table)
    positions = stream_modules(symbol)
    modules = symbol.modules.copy()
    for block, count in enumerate(errors):
        indices = [index for index, (owner, _) in enumerate(layout) if owner == block]
        for index in generator.choice(indices, size=count, replace=False):
            value = int(generator.integers(1, 256))
            for bit, (row, column) in enumerate(positions[index]):
                if (value >> (7 - bit)) & 1:
                    modules[row, column] ^= 1
    return modules


def datamatrix_blocks(size, table, seed):
    """Data Matrix symbol whose stream is split into the blocks of table."""
    generator = np.random.default_rng(seed)
    blocks = []
    for block in range(table["group1"] + table["group2"]):
        length = table["data"] + (1 if block >= table["group1"] else 0)
        data = [int(value) for value in generator.integers(0, 256, length)]
        blocks.append(rs.encode_data_matrix_block(data, table["check"]))
    split = [len(block) - table["check"] for block in blocks]
    stream = interleave([block[:data] for block, data in zip(blocks, split)])
    stream += interleave([block[data:] for block, data in zip(blocks, split)])

    symbol = symbols.datamatrix_symbol(size, seed=seed)
    if len(stream) != len(symbol.codewords):
        raise SystemExit("block table does not fill the Data Matrix symbol")
    positions = stream_modules(symbol)
    modules = symbol.modules.copy()
    for index, codeword in enumerate(stream):
        for bit, (row, column) in enumerate(positions[index]):
            modules[row, column] = (codeword >> (7 - bit)) & 1
    return symbols.Symbol("datamatrix", size, modules, stream, blocks, table)


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------


def settings_of(symbol, table):
    kind = codeword_reader.QR if symbol.symbology == "qr" else codeword_reader.DATAMATRIX
    return codeword_reader.Settings.from_table(kind, table, mask=symbol.mask or 0)


def corner_word(corner):
    x, y = corner
    return (x & 0x7FF) | ((y & 0x7FF) << 16)


def finder_steps(window):
    found = finder.process(window)
    steps = [(POLL, FINDER, FINDER_STATUS, FINDER_STORED, FINDER_STORED)]
    result = found.symbology | (found.pattern_count << 4) | (found.module_count << 8)
    steps.append((EXPECT, FINDER, FINDER_RESULT, ALL, result))
    for index, (x, y) in enumerate(found.corners):
        steps.append((EXPECT, FINDER, FINDER_CORNER + index, ALL, (x & 0xFFFF) | ((y & 0xFFFF) << 16)))
    return steps, found


def grid_of(sampled):
    """Stored 64 x 64 grid after the sampler's grid writes."""
    words = [0] * 512
    for address, data in sampled.words:
        words[address] = data
    return codeword_reader.stored_from_words(words)


def sampled_steps(stored, size, transpose, sample_cycles):
    """Grid checks after sampling, through the reader's grid window."""
    steps = [(EXPECT, SAMPLER, SAMPLER_CYCLES, ALL, sample_cycles)]
    spots = [(0, 0), (size // 2, size // 3), (size - 1, size - 4), (size // 3, size - 4)]
    for row, column in spots:
        steps.append((WRITE_BUFFER, READER, READER_WINDOW_ADDRESS, 0, (row << 8) | (column << 16)))
        steps.append((POLL, READER, READER_STATUS, WINDOW_BUSY, 0))
        steps.append((EXPECT, READER, READER_WINDOW_DATA, ALL,
                      codeword_reader.window_word(stored, transpose, row, column)))
    return steps


def symbol_case(name, symbol, table, modules, render_corners, seed, sample_corners=None,
                with_finder=True):
    """Write the frame, scripts and result stream of one window."""
    window = sampler.render_window(modules, render_corners, seed=seed)
    write_frame(name + "_frame.hex", sensor_pixels(window, seed + 100))
    corners = sample_corners or render_corners
    size = symbol.size
    sampled = sampler.sample_symbol(window, corners, size, lanes=2)
    stored = grid_of(sampled)
    settings = settings_of(symbol, table)

    found_steps, found = finder_steps(window)
    if with_finder:
        write_script(name + "_found.hex", found_steps)

    setup = [(WRITE, SAMPLER, SAMPLER_CORNER + index, 0, corner_word(corner))
             for index, corner in enumerate(corners)]
    setup.append((WRITE, SAMPLER, SAMPLER_SIZE, 0, size))
    setup.append((WRITE, READER, READER_SETTINGS, 0, settings.settings_word()))
    setup.append((WRITE, READER, READER_BLOCKS, 0, settings.blocks_word()))
    write_script(name + "_setup.hex", setup)

    write_script(name + "_sampled.hex", sampled_steps(stored, size, sampled.transpose, sampled.sample_cycles))

    codewords, overrun = codeword_reader.read_symbol(stored, size, sampled.transpose, settings)
    blocks, current = [], []
    for codeword in codewords:
        current.append(codeword.data)
        if codeword.last:
            blocks.append(rs.Block(current, codeword.check, codeword.field, codeword.first_root,
                                   bool(codeword.symbol_last)))
            current = []
    output, results, registers = rs.decode_stream(blocks)
    write_result(name + "_result.hex", output)
    steps = [(EXPECT, DECODER, address, ALL, registers[register]) for address, register in DECODER_NAMES.items()]
    write_script(name + "_decoded.hex", steps)
    return sampled, results, output, found


def sampler_only_case(name, window, corners, size):
    """Scripts that sample a stored window with other corners and check the grid."""
    sampled = sampler.sample_symbol(window, corners, size, lanes=2)
    stored = grid_of(sampled)
    setup = [(WRITE, SAMPLER, SAMPLER_CORNER + index, 0, corner_word(corner))
             for index, corner in enumerate(corners)]
    setup.append((WRITE, SAMPLER, SAMPLER_SIZE, 0, size))
    write_script(name + "_setup.hex", setup)
    write_script(name + "_sampled.hex", sampled_steps(stored, size, sampled.transpose, sampled.sample_cycles))
    return sampled


def tolerance_hits(window):
    """Confirmed hits of slot 0 that lie exactly one tolerance right of its anchor."""
    hits = []
    update = finder.update_slots

    def watch(slots, row_start, row, hit, replaced=None):
        first = slots[0]
        if hit is not None and first.valid and hit.centre - first.anchor_x == hit.module:
            hits.append((hit.centre, hit.position))
        update(slots, row_start, row, hit, replaced)

    # The finder model looks the function up at each pixel, so it can be
    # wrapped for one run and put back after.
    finder.update_slots = watch
    try:
        finder.process(window)
    finally:
        finder.update_slots = update
    return hits


def finder_only_case(name, window, seed):
    """Frame and finder checks of a window that is not sampled."""
    write_frame(name + "_frame.hex", sensor_pixels(window, seed + 100))
    steps, found = finder_steps(window)
    write_script(name + "_found.hex", steps)
    return found


def data_of(symbol, table):
    return [byte for block in symbol.blocks for byte in block[:len(block) - table["check"]]]


def check_decode(name, symbol, table, output, results, errors):
    """Stop when a case does not test what it is meant to."""
    t = table["check"] // 2
    data = data_of(symbol, table)
    sent = [byte for byte, _ in output]
    position = 0
    for block, result in enumerate(results):
        length = len(result.data)
        expected = data[position:position + length]
        count = errors[block] if errors else 0
        if count <= t and (not result.correctable or result.data != expected):
            raise SystemExit("%s: block %d with %d errors is not corrected by the model" % (name, block, count))
        if count > t and result.correctable:
            raise SystemExit("%s: block %d with %d errors is not flagged by the model" % (name, block, count))
        position += length
    if len(sent) != len(data):
        raise SystemExit("%s: %d result bytes, expected %d" % (name, len(sent), len(data)))


def window_cases():
    summary = []

    # workload: 57 x 57 QR turned 15 degrees with mild perspective
    symbol = symbols.qr_symbol(10, "M", mask=2, seed=5)
    table = symbol.block_table
    corners = sampler.symbol_corners((63.5, 63.5), 100, 15, tilt=0.04)
    sampled, results, output, found = symbol_case("workload", symbol, table, symbol.modules, corners, seed=3)
    check_decode("workload", symbol, table, output, results, None)
    summary.append(("workload", sampled.sample_cycles, sampled.transpose, max(r.latency for r in results)))

    # The same window sampled at other angles, for cycle counts
    window = sampler.render_window(symbol.modules, corners, seed=3)
    for angle in (0, 30, 45):
        turned = sampler.symbol_corners((63.5, 63.5), 84, angle)
        sampled = sampler_only_case("angle%d" % angle, window, turned, 57)
        summary.append(("angle%d" % angle, sampled.sample_cycles, sampled.transpose, None))

    # 20 modules at 2 pixels with perspective, whose cycle count depends on
    # the neighbourhoods in the last columns of a region. The corners are
    # given in 1/16 pixel because the count changes with the last bit.
    corners = [(427, 671), (1060, 628), (997, 1351), (380, 1198)]
    sampled = sampler_only_case("region_edge", window, corners, 20)
    summary.append(("region_edge", sampled.sample_cycles, sampled.transpose, None))

    # QR with 0 to t + 1 errors, t = 9
    symbol = symbols.qr_symbol(5, "Q", mask=6, seed=11)
    table = symbol.block_table
    errors = [0, 5, 9, 10]
    modules = add_errors(symbol, table, errors, seed=12)
    corners = sampler.symbol_corners((63.5, 63.5), 104, 0)
    sampled, results, output, found = symbol_case("qr_errors", symbol, table, modules, corners, seed=13)
    check_decode("qr_errors", symbol, table, output, results, errors)
    summary.append(("qr_errors", sampled.sample_cycles, sampled.transpose, max(r.latency for r in results)))

    # Data Matrix in four blocks with t = 5 and up to 12 errors
    table = {"group1": 4, "group2": 0, "data": 8, "check": 10}
    symbol = datamatrix_blocks(26, table, seed=21)
    errors = [2, 5, 6, 12]
    modules = add_errors(symbol, table, errors, seed=22)
    corners = sampler.symbol_corners((63.5, 63.5), 86, 30)
    sampled, results, output, found = symbol_case("dm_errors", symbol, table, modules, corners, seed=23)
    check_decode("dm_errors", symbol, table, output, results, errors)
    summary.append(("dm_errors", sampled.sample_cycles, sampled.transpose, max(r.latency for r in results)))

    # Data Matrix 16 x 16 (mapping 14, second corner pattern) in 14 blocks
    # without check codewords. Once the host stops, whole two-codeword
    # blocks of the second group wait in the reader's output queue.
    table = {"group1": 4, "group2": 10, "data": 1, "check": 0}
    symbol = datamatrix_blocks(16, table, seed=51)
    regions, region_size = symbols.datamatrix_region(16)
    if regions * region_size % 8 != 6:
        raise SystemExit("dm_blocks does not use the second corner pattern")
    corners = sampler.symbol_corners((63.5, 63.5), 80, 10)
    sampled, results, output, found = symbol_case("dm_blocks", symbol, table, symbol.modules, corners, seed=53)
    check_decode("dm_blocks", symbol, table, output, results, None)
    summary.append(("dm_blocks", sampled.sample_cycles, sampled.transpose, max(r.latency for r in results)))

    # Data Matrix 22 x 22 (mapping 20, first corner pattern) drawn upright,
    # so that the finder reports it from its two solid edges
    table = symbols.datamatrix_block_table(22)
    symbol = datamatrix_blocks(22, table, seed=61)
    regions, region_size = symbols.datamatrix_region(22)
    if regions * region_size % 8 != 4:
        raise SystemExit("dm_upright does not use the first corner pattern")
    errors = [7]
    modules = add_errors(symbol, table, errors, seed=62)
    corners = sampler.symbol_corners((63.5, 63.5), 96, 0)
    sampled, results, output, found = symbol_case("dm_upright", symbol, table, modules, corners, seed=63)
    check_decode("dm_upright", symbol, table, output, results, errors)
    if found.symbology != finder.SYMBOLOGY_DATAMATRIX or found.module_count != 22:
        raise SystemExit("dm_upright: the finder does not report a 22 x 22 Data Matrix")
    summary.append(("dm_upright", sampled.sample_cycles, sampled.transpose, max(r.latency for r in results)))

    # QR sheared by a third of its side, so the row hits of the top left
    # pattern drift to the edge of the merge tolerance
    symbol = symbols.qr_symbol(2, "M", mask=1, seed=41)
    corners = [(160, 384), (1440, 384), (1901, 1664), (621, 1664)]
    window = sampler.render_window(symbol.modules, corners, seed=41)
    found = finder_only_case("shear", window, seed=41)
    if found.symbology != finder.SYMBOLOGY_QR or found.pattern_count != 3:
        raise SystemExit("shear: the finder does not find three patterns")
    if not tolerance_hits(window):
        raise SystemExit("shear: no hit lies at the merge tolerance")

    # Clean upright QR whose data area holds a false pattern. It takes slot
    # 1, so the finder patterns are in slots 0, 2 and 3, and the choice
    # passes over the first three patterns.
    window, _ = finder.render_qr(version=2, module=4.0, angle=0.0, seed=4, centre=(61.5, 61.5),
                                 dark=30, light=210, shading=0)
    found = finder_only_case("ranking", window, seed=4)
    if found.symbology != finder.SYMBOLOGY_QR or found.module_count != 25:
        raise SystemExit("ranking: the finder does not report a 25 x 25 QR symbol")
    patterns, chosen = finder.choose_patterns(found.slots)
    if chosen == tuple(patterns[:3]):
        raise SystemExit("ranking: the first three patterns are chosen, so the choice decides nothing")

    # Clean upright QR, point-sampled, whose data hold a false pattern of 3
    # hits near the fourth corner. Its triangle with two finder patterns
    # scores above the true one, so the strong bit decides the choice.
    window, _, version, _ = finder.placed_qr(439)
    found = finder_only_case("strong", window, seed=439)
    if found.symbology != finder.SYMBOLOGY_QR or found.module_count != 17 + 4 * version:
        raise SystemExit("strong: the finder does not report the drawn QR symbol")
    patterns, chosen = finder.choose_patterns(found.slots)
    if chosen == finder.choose_patterns(found.slots, strong_bit=False)[1]:
        raise SystemExit("strong: the score alone gives the same triple, so the strong bit decides nothing")

    # Clean QR version 3 turned by 90 degrees, point-sampled. Slot 1 holds a
    # weak false pattern that does not lead, with exactly three slots ahead
    # of it, slot 3 among them, when a hit finds every slot taken, so it is
    # the spare that the hit replaces.
    modules = np.ascontiguousarray(np.rot90(finder.qr_modules(3, 201569), 1))
    window, _ = finder.render_points(modules, 13.84, 13.84, 3.46)
    found = finder_only_case("spare", window, seed=1569)
    if found.symbology != finder.SYMBOLOGY_QR or found.module_count != 29:
        raise SystemExit("spare: the finder does not report the drawn 29 x 29 QR symbol")
    if not any(slot == 1 and ranks[1] == finder.LEADING and ranks[3] < ranks[1]
               for _, slot, ranks in found.replaced):
        raise SystemExit("spare: slot 1 is never replaced with slot 3 among the three ahead of it")

    # Walks that store the grid transposed
    for angle, seed in ((60, 31), (90, 32), (270, 33)):
        symbol = symbols.qr_symbol(2, "M", mask=seed % 8, seed=seed)
        table = symbol.block_table
        corners = sampler.symbol_corners((63.5, 63.5), 86, angle)
        name = "turn%d" % angle
        sampled, results, output, found = symbol_case(name, symbol, table, symbol.modules, corners, seed=seed)
        check_decode(name, symbol, table, output, results, None)
        if not sampled.transpose:
            raise SystemExit("%s is not walked transposed" % name)
        summary.append((name, sampled.sample_cycles, sampled.transpose, max(r.latency for r in results)))
    return summary


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    regions = location_case()
    print("location_frame: %d regions" % regions)
    regions, candidates = wide_case()
    print("wide_frame: %d regions of %d candidates" % (regions, candidates))
    regions, candidates = left_edge_case()
    print("left_edge_frame: %d regions of %d candidates" % (regions, candidates))
    for name, cycles, transpose, latency in window_cases():
        print("%-12s sample_cycles %5d  transpose %d  locator latency %s" % (name, cycles, transpose, latency))


if __name__ == "__main__":
    main()
