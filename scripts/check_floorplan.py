"""Hold a placed level and its flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python:

    openroad -python -exit scripts/check_floorplan.py LEVEL CONFIG RESULTS_DIR

LEVEL is channel or top, CONFIG the level's config.mk and RESULTS_DIR the
flow's results folder of that level. Utilization is read from
2_floorplan.odb, everything else from the latest placed database
(3_place.odb, else 3_4_place_resized.odb, else 3_3_place_gp.odb). Spare
cells go in after the resizer, so 3_3_place_gp.odb has none and misses
them. Each item is printed, and the exit status is 1 on any miss or on
anything that can't be read.
"""

import math
import os
import re
import sys
from collections import Counter

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
PARTITION_GAP = 40.0
GAP_TOLERANCE = 0.5
SRAM_NORTH_ROWS = 20.0
SRAM_EAST_SPAN = 1750.0
KEEPOUT_WIDTH_FRACTION = 0.2
KEEPOUT_HEIGHT_FRACTION = 0.25
MID_HEIGHT_TOLERANCE = 0.02
PORT_STRIP = 15.84

SRAM_SP = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_TP = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CHANNEL = "dpdcap_channel"

LEVELS = {
    "channel": {"max_layer": "Metal5", "supply_layer": "TopMetal1"},
    "top": {"max_layer": "TopMetal1", "supply_layer": "TopMetal2"},
}

# flops that stay plain: synchronizer first stages, the glitch-free mux enables and its reset synchronizers
UNSCANNED = [re.compile(r"/stage1"), re.compile(r"^u_clocking/.*enable"), re.compile(r"^u_clocking/u_sync_select_"),
             re.compile(r"^u_clocking/u_reset_sync_(wide|narrow)/")]

# cells of one spare group by kind, as flow/common/spare_cells.tcl makes them
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z]+)_(\d+)")
SPARE_GROUP = {"flop": 1, "nand": 2, "inv": 2, "nor": 2, "buf": 2, "tielo": 2, "tiehi": 1}
SPARE_GROUP_SPAN = 30.0
MAX_FANOUT = 8

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pin_boxes(block):
    """Centre of each signal pin, by name."""
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        placed = [bpin.getBBox() for bpin in bterm.getBPins()]
        if not placed or bterm.getBPins()[0].getPlacementStatus() == "NONE":
            pins[bterm.getName()] = None
            continue
        box = placed[0]
        pins[bterm.getName()] = (microns(block, (box.xMin() + box.xMax()) / 2),
                                 microns(block, (box.yMin() + box.yMax()) / 2))
    return pins


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_side(pins, die, patterns, side, item, extra=None):
    names = sorted(name for name in pins
                   if any(re.fullmatch(pattern, name) for pattern in patterns))
    if not names:
        report(False, item, f"no pin matches {patterns}")
        return
    misses = []
    for name in names:
        point = pins[name]
        if point is None or side_of(point, die) != side or (extra and not extra(name, point)):
            misses.append(name)
    report(not misses, item, f"{len(names) - len(misses)} of {len(names)} on the {side} edge"
           + (f", misses {misses[:4]}" if misses else ""))


def check_utilization(block):
    rows = sum(microns(block, row.getBBox().dx()) * microns(block, row.getBBox().dy())
               for row in block.getRows())
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad():
            continue
        cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = cells / rows if rows else 0.0
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{100 * utilization:.1f}% of {rows:.0f} um2 of rows at the floorplan "
           f"(target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%)")


