#!/usr/bin/env python3
"""Puts the routes of a metal-only change into the base's routing, or compares two layouts.

splice: the nets that the change rerouted or gave new pins take their routing
from the scratch session's DEF, and every other line of the edited base DEF is
kept as it is. A new wire or via above the change's top layer, or a change to a
kept net's wires up there, is an error.

compare: lists the routing layers and via layers whose shapes differ between
two DEFs of one level, over all signal and special nets, and the nets that
differ.
"""

import argparse
import re
import sys

ROUTED = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER)\b")


def read_nets(text, section="NETS"):
    """Net name to (start, end) of its statement in text, and the statements."""
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.S | re.M):
        nets[match.group(1)] = (start + match.start(), start + match.end(), match.group(2))
    return nets


def routing(statement):
    """The routing part of a net statement, without the leading keyword."""
    parts = ROUTED.split(statement, 1)
    return parts[1] if len(parts) > 1 else ""


def shapes(route, vias):
    """Expands DEF routing into (layer, kind, coordinates) items, vias by their layers."""
    items = set()
    for path in re.split(r"\bNEW\b", route):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if last is None:
                    point = (int(values[0]), int(values[1]))
                else:
                    point = (last[0] if values[0] == "*" else int(values[0]),
                             last[1] if values[1] == "*" else int(values[1]))
                if last is not None and point != last:
                    items.add((layer, "wire", min(last, point), max(last, point)))
                last = point
            elif token == "RECT":
                close = tokens.index(")", index)
                values = tuple(int(value) for value in tokens[index + 2:close])
                items.add((layer, "rect", last, values))
                index = close + 1
            elif token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
                index += 2
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif re.match(r"^[\d-]+$", token):
                index += 1
            else:
                for cut in vias.get(token, [token]):
                    items.add((cut, "via", last, token))
                index += 1
    return items


def via_layers(text):
    """Via name to its cut layers, from the DEF's own VIAS section and the tech's names."""
    layers = {}
    if "\nVIAS " in text:
        start = text.index("\nVIAS ")
        end = text.index("\nEND VIAS", start)
        for match in re.finditer(r"^\s*- (\S+)(.*?);", text[start:end], re.S | re.M):
            cuts = re.findall(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", match.group(2))
            cuts += re.findall(r"\+\s*RECT\s+(V\d)\b", match.group(2))
            if cuts:
                layers[match.group(1)] = sorted(set(cuts))
    return layers


def level(layer):
    """Routing level of a metal or via item: Mn is n, a via between Mn and Mn+1 is n + 0.5."""
    metal = re.match(r"^M(\d+)$", layer)
    if metal:
        return int(metal.group(1))
    via = re.match(r"^V(\d+)$", layer)
    if via:
        return int(via.group(1)) + 0.5
    tech = re.match(r"^VIA(\d)(\d)", layer)
    if tech:
        return int(tech.group(1)) + 0.5
    raise SystemExit(f"splice_routes: no level for layer or via {layer}")


def cut_name(item):
    layer = item[0]
    tech = re.match(r"^VIA(\d)(\d)", layer)
    return f"V{tech.group(1)}" if tech else layer


def splice(args):
    base = open(args.edit).read()
    scratch = open(args.scratch).read()
    vias = via_layers(base)
    vias.update(via_layers(scratch))
    base_nets = read_nets(base)
    scratch_nets = read_nets(scratch)
    rerouted = [line.strip() for line in open(args.rerouted) if line.strip()]
    kept = [line.split()[0] for line in open(args.kept) if line.strip()]
    errors = []
    replacements = []
    changed_levels = {}
    for name in rerouted + kept:
        if name not in base_nets:
            errors.append(f"{name}: not in the base")
            continue
        old_start, old_end, old_statement = base_nets[name]
        old_route = routing(old_statement)
        if name not in scratch_nets or not routing(scratch_nets[name][2]).strip():
            errors.append(f"{name}: the router left it unrouted")
            continue
        new_route = routing(scratch_nets[name][2])
        old_items = shapes(old_route, vias)
        new_items = shapes(new_route, vias)
        for item in old_items ^ new_items:
            changed_levels.setdefault(cut_name(item), set()).add(name)
        high_old = {item for item in old_items if level(item[0]) > args.top_level}
        high_new = {item for item in new_items if level(item[0]) > args.top_level}
        if high_old != high_new:
            added = sorted({cut_name(item) for item in high_new - high_old})
            removed = sorted({cut_name(item) for item in high_old - high_new})
            errors.append(f"{name}: wires above M{args.top_level} change (added on {added}, removed on {removed})")
        head = ROUTED.split(old_statement, 1)[0].rstrip()
        replacements.append((old_start, old_end, f"\n    - {name}{head}\n      + ROUTED {new_route.strip()} ;"))
    if errors:
        for error in errors:
            print(f"splice_routes: {error}", file=sys.stderr)
        return 1
    text = base
    for start, end, statement in sorted(replacements, reverse=True):
        text = text[:start] + statement + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    for layer in sorted(changed_levels, key=level):
        print(f"{layer}: {len(changed_levels[layer])} nets changed")
    print(f"spliced {len(rerouted)} rerouted and {len(kept)} kept nets into {args.out}")
    return 0


def compare(args):
    first = open(args.compare[0]).read()
    second = open(args.compare[1]).read()
    vias = via_layers(first)
    vias.update(via_layers(second))
    layers = {}
    nets_changed = set()
    for section in ("NETS", "SPECIALNETS"):
        first_nets = read_nets(first, section)
        second_nets = read_nets(second, section)
        for name in set(first_nets) | set(second_nets):
            old = first_nets.get(name, (0, 0, ""))[2]
            new = second_nets.get(name, (0, 0, ""))[2]
            if old == new:
                continue
            difference = shapes(routing(old), vias) ^ shapes(routing(new), vias)
            for item in difference:
                layers.setdefault(cut_name(item), set()).add(name)
            nets_changed.add(name)
    for layer in sorted(layers, key=level):
        print(f"{layer}\t{len(layers[layer])} nets")
    print(f"nets with other routing or pins: {len(nets_changed)}")
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("\n".join(sorted(nets_changed)) + "\n")
    if args.top_level is not None and any(level(layer) > args.top_level for layer in layers):
        print(f"layers above M{args.top_level} differ", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--edit", help="the base's DEF after the change of connections")
    parser.add_argument("--scratch", help="the scratch session's routed DEF")
    parser.add_argument("--rerouted")
    parser.add_argument("--kept")
    parser.add_argument("--top-level", type=int, help="highest metal level that may change")
    parser.add_argument("--out")
    parser.add_argument("--compare", nargs=2, metavar=("BASE", "ECO"))
    parser.add_argument("--nets", help="with --compare, file for the names of the nets that differ")
    args = parser.parse_args()
    if args.compare:
        return compare(args)
    if not all((args.edit, args.scratch, args.rerouted, args.kept, args.out, args.top_level)):
        parser.error("splice needs --edit, --scratch, --rerouted, --kept, --top-level and --out")
    return splice(args)


if __name__ == "__main__":
    sys.exit(main())
