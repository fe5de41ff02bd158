#!/usr/bin/env python3
"""Break a sign-off run's power down by group and by unit, with the clock-gating figures.

A register's clock pin is estimated from the kit's TT Liberty as the CLK pin's internal_power
energy per transition (mean of rise and fall, averaged over the when states and summed over
the supply pins, at the input-slew point nearest --clock-slew-ps and the smallest load) times
the pin's toggle rate from the activity file, capped at the register's internal power; the
rest of the register's power is counted with the registers. Leakage is a column of both
tables, so every row's total includes its leakage.
"""

import argparse
import glob
import json
import math
import os
import re
import statistics
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.01

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLIP_FLOP = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SRAM = re.compile(r"^fake(ram|regfile)")
INFERRED_GATE = re.compile(r"(^|\.)clockgate[^.]*$")
RTL_GATE = re.compile(r"^(gate_pipe\.icg|gate_lanes\.icg|u_gate_frozen\.icg|u_clk_rst\.u_gate_axil\.icg)(_\d+)?$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

GROUPS = (
    ("tree", "clock tree buffers and inverters"),
    ("gates", "clock gates (ICG)"),
    ("clock_pins", "register clock pins, estimate"),
    ("registers", "registers, other power"),
    ("logic", "combinational logic, hold and repair buffers"),
    ("sram", "SRAMs, power table"),
    ("sram_fixed", "SRAMs, configured figure"),
    ("partitions", "partitions"),
    ("physical", "fillers, decaps, taps"),
)

PART_UNITS = {
    "u_link": "link receiver (u_link)",
    "u_reorder": "reorder buffers (u_reorder)",
    "u_line": "line buffers (u_line)",
    "u_window": "window (u_window)",
    "u_coef": "coefficients, error counters (u_coef)",
    "u_lanes": "correction lanes (u_lanes)",
    "u_seam": "seams (u_seam)",
    "u_ctrl": "control (u_ctrl)",
    "gate_pipe": "freeze gates",
    "gate_lanes": "freeze gates",
}
PART_OWN = re.compile(r"^(pix_rest|pix_data_o|pix_valid_o|first_seam|last_seam|cnt_saturated)[\[$]")
PART_OWN_LABEL = "pixel bus, straps, saturation count"

TOP_UNITS = {
    "u_gap_split": "gap split (u_gap_split)",
    "u_seam_route": "seam registers (u_seam_route)",
    "u_stream_pack0": "stream packer 0 (u_stream_pack0)",
    "u_stream_pack1": "stream packer 1 (u_stream_pack1)",
    "u_lockstep": "lockstep (u_lockstep)",
    "u_axil_slave": "AXI4-Lite slave (u_axil_slave)",
    "u_clk_rst": "clocks and resets (u_clk_rst)",
    "u_gate_frozen": "freeze gate (u_gate_frozen)",
}
TOP_OWN = re.compile(r"^(part_(wdata|addr|we|re|sel)|bus_(wdata|addr|we|re|sel)|owned_rdata|row_rdata|read_owner)\[")
TOP_OWN_LABEL = "configuration bus registers"

DUTY_BINS = ((0.0, 0.1), (0.1, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, math.inf))


def fail(message):
    sys.exit(f"power_breakdown: error: {message}")


def note(message):
    print(f"power_breakdown: {message}", file=sys.stderr)


def opened(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_table(path):
    rows = {}
    with opened(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)} (header: {' '.join(header)})")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}: {line.strip()[:120]}")
            name, cell, *figures = (fields[i] for i in index)
            try:
                internal, switching, leakage, total = (float(figure) for figure in figures)
            except ValueError:
                fail(f"{path}:{number}: cannot read the power figures {figures}")
            if not name or not cell:
                fail(f"{path}:{number}: empty instance or cell name")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: power figure not finite: {figures}")
            if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-18:
                fail(f"{path}:{number}: total_w {total} is not internal + switching + leakage")
            if name in rows:
                fail(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: the table has no instances")
    return rows


# only clock pins are kept, since the top's file holds 300k pins
def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    entries = 0
    code_lines = 0
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if not line.startswith('set "::so::activity('):
                code_lines += 1
                continue
            found = pattern.match(line)
            if not found:
                fail(f"{path}:{number}: cannot read the activity line: {line[:120]}")
            try:
                rate, high = float(found.group(2)), float(found.group(3))
            except ValueError:
                fail(f"{path}:{number}: cannot read the toggle rate and probability: {line[:120]}")
            if not (math.isfinite(rate) and rate >= 0 and 0 <= high <= 1):
                fail(f"{path}:{number}: toggle rate or probability out of range: {line[:120]}")
            entries += 1
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            if name.rsplit(".", 1)[-1] in ("CLK", "GCLK"):
                activity[name] = rate
    if not entries:
        fail(f"{path}: no activity entries")
    return activity, entries, code_lines


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        aliases = {}
        tokens = self.tokens(path)
        self.lookahead = None
        while True:
            token = self.next(tokens, allow_end=True)
            if token is None:
                break
            if token == "module":
                if self.module is not None:
                    fail(f"{path}: more than one module ({self.module}, ...); the netlist must be flat")
                self.module = self.next(tokens)
                self.skip_statement(tokens)
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "inout"):
                names = self.declared(tokens)
                if token == "input":
                    self.inputs.update(names)
            elif token in ("wire", "tri", "supply0", "supply1", "reg"):
                self.skip_statement(tokens)
            elif token == "assign":
                target = self.expression(tokens)
                self.expect(tokens, "=")
                source = self.expression(tokens)
                self.expect(tokens, ";")
                if len(target) != len(source):
                    fail(f"{path}: assign with {len(target)} bits on the left and {len(source)} on the right")
                for left, right in zip(target, source):
                    if left is not None and right is not None:
                        aliases[left] = right
            else:
                self.instance(token, tokens)
        if self.module is None:
            fail(f"{path}: no module found")
        hierarchical = [name for name, cell in self.cells.items() if cell == self.module]
        if hierarchical:
            fail(f"{path}: module {self.module} instantiates itself ({hierarchical[0]})")
        if aliases:
            for name, pins in self.pins.items():
                self.pins[name] = {pin: self.resolve(net, aliases) for pin, net in pins.items()}

    @staticmethod
    def resolve(net, aliases):
        seen = set()
        while net in aliases:
            if net in seen:
                fail(f"assign loop at net {net}")
            seen.add(net)
            net = aliases[net]
        return net

    @staticmethod
    def tokens(path):
        pattern = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)
        with opened(path) as handle:
            text = handle.read()
        for found in pattern.finditer(text):
            escaped, word, number, mark = found.groups()
            if escaped:
                yield escaped[1:]
            elif word or number or mark:
                yield word or number or mark

    def next(self, tokens, allow_end=False):
        if self.lookahead is not None:
            token, self.lookahead = self.lookahead, None
            return token
        token = next(tokens, None)
        if token is None and not allow_end:
            fail(f"{self.path}: unexpected end of file")
        return token

    def peek(self, tokens):
        if self.lookahead is None:
            self.lookahead = self.next(tokens)
        return self.lookahead

    def expect(self, tokens, wanted):
        token = self.next(tokens)
        if token != wanted:
            fail(f"{self.path}: expected '{wanted}', found '{token}' (in module {self.module})")

    def skip_statement(self, tokens):
        while self.next(tokens) != ";":
            pass

    def declared(self, tokens):
        bits = None
        names = []
        while True:
            token = self.next(tokens)
            if token == ";":
                return names
            if token == "[":
                high = self.next(tokens)
                self.expect(tokens, ":")
                low = self.next(tokens)
                self.expect(tokens, "]")
                bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
            elif token == ",":
                continue
            elif bits is None:
                names.append(token)
            else:
                names.extend(f"{token}[{bit}]" for bit in bits)

    def expression(self, tokens):
        token = self.next(tokens)
        if token == "{":
            nets = []
            while True:
                nets.extend(self.expression(tokens))
                token = self.next(tokens)
                if token == "}":
                    return nets
                if token != ",":
                    fail(f"{self.path}: expected ',' or '}}' in a concatenation, found '{token}'")
        if token == ")":
            self.lookahead = token
            return []
        if re.match(r"^\d", token):
            return [None]
        if not re.match(r"^[^\s(){},;.=]", token):
            fail(f"{self.path}: unexpected '{token}' in a connection (module {self.module})")
        if self.peek(tokens) == "[":
            self.next(tokens)
            index = self.next(tokens)
            self.expect(tokens, "]")
            token = f"{token}[{index}]"
        return [token]

    def instance(self, cell, tokens):
        if self.module is None:
            fail(f"{self.path}: '{cell}' outside a module")
        name = self.next(tokens)
        if name == "#":
            fail(f"{self.path}: parameterized instance of {cell} is not supported")
        self.expect(tokens, "(")
        pins = {}
        while True:
            token = self.next(tokens)
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"{self.path}: instance {name} ({cell}) connects by position, not by pin name")
            pin = self.next(tokens)
            self.expect(tokens, "(")
            nets = self.expression(tokens)
            self.expect(tokens, ")")
            pins[pin] = nets[0] if len(nets) == 1 else tuple(nets) if nets else None
        self.expect(tokens, ";")
        if name in self.cells:
            fail(f"{self.path}: instance {name} declared twice")
        self.cells[name] = cell
        self.pins[name] = pins


