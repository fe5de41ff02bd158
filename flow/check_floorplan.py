#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CHANNEL_MAX = 12.0
UTILIZATION_START = 0.62
UTILIZATION_TOLERANCE = 0.01
UTILIZATION_PLACED_MAX = 0.70
MACRO_OPEN_SPACE = 10.0
PIN_REACH = 1.0
REPORT_LIMIT = 10
ROW_HEIGHT = 0.27
SCAN_CHAINS = 16
# lockup latches that a chain may pass between clock domains
LATCHES = ("DLL", "DHL")

LEVELS = {
    "gharial_part": {
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        # sides in R0, first match wins
        "pin_sides": [
            ("seam_first_*", {"west"}),
            ("seam_last_*", {"east"}),
            ("seam_vert_*", {"north"}),
            ("*", {"south"}),
        ],
        # macro: the core edge it stands on
        "macro_edges": {"fakeregfile_128x64": "south", "fakeram7_128x64": "west"},
    },
    "gharial_mas": {
        "top_layer": "M7",
        "supply_pin_layer": "M7",
        "pin_sides": [
            ("link*", {"south", "west"}),
            ("strm*", {"notch"}),
            ("clk", {"notch"}),
            ("axil_*", {"north"}),
            ("div_phase", {"north"}),
            ("frame_sync", {"north"}),
            ("*", {"south", "west", "north"}),
        ],
        "macro_edges": {},
        # chip: (row from south, column from west), orientation
        "partitions": {
            "A0": ((0, 2), "MY"), "A1": ((0, 1), "R0"), "A2": ((0, 0), "MY"), "A3": ((1, 0), "MY"),
            "B0": ((1, 2), "R180"), "B1": ((1, 1), "MX"), "B2": ((2, 1), "R180"), "B3": ((2, 0), "MX"),
        },
    },
}
CHIPS = ["A0", "A1", "A2", "A3", "B0", "B1", "B2", "B3"]
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Violations(list):
    def add(self, rule, text):
        self.append(f"{rule}: {text}")


def read_settings(path):
    """Plain `set name value` lines of a flow settings file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match[1]] = match[2].strip("{}\"")
    return settings


def read_lef(paths):
    """Macro sizes, classes and signal pin rectangles, in microns."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}})
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                master = None
    return masters


def def_sections(text):
    """Statements of each DEF section, split at semicolons."""
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        sections[match[1]] = [s.strip() for s in match[2].split(";") if s.strip()]
    return sections


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die_text = re.search(r"DIEAREA(.*?);", text, re.S)[1]
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (float(v) for v in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units, count_y))
    sections = def_sections(text)
    components = {}
    for statement in sections.get("COMPONENTS", []):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place[1] if place else "UNPLACED",
            "x": float(place[2]) / units if place else 0.0,
            "y": float(place[3]) / units if place else 0.0,
            "orient": place[4] if place else "N",
        }
    pins = {}
    for statement in sections.get("PINS", []):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "use": use[1] if use else "SIGNAL",
            "layers": layers,
            "places": [(float(x) / units, float(y) / units) for x, y in places],
        }
    special_layers = set()
    for statement in sections.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement))
    net_layers = set()
    nets = {}
    for statement in sections.get("NETS", []):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    return {"die": points, "rows": rows, "components": components, "pins": pins,
            "special_layers": special_layers & set(LAYERS), "net_layers": net_layers & set(LAYERS), "nets": nets}


def placed_box(component, master):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(component, master, x, y):
    """A point of the master into the design, DEF orientation rules."""
    width, height = master["size"]
    orient = component["orient"]
    local = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]
    return component["x"] + local[0], component["y"] + local[1]


def pin_side(component, master):
    """The side of the placed macro that holds its signal pins."""
    box = placed_box(component, master)
    distance = {"west": 0.0, "east": 0.0, "south": 0.0, "north": 0.0}
    count = 0
    for pin in master["pins"].values():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            x, y = transform(component, master, (x0 + x1) / 2, (y0 + y1) / 2)
            distance["west"] += x - box[0]
            distance["east"] += box[2] - x
            distance["south"] += y - box[1]
            distance["north"] += box[3] - y
            count += 1
    return min(distance, key=distance.get) if count else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design):
    """Bounding box of the rows."""
    rows = design["rows"]
    if not rows:
        return None
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT * max(r[3] for r in rows))


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def check_settings(level, settings, problems):
    target = LEVELS[level]
    low, _, high = settings.get("signal_layers", "").partition("-")
    if layer_index(low) < 0 or layer_index(high) < 0:
        problems.add("layers", f"signal_layers '{settings.get('signal_layers')}' is no layer range")
    elif layer_index(high) > layer_index(target["top_layer"]):
        problems.add("layers", f"signal routing reaches {high}, above {target['top_layer']}")
    for key in ("pin_layer_horizontal", "pin_layer_vertical"):
        if key in settings and layer_index(settings[key]) > layer_index(target["top_layer"]):
            problems.add("layers", f"{key} {settings[key]} is above {target['top_layer']}")
    if settings.get("supply_pin_layer") != target["supply_pin_layer"]:
        problems.add("layers", f"supply pins on {settings.get('supply_pin_layer')}, not {target['supply_pin_layer']}")
    if "utilization" in settings and abs(float(settings["utilization"]) - UTILIZATION_START) > 1e-6:
        problems.add("utilization", f"the flow starts at {settings['utilization']}, not {UTILIZATION_START}")
    if "macro_halo" in settings and float(settings["macro_halo"]) <= 0:
        problems.add("keep-out", "macro_halo must be above 0")
    if "channel" in settings and float(settings["channel"]) > CHANNEL_MAX:
        problems.add("channels", f"channel setting {settings['channel']} um is over {CHANNEL_MAX} um")


