#!/usr/bin/env python3
# ============================================================================
# make_cases.py   Finder bench windows and model expectations
# ============================================================================
"""Write the finder bench cases into a build folder.

Each case gives four files read by finder_tb.v with $readmemh:

* ``window_N.hex``: last column, last row, then 128 x 128 pixels in raster
  order (pixels outside the window are zero and never sent).
* ``expect_N.hex``: RESULT and CORNER0 to CORNER3 as the model gives them.
* ``tile_N.hex``: for every block (x 0 to 30, y 0 to 62, x fastest) the
  expected 256-bit ``tile_data`` and a mask of the bytes the window wrote.
* ``binary_N.hex``: the binarized window, one 128-bit word a row with
  pixel x at bit x.
* ``truth_N.hex``: the drawn symbology and module count as RESULT holds
  them, the corner tolerance in 1/16 pixel, then the four drawn corners in
  the CORNER format.

The script also holds the model to the drawn symbol of each window and to
a light background around it, runs the Data Matrix sweep of Finder
section 11 through the model, and exits non-zero when any of them misses.
"""

import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import numpy as np  # noqa: E402

import finder  # noqa: E402

# kind, drawing options, corner tolerance in modules
CASES = [
    ("qr", dict(version=1, module=4.0, angle=0.0, seed=3), 1.5),
    ("qr", dict(version=2, module=3.5, angle=15.0, seed=4), 1.5),
    ("qr", dict(version=3, module=3.0, angle=30.0, seed=5), 1.5),
    ("qr", dict(version=2, module=4.0, angle=-20.0, seed=6), 1.5),
    ("datamatrix", dict(size=24, module=3.5, seed=8), 1.5),
    ("datamatrix", dict(size=20, module=4.0, seed=1), 1.5),
    ("qr", dict(version=1, module=3.0, angle=60.0, seed=10, width=96, height=80,
                centre=(47.5, 39.5)), 1.5),
    ("blank", dict(width=64, height=48), 0.0),
    ("datamatrix", dict(size=16, module=4.0, light=210, dark=30, seed=1, noise=8), 1.5),
    ("datamatrix", dict(size=10, module=4.0, seed=0), 1.5),
    ("datamatrix", dict(size=12, module=4.0, seed=1), 1.5),
    ("datamatrix", dict(size=14, module=3.0, seed=2, noise=4), 1.5),
    ("datamatrix", dict(size=18, module=4.0, light=150, dark=100, seed=3), 1.5),
    ("qr", dict(version=3, module=3.5, angle=10.0, seed=12, noise=8), 1.5),
    # Clean upright QR windows whose data area holds false patterns. The
    # first two fill every slot before the bottom left pattern, the second
    # with its outer corner at pixel (12, 12).
    ("qr", dict(version=2, module=4.0, angle=0.0, seed=2), 0.5),
    ("qr", dict(version=2, module=4.0, angle=0.0, seed=2, centre=(61.5, 61.5),
                dark=30, light=210, shading=0), 0.5),
    ("qr", dict(version=3, module=4.0, angle=0.0, seed=12), 0.5),
    ("qr", dict(version=5, module=3.0, angle=0.0, seed=19), 0.5),
    # three false patterns that miss the QR triangle
    ("datamatrix", dict(size=24, module=3.5, seed=10), 1.5),
    # Clean upright QR windows drawn from module maps, whose data area holds
    # a dark block with as many hits as a finder pattern (version 1) or one
    # more (version 2)
    ("modules", dict(name="finder_data_block_version1"), 0.5),
    ("modules", dict(name="finder_data_block_version2"), 0.5),
    # Clean upright Data Matrix windows from module maps, in which three
    # weak QR-like patterns inside the symbol pass the triangle test
    ("modules", dict(name="finder_datamatrix_20", symbology=finder.SYMBOLOGY_DATAMATRIX), 0.5),
    ("modules", dict(name="finder_datamatrix_22", symbology=finder.SYMBOLOGY_DATAMATRIX), 0.5),
    ("modules", dict(name="finder_datamatrix_36", symbology=finder.SYMBOLOGY_DATAMATRIX), 0.5),
]

CASE_FOLDER = os.path.join(HERE, "..", "..", "cases")

# light, dark and noise amplitude of each sweep
SWEEPS = [(210, 40, 0), (210, 40, 1), (210, 40, 4), (210, 40, 8), (145, 95, 0), (145, 95, 8)]
SWEEP_WINDOWS = 40


