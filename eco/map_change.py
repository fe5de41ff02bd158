#!/usr/bin/env python3
"""Maps a change of next-state logic onto the free spare cells of a routed level.

Each change in the table names a register bit, whether the new term sets or
clears it, and the term's factors as expressions over register values and input
ports. The script simulates the level's netlist with random register and port
values, finds for every factor a net that carries it or its complement and is
routed on the allowed layers only, and takes the nearest free spare gates. It
writes the connections as router commands, and a table of what it used.
"""

import argparse
import itertools
import random
import re
import sys

PATTERNS = 10240
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fake)")
LOW_VIAS = {"VIA12", "VIA23", "VIA34"}


def read_functions(paths):
    functions = {}
    for path in paths:
        if path.endswith(".gz"):
            import gzip
            text = gzip.open(path, "rt").read()
        else:
            text = open(path).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n  \}", text, re.S):
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", cell.group(2), re.S):
                body = pin.group(2)
                if re.search(r"direction\s*:\s*\"?output", body):
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", body)
                    if function:
                        outputs[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = outputs
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name = match.group(1), match.group(2)
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells[name.lstrip("\\")] = (master, pins)
    ports = re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+);", text, re.M)
    return cells, ports


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:text.index("END COMPONENTS", start)], re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            places[match.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    start = text.index("\nNETS")
    layers = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text[start:text.index("END NETS", start)], re.S | re.M):
        routing = match.group(2).split("+ ROUTED", 1)
        used = set()
        if len(routing) > 1:
            used = set(re.findall(r"\b(M\d|VIA\w+)\b", routing[1]))
        layers[match.group(1).replace("\\", "")] = used
    return places, layers


class Level:
    def __init__(self, args):
        functions = read_functions(args.liberty)
        self.cells, self.ports = read_netlist(args.netlist)
        self.places, self.layers = read_def(args.def_path)
        self.max_layer = int(args.max_layer.lstrip("M"))
        self.drivers = {}
        self.loads = {}
        self.gates = []
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master, {} if master.startswith("fake") or master in args.box else None)
            if outputs is None:
                raise SystemExit(f"map_change: no Liberty cell {master}")
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or (SEQUENTIAL.match(master) and pin in ("Q", "QN", "GCLK")):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if not SEQUENTIAL.match(master) and not master.startswith("TIE"):
                self.gates.append((name, master, pins, {pin: compile_function(text) for pin, text in outputs.items()}))
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master) and not master.startswith("ICG"):
                self.registers[name.split("$")[0]] = name

    def register_net(self, rtl_name):
        instance = self.registers.get(rtl_name)
        if instance is None:
            raise SystemExit(f"map_change: no register {rtl_name}")
        pins = self.cells[instance][1]
        if "Q" in pins:
            return pins["Q"], False
        return pins["QN"], True

    def simulate(self, leaf_values):
        values = {}
        for name, (master, pins) in self.cells.items():
            if master.startswith("TIEHI"):
                values[pins["H"]] = MASK
            elif master.startswith("TIELO"):
                values[pins["L"]] = 0
        values.update(leaf_values)
        pending = list(self.gates)
        while pending:
            waiting = []
            for gate in pending:
                name, master, pins, outputs = gate
                inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
                if any(net and net not in values for net in inputs.values()):
                    waiting.append(gate)
                    continue
                env = {pin: values.get(net, 0) for pin, net in inputs.items()}
                for pin, code in outputs.items():
                    if pins.get(pin):
                        values[pins[pin]] = eval(code, {}, {"v": env}) & MASK
            if len(waiting) == len(pending):
                raise SystemExit(f"map_change: {len(waiting)} gates form a loop or miss a driver")
            pending = waiting
        return values

    def weak(self, net):
        """A net driven by a register's output or by a gate of drive under 2, which a
        branch to a distant spare can slow beyond the slew limit."""
        name, pin = self.drivers[net]
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master) or re.search(r"x(p\d+|1|1p\d+)_", master))

    def low(self, net):
        used = self.layers.get(net)
        if used is None:
            return False
        for item in used:
            if item.startswith("VIA"):
                if item not in LOW_VIAS:
                    return False
            elif int(item[1:]) > self.max_layer:
                return False
        return True


