#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import flat_timing

PROJECT = Path(__file__).resolve().parent.parent
LEVELS = ["channel", "top"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["wide", "narrow", "shift"]
SESSION_TIMEOUT = 3600

# every arc is compared at the model's own table points, so no interpolation error enters, and
# 0.05 ns is the hold uncertainty, the least margin that the top keeps at a partition port
TOLERANCE = 0.050
# the channel's inputs in the top against flat timing, the whole of the model's error as sign-off sees
# it; its outputs are held to the tolerance of the clock-to-output arcs
BOUNDARY_TOLERANCE = 0.020
# The setup and hold tables allow for the shielding of a pin's net behind a buffer or a register of
# the top. A lockup latch drives five scan inputs of each channel straight over a long route, where the
# shielding is larger (0.056 ns at the slow corner in shift, with over 15 ns of slack), so those inputs
# are held to a wider bound.
WEAK_DRIVERS = ("sg13g2_dllrq",)
WEAK_DRIVER_TOLERANCE = 0.100
# the top's own Liberty is what the chip times the block with, so it is held to the bound of the channel
# pins in the top
TOP_TOLERANCE = 0.020

CLASSES = {
    "late": "clock to output, late",
    "early": "clock to output, early",
}


def arguments():
    parser = argparse.ArgumentParser(description="Loads the hand-off views of dpdcap_channel and dpdcap_top as an "
                                                 "integrator would, compares the channel's Liberty with its own timing "
                                                 "and the top's Liberty with flat timing.")
    parser.add_argument("views", help="the views folder, with dpdcap_channel/ and dpdcap_top/")
    parser.add_argument("--out", default=str(PROJECT / "build/views_check"))
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--arcs-only", action="store_true", help="compare the channel's Liberty, and load nothing else")
    parser.add_argument("--pins", nargs="+", default=["*"], help="compare only the arcs of these channel ports")
    parser.add_argument("--flat", default=str(PROJECT / "build/flat_timing"),
                        help="flat timing folder with the slack at every channel pin (make flat-timing)")
    parser.add_argument("--top-model-only", action="store_true",
                        help="compare the top's Liberty with flat timing, and load nothing else")
    parser.add_argument("--flat-arcs", help="take the flat timing of the top's table points from this folder, "
                                            "written by an earlier run of this check, instead of timing them")
    # the flat design of flat_timing.py unless told otherwise
    flat_defaults = flat_timing.arguments([])
    for name in ("top_netlist", "channel_netlist", "top_spef", "channel_spef"):
        parser.add_argument(f"--{name.replace('_', '-')}", default=getattr(flat_defaults, name))
    return parser.parse_args()


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(tokens, index, kind, args):
    group = {"kind": kind, "args": args, "attributes": {}, "complex": collections.defaultdict(list), "groups": []}
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return group, index + 1
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            group["attributes"][name] = unquote(tokens[index + 2])
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            close = tokens.index(")", index + 2)
            values = [unquote(token) for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = parse_group(tokens, index + 1, name, values)
                group["groups"].append(child)
            else:
                group["complex"][name].append(values)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unparsed Liberty statement at '{' '.join(tokens[index:index + 4])}'")
    if kind != "file":
        raise ValueError(f"Liberty group {kind}({','.join(args)}) is not closed")
    return group, index


def read_library(path, cell_name):
    """The library group and the named cell of a Liberty file."""
    root, _ = parse_group(liberty_tokens(Path(path).read_text()), 0, "file", [])
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    if library["attributes"].get("time_unit") != "1ns":
        raise ValueError(f"{path}: time unit {library['attributes'].get('time_unit')}, expected 1ns")
    if library["complex"].get("capacitive_load_unit") not in ([["1", "pF"]], [["1", "pf"]]):
        raise ValueError(f"{path}: capacitive load unit {library['complex'].get('capacitive_load_unit')}, expected 1 pF")
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell {cell_name}, found {len(cells)}")
    return library, cells[0]


def read_liberty(path, cell_name):
    library, cell = read_library(path, cell_name)
    templates = {}
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            variables = [group["attributes"].get(f"variable_{axis}") for axis in (1, 2, 3)]
            templates[group["args"][0]] = [variable for variable in variables if variable]
    return cell, templates


def pins_of(group):
    for child in group["groups"]:
        if child["kind"] == "pin":
            yield child["args"][0], child
        elif child["kind"] in ("bus", "bundle"):
            yield from pins_of(child)


def table_of(group, templates):
    template = group["args"][0] if group["args"] else "scalar"
    values = [float(number) for row in group["complex"].get("values", [[]])[0] for number in row.split(",")]
    if template == "scalar":
        return None, values
    variables = templates.get(template)
    if variables is None:
        raise ValueError(f"table template {template} is not defined")
    if variables != ["total_output_net_capacitance"]:
        raise ValueError(f"table template {template} has the axes {variables}, which this check does not compare")
    own_index = group["complex"].get("index_1")
    if own_index is None:
        raise ValueError(f"table on template {template} has no index_1")
    index = [float(number) for row in own_index[0] for number in row.split(",")]
    if len(index) != len(values):
        raise ValueError(f"table on template {template} has {len(index)} loads and {len(values)} values")
    return index, values


CHECK_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}


def liberty_arcs(path):
    """{(class, pin, data edge, clock edge): [(loads or None, values)]}, a list entry for each timing group,
    {pin: (capacitance, max capacitance)} of the outputs, and the arcs that this check does not compare.
    The setup and hold arcs are left to the comparison of the top against flat timing."""
    cell, templates = read_liberty(path, "dpdcap_channel")
    arcs = collections.defaultdict(list)
    ranges = {}
    uncompared = []
    pins = list(pins_of(cell))
    clocks = {name for name, pin in pins if pin["attributes"].get("clock") == "true"}
    for name, pin in pins:
        if pin["attributes"].get("direction") == "output":
            limit = pin["attributes"].get("max_capacitance")
            if limit is None:
                uncompared.append(f"{name} declares no max_capacitance")
                continue
            ranges[name] = (float(pin["attributes"].get("capacitance", "0")), float(limit))
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            timing_type = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin")
            if related not in clocks:
                uncompared.append(f"{name} {timing_type} from {related}, which is not a clock pin")
                continue
            tables = {group["kind"]: group for group in timing["groups"]}
            if timing_type in CHECK_TYPES:
                continue
            elif timing_type in EDGE_TYPES:
                clock_edge = EDGE_TYPES[timing_type]
                for table_name, data_edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_name in tables:
                        index, values = table_of(tables[table_name], templates)
                        if index is None:
                            index = [None] * len(values)
                        for kind in ("late", "early"):
                            arcs[(kind, name, data_edge, clock_edge)].append((index, values))
            else:
                uncompared.append(f"{name} {timing_type} from {related}")
    return arcs, ranges, uncompared


def in_range(load, pin_range):
    """The external load at which a parent's total load is this table point, or None outside the range
    that the pin's own capacitance and its driver's limit allow."""
    capacitance, limit = pin_range
    if load is None or load < capacitance - 1e-9 or load > limit + 1e-9:
        return None
    return max(load - capacitance, 0.0)


# sessions

def macros_of(netlist):
    found = set()
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*(RM_IHPSG13_\w+)\s", line)
            if match:
                found.add(match.group(1))
    return sorted(found)


def run_session(options, task, level, corner, mode, macros, loads=None):
    out = Path(options.out)
    stem = out / (f"arcs_{corner}_{mode}" if task == "arcs" else f"{level}_{corner}_{mode}")
    environment = dict(os.environ,
                       VIEWS_TASK=task,
                       VIEWS_DIR=str(Path(options.views).resolve()),
                       VIEWS_LEVEL=level,
                       VIEWS_CORNER=corner,
                       VIEWS_MODE=mode,
                       VIEWS_STEM=str(stem),
                       VIEWS_MACROS=" ".join(macros))
    if loads:
        environment["VIEWS_LOADS"] = str(loads)
    for suffix in (".txt", ".arcs", ".boundary", ".unannotated.rpt", ".setup.rpt", ".hold.rpt"):
        Path(f"{stem}{suffix}").unlink(missing_ok=True)
    started = time.monotonic()
    with open(f"{stem}.log", "w") as log:
        try:
            process = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                      str(PROJECT / "scripts/views_check.tcl")],
                                     stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=SESSION_TIMEOUT)
            code = process.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        except OSError as error:
            code = f"not started ({error})"
    return {"code": code, "seconds": time.monotonic() - started, "stem": stem,
            "fields": read_summary(Path(f"{stem}.txt")), "warnings": read_warnings(Path(f"{stem}.log"))}


