# =============================================================================
# symbols.py   QR and Data Matrix test symbol construction
# =============================================================================
"""Build QR and Data Matrix (ECC 200) symbols as module matrices.

Placement follows ISO/IEC 18004 (QR) and ISO/IEC 16022 Annex F (Data
Matrix). Data codewords are random bytes from a seed, since no unit of
the chip interprets them. Check codewords come from the encoder of the
Reed-Solomon decoder's model.

Every matrix is indexed [row, column], row 0 at the top, and holds 1 for
a dark module.
"""

import numpy as np

from model.rs import DATA_MATRIX_FIELD, QR_FIELD, encode_block

# -----------------------------------------------------------------------------
# Symbol record
# -----------------------------------------------------------------------------

class Symbol:
    """A built symbol.

    Attributes:
        symbology    'qr' or 'datamatrix'
        size         modules per side
        modules      numpy uint8 [size, size], 1 for dark
        codewords    codeword stream in placement order (interleaved)
        blocks       per block, its data codewords followed by its checks
        block_table  dict with keys group1, group2, data, check (the
                     reader's block registers: group-1 blocks, group-2
                     blocks with one more data codeword, data codewords
                     of a group-1 block, check codewords per block)
        mask         QR data mask, None for Data Matrix
        level        QR error correction level 'L', 'M', 'Q' or 'H'
    """

    def __init__(self, symbology, size, modules, codewords, blocks,
                 block_table, mask=None, level=None):
        self.symbology = symbology
        self.size = size
        self.modules = modules
        self.codewords = codewords
        self.blocks = blocks
        self.block_table = block_table
        self.mask = mask
        self.level = level


def _interleave(blocks_data, blocks_check):
    stream = []
    longest = max(len(block) for block in blocks_data)
    for index in range(longest):
        for block in blocks_data:
            if index < len(block):
                stream.append(block[index])
    for index in range(len(blocks_check[0])):
        for block in blocks_check:
            stream.append(block[index])
    return stream


def _random_data(count, seed):
    generator = np.random.default_rng(seed)
    return [int(value) for value in generator.integers(0, 256, count)]


# -----------------------------------------------------------------------------
# QR code
# -----------------------------------------------------------------------------

# Per version and level: check codewords per block, then (blocks, total
# codewords, data codewords) per group (ISO/IEC 18004, table 9).
QR_BLOCKS = {
    (1, 'L'): (7, [(1, 26, 19)]),
    (1, 'M'): (10, [(1, 26, 16)]),
    (1, 'Q'): (13, [(1, 26, 13)]),
    (1, 'H'): (17, [(1, 26, 9)]),
    (2, 'L'): (10, [(1, 44, 34)]),
    (2, 'M'): (16, [(1, 44, 28)]),
    (2, 'Q'): (22, [(1, 44, 22)]),
    (2, 'H'): (28, [(1, 44, 16)]),
    (3, 'L'): (15, [(1, 70, 55)]),
    (3, 'M'): (26, [(1, 70, 44)]),
    (3, 'Q'): (18, [(2, 35, 17)]),
    (3, 'H'): (22, [(2, 35, 13)]),
    (4, 'L'): (20, [(1, 100, 80)]),
    (4, 'M'): (18, [(2, 50, 32)]),
    (4, 'Q'): (26, [(2, 50, 24)]),
    (4, 'H'): (16, [(4, 25, 9)]),
    (5, 'L'): (26, [(1, 134, 108)]),
    (5, 'M'): (24, [(2, 67, 43)]),
    (5, 'Q'): (18, [(2, 33, 15), (2, 34, 16)]),
    (5, 'H'): (22, [(2, 33, 11), (2, 34, 12)]),
    (6, 'L'): (18, [(2, 86, 68)]),
    (6, 'M'): (16, [(4, 43, 27)]),
    (6, 'Q'): (24, [(4, 43, 19)]),
    (6, 'H'): (28, [(4, 43, 15)]),
    (7, 'L'): (20, [(2, 98, 78)]),
    (7, 'M'): (18, [(4, 49, 31)]),
    (7, 'Q'): (18, [(2, 32, 14), (4, 33, 15)]),
    (7, 'H'): (26, [(4, 39, 13), (1, 40, 14)]),
    (8, 'L'): (24, [(2, 121, 97)]),
    (8, 'M'): (22, [(2, 60, 38), (2, 61, 39)]),
    (8, 'Q'): (22, [(4, 40, 18), (2, 41, 19)]),
    (8, 'H'): (26, [(4, 40, 14), (2, 41, 15)]),
    (9, 'L'): (30, [(2, 146, 116)]),
    (9, 'M'): (22, [(3, 58, 36), (2, 59, 37)]),
    (9, 'Q'): (20, [(4, 36, 16), (4, 37, 17)]),
    (9, 'H'): (24, [(4, 36, 12), (4, 37, 13)]),
    (10, 'L'): (18, [(2, 86, 68), (2, 87, 69)]),
    (10, 'M'): (26, [(4, 69, 43), (1, 70, 44)]),
    (10, 'Q'): (24, [(6, 43, 19), (2, 44, 20)]),
    (10, 'H'): (28, [(6, 43, 15), (2, 44, 16)]),
    (11, 'L'): (20, [(4, 101, 81)]),
    (11, 'M'): (30, [(1, 80, 50), (4, 81, 51)]),
    (11, 'Q'): (28, [(4, 50, 22), (4, 51, 23)]),
    (11, 'H'): (24, [(3, 36, 12), (8, 37, 13)]),
}