def read_liberty_energy(paths, cells, slew_ps):
    energy = {}
    remaining = set(cells)
    for path in paths:
        if not remaining:
            break
        with opened(path) as handle:
            text = handle.read()
        units = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(\w+)"?', text)
        if not units or not voltage:
            fail(f"{path}: no capacitive_load_unit or voltage_unit")
        scale = float(units.group(1)) * {"ff": 1e-15, "pf": 1e-12}[units.group(2).lower()]
        scale *= (float(voltage.group(1)) * {"V": 1.0, "mV": 1e-3}[voltage.group(2)]) ** 2
        for cell in sorted(remaining):
            found = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
            if not found:
                continue
            body = braced(text, found.end())
            pin = re.search(r"\bpin\s*\(\s*\"?CLK\"?\s*\)", body)
            if not pin:
                fail(f"{path}: cell {cell} has no CLK pin")
            by_supply = defaultdict(list)
            clock_pin = braced(body, pin.end())
            for group in re.finditer(r"\binternal_power\s*\(\s*\)", clock_pin):
                power = braced(clock_pin, group.end())
                supply = re.search(r"related_pg_pin\s*:\s*\"?(\w+)", power)
                edges = [table_point(power, edge, slew_ps, path, cell) for edge in ("rise_power", "fall_power")]
                by_supply[supply.group(1) if supply else ""].append(sum(edges) / 2)
            if not by_supply:
                fail(f"{path}: cell {cell} has no internal_power on its CLK pin")
            energy[cell] = scale * sum(statistics.mean(values) for values in by_supply.values())
            remaining.discard(cell)
    if remaining:
        fail(f"no Liberty cell for the registers {', '.join(sorted(remaining))} in {', '.join(paths)}")
    return energy