def read_summary(path):
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    if len(lines) != 1 or not lines[0].startswith("views_check "):
        return None
    fields = {}
    for token in lines[0].split()[1:]:
        key, equals, value = token.partition("=")
        if not equals:
            return None
        fields[key] = value
    return fields


def read_warnings(log):
    """{step: [warning lines]}, each line once."""
    found = collections.defaultdict(list)
    step = "start"
    if not log.exists():
        return found
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("views_check step "):
            step = line[len("views_check step "):].split()[0]
        elif re.match(r"\[WARNING|Warning:", line) and line not in found[step]:
            found[step].append(line)
    return found


def spef_masters(spef, names):
    """The master of each named instance as the SPEF's own connection section gives it."""
    index = {}
    masters = {}
    wanted = set(names)
    with open(spef, errors="replace") as stream:
        for line in stream:
            match = re.match(r"\*(\d+) (\S+)$", line)
            if match:
                if match.group(2) in wanted:
                    index[match.group(1)] = match.group(2)
                continue
            match = re.match(r"\*I \*?([^:\s]+):\S+ [IOB] .*\*D (\S+)", line)
            if match:
                instance = index.get(match.group(1), match.group(1))
                if instance in wanted:
                    masters[instance] = match.group(2)
    return masters


def judge_load(result, views, level):
    reasons = []
    notes = []
    fields = result["fields"]
    if result["code"] == "timeout":
        reasons.append(("time-out", f"time-out after {SESSION_TIMEOUT} s"))
    elif isinstance(result["code"], str):
        reasons.append(("not run", f"openroad {result['code']}"))
    if fields is None:
        return reasons + [("no summary", "no readable summary")], notes
    if fields.get("status") != "done":
        reasons.append(("error", f"error in step {fields.get('stage', 'unknown')} (see the session log)"))
    elif result["code"] != 0:
        reasons.append(("exit", f"exit {result['code']}"))
    warnings = result["warnings"]
    spef_lines = warnings.get("parasitics", [])
    missing = set()
    for line in spef_lines:
        match = re.search(r"(?:instance|net|pin) (\S+?)(?::\S+)? not found", line)
        if match:
            missing.add(match.group(1))
    if missing:
        masters = spef_masters(Path(views) / f"dpdcap_{level}/dpdcap_{level}_slow.spef", missing)
        kinds = collections.Counter(masters.get(name, "unknown") for name in missing)
        listing = ", ".join(f"{master} {count}" for master, count in kinds.most_common())
        limit = " (at least: the message limit was reached)" if any("message limit" in line for line in spef_lines) else ""
        reasons.append(("SPEF", f"the SPEF names {len(missing)} objects{limit} that the netlist lacks ({listing})"))
    others = [line for line in spef_lines if not re.search(r"not found|message limit", line)]
    if others:
        reasons.append(("SPEF warnings", f"{len(others)} other warnings while reading the SPEF, such as '{others[0]}'"))
    for step, lines in warnings.items():
        if step == "parasitics":
            continue
        if step.startswith("kit_"):
            notes.append(f"{level}: {len(lines)} warnings while reading the kit's {step[4:]} views, such as '{lines[0]}'")
        else:
            reasons.append((f"{step} warnings", f"{len(lines)} warnings in step {step}, such as '{lines[0]}'"))
    if fields.get("status") == "done":
        if fields.get("unannotated") != "0":
            reasons.append(("annotation", f"{fields.get('unannotated')} loaded drivers unannotated or partly annotated "
                                          f"(listed in {level}_CORNER_MODE.unannotated.rpt)"))
    return reasons, notes


# the channel pins in the top against flat timing

def read_boundary(path):
    """{(side, pin, rf): (slack or None when untimed, direction)}, the converter ports' arrivals under the
    direction port."""
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if (len(words) not in (5, 6) or words[0] not in ("max", "min") or words[2] not in ("rise", "fall")
                or words[4] not in ("input", "output", "port")):
            raise ValueError(f"{path} line {number}: unparsed '{line}'")
        try:
            slack = float(words[3])
        except ValueError:
            raise ValueError(f"{path} line {number}: unparsed slack '{words[3]}'")
        found[(words[0], words[1], words[2])] = (slack if abs(slack) < 1e20 else None, words[4],
                                                  words[5] if len(words) == 6 else None)
    if not found:
        raise ValueError(f"{path}: no pin")
    return found


def reference_offsets(model, flat):
    """{side: how much later the converter ports' budget arrives in the model's session than in flat
    timing}. In shift the budget counts from the mean register arrival, which the top's sessions take
    over the top's own registers and flat timing over the channels' too."""
    offsets = {}
    for side in ("max", "min"):
        differences = [model[key][0] - flat[key][0] for key in model
                       if key[0] == side and model[key][1] == "port" and key in flat and flat[key][0] is not None]
        if not differences:
            raise ValueError("no converter port arrival in both sessions")
        if max(differences) - min(differences) > 0.001:
            raise ValueError(f"the converter ports' {side} arrivals differ between the sessions by "
                             f"{min(differences):.3f} to {max(differences):.3f} ns, not by one offset")
        offsets[side] = sum(differences) / len(differences)
    return offsets


