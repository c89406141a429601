#!/usr/bin/env python3
"""Write a copy of the top's netlist in which the glitch-free mux takes its select and the other side's
enable without synchronizers, for scripts/switchover.py to reject.

The two flops of each synchronizer stay in place, but their output net is fed straight from their
input, so the enable registers see the applied rate and the other side's enable in the same cycle.
"""

import argparse
import re
import sys
from pathlib import Path

SYNCHRONIZERS = ["u_sync_select_wide", "u_sync_narrow_enable_wide", "u_sync_select_narrow",
                 "u_sync_wide_enable_narrow"]


def flop(text, synchronizer, stage):
    pattern = rf"^\s*sg13g2_\w+\s+\\u_clocking/{synchronizer}/{stage}\S*\s+\((.*?)\);"
    matches = list(re.finditer(pattern, text, re.S | re.M))
    if len(matches) != 1:
        sys.exit(f"found {len(matches)} flops {stage} of {synchronizer}, expected one")
    return matches[0]


def pin(connections, name):
    match = re.search(rf"\.{name}\((\\\S+ |[^()\s]+)\s*\)", connections)
    if not match:
        sys.exit(f"no {name} connection in {connections.strip()[:60]}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    wires = []
    assigns = []
    for synchronizer in SYNCHRONIZERS:
        source = pin(flop(text, synchronizer, "stage1").group(1), "D").group(1).strip()
        last = flop(text, synchronizer, "sync_out")
        output = pin(last.group(1), "Q")
        target = output.group(1).strip()
        loose = f"\\u_clocking/{synchronizer}/bypassed"
        start = last.start(1) + output.start(1)
        end = last.start(1) + output.end(1)
        text = text[:start] + f"{loose} " + text[end:]
        wires.append(f" wire {loose} ;")
        assigns.append(f" assign {target} = {source} ;")
        print(f"{synchronizer}: {target.strip()} now follows {source.strip()}")

    # the loose nets are declared ahead of the cells, since Icarus refuses a net used before it is declared
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if not first_wire:
        sys.exit(f"no wire declaration in {arguments.netlist}")
    text = text[:first_wire.start()] + "\n".join(wires) + "\n" + text[first_wire.start():]
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(assigns) + "\n" + text[position:]
    Path(arguments.copy).write_text(text)


if __name__ == "__main__":
    main()
