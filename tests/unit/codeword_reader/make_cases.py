# =============================================================================
# make_cases.py   Codeword reader bench vectors from the model
# =============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import codeword_reader as reader
from model import symbols

END, FILL, WRITE, WAIT_REG, CHECK_REG, READY, WAIT_COUNT, IDLE, RESET = range(9)

SETTINGS, BLOCKS, START0, START1, STATUS, GRID_INFO, WINDOW_ADDRESS, WINDOW_DATA = range(8)

ALWAYS, RANDOM, HOLD = range(3)


class Bench:
    """Command list, grid images and expected stream of one bench run."""

    def __init__(self):
        self.commands = []
        self.images = []
        self.expected = []
        self.fills = 0
        self.buffers = [None, None]

    def command(self, op, a=0, b=0, c=0):
        self.commands.append((op, a, b, c))

    def fill(self, samples, transpose, gap):
        stored = reader.stored_grid(samples, transpose)
        buffer = self.fills % 2
        self.fills += 1
        self.buffers[buffer] = (stored, samples.shape[0], transpose)
        self.images.append(reader.grid_words(stored))
        self.command(FILL, len(self.images) - 1,
                     samples.shape[0] | (int(transpose) << 8), gap)
        return buffer

    def settings(self, settings):
        self.command(WRITE, SETTINGS, settings.settings_word())
        self.command(WRITE, BLOCKS, settings.blocks_word())

    def start(self, buffer, settings):
        stored, size, transpose = self.buffers[buffer]
        stream, overrun = reader.read_symbol(stored, size, transpose, settings)
        for codeword in stream:
            self.expected.append(codeword)
        self.command(WRITE, START0 + buffer, 1)
        return overrun

    def wait_state(self, buffer, state):
        self.command(WAIT_REG, STATUS, 3 << (2 * buffer), state << (2 * buffer))

    def wait_stream(self):
        self.command(WAIT_COUNT, len(self.expected))

    def symbol(self, samples, transpose, settings, gap=0):
        buffer = self.fill(samples, transpose, gap)
        self.wait_state(buffer, 2)
        self.settings(settings)
        return buffer, self.start(buffer, settings)

    def write(self, directory):
        with open(directory / 'commands.hex', 'w') as output:
            output.write('// make_cases.py\n')
            for op, a, b, c in self.commands:
                output.write(f'{op:02x}{a:08x}{b:08x}{c:08x}\n')
        with open(directory / 'grids.hex', 'w') as output:
            output.write('// make_cases.py\n')
            for image in self.images:
                for word in image:
                    output.write(f'{word:016x}\n')
        with open(directory / 'expected.hex', 'w') as output:
            output.write('// make_cases.py\n')
            for c in self.expected:
                value = (c.data | (c.length << 8) | (c.check << 16) | (c.first_root << 22)
                         | (c.field << 23) | (c.first << 24) | (c.last << 25)
                         | (c.symbol_last << 26))
                output.write(f'{value:07x}\n')


def qr_case(version, level, mask, seed, noise=30):
    symbol = symbols.qr_symbol(version, level, mask, seed=seed)
    samples = symbols.module_samples(symbol.modules, noise=noise, seed=seed)
    settings = reader.Settings.from_table(reader.QR, symbol.block_table, mask=mask,
                                          threshold=124)
    return samples, settings


def datamatrix_case(size, seed, invert=False, noise=30):
    symbol = symbols.datamatrix_symbol(size, seed=seed)
    modules = 1 - symbol.modules if invert else symbol.modules
    samples = symbols.module_samples(modules, noise=noise, seed=seed)
    settings = reader.Settings.from_table(reader.DATAMATRIX, symbol.block_table,
                                          invert=int(invert), threshold=124)
    return samples, settings