def compare_boundary(model_path, flat_path):
    model = read_boundary(model_path)
    flat = read_boundary(flat_path)
    offsets = reference_offsets(model, flat)
    rows = []
    one_sided = []
    for key in sorted(set(model) | set(flat)):
        if (model.get(key) or flat.get(key))[1] == "port":
            continue
        ours, direction, driver = model.get(key, (None, None, None))
        theirs, flat_direction, _ = flat.get(key, (None, None, None))
        direction = direction or flat_direction
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            one_sided.append(f"{key[1]} {key[2]} {'setup' if key[0] == 'max' else 'hold'} "
                             f"({'model' if theirs is None else 'flat'} only)")
            continue
        if "/cnv_" in key[1]:
            ours += offsets[key[0]] if key[0] == "max" else -offsets[key[0]]
        rows.append({"side": key[0], "pin": key[1], "edge": key[2], "model": ours, "flat": theirs,
                     "difference": ours - theirs, "direction": direction, "driver": driver,
                     "tolerance": TOLERANCE if direction == "output" else WEAK_DRIVER_TOLERANCE
                     if (driver or "").startswith(WEAK_DRIVERS) else BOUNDARY_TOLERANCE})
    return rows, one_sided, offsets


def boundary_report(compared):
    lines = [f"channel pins in the top: slack through the channel's model under the top's conditions against "
             f"flat timing, in ns",
             f"{'corner':6} {'mode':6} {'check':5} {'pins':9} {'count':>5} {'max |d|':>8} {'at':26} {'model':>8} "
             f"{'flat':>8} {'over':>5}  verdict"]
    failures = []
    converter = []
    shifted = []
    for (corner, mode), (rows, one_sided, offsets) in compared.items():
        if any(abs(offset) > 0.0005 for offset in offsets.values()):
            shifted.append(f"{corner} {mode} ({offsets['max']:+.3f} ns late, {offsets['min']:+.3f} ns early)")
        for side, check in (("max", "setup"), ("min", "hold")):
            for direction, tolerance in (("input", BOUNDARY_TOLERANCE), ("input", WEAK_DRIVER_TOLERANCE),
                                         ("output", TOLERANCE)):
                chosen = [row for row in rows if row["side"] == side and row["direction"] == direction
                          and row["tolerance"] == tolerance]
                if not chosen:
                    if direction == "input" and tolerance == WEAK_DRIVER_TOLERANCE:
                        continue
                    lines.append(f"{corner:6} {mode:6} {check:5} {direction + 's':9} {0:5d}  FAIL: nothing compared")
                    failures.append(f"channel pins in the top, {corner} {mode} {check}: no {direction} compared")
                    continue
                worst = max(chosen, key=lambda row: abs(row["difference"]))
                over = [row for row in chosen if abs(row["difference"]) > tolerance]
                verdict = f"FAIL: {len(over)} over {tolerance:.3f} ns" if over else f"pass ({tolerance:.3f})"
                label = "weak in" if tolerance == WEAK_DRIVER_TOLERANCE else direction + "s"
                lines.append(f"{corner:6} {mode:6} {check:5} {label:9} "
                             f"{len({row['pin'] for row in chosen}):5d} {abs(worst['difference']):8.3f} "
                             f"{worst['pin'] + ' ' + worst['edge']:26} {worst['model']:8.3f} {worst['flat']:8.3f} "
                             f"{len(over):5d}  {verdict}")
                if over:
                    ports = sorted({row["pin"].split("/", 1)[-1] for row in over}, key=port_order)
                    channels = len({row["pin"].split("/", 1)[0] for row in over})
                    failures.append(f"channel pins in the top, {corner} {mode} {check}: the model differs from flat "
                                    f"timing by more than {tolerance:.3f} ns at {direction}s {bus_groups(ports)} "
                                    f"of {channels} channels")
            ends = [row for row in rows if row["side"] == side and "/cnv_" in row["pin"]]
            if ends:
                model_worst = min(ends, key=lambda row: row["model"])
                flat_worst = min(ends, key=lambda row: row["flat"])
                converter.append(f"{corner:6} {mode:6} {check:5} {model_worst['model']:8.3f} "
                                 f"{model_worst['pin'] + ' ' + model_worst['edge']:26} {flat_worst['flat']:8.3f} "
                                 f"{flat_worst['pin'] + ' ' + flat_worst['edge']:26} "
                                 f"{model_worst['model'] - flat_worst['flat']:8.3f}")
        if one_sided:
            failures.append(f"channel pins in the top, {corner} {mode}: {len(one_sided)} pin checks timed on one side "
                            f"only, such as {one_sided[0]}")
    lines.append("d is the slack through the model less the flat slack through the same pin and edge")
    weak = sorted({(row["pin"].split("/", 1)[-1], row["driver"]) for rows, _, _ in compared.values() for row in rows
                   if row["tolerance"] == WEAK_DRIVER_TOLERANCE}, key=lambda item: port_order(item[0]))
    if weak:
        lines.append(f"weak in: inputs that the top drives straight from a latch, held to "
                     f"{WEAK_DRIVER_TOLERANCE:.3f} ns: "
                     + ", ".join(f"{pin} ({driver})" for pin, driver in weak[:12])
                     + (f" and {len(weak) - 12} more" if len(weak) > 12 else ""))
    if shifted:
        lines.append("the converter budget counts from the mean register arrival, which the top's sessions take over "
                     "its own registers only, so the converter pins' slack through the model is moved back by the "
                     "difference at the converter ports: " + ", ".join(shifted))
    if converter:
        lines.append("worst converter path, the top's timing through the model against flat timing")
        lines.append(f"{'corner':6} {'mode':6} {'check':5} {'model':>8} {'at':26} {'flat':>8} {'at':26} {'d':>8}")
        lines += converter
    return lines, failures


# comparison

def measured_arcs(results):
    """{(class, port, data edge, clock edge, load): (value, mode)}, the envelope over the modes,
    and the paths from inputs straight to outputs."""
    envelope = {}
    through = set()
    for mode, result in results.items():
        path = Path(f"{result['stem']}.arcs")
        if not path.exists():
            continue
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 8:
                raise ValueError(f"unparsed line '{line}' in {path}")
            kind, port, data_edge, clock_edge, load, value = fields[:6]
            if kind == "through":
                through.add(f"{port} to {fields[7]}")
                continue
            if kind in ("setup", "hold"):
                continue
            if kind not in CLASSES:
                raise ValueError(f"unknown arc kind '{kind}' in {path}")
            key = (kind, port, data_edge, clock_edge, None if load == "-" else load_key(load))
            value = float(value)
            if key in envelope:
                old = envelope[key][0]
                if (kind == "early" and value >= old) or (kind != "early" and value <= old):
                    continue
            envelope[key] = (value, mode)
    return envelope, through


def load_key(load):
    return f"{float(load):.6g}"


