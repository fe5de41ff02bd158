"""Rewrite a block's LEF obstructions to the die's own outline.

The abstract writer obstructs every layer over the whole bounding box. For a
rectilinear die (the top's L) that hides the notch from the chip, and it also
covers the layers above the block's own routing, where the chip's grid must
reach the block's supply pins. This keeps the obstructions on the layers up to
the block's top routing layer and on the layers under M1, as rectangles that
tile the die outline from the DEF, and drops those above.
"""

import argparse
import re
import sys


def die_polygon(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            sys.exit(f"error: {def_path} has no DIEAREA")
    if units is None:
        sys.exit(f"error: {def_path} gives no units before DIEAREA")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points, units


def rectangles(points):
    """Cut a rectilinear polygon into horizontal slabs between its y values."""
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif y0 != y1:
            sys.exit("error: the die outline has an edge that is not horizontal or vertical")
    levels = sorted({y for _, y in points})
    result = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        if len(crossings) % 2:
            sys.exit("error: the die outline is not closed")
        for left, right in zip(crossings[::2], crossings[1::2]):
            if result and result[-1][0] == left and result[-1][2] == right and result[-1][3] == bottom:
                result[-1] = (left, result[-1][1], right, top)
            else:
                result.append((left, bottom, right, top))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top-layer", required=True, help="highest routing layer of the block, e.g. M7")
    parser.add_argument("--overlap-layer", help="layer of type OVERLAP to obstruct over the die outline, e.g. OVERLAP")
    parser.add_argument("lef")
    args = parser.parse_args()

    points, units = die_polygon(args.def_path)
    boxes = rectangles(points)
    top = int(args.top_layer.lstrip("M"))

    text = open(args.lef).read()
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not match:
        sys.exit(f"error: {args.lef} has no OBS section")
    layers = re.findall(r"LAYER (\S+) ;", match.group(1))
    if not layers:
        sys.exit(f"error: the OBS section of {args.lef} names no layer")

    kept = []
    for layer in layers:
        if layer == args.overlap_layer:
            continue
        metal = re.fullmatch(r"M(\d+)", layer)
        if layer in ("Pad",) or re.fullmatch(r"V\d+", layer) or (metal and int(metal.group(1)) > top):
            continue
        kept.append(layer)
    # The footprint goes last, because OpenROAD's LEF reader drops the rest of an
    # OBS section after a layer that the technology lacks.
    written = kept + ([args.overlap_layer] if args.overlap_layer else [])
    lines = ["  OBS"]
    for layer in written:
        lines.append(f"    LAYER {layer} ;")
        for left, bottom, right, upper in boxes:
            lines.append(f"     RECT  {left / units:g} {bottom / units:g} {right / units:g} {upper / units:g} ;")
    lines.append("  END")
    text = text[:match.start()] + "\n" + "\n".join(lines) + "\n" + text[match.end():]
    with open(args.lef, "w") as handle:
        handle.write(text)
    dropped = [layer for layer in layers if layer not in kept and layer != args.overlap_layer]
    overlap = f", footprint on {args.overlap_layer}" if args.overlap_layer else ""
    print(f"{args.lef}: {len(boxes)} rectangles on {len(kept)} layers{overlap}, dropped {' '.join(dropped) or 'none'}")


if __name__ == "__main__":
    main()
