#!/usr/bin/env python3
"""Functional ECO of the top in the metal and via layers: the registers whose next state differs between
the released and the fixed synthesis get their fixed cones rebuilt from spare gates on the routed top."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco  # noqa: E402

WORDS = 1024
SPARE_KINDS = {"$_NAND_": "nand", "$_NOR_": "nor", "$_NOT_": "inv"}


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
        self.leaves = {}
        self.roots = {}
        for cell in cells:
            combinational = cell["type"] in functions
            for pin, nets in cell["pins"].items():
                direction = cell["directions"].get(pin)
                for index, net in enumerate(nets):
                    name = bit_name(cell["name"], pin, len(nets), index)
                    if direction == "output":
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

    def values(self, seed):
        mask = (1 << WORDS) - 1
        memo = {"0": 0, "1": mask, "x": 0, "z": 0}
        compiled = {}
        for net, leaf in self.leaves.items():
            memo[net] = random.Random(f"{seed}:{leaf}").getrandbits(WORDS)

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

        return {root: value(net) for root, net in self.roots.items()}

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


def changed_roots(base, fix):
    changed = sorted(set(base.roots) ^ set(fix.roots))
    for seed in ("first", "second"):
        base_values, fix_values = base.values(seed), fix.values(seed)
        changed += [root for root in base_values if root in fix_values and base_values[root] != fix_values[root]]
    return sorted(set(changed))


# the cone of the changed pins as a small module, mapped by ABC onto the spare kinds
def map_cone(fix, roots, work):
    leaves, gates, seen = set(), [], set()
    for root in roots:
        cone_gates, cone_leaves = fix.cone(fix.roots[root])
        leaves |= cone_leaves
        for gate in cone_gates:
            if gate[2] not in seen:
                seen.add(gate[2])
                gates.append(gate)
    names = {net: f"leaf_{index}" for index, net in enumerate(sorted(leaves))}
    for gate in gates:
        names[gate[2]] = f"node_{gate[2]}"
    names.update({"0": "1'b0", "1": "1'b1", "x": "1'b0", "z": "1'b0"})
    outputs = {root: f"root_{index}" for index, root in enumerate(roots)}
    lines = ["module eco_cone (" + ", ".join([f"input {names[net]}" for net in sorted(leaves)] +
                                              [f"output {name}" for name in outputs.values()]) + ");"]
    for cell, pin, net in gates:
        expression = fix.functions[cell["type"]][pin]
        if expression in ("0", "1"):
            lines.append(f"  wire {names[net]} = 1'b{expression};")
            continue
        inputs = {name: names[nets[0]] for name, nets in cell["pins"].items() if cell["directions"][name] == "input"}
        expression = re.sub(r"\b\w+\b", lambda match: inputs.get(match.group(0), match.group(0)), expression)
        lines.append(f"  wire {names[net]} = {expression.replace('!', '~').replace('*', '&').replace('+', '|')};")
    for root, name in outputs.items():
        lines.append(f"  assign {name} = {names[fix.roots[root]]};")
    lines.append("endmodule")
    with open(f"{work}/cone.v", "w") as out:
        out.write("\n".join(lines) + "\n")

    mapped = f"{work}/cone_mapped.json"
    run(["yosys", "-q", "-p", f"read_verilog {work}/cone.v; hierarchy -top eco_cone; proc; opt; techmap; opt; "
         f"abc -g cmos2; opt_clean -purge; stat; write_verilog -noattr {work}/cone_mapped.v; write_json {mapped}"],
        f"{work}/cone_map.log")
    module = json.load(open(mapped))["modules"]["eco_cone"]
    port_of = {}
    for port, data in module["ports"].items():
        for bit in data["bits"]:
            port_of.setdefault(bit, port)
    leaf_names = {f"leaf_{index}": fix.leaves[net] for index, net in enumerate(sorted(leaves))}
    root_names = {name: root for root, name in outputs.items()}

    def signal(bit):
        if isinstance(bit, str):
            return f"const:{bit}"
        port = port_of.get(bit)
        if port in leaf_names:
            leaf = leaf_names[port]
            return leaf if leaf.startswith("port:") else f"leaf:{leaf}"
        return f"node:{bit}"

    plan_gates = []
    for name, cell in sorted(module["cells"].items()):
        kind = SPARE_KINDS.get(cell["type"])
        if kind is None:
            sys.exit(f"eco_fix: ABC gave {cell['type']}, which no spare cell provides")
        inputs = [signal(cell["connections"][pin][0]) for pin in ("A", "B") if pin in cell["connections"]]
        plan_gates.append((kind, inputs, signal(cell["connections"]["Y"][0])))
    plan_roots = []
    for port, data in module["ports"].items():
        if port in root_names:
            plan_roots.append((root_names[port], signal(data["bits"][0])))

    # gates that feed the same roots form one cone, built from one spare group near its flops
    driver = {output: index for index, (_, _, output) in enumerate(plan_gates)}
    owner = list(range(len(plan_gates)))

    def find(index):
        while owner[index] != index:
            index = owner[index]
        return index

    for index, (_, inputs, _) in enumerate(plan_gates):
        for source in inputs:
            if source in driver:
                owner[find(driver[source])] = find(index)
    cones = {}
    for index in range(len(plan_gates)):
        cones.setdefault(find(index), len(cones))
    plan_gates = [(str(cones[find(index)]), kind, inputs, output)
                  for index, (kind, inputs, output) in enumerate(plan_gates)]
    return gates, plan_gates, plan_roots


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, (list, tuple)) else "{" + item + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--orfs", required=True)
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--plan-only", action="store_true")
    parser.add_argument("--results", help="results folder of the top, for a plan from other netlists")
    parser.add_argument("--top", default="dpdcap_top")
    args = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    results = args.results or f"{project}/build/flow/results/ihp-sg13g2/dpdcap_top"
    work = f"{project}/build/flow/eco/top_fix" if args.results is None else f"{args.results}/eco_fix"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    env = dict(os.environ)
    env.setdefault("RCX_RULES", f"{env['FLOW_HOME']}/platforms/ihp-sg13g2/rcx_patterns.rules")

    # changed registers, by random simulation of every register's inputs in both netlists
    functions = {}
    for library in args.libraries:
        functions.update(liberty_functions(library))
    base = Design(*read_netlist(f"{results}/base/1_2_yosys.v", args.libraries, args.top, work, "base"), functions)
    fix = Design(*read_netlist(f"{results}/fix/1_2_yosys.v", args.libraries, args.top, work, "fix"), functions)
    roots = changed_roots(base, fix)
    report = [f"registers and outputs compared: {len(base.roots)} released, {len(fix.roots)} fixed",
              f"changed: {' '.join(roots) if roots else 'none'}"]
    if not roots:
        sys.exit("eco_fix: the fixed synthesis changes no register, nothing to build")
    unmatched = [root for root in roots if root not in base.roots or root not in fix.roots or root.startswith("port:")]
    if unmatched:
        sys.exit(f"eco_fix: changed pins that are not register or macro inputs of both netlists: {' '.join(unmatched)}")

    gates, plan_gates, plan_roots = map_cone(fix, roots, work)
    report.append(f"cone in the fixed synthesis: {len(gates)} gates, "
                  + " ".join(sorted(f"{cell['name']}({cell['type']})" for cell, _, _ in gates)))
    report.append(f"cone mapped for the spares: {len(plan_gates)} gates")
    for cone, kind, inputs, output in plan_gates:
        report.append(f"  cone {cone}: {kind} {' '.join(inputs)} -> {output}")
    for root, source in plan_roots:
        report.append(f"  {root} <- {source}")
    with open(f"{work}/plan.tcl", "w") as out:
        out.write(f"set ::fix_gates {tcl_list(plan_gates)}\n")
        out.write(f"set ::fix_roots {tcl_list(plan_roots)}\n")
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

    # timing of the patched top as sign-off reads it, before the final report
    patched = f"{fixed}/6_1_fill.odb"
    released = f"{results}/base/6_final.odb"
    before = eco.measure(project, "top", released, eco.extract(project, released, f"{work}/before.spef", work, env),
                         work, "before", env, [])
    after = eco.measure(project, "top", patched, eco.extract(project, patched, f"{work}/after.spef", work, env),
                        work, "after", env, [])
    report += ["", "released top:"] + eco.table(before, []) + ["", "patched top:"] + eco.table(after, [])
    problems = [f"{mode} {corner}: setup {figures['setup']:+.3f}, hold {figures['hold']:+.3f}"
                for (corner, mode), figures in sorted(after.items()) if figures["setup"] < 0 or figures["hold"] < 0]
    report += [""] + (["still failing:"] + ["  " + line for line in problems] if problems else ["no slack misses"])
    with open(f"{work}/eco_fix_report.txt", "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        sys.exit("eco_fix: the patched top misses timing")


if __name__ == "__main__":
    main()
