#!/usr/bin/env python3
"""Write the pin-order table of a level from its layout."""

import argparse
import fnmatch
import re
import sys
from decimal import Decimal
from pathlib import Path

# interfaces of each level, first match wins
GROUPS = {
    "gharial_part": [
        ("seam", ["seam_*"]),
        ("pixel", ["pix_*"]),
        ("lockstep", ["lock_*"]),
        ("configuration", ["cfg_*"]),
        ("strap", ["strap_*"]),
        ("link", ["link_*"]),
        ("clocks", ["clk"]),
        ("resets", ["rst_n"]),
        ("scan", ["scan_*", "test_mode"]),
    ],
    "gharial_mas": [
        *[(f"link{index}", [f"link{index}_*"]) for index in range(8)],
        ("strm0", ["strm0_*"]),
        ("strm1", ["strm1_*"]),
        ("axil", ["axil_*"]),
        ("div_phase", ["div_phase"]),
        ("frame_sync", ["frame_sync"]),
        ("clocks", ["clk"]),
        ("resets", ["rst_n", "rst_axil_n"]),
        ("scan", ["scan_*", "test_mode"]),
    ],
}
EDGES = ["north", "east", "south", "west", "notch_south", "notch_west"]
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}
EDGE_REACH = 1.0

# (x, y) of a point of a pin shape under the pin's DEF orientation
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Design name, units, die outline and pins of a DEF, which is read up to END PINS."""
    text = []
    with open(path) as handle:
        for line in handle:
            text.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(text)

    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)[1]
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)[1])
    die_text = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)[1]
    die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = []
    for statement in section[1].split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            sys.exit(f"{path}: cannot read pin statement {' '.join(tokens[:6])}")
        pins.append(read_pin(tokens, path))
    return design, units, die, pins


def read_pin(tokens, path):
    pin = {"name": tokens[1], "net": tokens[1], "use": "SIGNAL", "special": False, "shapes": []}
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "NET":
            pin["net"] = tokens[index + 1]
        elif token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "SPECIAL":
            pin["special"] = True
        elif token == "LAYER":
            layer = tokens[index + 1]
            numbers = []
            index += 2
            while len(numbers) < 4:
                if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                    continue
                if tokens[index] not in ("(", ")"):
                    numbers.append(int(tokens[index]))
                index += 1
            pending.append((layer, numbers))
            continue
        elif token in ("POLYGON", "VIA"):
            sys.exit(f"{path}: pin {pin['name']} has a {token} shape, which the table does not read")
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            transform = TRANSFORMS[orient]
            for layer, (x0, y0, x1, y1) in pending:
                corners = [transform(x0, y0), transform(x1, y1)]
                xs = sorted(x + cx for cx, _ in corners)
                ys = sorted(y + cy for _, cy in corners)
                pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
            pending = []
            index += 6
            continue
        index += 1
    if pending:
        sys.exit(f"{path}: pin {pin['name']} has shapes but no placement")
    return pin


def um(value, units):
    """A length in DBU, which may end in a half, as microns with at least three decimals."""
    text = format((Decimal(value) / units).normalize(), "f")
    whole, _, fraction = text.partition(".")
    return f"{whole}.{fraction.ljust(3, '0')}"


def edges_of(die):
    """Each edge of the outline as (name, horizontal, fixed coordinate, low, high)."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    edges = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 != x1 and y0 != y1:
            sys.exit("the die outline has an edge that is neither horizontal nor vertical")
        horizontal = y0 == y1
        if horizontal:
            outward = "south" if (x1 > x0) == (area > 0) else "north"
            fixed = y0
            on_box = y0 in (min(ys), max(ys))
        else:
            outward = "east" if (y1 > y0) == (area > 0) else "west"
            fixed = x0
            on_box = x0 in (min(xs), max(xs))
        name = outward if on_box else f"notch_{OPPOSITE[outward]}"
        low, high = sorted((x0, x1) if horizontal else (y0, y1))
        edges.append((name, horizontal, fixed, low, high))
    return edges


def nearest_edge(edges, x2, y2):
    """The die edge nearest to a pin center given in half DBU, and its distance in half DBU."""
    best = None
    for name, horizontal, fixed, low, high in edges:
        along, across = (x2, y2) if horizontal else (y2, x2)
        overshoot = max(2 * low - along, along - 2 * high, 0)
        distance = max(abs(across - 2 * fixed), overshoot)
        if best is None or distance < best[1]:
            best = ((name, horizontal), distance)
    return best


def group_of(name, groups):
    for group, patterns in groups:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return None


