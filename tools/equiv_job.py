#!/usr/bin/env python3
"""Write the inputs and job file for the equivalence check of one level's layout netlist.

The check must run inside the real work folder (not through a link), with its inputs in
the folder in/ below it, since eqcheck refuses anything else.
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

# The spec gives 8 clk cycles as the shortest rst_n, so the proof starts from no
# longer a reset than the design is promised.
RESET_CYCLES = 8

# scan-only connections
# The RTL has no chains: the partition feeds scan_in straight to scan_out, the top
# ties scan_out low and feeds 0 to the partitions' scan_in. Layout stitches the chains,
# so these ports and pins differ by design and are taken off or tied on both sides.
REMOVED_PORTS = {
    "scan_out": "chain outputs, stitched in layout; the RTL has none",
}
CONSTANTS = {
    "scan_en": (0, "functional mode; every scan flop then takes D, and the chains "
                   "(SI pins, lockup latches) are unread"),
}
TIED_BOX_PINS = {
    "scan_in": (0, "the RTL ties the partitions' chain inputs low; in layout they carry "
                   "the top's chains, which the partition reads only when scan_en is 1, "
                   "as its own proof with scan_in free shows"),
}
# Levels where the control rule, which looks for pulses and crossings that the RTL
# lacks, cannot be kept.
CONTROL_RULE_OFF = {
    "gharial_mas": "the chains pass between clk and the divided axil_clk through lockup "
                   "latches, which the rule takes for crossings that the RTL lacks, although "
                   "scan_en at 0 leaves them unread; crossings are left to the sign-off check",
}


def kit_libraries(platform):
    # the slow corner files that synthesis reads, picked the same way
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
            if not found:
                sys.exit(f"equiv_job: no {group} {vt} library in {platform}")
            libraries.append(found[0])
        libraries.append(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    for macro in ("fakeram7_128x64", "fakeregfile_128x64"):
        libraries.append(f"{platform}/lib/NLDM/{macro}.lib")
    for library in libraries:
        if not os.path.isfile(library):
            sys.exit(f"equiv_job: {library} not found")
    return libraries


def box_pin_widths(boxes_path):
    widths = {}
    module = None
    with open(boxes_path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if match:
                module = match.group(1)
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match and module:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                widths[(module, match.group(4))] = (match.group(1), width)
    return widths


def netlist_copy(source, target, top, boxes, widths):
    with open(source) as handle:
        text = handle.read()
    notes = []

    # ports
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"equiv_job: module {top} not found in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    removed = [port for port in ports if port in REMOVED_PORTS]
    body = text[header.end():]
    for port in removed:
        body, count = re.subn(rf"\boutput\s+((?:\[\d+:\d+\]\s*)?){port}\s*;", rf"wire \g<1>{port};", body, count=1)
        if count != 1:
            sys.exit(f"equiv_job: no output declaration of {port} in {source}")
        notes.append(f"port {port} taken off")
    kept = ",\n    ".join(port for port in ports if port not in removed)
    text = text[:header.start(1)] + kept + text[header.end(1):header.end()] + body

    # scan inputs of hardened blocks
    pieces = []
    last = 0
    tied = 0
    for box in boxes:
        for match in re.finditer(rf"^\s*{re.escape(box)}\s+(\\\S+|\w+)\s*\(", text, re.M):
            end = text.index(";", match.end())
            pieces.append((match.start(), end, box))
    pieces.sort()
    rebuilt = []
    for start, end, box in pieces:
        statement = text[start:end]
        for pin, (value, _) in TIED_BOX_PINS.items():
            if (box, pin) not in widths:
                continue
            width = widths[(box, pin)][1]
            statement, count = re.subn(rf"\.{pin}\s*\((?:[^()]*)\)", f".{pin}({width}'d{value})", statement)
            if count != 1:
                sys.exit(f"equiv_job: no single {pin} connection on a {box} instance in {source}")
            tied += 1
        rebuilt.append(text[last:start])
        rebuilt.append(statement)
        last = end
    rebuilt.append(text[last:])
    text = "".join(rebuilt)
    if tied:
        notes.append(f"{tied} block scan pins tied")

    # cells without pins (tap and fill cells) carry no logic
    with_pins = set()
    without_pins = set()
    for match in re.finditer(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        if match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if match.group(2).strip():
            with_pins.add(match.group(1))
        else:
            without_pins.add(match.group(1))
    if without_pins & with_pins:
        sys.exit(f"equiv_job: cells both with and without pins: {sorted(without_pins & with_pins)}")

    with open(target, "w") as handle:
        handle.write(text)
    return notes, tied, sorted(without_pins)


def add_boxes(stages, boxes_path, boxes):
    # The stages instantiate the hardened blocks but do not declare them, and a stage
    # that eqcheck cannot read drops the whole ladder of hints. Their ports are added
    # to the copy; hints are only a guide, so this cannot make a proof pass.
    if not boxes:
        return 0
    with open(boxes_path) as handle:
        declarations = handle.read()
    count = 0
    for name in sorted(os.listdir(stages)):
        if not name.endswith(".v"):
            continue
        path = os.path.join(stages, name)
        with open(path) as handle:
            text = handle.read()
        if any(re.search(rf"^\s*{re.escape(box)}\s", text, re.M) for box in boxes):
            with open(path, "a") as handle:
                handle.write("\n" + declarations)
            count += 1
    return count


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="top module, with its design file in designs/")
    parser.add_argument("--layout", required=True, help="folder of the level's layout netlists")
    parser.add_argument("--netlist", help="netlist to prove, else final.v or place.v, whichever is newer")
    parser.add_argument("--stages", required=True, help="stages folder of the level's synthesis")
    parser.add_argument("--design", help="design file of the reference, else designs/LEVEL.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--box", action="append", default=[], help="hardened block, compared at its pins")
    parser.add_argument("--synth", default="gatesyn", help="synthesis command that writes the reference")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mem-gb", type=int, default=12)
    parser.add_argument("--wall-s", type=int, default=3600)
    args = parser.parse_args()

    design_path = args.design or f"designs/{args.level}.json"
    with open(design_path) as handle:
        design = json.load(handle)

    netlist = args.netlist
    if not netlist:
        routed = os.path.join(args.layout, "final.v")
        placed = os.path.join(args.layout, "place.v")
        if os.path.isfile(routed) and not (os.path.isfile(placed) and os.path.getmtime(placed) > os.path.getmtime(routed)):
            netlist = routed
        else:
            netlist = placed
    if not os.path.isfile(netlist):
        sys.exit(f"equiv_job: no layout netlist {netlist}: run the flow first")
    if not os.path.isdir(args.stages):
        sys.exit(f"equiv_job: no synthesis stages in {args.stages}")

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libraries = kit_libraries(os.path.realpath(args.platform))

    # reference
    command = args.synth.split() + ["ref", "--top", args.level]
    for library in libraries:
        command += ["--lib", library]
    for box in args.box:
        command += ["--blackbox", box]
    for port in REMOVED_PORTS:
        command += ["--remove-port", port]
    command += ["-o", f"{inputs}/ref.v", "--findings", f"{inputs}/findings.txt"] + design["files"]
    with open(f"{work}/ref.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"equiv_job: gatesyn ref failed, see {work}/ref.log")

    # candidate and hints
    widths = box_pin_widths(f"{inputs}/ref.v.boxes")
    notes, tied, pinless = netlist_copy(netlist, f"{inputs}/net.v", args.level, args.box, widths)
    shutil.copytree(os.path.realpath(args.stages), f"{inputs}/stages")
    boxed_stages = add_boxes(f"{inputs}/stages", f"{inputs}/ref.v.boxes", args.box)
    if boxed_stages:
        notes.append(f"block ports added to {boxed_stages} stages")

    clocks = [clock["port"] for clock in design["clocks"]]
    reset = design["reset"]
    reset_value = 0 if reset["active"] == "low" else 1

    lines = [
        f"# {args.level}: {os.path.realpath(netlist)} against the RTL of {design_path}",
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(libraries)}",
        "",
        "# Registers are matched freely, so that the router's clock gate copies, the scan",
        "# flops and the lockup latches need no rule of their own.",
        "mode: replace",
    ]
    lines += [
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    if len(clocks) > 1:
        lines += ["# several clocks: glitches and crossings are left to the sign-off crossing check",
                  "control_rule: off"]
    elif args.level in CONTROL_RULE_OFF:
        lines += [f"# control rule off: {CONTROL_RULE_OFF[args.level]}", "control_rule: off"]
    lines += [
        "",
        f"# from a reset of the shortest length that the spec allows ({RESET_CYCLES} clk cycles)",
        f"reset: {{{reset['port']}: {reset_value}}}",
        f"reset_cycles: {RESET_CYCLES}",
        "",
    ]
    for name, (value, reason) in CONSTANTS.items():
        lines += [f"# {name} held at {value}: {reason}"]
    lines += ["constants: {" + ", ".join(f"{name}: {value}" for name, (value, _) in CONSTANTS.items()) + "}"]
    for port, reason in REMOVED_PORTS.items():
        lines += [f"# {port} taken off the reference (--remove-port) and the netlist copy: {reason}"]
    if tied:
        for pin, (value, reason) in TIED_BOX_PINS.items():
            lines += [f"# {pin} of {', '.join(args.box)} tied to {value} in the netlist copy: {reason}"]
    if pinless:
        lines += ["# cells without pins, which carry no logic (tap and fill cells)",
                  f"ignored_cells: {quoted(pinless)}"]
    lines += [
        "",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_rss_gb: {args.mem_gb}",
        f"budget_wall_s: {args.wall_s}",
    ]
    with open(f"{work}/job.yaml", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"equiv_job: {args.level}: {netlist}, {'; '.join(notes) or 'no change'}")


if __name__ == "__main__":
    main()
