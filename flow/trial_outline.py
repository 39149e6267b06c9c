"""Outline of a trial transform size, scaled from its own synthesis as the frozen one was."""

import math
import sys

from floorplan import FROZEN_CORE, GRID_X, cell_areas, load

UTILIZATION = 0.52
ASPECT = 1.5
ROW_HEIGHT = 0.270


def rectangles(rows):
    margin_x, margin_y = FROZEN_CORE[0], FROZEN_CORE[1]
    die_height = rows * ROW_HEIGHT + 2 * margin_y

    # The die is the widest on the site grid that stays within 3:2, as the frozen one is
    die_width = GRID_X * math.floor(round(ASPECT * die_height / GRID_X, 6))
    return (0.0, 0.0, die_width, die_height), (margin_x, margin_y, die_width - margin_x, die_height - margin_y)


def utilization(area, rows):
    core = rectangles(rows)[1]
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def outline(synth_odb, out_file):
    block = load(synth_odb).getBlock()
    cells, srams = cell_areas(block)
    area = cells + srams

    # Whole rows, the count nearest the starting utilization
    guess = round(math.sqrt(area / UTILIZATION / ASPECT) / ROW_HEIGHT)
    rows = min(range(guess - 3, guess + 4), key=lambda count: abs(utilization(area, count) - UTILIZATION))
    die, core = rectangles(rows)

    print(f"cell area {cells:.1f} um2 with scan flip-flops, SRAM area {srams:.1f} um2")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um at {utilization(area, rows):.4f}, {rows} rows")
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, aspect {die[2] / die[3]:.4f}")
    with open(out_file, "w") as out:
        out.write(" ".join(f"{value:.3f}" for value in die) + "\n")
        out.write(" ".join(f"{value:.3f}" for value in core) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: trial_outline.py SYNTH_ODB OUTLINE_FILE")
    outline(sys.argv[1], sys.argv[2])
