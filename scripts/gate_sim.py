# ============================================================================
# gate_sim.py   Netlist reading and Icarus runs for gate-level checks
# ============================================================================

import os
import pathlib
import re
import subprocess

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
STDCELL = KIT / "sg13g2_stdcell" / "verilog"
PADS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAMS = KIT / "sg13g2_sram" / "verilog"

FLOP = re.compile(r"sg13g2_s?df\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")

# Cells with a layout and no Verilog model, and their pins
PHYSICAL = {
    "bondpad_70x70": ["pad"],
}

# Delay added to every flop output, see kit_models
FLOP_DELAY_NS = 0.1

STATEMENT = re.compile(r"((?:\\\S*\s|[^\\;])*);")


class NetlistError(Exception):
    pass


def plain(name):
    """Instance name without Verilog or database escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, token, pins):
        self.cell = cell
        self.token = token
        self.pins = pins


class Netlist:
    def __init__(self, path, top="cardston"):
        self.path = pathlib.Path(path)
        if not self.path.is_file():
            raise NetlistError(f"no netlist at {self.path}")
        text = self.path.read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)

        modules = re.findall(r"^\s*module\s+(\\\S+|[\w$]+)", text, re.M)
        if modules != [top]:
            raise NetlistError(f"expected one flat module {top}, found {', '.join(modules) or 'none'}")
        body = text[text.index("module"):]
        body = body[body.index(";") + 1:body.rindex("endmodule")]

        self.ports = {}
        self.instances = {}
        self.constants = {}
        self._pins_on = None
        for statement in self._statements(body):
            self._read(statement)
        if not self.instances:
            raise NetlistError(f"no cell instances in {self.path}")

        for instance in self.instances.values():
            if instance.cell == "sg13g2_tiehi":
                self.constants[net_key(instance.pins.get("L_HI", ""))] = "1"
            elif instance.cell == "sg13g2_tielo":
                self.constants[net_key(instance.pins.get("L_LO", ""))] = "0"

    @staticmethod
    def _statements(body):
        # Escaped names end at white space and may hold ';', so they are
        # matched whole.
        end = 0
        for match in STATEMENT.finditer(body):
            end = match.end()
            yield match.group(1).strip()
        if body[end:].strip():
            raise NetlistError(f"unterminated statement: {body[end:end + 80].strip()!r}")

    def _read(self, statement):
        if not statement:
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            for name in match.group(4).split(","):
                if match.group(2) is None:
                    self.ports[name.strip()] = (keyword, None)
                else:
                    self.ports[name.strip()] = (keyword, (int(match.group(2)), int(match.group(3))))
            return
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise NetlistError(f"unread assignment: {statement[:80]!r}")
            value = match.group(2).strip()
            if re.fullmatch(r"1'[bh]1", value):
                self.constants[net_key(match.group(1))] = "1"
            elif re.fullmatch(r"1'[bh]0", value):
                self.constants[net_key(match.group(1))] = "0"
            return
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"unread statement: {statement[:80]!r}")
        cell, token, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            pins[pin] = net
        self.instances[plain(token)] = Instance(cell, token, pins)

    def bits(self, direction):
        """Port bits of one direction, as Verilog references."""
        result = []
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width is None:
                result.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        return result

    def cells(self):
        return {instance.cell for instance in self.instances.values()}

    def pins_on(self, net):
        """(instance name, pin) of every cell pin on a net."""
        if self._pins_on is None:
            self._pins_on = {}
            for name, instance in self.instances.items():
                for pin, other in instance.pins.items():
                    self._pins_on.setdefault(net_key(other), []).append((name, pin))
        return self._pins_on.get(net, [])


def net_key(net):
    net = net.strip()
    if re.fullmatch(r"1'[bh][01]", net):
        return net[-1]
    return plain(net)


def reference(instance, pin):
    """Hierarchical reference to a pin of a cell under the testbench's dut."""
    token = instance.token
    if token.startswith("\\"):
        return f"dut.{token} .{pin}"
    return f"dut.{token}.{pin}"


# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

def declared_outputs(body):
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
        outputs.update(name.strip() for name in declaration.split(","))
    return outputs


def output_pins():
    """Output pins of every kit cell and pad, by cell name."""
    found = {}
    for path in (STDCELL / "sg13g2_stdcell.v", PADS):
        if not path.is_file():
            raise NetlistError(f"no kit models at {path}")
        for cell, body in re.findall(r"^module\s+(\w+)\s*\([^)]*\);(.*?)^endmodule", path.read_text(), re.M | re.S):
            found[cell] = declared_outputs(body)
    return found


