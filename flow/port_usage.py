#!/usr/bin/env python3
"""Summarize flow/port_usage.tcl's report by partition interface."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    args = parser.parse_args()

    groups = defaultdict(list)
    means = {}
    for line in args.report.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "mean_arrival":
            means[fields[1]] = (float(fields[2]), int(fields[3]))
        elif fields[0] == "port":
            _, inst, direction, name, used, slack = fields
            groups[(direction, re.sub(r"\[\d+\]$", "", name))].append((float(used), inst, name, float(slack)))
        else:
            sys.exit(f"port_usage: unread line '{line}'")
    if not means or not groups:
        sys.exit(f"port_usage: {args.report} holds no mean arrival or no port")

    print("each partition's uses count from the mean clock arrival at its own registers:")
    for inst, (mean, count) in sorted(means.items()):
        print(f"  {inst:12} {mean:7.1f} ps over {count} registers")
    print(f"{'direction':9} {'port':20} {'pins':>5} {'median':>7} {'worst':>7}  worst pin")
    for (direction, name), values in sorted(groups.items()):
        values.sort()
        used, inst, pin, _ = values[-1]
        median = values[len(values) // 2][0]
        print(f"{direction:9} {name:20} {len(values):5} {median:7.1f} {used:7.1f}  {inst}/{pin}")


if __name__ == "__main__":
    main()
