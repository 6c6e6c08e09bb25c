#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# CLASSES
# Rows in the order of the table. Physical-only cells stand apart from the cells that the
# netlist needs, so the totals compare with the planned cell counts.
LOGIC_CLASSES = [
    "functional logic",
    "scan flops",
    "other flops and latches",
    "clock gates",
    "tie cells",
    "clock tree buffers and inverters",
    "port buffers",
    "scan port buffers",
    "placement and setup buffers",
    "slew, load and fanout repair",
    "rebuilt logic",
    "hold cells",
]
MACRO_CLASSES = ["SRAM macros", "hardened partitions"]
PHYSICAL_CLASSES = ["taps", "fillers", "decaps"]
UNCLASSIFIED = "unclassified"

# Cells that the flow inserts carry the name of their kind and a serial number
INSERTED = [
    (re.compile(r"^(clk(buf|inv|load)_|partition_balance_)|^clknet_.*_split_buffer$"), "clock tree buffers and inverters"),
    (re.compile(r"^hold\d+$"), "hold cells"),
    (re.compile(r"^(rebuffer|split)\d+$"), "placement and setup buffers"),
    (re.compile(r"^(load_slew|wire|max_cap|max_length|fanout)\d+$"), "slew, load and fanout repair"),
    (re.compile(r"^(remap|clone)\d+$"), "rebuilt logic"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(scan_in_\d+_buffer|scan_out_buffer_\d+|test_mode_buffer)$"), "scan port buffers"),
]

# Synthesis names its cells by hierarchy (u_lane.x), by register ($_DFF_P_) or by number (_0123_)
SYNTHESIZED = re.compile(r"(^|[^\\])\.|\$_|^_\d+_$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def classify(name, master, partitions):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("FILLER"):
        return "fillers"
    if master.startswith("DECAP"):
        return "decaps"
    if master in partitions:
        return "hardened partitions"
    if master.startswith("fakeram"):
        return "SRAM macros"
    if not STANDARD_CELL.search(master):
        return UNCLASSIFIED
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    for pattern, kind in INSERTED:
        if pattern.search(name):
            return kind
    if not SYNTHESIZED.search(name):
        return UNCLASSIFIED
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("SDF"):
        return "scan flops"
    if master.startswith(("DFF", "DHL", "DLL", "ASYNC")):
        return "other flops and latches"
    return "functional logic"


def read_components(path):
    """Design name and (instance, master) pairs of a DEF's COMPONENTS section."""
    design = None
    declared = None
    components = []
    statement = ""
    inside = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("COMPONENTS "):
                    declared = int(text.split()[1])
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                raise ValueError(f"{path}: component statement not understood: {' '.join(fields)[:80]}")
            components.append((fields[1], fields[2]))
        else:
            raise ValueError(f"{path}: no complete COMPONENTS section")
    if design is None:
        raise ValueError(f"{path}: no DESIGN statement")
    if len(components) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared} cells but lists {len(components)}")
    return design, components


def read_areas(lef_paths):
    """Cell areas in um2 by master name, from the SIZE statements of LEF files."""
    areas = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro is not None:
                areas[macro] = float(fields[1]) * float(fields[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description="Cells of placed or routed DEF files by class")
    parser.add_argument("defs", nargs="+", metavar="DEF")
    parser.add_argument("--lef", action="extend", nargs="+", default=[], help="LEF files whose SIZE statements give areas")
    args = parser.parse_args()

    # READ
    levels = []
    try:
        for path in args.defs:
            levels.append(read_components(path))
        areas = read_areas(args.lef)
    except (OSError, ValueError) as error:
        print(f"CELL CLASSES FAIL: {error}")
        return 1
    partitions = {design for design, _ in levels}

    # CLASSIFY
    counts = []
    cell_area = []
    unknown = []
    missing_area = set()
    for design, components in levels:
        count = Counter()
        area = Counter()
        for name, master in components:
            kind = classify(name, master, partitions - {design})
            count[kind] += 1
            if kind == UNCLASSIFIED:
                unknown.append(f"{design}: {name} ({master})")
            if args.lef:
                if master in areas:
                    area[kind] += areas[master]
                else:
                    missing_area.add(master)
        counts.append(count)
        cell_area.append(area)

    # A top that holds copies of another level gets a column for the whole block, with each
    # copy counted by that level's own cells
    columns = [design for design, _ in levels]
    for index, (design, components) in enumerate(levels):
        used = Counter(master for _, master in components)
        copies = {master: number for master, number in used.items() if master in partitions - {design}}
        if not copies:
            continue
        block = Counter(counts[index])
        block_area = Counter(cell_area[index])
        del block["hardened partitions"]
        del block_area["hardened partitions"]
        for master, number in copies.items():
            inner = columns.index(master)
            for kind, value in counts[inner].items():
                block[kind] += number * value
            for kind, value in cell_area[inner].items():
                block_area[kind] += number * value
        label = design + " with " + " ".join(f"{number} x {master}" for master, number in copies.items())
        columns.append(label)
        counts.append(block)
        cell_area.append(block_area)

    # TABLE
    width = max(len(kind) for kind in LOGIC_CLASSES + MACRO_CLASSES + PHYSICAL_CLASSES + [UNCLASSIFIED])
    print("columns: " + "; ".join(f"[{i + 1}] {label}" for i, label in enumerate(columns)))
    header = f"{'class':<{width}}" + "".join(f"{f'[{i + 1}] cells':>13}" for i in range(len(columns)))
    if args.lef:
        header += "".join(f"{f'[{i + 1}] um2':>13}" for i in range(len(columns)))
    print(header)

    def row(label, kinds):
        line = f"{label:<{width}}" + "".join(f"{sum(c[k] for k in kinds):>13}" for c in counts)
        if args.lef:
            line += "".join(f"{sum(a[k] for k in kinds):>13.1f}" for a in cell_area)
        print(line)

    for kind in LOGIC_CLASSES:
        row(kind, [kind])
    row("netlist cells", LOGIC_CLASSES)
    for kind in MACRO_CLASSES:
        row(kind, [kind])
    for kind in PHYSICAL_CLASSES:
        row(kind, [kind])
    row("physical-only cells", PHYSICAL_CLASSES)
    row(UNCLASSIFIED, [UNCLASSIFIED])
    row("all components", LOGIC_CLASSES + MACRO_CLASSES + PHYSICAL_CLASSES + [UNCLASSIFIED])

    # VERDICT
    if missing_area:
        print(f"CELL CLASSES FAIL: no LEF gives the size of {len(missing_area)} masters, such as {sorted(missing_area)[0]}")
        return 1
    if unknown:
        for entry in unknown[:20]:
            print(f"unclassified {entry}")
        print(f"CELL CLASSES FAIL: {len(unknown)} unclassified cells")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