def add_noise(window, amplitude, seed):
    """Uniform integer noise of plus or minus amplitude on every pixel."""
    generator = np.random.default_rng(seed)
    noise = generator.integers(-amplitude, amplitude + 1, size=window.shape)
    return np.clip(window.astype(int) + noise, 0, 255).astype(np.uint8)


def corner_error(result, truth, module):
    return max(math.hypot(x / 16.0 - tx, y / 16.0 - ty) / module
               for (x, y), (tx, ty) in zip(result.corners, truth))


def background_misses(name, result, truth):
    """Report dark pixels more than a pixel outside the symbol's bounding box."""
    height, width = result.binary.shape
    rows, columns = np.mgrid[0:height, 0:width]
    outside = np.ones((height, width), dtype=bool)
    if truth is not None:
        xs = [x for x, _ in truth]
        ys = [y for _, y in truth]
        outside = (columns < min(xs) - 1) | (columns > max(xs) + 1) | \
            (rows < min(ys) - 1) | (rows > max(ys) + 1)
    dark = int(result.binary[outside].sum())
    if dark:
        print(f"{name}: {dark} background pixels binarized dark")
    return 1 if dark else 0


def draw(kind, options):
    options = dict(options)
    noise = options.pop("noise", 0)
    window, corners, modules, symbology = draw_clean(kind, options)
    if noise:
        window = add_noise(window, noise, options.get("seed", 0))
    return window, corners, modules, symbology, options.get("module", 0)


def read_modules(name):
    """Outer corner (x0, y0), pitch and dark modules of a module map."""
    values = {}
    rows = []
    with open(os.path.join(CASE_FOLDER, name + ".modules")) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#") and not set(line) <= set("#."):
                continue
            if set(line) <= set("#."):
                rows.append([character == "#" for character in line])
            else:
                key, value = line.split()
                values[key] = float(value)
    if len(rows) != len(rows[0]) or any(len(row) != len(rows) for row in rows):
        raise SystemExit(f"{name}: the module map is not square")
    return values["x0"], values["y0"], values["pitch"], np.array(rows, dtype=bool)


def draw_modules(name, light=210, dark=30):
    """A 128 x 128 window in which pixel (x, y) is dark when the point (x, y)
    lies in a dark module."""
    x0, y0, pitch, modules = read_modules(name)
    window, corners = finder.render_points(modules, x0, y0, pitch, dark=dark, light=light)
    return window, corners, len(modules), pitch


def draw_clean(kind, options):
    if kind == "modules":
        window, corners, size, pitch = draw_modules(options["name"])
        options["module"] = pitch
        return window, corners, size, options.get("symbology", finder.SYMBOLOGY_QR)
    if kind == "qr":
        window, corners = finder.render_qr(**options)
        return window, corners, 17 + 4 * options["version"], finder.SYMBOLOGY_QR
    if kind == "datamatrix":
        window, corners = finder.render_datamatrix(**options)
        return window, corners, options["size"], finder.SYMBOLOGY_DATAMATRIX
    window = np.full((options["height"], options["width"]), 200, dtype=np.uint8)
    return window, None, 0, finder.SYMBOLOGY_NONE


# Slot contents driven straight into finder_geometry by geometry_tb.v:
# (count, centre x, centre y in pixels) for slots 0 to 5, each with runs
# of 21 pixels (3 pixels a module). In the first case slots 0 to 2 hold
# fewer than three hits, so the only triple of patterns is the last of the
# twenty (slots 3, 4 and 5), which the search judges in its last step. In
# the second all six are patterns, and the model chooses slots 3, 4 and 5.
GEOMETRY_CASES = [
    [(2, 20, 12), (1, 64, 12), (2, 108, 12), (9, 40, 40), (9, 100, 40), (9, 40, 100)],
    [(9, 10, 10), (9, 60, 12), (9, 118, 14), (9, 40, 40), (9, 100, 40), (9, 40, 100)],
]


def geometry_case_slots(case):
    return [finder.Slot(valid=1, anchor_x=2 * x, anchor_y=y, module=21, sum_x=2 * x * count,
                        sum_y=y * count, count=count, sum_total=21 * count)
            for count, x, y in case]


