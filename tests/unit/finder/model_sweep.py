#!/usr/bin/env python3
# ============================================================================
# model_sweep.py   Finder model over clean QR and Data Matrix windows
# ============================================================================
"""Count the clean windows that the finder model reads right.

A QR window is right when the model gives QR, the drawn module count and
every corner within half a module of the drawn one, and a placed Data
Matrix window when it gives Data Matrix with the same bounds. Rendered
Data Matrix windows are counted when the model reports them as QR.
Placed windows are point-sampled in random positions. Run from the
project root: python3 tests/unit/finder/model_sweep.py
"""

import math
import os
import sys
from concurrent.futures import ProcessPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import numpy as np  # noqa: E402

import finder  # noqa: E402

SPAN = 124


def qr_right(case):
    version, module, angle, seed = case
    window, truth = finder.render_qr(version=version, module=module, angle=angle, seed=seed)
    result = finder.process(window)
    error = max(math.hypot(x / 16.0 - tx, y / 16.0 - ty) / module
                for (x, y), (tx, ty) in zip(result.corners, truth))
    return (result.symbology == finder.SYMBOLOGY_QR and result.module_count == 17 + 4 * version
            and error <= 0.5)


def placed_right(seed):
    """Outcome of a placed window (finder.placed_qr): 'right', 'none' (no
    QR), 'count' (a wrong module count) or 'corner' (a corner more than
    half a module off), or None when the drawn version does not fit."""
    placed = finder.placed_qr(seed)
    if placed is None:
        return None
    window, truth, version, pitch = placed
    result = finder.process(window)
    if result.symbology != finder.SYMBOLOGY_QR:
        return "none"
    if result.module_count != 17 + 4 * version:
        return "count"
    error = max(math.hypot(x / 16.0 - tx, y / 16.0 - ty) / pitch
                for (x, y), (tx, ty) in zip(result.corners, truth))
    return "right" if error <= 0.5 else "corner"


PLACED_SEEDS = 6000


def datamatrix_as_qr(case):
    size, module, angle, seed = case
    window, _ = finder.render_datamatrix(size=size, module=module, angle=angle, seed=seed)
    return finder.process(window).symbology == finder.SYMBOLOGY_QR


def datamatrix_right(case):
    """A placed Data Matrix window (placed_datamatrix) is right when the
    model gives Data Matrix, the drawn module count and every corner within
    half a module of the drawn one. Returns its symbology when it is not."""
    size, seed = case
    window, truth, pitch = placed_datamatrix(size, seed)
    result = finder.process(window)
    error = max(math.hypot(x / 16.0 - tx, y / 16.0 - ty) / pitch
                for (x, y), (tx, ty) in zip(result.corners, truth))
    if result.symbology == finder.SYMBOLOGY_DATAMATRIX and result.module_count == size \
            and error <= 0.5:
        return "right"
    return "QR" if result.symbology == finder.SYMBOLOGY_QR else "other"


def placed_datamatrix(size, seed):
    """Upright Data Matrix window drawn by render_points with two modules of
    margin in a random position. Symbols of 32 and 36 modules have four data
    regions, each with its own solid and alternating edges."""
    generator = np.random.default_rng(1000 * size + seed)
    if size >= 32:
        half = size // 2
        modules = np.zeros((size, size), dtype=np.uint8)
        for region in range(4):
            row, column = half * (region // 2), half * (region % 2)
            modules[row:row + half, column:column + half] = \
                finder.datamatrix_modules(half, 4 * seed + region)
    else:
        modules = finder.datamatrix_modules(size, seed)
    largest = {32: 3.6, 36: 3.2}.get(size, 5.0)
    pitch = generator.uniform(3.0, min(largest, finder.WINDOW_SIZE / (size + 4.0)))
    x0 = generator.uniform(2 * pitch, finder.WINDOW_SIZE - (size + 2) * pitch)
    y0 = generator.uniform(2 * pitch, finder.WINDOW_SIZE - (size + 2) * pitch)
    window, truth = finder.render_points(modules, x0, y0, pitch)
    return window, truth, pitch


def fits(side, angle):
    turn = math.radians(angle)
    return side * (abs(math.cos(turn)) + abs(math.sin(turn))) <= SPAN


QR_SETS = [
    ("versions 2 and 3 at 4 pixels a module, seeds 0 to 59",
     [(v, 4.0, 0.0, s) for v in (2, 3) for s in range(60)]),
    ("versions 4 and 5 at 3 pixels a module, seeds 0 to 59",
     [(v, 3.0, 0.0, s) for v in (4, 5) for s in range(60)]),
    ("versions 1 to 5 at 3 to 4.5 pixels a module, seeds 60 to 109",
     [(v, m, 0.0, s) for v in range(1, 6) for m in (3.0, 3.5, 4.0, 4.5) for s in range(60, 110)
      if fits((17 + 4 * v) * m, 0.0)]),
    ("versions 1 to 4 at 3 to 4 pixels a module, turned by -45 to 60 degrees, seeds 0 to 19",
     [(v, m, a, s) for v in range(1, 5) for m in (3.0, 3.5, 4.0)
      for a in (-45, -30, -15, 15, 30, 45, 60) for s in range(20) if fits((17 + 4 * v) * m, a)]),
]

PLACED_DATAMATRIX_SETS = [
    ("10 x 10 to 26 x 26 at 3 to 5 pixels a module, seeds 0 to 299",
     [(size, s) for size in range(10, 27, 2) for s in range(300)]),
    ("32 x 32 at 3 to 3.6 and 36 x 36 at 3 to 3.2 pixels a module, four data regions, "
     "seeds 0 to 299", [(size, s) for size in (32, 36) for s in range(300)]),
]

DATAMATRIX_SET = [(size, m, a, s) for size in range(12, 27, 2) for m in (3.0, 4.0) for a in (0.0, 3.0)
                  for s in range(20) if size * m <= SPAN]


def main():
    with ProcessPoolExecutor(4) as pool:
        for name, cases in QR_SETS:
            right = sum(pool.map(qr_right, cases, chunksize=8))
            print(f"QR {name}: {right} of {len(cases)} right")
        outcomes = [outcome for outcome in pool.map(placed_right, range(PLACED_SEEDS), chunksize=16)
                    if outcome is not None]
        print(f"QR versions 1 to 4, upright, point-sampled at 3 pixels a module or more in random "
              f"positions, seeds 0 to {PLACED_SEEDS - 1}: {outcomes.count('right')} of "
              f"{len(outcomes)} right, {outcomes.count('none')} without QR, "
              f"{outcomes.count('count')} with a wrong module count, "
              f"{outcomes.count('corner')} with a corner over half a module off")
        for name, cases in PLACED_DATAMATRIX_SETS:
            outcomes = list(pool.map(datamatrix_right, cases, chunksize=8))
            print(f"Data Matrix, upright, point-sampled in random positions, {name}: "
                  f"{outcomes.count('right')} of {len(cases)} right, {outcomes.count('QR')} "
                  f"reported as QR")
        as_qr = sum(pool.map(datamatrix_as_qr, DATAMATRIX_SET, chunksize=8))
        print(f"Data Matrix, 12 to 26 modules at 3 and 4 pixels, upright and turned by 3 degrees, "
              f"seeds 0 to 19: {as_qr} of {len(DATAMATRIX_SET)} reported as QR")


if __name__ == "__main__":
    main()
