#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

CHECK_TEMPLATE = "check_slews"
CHECK_TYPES = {
    "setup_rising": ("max", "rise"), "setup_falling": ("max", "fall"),
    "hold_rising": ("min", "rise"), "hold_falling": ("min", "fall"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
# the model prints five decimals
MODEL_TOLERANCE = 0.0005


def arguments():
    parser = argparse.ArgumentParser(description="Writes the final timing view of a level from write_timing_model's "
                                                 "Liberty and the tables measured in the same session.")
    commands = parser.add_subparsers(dest="command", required=True)
    loads = commands.add_parser("loads", help="the external loads at which each output is measured")
    loads.add_argument("--model", required=True, help="Liberty written by write_timing_model")
    loads.add_argument("--out", required=True)
    write = commands.add_parser("write", help="the final Liberty")
    write.add_argument("--model", required=True, help="Liberty written by write_timing_model")
    write.add_argument("--loads", required=True, help="file written by the loads command")
    write.add_argument("--outputs", required=True, help="clock to output measured by view_tables.tcl")
    write.add_argument("--checks", required=True, help="check margins measured by view_tables.tcl")
    write.add_argument("--drivers", required=True, help="lines of output port, driving cell and pin")
    write.add_argument("--libraries", nargs="+", required=True, help="Liberty files of the corner")
    write.add_argument("--out", required=True)
    return parser.parse_args()


def blocks(text, keyword):
    """(name, start, end) of every group keyword("name") { ... }, braces included."""
    for match in re.finditer(keyword + r'\("([^"]*)"\)\s*\{', text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), position + 1
                    break
        else:
            raise ValueError(f"{keyword} {match.group(1)} is not closed")


def timing_groups(pin):
    return re.finditer(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", pin)


def numbers(text):
    return [float(word) for word in re.split(r"[\s,\\]+", text.replace('"', " ")) if word]


def output_pins(text):
    for name, start, end in blocks(text, "pin"):
        if re.search(r"direction\s*:\s*output\s*;", text[start:end]):
            yield name, start, end


def model_loads(text):
    """{output: (pin capacitance, table index)} from the model's clock to output tables."""
    found = {}
    for name, start, end in output_pins(text):
        pin = text[start:end]
        capacitance = re.search(r"\bcapacitance\s*:\s*([-0-9.eE+]+)\s*;", pin)
        indexes = {tuple(numbers(index)) for index in re.findall(r'index_1\(("[^"]*")\)', pin)}
        if not capacitance or len(indexes) > 1:
            raise ValueError(f"output {name} has no capacitance or more than one load index")
        found[name] = (float(capacitance.group(1)), list(indexes.pop()) if indexes else [])
    return found


def bilinear(rows, columns, table, row, column):
    values = [interpolate(columns, line, column) for line in table]
    return interpolate(rows, values, row)


def read_checks(path):
    """The slew index, {(pin, related, edge, side, rf): value} for the plain arcs, the tables, whose rows
    are clock slews and whose columns are input slews, shifted for the drivers at the pins, and
    {(label, port, rf): (early, late, slew)} of each driver's delay into its pin taken as lumped."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("slews "):
        raise ValueError(f"{path}: no slews line")
    slews = [float(word) for word in lines[0].split()[1:]]
    if len(slews) < 2:
        raise ValueError(f"{path}: fewer than two slews")
    plain = {}
    driven = {}
    lumped = {}
    points = collections.defaultdict(dict)
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        label = words[0] if words else ""
        if label in ("plain", "driven") and len(words) == 7:
            key = tuple(word.strip("{}") for word in words[1:6])
            (plain if label == "plain" else driven)[key] = float(words[6])
        elif label == "table" and len(words) == 9:
            key = tuple(word.strip("{}") for word in words[3:8])
            points[key][(float(words[1]), float(words[2]))] = float(words[8])
        elif label == "lumped" and len(words) == 7 and words[1] in ("nominal", "derated"):
            lumped[(words[1], words[2].strip("{}"), words[3])] = tuple(float(word) for word in words[4:])
        else:
            raise ValueError(f"{path} line {number}: unparsed '{line}'")
    tables = {}
    unshifted = set()
    for key, values in points.items():
        pin, related, edge, side, rf = key
        if len(values) != len(slews) ** 2:
            raise ValueError(f"{path}: {' '.join(key)} is not measured at every pair of slews")
        clock = lumped.get(("derated", related, edge))
        data = lumped.get(("derated", pin, rf))
        if key not in driven or not clock or not data:
            unshifted.add(key)
            continue
        table = [[values[(clock_slew, data_slew)] for data_slew in slews] for clock_slew in slews]
        # the parent adds each driver's delay into its lumped pin, the clock's early for setup and late
        # for hold, the data's the other way round
        ideal = bilinear(slews, slews, table, clock[2], data[2])
        if side == "max":
            target = driven[key] - data[1] + clock[0]
        else:
            target = driven[key] + data[0] - clock[1]
        tables[key] = [[value + target - ideal for value in line] for line in table]
    odd = set(plain) ^ set(tables) ^ unshifted
    if odd:
        raise ValueError(f"{path}: {len(odd)} arcs measured plain or tabled only, such as {sorted(odd)[0]}")
    return slews, plain, tables, lumped, unshifted


def read_outputs(path, loads, lumped):
    """{(port, related, edge, rf): (delays, slews)} over the port's load points, the delays shifted by the
    difference that the driver at the clock pin makes at the first point."""
    points = collections.defaultdict(dict)
    driven = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 8 or words[0] not in ("plain", "driven"):
            raise ValueError(f"{path} line {number}: unparsed '{line}'")
        key = (words[1].strip("{}"), words[2], words[3], words[4])
        if words[0] == "plain":
            points[key][int(words[5])] = (float(words[6]), float(words[7]))
        elif words[5] == "0":
            driven[key] = float(words[6])
    found = {}
    for key, values in points.items():
        count = len(loads[key[0]][1])
        if sorted(values) != list(range(count)):
            raise ValueError(f"{path}: {' '.join(key)} is not measured at every load")
        clock = lumped.get(("nominal", key[1], key[2]))
        if key not in driven or not clock:
            raise ValueError(f"{path}: {' '.join(key)} is not measured behind the clock's driver")
        shift = driven[key] - values[0][0] - clock[1]
        found[key] = ([values[point][0] + shift for point in range(count)],
                      [values[point][1] for point in range(count)], values[0][0])
    return found


def read_limits(paths, cells):
    """{(cell, pin): (max capacitance, max transition)} of the named cells, library defaults filling in."""
    found = {}
    for path in paths:
        defaults = {}
        pins = {}
        cell = pin = None
        depth = 0
        for line in Path(path).read_text(errors="replace").splitlines():
            stripped = line.strip()
            group = re.match(r'(cell|pin)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', stripped)
            if group and group.group(1) == "cell" and depth == 1:
                cell = group.group(2) if group.group(2) in cells else None
            elif group and group.group(1) == "pin" and depth == 2 and cell:
                pin = group.group(2)
                pins.setdefault((cell, pin), {})
            attribute = re.match(r"(default_)?(max_capacitance|max_transition)\s*:\s*([-0-9.eE+]+)\s*;", stripped)
            if attribute and attribute.group(1) and depth == 1:
                defaults[attribute.group(2)] = float(attribute.group(3))
            elif attribute and not attribute.group(1) and depth == 3 and cell and pin:
                pins[(cell, pin)][attribute.group(2)] = float(attribute.group(3))
            depth += line.count("{") - line.count("}")
            if depth < 3:
                pin = None
            if depth < 2:
                cell = None
        for key, values in pins.items():
            limits = [values.get(name, defaults.get(name)) for name in ("max_capacitance", "max_transition")]
            if None in limits:
                raise ValueError(f"{path}: {key[0]}/{key[1]} has no capacitance or transition limit, nor a default")
            found[key] = tuple(limits)
    return found


def interpolate(index, values, load):
    for left in range(len(index) - 1):
        if load <= index[left + 1] or left == len(index) - 2:
            share = (load - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])


def row(values):
    return ", ".join(f"{value:.5f}" for value in values)


def replace_table(group, name, index, rows, template):
    """The table name(...) { ... } in group, given a new template, index and values."""
    match = re.search(rf"\b{name}\(\w+\)\s*\{{[^{{}}]*\}}", group)
    if not match:
        raise ValueError(f"no {name} table")
    indent = group[:match.start()].rsplit("\n", 1)[-1]
    lines = [f"{name}({template[0]}) {{"]
    for axis, values in enumerate(index, 1):
        lines.append(f'{indent}  index_{axis}("{", ".join(f"{value:g}" for value in values)}");')
    if len(rows) == 1:
        lines.append(f'{indent}  values("{row(rows[0])}");')
    else:
        lines.append(f"{indent}  values( \\")
        lines.append(", \\\n".join(f'{indent}    "{row(values)}"' for values in rows) + " \\")
        lines.append(f"{indent}  );")
    lines.append(f"{indent}}}")
    return group[:match.start()] + "\n".join(lines) + group[match.end():], match.group(0)


def model_checks(text):
    """{(pin, related, edge, side, rf): [scalar of each copy]} of the model's setup and hold arcs."""
    found = collections.defaultdict(list)
    for name, start, end in blocks(text, "pin"):
        for group in timing_groups(text[start:end]):
            group = group.group(0)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not related or not kind or kind.group(1) not in CHECK_TYPES:
                continue
            side, edge = CHECK_TYPES[kind.group(1)]
            for rf in ("rise", "fall"):
                table = re.search(rf"{rf}_constraint\(scalar\)\s*\{{\s*values\(([^)]*)\)", group)
                if table:
                    found[(name, related.group(1), edge, side, rf)].append(numbers(table.group(1))[0])
    return found


def rewrite_pin(name, pin, slews, plain, tables, loads, outputs, used):
    def timing(match):
        group = match.group(0)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        kind = kind.group(1) if kind else "combinational"
        if not related:
            return group
        related = related.group(1)
        if kind in CHECK_TYPES:
            side, edge = CHECK_TYPES[kind]
            for rf in ("rise", "fall"):
                key = (name, related, edge, side, rf)
                if f"{rf}_constraint" not in group:
                    continue
                if key not in tables:
                    continue
                group, old = replace_table(group, f"{rf}_constraint", [slews, slews], tables[key], [CHECK_TEMPLATE])
                scalar = numbers(re.search(r'values\(([^)]*)\)', old).group(1))
                if len(scalar) != 1:
                    raise ValueError(f"{' '.join(key)} is not a scalar in the model")
                used["checks"][key].append(scalar[0])
        elif kind in EDGE_TYPES:
            edge = EDGE_TYPES[kind]
            capacitance, external = loads[name]
            index = [capacitance + load for load in external]
            for rf in ("rise", "fall"):
                key = (name, related, edge, rf)
                if f"cell_{rf}" not in group:
                    continue
                if key not in outputs:
                    raise ValueError(f"no measured clock to output for {' '.join(key)}")
                delays, transitions, plain_delay = outputs[key]
                template = re.search(rf"cell_{rf}\((\w+)\)", group).group(1)
                group, old = replace_table(group, f"cell_{rf}", [index], [delays], [template])
                old_index = numbers(re.search(r'index_1\(([^)]*)\)', old).group(1))
                old_values = numbers(re.search(r'values\(([^)]*)\)', old).group(1))
                group, _ = replace_table(group, f"{rf}_transition", [index], [transitions], [template])
                used["outputs"][key].append(interpolate(old_index, old_values, capacitance) - plain_delay)
        return group

    return re.sub(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", timing, pin)


def write_loads(options):
    text = Path(options.model).read_text()
    with open(options.out, "w") as stream:
        for name, (_, index) in sorted(model_loads(text).items()):
            stream.write(f"{{{name}}} {' '.join(f'{load - index[0]:.6g}' for load in index)}\n")
    return 0


def write_view(options):
    text = Path(options.model).read_text()
    loads = model_loads(text)
    slews, plain, tables, lumped, unshifted = read_checks(options.checks)
    outputs = read_outputs(options.outputs, loads, lumped)
    drivers = {}
    for line in Path(options.drivers).read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"{options.drivers}: unparsed '{line}'")
        drivers[words[0]] = (words[1], words[2])
    limits = read_limits(options.libraries, {cell for cell, _ in drivers.values()})

    # Arcs whose margin is not the period less the required time (those of the reset ports, bounded by
    # set_max_delay) are kept as the model wrote them, without derates.
    kept = []
    for key, values in model_checks(text).items():
        if key not in plain or abs(max(values) - plain[key]) > MODEL_TOLERANCE:
            kept.append(key)
            tables.pop(key, None)
    kept_ports = sorted({key[0] for key in kept})
    lost = sorted(unshifted - set(kept))
    if lost:
        raise ValueError(f"{len(lost)} check arcs are not measured behind the drivers, such as {' '.join(lost[0])}")

    # check template beside the model's own
    first = re.search(r"\n([ \t]*)lu_table_template\(", text)
    if not first:
        raise ValueError(f"{options.model}: no lu_table_template")
    indent = first.group(1)
    index = ", ".join(f"{slew:g}" for slew in slews)
    template = (f"\n{indent}lu_table_template({CHECK_TEMPLATE}) {{\n"
                f"{indent}  variable_1 : related_pin_transition;\n"
                f"{indent}  variable_2 : constrained_pin_transition;\n"
                f'{indent}  index_1("{index}");\n'
                f'{indent}  index_2("{index}");\n'
                f"{indent}}}")
    text = text[:first.start()] + template + text[first.start():]

    # pins, from the end so that the earlier offsets hold
    used = {"checks": collections.defaultdict(list), "outputs": collections.defaultdict(list)}
    limited = 0
    for name, start, end in reversed(list(blocks(text, "pin"))):
        pin = text[start:end]
        if re.search(r"direction\s*:\s*output\s*;", pin):
            if name not in drivers:
                raise ValueError(f"output {name} has no driver in {options.drivers}")
            cell, cell_pin = drivers[name]
            if (cell, cell_pin) not in limits:
                raise ValueError(f"{cell}/{cell_pin}, the driver of {name}, is in none of the corner's Liberty files")
            capacitance, transition = limits[(cell, cell_pin)]
            pin = re.sub(r"(\n([ \t]*)direction\s*:\s*output\s*;)",
                         rf"\1\n\g<2>max_capacitance : {capacitance:g};\n\g<2>max_transition : {transition:g};", pin, 1)
            limited += 1
        pin = rewrite_pin(name, pin, slews, plain, tables, loads, outputs, used)
        text = text[:start] + pin + text[end:]

    # every table must replace an arc of the model that it reproduces without derates and at zero slew
    for kind, measured in (("checks", tables), ("outputs", outputs)):
        unused = sorted(set(measured) - set(used[kind]))
        if unused:
            raise ValueError(f"{len(unused)} measured {kind} have no arc in the model, such as {' '.join(unused[0])}")
    for key, differences in used["outputs"].items():
        if max(abs(difference) for difference in differences) > 2 * MODEL_TOLERANCE:
            raise ValueError(f"{' '.join(key)}: the model differs from the measured clock to output at its own load "
                             f"by {max(differences, key=abs):.5f} ns")
    if limited != len(drivers):
        raise ValueError(f"{options.drivers} lists {len(drivers)} outputs, the model has {limited}")

    Path(options.out).write_text(text)
    print(f"views liberty: {len(used['checks'])} check arcs on {len(slews)} by {len(slews)} slews, "
          f"{len(used['outputs'])} clock to output arcs measured at the port, {limited} outputs with their "
          f"drivers' limits, {options.out}")
    if kept:
        print(f"views liberty: {len(kept)} check arcs kept as the model wrote them, because their margin is not the "
              f"period less the required time, on {', '.join(kept_ports)}")
    return 0


def main():
    options = arguments()
    try:
        return write_loads(options) if options.command == "loads" else write_view(options)
    except (OSError, ValueError) as error:
        print(f"views liberty: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
