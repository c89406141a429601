#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

import views_liberty as liberty

TEMPLATE = "clock_output_slews"
EDGE_TYPES = liberty.EDGE_TYPES


def arguments():
    parser = argparse.ArgumentParser(description="Gives the clock-to-output arcs of a timing view a clock slew axis, "
                                                 "from the tables measured by clock_slew_tables.tcl.")
    parser.add_argument("--liberty", required=True, help="view written by views_liberty.py, rewritten in place")
    parser.add_argument("--slews", required=True, help="clock to output at each clock slew and load point")
    parser.add_argument("--outputs", required=True, help="the abstract session's clock to output")
    parser.add_argument("--checks", required=True, help="the abstract session's check margins and lumped drivers")
    parser.add_argument("--loads", required=True, help="external load points of each output")
    return parser.parse_args()


def read_loads(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words:
            found[words[0].strip("{}")] = [float(word) for word in words[1:]]
    return found


def read_slews(path, slews, loads):
    """{(port, related, edge, rf): {(clock slew, point): (delay, transition)}}, every pair present."""
    points = collections.defaultdict(dict)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 9 or words[0] != "table":
            raise ValueError(f"{path} line {number}: unparsed '{line}'")
        key = (words[2].strip("{}"), words[3], words[4], words[5])
        points[key][(float(words[1]), int(words[6]))] = (float(words[7]), float(words[8]))
    for key, values in points.items():
        wanted = {(slew, point) for slew in [0.0] + slews for point in range(len(loads[key[0]]))}
        if set(values) != wanted:
            raise ValueError(f"{path}: {' '.join(key)} is not measured at every clock slew and load point")
    return points


def read_outputs(path):
    """The abstract session's plain clock to output {key: {point: delay}} and the driven one at the first
    point {key: delay}."""
    plain = collections.defaultdict(dict)
    driven = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 8 or words[0] not in ("plain", "driven"):
            raise ValueError(f"{path} line {number}: unparsed '{line}'")
        key = (words[1].strip("{}"), words[2], words[3], words[4])
        if words[0] == "plain":
            plain[key][int(words[5])] = float(words[6])
        elif words[5] == "0":
            driven[key] = float(words[6])
    return plain, driven


def tables(measured, slews, plain, driven, lumped):
    """{key: (delays, transitions)}, rows over the clock slews and columns over the load points, the
    delays shifted by the difference that the driver at the clock port makes at the first point, and
    the range of those shifts."""
    if set(measured) != set(plain):
        odd = sorted(set(measured) ^ set(plain))
        raise ValueError(f"{len(odd)} clock-to-output arcs are measured in one session only, such as {' '.join(odd[0])}")
    found = {}
    shifts = []
    for key, values in measured.items():
        count = len(plain[key])
        for point in range(count):
            difference = values[(0.0, point)][0] - plain[key][point]
            if abs(difference) > liberty.MODEL_TOLERANCE:
                raise ValueError(f"{' '.join(key)} at load point {point}: {difference:+.5f} ns from the abstract "
                                 f"session's clock to output at zero clock slew")
        clock = lumped.get(("nominal", key[1], key[2]))
        if key not in driven or not clock:
            raise ValueError(f"{' '.join(key)} is not measured behind the clock's driver")
        # the parent adds the driver's delay into the lumped pin and reads the table at the slew that the
        # driver gives there
        first = [values[(slew, 0)][0] for slew in slews]
        shift = driven[key] - clock[1] - liberty.interpolate(slews, first, clock[2])
        shifts.append(shift)
        delays = [[values[(slew, point)][0] + shift for point in range(count)] for slew in slews]
        transitions = [[values[(slew, point)][1] for point in range(count)] for slew in slews]
        found[key] = (delays, transitions)
    return found, (min(shifts), max(shifts))


def rewrite_pin(name, pin, slews, index, measured, used):
    def timing(match):
        group = match.group(0)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if not related or not kind or kind.group(1) not in EDGE_TYPES:
            return group
        for rf in ("rise", "fall"):
            key = (name, related.group(1), EDGE_TYPES[kind.group(1)], rf)
            if f"cell_{rf}" not in group:
                continue
            if key not in measured:
                raise ValueError(f"no clock to output measured over the clock slews for {' '.join(key)}")
            delays, transitions = measured[key]
            group, _ = liberty.replace_table(group, f"cell_{rf}", [slews, index], delays, [TEMPLATE])
            group, _ = liberty.replace_table(group, f"{rf}_transition", [slews, index], transitions, [TEMPLATE])
            used.add(key)
        return group

    return re.sub(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", timing, pin)


def main():
    options = arguments()
    try:
        text = Path(options.liberty).read_text()
        if f"lu_table_template({TEMPLATE})" in text:
            raise ValueError(f"{options.liberty} has clock slew tables already, so the abstract session must run first")
        slews, _, _, lumped, _ = liberty.read_checks(options.checks)
        loads = read_loads(options.loads)
        plain, driven = read_outputs(options.outputs)
        measured, shifts = tables(read_slews(options.slews, slews, loads), slews, plain, driven, lumped)

        # the template beside the model's own
        first = re.search(r"\n([ \t]*)lu_table_template\(", text)
        if not first:
            raise ValueError(f"{options.liberty}: no lu_table_template")
        indent = first.group(1)
        template = (f"\n{indent}lu_table_template({TEMPLATE}) {{\n"
                    f"{indent}  variable_1 : input_net_transition;\n"
                    f"{indent}  variable_2 : total_output_net_capacitance;\n"
                    f'{indent}  index_1("{", ".join(f"{slew:g}" for slew in slews)}");\n'
                    f"{indent}}}")
        text = text[:first.start()] + template + text[first.start():]

        # the load index of each output is its pin capacitance plus the external load
        used = set()
        for name, start, end in reversed(list(liberty.output_pins(text))):
            pin = text[start:end]
            capacitance = re.search(r"\bcapacitance\s*:\s*([-0-9.eE+]+)\s*;", pin)
            if name not in loads or not capacitance:
                raise ValueError(f"output {name} has no load points or no capacitance")
            index = [float(capacitance.group(1)) + load for load in loads[name]]
            text = text[:start] + rewrite_pin(name, pin, slews, index, measured, used) + text[end:]
        unused = sorted(set(measured) - used)
        if unused:
            raise ValueError(f"{len(unused)} measured arcs have no clock-to-output table, such as {' '.join(unused[0])}")
        Path(options.liberty).write_text(text)
    except (OSError, ValueError) as error:
        print(f"views clock slews: {error}", file=sys.stderr)
        return 1
    print(f"views clock slews: {len(used)} clock to output arcs on {len(slews)} clock slews by their load points, "
          f"shifted by {shifts[0]:+.4f} to {shifts[1]:+.4f} ns for the clock ports' drivers, {options.liberty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
