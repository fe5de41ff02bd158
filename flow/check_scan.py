#!/usr/bin/env python3
"""Check the structure that the functional-mode scan exception rests on.

In functional mode the constraints make setup on SI pins and scan_out false. That holds
only if every scan flop's SE comes from the scan_en port through buffers alone, and every
lockup latch feeds nothing but SI pins, partitions' scan_in pins and scan_out ports. This
script reads a netlist written by the router and fails where either is not so.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}


def statements(text):
    body = re.sub(r"//[^\n]*", "", text)
    start = body.index(";", body.index("module"))
    end = body.rindex("endmodule")
    for statement in body[start + 1:end].split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def parse(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    assigns = {}
    for statement in statements(text):
        if statement.startswith(("input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns[left.strip()] = right.strip()
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"check_scan: cannot read statement: {statement[:120]}")
        master, name, pins = match.groups()
        instances[name] = (master, dict(CONNECTION.findall(pins)))
    return instances, assigns


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[],
                        help="master name of a hardened block whose scan_in pins may end a lockup's net")
    args = parser.parse_args()

    instances, assigns = parse(args.netlist)
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or (master in args.block and pin.startswith("scan_out")):
                driver[net] = (name, master, pin)
            else:
                loads[net].append((name, master, pin))
    for left, right in assigns.items():
        loads[right].append(("assign", "assign", left))

    faults = []

    def source_of(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            name, master, pin = driver[net]
            if not is_buffer(master):
                return f"{master} {name}"
            net = instances[name][1].get("A", "")
        return net

    scan_flops = [name for name, (master, _) in instances.items() if master.startswith("SDF")]
    for name in scan_flops:
        source = source_of(instances[name][1].get("SE", ""))
        if source != "scan_en":
            faults.append(f"{name}: SE comes from {source or 'nothing'}, not scan_en")

    latches = [name for name, (master, _) in instances.items() if master.startswith("DLL")]
    for name in latches:
        pending = [instances[name][1].get("Q", "")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, master, pin in loads.get(net, []):
                if load == "assign":
                    if not pin.startswith("scan_out"):
                        faults.append(f"{name}: reaches {pin} through an assign")
                elif is_buffer(master):
                    pending.append(instances[load][1].get("Y", ""))
                elif pin == "SI" and master.startswith("SDF"):
                    pass
                elif master in args.block and pin.startswith("scan_in"):
                    pass
                else:
                    faults.append(f"{name}: drives {master} {load}/{pin}")
            if net.startswith("scan_out"):
                continue

    for fault in faults[:40]:
        print("scan structure:", fault)
    if not scan_flops:
        faults.append("no scan flops")
        print("scan structure: the netlist has no scan flops")
    print(f"scan structure: {len(scan_flops)} scan flops, {len(latches)} lockup latches, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
