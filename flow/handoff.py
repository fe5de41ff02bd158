#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)\s*$")
DATE_LINE = re.compile(r"^(\*DATE\s|\s*date\s*:)")


def flatten_sdc(path, out):
    # Sourced files of the project are written in place, so the mode's file
    # stands alone; files outside the project stay as a source line.
    for line in Path(path).read_text().splitlines(keepends=True):
        match = SOURCE_LINE.match(line)
        if match and not Path(match.group(1)).is_absolute():
            out.write(f"# from {match.group(1)}\n")
            flatten_sdc(match.group(1), out)
        else:
            out.write(line)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def text_without_dates(path):
    try:
        with open(path, encoding="ascii") as file:
            return [line for line in file if not DATE_LINE.match(line)]
    except UnicodeDecodeError:
        return None


def compare(path, other):
    if not other.exists():
        return "no A0 file"
    if path.stat().st_size == other.stat().st_size and sha256(path) == sha256(other):
        return "same bytes"
    if path.suffix in {".lib", ".spef", ".v", ".lef", ".sdc", ".txt"}:
        if text_without_dates(path) == text_without_dates(other):
            return "same content, dates apart"
    return "differs"


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def write_manifest(args):
    folder = Path(args.folder)
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    copies = dict(item.split("=", 1) for item in args.copy)
    signed = {}
    for report in args.signoff:
        if Path(report).exists():
            for name, digest in json.loads(Path(report).read_text())["inputs"].items():
                signed.setdefault(digest, Path(report).parent.name)

    rows = []
    for path in sorted(p for p in folder.iterdir() if p.is_file() and p.name != "manifest.txt"):
        digest = sha256(path)
        if path.name in copies:
            source = Path(copies[path.name])
            written = datetime.datetime.fromtimestamp(source.stat().st_mtime, datetime.timezone.utc)
            origin = f"copy of {source}, written {written:%Y-%m-%d %H:%M} UTC"
        else:
            origin = "written by make handoff"
        row = [path.name, str(path.stat().st_size), digest, commit[:12], origin, signed.get(digest, "")]
        if args.against:
            row.append(compare(path, Path(args.against) / path.name.replace(".b0_", ".")))
        rows.append(row)

    heading = ["file", "bytes", "sha256", "commit", "origin", "signed off in"]
    if args.against:
        heading.append("against A0")
    with open(folder / "manifest.txt", "w") as out:
        out.write(f"commit {commit}\n")
        if changed:
            out.write(f"uncommitted changes in the work tree: {' '.join(changed)}\n")
        else:
            out.write("work tree clean\n")
        out.write("\t".join(heading) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Constraints and manifests of the hand-off folders.")
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="one mode's SDC with the project's sourced files written in")
    sdc.add_argument("sdc")
    sdc.add_argument("out")
    manifest = commands.add_parser("manifest", help="size, SHA-256 and origin of every file of a folder")
    manifest.add_argument("folder")
    manifest.add_argument("--copy", action="append", default=[], metavar="NAME=SOURCE",
                          help="a file of the folder copied from the build")
    manifest.add_argument("--signoff", action="append", default=[], metavar="REPORT",
                          help="a sign-off report.json whose input hashes are looked up")
    manifest.add_argument("--against", help="the A0 folder that a B0 folder is compared with")
    args = parser.parse_args()

    if args.command == "sdc":
        with open(args.out, "w") as out:
            flatten_sdc(args.sdc, out)
    else:
        write_manifest(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
