import argparse
import os
import re
import sys

import odb
import openroad

MARGIN_UM = 100.0
PLL_MASTER = "pll_standin"

lines = []
failures = []


def arguments():
    parser = argparse.ArgumentParser(
        prog="openroad -python -exit scripts/abstract_check.py",
        description="Loads a level's abstract as its parent would. The top's LEF is placed in a small chip "
                    "floorplan with a PLL-sized cell in the keep-out, and the channel's LEF is read under the "
                    "top's routed DEF for the antenna check.")
    parser.add_argument("level", choices=["channel", "top"])
    parser.add_argument("lef", help="the abstract to check")
    parser.add_argument("--design", required=True,
                        help="the top's 6_final.odb for the top's abstract, its 6_final.def for the channel's")
    parser.add_argument("--libraries", nargs="+", required=True,
                        help="technology LEF first, then the cell and SRAM LEFs that the design needs")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def report(message):
    print(f"abstract check: {message}")
    lines.append(message)


def fail(message):
    report(f"FAIL {message}")
    failures.append(message)


def need(path):
    # the readers abort the whole session on a missing file
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file {path}")
        finish()
    return path


def finish():
    status = "FAIL" if failures else "PASS"
    report(f"{status}, {len(failures)} failures")
    with open(os.path.join(ARGS.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def tcl(design, command):
    # evalTclString hands back an error message as if it were a result
    code = design.evalTclString(f"catch {{{command}}} abstract_check_message")
    return code == "0", design.evalTclString("set abstract_check_message")


def microns(value, scale):
    return f"{value / scale:.2f}"


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def clip(box, region):
    clipped = (max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def antenna_values(master):
    # check_antennas judges an input only with a gate area, and counts diffusion from any pin
    inputs = outputs = unloaded = 0
    missing = []
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        if mterm.getIoType() == "INPUT":
            inputs += 1
            gates = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
            if not gates:
                missing.append(mterm.getName())
            elif max(area for area, _ in gates) == 0:
                unloaded += 1
        else:
            outputs += 1
            if not mterm.getDiffArea():
                missing.append(mterm.getName())
    name = master.getName()
    if missing:
        fail(f"{len(missing)} of {inputs + outputs} signal pins of {name} carry no antenna area "
             f"(first {missing[0]})")
    else:
        report(f"pass every signal pin of {name} carries its antenna area: {inputs} inputs with gate area "
               f"({unloaded} at 0 because they reach no gate), {outputs} outputs with diffusion area")


def drawn_top(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} holds no block")
        finish()
    block = database.getChip().getBlock()
    die = block.getDieArea()
    keepout = None
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMax() == die.xMax() and box.yMax() == die.yMax():
            keepout = (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                       box.xMax() - die.xMin(), box.yMax() - die.yMin())
    if keepout is None:
        fail("the top's database has no placement blockage at its north-east corner")
        finish()
    straps = {}
    for name in ("VDD", "VSS"):
        straps[name] = sorted(
            (box.xMin() - die.xMin(), box.yMin() - die.yMin(), box.xMax() - die.xMin(), box.yMax() - die.yMin())
            for swire in block.findNet(name).getSWires() for box in swire.getWires()
            if not box.isVia() and box.getTechLayer().getName() == "TopMetal2")
    return keepout, straps, die.dx(), die.dy()


def check_supply(master, straps, scale):
    for name, drawn in straps.items():
        mterm = master.findMTerm(name)
        pins = sorted((box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for mpin in mterm.getMPins() for box in mpin.getGeometry()
                      if box.getTechLayer().getName() == "TopMetal2") if mterm else []
        if pins != drawn:
            extra = len(set(pins) - set(drawn))
            absent = len(set(drawn) - set(pins))
            fail(f"{name}: {extra} pin shapes not drawn, {absent} drawn straps not pins")
        else:
            ends = sorted({(box[0], box[2]) for box in drawn})
            spans = ", ".join(f"{microns(west, scale)} to {microns(east, scale)}" for west, east in ends)
            report(f"pass {name} pins are the {len(drawn)} TopMetal2 straps as drawn (x = {spans} um)")


def check_obstructions(master, tech, keepout, straps, width, height, scale):
    # everything but the keep-out is obstructed, and on TopMetal2 the margins beyond the strap ends stay open
    strap_boxes = [box for boxes in straps.values() for box in boxes]
    strap_west = max(box[0] for box in strap_boxes)
    strap_east = max(box[2] for box in strap_boxes)
    inside = 0
    layer_faults = len(failures)
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING":
            continue
        west, east = (strap_west, strap_east) if layer.getName() == "TopMetal2" else (0, width)
        region = [(west, 0, east, keepout[1]), (west, keepout[1], keepout[0], height)]
        boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in master.getObstructions()
                 if box.getTechLayer().getName() == layer.getName()]
        inside += sum(1 for box in boxes if clip(box, keepout))
        covered = union_area([part for box in boxes for piece in region for part in [clip(box, piece)] if part])
        expected = sum((piece[2] - piece[0]) * (piece[3] - piece[1]) for piece in region)
        if covered != expected:
            fail(f"{layer.getName()} obstructions cover {covered / scale ** 2:.0f} of the "
                 f"{expected / scale ** 2:.0f} um2 that they must")
        if union_area(boxes) != covered:
            fail(f"{layer.getName()} obstructions reach into the keep-out or beyond the strap ends")
    if inside:
        fail(f"{inside} obstruction boxes reach into the keep-out")
    elif len(failures) == layer_faults:
        report(f"pass no obstruction box reaches into the keep-out ({microns(keepout[0], scale)}, "
               f"{microns(keepout[1], scale)} to the north-east corner), every routing layer is obstructed "
               f"elsewhere, TopMetal2 open beyond x = {microns(strap_west, scale)} and "
               f"{microns(strap_east, scale)} um")


def check_chip(design, database, master, keepout, width, height):
    scale = database.getTech().getDbUnitsPerMicron()
    site = database.findMaster("sg13g2_buf_1").getSite()
    keepout_width = keepout[2] - keepout[0]
    keepout_height = keepout[3] - keepout[1]
    if keepout_width % site.getWidth() or keepout_height % site.getHeight():
        fail("the keep-out is not a whole number of sites and rows")
        return

    # a standard-cell block of the keep-out's size, so that the placement check judges its overlaps
    pll_lef = os.path.join(ARGS.out, "pll_standin.lef")
    with open(pll_lef, "w") as lef:
        lef.write(f"VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO {PLL_MASTER}\n"
                  f"  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE {keepout_width / scale:.3f} BY {keepout_height / scale:.3f} ;\n"
                  f"  SYMMETRY X Y ;\n  SITE {site.getName()} ;\nEND {PLL_MASTER}\nEND LIBRARY\n")
    netlist = os.path.join(ARGS.out, "chip.v")
    with open(netlist, "w") as verilog:
        verilog.write(f"module chip ();\n  {master.getName()} u_block ();\n  {PLL_MASTER} u_pll ();\nendmodule\n")
    margin = round(MARGIN_UM * scale)
    die = f"0 0 {(width + 2 * margin) / scale} {(height + 2 * margin) / scale}"
    core = f"{margin / 2 / scale} {margin / 2 / scale} {(width + 1.5 * margin) / scale} {(height + 1.5 * margin) / scale}"
    for command in (f"read_lef {pll_lef}", f"read_verilog {netlist}", "link_design chip",
                    f"initialize_floorplan -die_area {{{die}}} -core_area {{{core}}} -site {site.getName()}"):
        ok, message = tcl(design, command)
        if not ok:
            fail(f"chip floorplan: {command}: {message}")
            return

    block = database.getChip().getBlock()
    rows = {row.getOrigin()[1]: row for row in block.getRows()}
    first = min(rows)
    row_x = rows[first].getOrigin()[0]
    x = row_x + (margin - row_x) // site.getWidth() * site.getWidth()
    y = first + (margin - first) // site.getHeight() * site.getHeight()
    unit = block.findInst("u_block")
    unit.setOrient("R0")
    unit.setLocation(x, y)
    unit.setPlacementStatus("FIRM")
    pll = block.findInst("u_pll")
    pll_row = rows.get(y + keepout[1])
    if pll_row is None:
        fail("chip floorplan: no row at the keep-out's south edge")
        return
    pll.setOrient(pll_row.getOrient())
    pll.setLocation(x + keepout[0], y + keepout[1])
    pll.setPlacementStatus("FIRM")

    ok, message = tcl(design, "check_placement -verbose")
    if ok:
        report(f"pass a {keepout_width / scale:.2f} x {keepout_height / scale:.2f} um cell fills the keep-out "
               f"beside the placed block, and check_placement accepts it")
    else:
        fail(f"check_placement rejects the PLL-sized cell in the keep-out: {message}")

    # the rest of the outline must still keep cells out
    probe = odb.dbInst.create(block, database.findMaster("sg13g2_buf_1"), "u_probe")
    probe.setLocation(x + (keepout[0] // 2) // site.getWidth() * site.getWidth(),
                      y + (keepout[1] // 2) // site.getHeight() * site.getHeight())
    probe.setOrient(rows[probe.getLocation()[1]].getOrient())
    probe.setPlacementStatus("PLACED")
    ok, message = tcl(design, "check_placement -verbose")
    if ok:
        fail("check_placement accepts a cell in the middle of the block")
    else:
        report("pass check_placement rejects a cell in the middle of the block")


def check_top(design, database):
    keepout, straps, width, height = drawn_top(need(ARGS.design))
    master = database.findMaster("dpdcap_top")
    if master is None:
        fail(f"{ARGS.lef} holds no dpdcap_top")
        finish()
    scale = database.getTech().getDbUnitsPerMicron()
    if (master.getWidth(), master.getHeight()) != (width, height):
        fail("the abstract's size differs from the database's outline")
    antenna_values(master)
    check_supply(master, straps, scale)
    check_obstructions(master, database.getTech(), keepout, straps, width, height, scale)
    check_chip(design, database, master, keepout, width, height)


def check_channel(design, database):
    master = database.findMaster("dpdcap_channel")
    if master is None:
        fail(f"{ARGS.lef} holds no dpdcap_channel")
        finish()
    antenna_values(master)
    ok, message = tcl(design, f"read_def {need(ARGS.design)}")
    if not ok:
        fail(f"read_def: {message}")
        finish()

    block = database.getChip().getBlock()
    judged = connected = 0
    for inst in block.getInsts():
        if inst.getMaster() != master:
            continue
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() != "SIGNAL" or mterm.getIoType() != "INPUT" or iterm.getNet() is None:
                continue
            connected += 1
            if mterm.hasDefaultAntennaModel() and max(
                    [area for area, _ in mterm.getDefaultAntennaModel().getGateArea()], default=0) > 0:
                judged += 1
    if connected == 0:
        fail("the top's DEF holds no connected channel input")
    elif judged < connected:
        fail(f"the top's antenna check can judge {judged} of {connected} channel inputs")
    else:
        report(f"pass the top's antenna check judges all {connected} channel inputs")

    antenna_report = os.path.join(ARGS.out, "antennas.rpt")
    ok, message = tcl(design, f"check_antennas -report_file {antenna_report}")
    if not ok:
        fail(f"check_antennas: {message}")
        return
    # the report lists only violating nets, so it is empty when all pass
    if not os.path.isfile(antenna_report):
        fail(f"check_antennas wrote no {antenna_report}")
        return
    violated = []
    net = None
    with open(antenna_report) as text:
        for line in text:
            opened = re.match(r"Net: (\S+)", line)
            if opened:
                net = opened.group(1)
            elif f"({master.getName()})" in line and net not in violated:
                violated.append(net)
    if violated:
        fail(f"{len(violated)} top nets into the channels break the antenna rule (first {violated[0]})")
    else:
        report(f"pass no judged top net into a channel breaks the antenna rule ({judged} inputs judged)")


def main():
    os.makedirs(ARGS.out, exist_ok=True)
    tech = openroad.Tech()
    for library in ARGS.libraries:
        tech.readLef(need(library))
    tech.readLef(need(ARGS.lef))
    design = openroad.Design(tech)
    database = tech.getDB()
    report(f"{ARGS.level} abstract {ARGS.lef}")
    if ARGS.level == "top":
        check_top(design, database)
    else:
        check_channel(design, database)
    finish()


ARGS = arguments()
main()
