#!/usr/bin/env python3
"""Write a copy of a gate netlist with one scan flop taken off its chain, for scan_flush.py to reject.

With --kind sce the flop's scan enable is tied low, so the chain still traces but the flop loads its
functional input in shift and the simulation must see the pattern broken. With --kind scd the flop's
scan input is tied low, so the trace itself must find the chain cut. With --kind load the flop's
functional input is moved to scan_in[0], which the trace must refuse as a functional load on a scan
input. With --kind spare the first spare flop takes the functional input of the middle flop, as an ECO
would use it, so it is no longer a spare and must be reported as a flop on no chain.
"""

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(\s*sg13g2_sdfrbpq?_\d+\s+(\\\S+|\w+)\s*\()(.*?)(\);)", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--kind", choices=["sce", "scd", "load", "spare"], default="sce")
    parser.add_argument("--flop", help="instance name (default: the scan flop in the middle of the file)")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    flops = list(FLOP.finditer(text))
    if not flops:
        sys.exit(f"no scan flop in {arguments.netlist}")
    if arguments.flop:
        chosen = [match for match in flops if match.group(2).lstrip("\\") == arguments.flop.lstrip("\\")]
        if not chosen:
            sys.exit(f"no scan flop {arguments.flop} in {arguments.netlist}")
        match = chosen[0]
    else:
        match = flops[len(flops) // 2]

    pin = "D" if arguments.kind in ("load", "spare") else arguments.kind.upper()
    value = "scan_in[0]" if arguments.kind == "load" else "1'b0"
    if arguments.kind == "spare":
        functional = re.search(r"\.D\((\\\S+ |[^()]*)\)", match.group(3))
        spares = [found for found in flops if re.search(r"spare_\d+_flop_\d+$", found.group(2))]
        if not functional or not spares:
            sys.exit(f"no spare flop or functional input to take in {arguments.netlist}")
        value = functional.group(1)
        match = spares[0]
    connections, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", lambda _: f".{pin}({value})", match.group(3))
    if count != 1:
        sys.exit(f"{match.group(2)} has no {pin} connection to cut")
    Path(arguments.copy).write_text(text[:match.start(3)] + connections + text[match.end(3):])
    print(f"{pin} of {match.group(2)} set to {value} in {arguments.copy}")


if __name__ == "__main__":
    main()
