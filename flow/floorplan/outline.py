#!/usr/bin/env python3
"""Usage: outline.py {channel|top} {die|core|json} SYNTH_STAT

SYNTH_STAT is the channel's synth_stat.txt. For each channel height in whole
rows, the width is chosen so that the standard cells, as they will stand at
the floorplan, fill 52% of the rows left beside the SRAMs and their halos.
The height is the one whose top die comes nearest to 1.5:1.
"""

import json
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42

TARGET_UTILIZATION = 0.52

SRAM_SP_WIDTH = 416.64
SRAM_SP_HEIGHT = 191.34
SRAM_COUNT = 4
HALO = 5.0
SRAM_GAP = 10.08
SRAM_EAST_ROWS = 20.0

CHANNEL_MARGIN_X = 4.80
CHANNEL_MARGIN_Y = 3.78
CHANNEL_ROWS = range(100, 200)
ASPECT_RATIO = 1.5
CHANNEL_MIN_WEST = 300.0

PARTITION_GAP = 39.90
TOP_MARGIN_X = 10.08
TOP_MARGIN_Y = 26.46
TOP_REGION_FRACTION = 0.2
# rows between the west edge and the channels for the converter port buffers, halo included
PORT_STRIP = 15.84
KEEPOUT_WIDTH_FRACTION = 0.2
KEEPOUT_HEIGHT_FRACTION = 0.25

# floorplan area per synthesized flop: each flop becomes a scan flop
SCAN_FLOP_GROWTH = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
                    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
                    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
                    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def cell_areas(lef_path):
    areas = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                areas[name] = float(words[1]) * float(words[3])
                name = None
    return areas


def cell_counts(stat_path):
    """Cell counts of the whole hierarchy, from Yosys's stat report."""
    with open(stat_path) as stat:
        text = stat.read()
    start = text.find("=== design hierarchy ===")
    if start < 0:
        raise SystemExit(f"{stat_path}: no design hierarchy section")
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$",
                             text[start:], re.M):
        counts[match.group(2)] = int(match.group(1))
    return counts


def floorplan_cell_area(stat_path):
    """Standard-cell area expected at the floorplan.

    The synthesis buffers are removed at the floorplan and every flop is
    replaced by its scan twin, so buffers are left out and flops are
    counted at the scan flop's size.
    """
    lef = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"),
                       "lef", "sg13g2_stdcell.lef")
    areas = cell_areas(lef)
    total = 0.0
    for cell, count in cell_counts(stat_path).items():
        if not cell.startswith("sg13g2_") or cell.startswith("sg13g2_buf_"):
            continue
        total += count * areas[SCAN_FLOP_GROWTH.get(cell, cell)]
    return total


def channel_geometry(cell_area, rows):
    core_height = rows * ROW_HEIGHT
    die_height = core_height + 2 * CHANNEL_MARGIN_Y
    sram_block_width = SRAM_COUNT * SRAM_SP_WIDTH + (SRAM_COUNT - 1) * SRAM_GAP
    blocked = (sram_block_width + 2 * HALO) * (SRAM_SP_HEIGHT + 2 * HALO)
    row_area = cell_area / TARGET_UTILIZATION
    core_width = (row_area + blocked) / core_height
    core_width = max(core_width, sram_block_width + SRAM_EAST_ROWS + HALO + CHANNEL_MIN_WEST)
    die_width = snap_up(core_width + 2 * CHANNEL_MARGIN_X, SITE_WIDTH)
    core = (CHANNEL_MARGIN_X, CHANNEL_MARGIN_Y,
            die_width - CHANNEL_MARGIN_X, CHANNEL_MARGIN_Y + core_height)
    return {"die": (0.0, 0.0, die_width, die_height), "core": core,
            "cell_area": cell_area, "utilization": TARGET_UTILIZATION}


def top_geometry(channel):
    channel_width, channel_height = channel["die"][2], channel["die"][3]
    die_width = snap_up((2 * TOP_MARGIN_X + channel_width + PARTITION_GAP)
                        / (1 - TOP_REGION_FRACTION) + PORT_STRIP, SITE_WIDTH)
    # the core is cut to whole rows, so the column is rounded up to a row
    column_height = snap_up(4 * channel_height + 3 * PARTITION_GAP, ROW_HEIGHT)
    die_height = snap_up(2 * TOP_MARGIN_Y + column_height, TRACK_Y)
    core = (TOP_MARGIN_X, TOP_MARGIN_Y, die_width - TOP_MARGIN_X, die_height - TOP_MARGIN_Y)
    channels = []
    for index in range(4):
        y = core[3] - (index + 1) * channel_height - index * PARTITION_GAP
        channels.append((core[0] + PORT_STRIP, snap_down(y, TRACK_Y)))
    keepout = (snap_down(die_width * (1 - KEEPOUT_WIDTH_FRACTION), SITE_WIDTH),
               snap_down(die_height * (1 - KEEPOUT_HEIGHT_FRACTION), ROW_HEIGHT),
               die_width, die_height)
    region_x = core[0] + PORT_STRIP + channel_width + PARTITION_GAP
    return {"die": (0.0, 0.0, die_width, die_height), "core": core,
            "channel_size": (channel_width, channel_height), "channels": channels,
            "keepout": keepout, "region": (region_x, core[1], core[2], keepout[1])}


def main(argv):
    if len(argv) != 4 or argv[1] not in ("channel", "top") or argv[2] not in ("die", "core", "json"):
        raise SystemExit(__doc__)
    level, item, stat_path = argv[1:]
    if not os.path.exists(stat_path):
        return 0
    cell_area = floorplan_cell_area(stat_path)

    def aspect_error(rows):
        die = top_geometry(channel_geometry(cell_area, rows))["die"]
        return abs(die[2] / die[3] - ASPECT_RATIO)

    geometry = channel_geometry(cell_area, min(CHANNEL_ROWS, key=aspect_error))
    if level == "top":
        geometry = top_geometry(geometry)
    if item == "json":
        print(json.dumps(geometry, indent=1))
    else:
        print(" ".join(f"{value:.2f}" for value in geometry[item]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
