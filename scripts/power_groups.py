#!/usr/bin/env python3
"""Sum sign-off's power by instance (power/instances.tsv) over the SRAM groups and the rest."""
import argparse
import csv
import re
import sys

GROUPS = [
    ("grid SRAMs", r"u_grid_buffer\..*u_macro$"),
    ("state SRAMs", r"u_state_buffer\..*u_macro$"),
    ("prior SRAMs", r"u_prior_buffer\..*u_macro$"),
    ("soft-symbol SRAMs", r"u_soft_buffer\..*u_macro$"),
    ("SRAM clock gates", r"u_sram\.u_clock_gate$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LABEL=power/instances.tsv")
    args = parser.parse_args()

    columns = []
    for item in args.reports:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"power_groups: expected LABEL=FILE, got {item}")
        sums = {name: [0, 0.0] for name, _ in GROUPS}
        sums["other cells"] = [0, 0.0]
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        if not rows or "total_w" not in rows[0]:
            sys.exit(f"power_groups: {path} has no total_w column")
        for row in rows:
            name = next((group for group, pattern in GROUPS if re.search(pattern, row["instance"])), "other cells")
            sums[name][0] += 1
            sums[name][1] += float(row["total_w"]) * 1e3
        columns.append((label, sums))

    names = [name for name, _ in GROUPS] + ["other cells"]
    print("group".ljust(20) + "".join(f"{label:>22}" for label, _ in columns))
    for name in names + ["total"]:
        cells = []
        for _, sums in columns:
            count = sum(value[0] for value in sums.values()) if name == "total" else sums[name][0]
            power = sum(value[1] for value in sums.values()) if name == "total" else sums[name][1]
            cells.append(f"{count:>8d} {power:9.2f} mW  ")
        print(name.ljust(20) + "".join(cells))


if __name__ == "__main__":
    main()
