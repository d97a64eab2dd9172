#!/usr/bin/env python3
# ============================================================================
# run_bench.py   Perspective sampler unit bench against the model
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import codeword_reader, rs, sampler, symbols  # noqa: E402

LIMIT_CYCLES = 1650
POSITION_ERROR = 1.7
BENCH = os.path.join(ROOT, "tests", "unit", "perspective_sampler", "tb_perspective_sampler.v")
SOURCES = [
    "rtl/perspective_sampler.v",
    "rtl/sampler_setup.v",
    "rtl/sampler_projection.v",
    "rtl/sampler_reciprocal_table.v",
    "rtl/sampler_group_register.v",
    "rtl/sampler_planner.v",
    "rtl/sampler_interpolator.v",
    "rtl/sampler_gather.v",
    "rtl/clock_gate.v",
    "tests/models/kit_cells.v",
]

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Side in pixels chosen so that the turned symbol stays inside the window
ANGLES = [(0, 116.0), (15, 98.0), (30, 86.0), (45, 82.0), (60, 86.0), (90, 116.0), (270, 116.0)]


def case_list():
    """(name, size, corners, seed, refusing port) of every symbol."""
    cases = []
    for angle, side in ANGLES:
        corners = sampler.symbol_corners((63.5, 63.5), side, angle, tilt=0.05)
        cases.append(("n57_a%d" % angle, 57, corners, angle + 1, False))
    cases.append(("n21_a15", 21, sampler.symbol_corners((60.0, 66.0), 90.0, 15, 0.04), 101, False))
    cases.append(("n64_a0", 64, sampler.symbol_corners((63.5, 63.5), 120.0, 0, 0.02), 102, False))
    cases.append(("n8_a200", 8, sampler.symbol_corners((50.0, 70.0), 40.0, 200, 0.1), 103, False))
    cases.append(("n57_a15_refusing", 57, sampler.symbol_corners((63.5, 63.5), 98.0, 15, 0.05), 104, True))
    # A 3 : 1 trapezoid, then corner sets that saturate g and h, sampled
    # on an ordinary window. The last one takes X and Y to 0.99 of their
    # range.
    cases.append(("strong_tilt", 33, [(100, 100), (2000, 700), (2000, 1300), (100, 1900)], 106, False))
    cases.append(("collinear", 25, [(160, 160), (1600, 160), (800, 160), (320, 160)], 105, False))
    cases.append(("steep_tilt", 33, [(100, 100), (2000, 850), (2000, 1150), (100, 1900)], 107, False))
    cases.append(("collinear_wide", 64, [(0, 0), (2047, 2047), (1024, 1024), (2040, 2040)], 109, False))
    # Corner weights 1 to 6.8, where W passes its upper clamp at positions
    # inside the window
    deep = [tuple(int(round(value)) for value in corner) for corner in view_corners(2.9, 242.0)]
    cases.append(("deep_view", 64, deep, 110, False))
    for name, (depth, span, far) in VIEWS.items():
        corners = [tuple(int(round(value)) for value in corner) for corner in view_corners(depth, span)]
        if far:
            corners = corners[2:] + corners[:2]
        cases.append((name, 21, corners, 108, False))
    return cases


# ----------------------------------------------------------------------------
# Views of a QR version 1 symbol
# ----------------------------------------------------------------------------

# Drawn through (10 + span u, 10 + span v) / (1 + depth u + depth v) in
# pixels. A far view lists the corners from the deepest one and draws the
# symbol turned by half a turn, so that the listing reads it upright.
VIEWS = {
    "view_12": (1.2, 242.0, False),
    "view_12_far": (1.2, 242.0, True),
    "view_08": (0.8, 200.0, False),
}


def view_corners(depth, span):
    """Drawn corners in 1/16 pixel, unrounded."""
    corners = []
    for u, v in ((0, 0), (1, 0), (1, 1), (0, 1)):
        weight = 1.0 + depth * u + depth * v
        corners.append((16.0 * (10.0 + span * u) / weight, 16.0 * (10.0 + span * v) / weight))
    return corners


def view_symbol():
    return symbols.qr_symbol(1, "M", mask=3, seed=7)


def view_modules(name):
    """Module matrix as drawn."""
    modules = view_symbol().modules
    return modules[::-1, ::-1] if VIEWS[name][2] else modules