def check_layers(block, settings, level):
    wanted = LEVELS[level]
    report(settings.get("MAX_ROUTING_LAYER") == wanted["max_layer"], "routing layers",
           f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, wanted {wanted['max_layer']}")
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layers.add(box.getTechLayer().getName())
    report(layers == {wanted["supply_layer"]}, "supply pins",
           f"on {sorted(layers) or 'no layer'}, wanted {wanted['supply_layer']}")


def check_scan(block):
    flops = scanned = spares = 0
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        name = master.getName()
        if "lgcp" in name or name.startswith("sg13g2_dl"):
            continue
        if SPARE_NAME.fullmatch(inst.getName()):
            spares += 1
            continue
        flops += 1
        if name.startswith("sg13g2_sdf"):
            scanned += 1
        elif not any(pattern.search(inst.getName()) for pattern in UNSCANNED):
            plain.append(inst.getName())
    report(flops > 0 and not plain, "scan flops",
           f"{scanned} of {flops} flops scanned, {flops - scanned - len(plain)} exempt, {spares} spare apart"
           + (f", {len(plain)} plain such as {plain[:3]}" if plain else ""))


def macros_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def check_channel(block, pins):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    middle = (die[1] + die[3]) / 2
    check_side(pins, die, [r"cnv_.*"], "west", "pins cnv_*")
    check_side(pins, die, [r"smp_clk"], "east", "pin smp_clk",
               lambda name, point: abs(point[1] - middle) <= MID_HEIGHT_TOLERANCE * (die[3] - die[1]))
    check_side(pins, die, [r"ctl_.*", r"rd_.*", r"res_.*", r"smp_rst_n", r"scan_.*"], "east",
               "pins ctl_* rd_* res_* smp_rst_n scan_*")

    srams = macros_of(block, SRAM_SP)
    problems = []
    for inst in srams:
        box = box_um(block, inst.getBBox())
        if inst.getOrient() != "R0":
            problems.append(f"{inst.getName()} {inst.getOrient()}")
        if box[0] < die[2] - SRAM_EAST_SPAN or core[3] - box[3] < SRAM_NORTH_ROWS \
                or core[2] - box[2] < SRAM_NORTH_ROWS:
            problems.append(f"{inst.getName()} at {box[0]:.1f} {box[1]:.1f}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} not fixed")
    report(len(srams) == 4 and not problems, "capture SRAMs",
           f"{len(srams)} found, R0 with pins south, in the eastern {SRAM_EAST_SPAN:.0f} um "
           f"and {SRAM_NORTH_ROWS:.0f} um or more from the north and east edges"
           + (f", misses {problems}" if problems else ""))

    strips = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    covered = 0
    for inst in srams:
        sram = inst.getBBox()
        for blockage in strips:
            box = blockage.getBBox()
            if box.xMin() <= sram.xMin() and box.xMax() >= sram.xMax() and box.yMax() <= sram.yMin():
                covered += 1
                break
    report(len(srams) > 0 and covered == len(srams), "hold rows",
           f"{covered} of {len(srams)} SRAMs have a soft blockage strip under their pins")


def keepout_of(block, die):
    width, height = die[2] - die[0], die[3] - die[1]
    return (die[2] - KEEPOUT_WIDTH_FRACTION * width, die[3] - KEEPOUT_HEIGHT_FRACTION * height,
            die[2], die[3])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=1.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def check_top(block, pins):
    die = box_um(block, block.getDieArea())
    keepout = keepout_of(block, die)

    hard = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()
            if not blockage.isSoft()]
    report(any(covers(box, keepout) for box in hard), "keep-out placement",
           f"hard blockage over {keepout[0]:.0f},{keepout[1]:.0f} to {keepout[2]:.0f},{keepout[3]:.0f}")
    routing = [layer.getName() for layer in block.getTech().getLayers()
               if layer.getType() == "ROUTING"]
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if covers(box_um(block, box), keepout):
            blocked.add(box.getTechLayer().getName())
    missing = [layer for layer in routing if layer not in blocked]
    report(not missing, "keep-out layers",
           f"{len(routing) - len(missing)} of {len(routing)} routing layers obstructed"
           + (f", open on {missing}" if missing else ""))
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), keepout)]
    report(not inside, "keep-out empty", f"{len(inside)} instances inside"
           + (f", such as {inside[:3]}" if inside else ""))
    inside_pins = [name for name, point in pins.items()
                   if point and keepout[0] <= point[0] <= keepout[2] and keepout[1] <= point[1] <= keepout[3]]
    report(not inside_pins, "keep-out pins", f"{len(inside_pins)} pins inside")

    channels = macros_of(block, CHANNEL)
    boxes = [box_um(block, inst.getBBox()) for inst in channels]
    orient = [inst.getOrient() for inst in channels]
    order = [box[1] for box in boxes]
    report(len(channels) == 4 and all(o == "R0" for o in orient) and order == sorted(order, reverse=True),
           "partitions", f"{len(channels)} found, orientations {orient}, channel 0 north")
    gaps = [boxes[k][1] - boxes[k + 1][3] for k in range(len(boxes) - 1)]
    report(len(gaps) == 3 and all(PARTITION_GAP - GAP_TOLERANCE <= gap <= PARTITION_GAP for gap in gaps),
           "horizontal channels", f"gaps {[round(gap, 2) for gap in gaps]} um")
    column_east = max((box[2] for box in boxes), default=0.0)
    column_west = min((box[0] for box in boxes), default=0.0)
    others = [box_um(block, inst.getBBox()) for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() != CHANNEL]
    nearest = min((box[0] for box in others if box[0] >= column_east), default=die[2])
    beside = [box for box in others if box[0] < column_east]
    strip = column_west - box_um(block, block.getCoreArea())[0]
    report(nearest - column_east >= PARTITION_GAP - GAP_TOLERANCE and not beside
           and abs(strip - PORT_STRIP) < 1.0,
           "vertical channel", f"{nearest - column_east:.1f} um from the column to the next macro, "
           f"{len(beside)} macros beside the horizontal channels, port strip {strip:.2f} um "
           f"(wanted {PORT_STRIP})")

    srams = macros_of(block, SRAM_TP)
    region = (column_east + PARTITION_GAP, die[1], die[2], keepout[1])
    problems = [f"{inst.getName()} {inst.getOrient()}" for inst in srams
                if inst.getOrient() != "R90"
                or not covers(region, box_um(block, inst.getBBox()), 0.0)]
    report(len(srams) == 2 and not problems, "FIFO SRAMs",
           f"{len(srams)} found, R90 with pins east, inside the top region"
           + (f", misses {problems}" if problems else ""))

    def channel_stretch(name, point):
        index = int(re.match(r"cnv_\w+_(\d)", name).group(1))
        box = boxes[index] if index < len(boxes) else None
        return box is not None and box[1] <= point[1] <= box[3]

    check_side(pins, die, [r"cnv_(tx|obs|valid)_\d.*"], "west", "pins cnv_*_K", channel_stretch)
    check_side(pins, die, [r"cnv_frame"], "west", "pin cnv_frame")
    check_side(pins, die, [r"smp_w", r"smp_n", r"scan_clk", r"rst_smp_n"], "north",
               "pins sample clocks", lambda name, point: point[0] < keepout[0])
    check_side(pins, die, [r"m_axis_.*", r"lnk_clk", r"rst_lnk_n"], "east", "pins link",
               lambda name, point: point[1] < keepout[1])
    check_side(pins, die, [r"apb_.*", r"pclk", r"rst_apb_n", r"scan_en", r"scan_mode",
                           r"scan_in.*", r"scan_out.*"], "south", "pins APB and scan")


