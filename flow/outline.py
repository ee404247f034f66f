#!/usr/bin/env python3
"""Block outline"""

import math
import os
import re
import sys

# Standard-cell area of the routed layout at RTL freeze, fill, decap and taps aside (run signoff-1)
PLANNED_CELL_AREA = 1_986_719.0
UTILIZATION = 0.52
ASPECT = 1.6

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Inset the core from the die edge by whole sites and rows, as the floorplan snaps it there
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT
MACROS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 4, "RM_IHPSG13_1P_256x64_c2_bm_bist": 4}


def macro_size(name):
    lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef", name + ".lef")
    with open(lef) as stream:
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read()).groups()
    return float(width), float(height)


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def outline(cell_area=PLANNED_CELL_AREA):
    macro_area = sum(count * math.prod(macro_size(name)) for name, count in MACROS.items())

    # Free core area at the target utilization, plus the macros
    core_area = cell_area / UTILIZATION + macro_area
    core_height = math.sqrt(core_area / ASPECT)
    core_width = ASPECT * core_height

    # Keep half the die on the site grid, so both ports see the same rows and tracks
    core_width = snap_up(core_width, 2 * SITE_WIDTH)
    core_height = snap_up(core_height, ROW_HEIGHT)
    die = (0.0, 0.0, core_width + 2 * MARGIN_X, core_height + 2 * MARGIN_Y)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    return die, core, macro_area


def main():
    cell_area = float(sys.argv[2]) if len(sys.argv) > 2 else PLANNED_CELL_AREA
    die, core, macro_area = outline(cell_area)
    if len(sys.argv) > 1 and sys.argv[1] == "die":
        print(" ".join(f"{value:.2f}" for value in die))
    elif len(sys.argv) > 1 and sys.argv[1] == "core":
        print(" ".join(f"{value:.2f}" for value in core))
    else:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
        print(f"die  {die[2]:.2f} x {die[3]:.2f} um")
        print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {(core[2] - core[0]) / (core[3] - core[1]):.3f}")
        print(f"utilization {100 * cell_area / (core_area - macro_area):.1f}% of the core not under macros")


if __name__ == "__main__":
    main()