def exact_mapping(corners, size):
    """Positions in 1/16 pixel of every module centre, from the corner fields."""
    x = [float(corner[0]) for corner in corners]
    y = [float(corner[1]) for corner in corners]
    dx1, dx2, dx3 = x[1] - x[2], x[3] - x[2], x[0] - x[1] + x[2] - x[3]
    dy1, dy2, dy3 = y[1] - y[2], y[3] - y[2], y[0] - y[1] + y[2] - y[3]
    determinant = dx1 * dy2 - dx2 * dy1
    g = (dx3 * dy2 - dx2 * dy3) / determinant
    h = (dx1 * dy3 - dx3 * dy1) / determinant
    centres = (np.arange(size) + 0.5) / size
    v, u = np.meshgrid(centres, centres, indexing="ij")
    weight = 1.0 + g * u + h * v
    column_x = x[1] - x[0] + g * x[1]
    row_x = x[3] - x[0] + h * x[3]
    column_y = y[1] - y[0] + g * y[1]
    row_y = y[3] - y[0] + h * y[3]
    return ((x[0] + column_x * u + row_x * v) / weight,
            (y[0] + column_y * u + row_y * v) / weight, g, h)


def promised(corners):
    """True for a convex view whose corner weights lie within 4 : 1.

    The weight of a corner is the area of the triangle of the other three.
    """
    def area(a, b, c):
        return ((b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])) / 2.0
    weights = [area(*[corners[k] for k in range(4) if k != corner]) for corner in range(4)]
    if not (all(weight > 0 for weight in weights) or all(weight < 0 for weight in weights)):
        return False
    magnitudes = [abs(weight) for weight in weights]
    return max(magnitudes) < 4 * min(magnitudes)


def check_mapping(index, size, corners, transpose, setups, positions):
    """Problems of g, h and the lane positions against the exact mapping."""
    problems = []
    true_x, true_y, g, h = exact_mapping(corners, size)
    measured = setups.get(index)
    if measured is None:
        problems.append("no coefficients")
    else:
        for label, value, exact in (("g", measured[0], g), ("h", measured[1], h)):
            if abs(value - exact * 65536) >= 1:
                problems.append("%s = %d, exact %.1f" % (label, value, exact * 65536))

    seen = positions.get(index, {})
    if len(seen) != size * size:
        problems.append("%d of %d positions" % (len(seen), size * size))
    worst = 0.0
    for (i, j), (x, y) in seen.items():
        row, column = (j, i) if transpose else (i, j)
        worst = max(worst, abs(x - true_x[row, column]), abs(y - true_y[row, column]))
    if worst > POSITION_ERROR:
        problems.append("position %.2f of 1/16 pixel from the exact mapping" % worst)
    return problems, worst


def check_reading(words, size, transpose):
    """Problems of the stored grid of a view as the reader would read it."""
    problems = []
    symbol = view_symbol()
    grid = [0] * 512
    for address, data in words:
        grid[address] = data
    stored = codeword_reader.stored_from_words(grid)
    settings = codeword_reader.Settings.from_table(codeword_reader.QR, symbol.block_table, mask=symbol.mask)
    wrong = sum(int(codeword_reader.sample_at(stored, transpose, row, column) < settings.threshold)
                != int(symbol.modules[row, column]) for row in range(size) for column in range(size))
    if wrong:
        problems.append("%d modules read wrong" % wrong)

    codewords, overrun = codeword_reader.read_symbol(stored, size, transpose, settings)
    sent = [codeword.data for codeword in codewords]
    expected = [value for block in symbol.blocks for value in block]
    misread = sum(a != b for a, b in zip(sent, expected)) + abs(len(sent) - len(expected))
    output, results, registers = rs.decode_stream([rs.Block(sent, settings.check, rs.QR_FIELD, 0, True)])
    data = [value for block in symbol.blocks for value in block[:-settings.check]]
    if misread or not results[0].correctable or [byte for byte, _ in output] != data:
        problems.append("%d of %d codewords read wrong, block %s" %
                        (misread, len(expected), "corrected" if results[0].correctable else "uncorrectable"))
    return problems


