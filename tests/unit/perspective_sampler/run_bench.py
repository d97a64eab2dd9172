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

from model import sampler  # noqa: E402

LIMIT_CYCLES = 1650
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
    # Corner sets that saturate g and h, sampled on an ordinary window
    cases.append(("collinear", 25, [(160, 160), (1600, 160), (800, 160), (320, 160)], 105, False))
    cases.append(("strong_tilt", 33, [(100, 100), (2000, 700), (2000, 1300), (100, 1900)], 106, False))
    return cases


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
        if name in ("collinear", "strong_tilt"):
            drawn = sampler.symbol_corners((63.5, 63.5), 100.0, 10, 0.0)
        window = sampler.render_window(modules, drawn, seed)
        result = sampler.sample_symbol(window, corners, size, lanes)
        registers = [(x & 0x7FF) | ((y & 0x7FF) << 16) for x, y in corners]
        table += registers
        table += [size, int(result.transpose), len(words), len(result.words),
                  0 if refusing else result.sample_cycles, int(refusing), 0, 0, 0, 0, 0, 0]
        pixels += [int(p) for p in window.flatten()]
        words += [(address << 64) | data for address, data in result.words]
        expected.append((name, size, result.transpose, result.sample_cycles,
                         result.stalls, refusing))

    with open(os.path.join(directory, "cases.hex"), "w") as handle:
        handle.write("\n".join("%08x" % value for value in table) + "\n")
    with open(os.path.join(directory, "pixels.hex"), "w") as handle:
        handle.write("\n".join("%02x" % value for value in pixels) + "\n")
    with open(os.path.join(directory, "words.hex"), "w") as handle:
        handle.write("\n".join("%019x" % value for value in words) + "\n")
    return expected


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

    lane_counts = [int(value) for value in arguments.lanes.split(",")]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        runs = list(pool.map(lambda lanes: (lanes, run_lanes(arguments.build, lanes, sources)),
                             lane_counts))

    failed = False
    print("%-5s  %-18s  %4s  %9s  %8s  %8s  %6s" %
          ("LANES", "case", "N", "transpose", "RTL", "model", "stalls"))
    for lanes, (expected, output, errors) in runs:
        if output is None:
            print("LANES=%d did not compile:\n%s" % (lanes, errors))
            failed = True
            continue
        measured = {}
        for line in output.splitlines():
            match = re.match(r"SYMBOL (\d+) cycles (\d+)", line)
            if match:
                measured[int(match.group(1))] = int(match.group(2))
            if line.startswith("ERROR"):
                print("LANES=%d %s" % (lanes, line))
        for index, (name, size, transpose, cycles, stalls, refusing) in enumerate(expected):
            rtl = measured.get(index)
            print("%-5d  %-18s  %4d  %9d  %8s  %8s  %6s" %
                  (lanes, name, size, int(transpose), rtl if rtl is not None else "missing",
                   "-" if refusing else cycles, "-" if refusing else stalls))
            if lanes == 2 and name == "n57_a15" and (rtl is None or rtl > LIMIT_CYCLES):
                print("LANES=2 n57_a15 above the limit of %d cycles" % LIMIT_CYCLES)
                failed = True
        verdict = [line for line in output.splitlines() if line.startswith("RESULT")]
        if verdict != ["RESULT PASS"]:
            print("LANES=%d %s" % (lanes, verdict[0] if verdict else "no result line"))
            if errors:
                print(errors)
            failed = True

    worst = [cycles for lanes, (expected, output, errors) in runs if lanes == 2
             for name, size, transpose, cycles, stalls, refusing in expected
             if name in ("n57_a0", "n57_a30", "n57_a45")]
    if worst:
        print("worst of 0, 30 and 45 degrees at two lanes (model): %d cycles" % max(worst))
    print("unit-perspective_sampler %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
