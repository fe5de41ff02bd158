#!/usr/bin/env python3
"""Judge the flat timing of a level with its hardened blocks from the router's summaries."""

import argparse
import re
import sys
from pathlib import Path


def read_summary(path):
    summary = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition("\t")
        summary[key] = value
    return summary


def annotation(path):
    """Drivers without parasitics, and with them only in part, from the paths report."""
    text = Path(path).read_text() if Path(path).is_file() else ""
    found = {kind: int(count) for count, kind in
             re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)}
    return found.get("unannotated"), found.get("partially unannotated")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", help="one summary for each corner and mode")
    parser.add_argument("--blocks", type=int, default=0, help="instances of hardened blocks that must be in the design")
    parser.add_argument("--margin", type=float, default=0.0, help="ps of slack required, 0 for the target")
    args = parser.parse_args()

    problems = []
    worst = {}
    level = "?"
    print(f"{'corner mode':12} {'setup':>9} {'failing':>8} {'hold':>9} {'failing':>8} {'unannotated':>12} {'partly':>7}")
    for path in args.summaries:
        if not Path(path).is_file():
            problems.append(f"{path} does not exist")
            continue
        summary = read_summary(path)
        level = summary.get("level", level)
        where = f"{summary.get('corner', '?')} {summary.get('mode', '?')}"
        if summary.get("parasitics", "none") == "none":
            problems.append(f"{path} was timed without parasitics on {level}'s own nets")
        if int(summary.get("blocks", 0)) != args.blocks:
            problems.append(f"{path} times {summary.get('blocks', 0)} block instances, not {args.blocks}")
        cells = []
        for side in ("setup", "hold"):
            value = summary.get(f"{side}_slack", "none")
            if value == "none":
                problems.append(f"no {side} path at {where}")
                cells += [f"{'-':>9}", f"{'-':>8}"]
                continue
            slack = float(value)
            failing = int(summary.get(f"{side}_failing", 0))
            cells += [f"{slack:9.1f}", f"{failing:8d}"]
            if side not in worst or slack < worst[side][0]:
                worst[side] = (slack, where, summary.get(f"{side}_endpoint", "?"))
            if slack < args.margin:
                problems.append(f"{side} slack {slack:.1f} ps at {where}, {failing} endpoints failing, "
                                f"worst at {summary.get(f'{side}_endpoint', '?')}")
        unannotated, partly = annotation(Path(path).with_suffix(".rpt"))
        print(f"{where:12} {' '.join(cells)} {unannotated if unannotated is not None else '?':>12} "
              f"{partly if partly is not None else '?':>7}")

    for problem in problems:
        print(f"  fault: {problem}")
    figures = ", ".join(f"{side} {worst[side][0]:+.1f} ps ({worst[side][1]}) at {worst[side][2]}"
                        for side in ("setup", "hold") if side in worst)
    verdict = "FAIL" if problems or len(worst) < 2 else "PASS"
    print(f"{verdict} flat {level}: {figures or 'nothing measured'}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
