#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

BAD = "dpdcap_top_slow.lib"
# well over the check's tolerance of 0.02 ns, and in the direction that hides a violation
SHIFT = 0.050


def pin_block(text, name):
    """(start, end) of the pin group of the named pin, braces included."""
    match = re.search(r'pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not match:
        raise SystemExit(f"no pin {name} in {BAD}")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), position + 1
    raise SystemExit(f"pin {name} is not closed")


def lower_tables(pin, timing_types, tables):
    """The pin group with the values of the named tables lowered by SHIFT in the timing groups of the
    given types, and the number of tables changed."""
    count = 0

    def lower_values(match):
        return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) - SHIFT:.5f}", match.group(0))

    def lower_timing(match):
        nonlocal count
        group = match.group(0)
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
        if not kind or kind.group(1) not in timing_types:
            return group

        def lower_table(table):
            nonlocal count
            count += 1
            return re.sub(r"values\s*\([^)]*\)", lower_values, table.group(0))

        return re.sub(r"\b(?:" + "|".join(tables) + r")\s*\(\w*\)\s*\{[^{}]*\}", lower_table, group)

    return re.sub(r"timing\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", lower_timing, pin), count


def link_views(views, out):
    """The views folder copied by links, all but the top's slow Liberty."""
    for level in ("dpdcap_channel", "dpdcap_top"):
        target = out / level
        if target.exists():
            shutil.rmtree(target)
        target.mkdir(parents=True)
        for source in sorted((views / level).iterdir()):
            if not (level == "dpdcap_top" and source.name == BAD):
                (target / source.name).symlink_to(source)


def main():
    parser = argparse.ArgumentParser(description="Copies a views folder by links, with the top's slow Liberty asking "
                                                 "50 ps less setup at one input and giving 50 ps less clock to output "
                                                 "at one output.")
    parser.add_argument("views")
    parser.add_argument("out")
    parser.add_argument("--input", default="cnv_tx_1[20]")
    parser.add_argument("--output", default="m_axis_tdata[0]")
    options = parser.parse_args()
    views = Path(options.views).resolve()
    out = Path(options.out)
    link_views(views, out)

    text = (views / "dpdcap_top" / BAD).read_text()
    changes = [(options.input, ("setup_rising",), ("rise_constraint", "fall_constraint")),
               (options.output, ("rising_edge", "falling_edge"), ("cell_rise", "cell_fall"))]
    counts = []
    for name, timing_types, tables in changes:
        start, end = pin_block(text, name)
        pin, count = lower_tables(text[start:end], timing_types, tables)
        if not count:
            raise SystemExit(f"no {' or '.join(tables)} table of a {' or '.join(timing_types)} arc on {name}")
        text = text[:start] + pin + text[end:]
        counts.append(f"{count} at {name}")
    header = (f"/* written by tests/cases/views_top_shifted.py from {BAD}, with the setup tables of {options.input} "
              f"and the clock-to-output tables of {options.output} lowered by {SHIFT:.3f} ns */\n")
    (out / "dpdcap_top" / BAD).write_text(header + text)
    print(f"{out / 'dpdcap_top' / BAD}: tables lowered by {SHIFT:.3f} ns, {', '.join(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
