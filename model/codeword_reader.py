# =============================================================================
# codeword_reader.py   Reference model of the codeword reader
# =============================================================================
"""Bit-accurate model of the codeword reader's codeword stream.

A grid buffer holds 64 x 64 module samples of 8 bits in walk order:
stored module (i, j) sits in word 8 i + j / 8 at bits [8 (j mod 8) +: 8].
With the transpose flag set, stored row i is symbol column i, so symbol
module (r, c) is stored at (c, r).

The model walks the placement once per block, as the RTL does, and
returns the transfers of the codeword stream in order. Timing is not
modelled.
"""

from collections import namedtuple

import numpy as np

QR = 0
DATAMATRIX = 1

Codeword = namedtuple(
    'Codeword',
    'data first last symbol_last length check field first_root')


class Settings:
    """Decoding settings of one symbol, as latched at its start command.

    Attributes follow the SETTINGS and BLOCKS registers:
        symbology  QR (0) or DATAMATRIX (1)
        mask       QR data mask 0 to 7
        invert     1 reads light modules as dark
        threshold  a sample below it is a dark module
        group1     blocks of the first group, 1 to 15
        group2     blocks of the second group, one more data codeword
        data       data codewords of a first-group block
        check      check codewords per block
    """

    def __init__(self, symbology, mask=0, invert=0, threshold=128,
                 group1=1, group2=0, data=1, check=0):
        self.symbology = symbology
        self.mask = mask
        self.invert = invert
        self.threshold = threshold
        self.group1 = group1
        self.group2 = group2
        self.data = data
        self.check = check

    @classmethod
    def from_table(cls, symbology, table, mask=0, invert=0, threshold=128):
        """Build settings from a symbols.Symbol block_table dict."""
        return cls(symbology, mask, invert, threshold, table['group1'],
                   table['group2'], table['data'], table['check'])

    def settings_word(self):
        """Return the SETTINGS register value."""
        return (self.symbology | (self.invert << 1) | (self.mask << 4)
                | (self.threshold << 8))

    def blocks_word(self):
        """Return the BLOCKS register value."""
        return (self.group1 | (self.group2 << 4) | (self.data << 8)
                | (self.check << 16))


# -----------------------------------------------------------------------------
# Grid buffer layout
# -----------------------------------------------------------------------------

def stored_grid(samples, transpose=False):
    """Return the 64 x 64 stored array of an N x N symbol sample matrix."""
    size = samples.shape[0]
    stored = np.zeros((64, 64), dtype=np.uint8)
    if transpose:
        stored[:size, :size] = samples.T
    else:
        stored[:size, :size] = samples
    return stored


def grid_words(stored):
    """Return the 512 64-bit words of a 64 x 64 stored array."""
    words = []
    for row in range(64):
        for group in range(8):
            word = 0
            for index in range(8):
                word |= int(stored[row, 8 * group + index]) << (8 * index)
            words.append(word)
    return words


