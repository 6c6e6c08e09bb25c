#!/usr/bin/env python3
"""Fail on any cell of a barred kind in a layout.

The flow keeps the barred kinds out of every step that sizes or inserts cells. This check reads
the COMPONENTS of each DEF and fails on any instance whose master matches one of the patterns.
Physical-only cells (fillers, decaps, taps) are not netlist cells and are not judged.
"""
import argparse
import fnmatch
import sys

from cell_classes import read_components

PHYSICAL = ("FILLER*", "DECAP*", "TAPCELL*")
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="DEF")
    parser.add_argument("--barred", required=True, help="patterns of barred masters, separated by spaces")
    args = parser.parse_args()
    patterns = args.barred.split()
    if not patterns:
        print("BARRED CELLS FAIL: no pattern given")
        return 1
    failed = False
    for path in args.defs:
        try:
            found = {}
            cells = 0
            for _, master in read_components(path)[1]:
                if any(fnmatch.fnmatchcase(master, p) for p in PHYSICAL):
                    continue
                cells += 1
                if any(fnmatch.fnmatchcase(master, p) for p in patterns):
                    found[master] = found.get(master, 0) + 1
        except (OSError, ValueError) as error:
            print(f"BARRED CELLS FAIL: {error}")
            failed = True
            continue
        if cells == 0:
            print(f"BARRED CELLS FAIL: {path} holds no netlist cell")
            failed = True
        elif found:
            listing = ", ".join(f"{count} {master}" for master, count in sorted(found.items(), key=lambda kv: -kv[1]))
            print(f"BARRED CELLS FAIL: {path}: {sum(found.values())} of {cells} cells are of barred kinds: {listing}")
            failed = True
        else:
            print(f"barred cells: none of {cells} cells in {path}")
    if failed:
        return 1
    print("BARRED CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
