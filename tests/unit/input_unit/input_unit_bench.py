# ============================================================================
# input_unit_bench.py   Input unit bench scripts and result check
# ============================================================================

"""Writes the step script of a bench run and checks its log.

    python3 -m tests.unit.input_unit.input_unit_bench generate RUN DIR
    python3 -m tests.unit.input_unit.input_unit_bench check RUN DIR

The run names are those of ``RUNS``. The check exits non-zero on any
difference from the reference model.
"""

import copy
import os
import sys

import numpy as np

from model.input_unit import InputUnit, LOCATION, WINDOW

CORE_PERIOD = 8696
PIXEL_PERIOD = 20000
LIMIT_PERIOD = 2 * CORE_PERIOD

CONTROL = 0x00
EXPECTED_LINES = 0x01
REGISTER_NAMES = ["CONTROL", "EXPECTED_LINES", "STATUS", "FRAME_COUNT", "EARLY_FRAMES",
                  "LONG_LINES", "FIFO_OVERFLOWS", "DROPPED_WINDOWS", "MAX_PIXEL_INTERVAL"]


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

def random_frame(generator, width, height):
    return generator.integers(0, 1024, size=(height, width))


def random_lines(generator, widths):
    return [generator.integers(0, 1024, size=int(width)) for width in widths]


def dense_frame(lines, **options):
    """Frame step with one blank cycle between lines and four inside the frame edges."""
    options.update(hblank=1, lead=4, trail=4)
    return ("frame", lines, options)


def main_steps():
    generator = np.random.default_rng(7)
    steps = []

    # Location frames, odd width, early end with a cut line
    steps.append(("write", EXPECTED_LINES, 12))
    steps.append(("frame", random_frame(generator, 40, 12), {}))
    steps.append(("dump",))
    steps.append(("frame", random_frame(generator, 37, 12), {}))
    steps.append(("dump",))
    steps.append(("frame", random_frame(generator, 37, 9), {"cut": True}))
    steps.append(("dump",))

    # Long lines, then lines longer than the line before
    steps.append(("write", EXPECTED_LINES, 3))
    steps.append(("frame", random_frame(generator, 1290, 3), {}))
    steps.append(("dump",))
    steps.append(("write", EXPECTED_LINES, 5))
    lines = [generator.integers(0, 1024, size=width) for width in (20, 31, 25, 44, 44)]
    steps.append(("frame", lines, {}))
    steps.append(("dump",))

    # Window mode: armed, not armed, larger than 128 x 128
    steps.append(("write", CONTROL, WINDOW))
    steps.append(("write", EXPECTED_LINES, 10))
    steps.append(("frame", random_frame(generator, 20, 10), {"armed": True}))
    steps.append(("dump",))
    steps.append(("frame", random_frame(generator, 20, 10), {"armed": False}))
    steps.append(("dump",))
    steps.append(("write", EXPECTED_LINES, 130))
    steps.append(("frame", random_frame(generator, 140, 130), {"armed": True}))
    steps.append(("dump",))

    # Pixel soft reset in a window frame, then a clean frame
    steps.append(("write", EXPECTED_LINES, 10))
    steps.append(("frame", random_frame(generator, 30, 10), {"armed": True, "reset": ("pixel", 4, 11)}))
    steps.append(("dump",))
    steps.append(("frame", random_frame(generator, 30, 10), {"armed": True}))
    steps.append(("dump",))

    # Pixel soft reset in a location frame, then a clean frame
    steps.append(("write", CONTROL, LOCATION))
    steps.append(("write", EXPECTED_LINES, 12))
    steps.append(("frame", random_frame(generator, 40, 12), {"reset": ("pixel", 6, 3)}))
    steps.append(("dump",))
    steps.append(("frame", random_frame(generator, 40, 12), {}))
    steps.append(("dump",))

    # Core soft reset in a location frame, then a clean frame
    steps.append(("frame", random_frame(generator, 40, 12), {"reset": ("core", 5, 20)}))
    steps.append(("write", EXPECTED_LINES, 12))
    steps.append(("dump",))
    steps.append(("frame", random_frame(generator, 40, 12), {}))
    steps.append(("dump",))
    return steps