def write_cases(directory, lanes):
    """Write the case tables and return the expected figures per case."""
    os.makedirs(directory, exist_ok=True)
    table = []
    pixels = []
    words = []
    expected = []
    for index, (name, size, corners, seed, refusing) in enumerate(case_list()):
        generator = np.random.default_rng(seed)
        modules = generator.integers(0, 2, (size, size))
        drawn = corners
        if name in ("collinear", "strong_tilt", "steep_tilt", "collinear_wide", "deep_view"):
            drawn = sampler.symbol_corners((63.5, 63.5), 100.0, 10, 0.0)
        if name in VIEWS:
            modules = view_modules(name)
            drawn = view_corners(*VIEWS[name][:2])
        window = sampler.render_window(modules, drawn, seed)
        result = sampler.sample_symbol(window, corners, size, lanes)
        registers = [(x & 0x7FF) | ((y & 0x7FF) << 16) for x, y in corners]
        table += registers
        table += [size, int(result.transpose), len(words), len(result.words),
                  0 if refusing else result.sample_cycles, int(refusing), int(promised(corners)),
                  0, 0, 0, 0, 0]
        pixels += [int(p) for p in window.flatten()]
        words += [(address << 64) | data for address, data in result.words]
        expected.append((name, size, corners, result.transpose, result.sample_cycles,
                         result.stalls, refusing, result.words))

    with open(os.path.join(directory, "cases.hex"), "w") as handle:
        handle.write("\n".join("%08x" % value for value in table) + "\n")
    with open(os.path.join(directory, "pixels.hex"), "w") as handle:
        handle.write("\n".join("%02x" % value for value in pixels) + "\n")
    with open(os.path.join(directory, "words.hex"), "w") as handle:
        handle.write("\n".join("%019x" % value for value in words) + "\n")
    return expected


# ----------------------------------------------------------------------------
# Format sweep
# ----------------------------------------------------------------------------

def sweep_corners(generator, extreme):
    """Corners of one random view, or of one with weights near 4 : 1."""
    if not extreme:
        return [tuple(int(value) for value in generator.integers(0, 2032, 2)) for _ in range(4)]
    first, second, last = (generator.uniform(0, 2031, 2) for _ in range(3))
    ratio = 4.0 * (1.0 - 1e-3 * generator.random())
    weights = [(1, ratio, ratio, 1), (1, (1 + ratio) / 2, ratio, (1 + ratio) / 2)][generator.integers(0, 2)]
    third = (weights[1] * second + weights[3] * last - weights[0] * first) / weights[2]
    corners = [tuple(int(round(value)) for value in point) for point in (first, second, third, last)]
    turn = int(generator.integers(0, 4))
    corners = corners[turn:] + corners[:turn]
    if generator.random() < 0.5:
        corners = corners[:1] + corners[:0:-1]
    return corners


