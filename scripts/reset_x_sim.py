#!/usr/bin/env python3
# ============================================================================
# reset_x_sim.py   Four-state reset simulation of the gate-level netlist
# ============================================================================

import argparse
import pathlib
import re
import sys
import time

import gate_sim

# Functional clock periods in ns
CLOCKS = {
    "clk":      8.695,
    "pix_clk":  20.0,
    "ring_clk": 100.0,
}

# rst_n is held for the specification's minimum. The outputs are watched
# from ten ring clock cycles after the release, when every domain has seen
# many more than the two edges its synchronizer needs.
RESET_NS = 100.0
SETTLE_NS = 1000.0
WATCH_NS = 400.0

RESET_PINS = ("RESET_B", "SET_B")
OUTPUT_PINS = ("Q", "Q_N", "Y", "X", "Z", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT")


def classify(netlist):
    """Flops with a reset pin on a reset net, and flops without one."""
    checked = []
    unreset = []
    for name in sorted(netlist.instances):
        instance = netlist.instances[name]
        if not gate_sim.FLOP.match(instance.cell):
            continue
        nets = [instance.pins[pin] for pin in RESET_PINS if instance.pins.get(pin, "").strip()]
        driven = [net for net in nets if gate_sim.net_key(net) not in netlist.constants and
                  gate_sim.net_key(net) not in ("0", "1")]
        if driven:
            checked.append(name)
        else:
            unreset.append(name)
    return checked, unreset


def memory_fed(netlist, names):
    """The flops among names whose D input has memory read data in its fan-in."""
    drivers = {}
    for instance in netlist.instances.values():
        for pin in OUTPUT_PINS:
            if pin in instance.pins:
                for net in re.findall(r"\\\S+|[^\s{},]+", instance.pins[pin]):
                    drivers[gate_sim.net_key(net)] = instance

    result = set()
    for name in names:
        pending = [netlist.instances[name].pins.get("D", "")]
        seen = set()
        while pending:
            for net in re.findall(r"\\\S+|[^\s{},]+", pending.pop()):
                key = gate_sim.net_key(net)
                if key in seen or key not in drivers:
                    continue
                seen.add(key)
                driver = drivers[key]
                if driver.cell.startswith("RM_IHPSG13_"):
                    result.add(name)
                    pending = []
                    break
                if gate_sim.FLOP.match(driver.cell) or gate_sim.LATCH.match(driver.cell):
                    continue
                pending.extend(net for pin, net in driver.pins.items() if pin not in OUTPUT_PINS)
    return result


def write_testbench(path, netlist, outputs, checked):
    missing = [port for port in list(CLOCKS) + ["rst_n"] if port not in netlist.ports]
    if missing:
        raise gate_sim.NetlistError(f"the netlist has no port {', '.join(missing)}")

    lines = [
        "// Written by scripts/reset_x_sim.py",
        "`timescale 1ns/100fs",
        "",
        "module reset_x_tb;",
        "",
    ]
    connections = []
    for name, (kind, width) in netlist.ports.items():
        if kind == "input":
            size = 1 if width is None else abs(width[0] - width[1]) + 1
            lines.append(f"    reg  [{size - 1}:0] {name};")
        else:
            lines.append(f"    wire {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"    reg  [0:{len(outputs) - 1}] unknown_output;",
        "    reg  watching;",
        "",
        "    cardston dut (",
        ",\n".join(f"        {connection}" for connection in connections),
        "    );",
        "",
    ]
    for clock, period in CLOCKS.items():
        lines.append(f"    always #{period / 2:g} {clock} = ~{clock};")
    lines.append("")

    lines.append("    always @(clk) begin")
    lines.append("        if (watching) begin")
    for index, bit in enumerate(outputs):
        lines.append(f"            if ({bit} !== 1'b0 && {bit} !== 1'b1) unknown_output[{index}] = 1'b1;")
    lines.append("        end")
    lines.append("    end")
    lines.append("")

    lines.append("    initial begin")
    for name, (kind, width) in netlist.ports.items():
        if kind == "input" and name != "rst_n":
            lines.append(f"        {name} = 0;")
    lines += [
        "        rst_n = 1'b0;",
        "        watching = 1'b0;",
        f"        unknown_output = {len(outputs)}'d0;",
        f"        #{RESET_NS:g} rst_n = 1'b1;",
        f"        #{SETTLE_NS:g} watching = 1'b1;",
        f"        #{WATCH_NS:g} watching = 1'b0;",
        "        $display(\"OUTPUTS %b\", unknown_output);",
    ]
    for index, name in enumerate(checked):
        reference = gate_sim.reference(netlist.instances[name], "Q")
        lines.append(f"        if ({reference} !== 1'b0 && {reference} !== 1'b1) $display(\"FLOP {index} %b\", {reference});")
    lines += [
        "        $display(\"SIMULATION END\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--skip-output", action="append", default=[],
                        help="output port left unchecked (data buses)")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    started = time.time()
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        netlist = gate_sim.Netlist(arguments.netlist)
        outputs = [bit for bit in netlist.bits("output") if bit.split("[")[0] not in arguments.skip_output]
        if not outputs:
            raise gate_sim.NetlistError("no output port is left to check")
        checked, unreset = classify(netlist)
        testbench = build / "reset_x_tb.v"
        write_testbench(testbench, netlist, outputs, checked)
        sources = gate_sim.kit_models(netlist, build / "kit")
        output = gate_sim.simulate(testbench, "reset_x_tb", [arguments.netlist] + sources, build, arguments.timeout)
    except gate_sim.NetlistError as error:
        print(f"FAIL {error}")
        print("RESET X FAIL (the simulation did not run)")
        return 1

    unknown_outputs = None
    unknown_flops = []
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "OUTPUTS":
            unknown_outputs = fields[1]
        elif len(fields) == 3 and fields[0] == "FLOP":
            unknown_flops.append((checked[int(fields[1])], fields[2]))
    faults = []
    if unknown_outputs is None or len(unknown_outputs) != len(outputs):
        faults.append("the output check did not report")
    else:
        for bit, flag in zip(outputs, unknown_outputs):
            if flag != "0":
                faults.append(f"output {bit} is X or Z after reset")
    # Read data of a memory is unknown until its first read, because the
    # kit's model starts with an unknown array. A flop that loads it every
    # cycle holds data, not control, so it is listed as a note; any other
    # reset flop at X is a fault.
    fed = memory_fed(netlist, [name for name, value in unknown_flops])
    listing = build / "unknown_flops.txt"
    listing.write_text("".join(f"{name} {value}{' memory' if name in fed else ''}\n" for name, value in unknown_flops))
    reset_faults = [(name, value) for name, value in unknown_flops if name not in fed]
    for name, value in reset_faults[:100]:
        faults.append(f"flop {name} holds {value} after reset")
    if len(reset_faults) > 100:
        faults.append(f"{len(reset_faults) - 100} more reset flops hold X, listed in {listing}")

    print(f"netlist          {arguments.netlist}")
    print(f"reset            rst_n low {RESET_NS:g} ns, outputs watched from {RESET_NS + SETTLE_NS:g} "
          f"to {RESET_NS + SETTLE_NS + WATCH_NS:g} ns")
    print(f"outputs checked  {len(outputs)} ({', '.join(sorted(set(arguments.skip_output))) or 'none'} left out)")
    print(f"flops checked    {len(checked)} with a reset pin on a reset net")
    print(f"flops unreset    {len(unreset)} (reset pin tied or absent, not checked)")
    print(f"flops at X       {len(unknown_flops)} ({len(fed)} with memory read data in their fan-in)")
    if fed:
        print(f"note             {len(fed)} flops at X load memory read data every cycle, listed in {listing}")
    print()
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{time.time() - started:.1f} s")
    if faults:
        print(f"RESET X FAIL ({len(faults)} faults)")
        return 1
    print("RESET X PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
