#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Instance name, group label, macro and count in the block
GROUPS = [
    ("u_grid_buffer", "grid banks", "fakeram_256x64", 32),
    ("u_state_buffer", "state SRAMs (filtered and predicted)", "fakeram_256x64", 12),
    ("u_prior_buffer", "prior SRAMs", "fakeram7_256x32", 12),
    ("u_soft_buffer", "soft-symbol SRAMs", "fakeram_256x64", 4),
]

SUMMARY = re.compile(r"^GATING (\S+) cycles (\d+) reads (\d+) writes (\d+) edges (\d+) "
                     r"reset_requests (\d+) held_by_scan (\d+) errors (\d+)")
STEADY = re.compile(r"^GATING (\S+) steady tiles (\d+) cycles (\d+) reads (\d+) writes (\d+)")
FIGURE = re.compile(r"^FIGURE tile_cycles (\d+)")


def read_log(path):
    """Per-macro counts of the whole run and of its steady window, and the bench's tile interval."""
    whole = {}
    steady = {}
    tile_cycles = None
    for line in Path(path).read_text().splitlines():
        if found := SUMMARY.match(line):
            whole[found.group(1)] = [int(value) for value in found.groups()[1:]]
        elif found := STEADY.match(line):
            steady[found.group(1)] = [int(value) for value in found.groups()[1:]]
        elif found := FIGURE.match(line):
            tile_cycles = int(found.group(1))
    if not whole:
        raise ValueError(f"{path}: no clock check summary")
    if tile_cycles is None or set(steady) != set(whole):
        raise ValueError(f"{path}: no tile interval or no steady window for every macro")
    return whole, steady, tile_cycles


def clock_pin_energy(path):
    """Rise plus fall internal energy of the clk pin, in pJ, the largest entry of each table."""
    text = Path(path).read_text()
    cap_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text, re.IGNORECASE)
    voltage_unit = re.search(r'voltage_unit\s*:\s*"1V"', text)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.DOTALL)
    if not cap_unit or not voltage_unit or not pin:
        raise ValueError(f"{path}: no clk pin or no pF/fF and V units")

    # Internal energy is in capacitance units times volts squared.
    scale = 1.0 if cap_unit.group(1).lower() == "pf" else 1e-3
    energy = 0.0
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", pin.group(1), re.DOTALL)
        if not table:
            raise ValueError(f"{path}: clk pin has no {edge} table")
        energy += max(float(value) for value in table.group(1).split(",")) * scale
    return energy


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="SRAM request counts of a bench run and the clock gates' saving")
    parser.add_argument("log", help="workload run log with the clock check's summaries")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views of the SRAM macros")
    parser.add_argument("--clock-mhz", type=float, default=1105.92)
    args = parser.parse_args()

    try:
        whole, steady, tile_cycles = read_log(args.log)
        energy = {}
        for path in args.liberty:
            cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", Path(path).read_text())
            if not cell:
                raise ValueError(f"{path}: no cell")
            energy[cell.group(1)] = clock_pin_energy(path)
    except (OSError, ValueError) as error:
        print(f"ENABLE COUNTS FAIL: {error}")
        return 1

    # GROUPS
    counts_rows = []
    saving_rows = []
    total_macros = 0
    total_ungated = 0.0
    total_saving = 0.0
    total_whole_saving = 0.0
    for key, label, macro, expected in GROUPS:
        names = [name for name in whole if f".{key}." in name]
        if len(names) != expected or macro not in energy:
            print(f"ENABLE COUNTS FAIL: {label}: {len(names)} macros, expected {expected}, "
                  f"view of {macro} {'read' if macro in energy else 'missing'}")
            return 1
        cycles = whole[names[0]][0]
        reads = sum(whole[name][1] for name in names) / expected
        writes = sum(whole[name][2] for name in names) / expected
        tiles = steady[names[0]][0] + 1
        steady_cycles = steady[names[0]][1]
        steady_requests = sum(steady[name][2] + steady[name][3] for name in names) / expected
        if abs(steady_cycles / (tiles - 1) - tile_cycles) > 1:
            print(f"ENABLE COUNTS FAIL: steady window of {steady_cycles} cycles over {tiles - 1} tiles "
                  f"disagrees with the tile interval {tile_cycles}")
            return 1

        whole_share = (reads + writes) / cycles
        steady_share = steady_requests / steady_cycles
        sustained_share = (reads + writes) / tiles / tile_cycles
        ungated_mw = energy[macro] * args.clock_mhz * 1e-3
        saving_mw = (1.0 - sustained_share) * ungated_mw
        whole_saving_mw = (1.0 - whole_share) * ungated_mw
        total_macros += expected
        total_ungated += expected * ungated_mw
        total_saving += expected * saving_mw
        total_whole_saving += expected * whole_saving_mw

        counts_rows.append([label, expected, f"{cycles:,}", f"{reads:.0f}", f"{writes:.0f}", f"{100 * whole_share:.1f}%",
                            f"{100 * steady_share:.1f}%", f"{(reads + writes) / tiles:.0f}",
                            f"{100 * sustained_share:.1f}%"])
        saving_rows.append([label, f"{macro}, {expected}", f"{energy[macro]:.3f}", f"{ungated_mw:.3f}",
                            f"{100 * sustained_share:.1f}%", f"{saving_mw:.3f}", f"{expected * saving_mw:.1f}",
                            f"{expected * whole_saving_mw:.1f}"])
    saving_rows.append(["block", total_macros, "", f"{total_ungated / total_macros:.3f}",
                        f"{100 * (1 - total_saving / total_ungated):.1f}%", "", f"{total_saving:.1f}",
                        f"{total_whole_saving:.1f}"])

    # TABLES
    print(f"{tiles} tiles, tile interval {tile_cycles} cycles, steady window {steady_cycles} cycles\n")
    print(list_table(["group", "macros", "cycles", "reads a macro", "writes a macro", "requested, whole run",
                      "requested, steady window", "requests a tile", "requested, sustained"],
                     counts_rows, [22, 8, 8, 9, 9, 10, 10, 10, 10]))
    print()
    print(list_table(["group", "macro, count", "clk energy a cycle, rise and fall (pJ)", "ungated clock (mW a macro)",
                      "requested, sustained", "saving, sustained (mW a macro)", "saving, sustained (mW a group)",
                      "saving, whole run (mW a group)"],
                     saving_rows, [20, 16, 10, 10, 10, 10, 10, 10]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
