#!/usr/bin/env python3
"""Functional ECO of the top in the metal and via layers: the registers whose next state differs between
the released and the fixed synthesis get their fixed cones rebuilt from spare gates on the routed top."""

import argparse
import hashlib
import itertools
import json
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco  # noqa: E402

BLOCK = 256
# each block of patterns draws a leaf as the AND or OR of several random words, so that wide
# conditions such as a counter at one value also come up
BLOCKS = [(0, 0), (0, 0), (0, 0), (0, 0), (1, 0), (0, 1), (2, 0), (0, 2)]
SPARE_KINDS = {"$_NAND_": "nand", "$_NOR_": "nor", "$_NOT_": "inv"}
GROUP_KINDS = {"nand": 2, "nor": 2, "inv": 2}
CANDIDATES = 48
SUPPORT_MAX = 4
# Drive of a cell's output at the slow corner, as the growth of its output transition from 39 to 108 fF
# of load, in ns/pF. A spare group stands 350 um or more from the logic of some cones, and an
# sg13g2_o21ai_1 (14.5) on 550 um of wire gave a 1.37 ns transition against the Liberty limit of
# 0.86 ns (run eco-fix-3), so a patch reads only nets whose drivers are at least as strong as an
# sg13g2_inv_1 (6.2) wherever such a patch exists.
DRIVE_BOUND = 7.0


def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        sys.exit(f"eco_fix: {' '.join(command[:3])} failed, see {log}\n{open(log).read()[-3000:]}")


# liberty: combinational functions, and which cells hold state
def liberty_functions(path):
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if re.search(r'\b(ff|latch|statetable)\s*\(', body):
            continue
        pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body)]
        functions = {}
        for number, (pin_start, pin) in enumerate(pins):
            pin_end = pins[number + 1][0] if number + 1 < len(pins) else len(body)
            found = re.search(r'\bfunction\s*:\s*"([^"]*)"', body[pin_start:pin_end])
            if found:
                functions[pin] = found.group(1).strip()
        if functions:
            cells[name] = functions
    return cells