def aligned(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def signal_rows(pins, edges, units, groups, path):
    entries = []
    for pin in pins:
        if len(pin["shapes"]) != 1:
            sys.exit(f"{path}: signal pin {pin['name']} has {len(pin['shapes'])} shapes, expected one")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        group = group_of(pin["name"], groups)
        if group is None:
            sys.exit(f"{path}: pin {pin['name']} belongs to no interface of the table")
        (edge, horizontal), distance = nearest_edge(edges, x0 + x1, y0 + y1)
        if distance > 2 * EDGE_REACH * units:
            sys.exit(f"{path}: pin {pin['name']} is {distance / 2 / units:.3f} um from the nearest edge of the die")
        along = x0 + x1 if horizontal else y0 + y1
        width, depth = (x1 - x0, y1 - y0) if horizontal else (y1 - y0, x1 - x0)
        entries.append({"name": pin["name"], "group": group, "edge": edge, "along": along, "layer": layer,
                        "x2": x0 + x1, "y2": y0 + y1, "width": width, "depth": depth})

    # order along each edge, from its west or south end
    for edge in EDGES:
        on_edge = sorted((entry for entry in entries if entry["edge"] == edge),
                         key=lambda entry: (entry["along"], entry["name"]))
        for order, entry in enumerate(on_edge, 1):
            entry["order"] = order

    group_rank = {group: rank for rank, (group, _) in enumerate(groups)}
    entries.sort(key=lambda entry: (group_rank[entry["group"]], EDGES.index(entry["edge"]), entry["order"]))
    rows = [["interface", "pin", "edge", "order", "layer", "x", "y", "width", "depth"]]
    for entry in entries:
        rows.append([entry["group"], entry["name"], entry["edge"], str(entry["order"]), entry["layer"],
                     um(entry["x2"], 2 * units), um(entry["y2"], 2 * units),
                     um(entry["width"], units), um(entry["depth"], units)])
    return entries, rows


def summary_rows(entries, units, groups):
    rows = [["interface", "edge", "pins", "layers", "pitch", "from", "to"]]
    for group, _ in groups:
        for edge in EDGES:
            on_edge = [entry for entry in entries if entry["group"] == group and entry["edge"] == edge]
            if not on_edge:
                continue
            places = sorted(entry["along"] for entry in on_edge)
            steps = [high - low for low, high in zip(places, places[1:])]
            pitch = um(min(steps), 2 * units) if steps else "-"
            layers = ",".join(sorted({entry["layer"] for entry in on_edge}))
            rows.append([group, edge, str(len(on_edge)), layers, pitch,
                         um(places[0], 2 * units), um(places[-1], 2 * units)])
    return rows


def supply_rows(pins, units):
    """Straps of each supply net, in runs of one layer, width, extent and pitch."""
    straps = {}
    for pin in pins:
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            horizontal = x1 - x0 > y1 - y0
            if horizontal:
                key = (pin["net"], layer, "horizontal", y1 - y0, x0, x1)
                straps.setdefault(key, []).append(y0 + y1)
            else:
                key = (pin["net"], layer, "vertical", x1 - x0, y0, y1)
                straps.setdefault(key, []).append(x0 + x1)

    rows = [["net", "layer", "direction", "straps", "width", "pitch", "offset", "last", "from", "to"]]
    runs = []
    for key, centers in straps.items():
        centers.sort()
        run = [centers[0]]
        for center in centers[1:]:
            if len(run) > 1 and center - run[-1] != run[1] - run[0]:
                runs.append((key, run))
                run = []
            run.append(center)
        runs.append((key, run))
    runs.sort(key=lambda item: (item[0][0], item[0][1], item[0][2], item[1][0], item[0][3:]))
    for (net, layer, direction, width, low, high), run in runs:
        pitch = um(run[1] - run[0], 2 * units) if len(run) > 1 else "-"
        rows.append([net, layer, direction, str(len(run)), um(width, units), pitch,
                     um(run[0], 2 * units), um(run[-1], 2 * units), um(low, units), um(high, units)])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of a layout with its pins placed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, units, die, pins = read_def(args.def_file)
    if design not in GROUPS:
        sys.exit(f"{args.def_file}: no interfaces are listed for {design}")
    groups = GROUPS[design]
    edges = edges_of(die)
    signals = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin not in signals]

    entries, signal_table = signal_rows(signals, edges, units, groups, args.def_file)
    outline = " ".join(f"({um(x, units)} {um(y, units)})" for x, y in die)
    lines = [
        f"# written by flow/pin_table.py from the layout of {design}; do not edit",
        f"# die outline {outline}",
        "# Lengths are in um. Order runs west to east along a horizontal edge and south to north",
        "# along a vertical one. Width is measured along the edge and depth into the die.",
    ]
    if any(name.startswith("notch_") for name, *_ in edges):
        lines.append("# The notch's floor and west side are the edges notch_south and notch_west.")
    lines += [
        "# In the summary, pitch is the smallest step between pin centers, and from and to are the",
        "# centers of the end pins along the edge. A strap run's offset and last are the centers of",
        "# its first and last strap, and from and to its extent along the straps.",
        "",
        "summary",
        *aligned(summary_rows(entries, units, groups)),
        "",
        "signal pins",
        *aligned(signal_table),
        "",
        "supply pins",
        *aligned(supply_rows(supplies, units)),
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
