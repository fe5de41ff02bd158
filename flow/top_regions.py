#!/usr/bin/env python3
"""Share out the top's die and its placed logic among the regions of the floorplan.

The regions follow from the DEF itself: the eight partitions, the channels and the strips
west and south of the grid, the free ninth grid cell less the notch (the L beside the
notch), the margins east and north of the grid, and the notch. A cell counts where its
centre stands. Taps, fill and decaps are counted apart from the logic.
"""

import argparse
import re
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for found in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", default="gharial_part")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = [(float(x) / units, float(y) / units)
               for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    die_x = max(x for x, _ in corners)
    die_y = max(y for _, y in corners)
    notch_x = min(x for x, y in corners if y == die_y and x > 0)
    notch_y = min(y for x, y in corners if x == die_x and y > 0)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
    blocks = [(float(x) / units, float(y) / units) for _, master, x, y, _ in placed if master == args.block]
    width, height = sizes[args.block]
    grid_x = max(x for x, _ in blocks) + width
    grid_y = max(y for _, y in blocks) + height
    ninth_x = max(x for x, _ in blocks)
    ninth_y = max(y for _, y in blocks)

    def region(x, y):
        if x >= notch_x and y >= notch_y:
            return "notch"
        if x >= grid_x:
            return "east margin"
        if y >= grid_y:
            return "north margin"
        if x >= ninth_x and y >= ninth_y:
            return "L beside the notch"
        return "channels and edge strips"

    area = {
        "partitions": len(blocks) * width * height,
        "L beside the notch": (grid_x - ninth_x) * (grid_y - ninth_y) - (grid_x - notch_x) * (grid_y - notch_y),
        "east margin": (die_x - grid_x) * notch_y,
        "north margin": (die_y - grid_y) * notch_x,
        "notch": (die_x - notch_x) * (die_y - notch_y),
    }
    area["channels and edge strips"] = grid_x * grid_y - (grid_x - ninth_x) * (grid_y - ninth_y) - area["partitions"]
    logic = dict.fromkeys(area, 0.0)
    cells = dict.fromkeys(area, 0)
    physical = dict.fromkeys(area, 0.0)
    for _, master, x, y, orientation in placed:
        if master not in sizes or master == args.block:
            continue
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        where = region(float(x) / units + cell_width / 2, float(y) / units + cell_height / 2)
        if PHYSICAL.match(master):
            physical[where] += cell_width * cell_height
        else:
            logic[where] += cell_width * cell_height
            cells[where] += 1

    print(f"die {die_x:.3f} x {die_y:.3f}, notch from ({notch_x:.3f}, {notch_y:.3f}), grid to ({grid_x:.3f}, {grid_y:.3f})")
    print(f"{'region':26} {'area um2':>10} {'logic um2':>10} {'cells':>7} {'taps, fill':>10}")
    for name in ("partitions", "channels and edge strips", "L beside the notch", "east margin", "north margin", "notch"):
        print(f"{name:26} {area[name]:10.1f} {logic[name]:10.1f} {cells[name]:7d} {physical[name]:10.1f}")
    print(f"{'die':26} {sum(area.values()):10.1f} {sum(logic.values()):10.1f} {sum(cells.values()):7d} "
          f"{sum(physical.values()):10.1f}")


if __name__ == "__main__":
    main()
