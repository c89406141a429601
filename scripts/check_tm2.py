#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

import klayout.db as db

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"


def arguments():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (the kit's TM2.bR) on a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--cell", help="top cell, if the GDS has more than one")
    parser.add_argument("--decks", default=str(DECKS), help="the kit's KLayout rule decks")
    parser.add_argument("--listed", type=int, default=20, help="violations printed")
    return parser.parse_args()


def kit_layer(decks, name):
    text = (decks / "layers_def.drc").read_text()
    match = re.search(rf"^{name}\s*=\s*get_polygons\((\d+),\s*(\d+)\)", text, re.MULTILINE)
    if not match:
        raise ValueError(f"{name} is not defined in {decks / 'layers_def.drc'}")
    return int(match.group(1)), int(match.group(2))


def main():
    options = arguments()
    decks = Path(options.decks)

    # rule and layers as the kit's deck defines them
    rules = json.loads((decks / "sg13g2_tech_default.json").read_text())["drc_rules"]
    space = rules["TM2_bR"]
    width = rules["TM2_bR_w"]
    run = rules["TM2_bR_cr"]
    metal = kit_layer(decks, "topmetal2_drw")
    inductor = kit_layer(decks, "ind_drw")
    print(f"TM2.bR: {space} um apart where a line is wider than {width} um and the run is over {run} um, "
          f"TopMetal2 {metal[0]}/{metal[1]}, inductor {inductor[0]}/{inductor[1]}")

    # only the two layers are read, which keeps a full die small in memory
    wanted = db.LayerMap()
    wanted.map(db.LayerInfo(*metal), 0)
    wanted.map(db.LayerInfo(*inductor), 1)
    reading = db.LoadLayoutOptions()
    reading.set_layer_map(wanted, False)
    layout = db.Layout()
    layout.read(options.gds, reading)
    if options.cell:
        top = layout.cell(options.cell)
        if top is None:
            raise ValueError(f"no cell {options.cell} in {options.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top cells in {options.gds}, name one with --cell")
        top = tops[0]
    unit = layout.dbu

    lines = db.Region(top.begin_shapes_rec(layout.find_layer(*metal)))
    if lines.is_empty():
        raise ValueError(f"no TopMetal2 ({metal[0]}/{metal[1]}) in {top.name} of {options.gds}")
    outside = lines - db.Region(top.begin_shapes_rec(layout.find_layer(*inductor)))

    # as in the deck, the lines are opened by half the width limit, so only parts wider than the limit
    # remain, and every line is measured against those parts. the run must exceed the limit, hence the
    # extra database unit. shielding is turned off, unlike the deck, because there a wide line's own edge
    # hides it from the check and two wide straps 4.9 um apart pass unflagged.
    half = round(width / 2 / unit)
    wide = outside.sized(-half).sized(half)
    pairs = lines.separation_check(wide, round(space / unit), False, db.Region.Euclidian, None,
                                   round(run / unit) + 1, None, False)

    # a pair of wide lines is found from both sides
    violations = {}
    for pair in pairs.each():
        box = pair.bbox()
        violations[(box.left, box.bottom, box.right, box.top)] = pair
    print(f"{top.name}: {lines.merged().count()} TopMetal2 polygons, {wide.count()} wide parts, "
          f"{len(violations)} violations")
    for box, pair in sorted(violations.items())[:options.listed]:
        parallel = min(pair.first.length(), pair.second.length()) * unit
        left, bottom, right, upper = (value * unit for value in box)
        print(f"  TM2.bR {pair.distance() * unit:.3f} um apart over {parallel:.1f} um "
              f"at ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {upper:.3f})")
    if violations:
        print(f"FAIL check_tm2 {top.name}: {len(violations)} TM2.bR violations")
        return 1
    print(f"PASS check_tm2 {top.name}: no TM2.bR violation")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_tm2: {type(error).__name__}: {error}")
        sys.exit(1)
