#!/usr/bin/env python3
"""SLVT share, hold-buffer area and utilization of one level's placed cells."""

import argparse
import re
import sys
from pathlib import Path


def read_lef(paths):
    """Class and size of every macro, in microns."""
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def read_def(path):
    """Units, row boxes and the components as (instance, master), stopping after COMPONENTS."""
    units = 1000.0
    rows = []
    components = []
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    x, y, count_x, count_y, step_x, step_y = (float(words[i]) for i in (3, 4, 7, 9, 11, 12))
                    rows.append((x, y, count_x, count_y, step_x, step_y))
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" in line:
                words = statement.split()
                if words and words[0] == "-":
                    components.append((words[1], words[2]))
                statement = ""
    return units, rows, components


def core_area(units, rows, site_height):
    """Area of the rows' bounding box, as the sign-off placement figures take the core."""
    if not rows:
        return 0.0
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] * r[4] for r in rows)
    y1 = max(r[1] + r[3] * site_height * units for r in rows)
    return (x1 - x0) * (y1 - y0) / units ** 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's placed or final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--level", required=True)
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of the cells")
    parser.add_argument("--slvt-suffix", default="_SL", help="end of an SLVT master's name")
    parser.add_argument("--hold-limit", type=float, default=7.0, help="percent of the cell area")
    parser.add_argument("--hold-prefix", action="append", help="start of the names that hold repair gives its buffers")
    parser.add_argument("--utilization-start", type=float, help="percent; the level's starting utilization, to report against")
    parser.add_argument("--site-height", type=float, default=0.27, help="row height in microns")
    args = parser.parse_args()
    hold_prefixes = tuple(args.hold_prefix or ["hold"])

    problems = []
    for path in [args.def_file] + args.lef:
        if not Path(path).is_file():
            problems.append(f"{path} does not exist")
    if problems:
        for problem in problems:
            print(f"  fault: {problem}")
        print(f"FAIL cells {args.level}: nothing measured")
        return 1

    masters = read_lef(args.lef)
    units, rows, components = read_def(args.def_file)

    cells = slvt = hold = 0
    cell_area = slvt_area = hold_area = tap_area = macro_area = 0.0
    unknown = set()
    for instance, master_name in components:
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        area = master["width"] * master["height"]
        kind = master["class"]
        if kind.startswith("BLOCK"):
            macro_area += area
        elif kind == "CORE WELLTAP":
            tap_area += area
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            cells += 1
            cell_area += area
            if master_name.endswith(args.slvt_suffix):
                slvt += 1
                slvt_area += area
            if instance.startswith(hold_prefixes):
                hold += 1
                hold_area += area
    if unknown:
        problems.append(f"{len(unknown)} masters have no LEF, such as {sorted(unknown)[0]}")
    if cells == 0:
        problems.append(f"{args.def_file} places no standard cell")
        print(f"  fault: {problems[-1]}")
        print(f"FAIL cells {args.level}: nothing measured")
        return 1

    slvt_share = 100.0 * slvt / cells
    hold_share = 100.0 * hold_area / cell_area
    names = " or ".join(f"{p}*" for p in hold_prefixes)
    print(f"cells              {cells:9d}   {cell_area:10.1f} um2  (no fill, decap, tap or macro)")
    print(f"SLVT               {slvt:9d}   {slvt_area:10.1f} um2  {slvt_share:5.1f}% of the cells")
    print(f"hold buffers       {hold:9d}   {hold_area:10.1f} um2  {hold_share:5.1f}% of the cell area (instances {names})")
    print(f"taps                           {tap_area:10.1f} um2")
    print(f"macros                         {macro_area:10.1f} um2")

    figures = (f"SLVT {slvt_share:.1f}% of {cells} cells (limit {args.slvt_limit:g}%), "
               f"hold buffers {hold_share:.2f}% of {cell_area:.0f} um2 (limit {args.hold_limit:g}%)")
    if args.utilization_start is not None:
        core = core_area(units, rows, args.site_height)
        if core <= 0.0:
            problems.append(f"{args.def_file} has no rows")
        else:
            utilization = 100.0 * (cell_area + tap_area + macro_area) / core
            print(f"utilization        {utilization:9.1f}%  of a {core:.1f} um2 core, started at "
                  f"{args.utilization_start:.0f}% ({utilization - args.utilization_start:+.1f} points)")
            figures += f", utilization {utilization:.1f}% (started at {args.utilization_start:.0f}%)"

    if slvt_share > args.slvt_limit:
        problems.append(f"SLVT share {slvt_share:.1f}% over {args.slvt_limit:g}%")
    if hold_share >= args.hold_limit:
        problems.append(f"hold buffers {hold_share:.2f}% of the cell area, not under {args.hold_limit:g}%")
    for problem in problems:
        print(f"  fault: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} cells {args.level}: {figures}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
