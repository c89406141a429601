#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from views_top_shifted import BAD, link_views

EDGE_TYPES = ("rising_edge", "falling_edge")


def sharp_rows(table):
    """The table with the row of its first clock slew repeated at every other slew."""
    match = re.search(r"values\s*\(([^)]*)\)", table)
    rows = re.findall(r'"([^"]*)"', match.group(1))
    if len(rows) < 2:
        raise SystemExit(f"a clock-to-output table in {BAD} has no clock slew axis")
    indent = re.search(r'\n([ \t]*)"', match.group(1)).group(1)
    values = "values( \\\n" + ", \\\n".join(f'{indent}"{rows[0]}"' for _ in rows) + " \\\n" + indent[:-2] + ")"
    return table[:match.start()] + values + table[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Copies a views folder by links, with every clock-to-output table "
                                                 "of the top's slow Liberty holding its sharpest clock edge's delays at "
                                                 "every clock slew.")
    parser.add_argument("views")
    parser.add_argument("out")
    options = parser.parse_args()
    views = Path(options.views).resolve()
    out = Path(options.out)
    link_views(views, out)

    count = 0

    def sharpen(match):
        nonlocal count
        group = match.group(0)
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
        if not kind or kind.group(1) not in EDGE_TYPES:
            return group

        def sharpen_table(table):
            nonlocal count
            count += 1
            return sharp_rows(table.group(0))

        return re.sub(r"\bcell_(?:rise|fall)\s*\(\w*\)\s*\{[^{}]*\}", sharpen_table, group)

    text = (views / "dpdcap_top" / BAD).read_text()
    text = re.sub(r"timing\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", sharpen, text)
    if not count:
        raise SystemExit(f"no clock-to-output table in {BAD}")
    header = (f"/* written by tests/cases/views_top_sharp_clock.py from {BAD}, with the clock-to-output delays of "
              f"the first clock slew at every slew */\n")
    (out / "dpdcap_top" / BAD).write_text(header + text)
    print(f"{out / 'dpdcap_top' / BAD}: {count} clock-to-output tables hold their first clock slew's delays at "
          f"every slew")
    return 0


if __name__ == "__main__":
    sys.exit(main())
