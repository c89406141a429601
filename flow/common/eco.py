#!/usr/bin/env python3
"""ECO stage of one level: measure the routed database as sign-off reads it, plan the edits, run them
through the flow's incremental route, and measure again."""

import argparse
import concurrent.futures
import math
import os
import re
import shutil
import statistics
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
CAP_FACTOR = {"slow": "1.12", "typ": "1", "fast": "0.88"}
MODES = ("wide", "narrow", "shift")

# sign-off's clock pin slew limit at the typical corner is 0.150 ns
SLEW_LIMIT = 0.150
SLEW_TARGET = 0.140
CLUSTER_UM = 200.0
CLOCK_CELL = "sg13g2_buf_8"
HOLD_CELL = "sg13g2_dlygate4sd3_1"
FRAME_PIN = ("u_trigger/frame_port$_DFF_PN0_", "D")
# hold kept on the frame strobe after the ECO, at each corner
FRAME_MARGIN = {"slow": 0.15, "typ": 0.10, "fast": 0.08}
FRAME_SETUP_FLOOR = 1.0
# the front end's converter window at the top's ports
CONVERTER_MIN = 0.4
CONVERTER_MAX = 4.3
# top registers earlier than the median by more than this get a clock delay buffer
EARLY_MARGIN = 0.10
EARLY_CELL = "sg13g2_buf_2"
SOURCE_GAP = 0.5


def run(command, log, env):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = open(log).read()[-3000:]
        sys.exit(f"eco: {' '.join(command[:3])} failed, see {log}\n{tail}")


def extract(project, db, spef, work, env):
    run(["openroad", "-no_init", "-threads", "4", "-exit", f"{project}/flow/common/eco_extract.tcl"],
        f"{spef}.log", dict(env, ECO_DB=db, ECO_SPEF=spef))
    text = open(spef).read()
    scaled = {}
    for corner in CORNERS:
        copy, count = re.subn(r"\n\*C_UNIT 1 PF\n", f"\n*C_UNIT {CAP_FACTOR[corner]} PF\n", text, count=1)
        if count != 1:
            sys.exit(f"eco: no *C_UNIT 1 PF line in {spef}")
        path = spef.replace(".spef", f"_{corner}.spef")
        with open(path, "w") as out:
            out.write(copy)
        scaled[corner] = path
    return scaled


def measure(project, level, db, spefs, work, tag, env, watch):
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for corner in CORNERS:
            for mode in MODES:
                out = f"{work}/{tag}_{mode}_{corner}.txt"
                session = dict(env, ECO_LEVEL=level, ECO_CORNER=corner, ECO_MODE=mode, ECO_PROJECT=project,
                               ECO_DB=db, ECO_SPEF=spefs[corner], ECO_OUT=out, ECO_HOLD_BOUND="0.05",
                               ECO_SLEW_BOUND=str(SLEW_TARGET), ECO_WATCH=" ".join(watch))
                if corner == "slow" and mode == "wide":
                    session["ECO_CONES"] = "1"
                command = ["openroad", "-no_init", "-threads", "1", "-exit",
                           f"{project}/flow/common/eco_timing.tcl"]
                jobs[(corner, mode)] = (pool.submit(run, command, out.replace(".txt", ".log"), session), out)
        results = {}
        for key, (job, out) in jobs.items():
            job.result()
            results[key] = parse(out)
    return results


def parse(path):
    figures = {"hold_end": [], "slew_pin": [], "limit_pin": [], "watch_setup": {}, "watch_hold": {}, "arrival": {},
               "delaybuf": {}, "cone": {}, "partial": []}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        key = fields[0]
        if key in ("setup", "hold", "hold_cell_delay"):
            figures[key] = float(fields[1])
        elif key in ("clock_pins", "slew_over"):
            figures[key] = int(fields[1])
        elif key in ("limit_pin", "partial"):
            figures[key].append(fields[1])
        elif key == "hold_end":
            figures[key].append((fields[1], float(fields[2])))
        elif key == "slew_pin":
            figures[key].append((fields[1], float(fields[2]), fields[3], int(fields[4]), int(fields[5])))
        elif key in ("channel_clock", "channel_data"):
            figures.setdefault(key, {})[fields[1]] = (float(fields[2]), float(fields[3]))
        elif key in ("watch_setup", "watch_hold", "arrival", "delaybuf"):
            figures[key][fields[1]] = float(fields[2])
            if key == "arrival":
                figures.setdefault("arrival_clocks", {})[fields[1]] = fields[3] if len(fields) > 3 else ""
        elif key == "cone":
            figures[key].setdefault(fields[1], []).append(fields[2])
        else:
            sys.exit(f"eco: unparsed line '{line.strip()}' in {path}")
    for key in ("setup", "hold", "clock_pins", "slew_over"):
        if key not in figures:
            sys.exit(f"eco: no {key} in {path}")
    return figures


