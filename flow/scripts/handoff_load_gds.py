#!/usr/bin/env python3
# ============================================================================
# handoff_load_gds.py   Hand-off GDS read back in KLayout
# ============================================================================

import argparse
import re
import sys
import time

import klayout.db


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS and compare it with the abstract")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="cardston")
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()

    started = time.time()
    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None

    # The GDS holds the die, seal ring included, so it must span the abstract's size.
    with open(arguments.lef) as handle:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    faults = []
    if tops != [arguments.top]:
        faults.append(f"top cells {', '.join(tops) or 'none'}, not {arguments.top} alone")
    if size is None:
        faults.append(f"no SIZE in {arguments.lef}")
    elif box is not None and (abs(box.width() - float(size.group(1))) > 0.001 or abs(box.height() - float(size.group(2))) > 0.001):
        faults.append(f"bounding box {box.width():.3f} x {box.height():.3f} um against the abstract's {size.group(1)} x {size.group(2)}")

    detail = f"top cell {', '.join(tops) or 'none'}"
    if box is not None:
        detail += f", bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"
    detail += f", {layout.cells()} cells, {time.time() - started:.0f} s"
    lines = [f"{'gds':<9} {'cardston.gds':<26} {'FAIL' if faults else 'PASS':<5} {detail}"]
    lines += [f"{'gds':<9} {'cardston.gds':<26} FAIL  {fault}" for fault in faults]
    with open(arguments.record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
