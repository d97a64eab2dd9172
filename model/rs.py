# ============================================================================
# rs.py   Reed-Solomon encoder and rs_decoder reference model
# ============================================================================
"""Reed-Solomon coding over GF(256) for QR and Data Matrix blocks.

The encoder is the one other models use to build symbols::

    from rs import encode_block, QR_FIELD, DATA_MATRIX_FIELD
    block = encode_block(data, check_count, field=QR_FIELD, first_root=0)

The decoder model gives exactly what ``rs_decoder`` puts on its result
stream and in its registers, block by block (``decode_block``) or for a
stream of blocks (``decode_stream``).
"""

from dataclasses import dataclass, field as dataclass_field

# ----------------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------------

QR_FIELD = 0
DATA_MATRIX_FIELD = 1

FIELD_POLYNOMIALS = (0x11D, 0x12D)

MAX_CHECK_COUNT = 32
MAX_BLOCK_LENGTH = 255
LOCATOR_CELLS = 17
EVALUATOR_CELLS = 16
ARRAY_CELLS = 49
COUNTER_LIMIT = 0xFFFF


class GaloisField:
    """GF(256) with primitive element alpha = x and the given polynomial."""

    def __init__(self, polynomial):
        self.polynomial = polynomial
        self.exp = [0] * 510
        self.log = [0] * 256
        value = 1
        for power in range(255):
            self.exp[power] = value
            self.exp[power + 255] = value
            self.log[value] = power
            value <<= 1
            if value & 0x100:
                value ^= polynomial

    def multiply(self, a, b):
        """Product of two field elements."""
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def inverse(self, a):
        """Multiplicative inverse, with 0 mapped to 0 as in the RTL table."""
        if a == 0:
            return 0
        return self.exp[255 - self.log[a]]

    def power(self, exponent):
        """alpha raised to an integer exponent, negative ones allowed."""
        return self.exp[exponent % 255]


FIELDS = (GaloisField(FIELD_POLYNOMIALS[0]), GaloisField(FIELD_POLYNOMIALS[1]))

# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------


def generator_polynomial(check_count, field=QR_FIELD, first_root=0):
    """Generator (x - a^b)(x - a^(b+1))...(x - a^(b+c-1)), highest power first.

    ``first_root`` is b: 0 for QR, 1 for Data Matrix. The result has
    ``check_count + 1`` coefficients and starts with 1.
    """
    gf = FIELDS[field]
    generator = [1]
    for index in range(check_count):
        root = gf.power(first_root + index)
        product = generator + [0]
        for position in range(len(generator)):
            product[position + 1] ^= gf.multiply(generator[position], root)
        generator = product
    return generator


def encode_block(data, check_count, field=QR_FIELD, first_root=0):
    """Systematic codeword block: the data followed by its check symbols.

    ``data`` is a sequence of byte values, the first one being the
    coefficient of the highest power, as the symbols are sent. The
    returned list has ``len(data) + check_count`` bytes, at most 255.
    QR blocks use ``field=QR_FIELD, first_root=0`` and Data Matrix blocks
    ``field=DATA_MATRIX_FIELD, first_root=1``.
    """
    if len(data) + check_count > MAX_BLOCK_LENGTH:
        raise ValueError("block longer than 255 symbols")
    if check_count == 0:
        return list(data)
    gf = FIELDS[field]
    generator = generator_polynomial(check_count, field, first_root)
    remainder = [0] * check_count
    for symbol in data:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for position in range(check_count):
            remainder[position] ^= gf.multiply(feedback, generator[position + 1])
    return list(data) + remainder


def encode_qr_block(data, check_count):
    """QR block: field polynomial 0x11D, generator roots from alpha^0."""
    return encode_block(data, check_count, QR_FIELD, 0)


def encode_data_matrix_block(data, check_count):
    """Data Matrix block: field polynomial 0x12D, generator roots from alpha^1."""
    return encode_block(data, check_count, DATA_MATRIX_FIELD, 1)


def syndromes(codewords, field, first_root, count):
    """Values r(alpha^(b+k)) for k below count, the first symbol highest."""
    gf = FIELDS[field]
    result = []
    for index in range(count):
        root = gf.power(first_root + index)
        value = 0
        for symbol in codewords:
            value = gf.multiply(value, root) ^ symbol
        result.append(value)
    return result

