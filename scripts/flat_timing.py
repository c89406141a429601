#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build/flow/results/ihp-sg13g2"
MODES = ["wide", "narrow", "shift"]
CORNERS = ["slow", "fast"]
SKEW_LIMIT = 0.6
INSERTION_LIMIT = 5.1


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of dpdcap_top with its channel partitions.")
    parser.add_argument("--top-netlist", default=str(RESULTS / "dpdcap_top/base/6_final.v"))
    parser.add_argument("--channel-netlist", default=str(RESULTS / "dpdcap_channel/base/6_final.v"))
    parser.add_argument("--top-spef", default=str(RESULTS / "dpdcap_top/base/6_final.spef"),
                        help="{corner} is replaced by the corner's name")
    parser.add_argument("--channel-spef", default=str(RESULTS / "dpdcap_channel/base/6_final.spef"),
                        help="{corner} is replaced by the corner's name")
    parser.add_argument("--out", default=str(PROJECT / "build/flat_timing"))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--sdc", help="one SDC for every mode, in place of constraints/dpdcap_top_MODE.sdc")
    return parser.parse_args()


def run(options, mode, corner):
    out = Path(options.out)
    environment = dict(os.environ,
                       FLAT_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_OUT=str(out),
                       FLAT_THREADS="1" if options.jobs > 1 else "4",
                       FLAT_TOP_NETLIST=options.top_netlist,
                       FLAT_CHANNEL_NETLIST=options.channel_netlist,
                       FLAT_TOP_SPEF=options.top_spef.format(corner=corner),
                       FLAT_CHANNEL_SPEF=options.channel_spef.format(corner=corner),
                       FLAT_SKEW_LIMIT=str(SKEW_LIMIT),
                       FLAT_INSERTION_LIMIT=str(INSERTION_LIMIT))
    if options.sdc:
        environment["FLAT_SDC"] = str(Path(options.sdc).resolve())
    summary = out / f"{mode}_{corner}.txt"
    summary.unlink(missing_ok=True)
    with open(out / f"{mode}_{corner}.log", "w") as log:
        process = subprocess.run(["sta", "-no_init", "-exit", str(PROJECT / "scripts/flat_timing.tcl")],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment)
    return process.returncode, read_summary(summary)


def read_summary(path):
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    if len(lines) != 1 or not lines[0].startswith("flat_timing "):
        return None
    fields = {}
    for token in lines[0].split()[1:]:
        key, equals, value = token.partition("=")
        if not equals:
            return None
        fields[key] = value
    return fields


def number(fields, key):
    try:
        return float(fields[key])
    except (KeyError, ValueError):
        return None


def judge(code, fields):
    # reasons that a run fails, from its own figures and not only from its status
    if fields is None:
        return ["no readable summary"]
    reasons = []
    if fields.get("status") != "pass":
        reasons.append(f"status {fields.get('status')}" + (f" in {fields['stage']}" if "stage" in fields else ""))
    if code != 0:
        reasons.append(f"exit {code}")
    if fields.get("status") == "error":
        return reasons
    for check in ("setup", "hold"):
        slack = number(fields, f"{check}_wns")
        if slack is None:
            reasons.append(f"no {check} slack")
        elif slack < 0:
            reasons.append(f"{check} {slack:.3f} ns")
    if number(fields, "unannotated") != 0:
        reasons.append(f"{fields.get('unannotated')} nets unannotated")
    domains = [key[len("skew_"):] for key in fields if key.startswith("skew_")]
    if not domains:
        reasons.append("no clock domain measured")
    for domain in domains:
        skew = number(fields, f"skew_{domain}")
        insertion = number(fields, f"insertion_{domain}")
        if skew is None or skew > SKEW_LIMIT:
            reasons.append(f"skew {domain} {fields.get('skew_' + domain)}")
        if insertion is None or insertion > INSERTION_LIMIT:
            reasons.append(f"insertion {domain} {fields.get('insertion_' + domain)}")
    misses = fields.get("clock_slew_misses")
    if misses not in ("0", "not_limited"):
        reasons.append(f"clock slew over the limit at {misses} pin transitions")
    return reasons


def worst(fields, prefix):
    values = [(float(value), key[len(prefix):]) for key, value in fields.items()
              if key.startswith(prefix) and number(fields, key) is not None]
    return max(values) if values else (float("nan"), "-")


def main():
    options = arguments()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = [(mode, corner) for mode in options.modes for corner in options.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {run_key: pool.submit(run, options, *run_key) for run_key in runs}
        outcomes = {run_key: future.result() for run_key, future in futures.items()}

    header = (f"{'mode':7} {'corner':6} {'setup':>8} {'tns':>9} {'n':>5} {'hold':>8} {'tns':>9} {'n':>5} "
              f"{'insertion':>9} {'domain':9} {'skew':>6} {'domain':9} verdict")
    rows = [header]
    details = [f"{'mode':7} {'corner':6} {'domain':16} {'sinks':>6} {'insertion':>9} {'skew':>6}"]
    failures = 0
    notes = set()
    for mode, corner in runs:
        code, fields = outcomes[(mode, corner)]
        reasons = judge(code, fields)
        failures += bool(reasons)
        fields = fields or {}
        insertion, insertion_domain = worst(fields, "insertion_")
        skew, skew_domain = worst(fields, "skew_")
        rows.append(f"{mode:7} {corner:6} {fields.get('setup_wns', '-'):>8} {fields.get('setup_tns', '-'):>9} "
                    f"{fields.get('setup_violators', '-'):>5} {fields.get('hold_wns', '-'):>8} "
                    f"{fields.get('hold_tns', '-'):>9} {fields.get('hold_violators', '-'):>5} "
                    f"{insertion:9.3f} {insertion_domain:9} {skew:6.3f} {skew_domain:9} "
                    + ("FAIL: " + "; ".join(reasons) if reasons else "pass"))
        for key in sorted(fields):
            if key.startswith("skew_"):
                domain = key[len("skew_"):]
                details.append(f"{mode:7} {corner:6} {domain:16} {fields.get('sinks_' + domain, '-'):>6} "
                               f"{fields.get('insertion_' + domain, '-'):>9} {fields[key]:>6}")
        if fields.get("clock_slew_misses") == "not_limited":
            notes.add("note: the mode SDCs set no clock-path max transition, so clock slew is not judged "
                      "(the worst is in each run's clocks report)")

    verdict = (f"flat timing: {'FAIL' if failures else 'PASS'}, {failures} of {len(runs)} runs fail "
               f"(setup and hold slack at least 0, skew at most {SKEW_LIMIT} ns, insertion at most "
               f"{INSERTION_LIMIT} ns, every loaded net annotated)")
    text = "\n".join(rows + [""] + details + [""] + sorted(notes) + [verdict]) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
