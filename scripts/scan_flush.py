#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate netlist and check what comes out."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STDCELL_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The kit's models have zero delay everywhere, so a flop behind a deeper branch of the clock tree
# samples its neighbour's new value. Every flop and latch output gets this delay (ns) in the copy
# of the models that the simulations read, and no clock path cell does.
OUTPUT_DELAY = 0.1

SCAN_FLOP_PIN = "SCD"
LOCKUP_LATCH = re.compile(r"sg13g2_dl[lh]r?q?_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
SPARE_FLOP = re.compile(r"(^|/)spare_\d+_flop_\d+$")

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(.)",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped:
            body = escaped[1:]
            yield ("name", body if SIMPLE_NAME.match(body) else "\\" + body)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        elif symbol:
            yield ("symbol", symbol)


def constant_bits(number):
    if "'" not in number:
        value = int(number)
        return [str((value >> bit) & 1) for bit in reversed(range(32))]
    width, rest = number.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for digit in digits for b in (list("xxxx") if digit in "xz" else format(int(digit, 16), "04b"))]
    elif base == "o":
        bits = [b for digit in digits for b in format(int(digit, 8), "03b")]
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_reference(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.parse_reference(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return ["const" + bit for bit in constant_bits(value)]
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def parse_module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take()
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                bus = self.parse_range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if bus:
                        module.ranges[name] = bus
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                target = self.parse_reference(module)
                self.take("=")
                source = self.parse_reference(module)
                self.take(";")
                module.assigns.append((target, source))
            elif keyword in ("parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError(f"module {module.name}: '{keyword}' has no place in a gate netlist")
            else:
                cell = keyword
                if self.peek()[1] == "#":
                    raise NetlistError(f"module {module.name}: parameters on instance of {cell}")
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    token = self.take()
                    if token == ",":
                        continue
                    if token != ".":
                        raise NetlistError(f"instance {name}: connections by position are not read")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek()[1] == ")" else self.parse_reference(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, connections))

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.parse_module()
                modules[module.name] = module
        return modules


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            found = Parser(Path(path).read_text()).parse()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}")
        for name in found:
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
        modules.update(found)
    return modules


def cell_pin_directions():
    directions = {}
    files = [STDCELL_DIR / "sg13g2_stdcell.v"] + sorted(SRAM_DIR.glob("RM_IHPSG13_*_bm_bist.v"))
    for path in files:
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)\bendmodule", path.read_text(), re.S | re.M):
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\b\s*(?:wire\s*)?(?:\[[^\]]*\])?([^;]*);", match.group(2)):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