# ----------------------------------------------------------------------------
# Decoder model
# ----------------------------------------------------------------------------


@dataclass
class BlockResult:
    """Outcome of one block as the decoder reports it.

    ``data`` holds the bytes sent on the result stream. ``error_count`` is
    the number of locator roots found in the block (the STATUS register's
    error count) and ``symbols_corrected`` is that number when the block
    is correctable, else 0. ``latency`` is the cycle count from the last
    codeword's transfer to the error locator being ready. ``locator``,
    ``evaluator`` and ``scale`` are Lambda_0 to Lambda_16, Omega_0 to
    Omega_15 and h as the search takes them.
    """

    data: list
    correctable: bool
    parameter_error: bool
    locator_length: int
    error_count: int
    symbols_corrected: int
    latency: int
    symbol_last: bool = False
    positions: list = dataclass_field(default_factory=list)
    values: list = dataclass_field(default_factory=list)
    locator: list = dataclass_field(default_factory=list)
    evaluator: list = dataclass_field(default_factory=list)
    scale: int = 1


def _berlekamp_massey(syndrome_values, check_count, field):
    """Reformulated inversionless Berlekamp-Massey on the RTL's array.

    ``syndrome_values`` lists S_b .. S_(b+c-1). The array delta holds the
    discrepancies and theta the shifted auxiliary products, 49 entries
    each, with the 1 placed at entry c + 16. Returns the locator (delta_16
    to delta_32, lowest first), its length L = (c - k) / 2 and the
    evaluator (delta_0 to delta_15, lowest first).
    """
    gf = FIELDS[field]
    delta = [0] * ARRAY_CELLS
    delta[:check_count] = syndrome_values[:check_count]
    delta[check_count + EVALUATOR_CELLS] = 1
    theta = list(delta)
    gamma = 1
    count = 0

    for _ in range(check_count):
        discrepancy = delta[0]
        above = delta[1:] + [0]
        delta = [gf.multiply(gamma, above[i]) ^ gf.multiply(discrepancy, theta[i])
                 for i in range(ARRAY_CELLS)]
        if discrepancy != 0 and count >= 0:
            theta = above
            gamma = discrepancy
            count = -count - 1
        else:
            count += 1

    locator = delta[EVALUATOR_CELLS:EVALUATOR_CELLS + LOCATOR_CELLS]
    evaluator = delta[:EVALUATOR_CELLS]
    return locator, (check_count - count) // 2, evaluator


def _chien_forney(locator, evaluator, scale, block_length, field):
    """Roots of the locator over positions 0..n-1 and their error values.

    Position p (the symbol at index n-1-p) is tested at alpha^(-p). The
    error value is Omega_H(X^-1) / (X^(b+c) Lambda_odd(X^-1)) with
    X = alpha^p and scale = alpha^(b+c).
    """
    gf = FIELDS[field]
    positions = []
    values = []
    point = 1
    for step in range(block_length):
        locator_value = 0
        odd_value = 0
        for j in range(LOCATOR_CELLS):
            term = gf.multiply(locator[j], gf.power(-j * step))
            locator_value ^= term
            if j % 2 == 1:
                odd_value ^= term
        evaluator_value = 0
        for k in range(EVALUATOR_CELLS):
            evaluator_value ^= gf.multiply(evaluator[k], gf.power(-k * step))
        denominator = gf.multiply(point, odd_value)
        value = gf.multiply(evaluator_value, gf.inverse(denominator))
        if locator_value == 0:
            positions.append(block_length - 1 - step)
            values.append(value)
        point = gf.multiply(point, scale)
    return positions, values


