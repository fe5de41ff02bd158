#!/usr/bin/env python3
"""Where a level's global routes pass the router's derated capacity, and whose cells stand there.

Reads the congestion report of the global route and the placed DEF, sums the overflow
of each gcell edge into square tiles, and prints a map of the tiles, the worst tiles with
the units whose cells stand in them, and each unit's share of all overflow.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ENTRY = re.compile(
    r"violation type: (\w+) congestion\s*\n\s*srcs:.*?\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def unit_of(name):
    # cells keep their RTL unit in front of the first dot or slash
    name = name.replace("\\", "")
    for separator in (".", "/"):
        if separator in name:
            return name.split(separator)[0]
    return "(top glue)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--worst", type=int, default=8)
    args = parser.parse_args()

    entries = ENTRY.findall(args.report.read_text())
    if not entries:
        sys.exit(f"congestion_map: no entry read from {args.report}")
    overflow = Counter()
    directions = Counter()
    for direction, _, _, excess, x0, y0, x1, y1 in entries:
        tile = (int((float(x0) + float(x1)) / 2 // args.tile), int((float(y0) + float(y1)) / 2 // args.tile))
        overflow[tile] += int(excess)
        directions[direction] += int(excess)

    text = args.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    width, height = max(die[0::2]) / units, max(die[1::2]) / units
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    cells = defaultdict(Counter)
    for name, master, x, y in COMPONENT.findall(components):
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        tile = (int(int(x) / units // args.tile), int(int(y) / units // args.tile))
        cells[tile][unit_of(name)] += 1

    total = sum(overflow.values())
    print(f"{len(entries)} gcell edges over the derated capacity by {total} tracks "
          f"({directions['Horizontal']} horizontal, {directions['Vertical']} vertical)")
    print(f"map of {args.tile:g} um tiles, north up; digits are tens of tracks over, '+' 100 or more")
    columns = int(width // args.tile) + 1
    rows = int(height // args.tile) + 1
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            value = overflow.get((column, row), 0)
            line += "." if value == 0 else ("+" if value >= 100 else str(max(1, value // 10)))
        print(f"{row * args.tile:6.0f} {line}")

    print(f"\nworst tiles (lower-left corner in um), tracks over, and the units of their cells")
    for tile, value in overflow.most_common(args.worst):
        mix = cells.get(tile, Counter())
        count = sum(mix.values())
        shares = ", ".join(f"{unit} {100 * n / count:.0f}%" for unit, n in mix.most_common(4)) if count else "no cells"
        print(f"({tile[0] * args.tile:5.0f}, {tile[1] * args.tile:5.0f})  {value:5d}  {count:5d} cells: {shares}")

    by_unit = Counter()
    for tile, value in overflow.items():
        mix = cells.get(tile, Counter())
        count = sum(mix.values())
        for unit, n in mix.items():
            by_unit[unit] += value * n / count
    print("\nshare of the overflow by the units whose cells stand in its tiles")
    for unit, value in by_unit.most_common(8):
        print(f"  {unit:24} {100 * value / total:5.1f}%")


if __name__ == "__main__":
    main()