def write_geometry_cases(folder):
    """Slot inputs and the model's RESULT and corners for geometry_tb.v."""
    with open(os.path.join(folder, "geometry.hex"), "w") as stream:
        stream.write("// made by tests/unit/finder/make_cases.py\n")
        stream.write(f"{len(GEOMETRY_CASES):02x}\n")
        for number, case in enumerate(GEOMETRY_CASES):
            slots = geometry_case_slots(case)
            patterns, chosen = finder.choose_patterns(slots)
            if chosen != (3, 4, 5):
                raise SystemExit(f"geometry case {number}: the model chooses {chosen}, not slots 3, 4 and 5")
            corners, module_count = finder.finish_qr(slots, chosen)
            for slot in slots:
                stream.write(f"{slot.count:02x} {slot.sum_x:04x} {slot.sum_y:04x} {slot.sum_total:04x}\n")
            result = finder.SYMBOLOGY_QR | (len(patterns) << 4) | (module_count << 8)
            stream.write(f"{result:08x}\n")
            for x, y in corners:
                stream.write(f"{x & 0x3FFF:04x} {y & 0x3FFF:04x}\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    misses = 0
    checks = 0

    for number, (kind, options, tolerance) in enumerate(CASES):
        window, truth, modules, symbology, pitch = draw(kind, options)
        last_row = window.shape[0] - 1
        last_column = window.shape[1] - 1
        result = finder.process(window, last_column, last_row)

        # model against the drawn symbol
        checks += 1
        if result.symbology != symbology or result.module_count != modules:
            print(f"case {number}: model gives symbology {result.symbology} and "
                  f"{result.module_count} modules, drawn {symbology} and {modules}")
            misses += 1
        if truth is not None:
            checks += 1
            error = corner_error(result, truth, pitch)
            if error > tolerance:
                print(f"case {number}: corner error {error:.2f} modules")
                misses += 1
        checks += 1
        misses += background_misses(f"case {number}", result, truth)

        header = "// made by tests/unit/finder/make_cases.py\n"
        with open(os.path.join(folder, f"window_{number}.hex"), "w") as stream:
            stream.write(header)
            stream.write(f"{last_column:02x}\n{last_row:02x}\n")
            padded = np.zeros((128, 128), dtype=np.uint8)
            padded[:last_row + 1, :last_column + 1] = window
            for value in padded.flatten():
                stream.write(f"{value:02x}\n")

        with open(os.path.join(folder, f"truth_{number}.hex"), "w") as stream:
            stream.write(header)
            stream.write(f"{symbology | (modules << 8):08x}\n")
            stream.write(f"{round(16 * tolerance * pitch):08x}\n")
            for x, y in truth or [(0, 0)] * 4:
                word = (round(16 * x) & 0xFFFF) | ((round(16 * y) & 0xFFFF) << 16)
                stream.write(f"{word:08x}\n")

        registers = finder.result_registers(result)
        with open(os.path.join(folder, f"expect_{number}.hex"), "w") as stream:
            stream.write(header)
            for address in range(0x03, 0x08):
                stream.write(f"{registers[address]:08x}\n")

        with open(os.path.join(folder, f"binary_{number}.hex"), "w") as stream:
            stream.write(header)
            for row in result.binary:
                word = sum(int(bit) << x for x, bit in enumerate(row))
                stream.write(f"{word:032x}\n")
            for _ in range(128 - len(result.binary)):
                stream.write(f"{0:032x}\n")

        with open(os.path.join(folder, f"tile_{number}.hex"), "w") as stream:
            stream.write(header)
            for block_y in range(63):
                for block_x in range(31):
                    region = finder.tile_region(result.banks, block_x, block_y)
                    value, known = finder.pack_region(region)
                    stream.write(f"{value:064x}\n{known:064x}\n")

    with open(os.path.join(folder, "count.hex"), "w") as stream:
        stream.write(f"{len(CASES):02x}\n")
    write_geometry_cases(folder)

    # Data Matrix sweep
    for light, dark_level, amplitude in SWEEPS:
        found = 0
        for index in range(SWEEP_WINDOWS):
            size = 10 + 2 * (index % 9)
            module = 3.0 + index % 2
            window, truth = finder.render_datamatrix(size=size, module=module, seed=index,
                                                     light=light, dark=dark_level)
            if amplitude:
                window = add_noise(window, amplitude, 1000 + index)
            result = finder.process(window)
            name = f"sweep {light}/{dark_level} noise {amplitude}, {size} x {size} at {module:.0f} px"
            checks += 1
            if result.symbology == finder.SYMBOLOGY_DATAMATRIX and result.module_count == size \
                    and corner_error(result, truth, module) <= 1.5:
                found += 1
            else:
                print(f"{name}: symbology {result.symbology}, {result.module_count} modules")
                misses += 1
            checks += 1
            misses += background_misses(name, result, truth)
        print(f"sweep {light}/{dark_level} noise {amplitude}: "
              f"{found} of {SWEEP_WINDOWS} found with their module count")
    print(f"model checks: {checks - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
