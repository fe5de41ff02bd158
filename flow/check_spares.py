#!/usr/bin/env python3
"""Spare cells of a routed level: their count, their share of the cell area and the
largest distance from a register to the nearest free spare of each kind."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE (\S+) BY (\S+) ;", match.group(2))
            kind = re.search(r"CLASS (\S+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:text.index("END COMPONENTS", start)], re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place is None:
            raise SystemExit(f"check_spares: component {match.group(1)} is not placed")
        components[match.group(1)] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    start = text.index("\nNETS")
    connections = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text[start:text.index("END NETS", start)], re.S | re.M):
        body = match.group(2).split("+ ROUTED")[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            connections[(instance, pin)] = match.group(1)
    return components, connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--max-share", type=float, required=True, help="percent of the cell area")
    parser.add_argument("--max-distance", type=float, required=True, help="um, register to nearest free spare")
    parser.add_argument("--kinds", required=True, help="spare kinds, comma-separated, as cell names without the flavour")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    components, connections = read_def(args.def_path)
    kinds = args.kinds.split(",")
    problems = []

    cell_area = 0.0
    spare_area = 0.0
    spares = {kind: [] for kind in kinds}
    used = []
    registers = []
    for name, (master, x, y) in components.items():
        if master not in sizes:
            raise SystemExit(f"check_spares: no LEF for {master}")
        width, height, kind = sizes[master]
        center = (x + width / 2, y + height / 2)
        if kind.startswith("BLOCK") or PHYSICAL.match(master):
            continue
        cell_area += width * height
        if REGISTER.match(master):
            registers.append((name, center))
        if not name.startswith(args.prefix):
            continue
        spare_area += width * height
        if master.startswith("TIE"):
            continue
        cell = master.split("_ASAP7")[0]
        if cell not in spares:
            problems.append(f"spare {name} is a {cell}, which is no listed kind")
            continue
        tie = f"{args.prefix}{name[len(args.prefix):].split('_')[0]}_low"
        pins = [pin for (instance, pin), net in connections.items() if instance == name]
        if pins and all(connections[(name, pin)] == tie for pin in pins if pin != "Y"):
            spares[cell].append(center)
        else:
            used.append(name)

    free = sum(len(places) for places in spares.values())
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"spare cells: {free + len(used)} ({free} free, {len(used)} used)")
    print(f"spare area: {spare_area:.1f} um2 of {cell_area:.1f} um2 of cells, {share:.2f}% (limit {args.max_share}%)")
    if free + len(used) == 0:
        problems.append("the level holds no spare cells")
    if share > args.max_share:
        problems.append(f"spare area {share:.2f}% over {args.max_share}%")
    if not registers:
        problems.append("the level holds no registers")
    print(f"{'kind':<10} {'free':>5} {'largest distance (um)':>22}  register")
    for kind in kinds:
        places = spares[kind]
        if not places:
            print(f"{kind:<10} {0:>5} {'-':>22}")
            problems.append(f"no free {kind}")
            continue
        worst = (0.0, "")
        for name, (rx, ry) in registers:
            distance = min(abs(rx - sx) + abs(ry - sy) for sx, sy in places)
            if distance > worst[0]:
                worst = (distance, name)
        print(f"{kind:<10} {len(places):>5} {worst[0]:>22.1f}  {worst[1]}")
        if worst[0] > args.max_distance:
            problems.append(f"{kind}: register {worst[1]} lies {worst[0]:.1f} um from the nearest free one, "
                            f"over {args.max_distance} um")
    for name in sorted(used):
        print(f"used: {name} {components[name][0]} at ({components[name][1]:.2f}, {components[name][2]:.2f})")
    for problem in problems:
        print(f"FAIL {problem}")
    print("FAIL spares" if problems else "PASS spares")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
