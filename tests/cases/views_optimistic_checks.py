#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

BAD = "dpdcap_channel_slow.lib"
# just over the tolerance of the comparison with flat timing
SHIFT = 0.030


def main():
    parser = argparse.ArgumentParser(description="Copies a views folder by links, with the setup and hold arcs of the "
                                                 "channel's converter pins in the slow Liberty asking 30 ps less.")
    parser.add_argument("views")
    parser.add_argument("out")
    options = parser.parse_args()
    views = Path(options.views).resolve()
    out = Path(options.out)

    for level in ("dpdcap_channel", "dpdcap_top"):
        target = out / level
        if target.exists():
            shutil.rmtree(target)
        target.mkdir(parents=True)
        for source in sorted((views / level).iterdir()):
            if not (level == "dpdcap_channel" and source.name == BAD):
                (target / source.name).symlink_to(source)

    text = (views / "dpdcap_channel" / BAD).read_text()
    shifted = 0

    def shift_values(match):
        nonlocal shifted
        shifted += 1
        return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) - SHIFT:.5f}", match.group(0))

    def shift_pin(match):
        return re.sub(r"(rise|fall)_constraint\(\w+\)\s*\{[^{}]*\}",
                      lambda table: re.sub(r"values\([^)]*\)", shift_values, table.group(0)), match.group(0))

    text = re.sub(r'pin\("cnv_[^"]*"\)\s*\{(?:[^{}]|\{(?:[^{}]|\{[^{}]*\})*\})*\}', shift_pin, text)
    if not shifted:
        raise SystemExit(f"no setup or hold table on a cnv_* pin in {BAD}")
    header = (f"/* written by tests/cases/views_optimistic_checks.py from {BAD}, with {shifted} setup and hold "
              f"tables of the cnv_* pins lowered by {SHIFT:.3f} ns */\n")
    (out / "dpdcap_channel" / BAD).write_text(header + text)
    print(f"{out / 'dpdcap_channel' / BAD}: {shifted} tables lowered by {SHIFT:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
