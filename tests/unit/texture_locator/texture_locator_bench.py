# ============================================================================
# texture_locator_bench.py   Texture locator bench script and check
# ============================================================================

"""Writes the step script of the locator bench and checks its log.

    python3 -m tests.unit.texture_locator.texture_locator_bench generate RUN DIR
    python3 -m tests.unit.texture_locator.texture_locator_bench check RUN DIR

RUN is ``frames`` (six small frames) or ``full`` (one 1280 x 960 frame).

The input unit and the locator run together from the sensor bus. After
each frame every locator register is compared with the model.
"""

import os
import sys

import numpy as np

from model.input_unit import InputUnit
from model.texture_locator import TextureLocator, render_review_frame
from tests.unit.input_unit.input_unit_bench import CORE_PERIOD, PIXEL_PERIOD, frame_words

INPUT = 2
LOCATOR = 3
EXPECTED_LINES = 0x01
STATUS = 0x00
THRESHOLDS = {0x01: "magnitude_low", 0x02: "magnitude_high", 0x03: "score_min"}
INPUT_NAMES = ["CONTROL", "EXPECTED_LINES", "STATUS", "FRAME_COUNT", "EARLY_FRAMES",
               "LONG_LINES", "FIFO_OVERFLOWS", "DROPPED_WINDOWS", "MAX_PIXEL_INTERVAL"]


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def patch_frame(width, height, cells, seed):
    """Background with 8 x 8 checkerboard patches of 2-pixel squares at the given cells."""
    generator = np.random.default_rng(seed)
    frame = np.full((height, width), 600, dtype=np.int64) + generator.integers(-6, 7, size=(height, width))
    rows, columns = np.indices((8, 8))
    checker = np.where(((rows // 2) + (columns // 2)) % 2 == 1, 120, 700)
    for cell_x, cell_y in cells:
        block = frame[8 * cell_y:8 * cell_y + 8, 8 * cell_x:8 * cell_x + 8]
        block[:] = checker[:block.shape[0], :block.shape[1]]
    return frame


def frames_steps():
    result = [("write", INPUT, EXPECTED_LINES, 64)]

    # Review case: code block beside a thin line
    review = render_review_frame()
    result.append(("frame", review, {}, {"code": (24, 10, 44), "line": 150}))
    result.append(("dump",))

    # Early end with a cut last line, then a frame while done is still set
    early = render_review_frame(seed=2, block=(100, 20), line_x=40)[:42]
    lines = list(early[:-1]) + [early[-1][:100]]
    result.append(("write", LOCATOR, STATUS, 1))
    result.append(("frame", lines, {"cut": True}, None))
    result.append(("dump",))
    result.append(("frame", render_review_frame(seed=4), {}, None))
    result.append(("dump",))

    # Full frame after the early end
    result.append(("write", LOCATOR, STATUS, 1))
    full = render_review_frame(seed=3, block=(180, 16), line_x=60)
    result.append(("frame", full, {}, {"code": (180, 16, 44), "line": 60}))
    result.append(("dump",))

    # More candidate regions than the table holds
    result.append(("write", LOCATOR, STATUS, 1))
    cells = [(3 * k + 1, row) for row in (1, 5) for k in range(10)]
    result.append(("frame", patch_frame(256, 64, cells, 5), {}, None))
    result.append(("dump",))

    # Full line width, other thresholds, bottom cell row scored at the frame end
    result.append(("write", LOCATOR, STATUS, 1))
    result.append(("write", LOCATOR, 0x01, 100))
    result.append(("write", LOCATOR, 0x02, 400))
    result.append(("write", LOCATOR, 0x03, 10))
    result.append(("write", INPUT, EXPECTED_LINES, 20))
    cells = [(x, y) for x in (150, 152, 155, 157, 158, 159) for y in (0, 1, 2)] + [(0, 1), (1, 1)]
    result.append(("frame", patch_frame(1280, 20, cells, 6), {}, None))
    result.append(("dump",))

    # Core soft reset in mid-frame; the next frame must not read stale HIST
    result.append(("write", LOCATOR, STATUS, 1))
    result.append(("write", INPUT, EXPECTED_LINES, 64))
    result.append(("frame", render_review_frame(seed=11), {"reset": ("core", 30, 5)}, None))
    result.append(("write", INPUT, EXPECTED_LINES, 64))
    result.append(("dump",))
    review = render_review_frame(seed=12, block=(90, 12), line_x=200)
    result.append(("frame", review, {}, {"code": (90, 12, 44), "line": 200}))
    result.append(("dump",))
    return result


def full_steps():
    """One sensor frame with two code blocks, two lines and a corner cell."""
    frame = render_review_frame(width=1280, height=960, seed=8, block=(600, 400), line_x=300)
    frame[896:960, 1024:1280] = render_review_frame(seed=9)
    frame[952:960, 1272:1280] = patch_frame(8, 8, [(0, 0)], 10)
    return [("frame", frame, {}, None), ("dump",)]


RUNS = {"frames": frames_steps, "full": full_steps}


# ----------------------------------------------------------------------------
# Script and log
# ----------------------------------------------------------------------------

def script_words(step_list):
    words = []
    for step in step_list:
        if step[0] == "write":
            words.append(0x1 << 28 | int(step[1] == LOCATOR) << 24 | step[2] << 16 | step[3])
        elif step[0] == "frame":
            words += frame_words(step[1], step[2])
        elif step[0] == "dump":
            words.append(0x2 << 28)
    words.append(0xF << 28)
    return words


def generate(run, directory):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "script.hex"), "w") as handle:
        handle.write("// texture_locator_bench.py generate %s\n" % run)
        for word in script_words(RUNS[run]()):
            handle.write("%08x\n" % word)
    with open(os.path.join(directory, "plusargs"), "w") as handle:
        handle.write("+core_period=%d +pixel_period=%d\n" % (CORE_PERIOD, PIXEL_PERIOD))


def read_dumps(path):
    dumps = []
    problems = []
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[1] == "END":
                ended = True
            elif fields[1] == "D" and all(field.isdigit() for field in fields[2:]):
                values = [int(field) for field in fields[2:]]
                dumps.append((dict(zip(INPUT_NAMES, values[:9])), values[9:]))
            else:
                problems.append(line.strip())
    return dumps, problems, ended


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def review_errors(regions, case):
    """Only the code block may become a candidate region."""
    left, top, size = case["code"]
    line_cell = case["line"] >> 3
    errors = []
    if not regions:
        errors.append("the code block gave no region")
    for region in regions:
        if region["x0"] <= line_cell <= region["x1"]:
            errors.append("region %s covers the line" % region)
        if region["x0"] < (left >> 3) - 1 or region["x1"] > (left + size) >> 3 \
                or region["y0"] < (top >> 3) - 1 or region["y1"] > (top + size) >> 3:
            errors.append("region %s lies outside the code block" % region)
    return errors


def check(run, directory):
    dumps, problems, ended = read_dumps(os.path.join(directory, "run.log"))
    errors = ["log line: " + problem for problem in problems]
    if not ended:
        errors.append("log has no END line, the simulation did not finish")

    unit = InputUnit()
    locator = TextureLocator()
    number = 0
    case = None
    for step in RUNS[run]():
        if step[0] == "write":
            if step[1] == INPUT:
                unit.expected_lines = step[3]
            elif step[2] == STATUS:
                locator.clear_done()
            else:
                setattr(locator, THRESHOLDS[step[2]], step[3])
        elif step[0] == "frame" and step[2].get("reset"):
            unit = InputUnit()
            locator = TextureLocator()
        elif step[0] == "frame":
            locator.process(unit.frame(step[1])[0])
            case = step[3]
        elif step[0] == "dump":
            if number >= len(dumps):
                errors.append("dump %d missing from the log" % number)
                break
            registers, observed = dumps[number]
            expected = locator.registers()
            for address in range(48):
                value = expected.get(address, 0)
                if observed[address] != value:
                    errors.append("frame %d: locator register 0x%02x is 0x%x, model 0x%x"
                                  % (number, address, observed[address], value))
            if registers["EARLY_FRAMES"] != unit.early_frames:
                errors.append("frame %d: EARLY_FRAMES %d, model %d" % (number, registers["EARLY_FRAMES"], unit.early_frames))
            if case:
                errors += ["frame %d: %s" % (number, error) for error in review_errors(locator.regions, case)]
            print("frame %d  status 0x%03x  candidates %3d  regions %s" % (
                number, observed[0], observed[4],
                " ".join("(%d-%d, %d-%d)" % (r["x0"], r["x1"], r["y0"], r["y1"]) for r in locator.regions)))
            number += 1
            case = None

    for error in errors:
        print("FAIL " + error)
    print("%s %s" % ("FAIL" if errors else "PASS", run))
    return 1 if errors else 0


if __name__ == "__main__":
    command, run_name, folder = sys.argv[1:4]
    if command == "generate":
        generate(run_name, folder)
        sys.exit(0)
    sys.exit(check(run_name, folder))