QR_LEVEL_BITS = {'L': 1, 'M': 0, 'Q': 3, 'H': 2}


def qr_size(version):
    """Return the modules per side of a QR version."""
    return 17 + 4 * version


def qr_alignment_centres(version):
    """Return the alignment pattern centre coordinates of a version."""
    if version == 1:
        return []
    last = qr_size(version) - 7
    if version < 7:
        return [6, last]
    return [6, (qr_size(version) - 1) // 2, last]


def qr_mask_bit(mask, row, column):
    """Return 1 where QR data mask `mask` inverts module (row, column)."""
    i, j = row, column
    conditions = (
        (i + j) % 2 == 0,
        i % 2 == 0,
        j % 3 == 0,
        (i + j) % 3 == 0,
        (i // 2 + j // 3) % 2 == 0,
        (i * j) % 2 + (i * j) % 3 == 0,
        ((i * j) % 2 + (i * j) % 3) % 2 == 0,
        ((i + j) % 2 + (i * j) % 3) % 2 == 0,
    )
    return int(conditions[mask])


def qr_format_bits(level, mask):
    """Return the 15 format bits, BCH coded and masked."""
    data = (QR_LEVEL_BITS[level] << 3) | mask
    remainder = data
    for _ in range(10):
        remainder = (remainder << 1) ^ ((remainder >> 9) * 0x537)
    return ((data << 10) | (remainder & 0x3FF)) ^ 0x5412


def qr_version_bits(version):
    """Return the 18 version bits of a version from 7 up."""
    remainder = version
    for _ in range(12):
        remainder = (remainder << 1) ^ ((remainder >> 11) * 0x1F25)
    return (version << 12) | (remainder & 0xFFF)


def qr_block_table(version, level):
    """Return the reader's block table of a QR version and level."""
    check, groups = QR_BLOCKS[(version, level)]
    group1 = groups[0][0]
    group2 = groups[1][0] if len(groups) > 1 else 0
    return {'group1': group1, 'group2': group2,
            'data': groups[0][2], 'check': check}


def _qr_function_patterns(version, level, mask):
    size = qr_size(version)
    modules = np.zeros((size, size), dtype=np.uint8)
    function = np.zeros((size, size), dtype=bool)

    def put(row, column, dark):
        modules[row, column] = 1 if dark else 0
        function[row, column] = True

    # timing
    for index in range(size):
        put(6, index, index % 2 == 0)
        put(index, 6, index % 2 == 0)

    # finders and separators
    for centre_row, centre_column in ((3, 3), (3, size - 4), (size - 4, 3)):
        for dr in range(-4, 5):
            for dc in range(-4, 5):
                row = centre_row + dr
                column = centre_column + dc
                if 0 <= row < size and 0 <= column < size:
                    distance = max(abs(dr), abs(dc))
                    put(row, column, distance not in (2, 4))

    # alignment
    centres = qr_alignment_centres(version)
    for a, centre_row in enumerate(centres):
        for b, centre_column in enumerate(centres):
            last = len(centres) - 1
            if (a, b) in ((0, 0), (0, last), (last, 0)):
                continue
            for dr in range(-2, 3):
                for dc in range(-2, 3):
                    put(centre_row + dr, centre_column + dc,
                        max(abs(dr), abs(dc)) != 1)

    # format, both copies, and the dark module
    bits = qr_format_bits(level, mask)
    for index in range(6):
        put(index, 8, (bits >> index) & 1)
    put(7, 8, (bits >> 6) & 1)
    put(8, 8, (bits >> 7) & 1)
    put(8, 7, (bits >> 8) & 1)
    for index in range(9, 15):
        put(8, 14 - index, (bits >> index) & 1)
    for index in range(8):
        put(8, size - 1 - index, (bits >> index) & 1)
    for index in range(8, 15):
        put(size - 15 + index, 8, (bits >> index) & 1)
    put(size - 8, 8, 1)

    # version information
    if version >= 7:
        bits = qr_version_bits(version)
        for index in range(18):
            bit = (bits >> index) & 1
            near = index // 3
            far = size - 11 + index % 3
            put(near, far, bit)
            put(far, near, bit)

    return modules, function


def qr_function_map(version):
    """Return a bool matrix, True on every function module of a version."""
    return _qr_function_patterns(version, 'M', 0)[1]


def qr_placement(version):
    """Return the data module positions in placement order.

    The list holds (row, column) for every non-function module, in the
    order in which codeword bits are placed, most significant bit first.
    """
    size = qr_size(version)
    function = qr_function_map(version)
    order = []
    right = size - 1
    while right >= 1:
        if right == 6:
            right = 5
        upward = ((right + 1) & 2) == 0
        for step in range(size):
            row = size - 1 - step if upward else step
            for column in (right, right - 1):
                if not function[row, column]:
                    order.append((row, column))
        right -= 2
    return order


def qr_symbol(version, level='M', mask=0, seed=0, data=None):
    """Build a QR symbol of `version` (1 to 11), `level` and `mask`.

    `data` gives the data codewords (all blocks, in block order); random
    bytes from `seed` are used when it is None.
    """
    check, groups = QR_BLOCKS[(version, level)]
    data_total = sum(count * data_count for count, _, data_count in groups)
    if data is None:
        data = _random_data(data_total, seed)
    data = list(data)

    blocks_data = []
    position = 0
    for count, _, data_count in groups:
        for _ in range(count):
            blocks_data.append(data[position:position + data_count])
            position += data_count
    blocks_check = [encode_block(block, check, QR_FIELD, 0)[len(block):]
                    for block in blocks_data]
    stream = _interleave(blocks_data, blocks_check)

    modules, _ = _qr_function_patterns(version, level, mask)
    order = qr_placement(version)
    for index, (row, column) in enumerate(order):
        bit = 0
        if index < 8 * len(stream):
            bit = (stream[index // 8] >> (7 - index % 8)) & 1
        modules[row, column] = bit ^ qr_mask_bit(mask, row, column)

    blocks = [d + c for d, c in zip(blocks_data, blocks_check)]
    return Symbol('qr', qr_size(version), modules, stream, blocks,
                  qr_block_table(version, level), mask=mask, level=level)


# -----------------------------------------------------------------------------
# Data Matrix ECC 200, square sizes
# -----------------------------------------------------------------------------

# Per size: data regions per side, data codewords, check codewords,
# interleaved blocks (ISO/IEC 16022, table 7).
DATAMATRIX_SIZES = {
    10: (1, 3, 5, 1),
    12: (1, 5, 7, 1),
    14: (1, 8, 10, 1),
    16: (1, 12, 12, 1),
    18: (1, 18, 14, 1),
    20: (1, 22, 18, 1),
    22: (1, 30, 20, 1),
    24: (1, 36, 24, 1),
    26: (1, 44, 28, 1),
    32: (2, 62, 36, 1),
    36: (2, 86, 42, 1),
    40: (2, 114, 48, 1),
    44: (2, 144, 56, 1),
    48: (2, 174, 68, 1),
    52: (2, 204, 84, 2),
    64: (4, 280, 112, 2),
}


def datamatrix_block_table(size):
    """Return the reader's block table of a square Data Matrix size."""
    _, data, check, blocks = DATAMATRIX_SIZES[size]
    return {'group1': blocks, 'group2': 0,
            'data': data // blocks, 'check': check // blocks}


def datamatrix_placement(mapping_size):
    """Return the Annex F placement of a square mapping matrix.

    The result is an int array [mapping_size, mapping_size] holding
    8 * codeword + (bit - 1) for each module, bit 1 being the most
    significant, -1 for the modules of the fixed corner pattern and -2
    for its light modules.
    """
    rows = columns = mapping_size
    array = np.full((rows, columns), -3, dtype=np.int32)

    def module(row, column, codeword, bit):
        if row < 0:
            row += rows
            column += 4 - ((rows + 4) % 8)
        if column < 0:
            column += columns
            row += 4 - ((columns + 4) % 8)
        array[row, column] = 8 * codeword + bit - 1

    def utah(row, column, codeword):
        module(row - 2, column - 2, codeword, 1)
        module(row - 2, column - 1, codeword, 2)
        module(row - 1, column - 2, codeword, 3)
        module(row - 1, column - 1, codeword, 4)
        module(row - 1, column, codeword, 5)
        module(row, column - 2, codeword, 6)
        module(row, column - 1, codeword, 7)
        module(row, column, codeword, 8)

    def corner(positions, codeword):
        for bit, (row, column) in enumerate(positions, start=1):
            module(row, column, codeword, bit)

    n, m = rows, columns
    codeword = 0
    row, column = 4, 0
    while True:
        if row == n and column == 0:
            corner([(n - 1, 0), (n - 1, 1), (n - 1, 2), (0, m - 2),
                    (0, m - 1), (1, m - 1), (2, m - 1), (3, m - 1)], codeword)
            codeword += 1
        if row == n - 2 and column == 0 and m % 4:
            corner([(n - 3, 0), (n - 2, 0), (n - 1, 0), (0, m - 4),
                    (0, m - 3), (0, m - 2), (0, m - 1), (1, m - 1)], codeword)
            codeword += 1
        if row == n - 2 and column == 0 and m % 8 == 4:
            corner([(n - 3, 0), (n - 2, 0), (n - 1, 0), (0, m - 2),
                    (0, m - 1), (1, m - 1), (2, m - 1), (3, m - 1)], codeword)
            codeword += 1
        if row == n + 4 and column == 2 and m % 8 == 0:
            corner([(n - 1, 0), (n - 1, m - 1), (0, m - 3), (0, m - 2),
                    (0, m - 1), (1, m - 3), (1, m - 2), (1, m - 1)], codeword)
            codeword += 1
        while True:
            if row < n and column >= 0 and array[row, column] == -3:
                utah(row, column, codeword)
                codeword += 1
            row -= 2
            column += 2
            if not (row >= 0 and column < m):
                break
        row += 1
        column += 3
        while True:
            if row >= 0 and column < m and array[row, column] == -3:
                utah(row, column, codeword)
                codeword += 1
            row += 2
            column -= 2
            if not (row < n and column >= 0):
                break
        row += 3
        column += 1
        if not (row < n or column < m):
            break

    if array[n - 1, m - 1] == -3:
        array[n - 1, m - 1] = -1
        array[n - 2, m - 2] = -1
        array[n - 1, m - 2] = -2
        array[n - 2, m - 1] = -2
    return array


def datamatrix_region(size):
    """Return (regions per side, data region size) of a square size."""
    regions = DATAMATRIX_SIZES[size][0]
    return regions, size // regions - 2


def datamatrix_symbol(size, seed=0, data=None):
    """Build a square Data Matrix ECC 200 symbol of `size` modules.

    Blocks are interleaved codeword by codeword, as the standard does for
    52 x 52 and 64 x 64.
    """
    regions, region_size = datamatrix_region(size)
    _, data_total, check_total, block_count = DATAMATRIX_SIZES[size]
    if data is None:
        data = _random_data(data_total, seed)
    data = list(data)
    check = check_total // block_count

    blocks_data = [data[block::block_count] for block in range(block_count)]
    blocks_check = [encode_block(block, check, DATA_MATRIX_FIELD, 1)[len(block):]
                    for block in blocks_data]
    stream = _interleave(blocks_data, blocks_check)

    modules = np.zeros((size, size), dtype=np.uint8)
    pitch = region_size + 2
    for row in range(size):
        for column in range(size):
            local_row = row % pitch
            local_column = column % pitch
            if local_column == 0 or local_row == pitch - 1:
                modules[row, column] = 1
            elif local_row == 0:
                modules[row, column] = 1 if local_column % 2 == 0 else 0
            elif local_column == pitch - 1:
                modules[row, column] = 1 if local_row % 2 == 1 else 0

    mapping_size = regions * region_size
    placement = datamatrix_placement(mapping_size)
    for mapping_row in range(mapping_size):
        for mapping_column in range(mapping_size):
            value = placement[mapping_row, mapping_column]
            if value >= 0:
                bit = (stream[value // 8] >> (7 - value % 8)) & 1
            else:
                bit = 1 if value == -1 else 0
            row = mapping_row + 2 * (mapping_row // region_size) + 1
            column = mapping_column + 2 * (mapping_column // region_size) + 1
            modules[row, column] = bit

    blocks = [d + c for d, c in zip(blocks_data, blocks_check)]
    return Symbol('datamatrix', size, modules, stream, blocks,
                  datamatrix_block_table(size))


# -----------------------------------------------------------------------------
# Module samples
# -----------------------------------------------------------------------------

def module_samples(modules, dark=48, light=200, noise=0, seed=0):
    """Return 8-bit samples of a module matrix.

    Dark modules read near `dark`, light ones near `light`, with uniform
    noise of +-`noise` added and the result clamped to 0..255.
    """
    generator = np.random.default_rng(seed)
    samples = np.where(modules != 0, dark, light).astype(np.int32)
    if noise:
        samples = samples + generator.integers(-noise, noise + 1, samples.shape)
    return np.clip(samples, 0, 255).astype(np.uint8)
