#!/usr/bin/env python3

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg",
            "supply0", "supply1", "tri", "wand", "wor"}


def read_chains(path):
    design = None
    chains = {}
    unscanned = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "design":
            design = words[1]
        elif words[0] == "chain":
            current = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                       "elements": []}
            chains[current["index"]] = current
        elif words[0] in ("flop", "lockup", "block") and current is not None:
            current["elements"].append(words)
        elif words[0] == "end":
            current = None
        elif words[0] == "unscanned":
            unscanned.append(words[1:])
        elif words[0] != "chains":
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
    if design is None or not chains:
        raise SystemExit(f"{path}: no design or no chains")
    return design, chains, unscanned


def chain_figures(chain, blocks):
    """Shift length and output polarity of one chain, blocks' chains included."""
    length = 0
    invert = 0
    lockups = 0
    for words in chain["elements"]:
        if words[0] == "flop":
            length += 1
            invert ^= int(words[3])
        elif words[0] == "lockup":
            lockups += 1
            invert ^= int(words[3])
        else:
            master, index = words[2], int(words[3])
            if master not in blocks:
                raise SystemExit(f"chain {chain['index']} passes block {words[1]} of {master}, "
                                 f"but no --block gives that design's netlist and chains")
            inner_length, inner_invert, _ = chain_figures(blocks[master]["chains"][index], {})
            length += inner_length
            invert ^= inner_invert
    return length, invert, lockups


def module_names(text):
    return re.findall(r"^\s*module\s+\\?([\w$]+)", text, re.M)


def cells_used(text):
    """Cell names instantiated in a netlist, and those never instantiated with a connection."""
    used = set()
    connected = set()
    for match in re.finditer(r"^\s*(\\?[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((\s*\))?", text, re.M):
        name = match.group(1)
        if name in KEYWORDS:
            continue
        used.add(name)
        if not match.group(3):
            connected.add(name)
    return used, used - connected


def port_declarations(text, design):
    start = re.search(r"^\s*module\s+" + re.escape(design) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"module {design} not found in the netlist")
    body = text[start.end():]
    end = re.search(r"^\s*endmodule", body, re.M)
    body = body[:end.start()] if end else body
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                             body, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports.append((match.group(1), name.strip(), width))
    return ports