def compare_corner(liberty, results, patterns):
    def wanted(pin):
        return any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)

    arcs, ranges, uncompared = liberty_arcs(liberty)
    envelope, through = measured_arcs(results)
    arcs = {key: copies for key, copies in arcs.items() if wanted(key[1])}
    envelope = {key: value for key, value in envelope.items() if wanted(key[1])}
    through = {path for path in through if wanted(path.split()[0])}
    rows = []
    missing = []
    duplicates = []
    beyond = 0
    for key, copies in sorted(arcs.items()):
        kind, pin, data_edge, clock_edge = key
        index = copies[0][0]
        if any(copy[0] != index for copy in copies):
            uncompared.append(f"{pin} {kind} copies with different load points")
            continue
        if any(copy[1] != copies[0][1] for copy in copies):
            duplicates.append(f"{pin} {kind} {data_edge}")
        pick = min if kind == "early" else max
        values = [pick(column) for column in zip(*(copy[1] for copy in copies))]
        for load, model in zip(index or [None], values):
            external = in_range(load, ranges[pin]) if pin in ranges else None
            if external is None:
                beyond += 1
                continue
            lookup = (kind, pin, data_edge, clock_edge, load_key(external))
            if lookup not in envelope:
                rows.append({"kind": kind, "pin": pin, "edge": data_edge, "load": external, "model": model,
                             "netlist": None, "mode": None, "difference": None})
                continue
            netlist, mode = envelope[lookup]
            rows.append({"kind": kind, "pin": pin, "edge": data_edge, "load": external, "model": model,
                         "netlist": netlist, "mode": mode, "difference": model - netlist})
    modelled = {key[:4] for key in arcs}
    for kind, port, data_edge, clock_edge in sorted({key[:4] for key in envelope} - modelled):
        missing.append(f"{CLASSES[kind]} {port} {data_edge} from the {clock_edge} clock edge")
    missing += [f"input to output path {path}" for path in sorted(through)]
    return rows, missing, uncompared, duplicates, beyond


def port_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def bus_groups(names):
    groups = collections.OrderedDict()
    for name in names:
        groups.setdefault(re.sub(r"\[\d+\]$", "[*]", name), []).append(name)
    return ", ".join(f"{group} ({len(members)})" if len(members) > 1 else group for group, members in groups.items())


def corner_report(corner, rows, missing, uncompared, duplicates, beyond):
    lines = [f"channel Liberty against the channel's own timing, corner {corner}",
             f"{'class':24} {'arcs':>5} {'max |d|':>8} {'mean |d|':>9} {'mean d':>8} {'over':>5}  verdict"]
    failed = bool(missing or uncompared)
    overs = []
    for kind, title in CLASSES.items():
        compared = [row for row in rows if row["kind"] == kind and row["difference"] is not None]
        over = [row for row in compared if abs(row["difference"]) > TOLERANCE]
        if not compared:
            lines.append(f"{title:24} {0:5d} {'-':>8} {'-':>9} {'-':>8} {'-':>5}  FAIL: nothing compared")
            failed = True
            continue
        magnitudes = [abs(row["difference"]) for row in compared]
        mean_signed = sum(row["difference"] for row in compared) / len(compared)
        verdict = f"FAIL: {len(over)} over {TOLERANCE:.3f} ns" if over else "pass"
        failed |= bool(over)
        lines.append(f"{title:24} {len(compared):5d} {max(magnitudes):8.3f} {sum(magnitudes) / len(magnitudes):9.3f} "
                     f"{mean_signed:8.3f} {len(over):5d}  {verdict}")
        if over:
            pins = sorted({row["pin"] for row in over}, key=port_order)
            overs.append(f"over the tolerance, {title}: {bus_groups(pins)}")
    lines.append(f"{'clock pin latency':24} {'-':>5} {'-':>8} {'-':>9} {'-':>8} {'-':>5}  "
                 + ("the model carries clock tree path arcs, which this check does not compare: FAIL"
                    if any("clock_tree_path" in entry for entry in uncompared) else "not carried by the model"))
    lines.append("d is the model's value less the netlist's, in ns; the netlist's value is the worst over the modes")
    lines.append(f"the load is the external one, and the model is read at it plus the pin's own capacitance, as a "
                 f"parent reads it; {beyond} table points below that capacitance or above the driver's "
                 f"max_capacitance are not compared")
    lines += overs

    ranked = sorted((row for row in rows if row["difference"] is not None), key=lambda row: -abs(row["difference"]))
    lines.append("worst arcs")
    lines.append(f"  {'class':24} {'pin':14} {'edge':4} {'load pF':>8} {'model':>8} {'netlist':>8} {'d':>8}  mode")
    for row in ranked[:10]:
        load = "-" if row["load"] is None else f"{row['load']:.4f}"
        lines.append(f"  {CLASSES[row['kind']]:24} {row['pin']:14} {row['edge']:4} {load:>8} {row['model']:8.3f} "
                     f"{row['netlist']:8.3f} {row['difference']:8.3f}  {row['mode']}")
    untimed = sorted({row["pin"] for row in rows if row["netlist"] is None}, key=port_order)
    if untimed:
        lines.append(f"not timed in any mode (no netlist path): {bus_groups(untimed)}")
    if duplicates:
        lines.append(f"note: {len(duplicates)} arcs appear more than once with different values, and the worst copy is compared")
    for entry in missing[:20]:
        lines.append(f"FAIL: missing from the model: {entry}")
    if len(missing) > 20:
        lines.append(f"FAIL: {len(missing) - 20} more arcs missing from the model")
    for entry in uncompared:
        lines.append(f"FAIL: not compared: {entry}")
    return lines, failed


def write_arc_listing(path, rows):
    with open(path, "w") as stream:
        stream.write(f"{'class':8} {'pin':16} {'edge':4} {'load':>8} {'model':>9} {'netlist':>9} {'d':>9} mode\n")
        for row in sorted(rows, key=lambda row: -abs(row["difference"] or 0.0)):
            load = "-" if row["load"] is None else f"{row['load']:.5f}"
            netlist = "-" if row["netlist"] is None else f"{row['netlist']:.5f}"
            difference = "-" if row["difference"] is None else f"{row['difference']:.5f}"
            stream.write(f"{row['kind']:8} {row['pin']:16} {row['edge']:4} {load:>8} {row['model']:9.5f} "
                         f"{netlist:>9} {difference:>9} {row['mode'] or '-'}\n")


# the top's own Liberty against flat timing

TOP_CHECK_TYPES = {"setup_rising": "max", "recovery_rising": "max", "hold_rising": "min", "removal_rising": "min"}
TOP_OUTSIDE_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
TOP_CLASSES = {
    "setup": "setup",
    "hold": "hold",
    "late": "clock to output, late",
    "early": "clock to output, early",
    "slew_late": "clock slew, late",
    "slew_early": "clock slew, early",
}
SLEW_AXES = {"related_pin_transition": "clock", "constrained_pin_transition": "data"}
OUTPUT_AXES = {"input_net_transition": "clock", "total_output_net_capacitance": "load"}


def table_grid(group, templates):
    """(axes, indexes, rows) of a table, a scalar having no axes and one row of one value."""
    name = group["args"][0] if group["args"] else "scalar"
    rows = [[float(number) for number in row.split(",")] for row in group["complex"].get("values", [[]])[0]]
    if name == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise ValueError("a scalar table holds more than one value")
        return [], [], rows
    template = templates.get(name)
    if template is None:
        raise ValueError(f"table template {name} is not defined")
    axes = [template["attributes"][f"variable_{axis}"] for axis in (1, 2, 3)
            if f"variable_{axis}" in template["attributes"]]
    indexes = []
    for axis in range(1, len(axes) + 1):
        index = group["complex"].get(f"index_{axis}") or template["complex"].get(f"index_{axis}")
        if not index:
            raise ValueError(f"table on template {name} has no index_{axis}")
        indexes.append([float(number) for row in index[0] for number in row.split(",")])
    shape = [len(rows), len(rows[0]) if rows else 0] if len(axes) == 2 else [len(rows[0]) if len(rows) == 1 else -1]
    if len(axes) > 2 or shape != [len(index) for index in indexes] or any(len(row) != len(rows[0]) for row in rows):
        raise ValueError(f"table on template {name} with the axes {axes} does not match its index")
    return axes, indexes, rows