def build():
    bench = Bench()

    # QR, one to eleven blocks, both orientations
    bench.command(READY, ALWAYS)
    for version, level, mask, transpose in ((1, 'L', 0, False), (2, 'M', 3, True),
                                            (5, 'Q', 5, False), (7, 'H', 6, True),
                                            (10, 'H', 2, True), (11, 'Q', 7, False),
                                            (11, 'H', 1, True), (4, 'H', 4, False)):
        samples, settings = qr_case(version, level, mask, seed=version * 7 + mask)
        bench.symbol(samples, transpose, settings, gap=3)
        bench.wait_stream()

    # Data Matrix, every corner case and both block counts
    bench.command(READY, RANDOM)
    for size, transpose in ((10, False), (12, True), (14, False), (16, True),
                            (24, False), (44, True), (52, False), (64, True)):
        samples, settings = datamatrix_case(size, seed=size)
        bench.symbol(samples, transpose, settings, gap=1)
        bench.wait_stream()

    # light on dark
    samples, settings = datamatrix_case(22, seed=5, invert=True)
    bench.symbol(samples, True, settings)
    bench.wait_stream()

    # settings for the next symbol while the previous one is held up
    bench.command(READY, HOLD)
    samples_a, settings_a = qr_case(10, 'M', 6, seed=99)
    buffer_a, _ = bench.symbol(samples_a, False, settings_a)
    bench.command(WAIT_REG, STATUS, 0x60 | (3 << (2 * buffer_a)),
                  0x20 | (buffer_a << 6) | (3 << (2 * buffer_a)))
    samples_b, settings_b = datamatrix_case(32, seed=98)
    buffer_b, _ = bench.symbol(samples_b, True, settings_b, gap=2)
    bench.command(CHECK_REG, STATUS, 0x6F, 0x2F | (buffer_a << 6))
    bench.command(IDLE, 200)
    bench.command(CHECK_REG, STATUS, 0x6F, 0x2F | (buffer_a << 6))
    bench.command(READY, RANDOM)
    bench.wait_stream()
    bench.wait_state(buffer_b, 0)

    # refused and released starts
    bench.command(WRITE, STATUS, 0x300)
    bench.command(CHECK_REG, STATUS, 0x30F, 0x000)
    bench.command(WRITE, START0, 1)
    bench.command(CHECK_REG, STATUS, 0x100, 0x100)
    bench.command(WRITE, STATUS, 0x100)
    bench.command(CHECK_REG, STATUS, 0x100, 0x000)
    samples, settings = qr_case(3, 'L', 1, seed=3)
    buffer = bench.fill(samples, False, 0)
    bench.wait_state(buffer, 2)
    bench.command(WRITE, BLOCKS, 0)
    bench.command(WRITE, START0 + buffer, 1)
    bench.command(CHECK_REG, STATUS, 0x100, 0x100)
    bench.command(CHECK_REG, STATUS, 3 << (2 * buffer), 2 << (2 * buffer))
    bench.command(WRITE, START0 + buffer, 2)
    bench.command(CHECK_REG, STATUS, 3 << (2 * buffer), 0)
    bench.command(WRITE, STATUS, 0x100)

    # window reads in symbol coordinates, both orientations
    for transpose in (False, True):
        samples, settings = datamatrix_case(40, seed=40 + transpose)
        buffer = bench.fill(samples, transpose, 0)
        bench.wait_state(buffer, 2)
        stored, size, _ = bench.buffers[buffer]
        for row, column in ((0, 0), (5, 9), (8, 37), (39, 62)):
            bench.command(WRITE, WINDOW_ADDRESS, buffer | (row << 8) | (column << 16))
            bench.command(WAIT_REG, STATUS, 0x80, 0)
            bench.command(CHECK_REG, WINDOW_DATA, 0xFFFFFFFF,
                          reader.window_word(stored, transpose, row, column))
        bench.command(CHECK_REG, GRID_INFO, 0xFF << (8 * buffer),
                      (size | (int(transpose) << 7)) << (8 * buffer))
        bench.settings(settings)
        bench.start(buffer, settings)
        bench.wait_stream()

    # block table beyond the placement
    symbol = symbols.qr_symbol(2, 'L', 3, seed=11)
    settings = reader.Settings.from_table(reader.QR, symbol.block_table, mask=3, threshold=124)
    settings.data += 2
    _, overrun = bench.symbol(symbols.module_samples(symbol.modules), False, settings)
    assert overrun
    bench.wait_stream()
    bench.command(CHECK_REG, STATUS, 0x200, 0x200)

    # reset in the middle of a walk, then a register write in the first cycle
    samples, settings = qr_case(9, 'L', 2, seed=9)
    buffer = bench.fill(samples, False, 0)
    bench.wait_state(buffer, 2)
    bench.settings(settings)
    received = len(bench.expected)
    bench.start(buffer, settings)
    bench.command(WAIT_COUNT, received + 20)
    bench.command(RESET, len(bench.expected), 0x3C12)
    bench.fills = 0
    bench.command(CHECK_REG, SETTINGS, 0xFFFF, 0x3C12)
    bench.command(CHECK_REG, STATUS, 0x3FF, 0)
    samples, settings = qr_case(6, 'Q', 3, seed=6)
    bench.symbol(samples, True, settings)
    bench.wait_stream()

    bench.command(END)
    return bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('directory', type=Path)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)
    bench = build()
    bench.write(arguments.directory)
    print(f'make_cases: {len(bench.commands)} commands, {len(bench.images)} grids, '
          f'{len(bench.expected)} codewords')


if __name__ == '__main__':
    main()