def kit_models(netlist, build):
    """Source files for Icarus, with every flop of the kit behind a delay.

    The kit's flop models switch Q in zero time, so a flop behind a deeper
    clock buffer, which Icarus clocks some delta cycles later, can take the
    new value of the flop before it. Each flop cell is therefore renamed in
    a copy under build/ and wrapped in a module of the kit's name that
    delays Q and Q_N by FLOP_DELAY_NS.
    """
    if not os.environ.get("PDK_ROOT") or not (STDCELL / "sg13g2_stdcell.v").is_file():
        raise NetlistError(f"no kit cell models under PDK_ROOT ({STDCELL})")
    build = pathlib.Path(build)
    build.mkdir(parents=True, exist_ok=True)
    source = (STDCELL / "sg13g2_stdcell.v").read_text()

    headers = re.findall(r"^module\s+(sg13g2_s?df\w+)\s*\(([^)]*)\);(.*?)^endmodule", source, re.M | re.S)
    if not headers:
        raise NetlistError(f"no flop models in {STDCELL / 'sg13g2_stdcell.v'}")
    wrappers = ["`timescale 1ns/10ps", ""]
    for cell, ports, body in headers:
        source = re.sub(rf"^module\s+{cell}\s*\(", f"module {cell}_kit (", source, flags=re.M)
        names = [port.strip() for port in ports.split(",")]
        outputs = declared_outputs(body)
        inputs = [name for name in names if name not in outputs]
        wrappers.append(f"module {cell} ({', '.join(names)});")
        wrappers.append(f"    output {', '.join(sorted(outputs))};")
        wrappers.append(f"    input  {', '.join(inputs)};")
        wrappers.append(f"    wire   {', '.join(name + '_kit' for name in sorted(outputs))};")
        connections = ", ".join(f".{name}({name}_kit)" if name in outputs else f".{name}({name})" for name in names)
        wrappers.append(f"    {cell}_kit u_kit ({connections});")
        for name in sorted(outputs):
            wrappers.append(f"    assign #{FLOP_DELAY_NS} {name} = {name}_kit;")
        wrappers.append("endmodule")
        wrappers.append("")

    # A bond pad only joins its pad cell to the package pin.
    for cell in sorted(netlist.cells() & PHYSICAL.keys()):
        pins = PHYSICAL[cell]
        wrappers.append(f"module {cell} ({', '.join(pins)});")
        wrappers.append(f"    inout {', '.join(pins)};")
        wrappers.append("endmodule")
        wrappers.append("")

    renamed = build / "sg13g2_stdcell_renamed.v"
    renamed.write_text(source)
    delayed = build / "sg13g2_flops_delayed.v"
    delayed.write_text("\n".join(wrappers))

    files = [STDCELL / "sg13g2_udp.v", renamed, delayed, PADS]
    memories = sorted(cell for cell in netlist.cells() if cell.startswith("RM_IHPSG13_"))
    for memory in memories:
        files.append(SRAMS / f"{memory}.v")
    if any(memory.startswith("RM_IHPSG13_1P_") for memory in memories):
        files.append(SRAMS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any(memory.startswith("RM_IHPSG13_2P_") for memory in memories):
        files.append(SRAMS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    missing = [str(path) for path in files if not pathlib.Path(path).is_file()]
    if missing:
        raise NetlistError(f"missing kit models: {', '.join(missing)}")
    return [str(path) for path in files]


# ----------------------------------------------------------------------------
# Icarus
# ----------------------------------------------------------------------------

# Icarus skips the kit's conditional edge paths with this note, which has no
# effect without -gspecify.
NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


def simulate(testbench, top, sources, build, timeout):
    """Compile and run; return the simulation's output, or raise on failure."""
    build = pathlib.Path(build)
    image = build / f"{top}.vvp"
    compile_log = build / f"{top}_compile.log"
    run_log = build / f"{top}.log"

    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", top, "-o", str(image), str(testbench)] + list(sources)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"iverilog did not finish in {timeout} s")
    compile_log.write_text(result.stdout + result.stderr)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if not NOISE.search(line)]
    if result.returncode != 0:
        raise NetlistError("iverilog failed:\n" + "\n".join(messages[:20]))

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"vvp did not finish in {timeout} s")
    run_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise NetlistError(f"vvp exited with {result.returncode}, see {run_log}")
    if "SIMULATION END" not in result.stdout:
        raise NetlistError(f"the simulation stopped early, see {run_log}")
    return result.stdout