def stored_from_words(words):
    """Return the 64 x 64 stored array held by 512 grid words."""
    stored = np.zeros((64, 64), dtype=np.uint8)
    for address, word in enumerate(words):
        for index in range(8):
            stored[address // 8, 8 * (address % 8) + index] = (word >> (8 * index)) & 0xFF
    return stored


def sample_at(stored, transpose, row, column):
    """Return the sample of symbol module (row, column)."""
    if transpose:
        return int(stored[column, row])
    return int(stored[row, column])


def window_word(stored, transpose, row, column):
    """Return WINDOW_DATA for a window read at symbol (row, column)."""
    word = 0
    for index in range(4):
        word |= sample_at(stored, transpose, row, (column + index) % 64) << (8 * index)
    return word


# -----------------------------------------------------------------------------
# Size checks
# -----------------------------------------------------------------------------

def valid_size(symbology, size):
    """Return True for a size that the reader accepts at a start command."""
    if symbology == QR:
        return 21 <= size <= 61 and size % 4 == 1
    if size <= 26:
        return size >= 10 and size % 2 == 0
    if size <= 52:
        return size >= 32 and size % 4 == 0
    return size == 64


# -----------------------------------------------------------------------------
# QR placement walk
# -----------------------------------------------------------------------------

def qr_function(size, row, column):
    """Return True for a QR function module, by the reader's rule."""
    version = (size - 17) // 4
    if row < 9 and column < 9:
        return True
    if row < 9 and column >= size - 8:
        return True
    if row >= size - 8 and column < 9:
        return True
    if row == 6 or column == 6:
        return True
    if version >= 7:
        if row < 6 and size - 11 <= column < size - 8:
            return True
        if column < 6 and size - 11 <= row < size - 8:
            return True
    if version >= 2:
        centres = [6, size - 7]
        if version >= 7:
            centres.append((size - 1) // 2)

        def near(value):
            return [index for index, centre in enumerate(centres)
                    if abs(value - centre) <= 2]

        last = 1
        for a in near(row):
            for b in near(column):
                if (a, b) in ((0, 0), (0, last), (last, 0)):
                    continue
                return True
    return False


def qr_walk(size):
    """Yield (row, column) of every position the QR walk visits.

    Column pairs are taken from the right, skipping column 6, upward in
    the first pair and alternating. Function modules are included, the
    reader skips them.
    """
    right = size - 1
    upward = True
    while True:
        rows = range(size - 1, -1, -1) if upward else range(size)
        for row in rows:
            yield row, right
            yield row, right - 1
        if right == 1:
            return
        right = 5 if right == 8 else right - 2
        upward = not upward


def qr_mask_bit(mask, row, column):
    """Return 1 where data mask `mask` inverts module (row, column)."""
    i, j = row, column
    product = i * j
    conditions = (
        (i + j) % 2 == 0,
        i % 2 == 0,
        j % 3 == 0,
        (i + j) % 3 == 0,
        (i // 2 + j // 3) % 2 == 0,
        product % 2 + product % 3 == 0,
        (product % 2 + product % 3) % 2 == 0,
        ((i + j) % 2 + product % 3) % 2 == 0,
    )
    return int(conditions[mask])


def qr_data_positions(size):
    """Return (row, column) of every QR data module in walk order."""
    return [(row, column) for row, column in qr_walk(size)
            if not qr_function(size, row, column)]


# -----------------------------------------------------------------------------
# Data Matrix placement walk
# -----------------------------------------------------------------------------

UTAH = ((-2, -2), (-2, -1), (-1, -2), (-1, -1), (-1, 0), (0, -2), (0, -1), (0, 0))


def datamatrix_layout(size):
    """Return (regions per side, region size, mapping size) of a size."""
    if size <= 26:
        regions = 1
    elif size <= 52:
        regions = 2
    else:
        regions = 4
    region = size // regions - 2
    return regions, region, regions * region


def _wrap(row, column, mapping):
    shift = 4 - ((mapping + 4) % 8)
    if row < 0:
        row += mapping
        column += shift
    if column < 0:
        column += mapping
        row += shift
    return row, column


def datamatrix_data_positions(size):
    """Return (row, column) of every Data Matrix data module in walk order.

    The sweep follows the reader: only the first two corner patterns can
    occur in square symbols, and an anchor is skipped only where the
    second corner pattern has already placed a module on it.
    """
    _, region, mapping = datamatrix_layout(size)
    codewords = []

    def utah(row, column):
        codewords.append([_wrap(row + dr, column + dc, mapping) for dr, dc in UTAH])

    m = mapping
    row, column = 4, 0
    while True:
        if row == m and column == 0 and m % 8 == 4:
            codewords.append([(m - 1, 0), (m - 1, 1), (m - 1, 2), (0, m - 2),
                              (0, m - 1), (1, m - 1), (2, m - 1), (3, m - 1)])
        if row == m - 2 and column == 0 and m % 8 == 6:
            codewords.append([(m - 3, 0), (m - 2, 0), (m - 1, 0), (0, m - 4),
                              (0, m - 3), (0, m - 2), (0, m - 1), (1, m - 1)])
        while True:
            covered = m % 8 == 6 and ((row, column) in ((m - 2, 0), (0, m - 2)))
            if row < m and column >= 0 and not covered:
                utah(row, column)
            row -= 2
            column += 2
            if not (row >= 0 and column < m):
                break
        row += 1
        column += 3
        while True:
            if row >= 0 and column < m:
                utah(row, column)
            row += 2
            column -= 2
            if not (row < m and column >= 0):
                break
        row += 3
        column += 1
        if not (row < m or column < m):
            break

    def to_symbol(value):
        return value + 2 * (value // region) + 1

    return [(to_symbol(r), to_symbol(c))
            for positions in codewords for r, c in positions]


# -----------------------------------------------------------------------------
# Codeword stream
# -----------------------------------------------------------------------------

def block_lengths(settings):
    """Return the codeword count of every block."""
    lengths = []
    for block in range(settings.group1 + settings.group2):
        extra = 1 if block >= settings.group1 else 0
        lengths.append(settings.data + extra + settings.check)
    return lengths


def block_lane(settings, index):
    """Return the block that stream codeword `index` belongs to."""
    blocks = settings.group1 + settings.group2
    short = settings.data * blocks
    if settings.group2 and index >= short:
        long_index = index - short
        if long_index < settings.group2:
            return settings.group1 + long_index
        return (long_index - settings.group2) % blocks
    return index % blocks


def read_symbol(stored, size, transpose, settings):
    """Return (codewords, overrun) for the symbol in a grid buffer.

    `stored` is the 64 x 64 stored array (see stored_grid), `size` and
    `transpose` are the sampler's values for the buffer and `settings`
    the latched Settings. The list holds one Codeword per transfer, block
    by block. Past the end of the placement the walk goes on with zero
    bits, and `overrun` is True when a codeword that was sent holds any
    of them.
    """
    if settings.symbology == QR:
        positions = qr_data_positions(size)
        field, first_root = 0, 0
    else:
        positions = datamatrix_data_positions(size)
        field, first_root = 1, 1

    bits = []
    for row, column in positions:
        dark = sample_at(stored, transpose, row, column) < settings.threshold
        bit = int(dark) ^ settings.invert
        if settings.symbology == QR:
            bit ^= qr_mask_bit(settings.mask, row, column)
        bits.append(bit)

    def codeword(index):
        value = 0
        for position in range(8 * index, 8 * index + 8):
            value = (value << 1) | (bits[position] if position < len(bits) else 0)
        return value

    lengths = block_lengths(settings)
    output = []
    overrun = False
    for block, length in enumerate(lengths):
        index = 0
        sent = 0
        while sent < length:
            if block_lane(settings, index) == block:
                if 8 * index + 8 > len(bits):
                    overrun = True
                output.append(Codeword(codeword(index), int(sent == 0),
                                       int(sent == length - 1),
                                       int(block == len(lengths) - 1), length,
                                       settings.check, field, first_root))
                sent += 1
            index += 1
    return output, overrun
