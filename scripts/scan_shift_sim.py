#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py   Scan flush and capture on the gate-level netlist
# ============================================================================

import argparse
import pathlib
import random
import re
import sys
import time

import gate_sim

CHAINS = 8
GROUPS = 4
CLOCK_PERIOD_NS = 10.0
CAPTURE_CYCLES = 4

# Capture protocol: 40 ns tester cycles round the capture pulse, every input
# changed within the first 40% of a cycle
TESTER_CYCLE_NS = 40.0
TESTER_SKEW_NS = 12.0

# The capture pulse is as wide as a shift pulse, so scan_en rises after it
# has ended and falling-edge flops capture with scan_en still low.
CAPTURE_PULSE_NS = 5.0

# Shifts after the longest chain is full, and the last shifts in which every
# element is read back
MARGIN = 64
SNAPSHOTS = 32

HEADER = re.compile(r"chain (\d+) group (\d+) scan_in (\S+) scan_out (\S+) length (\d+) lockups (\d+)")

# Cells that pass a scan bit on unchanged between a pad and a chain end, and
# how many of them may stand in a row
REPEATER = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
REPEATER_DEPTH = 32
# The test leg of a test-mode input delay, which shift selects
TEST_DELAY_SELECT = re.compile(r"sg13g2_mux2_\d+$")

# Logic levels searched back from a scan_out pad for the chain's last element
OUTPUT_DEPTH = 8


class Element:
    def __init__(self, chain, group, position, kind, name):
        self.chain = chain
        self.group = group
        self.position = position
        self.kind = kind
        self.name = name
        self.depth = None


class Header:
    def __init__(self, match, line):
        self.chain, self.group = int(match.group(1)), int(match.group(2))
        self.scan_in, self.scan_out = gate_sim.plain(match.group(3)), gate_sim.plain(match.group(4))
        self.length, self.lockups = int(match.group(5)), int(match.group(6))
        self.line = line


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path, faults, chain_faults):
    chains = {chain: [] for chain in range(CHAINS)}
    headers = {}
    excluded = {}
    path = pathlib.Path(path)
    if not path.is_file():
        faults.append(f"no chain file at {path}")
        return chains, headers, excluded

    for number, text in enumerate(path.read_text().splitlines(), 1):
        line = text.strip()
        if not line:
            continue
        if line.startswith("#"):
            match = re.match(r"#\s*excluded\b\s*(.*)$", line)
            if match:
                fields = match.group(1).split(None, 1)
                if len(fields) < 2:
                    faults.append(f"{path.name}:{number}: an excluded flop needs a name and a reason")
                else:
                    excluded[gate_sim.plain(fields[0])] = fields[1]
            continue

        if line.startswith("chain"):
            match = HEADER.fullmatch(" ".join(line.split()))
            if not match:
                faults.append(f"{path.name}:{number}: unread header {line!r}")
            elif int(match.group(1)) >= CHAINS:
                faults.append(f"{path.name}:{number}: header of chain {match.group(1)}, which does not exist")
            elif int(match.group(1)) in headers:
                faults.append(f"{path.name}:{number}: second header of chain {match.group(1)}")
            else:
                headers[int(match.group(1))] = Header(match, number)
            continue

        fields = line.split()
        if len(fields) != 5 or not all(re.fullmatch(r"\d+", field) for field in fields[:3]):
            faults.append(f"{path.name}:{number}: unread line {line!r}")
            continue
        chain, group, position = (int(field) for field in fields[:3])
        kind = fields[3]
        if chain >= CHAINS:
            faults.append(f"{path.name}:{number}: chain {chain} does not exist")
            continue
        if group != chain // 2:
            faults.append(f"{path.name}:{number}: chain {chain} is given group {group}, not {chain // 2}")
        if kind not in ("flop", "lockup"):
            faults.append(f"{path.name}:{number}: unknown kind {kind!r}")
            continue
        chains[chain].append(Element(chain, group, position, kind, gate_sim.plain(fields[4])))

    for chain, elements in chains.items():
        elements.sort(key=lambda element: element.position)
        positions = [element.position for element in elements]
        if positions != list(range(len(elements))):
            faults.append(f"chain {chain}: positions are not 0 to {len(elements) - 1} once each")
        if not any(element.kind == "flop" for element in elements):
            faults.append(f"chain {chain}: no flops")
        flops = 0
        for element in elements:
            if element.kind == "flop":
                element.depth = flops
                flops += 1

        header = headers.get(chain)
        if header is None:
            chain_faults[chain].append("no header line")
            continue
        where = f"the header on line {header.line} gives"
        if header.group != chain // 2:
            chain_faults[chain].append(f"{where} group {header.group}, not {chain // 2}")
        if header.length != flops:
            chain_faults[chain].append(f"{where} length {header.length}, but {flops} flops are listed")
        if header.lockups != len(elements) - flops:
            chain_faults[chain].append(f"{where} {header.lockups} lockups, but {len(elements) - flops} are listed")
    return chains, headers, excluded


