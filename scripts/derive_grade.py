#!/usr/bin/env python3
"""Derive the long-life grade from the installed ASAP7 kit and write it for the SDC and the flow."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# GRADE
OCV = 0.05                  # sign-off floor on cells and nets
TYPICAL_ONLY = 0.10         # sign-off floor on a macro with a typical view only
AGING = 0.06                # late paths only
MAX_TRANSITION = 60         # ps, data
MAX_CLOCK_TRANSITION = 45   # ps, clock paths
SRAMS = ("fakeram_256x64", "fakeram7_256x32")
VTS = ("LVT", "RVT", "SLVT")
ROUTING = {"part": ("M1", "M6"), "top": ("M1", "M7")}
TRUNK = {"part": ("M5", "M6"), "top": ("M5", "M7")}
LEAF = ("M2", "M4")


def fail(message):
    sys.exit(f"derive_grade: {message}")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def liberty_max_transition(path):
    """The lowest default and pin max_transition of one Liberty file, in ps."""
    text = read_text(path)
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        fail(f"{path} gives no time_unit of 1ps or 1ns")
    limits = [float(value) for value in re.findall(r"max_transition\s*:\s*([\d.]+)", text)]
    if not limits:
        fail(f"{path} sets no max_transition")
    return min(limits) * (1000 if unit[1] == "ns" else 1)


def routing_layers(path):
    """Routing layers of the technology LEF, bottom up."""
    layers, name = [], None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name not in layers:
            layers.append(name)
        elif words[:1] == ["END"]:
            name = None
    return layers


def check_range(what, span, allowed, stack):
    """A layer span must lie inside the allowed span of the kit's stack."""
    for layer in span + allowed:
        if layer not in stack:
            fail(f"{what} names {layer}, which is no routing layer of the kit ({' '.join(stack)})")
    low, high = (stack.index(layer) for layer in span)
    floor, ceiling = (stack.index(layer) for layer in allowed)
    if not floor <= low <= high <= ceiling:
        fail(f"{what} {span[0]}..{span[1]} is not inside {allowed[0]}..{allowed[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    args = parser.parse_args()

    # KIT LIMITS
    libraries = [path for vt in VTS for path in sorted((args.kit / "lib/NLDM").glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))]
    libraries += [args.kit / f"lib/NLDM/{name}.lib" for name in SRAMS]
    missing = [str(path) for path in libraries if not path.exists()]
    if missing or len(libraries) == len(SRAMS):
        fail(f"the kit lacks its SS or SRAM Liberty: {', '.join(missing) or args.kit}")
    kit_transition = min(liberty_max_transition(path) for path in libraries)
    stack = routing_layers(args.kit / "lef/asap7_tech_1x_201209.lef")
    if not stack:
        fail(f"no routing layer in the technology LEF of {args.kit}")

    # DERATES
    grade = {
        "late_derate": round((1 + OCV) * (1 + AGING), 3),
        "early_derate": round(1 - OCV, 3),
        "sram_late_derate": round((1 + TYPICAL_ONLY) * (1 + AGING), 3),
        "sram_early_derate": round(1 - TYPICAL_ONLY, 3),
        "max_transition": min(MAX_TRANSITION, kit_transition),
        "max_clock_transition": min(MAX_CLOCK_TRANSITION, kit_transition),
    }
    if grade["late_derate"] < 1 + OCV or grade["early_derate"] > 1 - OCV:
        fail(f"derates {grade['late_derate']} and {grade['early_derate']} are looser than {OCV:.0%} on-chip variation")
    if grade["sram_late_derate"] < 1 + TYPICAL_ONLY or grade["sram_early_derate"] > 1 - TYPICAL_ONLY:
        fail(f"SRAM derates {grade['sram_late_derate']} and {grade['sram_early_derate']} are looser than {TYPICAL_ONLY:.0%}")

    # LAYERS
    kit_span = (stack[0], stack[-1])
    for level in ROUTING:
        check_range(f"{level} routing", ROUTING[level], kit_span, stack)
        check_range(f"{level} clock trunk", TRUNK[level], ROUTING[level], stack)
        check_range(f"{level} clock leaves", LEAF, ROUTING[level], stack)
        grade[f"{level}_routing_layers"] = ROUTING[level]
        grade[f"{level}_trunk_layers"] = TRUNK[level]
    grade["leaf_layers"] = LEAF

    # OUTPUT
    args.out.mkdir(parents=True, exist_ok=True)
    origin = f"derived by scripts/derive_grade.py from {args.kit}"
    tcl = [f"# {origin}"]
    make = [f"# {origin}"]
    for key, value in grade.items():
        words = " ".join(value) if isinstance(value, tuple) else f"{value:g}"
        tcl.append(f"set grade_{key} {{{words}}}" if isinstance(value, tuple) else f"set grade_{key} {words}")
        make.append(f"GRADE_{key.upper()} = {words}")
    (args.out / "grade.tcl").write_text("\n".join(tcl) + "\n")
    (args.out / "grade.mk").write_text("\n".join(make) + "\n")
    print(f"derive_grade: kit max transition {kit_transition:g} ps, routing layers {' '.join(stack)}")
    for key, value in grade.items():
        print(f"  {key:22} {' '.join(value) if isinstance(value, tuple) else f'{value:g}'}")


if __name__ == "__main__":
    main()