def check_table(group, templates):
    """{(clock slew, data slew): value} at the table's own points, None for a scalar."""
    axes, indexes, rows = table_grid(group, templates)
    if not axes:
        return None, rows[0][0]
    if sorted(axes) != sorted(SLEW_AXES):
        raise ValueError(f"a check table on the axes {axes}")
    points = {}
    for row, first in zip(rows, indexes[0]):
        for value, second in zip(row, indexes[1]):
            slews = dict(zip([SLEW_AXES[axis] for axis in axes], (first, second)))
            points[(slew_key(slews["clock"]), slew_key(slews["data"]))] = (slews["clock"], slews["data"], value)
    return points, None


def slew_key(value):
    return f"{float(value):.6g}"


def output_table(group, templates):
    """(clock slews, loads, rows) of a clock-to-output table, with a row for each clock slew. A table over
    the load alone has no clock slews and one row, which holds at every slew."""
    axes, indexes, rows = table_grid(group, templates)
    if axes == ["total_output_net_capacitance"]:
        return None, indexes[0], rows
    if sorted(axes) != sorted(OUTPUT_AXES):
        raise ValueError(f"a clock-to-output table on the axes {axes or 'none'}")
    if OUTPUT_AXES[axes[0]] == "load":
        return indexes[1], indexes[0], [list(column) for column in zip(*rows)]
    return indexes[0], indexes[1], rows


def top_model(path):
    """Setup and hold arcs {(pin, related, side, data edge): [(points, scalar)]}, clock-to-output arcs
    {(pin, related, clock edge, data edge): [(clock slews, loads, rows)]}, the transition limit of each input, the
    capacitance and limit of each output, the arcs that the check cannot compare and those outside it."""
    library, cell = read_library(path, "dpdcap_top")
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    default_transition = library["attributes"].get("default_max_transition")
    model = {"checks": collections.defaultdict(list), "outputs": collections.defaultdict(list), "transitions": {},
             "ranges": {}, "uncompared": [], "outside": []}
    pins = list(pins_of(cell))
    clocks = {name for name, pin in pins if pin["attributes"].get("clock") == "true"}
    for name, pin in pins:
        direction = pin["attributes"].get("direction")
        if direction == "input":
            limit = pin["attributes"].get("max_transition", default_transition)
            model["transitions"][name] = float(limit) if limit is not None else None
        elif direction == "output":
            limit = pin["attributes"].get("max_capacitance")
            if limit is None:
                model["uncompared"].append(f"{name} declares no max_capacitance")
            else:
                model["ranges"][name] = (float(pin["attributes"].get("capacitance", "0")), float(limit))
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            timing_type = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin")
            tables = {group["kind"]: group for group in timing["groups"]}
            if timing_type in TOP_OUTSIDE_TYPES:
                model["outside"].append(f"{name} {timing_type}")
                continue
            if related not in clocks:
                model["uncompared"].append(f"{name} {timing_type} from {related}, which is not a clock pin")
                continue
            try:
                if timing_type in TOP_CHECK_TYPES:
                    for edge in ("rise", "fall"):
                        if f"{edge}_constraint" in tables:
                            model["checks"][(name, related, TOP_CHECK_TYPES[timing_type], edge)].append(
                                check_table(tables[f"{edge}_constraint"], templates))
                elif timing_type in EDGE_TYPES:
                    for edge in ("rise", "fall"):
                        if f"cell_{edge}" not in tables:
                            continue
                        model["outputs"][(name, related, EDGE_TYPES[timing_type], edge)].append(
                            output_table(tables[f"cell_{edge}"], templates))
                else:
                    model["uncompared"].append(f"{name} {timing_type} from {related}")
            except ValueError as error:
                model["uncompared"].append(f"{name} {timing_type} from {related}: {error}")
    if not model["checks"] or not model["outputs"]:
        raise ValueError(f"{path}: no setup and hold or no clock-to-output arc")
    return model


def within(value, limit):
    return limit is None or value <= limit + 1e-9