def length(elements):
    return sum(1 for element in elements if element.kind == "flop")


# ----------------------------------------------------------------------------
# Header pads against the netlist
# ----------------------------------------------------------------------------

def pad_on_port(netlist, name, cell, port, side, faults):
    """The pad instance, if it is a pad of that kind on that port bit."""
    pad = netlist.instances.get(name)
    if pad is None or not re.match(cell, pad.cell):
        faults.append(f"the header's {side} pad {name} is no {cell.rstrip('.*')} pad in the netlist")
        return None
    bonded = gate_sim.net_key(pad.pins.get("pad", ""))
    if bonded != port:
        faults.append(f"the header's {side} pad {name} is on {bonded or 'no port'}, not {port}")
        return None
    return pad


def reaches(netlist, net, target):
    """Whether a net reaches the target (instance, pin) directly or through repeaters."""
    frontier, seen = [net], {net}
    for _ in range(REPEATER_DEPTH + 1):
        following = []
        for current in frontier:
            for name, pin in netlist.pins_on(current):
                if (name, pin) == target:
                    return True
                instance = netlist.instances[name]
                if (pin == "A" and REPEATER.match(instance.cell)) or \
                        (pin == "A1" and TEST_DELAY_SELECT.match(instance.cell)):
                    output = gate_sim.net_key(instance.pins.get("X", ""))
                    if output and output not in seen:
                        seen.add(output)
                        following.append(output)
        frontier = following
    return False


def input_cone(netlist, net, outputs):
    """Nets within OUTPUT_DEPTH logic levels before a net, stopping at registers."""
    cone, frontier = {net}, [net]
    for _ in range(OUTPUT_DEPTH):
        following = []
        for current in frontier:
            for name, pin in netlist.pins_on(current):
                instance = netlist.instances[name]
                if pin not in outputs.get(instance.cell, ()) or gate_sim.FLOP.match(instance.cell) \
                        or gate_sim.LATCH.match(instance.cell):
                    continue
                for other, other_net in instance.pins.items():
                    key = gate_sim.net_key(other_net)
                    if other not in outputs[instance.cell] and key and key not in cone:
                        cone.add(key)
                        following.append(key)
        frontier = following
    return cone


def compare_pads(chains, headers, netlist, chain_faults):
    outputs = gate_sim.output_pins()
    for chain, header in headers.items():
        elements = chains[chain]
        faults = chain_faults[chain]
        if not elements or any(element.name not in netlist.instances for element in (elements[0], elements[-1])):
            continue

        pad = pad_on_port(netlist, header.scan_in, r"sg13g2_IOPadIn$", f"scan_in[{chain}]", "scan_in", faults)
        first = elements[0]
        target = (first.name, "SCD" if first.kind == "flop" else "D")
        if pad is not None and not reaches(netlist, gate_sim.net_key(pad.pins.get("p2c", "")), target):
            faults.append(f"the scan_in pad {header.scan_in} does not reach {target[1]} of position 0 ({first.name})")

        pad = pad_on_port(netlist, header.scan_out, r"sg13g2_IOPadOut.*", f"scan_out[{chain}]", "scan_out", faults)
        last = elements[-1]
        tail = gate_sim.net_key(netlist.instances[last.name].pins.get("Q", ""))
        if pad is not None and tail not in input_cone(netlist, gate_sim.net_key(pad.pins.get("c2p", "")), outputs):
            faults.append(f"the scan_out pad {header.scan_out} is not driven from position {last.position} ({last.name})")


# ----------------------------------------------------------------------------
# Chain file against the netlist
# ----------------------------------------------------------------------------

