# ============================================================================
# sampler.py   Bit-accurate model of the perspective sampler
# ============================================================================

"""Bit-accurate model of the perspective sampler.

The integer arithmetic below is the arithmetic of the sampler RTL. Every
value that leaves the unit (grid words, write order, transpose flag and
SAMPLE_CYCLES) is reproduced exactly. Coordinates are in 1/16 pixel with
pixel (x, y) of the window centred at (16 x, 16 y).
Corner 0 is the outer corner of module (0, 0), corner 1 ends row 0,
corner 2 is opposite corner 0 and corner 3 ends column 0.
"""

from collections import namedtuple
from fractions import Fraction

import numpy as np

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

WINDOW = 128
COORDINATE_MAX = 2047
POSITION_MAX = 2031
SIZE_MIN = 8
SIZE_MAX = 64
LANES_MAX = 4

STEP_FRACTION = 8
PERSPECTIVE_FRACTION = 16
PERSPECTIVE_LIMIT = 3
PERSPECTIVE_MAX = (PERSPECTIVE_LIMIT << PERSPECTIVE_FRACTION) - 1
W_MIN = 1 << 11
W_MAX = (1 << 24) - 1
TRUNCATED_MAX = (1 << 16) - 1

# Cycles from a module leaving the issue stage to its grid write
ISSUE_TO_WRITE = 8

Coefficients = namedtuple(
    "Coefficients",
    "size start inner outer perspective transpose x_negative y_negative",
)
Coefficients.__doc__ = """Result of the setup stage.

start, inner and outer are (X, Y, W) triples. X and Y carry 8 fraction
bits of 1/16 pixel, W carries 16 fraction bits. perspective is (g, h) with
16 fraction bits. x_negative and y_negative give the sign of the walk's
inner axis in the image.
"""

SymbolResult = namedtuple(
    "SymbolResult",
    "samples transpose words positions sample_cycles fetches stalls",
)
SymbolResult.__doc__ = """Result of sample_symbol.

samples is an N x N uint8 array in walk order (row i of the walk, module j
of that row). When transpose is set, samples[i, j] is module (row j,
column i) of the symbol. words is the list of (address, data) grid writes
in write order. positions is an N x N x 2 array of the sample positions
(x, y) in 1/16 pixel, also in walk order. sample_cycles, fetches and
stalls come from the cycle model and are None when it was not run.
"""


# ----------------------------------------------------------------------------
# Setup stage
# ----------------------------------------------------------------------------

def divide_perspective(numerator, denominator):
    """Signed quotient numerator / denominator with 16 fraction bits.

    The magnitude is truncated and saturates at 196607 (just below 3.0),
    which includes a zero denominator. The sign is the exclusive-or of the
    operand signs, with zero counted as positive.
    """
    magnitude_n = abs(numerator)
    magnitude_d = abs(denominator)
    if magnitude_n >= PERSPECTIVE_LIMIT * magnitude_d:
        quotient = PERSPECTIVE_MAX
    else:
        quotient = (magnitude_n << PERSPECTIVE_FRACTION) // magnitude_d
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def round_step(product):
    """Round a product with 16 fraction bits to 8, half up."""
    return (product + 128) >> 8


def clamp_size(size):
    """Module count as the SIZE register holds it after a write."""
    return min(max(size, SIZE_MIN), SIZE_MAX)


