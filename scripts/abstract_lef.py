import argparse
import os
import re
import sys

import odb


def arguments():
    parser = argparse.ArgumentParser(
        prog="openroad -python -exit scripts/abstract_lef.py",
        description="Writes antenna areas from the finished netlist into a level's abstract, and for the top "
                    "opens the PLL keep-out and the ends of the TopMetal2 straps in its obstructions.")
    parser.add_argument("level", choices=["channel", "top"])
    parser.add_argument("database", help="the level's 6_final.odb")
    parser.add_argument("lef", help="the abstract from write_abstract_lef, rewritten in place")
    return parser.parse_args()


# check_antennas takes the largest entry of a pin, whatever its layer
def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max([area for area, _ in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)


def diff_area(mterm):
    return max([area for area, _ in mterm.getDiffArea()], default=0.0)


def load(path):
    # read_db aborts the whole session on a missing file
    if not os.path.isfile(path):
        sys.exit(f"abstract lef: {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit(f"abstract lef: {path} holds no block")
    return database.getChip().getBlock()


def pin_areas(block):
    areas = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = 0.0
        diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            # A block inside this level without antenna values would hide its gates, so the top must be
            # built on the channel's annotated abstract.
            if mterm.getMaster().isBlock() and mterm.getIoType() == "INPUT" and not mterm.hasDefaultAntennaModel():
                sys.exit(f"abstract lef: {iterm.getInst().getName()}/{mterm.getName()} carries no antenna "
                         f"values, so the gate area of {bterm.getName()} is unknown")
            if mterm.getIoType() == "INPUT":
                gate += gate_area(mterm)
            diff += diff_area(mterm)
        areas[bterm.getName()] = (bterm.getIoType(), gate, diff)
    return areas


def keepout(block):
    die = block.getDieArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMax() == die.xMax() and box.yMax() == die.yMax():
            return box.xMin(), box.yMin()
    sys.exit("abstract lef: no placement blockage at the north-east corner of the top")


def strap_span(block):
    # the keep-out's straps stop short of the east edge, so the longest set the east margin
    starts = []
    ends = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"abstract lef: no {name} net")
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                    starts.append(box.xMin())
                    ends.append(box.xMax())
    if not starts:
        sys.exit("abstract lef: no TopMetal2 straps")
    return max(starts), max(ends)


def number(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def antenna_lines(direction, gate, diff):
    lines = []
    if diff > 0 or direction == "OUTPUT":
        lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
    if direction == "INPUT" or gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
    return lines


def annotate(text, areas):
    output = []
    pin = None
    annotated = 0
    for line in text.split("\n"):
        opened = re.match(r"  PIN (\S+)$", line)
        if opened:
            pin = opened.group(1)
        elif line.startswith("  END "):
            pin = None
        if pin is not None and re.match(r"\s+ANTENNA", line):
            continue
        output.append(line)
        if pin in areas and line.strip() == "USE SIGNAL ;":
            output.extend(antenna_lines(*areas[pin]))
            annotated += 1
    missing = len(areas) - annotated
    if missing:
        sys.exit(f"abstract lef: {missing} signal pins of the netlist not found in the abstract")
    return "\n".join(output), annotated


def obstructions(text, block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    keepout_x, keepout_y = keepout(block)
    strap_west, strap_east = strap_span(block)

    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if match is None:
        sys.exit("abstract lef: no OBS section in the top's abstract")
    layers = re.findall(r"LAYER (\S+) ;", match.group(1))
    layers = [layer for layer in layers if layer != "OVERLAP"]
    if "TopMetal2" not in layers:
        sys.exit("abstract lef: the top's abstract does not obstruct TopMetal2")

    # The OVERLAP shapes make the outline rectilinear for placement, and every layer stops at the
    # keep-out. TopMetal2 also stops at the strap ends, so that the chip's straps can come in to meet them.
    lines = ["  OBS"]
    for layer in ["OVERLAP"] + layers:
        west, east = (strap_west, strap_east) if layer == "TopMetal2" else (die.xMin(), die.xMax())
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"     RECT  {number(west, scale)} {number(die.yMin(), scale)} "
                     f"{number(east, scale)} {number(keepout_y, scale)} ;")
        lines.append(f"     RECT  {number(west, scale)} {number(keepout_y, scale)} "
                     f"{number(keepout_x, scale)} {number(die.yMax(), scale)} ;")
    lines.append("  END")
    print(f"abstract lef: obstructions on {len(layers)} layers and OVERLAP stop at the keep-out "
          f"({number(keepout_x, scale)}, {number(keepout_y, scale)}), TopMetal2 from "
          f"{number(strap_west, scale)} to {number(strap_east, scale)} um")
    return text[:match.start()] + "\n" + "\n".join(lines) + "\n" + text[match.end():]


def main():
    args = arguments()
    block = load(args.database)
    if not os.path.isfile(args.lef):
        sys.exit(f"abstract lef: {args.lef} not found")
    with open(args.lef) as source:
        text = source.read()

    areas = pin_areas(block)
    text, annotated = annotate(text, areas)
    inputs = [name for name, (direction, _, _) in areas.items() if direction == "INPUT"]
    diodes = [name for name in inputs if areas[name][2] > 0]
    unloaded = [name for name in inputs if areas[name][1] == 0]
    print(f"abstract lef: {annotated} signal pins annotated, {len(inputs)} inputs ({len(diodes)} with "
          f"diffusion, {len(unloaded)} reaching no gate), {annotated - len(inputs)} outputs")

    if args.level == "top":
        text = obstructions(text, block)

    with open(args.lef + ".new", "w") as target:
        target.write(text)
    os.replace(args.lef + ".new", args.lef)


main()