def compare_names(chains, excluded, netlist, faults, chain_faults):
    seen = {}
    for chain, elements in chains.items():
        for element in elements:
            instance = netlist.instances.get(element.name)
            if instance is None:
                chain_faults[chain].append(f"position {element.position} names {element.name}, which is not in the netlist")
                continue
            if element.kind == "flop" and not gate_sim.SCAN_FLOP.match(instance.cell):
                chain_faults[chain].append(f"position {element.position} ({element.name}) is a {instance.cell}, not a scan flop")
            if element.kind == "lockup" and not gate_sim.LATCH.match(instance.cell):
                chain_faults[chain].append(f"position {element.position} ({element.name}) is a {instance.cell}, not a latch")
            if element.name in seen:
                chain_faults[chain].append(f"position {element.position} ({element.name}) is also at {seen[element.name]}")
            seen[element.name] = f"chain {chain} position {element.position}"

    for name in excluded:
        if name not in netlist.instances:
            faults.append(f"excluded flop {name} is not in the netlist")
        elif name in seen:
            faults.append(f"excluded flop {name} is in {seen[name]}")

    unlisted = sorted(name for name, instance in netlist.instances.items()
                      if gate_sim.SCAN_FLOP.match(instance.cell) and name not in seen and name not in excluded)
    for name in unlisted[:20]:
        faults.append(f"scan flop {name} is in no chain and not excluded")
    if len(unlisted) > 20:
        faults.append(f"{len(unlisted) - 20} more scan flops are in no chain")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def patterns(shifts):
    result = {}
    for chain in range(CHAINS):
        generator = random.Random(f"cardston scan chain {chain}")
        result[chain] = "".join(generator.choice("01") for _ in range(shifts + 1))
    return result


def state_lines(netlist, elements, tag, chain, index, indent):
    references = [gate_sim.reference(netlist.instances[element.name], "Q") for element in elements]
    lines = [f"{indent}$write(\"{tag} {chain} %0d \", {index});"]
    for start in range(0, len(references), 32):
        block = references[start:start + 32]
        lines.append(f"{indent}$write(\"{'%b' * len(block)}\", {', '.join(block)});")
    lines.append(f"{indent}$display;")
    return lines


