#!/usr/bin/env python3
"""Count a flat synthesized netlist's cells and registers by unit.

A register's name carries its unit (u_gap_split.acc[3]$_DFF_P_, g_link[0].u_link_pipe...).
A logic cell is counted to the units of the registers that it feeds, shared evenly where it
feeds several, and to those that feed it where it reaches no register. Cell areas come from
the synthesis report's cell table.
"""

import argparse
import re
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_"):
        return ".".join(parts[:2])
    return ".".join(parts[:depth])


def read_netlist(path):
    cells = {}
    text = Path(path).read_text()
    for found in re.finditer(r"^\s+(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = found.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
        cells[name] = (kind, pins)
    return cells


def read_areas(path):
    areas = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.match(r"^[\d.]+$", fields[1]) and int(fields[0]) > 0:
            areas[fields[2]] = float(fields[1]) / int(fields[0])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="the synthesis report's cells.txt")
    parser.add_argument("--depth", type=int, default=1, help="name levels that make a unit")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    areas = read_areas(args.cells)
    drivers = {}
    loads = defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins:
            net = net.strip()
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)

    def outputs(name):
        return [net.strip() for pin, net in cells[name][1] if pin in OUTPUT_PINS]

    def inputs(name):
        return [net.strip() for pin, net in cells[name][1] if pin not in OUTPUT_PINS]

    def is_logic(name):
        kind = cells[name][0]
        return "ASAP7" in kind and not REGISTER.match(kind)

    def reach(name, step, memo):
        """units of the registers met from a logic cell in one direction"""
        stack = [name]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            pending = []
            units = set()
            for net in step(current):
                for other in ([drivers[net]] if step is inputs and net in drivers else loads[net] if step is outputs else []):
                    if other not in cells:
                        continue
                    if REGISTER.match(cells[other][0]):
                        units.add(unit_of(other, args.depth))
                    elif is_logic(other):
                        if other in memo:
                            units |= memo[other]
                        elif other not in stack:
                            pending.append(other)
            if pending:
                stack.extend(pending)
                continue
            memo[current] = frozenset(units)
            stack.pop()
        return memo[name]

    forward = {}
    backward = {}
    count = defaultdict(float)
    area = defaultdict(float)
    registers = defaultdict(int)
    for name, (kind, _) in cells.items():
        if "ASAP7" not in kind:
            continue
        if REGISTER.match(kind):
            units = {unit_of(name, args.depth)}
            registers[unit_of(name, args.depth)] += 1
        else:
            units = reach(name, outputs, forward) or reach(name, inputs, backward) or {"(ports)"}
        for unit in units:
            count[unit] += 1.0 / len(units)
            area[unit] += areas.get(kind, 0.0) / len(units)

    print(f"{'unit':32} {'cells':>8} {'registers':>9} {'area um2':>9}")
    for unit in sorted(count, key=lambda unit: -count[unit]):
        print(f"{unit:32} {count[unit]:8.0f} {registers[unit]:9d} {area[unit]:9.1f}")
    print(f"{'all':32} {sum(count.values()):8.0f} {sum(registers.values()):9d} {sum(area.values()):9.1f}")


if __name__ == "__main__":
    main()
