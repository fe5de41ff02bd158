#!/usr/bin/env python3
"""Judge clock-net transition and clock skew from the router's clock reports."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path


def read_report(path):
    report = {"blocks": [], "pins": [], "sinks": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("level", "corner", "mode", "parasitics"):
            report[fields[0]] = fields[1]
        elif fields[0] == "block":
            report["blocks"].append(fields[1])
        elif fields[0] == "pin":
            report["pins"].append((fields[1], float(fields[2])))
        elif fields[0] == "sink":
            kind, clocks, name, arrival = fields[1:5]
            clock_list = clocks.split(",") if clocks else []
            report["sinks"].append((kind, clock_list, name, None if arrival == "none" else float(arrival)))
    return report


def spread(arrivals):
    return max(arrivals) - min(arrivals) if arrivals else None


def skews(report):
    """Worst arrival spread on one clock: within each block, and over the whole hierarchy.

    Every sink counts, the SRAM clock pins with the registers. The spread of the
    registers alone is returned as well, for comparison with earlier runs.
    """
    within = (0.0, "", "")
    across = (0.0, "")
    registers_within = 0.0
    by_clock = defaultdict(list)
    for kind, clocks, name, arrival in report["sinks"]:
        for clock in clocks:
            by_clock[clock].append((kind, name, arrival))
    for clock, sinks in sorted(by_clock.items()):
        timed = [(kind, name, arrival) for kind, name, arrival in sinks if arrival is not None]
        if report["blocks"]:
            groups = {block: [(k, a) for k, n, a in timed if n.startswith(block + "/")] for block in report["blocks"]}
        else:
            groups = {report["level"]: [(k, a) for k, _, a in timed]}
        for block, arrivals in groups.items():
            value = spread([a for _, a in arrivals])
            if value is not None and value >= within[0]:
                within = (value, block, clock)
            value = spread([a for k, a in arrivals if k == "register"])
            if value is not None:
                registers_within = max(registers_within, value)
        if report["blocks"]:
            value = spread([a for _, _, a in timed])
            if value is not None and value >= across[0]:
                across = (value, clock)
    return within, across, registers_within


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one report for each corner and mode")
    parser.add_argument("--transition-limit", type=float, default=60.0, help="ps, every pin of the clock tree")
    parser.add_argument("--skew-limit", type=float, default=60.0, help="ps, every clock sink of one level or block")
    parser.add_argument("--hierarchy-limit", type=float, default=120.0, help="ps, every clock sink of a level and its blocks")
    parser.add_argument("--show", type=int, default=10, help="pins over the limit to list")
    args = parser.parse_args()

    problems = []
    rows = []
    over = []
    worst_transition = (-1.0, "", "")
    worst_within = (-1.0, "", "", "")
    worst_across = (-1.0, "", "")
    worst_registers = 0.0
    level = None
    for path in args.reports:
        if not Path(path).is_file():
            problems.append(f"{path} does not exist")
            continue
        report = read_report(path)
        level = report.get("level", level)
        where = f"{report.get('corner', '?')} {report.get('mode', '?')}"
        registers = [s for s in report["sinks"] if s[0] == "register"]
        unclocked = [s[2] for s in registers if s[3] is None]
        if not report["pins"] or not registers:
            problems.append(f"{path} holds no clock pins or no registers")
            continue
        if report.get("parasitics", "none") == "none":
            problems.append(f"{path} was timed without parasitics on {report.get('level', '?')}'s own nets")
        if unclocked:
            problems.append(f"{len(unclocked)} registers without a clock at {where}, such as {unclocked[0]}")

        pin, slew = max(report["pins"], key=lambda item: item[1])
        pins_over = [(s, n) for n, s in report["pins"] if s > args.transition_limit]
        over += [(s, n, where) for s, n in pins_over]
        if slew > worst_transition[0]:
            worst_transition = (slew, pin, where)

        within, across, registers_within = skews(report)
        worst_registers = max(worst_registers, registers_within)
        if within[0] > worst_within[0]:
            worst_within = (*within, where)
        if across[1] and across[0] > worst_across[0]:
            worst_across = (*across, where)
        rows.append((where, len(report["pins"]), slew, len(pins_over), within[0],
                     across[0] if report["blocks"] else None, registers_within))

    print(f"{'corner mode':12} {'pins':>7} {'worst slew':>11} {'over':>5} {'skew':>6} {'hierarchy':>10} {'registers':>10}")
    for where, count, slew, count_over, within, across, registers_within in rows:
        across_text = f"{across:10.1f}" if across is not None else f"{'':>10}"
        print(f"{where:12} {count:7d} {slew:11.1f} {count_over:5d} {within:6.1f} {across_text} {registers_within:10.1f}")
    pins_over = defaultdict(list)
    for slew, name, where in over:
        pins_over[name].append((slew, where))
    ranked = sorted(pins_over.items(), key=lambda item: -max(item[1])[0])
    for name, cases in ranked[:args.show]:
        slew, where = max(cases)
        print(f"  over: {name} {slew:.1f} ps ({where}), over in {len(cases)} of {len(rows)} corners and modes")
    if len(ranked) > args.show:
        print(f"  and {len(ranked) - args.show} more pins over {args.transition_limit:.0f} ps")

    if over:
        problems.append(f"{len(ranked)} clock pins over {args.transition_limit:.0f} ps")
    if worst_within[0] > args.skew_limit:
        problems.append(f"skew {worst_within[0]:.1f} ps in {worst_within[1]} on {worst_within[2]} "
                        f"({worst_within[3]}) over {args.skew_limit:.0f} ps")
    if worst_across[1] and worst_across[0] > args.hierarchy_limit:
        problems.append(f"skew across the hierarchy {worst_across[0]:.1f} ps on {worst_across[1]} "
                        f"({worst_across[2]}) over {args.hierarchy_limit:.0f} ps")
    for problem in problems:
        print(f"  fault: {problem}")

    figures = (f"transition {worst_transition[0]:.1f} ps at {worst_transition[1]} ({worst_transition[2]}, "
               f"limit {args.transition_limit:.0f}), skew {worst_within[0]:.1f} ps with the SRAM clock pins "
               f"(limit {args.skew_limit:.0f}), {worst_registers:.1f} ps of the registers alone")
    if worst_across[1]:
        figures += f", across the hierarchy {worst_across[0]:.1f} ps (limit {args.hierarchy_limit:.0f})"
    verdict = "FAIL" if problems or not rows else "PASS"
    print(f"{verdict} clocks {level or '?'}: {figures}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