def setup(corners, size):
    """Square-to-quadrilateral coefficients for one symbol.

    corners is a sequence of four (x, y) pairs in 1/16 pixel (0 to 2047),
    size the number of modules per side. Returns a Coefficients tuple.
    """
    size = clamp_size(size)
    x0, x1, x2, x3 = [int(c[0]) & COORDINATE_MAX for c in corners]
    y0, y1, y2, y3 = [int(c[1]) & COORDINATE_MAX for c in corners]

    # Determinants
    dx1 = x1 - x2
    dx2 = x3 - x2
    dx3 = x0 - x1 + x2 - x3
    dy1 = y1 - y2
    dy2 = y3 - y2
    dy3 = y0 - y1 + y2 - y3
    denominator = dx1 * dy2 - dx2 * dy1
    g_numerator = dx3 * dy2 - dx2 * dy3
    h_numerator = dx1 * dy3 - dx3 * dy1

    g = divide_perspective(g_numerator, denominator)
    h = divide_perspective(h_numerator, denominator)

    # Column and row steps
    a = ((x1 - x0) << 8) + round_step(g * x1)
    d = ((y1 - y0) << 8) + round_step(g * y1)
    b = ((x3 - x0) << 8) + round_step(h * x3)
    e = ((y3 - y0) << 8) + round_step(h * y3)

    # Centre of module (0, 0)
    start = (
        ((size * x0) << 8) + ((a + b) >> 1),
        ((size * y0) << 8) + ((d + e) >> 1),
        (size << 16) + ((g + h) >> 1),
    )

    # Walk axis
    ux = (x1 - x0) + (x2 - x3)
    uy = (y1 - y0) + (y2 - y3)
    vx = (x3 - x0) + (x2 - x1)
    vy = (y3 - y0) + (y2 - y1)
    transpose = abs(uy) > abs(ux)
    if transpose:
        inner, outer = (b, e, h), (a, d, g)
        walk_x, walk_y = vx, vy
    else:
        inner, outer = (a, d, g), (b, e, h)
        walk_x, walk_y = ux, uy

    return Coefficients(size, start, inner, outer, (g, h), transpose,
                        walk_x < 0, walk_y < 0)


# ----------------------------------------------------------------------------
# Reciprocal table
# ----------------------------------------------------------------------------