def sweep_views(count, seed):
    """Model values of views within 4 : 1 against the RTL formats."""
    generator = np.random.default_rng(seed)
    problems = []
    worst = 0.0
    for index in range(count):
        corners = sweep_corners(generator, index % 2 == 1)
        while not promised(corners) or min(min(corner) for corner in corners) < 0 \
                or max(max(corner) for corner in corners) > 2031:
            corners = sweep_corners(generator, index % 2 == 1)
        size = int(generator.choice([8, 21, 33, 57, 64]))
        coefficients = sampler.setup(corners, size)
        true_x, true_y, g, h = exact_mapping(corners, size)
        steps = coefficients.inner[:2] + coefficients.outer[:2]
        exact = (g * 65536, h * 65536)
        if not all(-0.75 * 65536 < value < 3 * 65536 and abs(value - target) < 1
                   for value, target in zip(coefficients.perspective, exact)) \
                or max(abs(value) for value in steps) >= 1 << 21:
            problems.append("sweep %s: g, h %s, steps %s" % (corners, coefficients.perspective, steps))
            continue
        for i in range(size):
            for j in range(size):
                x_homogeneous, y_homogeneous, w_homogeneous = sampler.homogeneous(coefficients, i, j)
                if max(abs(x_homogeneous), abs(y_homogeneous)) >= 1 << 28 \
                        or not size << 14 < w_homogeneous < size << 18:
                    problems.append("sweep %s: (X, Y, W) %d %d %d" %
                                    (corners, x_homogeneous, y_homogeneous, w_homogeneous))
                x, y = sampler.project(x_homogeneous, y_homogeneous, w_homogeneous)
                row, column = (j, i) if coefficients.transpose else (i, j)
                worst = max(worst, abs(x - true_x[row, column]), abs(y - true_y[row, column]))
    if worst > POSITION_ERROR:
        problems.append("sweep position %.2f of 1/16 pixel from the exact mapping" % worst)
    return problems, worst


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run_lanes(build, lanes, sources):
    directory = os.path.join(build, "lanes%d" % lanes)
    expected = write_cases(directory, lanes)
    binary = os.path.join(directory, "bench.vvp")
    compile_command = ["iverilog", "-g2005", "-I", ROOT, "-o", binary,
                       "-P", "tb_perspective_sampler.LANES=%d" % lanes,
                       "-P", "tb_perspective_sampler.CASES=%d" % len(expected),
                       BENCH] + [os.path.join(ROOT, s) for s in sources]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    if compiled.returncode != 0:
        return expected, None, compiled.stdout + compiled.stderr
    simulated = subprocess.run(["vvp", "-n", binary, "+cases=" + directory + "/"],
                               capture_output=True, text=True, timeout=3600)
    return expected, simulated.stdout, simulated.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "sampler"))
    parser.add_argument("--lanes", default="1,2,3,4")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--rtl", default=None,
                        help="directory that replaces rtl/ for the sampler sources")
    arguments = parser.parse_args()

    sources = list(SOURCES)
    if arguments.rtl:
        sources = [os.path.join(os.path.abspath(arguments.rtl), os.path.basename(s))
                   if s.startswith("rtl/sampler") or s.startswith("rtl/perspective") else s
                   for s in sources]

    problems, worst = sweep_views(400, 5)
    for problem in problems:
        print(problem)
    print("model sweep of 400 views within 4 : 1, worst position %.2f of 1/16 pixel" % worst)

    lane_counts = [int(value) for value in arguments.lanes.split(",")]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        runs = list(pool.map(lambda lanes: (lanes, run_lanes(arguments.build, lanes, sources)),
                             lane_counts))

    failed = bool(problems)
    print("%-5s  %-18s  %4s  %9s  %8s  %8s  %6s" %
          ("LANES", "case", "N", "transpose", "RTL", "model", "stalls"))
    for lanes, (expected, output, errors) in runs:
        if output is None:
            print("LANES=%d did not compile:\n%s" % (lanes, errors))
            failed = True
            continue
        measured = {}
        worst_position = 0.0
        setups = {}
        positions = {}
        for line in output.splitlines():
            match = re.match(r"SYMBOL (\d+) cycles (\d+)", line)
            if match:
                measured[int(match.group(1))] = int(match.group(2))
            match = re.match(r"SETUP (\d+) g (-?\d+) h (-?\d+)", line)
            if match:
                setups[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            match = re.match(r"POSITION (\d+) (\d+) (\d+) (\d+) (\d+)", line)
            if match:
                index, row, column, x, y = (int(value) for value in match.groups())
                positions.setdefault(index, {})[(row, column)] = (x, y)
            if line.startswith("ERROR"):
                print("LANES=%d %s" % (lanes, line))
        for index, (name, size, corners, transpose, cycles, stalls, refusing, words) in enumerate(expected):
            problems = []
            if promised(corners):
                found, worst = check_mapping(index, size, corners, transpose, setups, positions)
                problems += found
                worst_position = max(worst_position, worst)
            if name in VIEWS:
                problems += check_reading(words, size, transpose)
                if not problems:
                    print("LANES=%d %s g %d h %d, position within %.2f of 1/16 pixel, read without error" %
                          ((lanes, name) + setups[index] + (worst,)))
            for problem in problems:
                print("LANES=%d %s %s" % (lanes, name, problem))
            failed = failed or bool(problems)
            rtl = measured.get(index)
            print("%-5d  %-18s  %4d  %9d  %8s  %8s  %6s" %
                  (lanes, name, size, int(transpose), rtl if rtl is not None else "missing",
                   "-" if refusing else cycles, "-" if refusing else stalls))
            if lanes == 2 and name == "n57_a15" and (rtl is None or rtl > LIMIT_CYCLES):
                print("LANES=2 n57_a15 above the limit of %d cycles" % LIMIT_CYCLES)
                failed = True
        print("LANES=%d worst position of the views within 4 : 1, %.2f of 1/16 pixel (limit %.1f)" %
              (lanes, worst_position, POSITION_ERROR))
        verdict = [line for line in output.splitlines() if line.startswith("RESULT")]
        if verdict != ["RESULT PASS"]:
            print("LANES=%d %s" % (lanes, verdict[0] if verdict else "no result line"))
            if errors:
                print(errors)
            failed = True

    worst = [cycles for lanes, (expected, output, errors) in runs if lanes == 2
             for name, size, corners, transpose, cycles, stalls, refusing, words in expected
             if name in ("n57_a0", "n57_a30", "n57_a45")]
    if worst:
        print("worst of 0, 30 and 45 degrees at two lanes (model): %d cycles" % max(worst))
    print("unit-perspective_sampler %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