def centre(block, inst):
    box = inst.getBBox()
    return (microns(block, box.xMin() + box.xMax()) / 2, microns(block, box.yMin() + box.yMax()) / 2)


def spare_problems(group, kind, inst):
    """What keeps one spare cell from serving an ECO."""
    name = inst.getName()
    problems = []
    if not inst.isPlaced():
        problems.append(f"{name} is not placed")
    if inst.isDoNotTouch() != (kind != "flop"):
        problems.append(f"{name} has dont_touch {'unset' if kind != 'flop' else 'set'}")
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            if iterm.getNet() is None:
                problems.append(f"{name}/{iterm.getMTerm().getName()} has no supply")
            continue
        pin = f"{name}/{iterm.getMTerm().getName()}"
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if not kind.startswith("tie"):
                if net is not None:
                    problems.append(f"{pin} drives {net.getName()}")
                continue
            loads = [] if net is None else [other for other in net.getITerms() if other.getInst() != inst]
            strangers = [other.getInst().getName() for other in loads
                         if not other.getInst().getName().startswith(f"spare_{group}_")]
            if not loads or strangers or len(loads) > MAX_FANOUT:
                problems.append(f"{pin} has {len(loads)} loads" + (f", {strangers[0]} outside the group" if strangers else ""))
            flop = any(other.getInst().getName().startswith(f"spare_{group}_flop") for other in loads)
            if net is not None and net.isDoNotTouch() == flop:
                problems.append(f"net {net.getName()} has dont_touch {'set' if flop else 'unset'}")
            continue
        drivers = [] if net is None else [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getName().startswith(f"spare_{group}_tie"):
            problems.append(f"{pin} is not tied within its group")
    return problems


def check_spares(block, settings):
    groups = int(settings.get("SPARE_GROUPS", "0") or 0)
    found = {}
    for inst in block.getInsts():
        match = SPARE_NAME.fullmatch(inst.getName())
        if match:
            found.setdefault(int(match.group(1)), []).append((match.group(2), inst))
    counts = Counter(kind for members in found.values() for kind, _ in members)
    expected = Counter({kind: groups * count for kind, count in SPARE_GROUP.items()})
    area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for members in found.values() for _, inst in members)
    report(groups > 0 and counts == expected and sorted(found) == list(range(groups)), "spare cells",
           f"{len(found)} groups of SPARE_GROUPS {groups or 'unset'}, "
           + ", ".join(f"{counts[kind]} {kind}" for kind in SPARE_GROUP) + f", {area:.0f} um2")

    problems = [problem for group, members in found.items() for kind, inst in members
                for problem in spare_problems(group, kind, inst)]
    report(bool(found) and not problems, "spare ties",
           "inputs tied within each group, outputs free, dont_touch on all but the flops"
           + (f", missed {len(problems)} times, such as {problems[:3]}" if problems else ""))

    # groups stay whole and apart, at about the lattice pitch of the spare hook
    if not found:
        report(False, "spare spread", "no spare group")
        return
    rows = sum(microns(block, row.getBBox().dx()) * microns(block, row.getBBox().dy()) for row in block.getRows())
    pitch = math.sqrt(rows / max(groups, 1))
    centres = {}
    span = 0.0
    for group, members in found.items():
        points = [centre(block, inst) for _, inst in members]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        span = max([span] + [math.dist(point, centres[group]) for point in points])
    apart = [min((math.dist(centres[group], centres[other]) for other in centres if other != group), default=0.0)
             for group in centres]
    reach = sorted(min(math.dist(centre(block, inst), point) for point in centres.values())
                   for inst in block.getInsts()
                   if inst.isPlaced() and not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
                   and not SPARE_NAME.fullmatch(inst.getName()))
    share = sum(distance <= pitch for distance in reach) / len(reach) if reach else 0.0
    report(span <= SPARE_GROUP_SPAN and min(apart) >= pitch / 2, "spare spread",
           f"cells within {span:.1f} um of their group centre (at most {SPARE_GROUP_SPAN:.0f}), groups "
           f"{min(apart):.0f} to {max(apart):.0f} um apart (at least half of {pitch:.0f} um), "
           f"{100 * share:.1f}% of the other cells within {pitch:.0f} um of a group")


def main(argv):
    if len(argv) != 4 or argv[1] not in LEVELS:
        print(__doc__)
        return 1
    level, config, results = argv[1:]
    try:
        settings = read_settings(config)
        _, floorplan = read_block(os.path.join(results, "2_floorplan.odb"))
        for stage in ("3_place", "3_4_place_resized", "3_3_place_gp"):
            placed_path = os.path.join(results, f"{stage}.odb")
            if os.path.exists(placed_path):
                break
        _, block = read_block(placed_path)
        print(f"reading {placed_path}")
        if level == "channel":
            check_utilization(floorplan)
        check_layers(block, settings, level)
        pins = pin_boxes(block)
        if level == "channel":
            check_channel(block, pins)
        else:
            check_top(block, pins)
        check_scan(block)
        check_spares(block, settings)
    except Exception as error:
        report(False, "read", f"{type(error).__name__}: {error}")
    print(f"{'FAIL' if failures else 'PASS'} check_floorplan {level}: "
          f"{len(failures)} item(s) missed")
    return 1 if failures else 0


sys.exit(main(sys.argv))