class Design:
    """A netlist flattened into leaf cells and bit-level nets."""

    def __init__(self, modules, top, pin_directions):
        self.modules = modules
        self.top = modules[top]
        self.pin_directions = pin_directions
        self.parent = {}
        self.cells = []
        self.flatten(self.top, "", {})
        for cell in self.cells:
            cell["pins"] = {pin: self.find(net) for pin, net in cell["pins"].items()}
        self.loads = {}
        self.drivers = {}
        for index, cell in enumerate(self.cells):
            directions = pin_directions[cell["type"]]
            for pin, net in cell["pins"].items():
                table = self.drivers if directions.get(pin.split("[")[0]) == "output" else self.loads
                table.setdefault(net, []).append((index, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants stay roots so that a net tied off keeps its value as its name
            if second.startswith("const"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, path, port_nets):
        def net(bit):
            if bit.startswith("const"):
                return bit
            return port_nets.get(bit, path + bit)

        for target, source in module.assigns:
            if len(target) != len(source):
                raise NetlistError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                self.join(net(left), net(right))
        for cell, name, connections in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_nets = {}
                for pin, bits in connections.items():
                    pin_bits = child.bits(pin)
                    if bits and len(bits) != len(pin_bits):
                        raise NetlistError(f"{path}{name}: pin {pin} has {len(pin_bits)} bits, {len(bits)} connected")
                    for pin_bit, bit in zip(pin_bits, bits):
                        child_nets[pin_bit] = net(bit)
                self.flatten(child, f"{path}{name}/", child_nets)
            elif cell in self.pin_directions:
                pins = {}
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        pins[pin] = net(bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net(bit)
                self.cells.append({"type": cell, "name": path + name.lstrip("\\"), "pins": pins,
                                   "partition": path.split("/")[0].lstrip("\\") if path else None})
            else:
                raise NetlistError(f"{path}{name}: no model or netlist for {cell}")

    def name(self, index):
        return self.cells[index]["name"]

    def check_drivers(self):
        problems = []
        inputs = {self.find(bit) for port, direction in self.top.directions.items() if direction == "input"
                  for bit in self.top.bits(port)}
        for net, drivers in self.drivers.items():
            count = len(drivers) + (net in inputs) + net.startswith("const")
            if count > 1:
                names = ", ".join(f"{self.name(index)}/{pin}" for index, pin in drivers)
                problems.append(f"net {net} has {count} drivers: {names}")
        return problems


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.order = {}
        self.inverted = False
        self.error = None


def scan_sinks(design, net, outputs):
    """Scan inputs reached from a net through buffers and inverters, with their polarity."""
    sinks = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            sinks.append(("port", outputs[net], inverted))
        for index, pin in design.loads.get(net, []):
            cell = design.cells[index]
            if pin == SCAN_FLOP_PIN and "SCE" in cell["pins"]:
                sinks.append(("flop", index, inverted))
            elif pin == "D" and LOCKUP_LATCH.match(cell["type"]):
                sinks.append(("latch", index, inverted))
            elif pin == "A" and BUFFER.match(cell["type"]):
                pending.append((cell["pins"]["X"], inverted))
            elif pin == "A" and INVERTER.match(cell["type"]):
                pending.append((cell["pins"]["Y"], not inverted))
    return sinks


def functional_loads(design, net):
    """Loads of a net, through buffers, other than scan data inputs and lockup latches."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in design.loads.get(net, []):
            cell = design.cells[index]
            if pin == SCAN_FLOP_PIN and "SCE" in cell["pins"]:
                continue
            if pin == "D" and LOCKUP_LATCH.match(cell["type"]):
                continue
            if pin == "A" and BUFFER.match(cell["type"]):
                pending.append(cell["pins"]["X"])
                continue
            found.append(f"{design.name(index)}/{pin}")
    return found


def trace_chains(design):
    if "scan_in" not in design.top.directions or "scan_out" not in design.top.directions:
        raise NetlistError(f"{design.top.name} has no scan_in or scan_out port")
    count = len(design.top.bits("scan_in"))
    if count != len(design.top.bits("scan_out")):
        raise NetlistError("scan_in and scan_out differ in width")
    outputs = {design.find(f"scan_out[{k}]"): k for k in range(count)}
    chains = []
    for k in range(count):
        chain = Chain(k)
        chains.append(chain)
        net = design.find(f"scan_in[{k}]")
        where = f"scan_in[{k}]"
        visited = set()
        # functional loads on a scan input would void the false paths into it in the SDCs
        others = functional_loads(design, net)
        if others:
            chain.error = f"scan_in[{k}] also drives {', '.join(others[:3])}"
            continue
        while True:
            sinks = scan_sinks(design, net, outputs)
            if len(sinks) != 1:
                found = ", ".join(kind if kind == "port" else design.name(item) for kind, item, _ in sinks)
                chain.error = f"after {where}, {len(sinks)} scan inputs are reached ({found or 'none'})"
                break
            kind, item, inverted = sinks[0]
            chain.inverted ^= inverted
            if kind == "port":
                if item != k:
                    chain.error = f"ends on scan_out[{item}]"
                break
            if item in visited:
                chain.error = f"loops back to {design.name(item)}"
                break
            visited.add(item)
            chain.order[item] = len(visited)
            cell = design.cells[item]
            (chain.flops if kind == "flop" else chain.latches).append(item)
            where = cell["name"]
            if "Q" in cell["pins"]:
                net = cell["pins"]["Q"]
            else:
                net = cell["pins"]["Q_N"]
                chain.inverted ^= True
    return chains


def source(design, net, select=None):
    """Where a net comes from through buffers, inverters, clock gates and, with scan_mode high, the scan muxes."""
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if not drivers:
            return net
        index, pin = drivers[0]
        cell = design.cells[index]
        if BUFFER.match(cell["type"]) or INVERTER.match(cell["type"]):
            net = cell["pins"]["A"]
        elif CLOCK_GATE.match(cell["type"]):
            net = cell["pins"]["CLK"]
        elif MUX.match(cell["type"]) and select and source(design, cell["pins"]["S"]) == select:
            net = cell["pins"]["A1"]
        else:
            return f"{cell['name']}/{pin}"
    return net


def wrong_clocks(design, chains):
    """Chain members that shift on another clock than the scan clock."""
    expected = "scan_clk" if "scan_clk" in design.top.directions else "smp_clk"
    wrong = []
    for index in (index for chain in chains for index in chain.flops + chain.latches):
        cell = design.cells[index]
        clock = source(design, cell["pins"].get("CLK", cell["pins"].get("GATE_N")), "scan_mode")
        if clock != expected:
            wrong.append(f"{cell['name']} shifts on {clock}")
    return wrong


def loose_latch_resets(design, chains):
    """Lockup latches whose reset is not tied high."""
    loose = []
    for index in (index for chain in chains for index in chain.latches):
        net = design.cells[index]["pins"].get("RESET_B")
        drivers = design.drivers.get(net, [])
        tied = net == "const1" or (drivers and all(design.cells[driver]["type"] == "sg13g2_tiehi"
                                                   for driver, _ in drivers))
        if not tied:
            loose.append(design.name(index))
    return loose


def crossings(design, chain):
    """Partitions in the order that a chain visits them, and the crossings that have no lockup latch."""
    order = []
    unlatched = []
    partition = None
    latched = False
    last = f"scan_in[{chain.index}]"
    for index in sorted(chain.flops + chain.latches, key=chain.order.get):
        if index in chain.latches:
            latched = True
            continue
        cell = design.cells[index]
        if cell["partition"] != partition:
            if not latched:
                unlatched.append(f"{last} to {cell['name']}")
            if cell["partition"]:
                order.append(cell["partition"])
        partition = cell["partition"]
        latched = False
        last = cell["name"]
    if partition and not latched:
        unlatched.append(f"{last} to scan_out[{chain.index}]")
    return order, unlatched


def write_chains(design, chains, path):
    with open(path, "w") as report:
        for chain in chains:
            report.write(f"chain {chain.index}: {len(chain.flops)} flops, {len(chain.latches)} lockup latches\n")
            for index in sorted(chain.flops + chain.latches, key=chain.order.get):
                report.write(f"  {design.cells[index]['type']} {design.name(index)}\n")


def tied(design, net):
    drivers = design.drivers.get(net, [])
    return net.startswith("const") or (bool(drivers) and all(TIE.match(design.cells[index]["type"]) for index, _ in drivers))


def is_spare(design, cell):
    """A spare flop for ECOs: every input tied off and no output loaded."""
    if not SPARE_FLOP.search(cell["name"]):
        return False
    for pin, direction in design.pin_directions[cell["type"]].items():
        net = cell["pins"].get(pin)
        if direction == "input" and (net is None or not tied(design, net)):
            return False
        if direction == "output" and net is not None and design.loads.get(net):
            return False
    return True


def unchained_flops(design, chains):
    """Scan flops on no chain, and the spare flops among them."""
    chained = {index for chain in chains for index in chain.flops}
    loose = []
    spares = []
    for index, cell in enumerate(design.cells):
        if "SCE" in cell["pins"] and "SCD" in cell["pins"] and index not in chained:
            (spares if is_spare(design, cell) else loose).append(cell["name"])
    return loose, spares


def cell_models(work):
    """Copy the kit's cell models with a delay on every flop and latch output."""
    text = (STDCELL_DIR / "sg13g2_stdcell.v").read_text()

    # Icarus 12 leaves the delayed_* nets of the timing checks undriven, so every flop reads X. The
    # checks mean nothing at zero delay, so the copy drops them and reads the pins directly.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"\bwire\s+delayed_[^;]*;", "", text)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    patched = []
    count = 0
    for part in re.split(r"(?<=endmodule)", text):
        if re.search(r"\bihp_(dff|latch)", part) and "GCLK" not in part:
            part, replaced = re.subn(r"\b(buf|not)\s*\(\s*(Q|Q_N)\s*,", rf"\1 #({OUTPUT_DELAY}) (\2,", part)
            if replaced == 0:
                raise NetlistError("a sequential cell model has no Q output to delay")
            count += 1
        patched.append(part)
    if count == 0:
        raise NetlistError(f"no sequential cell found in {STDCELL_DIR}")
    path = work / "sg13g2_stdcell_delayed.v"
    path.write_text("".join(patched))
    return [path, STDCELL_DIR / "sg13g2_udp.v"]


def sram_models(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances if cell.startswith("RM_IHPSG13_")}
    files = [SRAM_DIR / f"{cell}.v" for cell in sorted(used)]
    if used:
        files += [SRAM_DIR / core for core in SRAM_CORES]
    return files


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"module {requested} is not in the netlists")
        return requested
    children = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(tops)}; give --top")
    return tops[0]


def compile_bench(bench, top_module, netlists, models, work, defines):
    """Compile with Icarus; returns the image, or raises when the simulator is missing or fails."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise NetlistError(f"{tool} is not installed (Debian package iverilog)")
    image = work / "sim.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top_module, "-DFUNCTIONAL"]
    command += [f"-D{define}" for define in defines]
    command += [str(bench)] + [str(Path(path).resolve()) for path in netlists] + [str(path) for path in models]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    # the kit's specify blocks draw a 'sorry' for every conditional path, which is harmless here
    messages = [line for line in (result.stdout + result.stderr).splitlines() if "ifnone with an edge" not in line]
    (work / "compile.log").write_text("\n".join(messages) + "\n")
    if result.returncode != 0 or not image.exists():
        raise NetlistError("iverilog failed:\n" + "\n".join(messages[-20:]))
    print(f"compiled in {time.time() - started:.0f} s")
    return image


def run_bench(image, plusargs, work, name, timeout):
    """Run a compiled bench; returns its output, or raises on a crash or a time-out."""
    command = ["vvp", "-n", str(image)] + plusargs
    (work / f"{name}.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"vvp ran past its time-out of {timeout} s")
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(output)
    print(f"{name}: simulated in {time.time() - started:.0f} s")
    if result.returncode != 0:
        raise NetlistError(f"vvp exited with {result.returncode}:\n" + "\n".join(output.splitlines()[-20:]))
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate netlists of the level and of the partitions under it")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--work", default="build/scan_flush", help="folder for models, image and logs")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        started = time.time()
        modules = read_netlists(arguments.netlists)
        top = find_top(modules, arguments.top)
        design = Design(modules, top, cell_pin_directions())
        print(f"{top}: {len(design.cells)} cells read in {time.time() - started:.0f} s")

        # netlist and chains
        shorts = design.check_drivers()
        failures += shorts[:8]
        if len(shorts) > 8:
            failures.append(f"{len(shorts) - 8} more nets have more than one driver")
        chains = trace_chains(design)
        for chain in chains:
            polarity = ", inverted" if chain.inverted else ""
            detail = f"{len(chain.flops)} flops, {len(chain.latches)} lockup latches{polarity}"
            if chain.error:
                failures.append(f"chain {chain.index} is broken: {chain.error} ({detail} traced)")
            else:
                print(f"chain {chain.index}: {detail}")
        write_chains(design, chains, work / "chains.txt")

        # chain structure
        partitions = sorted(name.lstrip("\\") for cell, name, _ in design.top.instances if cell in modules)
        for chain in chains:
            if chain.error:
                continue
            order, unlatched = crossings(design, chain)
            if order != partitions:
                failures.append(f"chain {chain.index} runs through {', '.join(order) or 'no partition'}, "
                                f"not {', '.join(partitions) or 'none'} in turn")
            for crossing in unlatched:
                failures.append(f"chain {chain.index} has no lockup latch from {crossing}")
        clocks = wrong_clocks(design, chains)
        if clocks:
            failures.append(f"{len(clocks)} chain members do not shift on the scan clock: {', '.join(clocks[:5])}")
        resets = loose_latch_resets(design, chains)
        if resets:
            failures.append(f"{len(resets)} lockup latches have a reset that is not tied high: {', '.join(resets[:5])}")
        loose, spares = unchained_flops(design, chains)
        if loose:
            failures.append(f"{len(loose)} scan flops are on no chain, for example {', '.join(loose[:5])}")
        print(f"{len(spares)} spare flops with tied inputs and no load are left out of the chains")

        # Shift. A lockup latch passes its bit on the low phase of the clock, so a chain takes as many
        # cycles as it has flops.
        if not any(chain.error for chain in chains):
            defines = ["CHANNEL_LEVEL"] if "smp_clk" in design.top.directions else []
            plusargs = [f"+length{chain.index}={len(chain.flops)}" for chain in chains]
            plusargs += [f"+inverted{chain.index}={int(chain.inverted)}" for chain in chains]
            models = cell_models(work) + sram_models(modules)
            image = compile_bench(PROJECT / "tb/scan_flush_tb.sv", "scan_flush_tb", arguments.netlists, models,
                                  work, defines)
            output = run_bench(image, plusargs, work, "flush", arguments.timeout)
            for line in output.splitlines():
                if line.startswith("chain") or "SCAN_FLUSH" in line:
                    print(line)
            verdicts = [line for line in output.splitlines() if line.startswith("SCAN_FLUSH ")]
            if verdicts != ["SCAN_FLUSH PASS"]:
                failures.append("the simulation did not pass: " + (verdicts[-1] if verdicts else "no verdict"))
    except (NetlistError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("scan flush " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
