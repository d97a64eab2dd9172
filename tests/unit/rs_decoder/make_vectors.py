#!/usr/bin/env python3
# ============================================================================
# make_vectors.py   Block stream and expected results for rs_decoder
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import rs  # noqa: E402

QR = rs.QR_FIELD
DM = rs.DATA_MATRIX_FIELD

# ----------------------------------------------------------------------------
# Block list
# ----------------------------------------------------------------------------


def corrupt(codewords, count, rng, positions=None):
    """Copy of the codewords with errors at count distinct positions."""
    received = list(codewords)
    if positions is None:
        positions = rng.sample(range(len(received)), min(count, len(received)))
    for position in positions:
        received[position] ^= rng.randrange(1, 256)
    return received


def coded_block(rng, length, check_count, field, first_root, errors, **options):
    data = [rng.randrange(256) for _ in range(length - check_count)]
    codewords = rs.encode_block(data, check_count, field, first_root)
    positions = options.pop("positions", None)
    received = corrupt(codewords, errors, rng, positions)
    return rs.Block(received, check_count, field, first_root, **options)


def block_list(seed):
    rng = random.Random(seed)
    blocks = []

    # Worked examples of the QR and Data Matrix standards
    qr_data = [0x10, 0x20, 0x0C, 0x56, 0x61, 0x80, 0xEC, 0x11,
               0xEC, 0x11, 0xEC, 0x11, 0xEC, 0x11, 0xEC, 0x11]
    blocks.append(rs.Block(corrupt(rs.encode_qr_block(qr_data, 10), 5, rng), 10, QR, 0))
    blocks.append(rs.Block(corrupt(rs.encode_data_matrix_block([142, 164, 186], 5), 2, rng),
                           5, DM, 1, symbol_last=True))

    # Every error count from 0 to t + 2 at full length, both fields
    for field, first_root in ((QR, 0), (DM, 1)):
        for errors in range(0, 19):
            blocks.append(coded_block(rng, 255, 32, field, first_root, errors))
        blocks[-1].symbol_last = True

    # First root not tied to the field
    for field, first_root in ((QR, 1), (DM, 0)):
        for errors in (0, 3, 8, 9):
            blocks.append(coded_block(rng, 60, 16, field, first_root, errors))

    # Errors at the ends of the block
    blocks.append(coded_block(rng, 255, 32, QR, 0, 2, positions=[0, 254]))
    blocks.append(coded_block(rng, 255, 32, QR, 0, 16, positions=list(range(16))))
    blocks.append(coded_block(rng, 255, 32, DM, 1, 16, positions=list(range(239, 255))))
    blocks.append(coded_block(rng, 255, 32, DM, 1, 17, positions=list(range(238, 255))))
    blocks.append(coded_block(rng, 40, 8, DM, 1, 4, positions=[0, 1, 38, 39]))
    blocks.append(coded_block(rng, 40, 8, DM, 1, 2, positions=[31, 32]))

    # Every check count below 32, odd ones included
    for check_count in range(1, 32):
        for errors in (0, check_count // 2, check_count // 2 + 1):
            field = rng.randrange(2)
            blocks.append(coded_block(rng, rng.randrange(check_count + 1, 120), check_count,
                                      field, field, errors))
    blocks.append(coded_block(rng, 9, 0, QR, 0, 0))
    blocks.append(coded_block(rng, 9, 0, DM, 1, 2))

    # Random words with L = 17, for which delta_16 to delta_32 also hold
    # terms of S(x) Lambda(x)
    for seed, field in ((321, DM), (1402, QR)):
        word_rng = random.Random(seed)
        blocks.append(rs.Block([word_rng.randrange(256) for _ in range(255)], 32, field, field))

    # Shortest blocks
    blocks.append(coded_block(rng, 1, 0, QR, 0, 0))
    blocks.append(coded_block(rng, 2, 1, DM, 1, 0, symbol_last=True))
    blocks.append(coded_block(rng, 3, 2, QR, 0, 1))
    blocks.append(coded_block(rng, 33, 32, DM, 1, 16))

    # Random lengths, counts and error loads
    for _ in range(60):
        check_count = rng.randrange(0, 33)
        length = rng.randrange(check_count + 1, 256)
        field = rng.randrange(2)
        first_root = field if rng.random() < 0.8 else 1 - field
        limit = check_count // 2
        errors = rng.choice([0, rng.randrange(0, limit + 1), limit, limit + 1,
                             rng.randrange(0, length // 2 + 1)])
        blocks.append(coded_block(rng, length, check_count, field, first_root, errors,
                                  symbol_last=rng.random() < 0.2))

    # Parameter errors
    blocks.append(coded_block(rng, 100, 32, QR, 0, 0))
    blocks[-1].check_count = 33
    blocks.append(coded_block(rng, 100, 20, QR, 0, 0))
    blocks[-1].check_count = 63
    blocks.append(rs.Block([rng.randrange(256) for _ in range(10)], 10, DM, 1, symbol_last=True))
    blocks.append(rs.Block([rng.randrange(256) for _ in range(8)], 12, QR, 0))
    blocks.append(coded_block(rng, 50, 10, DM, 1, 1, block_length=51))
    blocks.append(coded_block(rng, 255, 32, QR, 0, 3, with_last=False))
    blocks.append(rs.Block([rng.randrange(256) for _ in range(300)], 20, DM, 1, symbol_last=True))

    # Blocks after the parameter errors decode normally
    blocks.append(coded_block(rng, 200, 24, DM, 1, 12, symbol_last=True))
    return blocks

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


def stimulus_lines(blocks):
    """Codeword lines: first, last, symbol_last, field, root, check, length, data."""
    lines = []
    for block in blocks:
        length = block.block_length if block.block_length is not None else len(block.codewords)
        for index, byte in enumerate(block.codewords):
            last = block.with_last and index == len(block.codewords) - 1
            word = ((index == 0) << 26 | last << 25 | block.symbol_last << 24
                    | block.field << 23 | block.first_root << 22
                    | block.check_count << 16 | (length & 0xFF) << 8 | byte)
            lines.append("%07x" % word)
    return lines


def locator_line(result):
    """L, h, Lambda_16 to Lambda_0 and Omega_15 to Omega_0, highest first."""
    fields = [result.locator_length, result.scale] + result.locator[::-1] + result.evaluator[::-1]
    return "".join("%02x" % value for value in fields)


def write_file(path, header, lines):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    blocks = block_list(arguments.seed)
    output, results, registers = rs.decode_stream(blocks)

    block_of_byte = []
    for number, result in enumerate(results):
        block_of_byte.extend([number] * len(result.data))

    header = "made by tests/unit/rs_decoder/make_vectors.py --seed %d" % arguments.seed
    stimulus = stimulus_lines(blocks)
    write_file(os.path.join(arguments.directory, "stimulus.hex"), header, stimulus)
    write_file(os.path.join(arguments.directory, "expected_output.hex"), header,
               ["%07x" % (number << 9 | last << 8 | byte)
                for number, (byte, last) in zip(block_of_byte, output)])
    write_file(os.path.join(arguments.directory, "expected_blocks.hex"), header,
               ["%08x%02x%02x" % (rs.status_word(r), r.symbols_corrected, r.latency) for r in results])
    write_file(os.path.join(arguments.directory, "expected_locators.hex"), header,
               [locator_line(r) for r in results])
    summary = [len(stimulus), len(output), len(results),
               registers["BLOCKS_DECODED"], registers["BLOCKS_CORRECTED"],
               registers["BLOCKS_UNCORRECTABLE"], registers["SYMBOLS_CORRECTED"],
               registers["STATUS"], registers["LOCATOR_LATENCY_MAX"],
               registers["LOCATOR_LATENCY_LAST"]]
    write_file(os.path.join(arguments.directory, "summary.hex"), header, ["%08x" % value for value in summary])

    correctable = sum(1 for r in results if r.correctable)
    print("%d blocks, %d codewords, %d result bytes, %d correctable, %d uncorrectable"
          % (len(results), len(stimulus), len(output), correctable, len(results) - correctable))


if __name__ == "__main__":
    main()
