#!/usr/bin/env python3
"""Hold a routed level's own reports to zero router violations and non-negative slack.

Reads the final stage's reports that the flow writes (setup at SS, hold at SS and FF, the
clock-slew line and the router's DRC report) and fails on any miss that tb/pending
does not list under the sign-off command's key for it.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def figure(text, pattern, report):
    found = re.search(pattern, text, re.M)
    if not found:
        raise SystemExit(f"check_stage: no line '{pattern}' in {report}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--pending", default="tb/pending", type=Path)
    parser.add_argument("--stage", default="final")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    misses = []
    for corner in ("ss", "ff"):
        report = args.reports / f"{args.stage}_{corner}.rpt"
        if not report.exists():
            raise SystemExit(f"check_stage: {report} is missing")
        text = report.read_text()
        checks = [("hold", figure(text, r"^worst slack min (-?[\d.]+)", report))]
        if corner == "ss":
            checks.append(("setup", figure(text, r"^wns max (-?[\d.]+)", report)))
        for kind, slack in checks:
            key = f"{args.level}:slack:{kind}/func/{corner.upper()}"
            print(f"{args.level}: {kind} slack at {corner.upper()} {slack:.2f} ps")
            if slack < 0:
                misses.append((key, f"{kind} slack {slack:.2f} ps at {corner.upper()}"))
        over = figure(text, r"^clock slew: worst [\d.]+ ps over \d+ clock pins, (\d+) over", report)
        if over > 0:
            misses.append((f"{args.level}:clock_slew:{corner}", f"{int(over)} clock pins over the limit at {corner.upper()}"))

    drc = args.reports / f"{args.stage}_drc.rpt"
    if not drc.exists():
        raise SystemExit(f"check_stage: {drc} is missing")
    violations = len(re.findall(r"violation type", drc.read_text(), re.I))
    print(f"{args.level}: {violations} router violations")
    if violations:
        misses.append((f"{args.level}:routing:rules", f"{violations} router violations"))

    failed = [(key, text) for key, text in misses if not listed(key, keys)]
    for key, text in misses:
        state = "listed" if listed(key, keys) else "FAIL"
        print(f"{state} {key}: {text}")
    print(f"{args.level}: {len(failed)} unlisted misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
