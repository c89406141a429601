import argparse
import os
import sys

import odb

TARGET = 0.52
TOLERANCE = 0.02
HALO = 5.0


def arguments():
    parser = argparse.ArgumentParser(
        prog="openroad -python -exit scripts/check_utilization.py",
        description="Utilization of each level at the floorplan: standard-cell area over the core less "
                    "macro footprints and halos. Partitions are held to the target, the top is reported.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=ODB",
                        help="channel=PATH or top=PATH, usually the level's 2_floorplan.odb")
    parser.add_argument("--target", type=float, default=TARGET)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--halo", type=float, default=HALO, help="um, for a macro without a halo of its own")
    return parser.parse_args()


def union_area(boxes):
    # area covered by a few rectangles, overlaps counted once
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def clip(box, core):
    clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def measure(path, halo_um):
    # read_db aborts the whole session on a missing file
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise ValueError(f"{path} holds no block")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    area_um2 = scale * scale
    core_box = block.getCoreArea()
    core = (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())

    cells = 0
    count = 0
    placed = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            halo = inst.getHalo()
            if halo is not None:
                grown = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                         box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
            else:
                margin = round(halo_um * scale)
                grown = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            macros.append(grown)
            continue
        # filler and decap cells are not counted, as they fill whatever is left
        if master.isPad() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP"):
            continue
        cells += master.getWidth() * master.getHeight()
        count += 1
        placed += inst.isPlaced()
    if not count:
        raise ValueError(f"{path} has no standard cells")

    macro_boxes = [box for box in (clip(box, core) for box in macros) if box]
    blockages = [clip((b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax()), core)
                 for b in block.getBlockages() if not b.isSoft()]
    blocked = union_area(macro_boxes)
    kept_out = union_area(macro_boxes + [box for box in blockages if box]) - blocked
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    available = core_area - blocked
    return {
        "block": block.getName(),
        "placed": placed > count // 2,
        "cells": count,
        "cell_area": cells / area_um2,
        "core_area": core_area / area_um2,
        "macro_area": blocked / area_um2,
        "macros": len(macros),
        "kept_out": kept_out / area_um2,
        "utilization": cells / available if available > 0 else float("inf"),
        "placeable": cells / (available - kept_out) if available - kept_out > 0 else float("inf"),
    }


def main():
    options = arguments()
    failures = 0
    judged = 0
    for entry in options.levels:
        level, equals, path = entry.partition("=")
        if not equals or level not in ("channel", "top"):
            print(f"FAIL {entry}: expected channel=ODB or top=ODB")
            failures += 1
            continue
        try:
            figures = measure(path, options.halo)
        except Exception as error:
            print(f"FAIL {level}: {path} can't be read: {type(error).__name__}: {error}")
            failures += 1
            continue
        print(f"{level} ({figures['block']}, {path})")
        print(f"  {figures['cells']} standard cells, {figures['cell_area']:.0f} um2")
        print(f"  core {figures['core_area']:.0f} um2, less {figures['macros']} macros with halos "
              f"{figures['macro_area']:.0f} um2")
        print(f"  utilization {100 * figures['utilization']:.1f}%, or {100 * figures['placeable']:.1f}% "
              f"without the hard placement blockages ({figures['kept_out']:.0f} um2)")
        if level == "top":
            print(f"INFO {level} utilization {100 * figures['utilization']:.1f}%, no target for the top")
        elif figures["placed"]:
            # repair and the clock tree add cells after the floorplan, so a placed database is only reported
            print(f"INFO {level} utilization {100 * figures['utilization']:.1f}% after placement, "
                  f"the target is set at the floorplan")
        else:
            low, high = options.target - options.tolerance, options.target + options.tolerance
            ok = low <= figures["utilization"] <= high
            failures += not ok
            judged += 1
            print(f"{'PASS' if ok else 'FAIL'} {level} utilization {100 * figures['utilization']:.1f}% "
                  f"at the floorplan, target {100 * options.target:.0f}% +/- {100 * options.tolerance:.0f}")
    if not judged:
        failures += 1
        print("FAIL no partition database at the floorplan was judged")
    print(f"{'FAIL' if failures else 'PASS'} check_utilization: {failures} level(s) missed")
    return 1 if failures else 0


sys.exit(main())