def testbench(design, ports, figures, patterns, shifts, period_ns, clock):
    count = len(figures)
    half = period_ns / 2
    quarter = period_ns / 4
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "'1" if name in ("scan_en", "test_mode") else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    names = {name for _, name, _ in ports}
    for needed in (clock, "scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in names:
            raise SystemExit(f"{design} has no port {needed}")
    lines += ["", f"  {design} dut ({', '.join(connections)});", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int SHIFTS = {shifts};")
    lines.append("  int length [CHAINS] = '{" + ", ".join(str(f[0]) for f in figures) + "};")
    lines.append("  bit invert [CHAINS] = '{" + ", ".join(str(f[1]) for f in figures) + "};")
    lines.append("  logic [SHIFTS-1:0] pattern [CHAINS];")
    lines.append("  int errors [CHAINS];")
    lines.append("  int first [CHAINS];")
    lines.append("  logic [SHIFTS-1:0] seen [CHAINS];")
    lines.append("  logic expected;")
    lines.append("")
    lines.append("  initial begin")
    for index, bits in enumerate(patterns):
        value = int("".join(str(bit) for bit in reversed(bits)), 2)
        lines.append(f"    pattern[{index}] = {shifts}'h{value:x};")
    lines += [
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      errors[c] = 0;",
        "      first[c] = -1;",
        "      seen[c] = 'x;",
        "    end",
        f"    {clock} = 1'b0;",
        "",
        "    // the low phase lets every lockup latch pass its data to scan_out",
        "    for (int t = 0; t < SHIFTS; t++) begin",
        f"      #{quarter};",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        seen[c][t] = scan_out[c];",
        "        if (t >= length[c]) begin",
        "          expected = pattern[c][t - length[c]] ^ invert[c];",
        "          if (scan_out[c] !== expected) begin",
        "            errors[c]++;",
        "            if (first[c] < 0)",
        "              first[c] = t;",
        "          end",
        "        end",
        "      end",
        "      for (int c = 0; c < CHAINS; c++)",
        "        scan_in[c] = pattern[c][t];",
        f"      #{quarter};",
        f"      {clock} = 1'b1;",
        f"      #{half};",
        f"      {clock} = 1'b0;",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      $display(\"SCAN CHAIN %0d LENGTH %0d CHECKED %0d ERRORS %0d FIRST %0d\",",
        "               c, length[c], SHIFTS - length[c], errors[c], first[c]);",
        "      if (errors[c] != 0)",
        "        $display(\"SCAN SEEN %0d %b\", c, seen[c]);",
        "    end",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def apparent_source(seen, patterns, shifts, window=64):
    """The chain, delay and polarity whose pattern the last bits seen follow exactly."""
    for source, pattern in enumerate(patterns):
        for delay in range(shifts - window + 1):
            for invert in (0, 1):
                if all(seen[t] == str(pattern[t - delay] ^ invert) for t in range(shifts - window, shifts)):
                    return source, delay, invert
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Shift a pattern through every scan chain of a netlist and check what "
                    "reaches each scan_out.")
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--block", nargs=3, action="append", default=[],
                        metavar=("DESIGN", "NETLIST", "CHAINS"),
                        help="a hardened block's netlist and chain file")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--out", required=True, help="folder for the testbench and log")
    parser.add_argument("--sim", default=os.environ.get("SCAN_SIM"),
                        help="simulator command with {files} and {top}; default $SCAN_SIM")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--extra", type=int, default=64,
                        help="shifts past the longest chain, all of them checked")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.sim:
        raise SystemExit("no simulator command: set SCAN_SIM or give --sim")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design, chains, unscanned = read_chains(args.chains)
    blocks = {}
    netlists = []
    for name, netlist, chain_file in args.block:
        block_design, block_chains, _ = read_chains(chain_file)
        if block_design != name:
            raise SystemExit(f"{chain_file} describes {block_design}, not {name}")
        blocks[name] = {"chains": block_chains}
        netlists.append(Path(netlist))
    netlists.append(Path(args.netlist))
    for path in netlists + [Path(model) for model in args.models]:
        if not path.is_file():
            raise SystemExit(f"{path} not found")

    indexes = sorted(chains)
    if indexes != list(range(len(indexes))):
        raise SystemExit(f"chains are numbered {indexes}")
    figures = [chain_figures(chains[index], blocks) for index in indexes]
    for index in indexes:
        chain = chains[index]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            raise SystemExit(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if figures[index][0] == 0:
            raise SystemExit(f"chain {index} holds no flop")

    # cell models
    # Files whose modules an earlier file defines already are left out, and the
    # other flavors of a cell take the model of its regular-threshold one.
    netlist_text = "\n".join(path.read_text() for path in netlists)
    defined = set()
    for model in args.models:
        defined.update(module_names(Path(model).read_text()))
    defined.update(module_names(netlist_text))
    cell_files = []
    for path in sorted(Path(args.cells).glob("*.v")):
        names = module_names(path.read_text())
        if names and not defined.intersection(names):
            cell_files.append(path)
            defined.update(names)
    used, bare = cells_used(netlist_text)
    flavors = {}
    stubs = []
    for cell in sorted(used - defined):
        match = FLAVOR.match(cell)
        if match and match.group(1) + "R" in defined:
            flavors.setdefault(match.group(2), set()).add(match.group(1) + "R")
        elif cell in bare:
            stubs.append(cell)
        else:
            raise SystemExit(f"no model for cell {cell}")
    generated = []
    for flavor, regular in sorted(flavors.items()):
        for path in cell_files:
            text = path.read_text()
            if not regular.intersection(module_names(text)):
                continue
            copy = out / f"{path.stem}_{flavor}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            generated.append(copy)
    if stubs:
        stub_file = out / "physical_cells.v"
        stub_file.write_text("".join(f"module {cell};\nendmodule\n" for cell in stubs))
        generated.append(stub_file)

    # testbench
    shifts = max(length for length, _, _ in figures) + args.extra
    draw = random.Random(args.seed)
    patterns = [[draw.randint(0, 1) for _ in range(shifts)] for _ in indexes]
    ports = port_declarations(Path(args.netlist).read_text(), design)
    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(design, ports, figures, patterns, shifts, args.period_ns, args.clock))
    file_list = out / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in
                                 cell_files + generated + [Path(m) for m in args.models]
                                 + netlists + [bench]))

    # run
    command = shlex.split(args.sim.format(files=file_list.resolve(), top="scan_shift_tb"))
    log = out / "scan_shift.log"
    print(f"scan shift: {design}, {len(indexes)} chains, {shifts} shifts")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    results = {}
    for match in re.finditer(r"SCAN CHAIN (\d+) LENGTH (\d+) CHECKED (\d+) ERRORS (\d+) FIRST (-?\d+)", text):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    seen = {int(m.group(1)): m.group(2) for m in re.finditer(r"SCAN SEEN (\d+) ([01xzXZ]+)", text)}

    passed = status == 0 and "SCAN DONE" in text and sorted(results) == indexes
    summary = [f"{'chain':>5} {'length':>7} {'lockups':>7} {'checked':>7} {'errors':>6}  result"]
    for index in indexes:
        length, invert, lockups = figures[index]
        if index not in results:
            summary.append(f"{index:>5} {length:>7} {lockups:>7} {'':>7} {'':>6}  no result")
            passed = False
            continue
        _, checked, errors, first = results[index]
        verdict = "pass"
        if errors:
            passed = False
            verdict = f"FAIL, first wrong bit at shift {first}"
            if index in seen:
                found = apparent_source(seen[index][::-1], patterns, shifts)
                if found is None:
                    verdict += "; no shift of any chain's pattern explains the bits"
                else:
                    source, delay, polarity = found
                    verdict += f"; the bits are those of scan_in[{source}] after {delay} flops"
                    if polarity != invert:
                        verdict += ", inverted"
        summary.append(f"{index:>5} {length:>7} {lockups:>7} {checked:>7} {errors:>6}  {verdict}")
    enable_loads = re.findall(r"[.][\w$]+[(]scan_en[)]", Path(args.netlist).read_text())
    summary.append(f"scan_en drives {len(enable_loads)} pins directly")
    if unscanned:
        summary.append(f"{len(unscanned)} sequential cells are not in a chain:")
        summary += [f"  {' '.join(words)}" for words in unscanned]
    if status != 0:
        summary.append(f"the simulator ended with status {status}, see {log}")
    summary.append("SCAN PASS" if passed else "SCAN FAIL")
    (out / "scan_shift.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