def check_utilization(design, masters, start, problems):
    core = core_box(design)
    if core is None:
        problems.add("utilization", "the design has no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            problems.add("inputs", f"no LEF for {component['master']}")
            return
        if master["class"] in ("CORE", "BLOCK") or master["class"].startswith("CORE"):
            area += master["size"][0] * master["size"][1]
    utilization = area / core_area
    if start:
        if abs(utilization - UTILIZATION_START) > UTILIZATION_TOLERANCE:
            problems.add("utilization", f"{utilization:.1%} at the floorplan, target {UTILIZATION_START:.0%}")
        width, height = core[2] - core[0], core[3] - core[1]
        if max(width, height) / min(width, height) > 1.05:
            problems.add("outline", f"core {width:.2f} x {height:.2f} um is not near-square")
    elif utilization > UTILIZATION_PLACED_MAX:
        problems.add("utilization", f"{utilization:.1%} after placement, over {UTILIZATION_PLACED_MAX:.0%}")
    return utilization


def check_macros(level, design, masters, settings, problems):
    core = core_box(design)
    halo = float(settings.get("macro_halo", settings.get("partition_halo", 0)))
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    boxes = {name: placed_box(c, masters[c["master"]]) for name, c in macros.items()}
    for name, component in macros.items():
        master = masters[component["master"]]
        box = boxes[name]
        if component["status"] not in ("FIXED", "FIRM", "LOCKED"):
            problems.add("macros", f"{name} is {component['status']}, not fixed")
        if component["orient"] not in ("N", "S", "FN", "FS"):
            problems.add("orientation", f"{name} is turned ({DEF_ORIENT.get(component['orient'])}): its M4 pins lose their access")
        edge = LEVELS[level]["macro_edges"].get(component["master"])
        if not edge:
            continue
        gap = {"south": box[1] - core[1], "west": box[0] - core[0],
               "north": core[3] - box[3], "east": core[2] - box[2]}[edge]
        if abs(gap) > 0.05:
            problems.add("macros", f"{name} stands {gap:.2f} um off the {edge} core edge")
        side = pin_side(component, master)
        if side == edge:
            problems.add("orientation", f"{name} faces its pins to the {side} core edge, not to the logic")
        elif side:
            reach = {"west": (box[0] - MACRO_OPEN_SPACE, box[1], box[0], box[3]),
                     "east": (box[2], box[1], box[2] + MACRO_OPEN_SPACE, box[3]),
                     "south": (box[0], box[1] - MACRO_OPEN_SPACE, box[2], box[1]),
                     "north": (box[0], box[3], box[2], box[3] + MACRO_OPEN_SPACE)}[side]
            inside = reach[0] >= core[0] - 1e-3 and reach[2] <= core[2] + 1e-3 and \
                reach[1] >= core[1] - 1e-3 and reach[3] <= core[3] + 1e-3
            blocked = [other for other, other_box in boxes.items() if other != name and overlaps(reach, other_box)]
            if not inside or blocked:
                problems.add("orientation", f"{name} faces its pins {side} into "
                             + (", ".join(blocked) if blocked else "the core edge") + f" within {MACRO_OPEN_SPACE} um")
    for name, box in boxes.items():
        keep_out = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        for cell, component in design["components"].items():
            master = masters.get(component["master"])
            if cell in macros or master is None:
                continue
            if overlaps(keep_out, placed_box(component, master)):
                problems.add("keep-out", f"{cell} lies within {halo} um of {name}")
                break
        for x, y, length, count in design["rows"]:
            if overlaps(keep_out, (x, y, x + length, y + ROW_HEIGHT * count)):
                problems.add("keep-out", f"a row at ({x:.2f}, {y:.2f}) enters the halo of {name}")
                break


def die_edges(polygon):
    """Each edge of the die with its outward side, and whether it bounds the notch."""
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    edges = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if abs(x0 - x1) < 1e-6:
            side = "west" if x0 == xs[0] else "east"
            inner = x0 not in (xs[0], xs[-1])
        else:
            side = "south" if y0 == ys[0] else "north"
            inner = y0 not in (ys[0], ys[-1])
        edges.append(((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), side, inner))
    return edges


def check_pins(level, design, problems):
    rules = LEVELS[level]["pin_sides"]
    top = layer_index(LEVELS[level]["top_layer"])
    edges = die_edges(design["die"])
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if layer_index(layer) > top:
                problems.add("layers", f"pin {name} is on {layer}, above {LEVELS[level]['top_layer']}")
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) - {LEVELS[level]["supply_pin_layer"]}:
                problems.add("layers", f"supply pin {name} is on {sorted(set(pin['layers']))}")
            continue
        if not pin["places"]:
            problems.add("pins", f"{name} is not placed")
            continue
        allowed = next(sides for pattern, sides in rules if fnmatch.fnmatchcase(name, pattern))
        x, y = pin["places"][0]
        found = None
        nearest = PIN_REACH
        for (x0, y0, x1, y1), side, inner in edges:
            distance = math.hypot(x - min(max(x, x0), x1), y - min(max(y, y0), y1))
            if distance <= nearest:
                nearest = distance
                found = "notch" if inner else side
        if found is None:
            problems.add("pins", f"{name} at ({x:.2f}, {y:.2f}) is off the die edge")
        elif found not in allowed:
            problems.add("pins", f"{name} is on the {found} edge, target {'/'.join(sorted(allowed))}")


