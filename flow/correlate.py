#!/usr/bin/env python3
"""Compare the flow's slew and slack with sign-off's on the same pins and endpoints.

Reads the dumps of correlate.tcl for one level and stepping (the router's views and
sign-off's slews) and the sign-off run's own slack table, and prints the differences,
sign-off minus router, by the routed length of the net (for an endpoint, the longest net
on the router's worst path to it). This is a measurement and passes or fails nothing.
"""

import argparse
import re
import statistics
from pathlib import Path

BINS = [(0, 20, "<20"), (20, 50, "20-50"), (50, 100, "50-100"), (100, 200, "100-200"), (200, 1e9, ">200")]
NEAR_SLACK_PS = 50.0
NEAR_SLEW_SHARE = 0.7


def read_dump(path):
    nets = {}
    pins = {}
    lifted = {}
    ends = {"setup": {}, "hold": {}}
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "net":
                nets[fields[1]] = (float(fields[2]), fields[3] == "1")
            elif kind == "pin":
                pins[plain(fields[1])] = (fields[2], fields[3], float(fields[4]))
            elif kind == "lifted":
                lifted[plain(fields[1])] = (fields[2], fields[3], float(fields[4]))
            elif kind in ends:
                ends[kind][plain(fields[1])] = (float(fields[2]), float(fields[3]))
    return nets, pins, lifted, ends


def read_signoff_slacks(path):
    ends = {"setup": {}, "hold": {}}
    worst = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                check = "setup" if fields[1] == "max" else "hold"
                ends[check][plain(fields[5])] = float(fields[4]) * 1000.0
            elif fields[0] == "worst":
                worst["setup" if fields[1] == "max" else "hold"] = float(fields[2]) * 1000.0
    return ends, worst


def read_worst_pin(path):
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)", line)
        if found:
            return found.group(1), float(found.group(3))
    return None, None


def plain(name):
    return name.replace("\\", "")


def bin_of(length):
    for low, high, label in BINS:
        if low <= length < high:
            return label
    return BINS[-1][2]


def table(title, rows, against):
    """rows: (length, difference, near); against: max for slew, min for slack"""
    header = ("length (um)", "n", "median", "worst", "n near", "median near", "worst near")
    widths = (12, 7, 7, 7, 7, 11, 10)
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for _, _, label in BINS + [(0, 0, "all")]:
        chosen = [row for row in rows if label == "all" or bin_of(row[0]) == label]
        cells = [label]
        for group in (chosen, [row for row in chosen if row[2]]):
            values = [row[1] for row in group]
            cells.append(str(len(values)))
            cells += [f"{statistics.median(values):+.1f}", f"{against(values):+.1f}"] if values else ["", ""]
        lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="name of the dumps, such as part_a")
    parser.add_argument("--dumps", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off run's folder")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    def dump(view, corner):
        return args.dumps / f"{args.case}_{view}_{corner}.tsv"

    _, signoff_pins, _, _ = read_dump(dump("signoff", "ss"))
    nets, _, held_pins, _ = read_dump(dump("routed", "ss"))
    held = {net for net, _, _ in held_pins.values()}
    constraints = (args.signoff / "timing/func/SS/effective.sdc").read_text()
    slew_limit = float(re.search(r"^set_max_transition ([\d.]+) \[current_design\]", constraints, re.M).group(1)) * 1000.0
    signoff_ends = {}
    worst = {}
    for corner in ("SS", "FF"):
        signoff_ends[corner], worst[corner] = read_signoff_slacks(args.signoff / "timing/func" / corner / "sta.tsv")

    lines = [f"{args.case}: sign-off {args.signoff}, data-net limit {slew_limit:g} ps", ""]

    # the sign-off reading against the sign-off run's own figures
    reported_pin, reported_slew = read_worst_pin(args.signoff / "timing/func/SS/max_slew.rpt")
    data_pins = {name: value for name, value in signoff_pins.items() if not nets.get(value[0], (0, True))[1]}
    read_pin = max(signoff_pins, key=lambda name: signoff_pins[name][2])
    lines.append(f"worst slew, sign-off report: {reported_pin} {reported_slew * 1000:.3f} ps")
    lines.append(f"worst slew, this reading:    {read_pin} {signoff_pins[read_pin][2]:.3f} ps")
    slew_report = Path(str(dump("signoff", "ss")) + ".slew.rpt").read_text()
    for check, word in (("setup", "max"), ("hold", "min")):
        found = re.search(rf"worst slack {word} (-?[\d.]+)", slew_report)
        lines.append(f"worst {check} at SS, sign-off table {worst['SS'][check]:+.3f} ps, this reading "
                     f"{float(found.group(1)):+.3f} ps")
    lines.append("")

    # slew on data nets
    # A net that case analysis holds constant (the scan-enable and test-mode
    # trees) has no transition in the router's view, which reads them again with
    # the cases lifted, as the stepping-B ECO repairs them. Those nets are
    # compared apart.
    near_slew = NEAR_SLEW_SHARE * slew_limit
    lines.append(f"nets held constant in the router's view: {len(held)}, sign-off slew on them up to "
                 f"{max((slew for net, _, slew in data_pins.values() if net in held), default=0):.1f} ps")
    lines.append("")
    for view in ("routed", "global", "placement"):
        path = dump(view, "ss")
        if not path.exists():
            continue
        _, pins, lifted, _ = read_dump(path)
        for kind in ("data nets", "held nets, cases lifted"):
            rows = []
            for name, (net, _, slew) in data_pins.items():
                router = lifted if net in held else pins
                if (net in held) == (kind != "data nets") and name in router:
                    rows.append((nets[net][0], slew - router[name][2], slew >= near_slew))
            lines += table(f"slew on {kind} at SS, sign-off minus {view} (ps), near: sign-off slew "
                           f">= {near_slew:.0f} ps, {len(rows)} pins", rows, max)

    # slack at the endpoints
    for check, corner in (("setup", "ss"), ("hold", "ff"), ("hold", "ss")):
        for view in ("routed", "global"):
            path = dump(view, corner)
            if not path.exists():
                continue
            _, _, _, ends = read_dump(path)
            rows = []
            for name, slack in signoff_ends[corner.upper()][check].items():
                if name in ends[check]:
                    router_slack, longest = ends[check][name]
                    rows.append((longest, slack - router_slack, router_slack < NEAR_SLACK_PS))
            lines += table(f"{check} slack at {corner.upper()}, sign-off minus {view} (ps), near: router slack "
                           f"< {NEAR_SLACK_PS:.0f} ps, {len(rows)} endpoints", rows, min)

    args.out.write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
