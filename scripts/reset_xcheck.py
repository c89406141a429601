#!/usr/bin/env python3
"""Four-state reset simulation of a gate netlist: no control output may be unknown after reset."""

import argparse
import sys
import time
from pathlib import Path

from scan_flush import PROJECT, NetlistError, cell_models, compile_bench, find_top, read_netlists, run_bench, sram_models

RESETS = {
    "dpdcap_top": ["rst_smp_n", "rst_lnk_n", "rst_apb_n"],
    "dpdcap_channel": ["smp_rst_n"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate netlists of the level and of the partitions under it")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--work", default="build/reset_xcheck", help="folder for models, image and logs")
    parser.add_argument("--seeds", default="1,2", help="seeds of the clock phases, separated by commas")
    parser.add_argument("--skip-reset", metavar="PORT",
                        help="never assert this reset, to see the check fail on a design left unknown")
    parser.add_argument("--timeout", type=int, default=1800, help="time-out of each simulation in seconds")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        started = time.time()
        modules = read_netlists(arguments.netlists)
        top = find_top(modules, arguments.top)
        if top not in RESETS:
            raise NetlistError(f"no reset sequence for {top}")
        if arguments.skip_reset and arguments.skip_reset not in RESETS[top]:
            raise NetlistError(f"{top} has no reset port {arguments.skip_reset}")
        print(f"{top}: netlists read in {time.time() - started:.0f} s")

        defines = ["CHANNEL_LEVEL"] if top == "dpdcap_channel" else []
        image = compile_bench(PROJECT / "tb/reset_xcheck_tb.v", "reset_xcheck_tb", arguments.netlists,
                              cell_models(work) + sram_models(modules), work, defines)
        # the channel has one clock, so its phase needs no seeds
        seeds = [int(seed) for seed in arguments.seeds.split(",")]
        if top == "dpdcap_channel":
            seeds = seeds[:1]
        for seed in seeds:
            plusargs = [f"+seed={seed}"]
            if arguments.skip_reset:
                plusargs.append(f"+skip_reset={arguments.skip_reset}")
            output = run_bench(image, plusargs, work, f"seed{seed}", arguments.timeout)
            for line in output.splitlines():
                if line.startswith(("FAIL", "note", "RESET_XCHECK")):
                    print(f"seed {seed}: {line}")
            verdicts = [line for line in output.splitlines() if line.startswith("RESET_XCHECK ")]
            if len(verdicts) != 1 or not verdicts[0].startswith("RESET_XCHECK PASS"):
                failures.append(f"seed {seed}: " + (verdicts[-1] if verdicts else "no verdict"))
    except (NetlistError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("reset check " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