def interval_steps():
    generator = np.random.default_rng(11)
    steps = [("write", EXPECTED_LINES, 8)]
    for hblank in (4, 1):
        steps.append(("frame", random_frame(generator, 256, 8), {"hblank": hblank}))
        steps.append(("dump",))
    return steps


def overflow_steps():
    generator = np.random.default_rng(13)
    steps = [("write", EXPECTED_LINES, 12)]
    steps.append(("period", 40000))
    steps.append(("frame", random_frame(generator, 64, 12), {"overflow": True}))
    steps.append(("period", CORE_PERIOD))
    steps.append(("wait", 200))
    steps.append(("dump",))
    steps.append(("frame", random_frame(generator, 40, 12), {}))
    steps.append(("dump",))
    return steps


def limit_steps():
    generator = np.random.default_rng(17)
    steps = [("write", EXPECTED_LINES, 40)]

    # Location frames of 64-pixel lines
    for _ in range(2):
        steps.append(dense_frame(random_frame(generator, 64, 40)))
        steps.append(("wait", 2000))
        steps.append(("dump",))

    # One- and two-pixel lines, then one to three pixels at random
    steps.append(("write", EXPECTED_LINES, 600))
    for widths in ([1] * 600, [2] * 600, generator.integers(1, 4, size=600)):
        steps.append(dense_frame(random_lines(generator, widths)))
        steps.append(("dump",))

    # Full-width lines
    steps.append(("write", EXPECTED_LINES, 6))
    steps.append(dense_frame(random_frame(generator, 1280, 6)))
    steps.append(("dump",))

    # Window frames
    steps.append(("write", CONTROL, WINDOW))
    steps.append(("write", EXPECTED_LINES, 40))
    steps.append(dense_frame(random_frame(generator, 64, 40), armed=True))
    steps.append(("dump",))
    steps.append(("write", EXPECTED_LINES, 600))
    steps.append(dense_frame(random_lines(generator, generator.integers(1, 3, size=600)), armed=True))
    steps.append(("dump",))
    return steps


def short_line_steps():
    generator = np.random.default_rng(19)
    steps = [("write", EXPECTED_LINES, 600)]

    # Location frames of one- and two-pixel lines
    for width in (1, 2):
        steps.append(dense_frame(random_frame(generator, width, 600)))
        steps.append(("wait", 2000))
        steps.append(("dump",))

    # Window frame of one- and two-pixel lines
    steps.append(("write", CONTROL, WINDOW))
    steps.append(dense_frame(random_lines(generator, generator.integers(1, 3, size=600)), armed=True))
    steps.append(("dump",))
    return steps


RUNS = {
    "main":     {"steps": main_steps,       "core_period": CORE_PERIOD, "pixel_period": PIXEL_PERIOD},
    "interval": {"steps": interval_steps,   "core_period": CORE_PERIOD, "pixel_period": LIMIT_PERIOD},
    "overflow": {"steps": overflow_steps,   "core_period": CORE_PERIOD, "pixel_period": PIXEL_PERIOD},
    "limit":    {"steps": limit_steps,      "core_period": CORE_PERIOD, "pixel_period": LIMIT_PERIOD},
    "short":    {"steps": short_line_steps, "core_period": CORE_PERIOD, "pixel_period": PIXEL_PERIOD},
}


# ----------------------------------------------------------------------------
# Script words
# ----------------------------------------------------------------------------

def bus_word(fval, lval, data=0, armed=False, pixel_reset=False, core_reset=False):
    return (data & 0x3FF) | lval << 10 | fval << 11 | int(armed) << 12 | int(pixel_reset) << 13 | int(core_reset) << 14


def frame_words(lines, options):
    """Bus cycles of one frame, with blanking and an optional reset."""
    armed = options.get("armed", False)
    hblank = options.get("hblank", 6)
    trail = options.get("trail", hblank)
    cut = options.get("cut", False)
    reset = options.get("reset")
    words = []

    words += [bus_word(0, 0, armed=armed)] * 4
    words += [bus_word(1, 0, armed=armed)] * options.get("lead", 3)
    reset_word = None
    for number, line in enumerate(lines):
        if reset and number == reset[1]:
            reset_word = len(words) + reset[2]
        for value in line:
            words.append(bus_word(1, 1, int(value), armed))
        last = number == len(lines) - 1
        if not last:
            words += [bus_word(1, 0, armed=armed)] * hblank
        elif not cut:
            words += [bus_word(1, 0, armed=armed)] * trail
    words += [bus_word(0, 0, armed=armed)] * 8

    if reset_word is not None:
        kind = reset[0]
        words[reset_word] |= bus_word(0, 0, pixel_reset=kind == "pixel", core_reset=kind == "core")
    return words


