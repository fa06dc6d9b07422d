#!/usr/bin/env python3
"""Fail when the withdrawn macro shape is named in any netlist, macro list or kit view given."""
import argparse
import pathlib
import sys

WITHDRAWN = "fakeregfile_128x64"


def scan_file(path):
    hits = []
    with open(path, "r", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if WITHDRAWN in line:
                hits.append(f"{path}:{number}: {line.strip()[:120]}")
    return hits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="netlists, macro lists, flow configurations or kit folders")
    args = parser.parse_args()

    hits, missing, scanned = [], [], 0
    for name in args.paths:
        path = pathlib.Path(name)
        if not path.exists():
            missing.append(name)
            continue
        if path.is_dir():
            for entry in sorted(path.rglob("*")):
                if WITHDRAWN in entry.name:
                    hits.append(f"{entry}: view of the withdrawn shape")
                elif entry.is_file() and entry.suffix in {".v", ".sv", ".lef", ".lib", ".mk", ".cfg", ".json", ".tcl"}:
                    hits += scan_file(entry)
                    scanned += 1
        else:
            hits += scan_file(path)
            scanned += 1

    for name in missing:
        print(f"withdrawn: missing input {name}")
    for hit in hits:
        print(f"withdrawn: {hit}")
    if missing or hits or scanned == 0:
        print(f"withdrawn: FAIL ({len(hits)} uses, {len(missing)} missing inputs, {scanned} files read)")
        return 1
    print(f"withdrawn: PASS ({scanned} files read, no use of {WITHDRAWN})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
