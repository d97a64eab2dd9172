# =============================================================================
# check_model.py   Reader model against independently built symbols
# =============================================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import codeword_reader as reader
from model import symbols

failures = 0


def expect(condition, message):
    global failures
    if not condition:
        failures += 1
        print('FAIL', message)


# QR function modules
for version in range(1, 12):
    size = symbols.qr_size(version)
    reference = symbols.qr_function_map(version)
    rule = np.array([[reader.qr_function(size, r, c) for c in range(size)]
                     for r in range(size)])
    expect(np.array_equal(reference, rule), f'QR function map, version {version}')
    expect(reader.valid_size(reader.QR, size), f'QR size {size} refused')

# Data Matrix placement
for size in symbols.DATAMATRIX_SIZES:
    regions, region = symbols.datamatrix_region(size)
    placement = symbols.datamatrix_placement(regions * region)
    walked = reader.datamatrix_data_positions(size)
    expect(len(walked) == int((placement >= 0).sum()),
           f'Data Matrix {size} data module count')
    for index, (row, column) in enumerate(walked):
        mapping_row = row - 1 - 2 * (row // (region + 2))
        mapping_column = column - 1 - 2 * (column // (region + 2))
        if placement[mapping_row, mapping_column] != index:
            expect(False, f'Data Matrix {size} data module {index}')
    expect(reader.valid_size(reader.DATAMATRIX, size), f'Data Matrix size {size} refused')

# Whole symbols, both orientations
cases = 0
for version in range(1, 12):
    for level in 'LMQH':
        for transpose in (False, True):
            mask = (version + ord(level) + transpose) % 8
            symbol = symbols.qr_symbol(version, level, mask, seed=version)
            samples = symbols.module_samples(symbol.modules, noise=30, seed=version)
            stored = reader.stored_grid(samples, transpose)
            settings = reader.Settings.from_table(reader.QR, symbol.block_table, mask=mask)
            stream, overrun = reader.read_symbol(stored, symbol.size, transpose, settings)
            expect(not overrun, f'QR {version}-{level} overrun')
            expect([c.data for c in stream] == sum(symbol.blocks, []),
                   f'QR {version}-{level} transpose {transpose} codewords')
            cases += 1

for size in symbols.DATAMATRIX_SIZES:
    for transpose in (False, True):
        symbol = symbols.datamatrix_symbol(size, seed=size)
        samples = symbols.module_samples(255 - 255 * symbol.modules, noise=20, seed=size)
        stored = reader.stored_grid(samples, transpose)
        settings = reader.Settings.from_table(reader.DATAMATRIX, symbol.block_table,
                                              invert=1)
        stream, overrun = reader.read_symbol(stored, symbol.size, transpose, settings)
        expect(not overrun, f'Data Matrix {size} overrun')
        expect([c.data for c in stream] == sum(symbol.blocks, []),
               f'Data Matrix {size} transpose {transpose} codewords')
        cases += 1

# Block table beyond the placement
symbol = symbols.qr_symbol(2, 'L', 3)
stored = reader.stored_grid(symbols.module_samples(symbol.modules))
settings = reader.Settings.from_table(reader.QR, symbol.block_table, mask=3)
settings.data += 2
stream, overrun = reader.read_symbol(stored, symbol.size, False, settings)
expect(overrun, 'QR overrun not reported')
expect([c.data for c in stream[:34]] == symbol.blocks[0][:34], 'QR overrun data codewords')
expect(stream[-1].data == 0 and len(stream) == 46, 'QR overrun fill')

print(f'check_model: {cases} symbols, {failures} failures')
sys.exit(1 if failures else 0)