def _reciprocal_tables():
    base = []
    slope = []
    for index in range(64):
        low = (1 << 23) + (index << 17)
        high = low + (1 << 17)
        middle = low + (1 << 16)
        at_low = Fraction(1 << 38, low)
        at_high = Fraction(1 << 38, high)
        at_middle = Fraction(1 << 38, middle)
        chord_error = (at_low + at_high) / 2 - at_middle
        drop = at_low - at_high
        slope.append(int((drop + Fraction(1, 2)) // 1))
        base.append(int((at_low - chord_error / 2 + Fraction(1, 2)) // 1))
    return base, slope


RECIPROCAL_BASE, RECIPROCAL_SLOPE = _reciprocal_tables()


def reciprocal(mantissa):
    """Approximate 2^38 / mantissa for a mantissa in [2^23, 2^24)."""
    index = (mantissa >> 17) & 63
    delta = (mantissa >> 7) & 1023
    return RECIPROCAL_BASE[index] - ((RECIPROCAL_SLOPE[index] * delta) >> 10)


# ----------------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------------

def homogeneous(coefficients, row, column):
    """(X, Y, W) of walk position (row, column)."""
    return tuple(
        coefficients.start[k]
        + row * coefficients.outer[k]
        + column * coefficients.inner[k]
        for k in range(3)
    )


def project(x_homogeneous, y_homogeneous, w_homogeneous):
    """Sample position (x, y) in 1/16 pixel, as the lane pipeline forms it."""
    w_clamped = min(max(w_homogeneous, W_MIN), W_MAX)
    shift = 24 - w_clamped.bit_length()
    mantissa = w_clamped << shift
    r = reciprocal(mantissa)
    result = []
    for value in (x_homogeneous, y_homogeneous):
        truncated = min(max(value >> (12 - shift), 0), TRUNCATED_MAX)
        result.append(min((truncated * r) >> 18, POSITION_MAX))
    return result[0], result[1]


def interpolate(window, x, y):
    """Bilinear sample at (x, y) in 1/16 pixel, rounded half up."""
    px = x >> 4
    py = y >> 4
    fx = x & 15
    fy = y & 15
    p00 = int(window[py, px])
    p01 = int(window[py, px + 1])
    p10 = int(window[py + 1, px])
    p11 = int(window[py + 1, px + 1])
    top = p00 * (16 - fx) + p01 * fx
    bottom = p10 * (16 - fx) + p11 * fx
    return (top * (16 - fy) + bottom * fy + 128) >> 8


# ----------------------------------------------------------------------------
# Grid words
# ----------------------------------------------------------------------------

def grid_words(samples):
    """Grid writes (address, data) of an N x N walk-order sample array.

    Walk row i fills words 8 i to 8 i + ceil(N / 8) - 1, module j in byte
    j mod 8 of word 8 i + j / 8. Bytes past the row end are zero.
    """
    size = samples.shape[0]
    words = []
    for i in range(size):
        for word in range((size + 7) // 8):
            data = 0
            for byte in range(8):
                j = 8 * word + byte
                if j < size:
                    data |= int(samples[i, j]) << (8 * byte)
            words.append((8 * i + word, data))
    return words


# ----------------------------------------------------------------------------
# Fetch planner and cycle count
# ----------------------------------------------------------------------------

def choose_region(px, py, x_negative, y_negative):
    """Region (block column, block row) for a neighbourhood at (px, py).

    The region leaves the most room ahead of the walk.
    """
    if x_negative:
        bx = max((px - 3) >> 2, 0)
    else:
        bx = min(px >> 2, 30)
    if y_negative:
        by = max((py - 1) >> 1, 0)
    else:
        by = min(py >> 1, 62)
    return bx, by


def fits(region, px, py):
    """True when the 2 x 2 neighbourhood at (px, py) lies in region."""
    if region is None:
        return False
    bx, by = region
    return 0 <= px - 4 * bx <= 6 and 0 <= py - 2 * by <= 2


def predict_row_start(current, previous):
    """Extrapolated position of the next row's first module."""
    return tuple(
        min(max(2 * current[k] - previous[k], 0), POSITION_MAX)
        for k in range(2)
    )


def count_cycles(coefficients, positions, lanes, accept=None):
    """Cycle model of one symbol from first issue to last grid write.

    positions is the N x N x 2 walk-order position array. accept, when
    given, is a function of the cycle number (counted from the first
    issue) that returns False when the finder holds the tile port.
    Returns (sample_cycles, fetches, stalls), where stalls counts the
    cycles in which the planner held back a module that was ready.
    """
    size = coefficients.size
    total = size * size
    group_count = (total + lanes - 1) // lanes
    if accept is None:
        accept = lambda cycle: True

    # Generator register holds group 0 when counting starts
    depth = 7
    pipe = [list(range(min(lanes, total)))] + [None] * (depth - 1)
    next_group = 1
    skid = None
    plan_group = None
    issue_request = False
    issue_group = []

    region = [None, None]
    row_current = None
    row_previous = None
    rows_recorded = 0
    recorded_row = 0
    preloaded = False
    record = None

    fetches = 0
    stalls = 0
    last_issue = None
    last_group = []
    cycle = 0

    while True:
        up_ready = skid is None
        issue_stall = issue_request and not accept(cycle)

        # Planner, with a row start recorded one cycle after it passes
        apply, record = record, None
        passed = []
        request = False
        remaining_after = None
        if plan_group is not None and not issue_stall:
            remaining = plan_group
            parity = [(k // size) & 1 for k in remaining]
            pixel = [
                (positions[k // size, k % size, 0] >> 4,
                 positions[k // size, k % size, 1] >> 4)
                for k in remaining
            ]
            fit_old = [fits(region[parity[n]], *pixel[n])
                       for n in range(len(remaining))]
            if all(fit_old):
                passed = list(remaining)
                rows = [k // size for k in remaining]
                eligible = (rows_recorded >= 2 and not preloaded
                            and recorded_row + 1 < size
                            and all(r == recorded_row for r in rows))
                if eligible:
                    predicted = predict_row_start(row_current, row_previous)
                    target = (recorded_row + 1) & 1
                    region[target] = choose_region(
                        predicted[0] >> 4, predicted[1] >> 4,
                        coefficients.x_negative, coefficients.y_negative)
                    preloaded = True
                    request = True
            else:
                target = parity[fit_old.index(False)]
                anchor = parity.index(target)
                candidate = choose_region(
                    pixel[anchor][0], pixel[anchor][1],
                    coefficients.x_negative, coefficients.y_negative)
                region[target] = candidate
                request = True
                count = 0
                for n in range(len(remaining)):
                    if parity[n] == target:
                        ok = fits(candidate, *pixel[n])
                    else:
                        ok = fit_old[n]
                    if not ok:
                        break
                    count += 1
                passed = list(remaining[:count])
            for k in passed:
                if k % size == 0:
                    record = k // size
            remaining_after = remaining[len(passed):] or None
            if remaining_after is not None:
                stalls += 1

        if apply is not None:
            row_previous = row_current
            row_current = tuple(positions[apply, 0])
            recorded_row = apply
            rows_recorded = min(rows_recorded + 1, 2)
            preloaded = False
        if request:
            fetches += 1
        if not issue_stall:
            if issue_group:
                last_issue = cycle
                last_group = issue_group
            issue_group = passed
            issue_request = request

        # Planner and skid loads
        plan_free = not issue_stall and remaining_after is None
        output = pipe[-1] if up_ready else None
        if remaining_after is not None:
            plan_group = remaining_after
        if plan_free:
            if skid is not None:
                plan_group, skid = skid, None
            else:
                plan_group, output = output, None
        if output is not None:
            skid = output

        # Upstream advance
        if up_ready:
            group = None
            if next_group < group_count:
                first = next_group * lanes
                group = list(range(first, min(first + lanes, total)))
                next_group += 1
            pipe = [group] + pipe[:-1]

        if next_group >= group_count and plan_group is None and skid is None \
                and not issue_group and all(stage is None for stage in pipe):
            break
        cycle += 1

    # A group that completes two words writes the second one a cycle later
    completions = [k for k in last_group
                   if (k % size) % 8 == 7 or k % size == size - 1]
    last_double = len(completions) == 2
    last_write = last_issue + ISSUE_TO_WRITE + (1 if last_double else 0)
    return last_write + 1, fetches, stalls


# ----------------------------------------------------------------------------
# Library interface
# ----------------------------------------------------------------------------

def sample_symbol(window, corners, size, lanes=2, accept=None, cycles=True):
    """Sample one symbol from a 128 x 128 uint8 window.

    corners are four (x, y) pairs in 1/16 pixel, size is N (clamped to 8
    to 64 as the SIZE register does) and lanes is LANES (1 to 4).
    Returns a SymbolResult with the samples and grid words as stored
    (walk order and transpose flag) and, unless cycles is False, the
    cycle count that SAMPLE_CYCLES reports.
    """
    window = np.asarray(window, dtype=np.uint8)
    if window.shape != (WINDOW, WINDOW):
        raise ValueError("window must be 128 x 128")
    if not 1 <= lanes <= LANES_MAX:
        raise ValueError("lanes must be 1 to 4")
    coefficients = setup(corners, size)
    size = coefficients.size

    positions = np.zeros((size, size, 2), dtype=np.int64)
    samples = np.zeros((size, size), dtype=np.uint8)
    for i in range(size):
        for j in range(size):
            x, y = project(*homogeneous(coefficients, i, j))
            positions[i, j] = (x, y)
            samples[i, j] = interpolate(window, x, y)

    words = grid_words(samples)
    sample_cycles = fetches = stalls = None
    if cycles:
        sample_cycles, fetches, stalls = count_cycles(
            coefficients, positions, lanes, accept)
    return SymbolResult(samples, coefficients.transpose, words, positions,
                        sample_cycles, fetches, stalls)


def symbol_corners(centre, side, angle, tilt=0.0):
    """Corners in 1/16 pixel of a square symbol seen with mild perspective.

    centre is (x, y) in pixels, side the edge length in pixels and angle
    the rotation in degrees (counter-clockwise on screen, image y down).
    tilt narrows the edge from corner 1 to corner 2 by that fraction of
    the side and widens the opposite edge by the same amount.
    """
    half = side / 2.0
    local = [(-half, -half), (half, -half), (half, half), (-half, half)]
    local[1] = (half, -half * (1.0 - tilt))
    local[2] = (half, half * (1.0 - tilt))
    local[0] = (-half, -half * (1.0 + tilt))
    local[3] = (-half, half * (1.0 + tilt))
    theta = np.radians(angle)
    cos_t, sin_t = np.cos(theta), np.sin(theta)
    corners = []
    for u, v in local:
        x = centre[0] + u * cos_t + v * sin_t
        y = centre[1] - u * sin_t + v * cos_t
        corners.append((int(round(x * 16)), int(round(y * 16))))
    return corners


def _homography(corners):
    """Float unit-square to quadrilateral matrix for rendering."""
    x = [c[0] / 16.0 for c in corners]
    y = [c[1] / 16.0 for c in corners]
    dx1, dx2, dx3 = x[1] - x[2], x[3] - x[2], x[0] - x[1] + x[2] - x[3]
    dy1, dy2, dy3 = y[1] - y[2], y[3] - y[2], y[0] - y[1] + y[2] - y[3]
    den = dx1 * dy2 - dx2 * dy1
    g = (dx3 * dy2 - dx2 * dy3) / den
    h = (dx1 * dy3 - dx3 * dy1) / den
    return np.array([
        [x[1] - x[0] + g * x[1], x[3] - x[0] + h * x[3], x[0]],
        [y[1] - y[0] + g * y[1], y[3] - y[0] + h * y[3], y[0]],
        [g, h, 1.0],
    ])


def render_window(modules, corners, seed, dark=40, light=210, blur=0.35,
                  noise=4.0):
    """Synthetic 128 x 128 uint8 window holding one symbol.

    modules is an N x N array of 0 (light) and 1 (dark), corners the four
    symbol corners in 1/16 pixel and seed the noise seed. The symbol is
    rendered with 4 x 4 supersampling, blurred with a Gaussian of blur
    pixels and given Gaussian noise of the stated standard deviation.
    The area outside the symbol is light (quiet zone).
    """
    modules = np.asarray(modules)
    size = modules.shape[0]
    inverse = np.linalg.inv(_homography(corners))
    steps = 4
    offsets = (np.arange(steps) + 0.5) / steps - 0.5
    yy, xx = np.meshgrid(np.arange(WINDOW), np.arange(WINDOW), indexing="ij")
    total = np.zeros((WINDOW, WINDOW))
    for oy in offsets:
        for ox in offsets:
            points = np.stack([xx + ox, yy + oy, np.ones_like(xx, float)])
            mapped = np.tensordot(inverse, points, axes=1)
            s = mapped[0] / mapped[2]
            t = mapped[1] / mapped[2]
            inside = (s >= 0) & (s < 1) & (t >= 0) & (t < 1)
            column = np.clip((s * size).astype(int), 0, size - 1)
            row = np.clip((t * size).astype(int), 0, size - 1)
            dark_here = inside & (modules[row, column] != 0)
            total += np.where(dark_here, dark, light)
    image = total / (steps * steps)

    if blur > 0:
        radius = int(np.ceil(3 * blur))
        taps = np.exp(-0.5 * (np.arange(-radius, radius + 1) / blur) ** 2)
        taps /= taps.sum()
        padded = np.pad(image, radius, mode="edge")
        image = np.apply_along_axis(
            lambda r: np.convolve(r, taps, mode="valid"), 1, padded)
        image = np.apply_along_axis(
            lambda c: np.convolve(c, taps, mode="valid"), 0, image)

    generator = np.random.default_rng(seed)
    image = image + generator.normal(0.0, noise, image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)