def function_of(master):
    """A cell's function without its drive and flavour, such as NOR2 for NOR2x1_ASAP7_75t_L."""
    return re.sub(r"x(p)?\d+(p\d+)?$", "", master.split("_ASAP7")[0])


def partitions(items):
    """Every way to split items into groups."""
    if not items:
        yield []
        return
    first, rest = items[0], items[1:]
    for grouping in partitions(rest):
        yield [[first]] + grouping
        for index in range(len(grouping)):
            yield grouping[:index] + [[first] + grouping[index]] + grouping[index + 1:]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--box", action="append", default=[], help="hardened block, whose outputs count as free inputs")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="input port held at a value, such as scan_en=0 for the functional mode")
    parser.add_argument("--max-layer", default="M4")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    level = Level(args)
    generator = random.Random(args.seed)

    # changes: register bit, set or clear, factors separated by ';'
    changes = []
    for line in open(args.changes):
        line = line.split("#")[0].strip()
        if line:
            register, action, factors = line.split(None, 2)
            changes.append((register, action, [factor.strip() for factor in factors.split(";")]))

    # leaves: every register output and input port at random, words named by the
    # changes toward the values that they compare with
    # Each fifth of the patterns draws its bits with another probability (1/32 to
    # 31/32), so that wide ANDs and ORs, such as a counter's saturation, take both
    # values and no net matches a factor by chance.
    slice_width = PATTERNS // 5

    def random_vector():
        vector = 0
        for shift, (combine, draws) in enumerate((("and", 5), ("and", 3), ("and", 1), ("or", 3), ("or", 5))):
            bits = generator.getrandbits(slice_width)
            for _ in range(draws - 1):
                other = generator.getrandbits(slice_width)
                bits = bits & other if combine == "and" else bits | other
            vector |= bits << (shift * slice_width)
        return vector

    leaves = {}
    for name, (master, pins) in level.cells.items():
        if SEQUENTIAL.match(master):
            for pin in ("Q", "QN", "GCLK"):
                if pins.get(pin):
                    leaves[pins[pin]] = random_vector()
    for port in level.ports:
        leaves[port] = random_vector()
    for setting in args.constant:
        port, value = setting.split("=")
        if port not in level.ports:
            raise SystemExit(f"map_change: no input port {port}")
        leaves[port] = MASK if int(value) else 0
    # macro outputs, which the parse takes for loads, drive what has no other driver
    for net in level.loads:
        if net not in level.drivers and net not in leaves:
            leaves[net] = random_vector()

    words = {}
    for register, action, factors in changes:
        for factor in factors:
            for prefix, width, value in re.findall(r'word\("([^"]+)",\s*(\d+)\)\s*==\s*(\d+)', factor):
                words.setdefault((prefix, int(width)), set()).add(int(value))
    for (prefix, width), values in words.items():
        chosen = [generator.choice(sorted(values)) if generator.random() < 0.75 else generator.getrandbits(width)
                  for _ in range(PATTERNS)]
        for bit in range(width):
            net, inverted = level.register_net(f"{prefix}[{bit}]")
            vector = 0
            for pattern, value in enumerate(chosen):
                if (value >> bit) & 1:
                    vector |= 1 << pattern
            leaves[net] = (~vector & MASK) if inverted else vector

    values = level.simulate(leaves)

    def reg(name):
        net, inverted = level.register_net(name)
        return (~values[net] & MASK) if inverted else values[net]

    def port(name):
        return values[name]

    def word(prefix, width):
        return Word(prefix, width)

    class Word:
        def __init__(self, prefix, width):
            self.bits = [reg(f"{prefix}[{bit}]") for bit in range(width)]

        def __eq__(self, constant):
            result = MASK
            for bit, vector in enumerate(self.bits):
                result &= vector if (constant >> bit) & 1 else (~vector & MASK)
            return result

    by_signature = {}
    for net, vector in values.items():
        by_signature.setdefault(vector, []).append(net)

    # free spares by group
    groups = {}
    for name, (master, pins) in level.cells.items():
        match = re.match(r"spare_(\d+)_(\d+)$", name)
        if not match:
            continue
        tie = f"spare_{match.group(1)}_low"
        if all(net == tie for pin, net in pins.items() if pin != "Y" and net):
            groups.setdefault(int(match.group(1)), []).append((name, function_of(master)))

    def reach(net):
        """Distance from the register to the nearest pin of a net."""
        ends = [level.drivers[net][0]] + [name for name, _ in level.loads.get(net, [])]
        return min(distance(level.places[name], target) for name in ends if name in level.places)

    def take(group, kind):
        for index, (name, cell) in enumerate(groups[group]):
            if cell == kind:
                del groups[group][index]
                return name
        return None

    # gate variants by action and number of factors: each input is a factor in the
    # polarity given, the output of an earlier gate, or the old next state
    variants = {
        ("set", 1): [[("OR2", ("A", "B"), [(0, True), "D"])]],
        ("set", 2): [[("AO21", ("A1", "A2", "B"), [(0, True), (1, True), "D"])]],
        ("set", 3): [[("AND2", ("A", "B"), [(0, True), (1, True)]),
                      ("AO21", ("A1", "A2", "B"), ["G0", (2, True), "D"])],
                     [("NOR2", ("A", "B"), [(0, False), (1, False)]),
                      ("AO21", ("A1", "A2", "B"), ["G0", (2, True), "D"])]],
        ("set", 4): [[("AND2", ("A", "B"), [(0, True), (1, True)]),
                      ("NOR2", ("A", "B"), [(2, False), (3, False)]),
                      ("AO21", ("A1", "A2", "B"), ["G0", "G1", "D"])],
                     [("NOR2", ("A", "B"), [(0, False), (1, False)]),
                      ("NOR2", ("A", "B"), [(2, False), (3, False)]),
                      ("AO21", ("A1", "A2", "B"), ["G0", "G1", "D"])]],
        ("clear", 1): [[("AND2", ("A", "B"), [(0, False), "D"])]],
        ("clear", 2): [[("OA21", ("A1", "A2", "B"), [(0, False), (1, False), "D"])]],
        ("clear", 3): [[("NAND2", ("A", "B"), [(0, True), (1, True)]),
                        ("OA21", ("A1", "A2", "B"), ["G0", (2, False), "D"])],
                       [("OR2", ("A", "B"), [(0, False), (1, False)]),
                        ("OA21", ("A1", "A2", "B"), ["G0", (2, False), "D"])]],
        ("clear", 4): [[("NAND2", ("A", "B"), [(0, True), (1, True)]),
                        ("NAND2", ("A", "B"), [(2, True), (3, True)]),
                        ("OA21", ("A1", "A2", "B"), ["G0", "G1", "D"])],
                       [("OR2", ("A", "B"), [(0, False), (1, False)]),
                        ("NAND2", ("A", "B"), [(2, True), (3, True)]),
                        ("OA21", ("A1", "A2", "B"), ["G0", "G1", "D"])]],
    }

    lines = []
    table = []
    for count, (register, action, factors) in enumerate(changes):
        instance = level.registers.get(register)
        if instance is None:
            raise SystemExit(f"map_change: no register {register}")
        master, pins = level.cells[instance]
        old_d = pins["D"]
        target = level.places[instance]
        if not level.low(old_d):
            raise SystemExit(f"map_change: {old_d}, the next state of {register}, has wires above {args.max_layer}")

        # The factors are grouped as the netlist carries them: each group's product
        # must be a net, in either polarity, and the fewest groups win.
        atoms = []
        for factor in factors:
            vector = eval(factor, {"reg": reg, "port": port, "word": word, "MASK": MASK})
            if vector in (0, MASK):
                raise SystemExit(f"map_change: factor {factor} is constant over the patterns")
            atoms.append(vector)

        def carriers(vector):
            found = {}
            for polarity, signature in ((True, vector), (False, ~vector & MASK)):
                nets = [net for net in by_signature.get(signature, [])
                        if net != old_d and net in level.drivers and not level.drivers[net][0].startswith("spare_")]
                if nets:
                    found[polarity] = min((reach(net), net) for net in nets
                                          if (level.weak(net), not level.low(net)) ==
                                          min((level.weak(other), not level.low(other)) for other in nets))
            return found

        # Nets routed above the allowed layers are taken last, since the branch to
        # a new pin may not reach their upper wires, then nets with a weak driver;
        # then the fewest gates win.
        choice = None
        for grouping in partitions(list(range(len(atoms)))):
            if (action, len(grouping)) not in variants:
                continue
            best = {}
            for index, members in enumerate(grouping):
                vector = MASK
                for member in members:
                    vector &= atoms[member]
                for polarity, item in carriers(vector).items():
                    best[(index, polarity)] = item
                if (index, True) not in best and (index, False) not in best:
                    break
            else:
                high = sum(1 for index in range(len(grouping))
                           if not any(level.low(best[(index, polarity)][1])
                                      for polarity in (True, False) if (index, polarity) in best))
                weak = sum(1 for index in range(len(grouping))
                           if all(level.weak(best[(index, polarity)][1])
                                  for polarity in (True, False) if (index, polarity) in best))
                key = (high, weak, len(grouping), sum(item[0] for item in best.values()))
                if choice is None or key < choice[2]:
                    choice = (grouping, best, key)
        if choice is None:
            raise SystemExit(f"map_change: no grouping of the factors of {register} is carried by nets")
        grouping, best, _ = choice
        factors = [" & ".join(factors[member] for member in members) for members in grouping]

        # the variant that needs the fewest inverters, then the shortest reach
        def cost(template, best):
            wanted = [item for gate in template for item in gate[2] if isinstance(item, tuple)]
            taken = [best.get(item, best.get((item[0], not item[1]))) for item in wanted]
            inverters = sum(1 for item in wanted if item not in best)
            return (sum(1 for item in taken if level.weak(item[1])), inverters, sum(item[0] for item in taken))

        # the factors may take the template's inputs in any order
        options = []
        for order in itertools.permutations(range(len(factors))):
            ordered = {(slot, polarity): best[(group, polarity)]
                       for slot, group in enumerate(order) for polarity in (True, False) if (group, polarity) in best}
            for template in variants[(action, len(factors))]:
                options.append((cost(template, ordered), order, template, ordered))
        _, order, template, best = min(options, key=lambda option: option[0])
        factors = [factors[group] for group in order]
        wanted = {item[0]: item[1] for gate in template for item in gate[2] if isinstance(item, tuple)}
        found = {}
        for index, polarity in wanted.items():
            if (index, polarity) in best:
                found[index] = (0, best[(index, polarity)][0], best[(index, polarity)][1], polarity)
            else:
                found[index] = (1, best[(index, not polarity)][0], best[(index, not polarity)][1], not polarity)

        needed = [gate[0] for gate in template]
        needed += ["INV" for index, (_, _, _, polarity) in found.items() if polarity != wanted[index]]
        group = min((group for group, free in groups.items()
                     if all(sum(1 for _, cell in free if cell == kind) >= needed.count(kind) for kind in set(needed))),
                    key=lambda group: distance(level.places[f"spare_{group}_0"], target))
        tie = f"spare_{group}_low"
        block = [f"# {register}: {action} term of {len(factors)} factors on spare group {group}"]

        def attach(net, pin):
            block.extend([f"disconnect_pin {tie} {pin}", f"connect_pin {net} {pin}"])

        inputs = {}
        for index, (_, _, net, polarity) in found.items():
            if polarity != wanted[index]:
                inverter = take(group, "INV")
                inverted = f"{args.prefix}_{count}_not{index}"
                attach(net, f"{inverter}/A")
                block.extend([f"make_net {inverted}", f"connect_pin {inverted} {inverter}/Y"])
                table.append((register, inverter, level.cells[inverter][0], net))
                net = inverted
            inputs[index] = net
        outputs = []
        for number, (kind, pin_names, sources) in enumerate(template):
            gate = take(group, kind)
            used = []
            for pin, source in zip(pin_names, sources):
                if source == "D":
                    net = old_d
                elif isinstance(source, str):
                    net = outputs[int(source[1:])]
                else:
                    net = inputs[source[0]]
                attach(net, f"{gate}/{pin}")
                used.append(net)
            output = f"{args.prefix}_{count}_g{number}"
            block.extend([f"make_net {output}", f"connect_pin {output} {gate}/Y"])
            outputs.append(output)
            table.append((register, gate, level.cells[gate][0], " ".join(used)))
        block.extend([f"disconnect_pin {old_d} {{{instance}/D}}", f"connect_pin {outputs[-1]} {{{instance}/D}}"])
        lines.extend(block + [""])

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.table, "w") as handle:
        for row in table:
            handle.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