def script_words(steps):
    words = []
    for step in steps:
        kind = step[0]
        if kind == "write":
            words.append(0x1 << 28 | step[1] << 16 | step[2])
        elif kind == "frame":
            words += frame_words(step[1], step[2])
        elif kind == "dump":
            words.append(0x2 << 28)
        elif kind == "period":
            words.append(0x3 << 28 | step[1])
        elif kind == "wait":
            words.append(0x4 << 28 | step[1])
    words.append(0xF << 28)
    return words


def generate(run, directory):
    os.makedirs(directory, exist_ok=True)
    words = script_words(RUNS[run]["steps"]())
    with open(os.path.join(directory, "script.hex"), "w") as handle:
        handle.write("// input_unit_bench.py generate %s\n" % run)
        for word in words:
            handle.write("%08x\n" % word)
    with open(os.path.join(directory, "plusargs"), "w") as handle:
        handle.write("+core_period=%d +pixel_period=%d\n" % (RUNS[run]["core_period"], RUNS[run]["pixel_period"]))


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

def read_log(path):
    """Segments of (events, registers) split at each register dump."""
    segments = []
    events = []
    cycles = []
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            cycle = int(fields[0])
            kind = fields[1]
            if kind == "X" or any(not field.isdigit() for field in fields[2:]):
                events.append(("unknown or reset activity", line.strip()))
                cycles.append(cycle)
                continue
            values = [int(field) for field in fields[2:]]
            if kind == "D":
                segments.append((events, cycles, dict(zip(REGISTER_NAMES, values))))
                events = []
                cycles = []
            elif kind == "END":
                ended = True
            else:
                events.append(log_event(kind, values))
                cycles.append(cycle)
    return segments, events, ended


def log_event(kind, values):
    if kind == "S":
        return ("start",)
    if kind == "W":
        return ("window", values[0], values[1], tuple(values[2:]))
    if kind == "L":
        return ("line_end", values[0])
    if kind == "E":
        return ("end", bool(values[0]))
    if kind == "P":
        return ("pixel", values[0], values[1], values[2], bool(values[3]))
    return ("end",) if kind == "F" else (kind,)


def spacing_errors(events, cycles):
    """Events closer than two cycles, other than a line end with a frame end."""
    errors = []
    for number in range(1, len(events)):
        gap = cycles[number] - cycles[number - 1]
        pair = (events[number - 1][0], events[number][0])
        if gap < 2 and not (gap == 0 and pair == ("line_end", "end")):
            errors.append("events %s and %s %d cycles apart at cycle %d" % (pair[0], pair[1], gap, cycles[number]))
    return errors


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def first_difference(expected, observed):
    for number, (left, right) in enumerate(zip(expected, observed)):
        if left != right:
            return "event %d: expected %s, got %s" % (number, left, right)
    if len(expected) != len(observed):
        return "expected %d events, got %d" % (len(expected), len(observed))
    return None