def write_testbench(path, netlist, chains, readable, shifts, pattern):
    unload = max(length(elements) for elements in chains.values())
    required = ["clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"]
    missing = [port for port in required if port not in netlist.ports]
    if missing:
        raise gate_sim.NetlistError(f"the netlist has no port {', '.join(missing)}")

    lines = [
        "// Written by scripts/scan_shift_sim.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"    localparam SHIFTS    = {shifts};",
        f"    localparam SNAPSHOTS = {SNAPSHOTS};",
        "",
        "    reg        clk       = 1'b0;",
        "    reg        rst_n     = 1'b1;",
        "    reg        test_mode = 1'b1;",
        "    reg        scan_en   = 1'b0;",
        "    reg  [7:0] scan_in   = 8'd0;",
        "    wire [7:0] scan_out;",
        "",
        "    reg  [0:SHIFTS]   pattern  [0:7];",
        "    reg  [0:SHIFTS-1] observed [0:7];",
        f"    localparam UNLOAD    = {unload};",
        "    reg  [0:UNLOAD]   unload   [0:7];",
        "    integer cycle, shift, group, chain;",
        "",
    ]

    connections = []
    for name, (kind, width) in netlist.ports.items():
        if name in ("clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif kind == "input":
            size = 1 if width is None else abs(width[0] - width[1]) + 1
            connections.append(f".{name}({size}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append("    cardston dut (")
    lines.append(",\n".join(f"        {connection}" for connection in connections))
    lines.append("    );")
    lines.append("")
    lines += [
        "    // One pulse of the 100 MHz test clock, ending early in its low phase",
        "    task shift_edge;",
        "        begin",
        "            clk = 1'b1;",
        f"            #{CLOCK_PERIOD_NS / 2};",
        "            clk = 1'b0;",
        f"            #{CLOCK_PERIOD_NS * 0.1};",
        "        end",
        "    endtask",
        "",
    ]

    # Element values of one group, in chain order
    lines.append("    task snapshot;")
    lines.append("        begin")
    lines.append("            case (group)")
    for group in range(GROUPS):
        lines.append(f"                {group}: begin")
        for chain in (2 * group, 2 * group + 1):
            if chain in readable:
                lines += state_lines(netlist, chains[chain], "STATE", chain, "shift", " " * 20)
        lines.append("                end")
    lines.append("            endcase")
    lines.append("        end")
    lines.append("    endtask")
    lines.append("")

    # Every element, before and after the capture pulse
    for tag in ("LOADED", "CAPTURED"):
        lines.append(f"    task dump_{tag.lower()};")
        lines.append("        begin")
        for chain in readable:
            lines += state_lines(netlist, chains[chain], tag, chain, "0", " " * 12)
        lines.append("        end")
        lines.append("    endtask")
        lines.append("")

    lines.append("    initial begin")
    for chain in range(CHAINS):
        lines.append(f"        pattern[{chain}] = {shifts + 1}'b{pattern[chain]};")
    lines += [
        "        for (chain = 0; chain < 8; chain = chain + 1) begin",
        "            scan_in[chain] = pattern[chain][0];",
        "        end",
        "",
        "        // Cycles with scan_en low clear the rotation counter. scan_en",
        "        // rises in the low phase of the last of them, ahead of the",
        "        // first shift edge, as a tester drives it",
        f"        repeat ({CAPTURE_CYCLES - 1}) begin",
        "            shift_edge;",
        f"            #{CLOCK_PERIOD_NS * 0.4};",
        "        end",
        "        shift_edge;",
        "        scan_en = 1'b1;",
        f"        #{CLOCK_PERIOD_NS * 0.4};",
        "",
        "        // Each group is read and given its next bit in its own low phase",
        "        for (cycle = 0; cycle < 4 * SHIFTS; cycle = cycle + 1) begin",
        "            shift_edge;",
        "            group = cycle % 4;",
        "            shift = cycle / 4;",
        "            for (chain = 2 * group; chain < 2 * group + 2; chain = chain + 1) begin",
        "                observed[chain][shift] = scan_out[chain];",
        "            end",
        "            if (shift >= SHIFTS - SNAPSHOTS) begin",
        "                snapshot;",
        "            end",
        "            for (chain = 2 * group; chain < 2 * group + 2; chain = chain + 1) begin",
        "                scan_in[chain] = pattern[chain][shift + 1];",
        "            end",
        f"            #{CLOCK_PERIOD_NS * 0.4};",
        "        end",
        "",
        "        for (chain = 0; chain < 8; chain = chain + 1) begin",
        "            $display(\"OUT %0d %b\", chain, observed[chain]);",
        "        end",
        "",
        "        // Capture: one 40 ns tester cycle each side of the pulse, inputs",
        f"        // changed {TESTER_SKEW_NS:g} ns into a cycle, outputs strobed at its end",
        f"        #{TESTER_SKEW_NS - CLOCK_PERIOD_NS};",
        "        scan_en = 1'b0;",
        f"        #{TESTER_CYCLE_NS - TESTER_SKEW_NS};",
        "        dump_loaded;",
        "        clk = 1'b1;",
        f"        #{CAPTURE_PULSE_NS};",
        "        clk = 1'b0;",
        "        #1;",
        "        dump_captured;",
        f"        #{TESTER_SKEW_NS - CAPTURE_PULSE_NS - 1};",
        "        scan_en = 1'b1;",
        f"        #{TESTER_CYCLE_NS - TESTER_SKEW_NS - 1};",
        "        for (chain = 0; chain < 8; chain = chain + 1) begin",
        "            unload[chain][0] = scan_out[chain];",
        "        end",
        "        #1;",
        "",
        "        // Unload at 100 MHz from group 0, each group read after its pulse",
        "        for (cycle = 0; cycle < 4 * UNLOAD; cycle = cycle + 1) begin",
        "            shift_edge;",
        "            group = cycle % 4;",
        "            shift = cycle / 4;",
        "            for (chain = 2 * group; chain < 2 * group + 2; chain = chain + 1) begin",
        "                unload[chain][shift + 1] = scan_out[chain];",
        "            end",
        f"            #{CLOCK_PERIOD_NS * 0.4};",
        "        end",
        "        for (chain = 0; chain < 8; chain = chain + 1) begin",
        "            $display(\"UNLOAD %0d %b\", chain, unload[chain]);",
        "        end",
        "        $display(\"SIMULATION END\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def lag_of(values, pattern, first, last_lag):
    """Smallest lag d with values[n] == pattern[n - d] for every n from first."""
    for lag in range(-1, last_lag + 1):
        if all(values[n] == pattern[n - lag] for n in range(max(first, lag), len(values))):
            return lag
    return None


def judge_output(chain, elements, observed, pattern, shifts, faults):
    flops = length(elements)
    window = range(flops - 1, shifts)
    # observed[n] is read after shift n, so a chain of L flops shows bit n + 1 - L.
    mismatches = [n for n in window if observed[n] != pattern[n + 1 - flops]]
    if not mismatches:
        return
    lag = lag_of(observed, pattern, 0, shifts - SNAPSHOTS)
    unknown = [n for n in window if observed[n] not in "01"]
    if lag is not None:
        faults.append(f"scan_out[{chain}] repeats scan_in[{chain}] after {lag + 1} shifts, the chain file gives {flops}")
    elif unknown:
        faults.append(f"scan_out[{chain}] is {observed[unknown[0]]} after {unknown[0] + 1} shifts "
                      f"({len(unknown)} unknown of {len(window)} compared)")
    else:
        faults.append(f"scan_out[{chain}] does not repeat scan_in[{chain}] at any length "
                      f"(first difference after {mismatches[0] + 1} shifts)")


def judge_state(chain, elements, states, pattern, faults):
    if len(states) != SNAPSHOTS:
        faults.append("the element read-back is incomplete")
        return
    shifts = sorted(states)
    wrong = []
    for index, element in enumerate(elements):
        values = "".join(states[shift][index] for shift in shifts)
        if any(value not in "01" for value in values):
            wrong.append(f"position {index} ({element.name}) holds {values[-1]}")
            continue
        expected_depth = element.depth
        if element.kind == "lockup":
            # A lockup latch is open while its clock is low and shows the
            # element before it, or scan_in when it comes first.
            before = [other for other in elements[:index] if other.kind == "flop"]
            expected_depth = before[-1].depth if before else 0
        if all(values[n] == pattern[shifts[n] - expected_depth] for n in range(len(shifts))):
            continue
        depth = None
        for candidate in range(0, shifts[0] + 1):
            if all(values[n] == pattern[shifts[n] - candidate] for n in range(len(shifts))):
                depth = candidate
                break
        if depth is None:
            wrong.append(f"position {index} ({element.name}) holds no bit of scan_in[{chain}]")
        else:
            owner = [other.position for other in elements if other.kind == "flop" and other.depth == depth]
            where = f"the bits of position {owner[0]}" if owner else f"the bits of flop {depth + 1} from scan_in"
            wrong.append(f"position {index} ({element.name}) holds {where}")
    for text in wrong[:10]:
        faults.append(text)
    if len(wrong) > 10:
        faults.append(f"{len(wrong) - 10} more elements hold wrong bits")


def judge_capture(chain, elements, loaded, captured, unload, faults):
    """The unload after capture must give every flop's captured value, chain end first."""
    flops = [index for index, element in enumerate(elements) if element.kind == "flop"]
    if len(loaded) != len(elements) or len(captured) != len(elements):
        faults.append("the state around the capture pulse was not recorded")
        return 0
    wrong = []
    for bit, index in enumerate(reversed(flops)):
        if bit >= len(unload):
            wrong.append(f"unload ended after {len(unload)} bits")
            break
        if unload[bit] != captured[index]:
            wrong.append(f"unload bit {bit} is {unload[bit]}, position {index} "
                         f"({elements[index].name}) captured {captured[index]}")
    for text in wrong[:10]:
        faults.append(text)
    if len(wrong) > 10:
        faults.append(f"{len(wrong) - 10} more unload bits differ from the captured state")
    return sum(1 for index in flops if captured[index] in "01" and captured[index] != loaded[index])


def print_faults(faults, chain_faults):
    for fault in faults:
        print(f"FAIL {fault}")
    for chain in range(CHAINS):
        for fault in chain_faults[chain]:
            print(f"FAIL chain {chain}: {fault}")
    return len(faults) + sum(len(found) for found in chain_faults.values())


def report_file(chains, headers, faults, chain_faults):
    print()
    print("chain  group  scan_in            scan_out           length  lockups  result")
    for chain in range(CHAINS):
        header = headers.get(chain)
        pads = f"{header.scan_in:<17}  {header.scan_out:<17}" if header else f"{'-':<17}  {'-':<17}"
        lockups = len(chains[chain]) - length(chains[chain])
        result = "FAIL" if chain_faults[chain] else "PASS"
        print(f"{chain:<5}  {chain // 2:<5}  {pads}  {length(chains[chain]):<6}  {lockups:<7}  {result}")
    print()
    count = print_faults(faults, chain_faults)
    if count:
        print(f"SCAN CHAIN FILE FAIL ({count} faults)")
        return 1
    print("SCAN CHAIN FILE PASS")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chain flush on the gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--no-simulation", action="store_true",
                        help="check the chain file against the netlist only")
    arguments = parser.parse_args()

    started = time.time()
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    faults = []
    chain_faults = {chain: [] for chain in range(CHAINS)}

    chains, headers, excluded = read_chains(arguments.chains, faults, chain_faults)
    try:
        netlist = gate_sim.Netlist(arguments.netlist)
    except gate_sim.NetlistError as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL (the netlist cannot be read)")
        return 1
    compare_names(chains, excluded, netlist, faults, chain_faults)
    try:
        compare_pads(chains, headers, netlist, chain_faults)
    except gate_sim.NetlistError as error:
        faults.append(str(error))

    print(f"netlist  {arguments.netlist}")
    print(f"chains   {arguments.chains}")
    for name, reason in sorted(excluded.items()):
        print(f"excluded {name}: {reason}")

    if arguments.no_simulation:
        return report_file(chains, headers, faults, chain_faults)

    simulated = False
    observed = {}
    unloads = {}
    around = {"LOADED": {}, "CAPTURED": {}}
    changed = {}
    states = {chain: {} for chain in range(CHAINS)}
    longest = max((length(elements) for elements in chains.values()), default=0)
    shifts = longest + MARGIN
    if longest and not any(": unread " in fault or "no chain file" in fault for fault in faults):
        readable = [chain for chain in range(CHAINS)
                    if chains[chain] and all(element.name in netlist.instances for element in chains[chain])]
        pattern = patterns(shifts)
        testbench = build / "scan_shift_tb.v"
        write_testbench(testbench, netlist, chains, readable, shifts, pattern)
        try:
            sources = gate_sim.kit_models(netlist, build / "kit")
            output = gate_sim.simulate(testbench, "scan_shift_tb", [arguments.netlist] + sources, build, arguments.timeout)
            simulated = True
        except gate_sim.NetlistError as error:
            faults.append(str(error))
        if simulated:
            for line in output.splitlines():
                fields = line.split()
                if len(fields) == 3 and fields[0] == "OUT":
                    observed[int(fields[1])] = fields[2].lower()
                elif len(fields) == 3 and fields[0] == "UNLOAD":
                    unloads[int(fields[1])] = fields[2].lower()
                elif len(fields) == 4 and fields[0] in around:
                    around[fields[0]][int(fields[1])] = fields[3].lower()
                elif len(fields) == 4 and fields[0] == "STATE":
                    states[int(fields[1])][int(fields[2])] = fields[3].lower()
            for chain in range(CHAINS):
                if chain not in observed or len(observed[chain]) != shifts:
                    chain_faults[chain].append("no output stream was recorded")
                    continue
                judge_output(chain, chains[chain], observed[chain], pattern[chain], shifts, chain_faults[chain])
                if chain in readable:
                    judge_state(chain, chains[chain], states[chain], pattern[chain], chain_faults[chain])
                    if chain not in unloads:
                        chain_faults[chain].append("no unload after capture was recorded")
                        continue
                    changed[chain] = judge_capture(chain, chains[chain], around["LOADED"].get(chain, ""),
                                                   around["CAPTURED"].get(chain, ""), unloads[chain],
                                                   chain_faults[chain])
            # A group whose flops all kept their loaded bits saw no capture pulse.
            for group in range(GROUPS):
                members = [chain for chain in (2 * group, 2 * group + 1) if chain in changed]
                if members and sum(changed[chain] for chain in members) == 0:
                    faults.append(f"group {group}: no flop changed at the capture pulse")

    print()
    print("chain  group  length  lockups  captured  result")
    for chain in range(CHAINS):
        elements = chains[chain]
        lockups = sum(1 for element in elements if element.kind == "lockup")
        result = "PASS" if simulated and not chain_faults[chain] else "FAIL"
        print(f"{chain:<5}  {chain // 2:<5}  {length(elements):<6}  {lockups:<7}  {changed.get(chain, '-'):<8}  {result}")
    print()

    count = print_faults(faults, chain_faults)
    if not simulated and not count:
        count = 1
    print(f"{shifts} shifts of every chain at {CLOCK_PERIOD_NS:g} ns, a capture pulse between "
          f"{TESTER_CYCLE_NS:g} ns tester cycles and an unload, {time.time() - started:.1f} s")
    if count:
        print(f"SCAN SHIFT FAIL ({count} faults)")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
