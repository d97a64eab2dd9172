# ============================================================================
# texture_locator.py   Reference model of the texture locator
# ============================================================================

"""Bit-accurate model of the texture locator.

The locator consumes the locator events of ``model.input_unit`` and keeps
HIST, the region table and the status as the RTL does::

    locator = TextureLocator()
    locator.process(locator_events)
    locator.registers()        # every register by address

``locate(frame)`` runs one location frame through a fresh input unit and
locator. ``render_review_frame()`` draws a frame with a code-like block
beside a thin high-contrast line, of which only the block must become a
candidate. ``render_wide_frame()`` draws symbols on the background, by
default in a strip of full-width lines.
"""

import numpy as np

from model.input_unit import InputUnit

REGIONS = 16
BINS = 8
HIST_ENTRIES = 256
SCORE_LIMIT = 0xFFFF
COUNTER_LIMIT = 0xFFFF

# tan(22.5 degrees) as 53 / 128
TAN_NUMERATOR = 53
TAN_SHIFT = 7


# ----------------------------------------------------------------------------
# Gradient and cell score
# ----------------------------------------------------------------------------

def gradient(pixels):
    """Sobel (gx, gy) of a window of nine pixels, index 3 r + c."""
    p = pixels
    gx = (p[2] + 2 * p[5] + p[8]) - (p[0] + 2 * p[3] + p[6])
    gy = (p[6] + 2 * p[7] + p[8]) - (p[0] + 2 * p[1] + p[2])
    return gx, gy


def direction_bin(gx, gy):
    """Direction bin 0 to 7, bin k centred on k x 45 degrees."""
    ax = abs(gx)
    ay = abs(gy)
    if (ay << TAN_SHIFT) < TAN_NUMERATOR * ax:
        return 4 if gx < 0 else 0
    if (ax << TAN_SHIFT) < TAN_NUMERATOR * ay:
        return 6 if gy < 0 else 2
    if gx >= 0:
        return 7 if gy < 0 else 1
    return 5 if gy < 0 else 3


def weight(gx, gy, magnitude_low, magnitude_high):
    """Weight 0 to 3 from the magnitude |gx| + |gy|."""
    magnitude = abs(gx) + abs(gy)
    return int(magnitude >= magnitude_low) + 2 * int(magnitude >= magnitude_high)


def cell_score(bins):
    """Score of a cell: strong in two orthogonal directions."""
    orientation = [bins[k] + bins[k + 4] for k in range(4)]
    return max(min(orientation[0], orientation[2]), min(orientation[1], orientation[3]))


# ----------------------------------------------------------------------------
# Locator
# ----------------------------------------------------------------------------