def split_pin(name):
    inst, pin = name.rsplit("/", 1)
    return inst, pin


def plan_clock_buffers(results):
    # typical corner, wide mode: every mode runs the same tree
    over = results[("typ", "wide")]["slew_pin"]
    edits = []
    by_net = {}
    for pin, slew, net, x, y in over:
        by_net.setdefault(net, []).append((pin, x, y))
    for net, pins in sorted(by_net.items()):
        groups = []
        for pin, x, y in sorted(pins, key=lambda item: (item[1], item[2])):
            for group in groups:
                gx, gy = group[0][1], group[0][2]
                if abs(x - gx) + abs(y - gy) <= CLUSTER_UM * 1000:
                    group.append((pin, x, y))
                    break
            else:
                groups.append([(pin, x, y)])
        for group in groups:
            x = sum(item[1] for item in group) // len(group)
            y = sum(item[2] for item in group) // len(group)
            pins = " ".join("{{%s} %s}" % split_pin(item[0]) for item in group)
            edits.append(f"clock_buffer {{{net}}} [list {pins}] {CLOCK_CELL} {x} {y}")
    return edits


def plan_skew(results):
    """Delay buffers of the tree builder's latency balancing come out of the channel's sample tree, one
    at a time, each time the one that lowers the latest register arrival most, as long as no register of
    its cone then arrives before the earliest register of the tree. The tree builder's chains of
    balancing buffers in front of some gated branches overshoot: in run closure-4 the latest registers
    sat behind five of them, 0.44 ns after the earliest. With the median as the floor instead, the rule
    took out four buffers and left the spread at 0.438 ns; with the earliest register as the floor it
    took out four others and left 0.310 ns, with hold at +0.041 ns at the fast corner (run skew-trim-1).
    Hold repair does not follow, so the stage's own measurement after the edits is the guard."""
    figures = results[("slow", "wide")]
    arrival = dict(figures["arrival"])
    if not arrival or not figures["delaybuf"]:
        sys.exit("eco: no clock arrivals or balancing buffers measured")
    floor = min(arrival.values())
    removed = []
    while True:
        latest = max(arrival.values())
        best = None
        for name, delay in figures["delaybuf"].items():
            cone = [pin for pin in figures["cone"].get(name, []) if pin in arrival]
            if name in removed or not cone or min(arrival[pin] for pin in cone) - delay < floor:
                continue
            inside = set(cone)
            rest = [time for pin, time in arrival.items() if pin not in inside]
            after = max([arrival[pin] - delay for pin in cone] + rest)
            if after < latest - 1e-4 and (best is None or after < best[0]):
                best = (after, name)
        if best is None:
            return ["remove_buffer {%s}" % name for name in removed], arrival
        removed.append(best[1])
        for pin in figures["cone"][best[1]]:
            if pin in arrival:
                arrival[pin] -= figures["delaybuf"][best[1]]


def plan_limit_buffers(results):
    """A net with a pin over Liberty's slew or capacitance limit gets a buffer beside its driver."""
    pins = sorted({pin for figures in results.values() for pin in figures["limit_pin"]})
    return ["drive_buffer {%s} %s" % split_pin(pin) for pin in pins]


def plan_reroutes(results):
    """A net that the extractor leaves partly annotated is routed again."""
    nets = sorted({net for figures in results.values() for net in figures["partial"]})
    return ["reroute_net {%s}" % net for net in nets]


def plan_early_sinks(results):
    """Registers of the sample clock that arrive well before the rest of the top's get a buffer in
    front of their clock pin, since the earliest of them set the skew over the top and the channels."""
    figures = results[("slow", "wide")]
    sinks = {pin: time for pin, time in figures["arrival"].items()
             if figures["arrival_clocks"].get(pin) == "smp_w" and (pin.endswith("/CLK") or "/u_macro/" in pin)}
    if not sinks:
        sys.exit("eco: no sample clock registers measured")
    floor = statistics.median(sinks.values()) - EARLY_MARGIN
    # the mux's own enable synchronizers run on smp_w ahead of the mux, a nanosecond or more earlier
    source = statistics.median(sinks.values()) - SOURCE_GAP
    edits = []
    for pin, time in sorted(sinks.items()):
        if source < time < floor:
            inst, name = split_pin(pin)
            edits.append("clock_delay {%s} %s %s" % (inst, name, EARLY_CELL))
    return edits