def decode_block(codewords, check_count, field=QR_FIELD, first_root=0,
                 block_length=None, ended_by_last=True, symbol_last=False):
    """Decode one block exactly as rs_decoder does.

    ``codewords`` are the symbols received for the block, in order.
    ``block_length`` is the value on the block_length port (the received
    count when omitted) and ``ended_by_last`` is False for a block closed
    at its 255th codeword without codeword_last. Returns a BlockResult.
    """
    received = len(codewords)
    if block_length is None:
        block_length = received
    parameter_error = (check_count > MAX_CHECK_COUNT
                       or check_count >= received
                       or received != block_length
                       or not ended_by_last)
    iterations = 0 if parameter_error else check_count

    values_in = syndromes(codewords, field, first_root, iterations)
    locator, length, evaluator = _berlekamp_massey(values_in, iterations, field)
    scale = FIELDS[field].power(first_root + iterations)
    positions, values = _chien_forney(locator, evaluator, scale, received, field)

    correctable = (not parameter_error
                   and 2 * length <= check_count
                   and len(positions) == length)

    data_count = max(received - check_count, 0)
    data = list(codewords[:data_count])
    if correctable:
        for position, value in zip(positions, values):
            if position < data_count:
                data[position] ^= value

    return BlockResult(
        data=data,
        correctable=correctable,
        parameter_error=parameter_error,
        locator_length=length,
        error_count=len(positions),
        symbols_corrected=len(positions) if correctable else 0,
        latency=iterations + 3,
        symbol_last=symbol_last,
        positions=positions,
        values=values,
        locator=locator,
        evaluator=evaluator,
        scale=scale,
    )

# ----------------------------------------------------------------------------
# Stream model
# ----------------------------------------------------------------------------


@dataclass
class Block:
    """One block as the codeword reader sends it."""

    codewords: list
    check_count: int
    field: int = QR_FIELD
    first_root: int = 0
    symbol_last: bool = False
    block_length: int = None
    with_last: bool = True


def split_stream(block):
    """Blocks the decoder sees for one sent block, with their end flags.

    The decoder closes a block at codeword_last or at its 255th codeword.
    A sent block longer than 255 codewords is therefore cut at the 255th,
    and the rest is decoded as a new block with the same parameters. A
    block sent without codeword_last must be exactly 255 codewords long.
    """
    codewords = list(block.codewords)
    pieces = []
    while len(codewords) > MAX_BLOCK_LENGTH:
        pieces.append((codewords[:MAX_BLOCK_LENGTH], False))
        codewords = codewords[MAX_BLOCK_LENGTH:]
    if not block.with_last and len(codewords) != MAX_BLOCK_LENGTH:
        raise ValueError("a block without codeword_last never ends before 255 codewords")
    pieces.append((codewords, block.with_last))
    return pieces


def decode_stream(blocks):
    """Result bytes, per-block results and final register values.

    Returns (output, results, registers): output is a list of
    (byte, last) pairs as sent on result_data and result_last, results a
    list of BlockResult, and registers a dict keyed by register name.
    """
    output = []
    results = []
    for block in blocks:
        length = block.block_length if block.block_length is not None else len(block.codewords)
        for codewords, ended_by_last in split_stream(block):
            result = decode_block(codewords, block.check_count, block.field, block.first_root,
                                  length, ended_by_last, block.symbol_last)
            results.append(result)
            for index, byte in enumerate(result.data):
                last = block.symbol_last and index == len(result.data) - 1
                output.append((byte, last))
    return output, results, register_values(results)


def status_word(result):
    """STATUS register value after the given block."""
    return (result.error_count
            | (result.correctable << 8)
            | (result.parameter_error << 9)
            | (result.locator_length << 16))


def register_values(results):
    """Register contents after the given blocks, counting from reset.

    Counters saturate at 0xFFFF.
    """
    registers = {
        "BLOCKS_DECODED": min(len(results), COUNTER_LIMIT),
        "BLOCKS_CORRECTED": min(sum(1 for r in results if r.correctable and r.error_count > 0), COUNTER_LIMIT),
        "BLOCKS_UNCORRECTABLE": min(sum(1 for r in results if not r.correctable), COUNTER_LIMIT),
        "SYMBOLS_CORRECTED": results[-1].symbols_corrected if results else 0,
        "STATUS": status_word(results[-1]) if results else 0,
        "LOCATOR_LATENCY_MAX": max((r.latency for r in results), default=0),
        "LOCATOR_LATENCY_LAST": results[-1].latency if results else 0,
    }
    return registers