def check(run, directory):
    steps = RUNS[run]["steps"]()
    segments, trailing, ended = read_log(os.path.join(directory, "run.log"))
    errors = []
    if not ended:
        errors.append("log has no END line, the simulation did not finish")

    unit = InputUnit()
    expected = []
    damage = None
    overflow_pending = False
    previous = None
    segment_number = 0

    for step in steps:
        kind = step[0]
        if kind == "write":
            if step[1] == CONTROL:
                unit.mode = step[2]
            else:
                unit.expected_lines = step[2]
            continue
        if kind == "frame":
            options = step[2]
            if options.get("reset") or options.get("overflow"):
                reference = copy.deepcopy(unit)
                events = reference.frame(step[1], armed=options.get("armed", False))
                damage = (options.get("reset", ("overflow",))[0], events)
            else:
                locator_events, window_events = unit.frame(step[1], armed=options.get("armed", False))
                expected += locator_events + window_events
                if overflow_pending:
                    unit.fifo_overflows += 1
                    overflow_pending = False
            continue
        if kind != "dump":
            continue

        if segment_number >= len(segments):
            errors.append("segment %d missing from the log" % segment_number)
            break
        observed, cycles, registers = segments[segment_number]
        label = "segment %d" % segment_number
        errors += ["%s: %s" % (label, error) for error in spacing_errors(observed, cycles)]

        if damage is None:
            difference = first_difference(expected, observed)
            if difference:
                errors.append("%s: %s" % (label, difference))
            model_registers = unit.registers()
            for name, value in model_registers.items():
                if registers[name] != value:
                    errors.append("%s: %s is %d, model %d" % (label, name, registers[name], value))
            status = unit.frame_mode | int(unit.frame_open) << 1 | 1 << 3
            if registers["STATUS"] != status:
                errors.append("%s: STATUS is %d, model %d" % (label, registers["STATUS"], status))
        else:
            errors += ["%s: %s" % (label, error) for error in check_damaged(damage, expected, observed, registers, previous)]
            if damage[0] == "core":
                fresh = InputUnit()
                fresh.expected_lines = unit.expected_lines
                unit = fresh
            unit.frame_count = registers["FRAME_COUNT"]
            unit.early_frames = registers["EARLY_FRAMES"]
            unit.long_lines = registers["LONG_LINES"]
            unit.dropped_windows = registers["DROPPED_WINDOWS"]
            unit.fifo_overflows = registers["FIFO_OVERFLOWS"]
            unit.frame_open = bool(registers["STATUS"] & 2)
            unit.frame_mode = registers["STATUS"] & 1
            unit.line_open = False
            unit.forget_line_buffers()
            overflow_pending = damage[0] == "overflow"
            damage = None

        interval = registers["MAX_PIXEL_INTERVAL"]
        if run == "interval" and interval != 2:
            errors.append("%s: MAX_PIXEL_INTERVAL is %d, the limit needs 2" % (label, interval))
        if run == "main" and damage is None and interval not in (0, 2, 3):
            errors.append("%s: MAX_PIXEL_INTERVAL is %d at 50 MHz" % (label, interval))

        print("%-12s %6d events  interval %d" % (label, len(observed), interval))
        previous = registers
        expected = []
        segment_number += 1

    if trailing:
        errors.append("%d events after the last dump" % len(trailing))
    for error in errors:
        print("FAIL " + error)
    print("%s %s" % ("FAIL" if errors else "PASS", run))
    return 1 if errors else 0


def check_damaged(damage, expected, observed, registers, previous):
    """A frame hit by a reset or an overflow delivers a prefix of its events."""
    kind, (locator_events, window_events) = damage
    errors = []
    reference = expected + [event for event in locator_events + window_events if event[0] != "end"]
    body = [event for event in observed if event[0] != "end"]
    if body != reference[:len(body)]:
        errors.append("events are not a prefix of the frame: %s" % first_difference(reference[:len(body)], body))
    if len(body) == 0 or len(body) == len(reference):
        errors.append("the %s did not land inside the frame (%d of %d events)" % (kind, len(body), len(reference)))

    ends = [event for event in observed if event[0] == "end"]
    if kind == "pixel":
        if not ends or observed[-1] not in (("end", True), ("end",)):
            errors.append("no early frame end after the pixel soft reset")
        for name in ("FRAME_COUNT", "EARLY_FRAMES"):
            if registers[name] != previous[name] + 1:
                errors.append("%s went from %d to %d" % (name, previous[name], registers[name]))
    elif kind == "core":
        for name in ("FRAME_COUNT", "EARLY_FRAMES", "LONG_LINES", "FIFO_OVERFLOWS", "DROPPED_WINDOWS", "CONTROL"):
            if registers[name] != 0:
                errors.append("%s is %d after the core soft reset" % (name, registers[name]))
    elif kind == "overflow":
        if ends:
            errors.append("the overflowed frame was ended before the next frame start")
        if not registers["STATUS"] & 2:
            errors.append("no frame open after the overflow")
    return errors


if __name__ == "__main__":
    command, run_name, folder = sys.argv[1:4]
    if command == "generate":
        generate(run_name, folder)
        sys.exit(0)
    sys.exit(check(run_name, folder))