def plan_frame_cells(results):
    key = "/".join(FRAME_PIN)
    count = 0
    for corner in CORNERS:
        delay = results[(corner, "wide")].get("hold_cell_delay")
        if not delay:
            sys.exit(f"eco: no hold cell delay at {corner}")
        for mode in MODES:
            slack = results[(corner, mode)]["watch_hold"][key]
            short = FRAME_MARGIN[corner] - slack
            if short > 0:
                count = max(count, math.ceil(short / delay))
    setup = min(results[(corner, mode)]["watch_setup"][key] for corner in CORNERS for mode in MODES)
    slow_delay = results[("slow", "wide")]["hold_cell_delay"]
    if count and setup - count * slow_delay < FRAME_SETUP_FLOOR:
        sys.exit(f"eco: {count} hold cells would leave the frame strobe {setup - count * slow_delay:.3f} ns of setup")
    if count == 0:
        return []
    return ["hold_cells {%s} %s %s %d" % (FRAME_PIN[0], FRAME_PIN[1], HOLD_CELL, count)]


def converter_basis(project):
    """The clock and port buffer figures from which the channel's converter window was derived."""
    text = open(f"{project}/constraints/dpdcap_channel_converter.tcl").read()
    block = re.search(r"set converter_basis \{(.*?)\n\}", text, re.S)
    if not block:
        sys.exit("eco: no converter_basis in dpdcap_channel_converter.tcl")
    basis = {}
    for line in block.group(1).strip().splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+\{([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}\s*", line)
        if not match:
            sys.exit(f"eco: unparsed converter_basis line '{line}'")
        basis[{"typical": "typ"}.get(match.group(1), match.group(1))] = [float(value) for value in match.groups()[1:]]
    if sorted(basis) != sorted(CORNERS):
        sys.exit(f"eco: converter_basis gives corners {sorted(basis)}")
    return basis


def check_converter(results, basis):
    """The routed trunk and port buffers must stay inside the figures that the channel was closed against."""
    lines, problems = [], []
    for corner in CORNERS:
        figures = results[(corner, "wide")]
        clocks = figures.get("channel_clock", {})
        data = figures.get("channel_data", {})
        if len(clocks) != 4 or len(data) != 260:
            sys.exit(f"eco: {len(clocks)} channel clock pins and {len(data)} converter pins measured at {corner}")
        clock_early = min(low for low, high in clocks.values())
        clock_late = max(high for low, high in clocks.values())
        strip_early = min(low for low, high in data.values()) - CONVERTER_MIN
        strip_late = max(high for low, high in data.values()) - CONVERTER_MAX
        measured = (clock_early, clock_late, strip_early, strip_late)
        lines.append("%-5s clock at channel pins %.3f to %.3f (basis %.3f to %.3f), port buffer and wire %.3f to %.3f "
                     "(basis %.3f to %.3f)" % ((corner, clock_early, clock_late) + tuple(basis[corner][:2]) +
                                               (strip_early, strip_late) + tuple(basis[corner][2:])))
        expected = basis[corner]
        if clock_early < expected[0] or clock_late > expected[1] or strip_early < expected[2] or strip_late > expected[3]:
            problems.append(f"{corner}: converter basis exceeded, measured "
                            + " ".join(f"{value:.3f}" for value in measured))
    return lines, problems


def table(results, watch):
    lines = ["corner  mode    setup    hold     clock pins over %.3f" % SLEW_TARGET]
    for corner in CORNERS:
        for mode in MODES:
            figures = results[(corner, mode)]
            lines.append("%-7s %-7s %+.3f   %+.3f   %d of %d" % (corner, mode, figures["setup"], figures["hold"],
                                                              figures["slew_over"], figures["clock_pins"]))
            for name in watch:
                lines.append("        %s setup %+.3f hold %+.3f" % (name, figures["watch_setup"][name],
                                                                  figures["watch_hold"][name]))
    arrival = results[("slow", "wide")]["arrival"]
    if arrival:
        values = sorted(arrival.values())
        lines.append("slow clock arrival at %d pins: %.3f to %.3f, median %.3f (spread %.3f)" % (
            len(values), values[0], values[-1], statistics.median(values), values[-1] - values[0]))
    worst = [pin for pin in results[("typ", "wide")]["slew_pin"]]
    for pin, slew, net, x, y in sorted(worst, key=lambda item: -item[1])[:10]:
        lines.append("typical clock slew %.4f at %s (net %s)" % (slew, pin, net))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("channel", "top"), required=True)
    parser.add_argument("--orfs", required=True, help="make command of the level's flow")
    parser.add_argument("--plan-only", action="store_true", help="measure and plan, leave the database alone")
    args = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    results = f"{project}/build/flow/results/ihp-sg13g2/dpdcap_{args.level}/base"
    work = f"{project}/build/flow/eco/{args.level}"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    env = dict(os.environ)
    env.setdefault("RCX_RULES", f"{env['FLOW_HOME']}/platforms/ihp-sg13g2/rcx_patterns.rules")
    watch = ["/".join(FRAME_PIN)] if args.level == "top" else []

    before_db = f"{results}/5_3_fillcell.odb"
    before = measure(project, args.level, before_db, extract(project, before_db, f"{work}/before.spef", work, env),
                     work, "before", env, watch)

    edits = plan_clock_buffers(before) + plan_limit_buffers(before) + plan_reroutes(before)
    if args.level == "channel":
        removals, arrival = plan_skew(before)
        edits += removals
    if args.level == "top":
        edits += plan_frame_cells(before) + plan_early_sinks(before)
    removals = [line for line in edits if line.startswith("remove_buffer")]
    edits = [line for line in edits if not line.startswith("remove_buffer")]
    with open(f"{work}/edits.tcl", "w") as out:
        out.write("".join(line + "\n" for line in edits))
    with open(f"{work}/removals.tcl", "w") as out:
        out.write("".join(line + "\n" for line in removals))
    if args.plan_only:
        print("\n".join(["edits:"] + removals + edits + [""] + table(before, watch)))
        if args.level == "top":
            lines, problems = check_converter(before, converter_basis(project))
            print("\n".join(["", "converter basis:"] + lines + problems))
        return

    flow = dict(env, ECO_EDITS=f"{work}/edits.tcl", ECO_CORES="8", ECO_PORT_BUFFERS="OUTPUT",
                ECO_INPUT="5_3_fillcell.odb")
    if removals:
        flow.update(ECO_REMOVALS=f"{work}/removals.tcl", ECO_REMOVED_NETS=f"{work}/removed_nets.txt",
                    ECO_INPUT="5_4_eco_removed.odb")
        run(args.orfs.split() + [f"RUN_SCRIPT={project}/flow/common/eco_remove.tcl",
                                 "RUN_LOG_NAME_STEM=5_4_eco_remove", "run"], f"{work}/eco_remove.log", flow)
    run(args.orfs.split() + [f"RUN_SCRIPT={project}/flow/common/eco.tcl", "RUN_LOG_NAME_STEM=5_4_eco", "run"],
        f"{work}/eco_flow.log", flow)
    run(args.orfs.split() + [f"RUN_SCRIPT={project}/flow/common/eco_fill.tcl", "RUN_LOG_NAME_STEM=5_5_eco_fill", "run"],
        f"{work}/eco_fill.log", flow)

    after_db = f"{results}/5_route.odb"
    after = measure(project, args.level, after_db, extract(project, after_db, f"{work}/after.spef", work, env),
                    work, "after", env, watch)

    report = ["edits:"] + ["  " + line for line in removals + edits] + ["", "before:"] + table(before, watch)
    report += ["", "after:"] + table(after, watch)
    problems = []
    for (corner, mode), figures in sorted(after.items()):
        if figures["setup"] < 0 or figures["hold"] < 0:
            problems.append(f"{mode} {corner}: setup {figures['setup']:+.3f}, hold {figures['hold']:+.3f}")
    limits = sorted({pin for figures in after.values() for pin in figures["limit_pin"]})
    if limits:
        problems.append(f"{len(limits)} pins over a slew or capacitance limit: {' '.join(limits[:5])}")
    partial = sorted({net for figures in after.values() for net in figures["partial"]})
    if partial:
        problems.append(f"{len(partial)} nets partly annotated by the extraction: {' '.join(partial[:5])}")
    if args.level == "top":
        lines, converter_problems = check_converter(after, converter_basis(project))
        report += ["", "converter basis:"] + ["  " + line for line in lines]
        problems += converter_problems
    slews = [item for item in after[("typ", "wide")]["slew_pin"] if item[1] > SLEW_LIMIT]
    if slews:
        problems.append(f"{len(slews)} clock pins over {SLEW_LIMIT} ns at the typical corner")
    report += [""] + (["still failing:"] + ["  " + line for line in problems] if problems else ["no slack, hold or clock slew misses left"])
    with open(f"{work}/eco_report.txt", "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
