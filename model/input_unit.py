# ============================================================================
# input_unit.py   Reference model of the input unit
# ============================================================================

"""Bit-accurate model of the input unit's core side.

The model follows the FIFO entries that reach the core clock, so it gives
exactly what the RTL gives when no entry is lost: the texture locator
events, the finder stream and the counters. Timing (the pixel interval)
is not modelled.

Typical use::

    unit = InputUnit()
    unit.expected_lines = 64
    locator_events, window_events = unit.frame(pixels)

``pixels`` is a 2D array of 10-bit values, or a list of 1D arrays when the
lines differ in length (for example a last line cut by the frame end).

Locator events are tuples:

* ``("start",)``
* ``("window", x, y, pixels)`` with the centre (x, y) and a tuple of nine
  pixels, pixel (row r, column c) at index 3 r + c, row 0 at the top
* ``("line_end", y)`` after the last window of centre row y
* ``("end", early)``

Window events are ``("pixel", x, y, value, first)`` with the 8-bit value
and ``first`` true for the first pixel of the frame, and ``("end",)``.
"""

import numpy as np

LOCATION = 0
WINDOW = 1

LINE_LIMIT = 1280
LINE_COUNT_LIMIT = 1023
WINDOW_LIMIT = 128
LB_WORDS = 512
COUNTER_LIMIT = 0xFFFF


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class InputUnit:
    """Input unit state that persists from frame to frame.

    Registers: ``mode`` (CONTROL.mode) and ``expected_lines``, both latched
    at each frame start. Counters: ``frame_count``, ``early_frames``,
    ``long_lines``, ``fifo_overflows`` (always 0 here) and
    ``dropped_windows``.

    The line buffers start unknown (None). A window that would use an
    unknown pixel raises ValueError, since the RTL would present whatever
    the SRAM held.
    """

    def __init__(self):
        self.mode = LOCATION
        self.expected_lines = 960

        self.frame_count = 0
        self.early_frames = 0
        self.long_lines = 0
        self.fifo_overflows = 0
        self.dropped_windows = 0

        self.lb0 = [[None] * 3 for _ in range(LB_WORDS)]
        self.lb1 = [[None] * 3 for _ in range(LB_WORDS)]
        self.current0 = [None] * 3
        self.current1 = [None] * 3
        self.next0 = [None] * 3
        self.next1 = [None] * 3
        self.triplet = [None] * 3
        self.columns = [(None, None, None)] * 3

        self.frame_open = False
        self.frame_mode = LOCATION
        self.sending = False
        self.frame_expected = 960
        self.line_count = 0
        self.locator_events = []
        self.window_events = []

    # ------------------------------------------------------------------
    # Counters
    # ------------------------------------------------------------------

    @staticmethod
    def _count(value):
        return min(value + 1, COUNTER_LIMIT)

    def registers(self):
        """Register values by name, as the ring reads them."""
        return {
            "CONTROL": self.mode,
            "EXPECTED_LINES": self.expected_lines,
            "FRAME_COUNT": self.frame_count,
            "EARLY_FRAMES": self.early_frames,
            "LONG_LINES": self.long_lines,
            "FIFO_OVERFLOWS": self.fifo_overflows,
            "DROPPED_WINDOWS": self.dropped_windows,
        }

    # ------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------

    def frame(self, pixels, armed=True, ended=True):
        """Run one frame and return (locator_events, window_events).

        ``armed`` is ``window_armed`` at the frame's first pixel. With
        ``ended`` false no frame end marker arrives, and the frame stays
        open until the next frame or ``abort``.
        """
        self.locator_events = []
        self.window_events = []
        lines = [np.asarray(line, dtype=np.int64).ravel() for line in pixels]
        lines = [line for line in lines if line.size > 0]
        if not lines:
            return [], []

        self._frame_start(armed)
        for line in lines:
            self._line(line)
        if ended:
            self._line_end()
            self._frame_end(early=self.line_count < self.frame_expected)
        return self.locator_events, self.window_events

    def abort(self):
        """End an open frame early, as a reset of the FIFO read side does."""
        self.locator_events = []
        self.window_events = []
        if self.frame_open:
            self._frame_end(early=True)
        return self.locator_events, self.window_events

    def forget_line_buffers(self):
        """Mark the line buffers unknown, after a reset the model did not follow."""
        self.lb0 = [[None] * 3 for _ in range(LB_WORDS)]
        self.lb1 = [[None] * 3 for _ in range(LB_WORDS)]
        self.current0 = [None] * 3
        self.current1 = [None] * 3

    def _frame_start(self, armed):
        if self.frame_open:
            self._frame_end(early=True)

        self.frame_open = True
        self.frame_mode = self.mode
        self.frame_expected = self.expected_lines
        self.line_count = 0
        self.line_open = False

        if self.frame_mode == LOCATION:
            self.locator_events.append(("start",))
        else:
            self.sending = bool(armed)
            if not self.sending:
                self.dropped_windows = self._count(self.dropped_windows)

    def _frame_end(self, early):
        self.frame_count = self._count(self.frame_count)
        if early:
            self.early_frames = self._count(self.early_frames)
        if self.frame_mode == LOCATION:
            self.locator_events.append(("end", bool(early)))
        elif self.sending:
            self.window_events.append(("end",))
        self.sending = False
        self.frame_open = False

    # ------------------------------------------------------------------
    # Lines
    # ------------------------------------------------------------------

    def _line(self, line):
        if self.line_open:
            self._line_end()
        self.line_count = min(self.line_count + 1, LINE_COUNT_LIMIT)
        self.line_open = True
        self.slot = 0
        self.word = 0
        y = self.line_count - 1

        for x, value in enumerate(line[:LINE_LIMIT]):
            value = int(value) & 0x3FF
            if self.frame_mode == LOCATION:
                self._location_pixel(x, y, value)
            elif self.sending and x < WINDOW_LIMIT and y < WINDOW_LIMIT:
                first = x == 0 and y == 0
                self.window_events.append(("pixel", x, y, value >> 2, first))

        if line.size > LINE_LIMIT:
            self.long_lines = self._count(self.long_lines)

    def _line_end(self):
        if not self.line_open:
            return
        self.line_open = False
        if self.frame_mode != LOCATION:
            return

        if self.slot != 0:
            for index in range(self.slot):
                self.lb0[self.word][index] = self.triplet[index]
            self.lb1[self.word] = list(self.current0)
        self.current0 = list(self.lb0[0])
        self.current1 = list(self.lb1[0])

        y = self.line_count - 1
        if y >= 2:
            self.locator_events.append(("line_end", y - 1))

    def _location_pixel(self, x, y, value):
        slot = self.slot
        word = self.word
        column = (self.current1[slot], self.current0[slot], value)
        self.columns = [self.columns[1], self.columns[2], column]

        if slot == 0:
            self.next0 = list(self.lb0[word + 1])
            self.next1 = list(self.lb1[word + 1])
        self.triplet[slot] = value
        if slot == 2:
            self.lb1[word] = list(self.current0)
            self.lb0[word] = list(self.triplet)
            self.current0 = self.next0
            self.current1 = self.next1
            self.slot = 0
            self.word = word + 1
        else:
            self.slot = slot + 1

        if x >= 2 and y >= 2:
            window = tuple(self.columns[c][r] for r in range(3) for c in range(3))
            if any(p is None for p in window):
                raise ValueError("window at (%d, %d) uses an unwritten line buffer word" % (x - 1, y - 1))
            self.locator_events.append(("window", x - 1, y - 1, window))


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def window_stream(pixels):
    """Finder stream of one armed window-mode frame from a fresh unit."""
    unit = InputUnit()
    unit.mode = WINDOW
    unit.expected_lines = len(pixels)
    return unit.frame(pixels)[1]