def python_expression(function):
    if function in ("0", "1"):
        return "MASK" if function == "1" else "0"
    if re.search(r"[^\w\s!*+&|^()]", function) or re.search(r"\w\s+\w", function):
        sys.exit(f"eco_fix: liberty function not understood: {function}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# liberty: the drive of each cell's outputs, the steepest slope of its transition tables between
# the third and fifth load points
def liberty_drives(path):
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
    drives = {}
    table = re.compile(r'(?:rise|fall)_transition\s*\([^)]*\)\s*\{\s*index_1\s*\("[^"]*"\);\s*'
                       r'index_2\s*\("([^"]*)"\);\s*values\s*\(\s*\\?\s*"([^"]*)"')
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        slopes = []
        for match in table.finditer(text, start, end):
            loads = [float(item) for item in match.group(1).split(",")]
            row = [float(item) for item in match.group(2).split(",")]
            if len(loads) < 5 or len(row) != len(loads):
                sys.exit(f"eco_fix: transition table of {name} not understood")
            slopes.append((row[4] - row[2]) / (loads[4] - loads[2]))
        if slopes:
            drives[name] = max(slopes)
    return drives


# netlist: yosys reads it with the libraries as black boxes, and the hierarchy is flattened here
def read_netlist(verilog, libraries, top, work, tag):
    out = f"{work}/{tag}.json"
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [f"read_verilog {verilog}", f"hierarchy -top {top}", f"write_json {out}"]
    run(["yosys", "-q", "-p", "; ".join(script)], f"{work}/{tag}_json.log")
    modules = json.load(open(out))["modules"]
    cells = []
    counter = iter(range(1, 1 << 40))

    def flatten(name, path, bitmap):
        module = modules[name]
        local = {}

        def net(bit):
            if isinstance(bit, str):
                return bit
            if bit in bitmap:
                return bitmap[bit]
            if bit not in local:
                local[bit] = next(counter)
            return local[bit]

        for cell_name, cell in module["cells"].items():
            connections = {pin: [net(bit) for bit in bits] for pin, bits in cell["connections"].items()}
            full = path + cell_name
            child = modules.get(cell["type"])
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                childmap = {}
                for port, data in child["ports"].items():
                    for child_bit, parent_bit in zip(data["bits"], connections.get(port, [])):
                        childmap[child_bit] = parent_bit
                flatten(cell["type"], full + "/", childmap)
            else:
                directions = cell.get("port_directions")
                if directions is None:
                    sys.exit(f"eco_fix: no port directions for {full} ({cell['type']})")
                cells.append({"name": full, "type": cell["type"], "pins": connections, "directions": directions})
        return {port: (data["direction"], [net(bit) for bit in data["bits"]]) for port, data in module["ports"].items()}

    ports = flatten(top, "", {})
    return cells, ports


def bit_name(base, pin, bits, index):
    return f"{base}/{pin}" if bits == 1 else f"{base}/{pin}[{index}]"


class Design:
    def __init__(self, cells, ports, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.driver_type = {}
        self.leaves = {}
        self.roots = {}
        self.leaf_net = {}
        for cell in cells:
            combinational = cell["type"] in functions
            for pin, nets in cell["pins"].items():
                direction = cell["directions"].get(pin)
                for index, net in enumerate(nets):
                    name = bit_name(cell["name"], pin, len(nets), index)
                    if direction == "output":
                        self.driver_type[net] = cell["type"]
                        if combinational:
                            if pin not in functions[cell["type"]]:
                                sys.exit(f"eco_fix: {cell['type']} output {pin} has no function")
                            self.driver[net] = (cell, pin)
                        else:
                            self.leaves[net] = name
                    elif direction == "input" and not combinational:
                        self.roots[name] = net
                    elif direction not in ("input", "output"):
                        sys.exit(f"eco_fix: {cell['name']} pin {pin} is {direction}")
        for port, (direction, nets) in ports.items():
            for index, net in enumerate(nets):
                name = port if len(nets) == 1 else f"{port}[{index}]"
                if direction == "input":
                    self.leaves[net] = f"port:{name}"
                elif direction == "output":
                    self.roots[f"port:{name}"] = net
                else:
                    sys.exit(f"eco_fix: port {port} is {direction}")
        self.leaf_net = {name: net for net, name in self.leaves.items()}

    def evaluate(self, patterns):
        mask = patterns.mask()
        memo = {"0": 0, "1": mask, "x": 0, "z": 0}
        compiled = {}
        for net, leaf in self.leaves.items():
            memo[net] = patterns.leaf(leaf)

        def value(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                if top not in self.driver:
                    sys.exit(f"eco_fix: net {top} has no driver")
                cell, pin = self.driver[top]
                inputs = [(name, nets[0]) for name, nets in cell["pins"].items()
                          if cell["directions"][name] == "input"]
                missing = [bit for _, bit in inputs if bit not in memo]
                if missing:
                    if len(stack) > 100000:
                        sys.exit(f"eco_fix: combinational loop through {cell['name']}")
                    stack.extend(missing)
                    continue
                key = (cell["type"], pin)
                if key not in compiled:
                    compiled[key] = compile(python_expression(self.functions[cell["type"]][pin]), key[0], "eval")
                scope = {name: memo[bit] for name, bit in inputs}
                scope["MASK"] = mask
                memo[top] = eval(compiled[key], {}, scope) & mask
                stack.pop()
            return memo[net]

        for net in list(self.driver):
            value(net)
        for net in self.roots.values():
            value(net)
        return memo

    def values(self, patterns):
        memo = self.evaluate(patterns)
        return {root: memo[net] for root, net in self.roots.items()}

    # the net's driver as the ECO names it: a cell pin or a port
    def signal(self, net):
        if net in self.leaves:
            leaf = self.leaves[net]
            return leaf if leaf.startswith("port:") else f"leaf:{leaf}"
        cell, pin = self.driver[net]
        return f"leaf:{cell['name']}/{pin}"

    def fanin(self, net, limit):
        order, depth, queue = [], {net: 0}, [net]
        while queue and len(order) < limit:
            current = queue.pop(0)
            if isinstance(current, str):
                continue
            order.append(current)
            if current in self.leaves:
                continue
            cell, _ = self.driver[current]
            for name, nets in cell["pins"].items():
                if cell["directions"][name] == "input" and nets[0] not in depth:
                    depth[nets[0]] = depth[current] + 1
                    queue.append(nets[0])
        return order

    def cone(self, net):
        gates, leaves, seen, stack = [], set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            if current in self.leaves:
                leaves.add(current)
                continue
            cell, pin = self.driver[current]
            gates.append((cell, pin, current))
            stack.extend(nets[0] for name, nets in cell["pins"].items() if cell["directions"][name] == "input")
        return gates, leaves

    # the cones of nets as assignments over named leaves
    def cone_lines(self, nets, prefix, leaf_name):
        names = {"0": "1'b0", "1": "1'b1", "x": "1'b0", "z": "1'b0"}
        lines, seen = [], set()
        for net in nets:
            gates, leaves = self.cone(net)
            for bit in leaves:
                names[bit] = leaf_name(self.leaves[bit])
            for _, _, output in gates:
                names[output] = f"{prefix}{output}"
            for cell, pin, output in reversed(gates):
                if output in seen:
                    continue
                seen.add(output)
                expression = self.functions[cell["type"]][pin]
                if expression in ("0", "1"):
                    lines.append(f"  wire {names[output]} = 1'b{expression};")
                    continue
                inputs = {name: names[bits[0]] for name, bits in cell["pins"].items()
                          if cell["directions"][name] == "input"}
                expression = re.sub(r"\b\w+\b", lambda match: inputs.get(match.group(0), match.group(0)), expression)
                lines.append(f"  wire {names[output]} = "
                             f"{expression.replace('!', '~').replace('*', '&').replace('+', '|')};")
        return lines, [names[net] if not isinstance(net, str) else names[net] for net in nets]

    # a hash of each root's cone, by cell type, pin and leaf name
    def structure(self):
        memo = {"0": "0", "1": "1", "x": "x", "z": "z"}
        for net, leaf in self.leaves.items():
            memo[net] = leaf
        for root in self.roots.values():
            stack = [root]
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                cell, pin = self.driver[top]
                inputs = sorted((name, bits[0]) for name, bits in cell["pins"].items()
                                if cell["directions"][name] == "input")
                missing = [bit for _, bit in inputs if bit not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                text = cell["type"] + "." + pin + "(" + ",".join(f"{name}={memo[bit]}" for name, bit in inputs) + ")"
                memo[top] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
        return {root: memo[net] for root, net in self.roots.items()}


def leaf_namer(leaf_ids):
    return lambda name: leaf_ids.setdefault(name, f"leaf_{len(leaf_ids)}")


# yosys's SAT solver on a miter module: None when proven, else the counterexample over the leaves
def solve(lines, leaf_ids, work, tag):
    header = "module miter (" + ", ".join([f"input {name}" for name in leaf_ids.values()] + ["output bad"]) + ");"
    with open(f"{work}/{tag}.v", "w") as out:
        out.write("\n".join([header] + lines + ["endmodule"]) + "\n")
    log = f"{work}/{tag}.log"
    with open(log, "w") as out:
        subprocess.run(["yosys", "-p", f"read_verilog {work}/{tag}.v; proc; opt_clean; "
                        "sat -prove bad 0 -show-inputs miter"], stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return None
    if "SAT proof finished - model found: FAIL!" not in text:
        sys.exit(f"eco_fix: the proof {tag} neither passed nor failed, see {log}")
    values = dict(re.findall(r"^\s*\\(leaf_\d+)\s+(\d+)\s", text, flags=re.M))
    names = {ident: name for name, ident in leaf_ids.items()}
    return {names[ident]: int(value) for ident, value in values.items()}


class Patterns:
    def __init__(self, seed, blocks=BLOCKS):
        self.seed = seed
        self.blocks = blocks
        self.extra = []

    def width(self):
        return BLOCK * len(self.blocks) + len(self.extra)

    def mask(self):
        return (1 << self.width()) - 1

    def leaf(self, name):
        draw = random.Random(f"{self.seed}:{name}")
        value = 0
        for index, (ands, ors) in enumerate(self.blocks):
            word = draw.getrandbits(BLOCK)
            for _ in range(ands):
                word &= draw.getrandbits(BLOCK)
            for _ in range(ors):
                word |= draw.getrandbits(BLOCK)
            value |= word << (index * BLOCK)
        for index, assignment in enumerate(self.extra):
            if assignment.get(name):
                value |= 1 << (BLOCK * len(self.blocks) + index)
        return value


# Random patterns find most changed pins, but a change under a wide condition (a counter at one
# value) can hide from them, so every pin whose cone differs in structure is also proven unchanged.
def changed_roots(base, fix, work):
    changed = set(base.roots) ^ set(fix.roots)
    for seed in ("first", "second"):
        base_values, fix_values = base.values(Patterns(seed)), fix.values(Patterns(seed))
        changed |= {root for root in base_values if root in fix_values and base_values[root] != fix_values[root]}
    base_shape, fix_shape = base.structure(), fix.structure()
    suspects = sorted(root for root in base.roots if root in fix.roots and root not in changed
                      and base_shape[root] != fix_shape[root])
    proofs = 0
    while suspects:
        leaf_ids = {}
        base_lines, base_names = base.cone_lines([base.roots[root] for root in suspects], "b_", leaf_namer(leaf_ids))
        fix_lines, fix_names = fix.cone_lines([fix.roots[root] for root in suspects], "f_", leaf_namer(leaf_ids))
        differences = " | ".join(f"({first} ^ {second})" for first, second in zip(base_names, fix_names))
        counterexample = solve(base_lines + fix_lines + [f"  assign bad = {differences};"], leaf_ids, work,
                               f"unchanged_{proofs}")
        proofs += 1
        if counterexample is None:
            break
        patterns = Patterns("none", blocks=[])
        patterns.extra.append(counterexample)
        base_values, fix_values = base.values(patterns), fix.values(patterns)
        found = {root for root in suspects if base_values[root] != fix_values[root]}
        if not found:
            sys.exit("eco_fix: a counterexample of the unchanged proof changes no pin in simulation")
        changed |= found
        suspects = [root for root in suspects if root not in found]
    return sorted(changed), len(base.roots) - len(suspects), proofs


# the target's value in each class of the support's values, or None if some class holds both
def table_of(target, vectors, mask):
    classes = [(mask, ())]
    for vector in vectors:
        split = []
        for members, key in classes:
            high, low = members & vector, members & ~vector & mask
            if high:
                split.append((high, key + (1,)))
            if low:
                split.append((low, key + (0,)))
        classes = split
    table = {}
    for members, key in classes:
        hits = target & members
        if hits and hits != members:
            return None
        table[key] = 1 if hits else 0
    return table


def truth_module(name, size, table, default):
    terms = []
    for key in itertools.product((0, 1), repeat=size):
        if table.get(key, default):
            terms.append("(" + " & ".join(f"{'' if bit else '~'}s{index}" for index, bit in enumerate(key)) + ")"
                         if size else "1'b1")
    ports = [f"input s{index}" for index in range(size)] + ["output y"]
    expression = " | ".join(terms) if terms else "1'b0"
    return f"module {name} ({', '.join(ports)});\n  assign y = {expression};\nendmodule\n"


# modules mapped by ABC onto the spare kinds, as gates over the inputs s0, s1 ...
def map_modules(modules, work, tag):
    with open(f"{work}/{tag}.v", "w") as out:
        out.write("".join(modules.values()))
    run(["yosys", "-q", "-p", f"read_verilog {work}/{tag}.v; proc; opt; techmap; opt; abc -g cmos2; "
         f"opt_clean -purge; write_json {work}/{tag}.json"], f"{work}/{tag}.log")
    mapped = {}
    for name, module in json.load(open(f"{work}/{tag}.json"))["modules"].items():
        inputs = {}
        for port, data in module["ports"].items():
            if port != "y":
                inputs[data["bits"][0]] = int(port[1:])

        def signal(bit):
            if isinstance(bit, str):
                return ("const", bit)
            if bit in inputs:
                return ("in", inputs[bit])
            return ("node", bit)

        gates, feasible = [], True
        for cell in module["cells"].values():
            kind = SPARE_KINDS.get(cell["type"])
            if kind is None:
                feasible = False
                continue
            gates.append((kind, [signal(cell["connections"][pin][0]) for pin in ("A", "B")
                                 if pin in cell["connections"]], signal(cell["connections"]["Y"][0])))
        counts = {kind: sum(1 for gate in gates if gate[0] == kind) for kind in GROUP_KINDS}
        feasible = feasible and all(counts[kind] <= GROUP_KINDS[kind] for kind in GROUP_KINDS)
        mapped[name] = (gates, signal(module["ports"]["y"]["bits"][0]), feasible)
    return mapped


# a SAT proof that the patch over the layout's nets equals the fixed synthesis at the root
def prove(root, fix, layout, support, gates, output, work, tag):
    leaf_ids = {}
    lines, (fix_out,) = fix.cone_lines([fix.roots[root]], "f_", leaf_namer(leaf_ids))
    more, support_names = layout.cone_lines(support, "l_", leaf_namer(leaf_ids))
    lines += more

    def name_of(signal):
        kind, value = signal
        if kind == "in":
            return support_names[value]
        if kind == "const":
            return "1'b1" if value == "1" else "1'b0"
        return f"p_{value}"

    operators = {"nand": "~({0} & {1})", "nor": "~({0} | {1})", "inv": "~{0}"}
    for kind, inputs, out in gates:
        lines.append(f"  wire {name_of(out)} = {operators[kind].format(*[name_of(item) for item in inputs])};")
    lines.append(f"  assign bad = {fix_out} ^ {name_of(output)};")
    return solve(lines, leaf_ids, work, tag)


# the smallest patch for one changed pin over nets that the layout already has: the pin's old net,
# nets equal to a node of the fixed cone or to its complement, the fixed cone's leaves and the old
# cone near the pin, tried as supports of growing size and mapped onto the spare kinds
def find_patch(root, fix, layout, memos, patterns, work, tag, drives):
    fix_memo, layout_memo, signatures = memos
    mask = patterns.mask()
    target = fix_memo[fix.roots[root]]
    old = layout.roots[root]
    candidates = []

    def add(net):
        if not isinstance(net, str) and net not in candidates and layout_memo.get(net, 0) not in (0, mask):
            candidates.append(net)

    add(old)
    gates, leaves = fix.cone(fix.roots[root])
    for _, _, output in gates:
        for value in (fix_memo[output], ~fix_memo[output] & mask):
            if value in signatures:
                add(signatures[value])
    for net in sorted(leaves, key=str):
        if fix.leaves[net] in layout.leaf_net:
            add(layout.leaf_net[fix.leaves[net]])
    for net in layout.fanin(old, 400):
        add(net)
    candidates = candidates[:CANDIDATES]
    strong = [drives.get(layout.driver_type.get(net), float("inf")) <= DRIVE_BOUND for net in candidates]

    # the smallest supports whose nets all have strong drivers; if there are none, the smallest supports
    found, weak, weak_size = [], [], None
    for size in range(SUPPORT_MAX + 2):
        forced = size > SUPPORT_MAX
        pool = range(1, len(candidates)) if forced else range(len(candidates))
        for combo in itertools.combinations(pool, size - 1 if forced else size):
            combo = (0,) + combo if forced else combo
            if not all(strong[index] for index in combo) and weak_size is not None and size > weak_size:
                continue
            table = table_of(target, [layout_memo[candidates[index]] for index in combo], mask)
            if table is not None:
                if all(strong[index] for index in combo):
                    found.append((combo, table))
                    if len(found) >= 32:
                        break
                elif len(weak) < 32:
                    weak.append((combo, table))
                    weak_size = size
        if found:
            break
    weak_support = not found
    found = found or weak
    if not found:
        return None

    modules = {}
    for number, (combo, table) in enumerate(found):
        for default in (0, 1):
            modules[f"patch_{number}_{default}"] = truth_module(f"patch_{number}_{default}", len(combo), table, default)
    mapped = map_modules(modules, work, f"{tag}_map")
    ranked = sorted(mapped.items(), key=lambda item: (not item[1][2], len(item[1][0]),
                                                      sum(found[int(item[0].split("_")[1])][0])))
    name, (patch_gates, output, feasible) = ranked[0]
    combo = found[int(name.split("_")[1])][0]
    support = [candidates[index] for index in combo]
    return support, patch_gates, output, feasible, weak_support


# Scan stitching makes the released layout differ from its synthesis at the scan pins, so the pins
# where it does are left out of the comparison of the patched layout with the fixed synthesis.
def check_patched(base, layout, fix, patched):
    missing = sorted(set(fix.roots) - set(patched.roots))
    if missing:
        sys.exit(f"eco_fix: the patched layout lacks {len(missing)} pins of the fixed synthesis, such as {missing[0]}")
    stitched, differing = set(), set()
    for seed in ("check_first", "check_second"):
        base_values, layout_values = base.values(Patterns(seed)), layout.values(Patterns(seed))
        stitched |= {root for root in base.roots if layout_values.get(root) != base_values[root]}
        fix_values, patched_values = fix.values(Patterns(seed)), patched.values(Patterns(seed))
        differing |= {root for root in fix.roots if fix_values[root] != patched_values[root] and root not in stitched}
    if differing:
        sys.exit(f"eco_fix: the patched layout differs from the fixed synthesis at {len(differing)} pins: "
                 + " ".join(sorted(differing)[:10]))
    return (f"patched layout: {len(fix.roots) - len(stitched)} register and macro input pins equal the fixed "
            f"synthesis over {2 * Patterns('size').width()} random patterns; {len(stitched)} left out, where the "
            f"released layout differs from its synthesis")


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, (list, tuple)) else "{" + item + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--orfs", required=True)
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--plan-only", action="store_true")
    parser.add_argument("--results", help="results folder of the top, for a plan from other netlists")
    parser.add_argument("--top", default="dpdcap_top")
    parser.add_argument("--layout", help="netlist of the routed top, for a plan from other netlists")
    parser.add_argument("--check", help="compare this netlist with the fixed synthesis and stop")
    parser.add_argument("--judge", help="time this patched database against the released top and stop")
    args = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    results = args.results or f"{project}/build/flow/results/ihp-sg13g2/dpdcap_top"
    work = f"{project}/build/flow/eco/top_fix" if args.results is None else f"{args.results}/eco_fix"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    env = dict(os.environ)
    env.setdefault("RCX_RULES", f"{env['FLOW_HOME']}/platforms/ihp-sg13g2/rcx_patterns.rules")

    # changed registers, by random simulation of every register's inputs in both netlists
    functions, drives = {}, {}
    for library in args.libraries:
        functions.update(liberty_functions(library))
        drives.update(liberty_drives(library))
    base = Design(*read_netlist(f"{results}/base/1_2_yosys.v", args.libraries, args.top, work, "base"), functions)
    fix = Design(*read_netlist(f"{results}/fix/1_2_yosys.v", args.libraries, args.top, work, "fix"), functions)
    layout_path = args.layout or f"{results}/base/6_final.v"
    layout = Design(*read_netlist(layout_path, args.libraries, args.top, work, "layout"), functions)
    if args.check:
        print(check_patched(base, layout, fix,
                            Design(*read_netlist(args.check, args.libraries, args.top, work, "check"), functions)))
        return
    if args.judge:
        lines, problems = judge(project, results, args.judge, work, env)
        print("\n".join(lines))
        if problems:
            sys.exit("eco_fix: the patched top misses timing or a slew or capacitance limit")
        return
    roots, unchanged, proofs = changed_roots(base, fix, work)
    report = [f"registers and outputs compared: {len(base.roots)} released, {len(fix.roots)} fixed",
              f"unchanged: {unchanged}, those whose cone changed in structure proven in {proofs} SAT runs",
              f"changed: {' '.join(roots) if roots else 'none'}"]
    if not roots:
        sys.exit("eco_fix: the fixed synthesis changes no register, nothing to build")
    unmatched = [root for root in roots if root not in base.roots or root not in fix.roots or root.startswith("port:")]
    if unmatched:
        sys.exit(f"eco_fix: changed pins that are not register or macro inputs of both netlists: {' '.join(unmatched)}")

    missing = [root for root in roots if root not in layout.roots]
    if missing:
        sys.exit(f"eco_fix: changed pins that the layout does not have: {' '.join(missing)}")
    patterns = Patterns("patch")
    plan_gates, plan_roots, plan_drives = [], [], {}
    for number, root in enumerate(roots):
        for attempt in range(8):
            fix_memo, layout_memo = fix.evaluate(patterns), layout.evaluate(patterns)
            base_memo = base.evaluate(patterns)
            if layout_memo[layout.roots[root]] != base_memo[base.roots[root]]:
                sys.exit(f"eco_fix: the layout's {root} differs from the released synthesis")
            signatures = {}
            for net, value in layout_memo.items():
                if not isinstance(net, str):
                    signatures.setdefault(value, net)
            patch = find_patch(root, fix, layout, (fix_memo, layout_memo, signatures), patterns, work, f"patch_{number}",
                               drives)
            if patch is None:
                break
            support, gates, output, feasible, weak_support = patch
            counterexample = prove(root, fix, layout, support, gates, output, work, f"proof_{number}_{attempt}")
            if counterexample is None:
                break
            report.append(f"{root}: a patch over {len(support)} nets failed its proof, the counterexample joins the patterns")
            patterns.extra.append(counterexample)
            patch = None
        if patch is None:
            sys.exit(f"eco_fix: no proven patch for {root}")

        def name(signal):
            kind, value = signal
            if kind == "in":
                return layout.signal(support[value])
            if kind == "const":
                return f"const:{value}"
            return f"node:{number}_{value}"

        report.append(f"{root}: {len(gates)} gates over " + " ".join(layout.signal(net) for net in support)
                      + ", proven equal to the fixed synthesis" + ("" if feasible else ", more than one spare group holds")
                      + (f", with a driver weaker than {DRIVE_BOUND} ns/pF, since no support of strong ones was found"
                         if weak_support else ""))
        for net in support:
            drive = drives.get(layout.driver_type.get(net))
            plan_drives[layout.signal(net)] = DRIVE_BOUND if drive is None else drive
            report.append(f"  support {layout.signal(net)}: {layout.driver_type.get(net)}, "
                          + ("drive unknown" if drive is None else f"{drive:.2f} ns/pF"))
        for kind, inputs, out in gates:
            plan_gates.append((str(number), kind, [name(item) for item in inputs], name(out)))
            report.append(f"  cone {number}: {kind} {' '.join(name(item) for item in inputs)} -> {name(out)}")
        plan_roots.append((root, name(output)))
        report.append(f"  {root} <- {name(output)}")
    with open(f"{work}/plan.tcl", "w") as out:
        out.write(f"set ::fix_gates {tcl_list(plan_gates)}\n")
        out.write(f"set ::fix_roots {tcl_list(plan_roots)}\n")
        out.write(f"set ::fix_drives {tcl_list([[name, f'{drive:.3f}'] for name, drive in sorted(plan_drives.items())])}\n")
        out.write(f"set ::spare_drive {drives['sg13g2_nand2_2']:.3f}\n")
    if args.plan_only:
        print("\n".join(report))
        return

    # the released top, in the fix variant's folder
    fixed = f"{results}/fix"
    for suffix in ("odb", "sdc"):
        shutil.copyfile(f"{results}/base/6_final.{suffix}", f"{fixed}/6_0_release.{suffix}")
    shutil.copyfile(f"{results}/base/5_route.sdc", f"{fixed}/5_route.sdc")
    flow = dict(env, ECO_PLAN=f"{work}/plan.tcl", ECO_CORES="8", ECO_REPORT=f"{work}/spares.txt")
    orfs = args.orfs.split() + ["FLOW_VARIANT=fix"]
    run(orfs + [f"RUN_SCRIPT={project}/flow/common/eco_fix.tcl", "RUN_LOG_NAME_STEM=6_0_eco_fix", "run"],
        f"{work}/eco_fix_flow.log", flow)
    shutil.copyfile(f"{fixed}/6_0_release.sdc", f"{fixed}/6_1_fill.sdc")
    report += open(f"{work}/spares.txt").read().splitlines()

    # the patched layout against the fixed synthesis at every register and macro input
    patched_netlist = Design(*read_netlist(f"{fixed}/6_1_fill.v", args.libraries, args.top, work, "patched"),
                             functions)
    report.append(check_patched(base, layout, fix, patched_netlist))

    # timing of the patched top as sign-off reads it, before the final report
    lines, problems = judge(project, results, f"{fixed}/6_1_fill.odb", work, env)
    report += lines
    with open(f"{work}/eco_fix_report.txt", "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        sys.exit("eco_fix: the patched top misses timing or a slew or capacitance limit")


# the patched top against the released one, each extracted and timed one corner and mode a session:
# a slack below zero, or a pin over a Liberty slew or capacitance limit that the released top did not
# have, is a problem
def judge(project, results, patched, work, env):
    released = f"{results}/base/6_final.odb"
    before = eco.measure(project, "top", released, eco.extract(project, released, f"{work}/before.spef", work, env),
                         work, "before", env, [])
    after = eco.measure(project, "top", patched, eco.extract(project, patched, f"{work}/after.spef", work, env),
                        work, "after", env, [])
    lines = ["", "released top:"] + eco.table(before, []) + ["", "patched top:"] + eco.table(after, [])
    problems = [f"{mode} {corner}: setup {figures['setup']:+.3f}, hold {figures['hold']:+.3f}"
                for (corner, mode), figures in sorted(after.items()) if figures["setup"] < 0 or figures["hold"] < 0]
    for (corner, mode), figures in sorted(after.items()):
        new_pins = sorted(set(figures["limit_pin"]) - set(before[(corner, mode)]["limit_pin"]))
        if new_pins:
            problems.append(f"{mode} {corner}: {len(new_pins)} pins over a slew or capacitance limit: "
                            + " ".join(new_pins[:10]))
    lines += [""] + (["still failing:"] + ["  " + line for line in problems] if problems
                     else ["no slack misses and no new pins over a slew or capacitance limit"])
    return lines, problems

if __name__ == "__main__":
    main()