def check_layers(level, design, problems):
    top = layer_index(LEVELS[level]["top_layer"])
    for layer in sorted(design["special_layers"] | design["net_layers"], key=layer_index):
        if layer_index(layer) > top:
            problems.add("layers", f"wires on {layer}, above {LEVELS[level]['top_layer']}")


def blocks_of(design):
    return {c["master"] for c in design["components"].values() if c["master"] == "gharial_part"}


def check_scan(design, require_chains, problems):
    ports_in = [f"scan_in[{i}]" for i in range(SCAN_CHAINS)]
    ports_out = [f"scan_out[{i}]" for i in range(SCAN_CHAINS)]
    for port in ports_in + ports_out:
        if port not in design["pins"]:
            problems.add("scan", f"port {port} is missing")
    scan_cells = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    if not scan_cells:
        if require_chains:
            problems.add("scan", "no scan flop in the design: chains are not stitched")
        return 0
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                continue
            if pin in ("Q", "QN", "Y") or pin.startswith("scan_out["):
                drivers[(component, pin)] = net
            loads.setdefault(net, []).append((component, pin))
    port_net = {pin: net for net, terms in design["nets"].items() for component, pin in terms if component == "PIN"}
    blocks = blocks_of(design)

    # Repair puts buffers and inverters, often in pairs, between a flop and the next
    # scan input; the shift simulation checks the data, this only the connection.
    def is_buffer(cell):
        return design["components"][cell]["master"].startswith(("BUF", "HB", "INV"))

    def next_stage(net, end_net):
        """The chain's next element behind net, through buffers and inverters alone. Repair can put
        functional loads and the scan input behind different buffers, so every buffered
        branch is searched, nearest first."""
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if current == end_net:
                return ("end", None)
            for cell, pin in loads.get(current, []):
                master = design["components"][cell]["master"]
                if pin == "SI" or pin == "D" and master.startswith(LATCHES):
                    return (cell, pin)
                if pin.startswith("scan_in[") and master in blocks:
                    return (cell, pin)
            for cell, pin in loads.get(current, []):
                if pin == "A" and is_buffer(cell) and drivers.get((cell, "Y")):
                    queue.append(drivers[(cell, "Y")])
        return (None, None)

    chained = set()
    for index, (start, end) in enumerate(zip(ports_in, ports_out)):
        net = port_net.get(start)
        end_net = port_net.get(end)
        length = 0
        reached = False
        while net is not None:
            cell, pin = next_stage(net, end_net)
            if cell == "end":
                reached = True
                break
            if cell is None or cell in chained:
                break
            if pin.startswith("scan_in["):
                net = drivers.get((cell, pin.replace("scan_in", "scan_out")))
                length += 1
                continue
            chained.add(cell)
            if pin == "SI":
                length += 1
                net = drivers.get((cell, "QN"), drivers.get((cell, "Q")))
            else:
                net = drivers.get((cell, "Q"))
        if not reached or length == 0:
            problems.add("scan", f"chain {index} does not run from {start} to {end}")
    missing = scan_cells - chained
    if missing:
        problems.add("scan", f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return len(scan_cells)


def check_top(design, masters, problems):
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        problems.add("outline", f"the die is no L: {len(die)} corners")
        return
    notch_x, notch_y = xs[1], ys[1]
    if (xs[-1], ys[-1]) in die or (notch_x, notch_y) not in die:
        problems.add("outline", "the notch is not at the northeast corner")
    for share, name in (((xs[-1] - notch_x) / width, "width"), ((ys[-1] - notch_y) / height, "height")):
        if abs(share - 1 / 3) > 0.05:
            problems.add("outline", f"the notch takes {share:.0%} of the {name}, target a third")
    blocks = {n: c for n, c in design["components"].items() if c["master"] == "gharial_part"}
    if len(blocks) != 8:
        problems.add("partitions", f"{len(blocks)} partitions placed, target 8")
        return
    # an instance name ends in its chip, a0 to a3 or b0 to b3
    def chip_of(name):
        found = re.search(r"_([ab])([0-3])$", name)
        if not found:
            problems.add("partitions", f"{name} does not name its chip")
            return 99
        return (4 if found.group(1) == "b" else 0) + int(found.group(2))
    order = sorted(blocks, key=chip_of)
    boxes = {n: placed_box(blocks[n], masters["gharial_part"]) for n in blocks}
    cell_width, cell_height = width / 3, height / 3
    for chip, name in zip(CHIPS, order):
        (row, column), orient = LEVELS["gharial_mas"]["partitions"][chip]
        box = boxes[name]
        center = ((box[0] + box[2]) / 2 - xs[0], (box[1] + box[3]) / 2 - ys[0])
        found = (int(center[1] // cell_height), int(center[0] // cell_width))
        if found != (row, column):
            problems.add("partitions", f"{chip} ({name}) sits in cell {found}, target {(row, column)}")
        if DEF_ORIENT[blocks[name]["orient"]] != orient:
            problems.add("partitions", f"{chip} ({name}) is {DEF_ORIENT[blocks[name]['orient']]}, target {orient}")
        if overlaps(box, (notch_x, notch_y, xs[-1], ys[-1])):
            problems.add("partitions", f"{chip} ({name}) enters the notch")
    for a in boxes.values():
        east = [b[0] - a[2] for b in boxes.values() if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1])]
        north = [b[1] - a[3] for b in boxes.values() if b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0])]
        for gap in [min(gaps) for gaps in (east, north) if gaps]:
            if gap > CHANNEL_MAX + 1e-3 or gap <= 0:
                problems.add("channels", f"a channel of {gap:.3f} um beside the partition at ({a[0]:.1f}, {a[1]:.1f}), "
                             f"target up to {CHANNEL_MAX} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status 1 on any violation, 2 on a missing input.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--floorplan", help="DEF of the floorplan, before taps and repair")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology last or first")
    parser.add_argument("--chains", action="store_true", help="scan chains must be stitched")
    args = parser.parse_args()

    for path in [args.settings, args.placed] + args.lef + ([args.floorplan] if args.floorplan else []):
        if not Path(path).is_file():
            print(f"check_floorplan: missing input {path}", file=sys.stderr)
            return 2

    problems = Violations()
    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    check_settings(args.level, settings, problems)

    figures = []
    if args.floorplan:
        start = check_utilization(read_def(args.floorplan), masters, True, problems)
        if start is not None:
            figures.append(f"utilization at floorplan {start:.1%}")
    placed = read_def(args.placed)
    unplaced = [n for n, c in placed["components"].items() if c["status"] == "UNPLACED"]
    if unplaced:
        problems.add("placement", f"{len(unplaced)} instances are unplaced, such as {unplaced[0]}")
    if args.level == "gharial_part":
        utilization = check_utilization(placed, masters, False, problems)
        if utilization is not None:
            figures.append(f"after placement {utilization:.1%}")
    check_macros(args.level, placed, masters, settings, problems)
    check_pins(args.level, placed, problems)
    check_layers(args.level, placed, problems)
    flops = check_scan(placed, args.chains, problems)
    figures.append(f"{flops} scan flops" if flops else "scan not stitched")
    if args.level == "gharial_mas":
        check_top(placed, masters, problems)

    print(f"{args.level}: " + ", ".join(figures))
    shown = {}
    for problem in problems:
        rule = problem.split(":")[0]
        shown[rule] = shown.get(rule, 0) + 1
        if shown[rule] <= REPORT_LIMIT:
            print(f"FAIL {problem}")
    for rule, count in shown.items():
        if count > REPORT_LIMIT:
            print(f"FAIL {rule}: {count - REPORT_LIMIT} more")
    print(f"{args.level}: {'floorplan targets met' if not problems else f'{len(problems)} violations'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
