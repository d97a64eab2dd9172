#!/usr/bin/env python3
# ============================================================================
# comparisons.py   Output and register comparisons of two unit copies
# ============================================================================

import argparse
import json
import sys

STATE_CELLS = {
    "$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
}


def register_names(module):
    wires = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            wires[tuple(net["bits"])] = net["attributes"].get("hdlname", name).replace(" ", ".")

    names = []
    for cell_name, cell in module["cells"].items():
        if cell["type"].startswith("$mem"):
            sys.exit(f"comparisons.py: memory {cell_name} cannot be compared, map it to registers first")
        if cell["type"] not in STATE_CELLS:
            continue

        # The front end names a register's cell after it. A latch keeps an
        # anonymous cell, so the wire that it drives gives its name.
        if cell_name.startswith("$driver$"):
            names.append(cell_name[len("$driver$"):])
        elif tuple(cell["connections"]["Q"]) in wires:
            names.append(wires[tuple(cell["connections"]["Q"])])
        else:
            sys.exit(f"comparisons.py: no name for the state of cell {cell_name} ({cell['type']})")
    return sorted(set(names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", default="u_design")
    parser.add_argument("--mutant", default="u_mutant")
    parser.add_argument("--mutated", action="append", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    module = json.load(open(arguments.json))["modules"][arguments.top]
    names = register_names(module)
    missing = set(arguments.mutated) - set(names)
    if missing:
        sys.exit(f"comparisons.py: mutated register not found: {', '.join(sorted(missing))}")

    def compare(name):
        return f"({arguments.design}.{name} == {arguments.mutant}.{name})"

    outputs = [name for name, port in module["ports"].items() if port["direction"] != "input"]
    kept = [name for name in names if name not in arguments.mutated]
    lines = [
        f"// {len(outputs)} outputs and {len(names)} registers of {arguments.top}",
        "wire outputs_equal =",
        " &&\n".join(f"    {compare(name)}" for name in outputs) + ";",
        "",
        "wire other_registers_equal =",
        " &&\n".join(f"    {compare(name)}" for name in kept) + ";",
        "",
        "wire all_registers_equal = other_registers_equal" +
        "".join(f"\n    && {compare(name)}" for name in arguments.mutated) + ";",
        "",
    ]
    open(arguments.output, "w").write("\n".join(lines))
    print(f"{arguments.top}: {len(outputs)} outputs, {len(names)} registers, {len(kept)} outside the mutation")


if __name__ == "__main__":
    main()