def spanning(loads):
    """The smallest, a middle and the largest of the sorted loads. Each load needs the whole design timed
    again, so three points of the table span it."""
    return sorted({loads[0], loads[len(loads) // 2], loads[-1]}) if loads else []


def top_points(model):
    """The slews at which the flat design is timed, the clock slews of the output arcs (those of the check
    tables where an output table has none) and the external loads of each output, all inside the limits
    that the model declares."""
    slews = set()
    for (pin, related, _, _), copies in model["checks"].items():
        for points, _ in copies:
            for clock, data, _ in (points or {}).values():
                if within(clock, model["transitions"].get(related)):
                    slews.add(clock)
                if within(data, model["transitions"].get(pin)):
                    slews.add(data)
    if not slews:
        raise ValueError("no check table point inside the declared transitions")
    clock_slews = set()
    loads = collections.defaultdict(set)
    for (pin, related, _, _), copies in model["outputs"].items():
        for own_slews, index, _ in copies:
            clock_slews.update(slew for slew in (slews if own_slews is None else own_slews)
                               if within(slew, model["transitions"].get(related)))
            for load in index:
                external = in_range(load, model["ranges"][pin]) if pin in model["ranges"] else None
                if external is not None:
                    loads[pin].add(external)
    return sorted(slews), sorted(clock_slews), {pin: spanning(sorted(values)) for pin, values in loads.items()
                                                if values}


def output_nets_spef(source, ports, out):
    """A copy of a SPEF with only the nets on the named ports, read again after each change of port load.
    A net that reaches a channel pin would lose the channel's half, so it is refused."""
    header = []
    names = {}
    port_lines = {}
    kept = []
    block = None
    section = None
    wanted = set(ports)
    found = set()
    with open(source) as spef:
        for line in spef:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                block = [line]
                section = "net"
                continue
            if block is not None:
                block.append(line)
                if words[:1] == ["*END"]:
                    ends = {names.get(word, word) for word in re.findall(r"\*P\s+(\S+)", "".join(block))}
                    if ends & wanted:
                        channels = [word for word in re.findall(r"\*I\s+(\S+)\s+\S+.*\*D\s+dpdcap_channel\b",
                                                                "".join(block))]
                        if channels:
                            raise ValueError(f"the net of output {sorted(ends & wanted)[0]} reaches a channel pin")
                        kept.append(block)
                        found |= ends & wanted
                    block = None
                continue
            if words[:1] == ["*NAME_MAP"]:
                section = "names"
                continue
            if words[:1] == ["*PORTS"]:
                section = "ports"
                continue
            if section == "names" and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif section == "ports" and words:
                port_lines[words[0]] = line
            elif section is None:
                header.append(line)
    missing = wanted - found
    if missing:
        raise ValueError(f"{source}: no net on the outputs {', '.join(sorted(missing)[:4])}")
    text = "".join(line for block in kept for line in block)
    used = set(re.findall(r"\*\d+", text))
    with open(out, "w") as copy:
        copy.writelines(header)
        copy.write("\n*NAME_MAP\n\n")
        copy.writelines(f"{key} {names[key]}\n" for key in sorted(used & set(names), key=lambda key: int(key[1:])))
        copy.write("\n*PORTS\n\n")
        copy.writelines(line for key, line in port_lines.items() if names.get(key, key) in found)
        copy.write("\n")
        copy.write(text)
    return len(kept)


def read_flat_arcs(path):
    """The model's table points as flat timing measured them."""
    flat = {"checks": collections.defaultdict(dict), "outputs": collections.defaultdict(dict), "bounded": set(),
            "constant": set(), "through": [], "slews": None, "clock_slews": None}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        kind = words[0] if words else ""
        if kind in ("slews", "clock_slews"):
            flat[kind] = [float(word) for word in words[1:]]
        elif kind in ("bounded", "constant") and len(words) == 2:
            flat[kind].add(words[1].strip("{}"))
        elif kind == "through" and len(words) == 3:
            flat["through"].append((words[1].strip("{}"), words[2].strip("{}")))
        elif kind == "table" and len(words) == 9 and words[5] == "rise" and words[6] in ("max", "min"):
            key = (words[3].strip("{}"), words[4], words[6], words[7])
            flat["checks"][key][(slew_key(words[1]), slew_key(words[2]))] = float(words[8])
        elif kind == "output" and len(words) == 9 and words[7] in ("max", "min"):
            key = (words[3].strip("{}"), words[4], words[5], words[6], words[7])
            flat["outputs"][key][(slew_key(words[1]), load_key(words[2]))] = float(words[8])
        else:
            raise ValueError(f"{path} line {number}: unparsed '{line}'")
    if flat["slews"] is None or flat["clock_slews"] is None:
        raise ValueError(f"{path}: no slews line")
    return flat


def compare_top(model, flat):
    """Rows of model against flat timing at every table point inside the model's limits, with the
    constraints of flat timing that the model lacks, the points that could not be compared and the
    model's arcs that this mode compared."""
    rows = []
    flat_only = []
    unevaluated = []
    compared = set()
    transitions = model["transitions"]

    for key, measured in sorted(flat["checks"].items()):
        pin, related, side, edge = key
        if pin in flat["bounded"]:
            continue
        copies = model["checks"].get(key)
        check = "setup" if side == "max" else "hold"
        if not copies:
            flat_only.append(f"{check} {pin} {edge} from {related}")
            continue
        compared.add(("check",) + key)
        points = {}
        for table, scalar in copies:
            if table is None:
                table = {point: (float(point[0]), float(point[1]), scalar) for point in measured}
            for point, (clock, data, value) in table.items():
                if within(clock, transitions.get(related)) and within(data, transitions.get(pin)):
                    points[point] = (clock, data, max(value, points.get(point, (0, 0, value))[2]))
        for point, (clock, data, value) in sorted(points.items()):
            if point not in measured:
                unevaluated.append(f"{check} {pin} {edge} from {related} at {clock:g} / {data:g} ns")
                continue
            rows.append({"class": check, "pin": pin, "related": related, "edge": edge,
                         "at": f"{clock:g}/{data:g}", "model": value, "flat": measured[point],
                         "difference": value - measured[point]})

    for (pin, related, clock_edge, edge, side), measured in sorted(flat["outputs"].items()):
        key = (pin, related, clock_edge, edge)
        copies = model["outputs"].get(key)
        kind = "late" if side == "max" else "early"
        if not copies:
            flat_only.append(f"clock to output {pin} {edge} from the {clock_edge} edge of {related}")
            continue
        compared.add(("output",) + key)
        pick = max if kind == "late" else min
        # {(clock slew, load): (clock slew, external load, value)} at the table's own points, where a table
        # over the load alone holds at every clock slew that flat timing timed
        table = {}
        for own_slews, index, values in copies:
            for number, slew in enumerate(flat["clock_slews"] if own_slews is None else own_slews):
                if not within(slew, transitions.get(related)):
                    continue
                for load, value in zip(index, values[0 if own_slews is None else number]):
                    external = in_range(load, model["ranges"][pin])
                    if external is not None:
                        point = (slew_key(slew), load_key(external))
                        old = table.get(point, (slew, external, value))[2]
                        table[point] = (slew, external, pick(old, value))
        if not table:
            unevaluated.append(f"clock to output {pin} {edge} from {related}: no load or clock slew inside the limits")
            continue
        # the spanning loads at every clock slew
        loads = {load_key(external) for external in spanning(sorted({entry[1] for entry in table.values()}))}
        first = min(entry[0] for entry in table.values())
        delays = []
        for point, (slew, external, value) in sorted(table.items(), key=lambda item: item[1][:2]):
            if point[1] not in loads:
                continue
            if point not in measured:
                unevaluated.append(f"clock to output {pin} {edge} from {related} at {slew:g} ns and {external:g} pF")
                continue
            if slew == first:
                delays.append(measured[point])
            rows.append({"class": kind if slew == first else f"slew_{kind}", "pin": pin, "related": related,
                         "edge": edge, "at": f"{slew:g}/{external:g}", "slew": slew, "model": value,
                         "flat": measured[point], "difference": value - measured[point]})
        if kind == "late" and len(delays) > 1 and delays[-1] <= delays[0] + 1e-6:
            unevaluated.append(f"clock to output {pin} {edge} from {related}: the port load changed nothing")
    flat_only += [f"input to output path {start} to {end}" for start, end in flat["through"]]
    return rows, flat_only, unevaluated, compared, flat["bounded"]


def top_report(compared, model_keys):
    lines = [f"top Liberty against flat timing of the top with the channels' netlists and SPEF, model less flat, "
             f"in ns",
             f"{'corner':6} {'mode':6} {'arc':22} {'arcs':>5} {'points':>6} {'max |d|':>8} {'at':40} "
             f"{'model':>8} {'flat':>8} {'over':>5}  verdict"]
    failures = []
    overs = []
    for (corner, mode), (rows, flat_only, unevaluated, _, _) in compared.items():
        for kind, title in TOP_CLASSES.items():
            chosen = [row for row in rows if row["class"] == kind]
            if not chosen and kind.startswith("slew"):
                continue
            if not chosen:
                lines.append(f"{corner:6} {mode:6} {title:22} {0:5d} {0:6d}  FAIL: nothing compared")
                failures.append(f"top Liberty, {corner} {mode} {title}: nothing compared")
                continue
            worst = max(chosen, key=lambda row: abs(row["difference"]))
            over = [row for row in chosen if abs(row["difference"]) > TOP_TOLERANCE]
            arcs = len({(row["pin"], row["related"], row["edge"]) for row in chosen})
            where = f"{worst['pin']} {worst['edge']} {worst['related']} {worst['at']}"
            verdict = f"FAIL: {len(over)} over {TOP_TOLERANCE:.3f} ns" if over else "pass"
            lines.append(f"{corner:6} {mode:6} {title:22} {arcs:5d} {len(chosen):6d} {abs(worst['difference']):8.3f} "
                         f"{where:40} {worst['model']:8.3f} {worst['flat']:8.3f} {len(over):5d}  {verdict}")
            if over:
                ports = sorted({row["pin"] for row in over}, key=port_order)
                failures.append(f"top Liberty, {corner} {mode} {title}: the model differs from flat timing by more "
                                f"than {TOP_TOLERANCE:.3f} ns at {bus_groups(ports)}")
                worst_by_arc = {}
                for row in over:
                    arc = (row["pin"], row["related"], row["edge"])
                    if arc not in worst_by_arc or abs(row["difference"]) > abs(worst_by_arc[arc]["difference"]):
                        worst_by_arc[arc] = row
                for row in sorted(worst_by_arc.values(), key=lambda row: -abs(row["difference"]))[:5]:
                    overs.append(f"{row['pin']} {title} {row['edge']} from {row['related']}, {corner} {mode}, at "
                                 f"{row['at']}: model {row['model']:.3f}, flat {row['flat']:.3f} ns")
        if flat_only:
            failures.append(f"top Liberty, {corner} {mode}: {len(flat_only)} constraints of flat timing have no arc "
                            f"in the model, such as {', '.join(flat_only[:3])}")
        if unevaluated:
            failures.append(f"top Liberty, {corner} {mode}: {len(unevaluated)} points not compared, such as "
                            f"{', '.join(unevaluated[:3])}")
    lines.append("at: the clock and data slew in ns for setup and hold, the clock slew in ns and the external load "
                 "in pF for clock to output")
    slews = sorted({row["slew"] for rows, *_ in compared.values() for row in rows if row.get("slew") is not None})
    if slews:
        lines.append("clock to output by the slew at the clock pin, at every load compared: worst |d| in ns, late "
                     "and early")
        lines.append(f"{'corner':6} {'mode':6} " + " ".join(f"{slew:>7g}" for slew in slews))
        for (corner, mode), (rows, *_) in compared.items():
            worst = []
            for slew in slews:
                chosen = [abs(row["difference"]) for row in rows if row.get("slew") == slew]
                worst.append(f"{max(chosen):7.3f}" if chosen else f"{'-':>7}")
            lines.append(f"{corner:6} {mode:6} " + " ".join(worst))
    if overs:
        lines.append(f"arcs over {TOP_TOLERANCE:.3f} ns, each at its worst point, at most five of each corner, mode "
                     f"and kind of arc")
        lines += [f"  {entry}" for entry in overs]
    bounded = set().union(*(entry[4] for entry in compared.values()))
    if bounded:
        lines.append(f"note: the arcs of {', '.join(sorted(bounded))} are not compared, because the mode SDCs bound "
                     f"their paths by set_max_delay and the model keeps write_timing_model's arcs for them")
    for corner, keys in model_keys.items():
        seen = set().union(*(entry[3] for (done, _), entry in compared.items() if done == corner))
        unused = sorted(key for key in keys - seen if key[1] not in bounded)
        if unused:
            names = sorted({f"{key[1]} {'setup' if key[3] == 'max' else 'hold'} from {key[2]}" if key[0] == "check"
                            else f"{key[1]} clock to output from {key[2]}" for key in unused}, key=port_order)
            lines.append(f"note: {corner}: {len(unused)} arcs of the model on {len(names)} ports and clocks have no "
                         f"counterpart in flat timing in the modes compared, such as {', '.join(names[:4])}")
    return lines, failures


def write_top_listing(path, rows):
    with open(path, "w") as stream:
        stream.write(f"{'arc':10} {'pin':22} {'edge':4} {'related':9} {'at':18} {'model':>9} {'flat':>9} {'d':>9}\n")
        for row in sorted(rows, key=lambda row: -abs(row["difference"])):
            stream.write(f"{row['class']:10} {row['pin']:22} {row['edge']:4} {row['related']:9} {row['at']:18} "
                         f"{row['model']:9.5f} {row['flat']:9.5f} {row['difference']:9.5f}\n")


def main():
    options = arguments()
    started = time.monotonic()
    views = Path(options.views)
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    failures = []
    notes = []
    load_views = not (options.arcs_only or options.top_model_only)

    macros = {}
    liberty = {}
    for level in options.levels:
        netlist = views / f"dpdcap_{level}/dpdcap_{level}.v"
        macros[level] = macros_of(netlist) if netlist.exists() else []
    for corner in options.corners:
        liberty[corner] = views / f"dpdcap_channel/dpdcap_channel_{corner}.lib"

    # the loads of the model's tables, read before any session so that a broken file fails early
    loads = {}
    if options.arcs_only and "channel" not in options.levels:
        failures.append("--arcs-only compares the channel's Liberty, so the channel level must be checked")
    if options.top_model_only and "top" not in options.levels:
        failures.append("--top-model-only compares the top's Liberty, so the top level must be checked")
    if "channel" in options.levels and not options.top_model_only:
        for corner in options.corners:
            try:
                arcs, ranges, _ = liberty_arcs(liberty[corner])
                points = collections.defaultdict(set)
                for (kind, pin, _, _), copies in arcs.items():
                    for index, _ in copies:
                        external = [in_range(load, ranges[pin]) if pin in ranges else None for load in index or []]
                        points[pin].update(load for load in external if load is not None)
                if not points:
                    raise ValueError("no clock-to-output table")
                loads[corner] = out / f"loads_{corner}.txt"
                loads[corner].write_text("".join(f"{pin} {' '.join(f'{load:.6g}' for load in sorted(values))}\n"
                                                 for pin, values in sorted(points.items()) if values))
            except (OSError, ValueError) as error:
                failures.append(f"channel Liberty at {corner}: {error}")

    # the top's table points and the parasitics of the flat design, prepared once for every mode
    models = {}
    flat_files = {}
    flat_options = argparse.Namespace(out=str(Path(options.flat_arcs or out / "top_flat").resolve()),
                                      corners=options.corners, jobs=options.jobs, sdc=None,
                                      top_netlist=options.top_netlist, channel_netlist=options.channel_netlist,
                                      top_spef=options.top_spef, channel_spef=options.channel_spef)
    if "top" in options.levels and not options.arcs_only:
        for corner in options.corners:
            try:
                models[corner] = top_model(views / f"dpdcap_top/dpdcap_top_{corner}.lib")
            except (OSError, ValueError) as error:
                failures.append(f"top Liberty at {corner}: {error}")
        if models and not options.flat_arcs:
            flat = Path(flat_options.out)
            flat.mkdir(parents=True, exist_ok=True)
            try:
                prepared = flat_timing.prepare(flat_options)
                for corner, model in models.items():
                    slews, clock_slews, port_loads = top_points(model)
                    points = flat / f"loads_{corner}.txt"
                    points.write_text("".join(f"{pin} {' '.join(f'{load:.6g}' for load in values)}\n"
                                              for pin, values in sorted(port_loads.items())))
                    spef = flat / f"outputs_{corner}.spef"
                    output_nets_spef(prepared[("top", corner)][0], port_loads, spef)
                    flat_files[corner] = {"FLAT_VIEWS_SLEWS": " ".join(f"{slew:g}" for slew in slews),
                                          "FLAT_VIEWS_CLOCK_SLEWS": " ".join(f"{slew:g}" for slew in clock_slews),
                                          "FLAT_VIEWS_LOADS": str(points.resolve()),
                                          "FLAT_VIEWS_SPEF": str(spef.resolve())}
            except (OSError, ValueError, SystemExit) as error:
                failures.append(f"top Liberty: flat design not prepared: {error}")

    # the flat sessions take longest, so they start first
    jobs = [("flat", "top", corner, mode) for corner in flat_files for mode in options.modes]
    for corner in loads:
        for mode in options.modes:
            jobs.append(("arcs", "channel", corner, mode))
    for level in options.levels if load_views else []:
        for corner in options.corners:
            for mode in options.modes:
                jobs.append(("timing", level, corner, mode))
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {}
        for job in jobs:
            if job[0] == "flat":
                futures[job] = pool.submit(flat_timing.run, flat_options, prepared, job[3], job[2], "views",
                                           flat_files[job[2]])
            else:
                futures[job] = pool.submit(run_session, options, *job, macros[job[1]], loads.get(job[2]))
        results = {job: future.result() for job, future in futures.items()}

    # loading and worst slack
    if options.arcs_only or options.top_model_only:
        notes.append("note: the views were not loaded as an integrator loads them")
    else:
        lines.append("views loaded as an integrator loads them, worst slack in ns")
        lines.append(f"{'level':7} {'corner':6} {'mode':6} {'setup':>8} {'hold':>8} {'seconds':>7}  verdict")
    grouped = collections.OrderedDict()
    for (task, level, corner, mode), result in results.items():
        if task != "timing":
            continue
        reasons, level_notes = judge_load(result, views, level)
        notes += level_notes
        fields = result["fields"] or {}
        verdict = "FAIL: " + ", ".join(tag for tag, _ in reasons) if reasons else "pass"
        lines.append(f"{level:7} {corner:6} {mode:6} {fields.get('setup_wns', '-'):>8} {fields.get('hold_wns', '-'):>8} "
                     f"{result['seconds']:7.0f}  {verdict}")
        for _, detail in reasons:
            grouped.setdefault((level, detail), []).append(f"{corner} {mode}")
    for (level, detail), sessions in grouped.items():
        where = ("every corner and mode" if len(sessions) == len(options.corners) * len(options.modes)
                 else ", ".join(sessions))
        failures.append(f"{level}, {where}: {detail}")
    if load_views:
        lines.append("")

    # channel pins in the top against flat timing
    compared = collections.OrderedDict()
    for (task, level, corner, mode), result in results.items():
        if task != "timing" or level != "top" or (result["fields"] or {}).get("status") != "done":
            continue
        flat = Path(options.flat) / f"{mode}_{corner}.boundary"
        try:
            compared[(corner, mode)] = compare_boundary(f"{result['stem']}.boundary", flat)
        except (OSError, ValueError) as error:
            failures.append(f"channel pins in the top, {corner} {mode}: {error}")
    if compared:
        report, boundary_failures = boundary_report(compared)
        lines += report + [""]
        failures += boundary_failures
    if options.pins != ["*"]:
        notes.append(f"note: only the arcs of the channel ports {' '.join(options.pins)} are compared")

    # channel arcs
    for corner in loads:
        corner_results = {}
        for mode in options.modes:
            result = results[("arcs", "channel", corner, mode)]
            fields = result["fields"]
            if result["code"] != 0 or fields is None or fields.get("status") != "done":
                stage = (fields or {}).get("stage", "an unknown step")
                failures.append(f"channel arcs {corner} {mode}: session failed in {stage} (exit {result['code']})")
            corner_results[mode] = result
        try:
            rows, missing, uncompared, duplicates, beyond = compare_corner(liberty[corner], corner_results, options.pins)
        except (OSError, ValueError) as error:
            failures.append(f"channel arcs {corner}: {error}")
            continue
        write_arc_listing(out / f"arcs_{corner}.txt", rows)
        report, failed = corner_report(corner, rows, missing, uncompared, duplicates, beyond)
        lines += report + [""]
        if failed:
            failures.append(f"channel Liberty at {corner} differs from the channel's own timing or misses arcs")

    # the top's own Liberty
    compared_top = collections.OrderedDict()
    for corner, model in models.items():
        for mode in options.modes:
            stem = Path(flat_options.out) / f"{mode}_{corner}"
            if options.flat_arcs:
                code, fields = 0, flat_timing.read_summary(Path(f"{stem}.txt"))
            elif ("flat", "top", corner, mode) in results:
                code, fields = results[("flat", "top", corner, mode)]
            else:
                continue
            if code != 0 or (fields or {}).get("status") != "pass":
                failures.append(f"top Liberty, {corner} {mode}: flat session failed "
                                f"(status {(fields or {}).get('status')} in {(fields or {}).get('stage', '-')}, "
                                f"exit {code}, see {stem}.log)")
                continue
            try:
                compared_top[(corner, mode)] = compare_top(model, read_flat_arcs(f"{stem}.arcs"))
            except (OSError, ValueError) as error:
                failures.append(f"top Liberty, {corner} {mode}: {error}")
                continue
            write_top_listing(out / f"top_{corner}_{mode}.txt", compared_top[(corner, mode)][0])
        for entry in model["uncompared"]:
            failures.append(f"top Liberty at {corner}: not compared: {entry}")
        if model["outside"]:
            notes.append(f"note: {corner}: {len(model['outside'])} arcs of the top's Liberty are of a type that is not "
                         f"compared, such as {model['outside'][0]}")
    if compared_top:
        model_keys = {corner: {("check",) + key for key in model["checks"]} | {("output",) + key
                                                                                for key in model["outputs"]}
                      for corner, model in models.items()}
        report, top_failures = top_report(compared_top, model_keys)
        lines += report + [""]
        failures += top_failures
    if options.flat_arcs:
        notes.append(f"note: the flat timing of the top's table points was taken from {options.flat_arcs}")

    lines.append(f"tolerance {TOLERANCE:.3f} ns for the clock-to-output arcs: each is compared at the model's own "
                 f"table points, so no interpolation error enters, and this is the hold uncertainty, the least margin "
                 f"that the top keeps at a partition port")
    lines.append("note: the clock-to-output arcs are timed in the mode SDC without its driving cells, with no derates "
                 "or uncertainty, zero port delays and the table point's load less the pin's own capacitance")
    lines.append(f"tolerance {BOUNDARY_TOLERANCE:.3f} ns for the channel pins in the top: the top's sign-off reads "
                 f"the setup and hold arcs at the slews and loads of the top, with its derates, and flat timing must "
                 f"see the same slack")
    if models:
        lines.append(f"tolerance {TOP_TOLERANCE:.3f} ns for the top's own Liberty: each arc is compared at its table "
                     f"points inside the declared max_transition and max_capacitance, on the flat design timed with "
                     f"the mode SDC's case analysis and derates, ideal edges at the ports, every pair of clocks cut "
                     f"and no uncertainty; clock to output without derates")
    lines.append("note: output transitions are not compared, and the GDS is not read")
    lines += sorted(set(notes))
    minutes = (time.monotonic() - started) / 60
    verdict = (f"views check: {'FAIL' if failures else 'PASS'}, {len(failures)} failures, "
               f"{len(jobs)} sessions in {minutes:.1f} min")
    text = "\n".join(lines + [f"FAIL: {failure}" for failure in failures] + [verdict]) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