def braced(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail(f"unbalanced braces in a Liberty group at offset {start}")


def table_point(group, edge, slew_ps, path, cell):
    found = re.search(r"\b%s\s*\([^)]*\)" % edge, group)
    if not found:
        return 0.0
    body = braced(group, found.end())
    values = [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", re.search(r"values\s*\(([^;]*)\)", body).group(1))]
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    if not index:
        if len(values) != 1:
            fail(f"{path}: {cell} CLK {edge} has {len(values)} values and no index_1")
        return values[0]
    slews = [float(value) for value in index.group(1).split(",")]
    nearest = min(range(len(slews)), key=lambda i: abs(slews[i] - slew_ps))
    loads = len(values) // len(slews)
    return values[nearest * loads]


def unit_of(name, cell, level, group):
    first = name.split(".", 1)[0]
    if group == "physical":
        return "physical cells"
    if level == "part":
        if first in PART_UNITS:
            return PART_UNITS[first]
        if name.startswith("freeze_enable"):
            return "freeze gates"
        if PART_OWN.match(name):
            return PART_OWN_LABEL
    else:
        if first in TOP_UNITS:
            return TOP_UNITS[first]
        if first.startswith("g_link["):
            return "link pipelines (g_link)"
        if TOP_OWN.match(name):
            return TOP_OWN_LABEL
        if group == "partitions":
            return "partitions"
    if group == "tree":
        return "clock tree"
    return None


def classify(args, rows, netlist, activity, energy):
    tree_cells, traces, roots = trace_clocks(netlist)
    groups = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
    units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    unknown = []
    capped = 0
    for name, (cell, internal, switching, leakage, total) in rows.items():
        figures = [internal, switching, leakage, total]
        if PHYSICAL.match(cell):
            group = "physical"
        elif STANDARD_CELL.search(cell):
            if CLOCK_GATE.match(cell):
                group = "gates"
            elif FLIP_FLOP.match(cell) or LATCH.match(cell):
                group = "registers"
            elif BUFFER.match(cell) and (name in tree_cells or name.startswith("clkbuf_")):
                group = "tree"
            else:
                group = "logic"
        elif SRAM.match(cell):
            group = "sram"
        elif args.level == "top" and cell == args.partition_cell:
            group = "partitions"
        else:
            fail(f"instance {name} is of cell {cell}, which is neither a standard cell, an SRAM nor a partition")

        if group == "registers":
            pin = f"{name}.CLK"
            if pin not in activity:
                fail(f"no toggle rate for {pin} in the activity file")
            estimate = activity[pin] * energy[cell]
            if estimate > internal:
                estimate = internal
                capped += 1
            add(groups["clock_pins"], 0, [estimate, 0.0, 0.0, estimate])
            add(groups["registers"], 1, [internal - estimate, switching, leakage, total - estimate])
        else:
            add(groups[group], 1, figures)

        # the configured figures count in the total column only
        added = 0.0
        if group == "sram":
            added = args.macro_mw * 1e-3
            groups["sram_fixed"][4] += added
        elif group == "partitions":
            added = args.partition_mw * 1e-3
            groups["partitions"][4] += added

        unit = unit_of(name, cell, args.level, group)
        if unit is None and CLOCK_GATE.match(cell):
            held = {unit_of(register, rows[register][0], args.level, "registers") for register in traces.held.get(name, ())}
            if len(held) == 1:
                unit = held.pop()
        if unit is None:
            unit = "other"
            unknown.append((total, name, cell))
        registers = 1 if group == "registers" else 0
        entry = units[unit]
        entry[0] += 1
        entry[1] += registers
        for i, value in enumerate(figures):
            entry[2 + i] += value
        entry[5] += added
    return groups, units, unknown, capped, tree_cells, traces, roots


def add(entry, count, figures):
    entry[0] += count
    for i, value in enumerate(figures):
        entry[1 + i] += value


class Traces:
    def __init__(self):
        self.registers = {}
        self.held = defaultdict(list)


def trace_clocks(netlist):
    # drivers and clock loads
    drivers = {}
    blocks = defaultdict(list)
    tree_loads = defaultdict(list)
    for name, cell in netlist.cells.items():
        standard = STANDARD_CELL.search(cell)
        for pin, net in netlist.pins[name].items():
            if not isinstance(net, str):
                continue
            if not standard:
                blocks[net].append(name)
            elif pin in OUTPUT_PINS:
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
            elif (pin == "A" and BUFFER.match(cell)) or (pin == "CLK" and CLOCK_GATE.match(cell)):
                tree_loads[net].append(name)

    def clock_net(name, pin):
        net = netlist.pins[name].get(pin)
        if not isinstance(net, str):
            fail(f"{name} ({netlist.cells[name]}) has no {pin} connection in {netlist.path}")
        return net

    memo = {}

    def back(net):
        start = net
        gates = []
        seen = set()
        while True:
            if net in memo:
                earlier, root, root_net = memo[net]
                result = (tuple(gates) + earlier, root, root_net)
                break
            if net in seen:
                fail(f"clock loop through net {net}")
            seen.add(net)
            if net not in drivers:
                if net in netlist.inputs:
                    result = (tuple(gates), f"port {net}", net)
                elif blocks.get(net):
                    block = blocks[net][0]
                    result = (tuple(gates), f"net {net} of {block} ({netlist.cells[block]})", net)
                else:
                    fail(f"clock net {net} has no driver in {netlist.path}")
                break
            name, pin = drivers[net]
            cell = netlist.cells[name]
            if BUFFER.match(cell):
                net = clock_net(name, "A")
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                gates.append(name)
                net = clock_net(name, "CLK")
            else:
                result = (tuple(gates), f"{pin} of {name} ({cell})", net)
                break
        memo[start] = result
        return result

    # registers and gates
    traces = Traces()
    roots = defaultdict(lambda: [0, 0])
    for name, cell in netlist.cells.items():
        flip_flop = bool(FLIP_FLOP.match(cell))
        if not flip_flop and not LATCH.match(cell):
            if CLOCK_GATE.match(cell):
                clock_net(name, "GCLK")
                back(clock_net(name, "CLK"))
            continue
        gates, root, _ = back(clock_net(name, "CLK"))
        traces.registers[name] = gates
        if gates:
            traces.held[gates[0]].append(name)
        roots[root][0 if flip_flop else 1] += 1
    root_nets = {root_net for _, _, root_net in memo.values()}

    # tree cells, forward from the roots
    tree_cells = set()
    pending = list(root_nets)
    visited = set(pending)
    while pending:
        net = pending.pop()
        for name in tree_loads.get(net, ()):
            cell = netlist.cells[name]
            if BUFFER.match(cell):
                tree_cells.add(name)
                output = netlist.pins[name].get("Y")
            else:
                output = netlist.pins[name].get("GCLK")
            if isinstance(output, str) and output not in visited:
                visited.add(output)
                pending.append(output)
    return tree_cells, traces, roots


def gate_kind(name):
    if INFERRED_GATE.search(name):
        return "inferred"
    if RTL_GATE.match(name):
        return "rtl"
    fail(f"clock gate {name} is neither inferred (clockgate...) nor one of the RTL's gates")


def gate_base(name):
    return re.sub(r"_\d+$", "", name) if gate_kind(name) == "rtl" else name


def gating(netlist, traces, activity):
    flip_flops = [name for name, cell in netlist.cells.items() if FLIP_FLOP.match(cell)]
    latches = [name for name, cell in netlist.cells.items() if LATCH.match(cell)]
    gates = sorted(name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell))

    duty = {}
    for gate in gates:
        rates = []
        for pin in ("GCLK", "CLK"):
            if f"{gate}.{pin}" not in activity:
                fail(f"no toggle rate for {gate}.{pin} in the activity file")
            rates.append(activity[f"{gate}.{pin}"])
        if rates[1] <= 0:
            fail(f"{gate}.CLK does not toggle in the activity file, so its enable duty is undefined")
        duty[gate] = rates[0] / rates[1]

    behind = {}
    for kind in ("inferred", "rtl"):
        behind[kind] = [
            sum(1 for name in flip_flops if any(gate_kind(gate) == kind for gate in traces.registers[name])),
            sum(1 for name in latches if any(gate_kind(gate) == kind for gate in traces.registers[name])),
        ]
    ungated = [sum(1 for name in names if not traces.registers[name]) for names in (flip_flops, latches)]

    by_base = defaultdict(lambda: {"copies": 0, "flip_flops": 0, "latches": 0, "duties": []})
    for gate in gates:
        if gate_kind(gate) != "rtl":
            continue
        entry = by_base[gate_base(gate)]
        entry["copies"] += 1
        entry["duties"].append(duty[gate])
    for name in flip_flops + latches:
        for base in {gate_base(gate) for gate in traces.registers[name] if gate_kind(gate) == "rtl"}:
            by_base[base]["flip_flops" if FLIP_FLOP.match(netlist.cells[name]) else "latches"] += 1

    inferred = [gate for gate in gates if gate_kind(gate) == "inferred"]
    held = {gate: len(traces.held.get(gate, ())) for gate in inferred}
    duties = [duty[gate] for gate in inferred]
    weight = sum(held.values())
    summary = {
        "flip_flops": len(flip_flops),
        "latches": len(latches),
        "behind": behind,
        "ungated": ungated,
        "rtl_gates": {base: {key: value for key, value in entry.items() if key != "duties"}
                      | {"duty_min": min(entry["duties"]), "duty_max": max(entry["duties"]),
                         "duty_mean": statistics.mean(entry["duties"])}
                      for base, entry in sorted(by_base.items())},
        "inferred": {
            "gates": len(inferred),
            "registers_held": weight,
            "share_pct": 100.0 * behind["inferred"][0] / len(flip_flops) if flip_flops else 0.0,
            "duty_min": min(duties) if duties else None,
            "duty_median": statistics.median(duties) if duties else None,
            "duty_weighted_mean": sum(duty[gate] * held[gate] for gate in inferred) / weight if weight else None,
            "duty_max": max(duties) if duties else None,
            "histogram": [[low, high, sum(1 for gate in inferred if low <= duty[gate] < high),
                           sum(held[gate] for gate in inferred if low <= duty[gate] < high)] for low, high in DUTY_BINS],
            "each": [[gate, held[gate], duty[gate]] for gate in inferred],
        },
    }
    return summary


def compare_names(rows, netlist):
    table_only = [name for name, row in rows.items() if name not in netlist.cells and not PHYSICAL.match(row[0])]
    netlist_only = [name for name, cell in netlist.cells.items() if name not in rows and not PHYSICAL.match(cell)]
    for names, where, other in ((table_only, "the power table", netlist.path), (netlist_only, netlist.path, "the power table")):
        if names:
            fail(f"instances of {where} missing from {other} ({len(names)} in all): {', '.join(names[:10])}")
    changed = [name for name, cell in netlist.cells.items() if rows[name][0] != cell]
    if changed:
        name = changed[0]
        fail(f"instances whose cell differs between the table and {netlist.path} ({len(changed)} in all), "
             f"first {name}: {rows[name][0]} against {netlist.cells[name]}")


def rst_table(caption, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    numeric = [i > 0 and all(re.match(r"^[-+]?[\d.]*$|^n\.a\.$", str(row[i])) for row in rows) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        text = [str(cell).rjust(width) if right else str(cell).ljust(width) for cell, width, right in zip(cells, widths, numeric)]
        return "   " + "  ".join(text).rstrip()

    return [f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def percent(value, total):
    return f"{100.0 * value / total:.1f}" if total else "n.a."


def signed(value, digits):
    return f"{round(value, digits) + 0.0:+.{digits}f}"


def duty_text(value):
    return "n.a." if value is None else f"{value:.3f}"


def render(args, design, result):
    total_mw = result["total_mw"]
    lines = [f"Power of {design}, run {args.run}", "=" * len(f"Power of {design}, run {args.run}"), ""]
    parts = [f"{result['table_mw']:.3f} mW from the power table"]
    if result["sram_count"]:
        parts.append(f"{result['sram_fixed_mw']:.3f} mW for the SRAMs ({result['sram_count']} at {args.macro_mw:g} mW)")
    if args.level == "top":
        parts.append(f"{result['partitions_mw']:.3f} mW for the partitions ({result['partition_count']} at {args.partition_mw:.3f} mW)")
    lines += [f"The level draws {total_mw:.3f} mW at the workload: {' and '.join(parts)}. "
              f"Leakage is given as a column, and every total includes it. Register clock pins are "
              f"estimated from the TT Liberty at the input slew nearest {args.clock_slew_ps:g} ps "
              f"and capped at the register's internal power (the cap applies to {result['capped']} registers).", ""]

    lines += ["Power by group", "--------------", ""]
    rows = []
    for key, label in GROUPS:
        entry = result["groups"][key]
        if key in ("sram", "sram_fixed") and not result["sram_count"]:
            continue
        if key == "partitions" and args.level != "top":
            continue
        if key == "sram_fixed":
            label = f"{label}, {result['sram_count']} x {args.macro_mw:g} mW"
            rows.append([label, "", "", "", "", f"{entry['total_mw']:.3f}", percent(entry["total_mw"], total_mw)])
            continue
        if key == "partitions":
            label = f"{label}, {result['partition_count']} x {args.partition_mw:.3f} mW"
            rows.append([label, str(entry["cells"]), "", "", "", f"{entry['total_mw']:.3f}", percent(entry["total_mw"], total_mw)])
            continue
        rows.append([label, str(entry["cells"] or ""), f"{entry['internal_mw']:.3f}", f"{entry['switching_mw']:.3f}",
                     f"{entry['leakage_mw']:.3f}", f"{entry['total_mw']:.3f}", percent(entry["total_mw"], total_mw)])
    rows.append(["total", str(result["instances"]), f"{result['internal_mw']:.3f}", f"{result['switching_mw']:.3f}",
                 f"{result['leakage_mw']:.3f}", f"{total_mw:.3f}", "100.0"])
    lines += rst_table(f"Power by group, {design}, run {args.run} (mW, share of the level in %)",
                       ["group", "cells", "internal", "switching", "leakage", "total", "%"], rows)

    lines += ["Power by unit", "-------------", ""]
    rows = []
    for label, entry in sorted(result["units"].items(), key=lambda item: -item[1]["total_mw"]):
        rows.append([label, str(entry["cells"]), str(entry["registers"]), f"{entry['internal_mw']:.3f}",
                     f"{entry['switching_mw']:.3f}", f"{entry['leakage_mw']:.3f}", f"{entry['total_mw']:.3f}",
                     percent(entry["total_mw"], total_mw)])
    rows.append(["total", str(result["instances"]), str(result["gating"]["flip_flops"] + result["gating"]["latches"]),
                 "", "", "", f"{total_mw:.3f}", "100.0"])
    lines += rst_table(f"Power by unit, {design}, run {args.run} (mW, share of the level in %)",
                       ["unit", "cells", "registers", "internal", "switching", "leakage", "total", "%"], rows)
    lines += ["SRAM and partition rows hold their configured figures in the total column only.", ""]
    if result["other"]:
        lines += ["The other row holds the instances whose names carry no unit, mostly synthesis's unnamed "
                  "logic and the buffers added in layout. Its largest name patterns (N for a number):", ""]
        rows = [[pattern, str(count), f"{total:.3f}", largest] for pattern, count, total, largest in result["other"]]
        lines += rst_table(f"Other by name, {design}, run {args.run}", ["name", "cells", "total mW", "largest"], rows)

    gating_figures = result["gating"]
    lines += ["Clock gating", "------------", ""]
    rows = [["all registers", str(gating_figures["flip_flops"]), str(gating_figures["latches"])],
            ["behind an inferred gate", *map(str, gating_figures["behind"]["inferred"])],
            ["behind a gate of the RTL", *map(str, gating_figures["behind"]["rtl"])],
            ["not gated", *map(str, gating_figures["ungated"])]]
    lines += rst_table(f"Registers by clock gate, {design}, run {args.run}", ["registers", "flip-flops", "latches"], rows)
    lines += ["A register counts as behind a gate when its CLK pin is reached from the gate's GCLK through "
              "buffers and inverters. The latches are the scan chains' lockup latches.", ""]

    rows = []
    for base, entry in gating_figures["rtl_gates"].items():
        rows.append([base, str(entry["copies"]), str(entry["flip_flops"]), str(entry["latches"]),
                     f"{entry['duty_min']:.3f}", f"{entry['duty_mean']:.3f}", f"{entry['duty_max']:.3f}"])
    if rows:
        lines += rst_table(f"Clock gates of the RTL, {design}, run {args.run} (registers behind them, duty as GCLK over CLK toggle rate)",
                           ["gate", "copies", "flip-flops", "latches", "duty min", "duty mean", "duty max"], rows)

    inferred = gating_figures["inferred"]
    rows = [["inferred gates", str(inferred["gates"])],
            ["registers held", str(inferred["registers_held"])],
            ["share of all flip-flops behind one (%)", f"{inferred['share_pct']:.1f}"],
            ["enable duty, min", duty_text(inferred["duty_min"])],
            ["enable duty, median", duty_text(inferred["duty_median"])],
            ["enable duty, mean weighted by registers", duty_text(inferred["duty_weighted_mean"])],
            ["enable duty, max", duty_text(inferred["duty_max"])]]
    lines += rst_table(f"Inferred clock gates, {design}, run {args.run}", ["figure", "value"], rows)
    rows = [[f"{low:g} to {high:g}" if math.isfinite(high) else f"{low:g} and above", str(gates), str(held)]
            for low, high, gates, held in inferred["histogram"]]
    lines += rst_table(f"Enable duty of the inferred gates, {design}, run {args.run}", ["duty", "gates", "registers held"], rows)

    rows = [[root, str(counts[0]), str(counts[1])] for root, counts in sorted(result["roots"].items())]
    lines += rst_table(f"Clock roots, {design}, run {args.run}", ["root", "flip-flops", "latches"], rows)

    if result["report_check"]:
        lines += ["Check against the sign-off report", "---------------------------------", ""]
        rows = [[figure, f"{reported:.3f}", f"{ours:.3f}", signed(ours - reported, 3)]
                for figure, reported, ours in result["report_check"]]
        lines += rst_table(f"Sign-off figures and this breakdown, {design}, run {args.run} (mW)",
                           ["figure", "report", "breakdown", "difference"], rows)
        lines += ["The report's clock power is taken as tree and gates, its sequential power as clock pins and "
                  "registers, its macro power as SRAMs and partitions.", ""]
    return "\n".join(lines)


def report_figures(path):
    with opened(path) as handle:
        try:
            return json.load(handle)["figures"]
        except (ValueError, KeyError, TypeError):
            fail(f"{path}: not a sign-off report with figures")


def breakdown(args):
    if args.partition_report:
        if args.partition_mw is not None:
            fail("give --partition-mw or --partition-report, not both")
        figures = report_figures(args.partition_report)
        if not isinstance(figures.get("power_mw"), (int, float)):
            fail(f"{args.partition_report}: no power_mw")
        args.partition_mw = figures["power_mw"]
    if args.level == "top" and args.partition_mw is None:
        fail("--level top needs --partition-mw or --partition-report")
    if args.level == "part" and args.partition_mw is not None:
        fail("--partition-mw and --partition-report apply to --level top only")
    for option in ("instances", "activity", "netlist"):
        if not getattr(args, option):
            fail(f"--{option} is required")
    liberty = args.liberty or sorted(glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_220123.lib")))
    if not liberty:
        fail("no TT Liberty of the sequential cells found; give --liberty")

    # inputs
    rows = read_table(args.instances)
    activity, entries, code_lines = read_activity(args.activity)
    netlist = Netlist(args.netlist)
    note(f"{len(rows)} table rows, {entries} activity entries ({code_lines} lines of Tcl besides), "
         f"{len(netlist.cells)} netlist instances in {netlist.module}")
    compare_names(rows, netlist)
    register_cells = {cell for cell in netlist.cells.values() if FLIP_FLOP.match(cell) or LATCH.match(cell)}
    energy = read_liberty_energy(liberty, register_cells, args.clock_slew_ps)

    groups, units, unknown, capped, tree_cells, traces, roots = classify(args, rows, netlist, activity, energy)
    named_tree = sum(1 for name in rows if name.startswith("clkbuf_") and name not in tree_cells)
    if named_tree:
        note(f"{named_tree} clkbuf_ instances were not reached from a clock root; they are counted as tree by name")

    sram_count = groups["sram"][0]
    sram_fixed = sram_count * args.macro_mw * 1e-3
    partition_count = groups["partitions"][0]
    partitions = partition_count * (args.partition_mw or 0.0) * 1e-3

    # reconcile
    table_sums = [sum(row[i] for row in rows.values()) for i in range(1, 5)]
    level_total = table_sums[3] + sram_fixed + partitions
    group_total = sum(entry[4] for entry in groups.values())
    unit_total = sum(entry[5] for entry in units.values())
    component_total = sum(table_sums[:3]) + sram_fixed + partitions
    for label, value in (("groups", group_total), ("units", unit_total), ("internal + switching + leakage", component_total)):
        if abs(value - level_total) * 1e3 > TOLERANCE_MW:
            fail(f"the {label} sum to {value * 1e3:.4f} mW, the table and its added figures to {level_total * 1e3:.4f} mW")
    for i, column in enumerate(("internal", "switching", "leakage")):
        grouped = sum(entry[1 + i] for entry in groups.values())
        if abs(grouped - table_sums[i]) * 1e3 > TOLERANCE_MW:
            fail(f"the groups' {column} power is {grouped * 1e3:.4f} mW, the table's {table_sums[i] * 1e3:.4f} mW")

    # other by name
    patterns = defaultdict(lambda: [0, 0.0, (0.0, "", "")])
    for total, name, cell in unknown:
        entry = patterns[re.sub(r"\d+", "N", name)]
        entry[0] += 1
        entry[1] += total
        entry[2] = max(entry[2], (total, name, cell))
    largest_patterns = sorted(patterns.items(), key=lambda item: -item[1][1])[:10]
    if unknown:
        note(f"{len(unknown)} instances ({sum(item[0] for item in unknown) * 1e3:.3f} mW) have no unit and are counted as other; "
             "the ten largest name patterns:")
        for pattern, (count, total, largest) in largest_patterns:
            note(f"  {pattern:40} {count:7d} cells {total * 1e3:9.4f} mW, largest {largest[1]} ({largest[2]}) {largest[0] * 1e3:.4f} mW")
        note("the ten largest instances in other:")
        for total, name, cell in sorted(unknown, reverse=True)[:10]:
            note(f"  {name:40} {cell:26} {total * 1e3:9.4f} mW")

    # sign-off report
    report_check = []
    if args.report:
        figures = report_figures(args.report)
        ours = {
            "power_mw": level_total,
            "clock_power_mw": groups["tree"][4] + groups["gates"][4],
            "sequential_power_mw": groups["clock_pins"][4] + groups["registers"][4],
            "combinational_power_mw": groups["logic"][4],
            "macro_power_mw": groups["sram"][4] + sram_fixed + partitions,
        }
        for figure, value in ours.items():
            if figure not in figures:
                fail(f"{args.report}: no figure {figure}")
            report_check.append((figure, figures[figure], value * 1e3))
        if abs(figures["power_mw"] - level_total * 1e3) > TOLERANCE_MW:
            fail(f"{args.report}: power_mw is {figures['power_mw']:.4f} mW, the table and its added figures {level_total * 1e3:.4f} mW")

    def group_entry(entry):
        return {"cells": entry[0], "internal_mw": entry[1] * 1e3, "switching_mw": entry[2] * 1e3,
                "leakage_mw": entry[3] * 1e3, "total_mw": entry[4] * 1e3}

    def unit_entry(entry):
        return {"cells": entry[0], "registers": entry[1], "internal_mw": entry[2] * 1e3, "switching_mw": entry[3] * 1e3,
                "leakage_mw": entry[4] * 1e3, "total_mw": entry[5] * 1e3}

    result = {
        "level": args.level,
        "design": netlist.module,
        "run": args.run,
        "instances": len(rows),
        "table_mw": table_sums[3] * 1e3,
        "internal_mw": table_sums[0] * 1e3,
        "switching_mw": table_sums[1] * 1e3,
        "leakage_mw": table_sums[2] * 1e3,
        "total_mw": level_total * 1e3,
        "sram_count": sram_count,
        "sram_fixed_mw": sram_fixed * 1e3,
        "partition_count": partition_count,
        "partitions_mw": partitions * 1e3,
        "capped": capped,
        "groups": {key: group_entry(groups[key]) | {"label": label} for key, label in GROUPS},
        "units": {label: unit_entry(entry) for label, entry in units.items()},
        "gating": gating(netlist, traces, activity),
        "roots": {root: counts for root, counts in roots.items()},
        "report_check": report_check,
        "other": [[pattern, count, total * 1e3, largest[1]] for pattern, (count, total, largest) in largest_patterns],
    }
    text = render(args, netlist.module, result)
    write(args.out, text)
    if args.json:
        write(args.json, json.dumps(result, indent=1) + "\n")
    if args.gates:
        lines = ["gate\tregisters\tduty"] + [f"{gate}\t{count}\t{duty:.4f}" for gate, count, duty in result["gating"]["inferred"]["each"]]
        write(args.gates, "\n".join(lines) + "\n")


def write(path, text):
    if path:
        with open(path, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


def compare(args):
    runs = []
    for path in args.compare:
        with opened(path) as handle:
            try:
                runs.append(json.load(handle))
            except ValueError:
                fail(f"{path}: not a breakdown written by --json")
    before, after = runs
    if before["level"] != after["level"]:
        fail(f"{args.compare[0]} is of level {before['level']}, {args.compare[1]} of level {after['level']}")
    title = f"Power of {after['design']}, run {before['run']} against run {after['run']}"
    lines = [title, "=" * len(title), ""]

    def change(old, new):
        return [f"{old:.3f}", f"{new:.3f}", signed(new - old, 3), signed(100.0 * (new - old) / old, 1) if old else "n.a."]

    def rows_of(table, labels):
        rows = [[label] + change(before[table].get(key, {}).get("total_mw", 0.0), after[table].get(key, {}).get("total_mw", 0.0))
                for key, label in labels]
        return rows + [["total"] + change(before["total_mw"], after["total_mw"])]

    header = [before["run"], after["run"], "change", "change %"]
    labels = [(key, label) for key, label in GROUPS
              if any(run["groups"][key]["cells"] or run["groups"][key]["total_mw"] for run in runs)]
    lines += rst_table(f"Power by group (mW), run {before['run']} against run {after['run']}", ["group"] + header,
                       rows_of("groups", labels))
    names = sorted(set(before["units"]) | set(after["units"]),
                   key=lambda name: -max(run["units"].get(name, {}).get("total_mw", 0.0) for run in runs))
    lines += rst_table(f"Power by unit (mW), run {before['run']} against run {after['run']}", ["unit"] + header,
                       rows_of("units", [(name, name) for name in names]))

    rows = []
    for label, figure in (("flip-flops", lambda run: run["gating"]["flip_flops"]),
                          ("behind an inferred gate", lambda run: run["gating"]["behind"]["inferred"][0]),
                          ("behind a gate of the RTL", lambda run: run["gating"]["behind"]["rtl"][0]),
                          ("inferred gates", lambda run: run["gating"]["inferred"]["gates"])):
        old, new = figure(before), figure(after)
        rows.append([label, str(old), str(new), f"{new - old:+d}"])
    lines += rst_table(f"Clock gating, run {before['run']} against run {after['run']}",
                       ["figure", before["run"], after["run"], "change"], rows)
    write(args.out, "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=("part", "top"), help="gharial_part or gharial_mas")
    parser.add_argument("--instances", help="the sign-off run's power/instances.tsv")
    parser.add_argument("--activity", help="the sign-off run's activity/activity.tcl")
    parser.add_argument("--netlist", help="the layout's flat final.v")
    parser.add_argument("--report", help="the sign-off run's report.json, to check the total against power_mw")
    parser.add_argument("--macro-mw", type=float, default=2.5, help="configured power of each SRAM, mW (default 2.5)")
    parser.add_argument("--partition-mw", type=float, help="the partition run's power_mw, counted for each partition of the top")
    parser.add_argument("--partition-report", help="the partition run's report.json, to take power_mw from")
    parser.add_argument("--partition-cell", default="gharial_part", help="cell name of the partitions in the top's netlist")
    parser.add_argument("--liberty", action="append", help="TT Liberty of the registers (default: the kit's SEQ TT files)")
    parser.add_argument("--clock-slew-ps", type=float, default=40.0, help="input slew whose nearest table point is taken (default 40)")
    parser.add_argument("--run", default="", help="run name for the captions")
    parser.add_argument("--out", help="reStructuredText output (default: standard output)")
    parser.add_argument("--json", help="figures for a later --compare")
    parser.add_argument("--gates", help="tab-separated table of each clock gate: name, registers held, enable duty")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"), help="compare two --json files instead")
    args = parser.parse_args()
    if args.compare:
        compare(args)
    elif not args.level:
        parser.error("--level or --compare is required")
    else:
        breakdown(args)


if __name__ == "__main__":
    main()