class TextureLocator:
    """Texture locator state that persists from frame to frame.

    ``regions`` is a list of dicts with x0, x1, y0, y1 and score, in table
    order. ``hist`` holds 256 entries of eight bins, None while unknown.
    """

    def __init__(self, magnitude_low=0x0C8, magnitude_high=0x320, score_min=0x18):
        self.magnitude_low = magnitude_low
        self.magnitude_high = magnitude_high
        self.score_min = score_min

        self.hist = [None] * HIST_ENTRIES
        self.regions = []
        self.state = "idle"
        self.early = False
        self.full = False
        self.candidates = 0
        self.skipped_frames = 0

        self.valid_cells = 0
        self.sums = None
        self.sums_cell = 0
        self.sums_row = 0

    def clear_done(self):
        """Host write of 1 to STATUS.done."""
        if self.state == "done":
            self.state = "idle"

    def process(self, events):
        """Apply a list of locator events."""
        for event in events:
            kind = event[0]
            if kind == "start":
                self._start()
            elif self.state != "running":
                continue
            elif kind == "window":
                self._window(event[1], event[2], event[3])
            elif kind == "line_end":
                self._line_end(event[1])
            elif kind == "end":
                self._end(event[1])

    # ------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------

    def _start(self):
        if self.state != "idle":
            self.skipped_frames = min(self.skipped_frames + 1, COUNTER_LIMIT)
            return
        self.state = "running"
        self.regions = []
        self.early = False
        self.full = False
        self.candidates = 0
        self.valid_cells = 0
        self.sums = None

    def _window(self, x, y, pixels):
        gx, gy = gradient(pixels)
        if self.sums is None:
            self.sums = [0] * BINS
        self.sums[direction_bin(gx, gy)] += weight(gx, gy, self.magnitude_low, self.magnitude_high)
        self.sums_cell = x >> 3
        self.sums_row = y
        if x % 8 == 7:
            self._flush()

    def _line_end(self, y):
        if self.sums is not None:
            self._flush()
        if y % 8 == 7:
            self.valid_cells = 0

    def _end(self, early):
        cell_row = self.sums_row >> 3
        for cell in range(self.valid_cells):
            self._score(cell, cell_row, self._read(cell))
        self.valid_cells = 0
        self.early = bool(early)
        self.state = "done"

    # ------------------------------------------------------------------
    # HIST
    # ------------------------------------------------------------------

    def _read(self, cell):
        entry = self.hist[cell]
        if entry is None:
            raise ValueError("HIST entry %d read before it was written" % cell)
        return list(entry)

    def _flush(self):
        cell = self.sums_cell
        row = self.sums_row
        if cell < self.valid_cells:
            base = self._read(cell)
        else:
            base = [0] * BINS
        total = [base[k] + self.sums[k] for k in range(BINS)]
        self.sums = None

        if row % 8 == 7:
            self._score(cell, row >> 3, total)
        else:
            self.hist[cell] = total
            self.valid_cells = max(self.valid_cells, cell + 1)

    # ------------------------------------------------------------------
    # Regions
    # ------------------------------------------------------------------

    def _score(self, cx, cy, bins):
        score = cell_score(bins)
        if score < self.score_min:
            return
        self.candidates = min(self.candidates + 1, COUNTER_LIMIT)

        for region in self.regions:
            touches_x = region["x0"] - 1 <= cx <= region["x1"] + 1
            touches_y = region["y0"] - 1 <= cy <= region["y1"] + 1
            if touches_x and touches_y:
                region["x0"] = min(region["x0"], cx)
                region["x1"] = max(region["x1"], cx)
                region["y0"] = min(region["y0"], cy)
                region["y1"] = max(region["y1"], cy)
                region["score"] = min(region["score"] + score, SCORE_LIMIT)
                return

        if len(self.regions) < REGIONS:
            self.regions.append({"x0": cx, "x1": cx, "y0": cy, "y1": cy, "score": score})
        else:
            self.full = True

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def status(self):
        value = int(self.state == "done")
        value |= int(self.early) << 1
        value |= int(self.state == "running") << 2
        value |= int(self.full) << 3
        value |= len(self.regions) << 4
        return value

    def registers(self):
        """Every readable register by address, with the locator at rest."""
        values = {
            0x00: self.status(),
            0x01: self.magnitude_low,
            0x02: self.magnitude_high,
            0x03: self.score_min,
            0x04: self.candidates,
            0x05: self.skipped_frames,
        }
        for index in range(REGIONS):
            box = 0
            score = 0
            if index < len(self.regions):
                region = self.regions[index]
                box = region["x0"] | region["x1"] << 8 | region["y0"] << 16 | region["y1"] << 23 | 1 << 31
                score = region["score"]
            values[0x10 + index] = box
            values[0x20 + index] = score
        return values


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def locate(frame, **thresholds):
    """Region table of one location frame through fresh models."""
    unit = InputUnit()
    unit.expected_lines = len(frame)
    locator = TextureLocator(**thresholds)
    locator.process(unit.frame(frame)[0])
    return locator.regions


def _background(width, height, generator):
    """Mid-grey frame with a little deterministic noise."""
    frame = np.full((height, width), 620, dtype=np.int64)
    frame += generator.integers(-6, 7, size=(height, width))
    return frame


def _draw_modules(frame, pattern, left, top, module_size):
    """Dark modules of a pattern, cut off at the frame's edges."""
    height, width = frame.shape
    for row, column in zip(*np.nonzero(pattern)):
        y = top + row * module_size
        x = left + column * module_size
        rows = slice(min(max(y, 0), height), min(max(y + module_size, 0), height))
        columns = slice(min(max(x, 0), width), min(max(x + module_size, 0), width))
        frame[rows, columns] = 140


def render_review_frame(width=256, height=64, seed=1, block=(24, 10), line_x=150):
    """Frame with a QR-like block of 4-pixel modules and a thin dark line.

    The block holds 11 x 11 random modules with a solid finder square in
    three corners, at ``block`` (x, y) of its top left pixel. The line is
    two pixels wide and runs from top to bottom at column ``line_x``. The
    background carries a little deterministic noise. Values are 10 bits.
    """
    generator = np.random.default_rng(seed)
    frame = _background(width, height, generator)

    modules = 11
    pattern = generator.integers(0, 2, size=(modules, modules))
    for corner_y, corner_x in ((0, 0), (0, modules - 3), (modules - 3, 0)):
        pattern[corner_y:corner_y + 3, corner_x:corner_x + 3] = 1
        pattern[corner_y + 1, corner_x + 1] = 0
    _draw_modules(frame, pattern, block[0], block[1], 4)

    frame[:, line_x:line_x + 2] = 40
    return np.clip(frame, 0, 1023)


def render_wide_frame(placements, width=1280, height=17, seed=2):
    """Frame that crosses several symbols, by default a full-width strip.

    ``placements`` lists (modules, x, y, module_size) for each symbol, with
    (x, y) its top left pixel. A symbol may reach past any edge of the
    frame, and only its pixels inside are drawn. Background and levels
    are those of ``render_review_frame``.
    """
    generator = np.random.default_rng(seed)
    frame = _background(width, height, generator)
    for modules, left, top, module_size in placements:
        _draw_modules(frame, modules, left, top, module_size)
    return np.clip(frame, 0, 1023)
