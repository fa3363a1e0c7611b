"""Cell map by unit from a synthesis with module borders kept.

Reads the cell usage report by module and prints, for each unit under the
top and the units under the transform and chord setup, its standard cells,
their area and its flops, with everything below it counted in. Macros are
counted apart. Exits 1 on a report it cannot read whole.
"""
import re
import sys

MACRO = re.compile(r"^RM_IHPSG13_")
FLOP = re.compile(r"^sg13g2_(dfrbp|sdfbbp|dfrbpq)")


def read_modules(path):
    text = open(path).read()
    modules = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        name = block.split(" ===", 1)[0].strip()
        if name == "design hierarchy":
            continue
        if "Chip area for module" not in block:
            continue
        record = {"cells": 0, "area": 0.0, "flops": 0, "flop_area": 0.0,
                  "macros": 0, "macro_area": 0.0, "subs": {}}
        in_subs = False
        for line in block.splitlines():
            cell = re.match(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$", line)
            if cell and not line.strip().endswith(" cells"):
                count, area, master = int(cell.group(1)), float(cell.group(2)), cell.group(3)
                if MACRO.match(master):
                    record["macros"] += count
                    record["macro_area"] += area
                else:
                    record["cells"] += count
                    record["area"] += area
                    if FLOP.match(master):
                        record["flops"] += count
                        record["flop_area"] += area
                continue
            if re.match(r"^\s+\d+\s+-\s+submodules$", line):
                in_subs = True
                continue
            sub = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
            if in_subs and sub:
                record["subs"][sub.group(2)] = int(sub.group(1))
        modules[name] = record
    if not modules:
        sys.exit("unit_map: no module in " + path)
    return modules


def total(modules, name):
    if name not in modules:
        sys.exit("unit_map: module %s has no block in the report" % name)
    own = modules[name]
    result = {key: own[key] for key in ("cells", "area", "flops", "flop_area", "macros", "macro_area")}
    for sub, count in own["subs"].items():
        below = total(modules, sub)
        for key in result:
            result[key] += count * below[key]
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_map.py CELL_USAGE TOP")
    modules = read_modules(sys.argv[1])
    top = sys.argv[2]
    whole = total(modules, top)
    rows = []
    for sub, count in modules[top]["subs"].items():
        rows.append((sub, count, total(modules, sub)))
        for inner in ("transform", "chord_setup"):
            if sub == inner:
                for part, part_count in modules[sub]["subs"].items():
                    if part.startswith(("arc_offsets", "setup_")):
                        rows.append(("  " + part, part_count, total(modules, part)))
    print("%-22s %6s %9s %11s %6s %10s" % ("unit", "places", "cells", "area_um2", "flops", "share_%"))
    for name, count, figures in sorted(rows, key=lambda row: -row[2]["area"] * (0 if row[0].startswith(" ") else 1)):
        print("%-22s %6d %9d %11.0f %6d %10.1f" % (
            name, count, count * figures["cells"], count * figures["area"],
            count * figures["flops"], 100.0 * count * figures["area"] / whole["area"]))
    print("%-22s %6s %9d %11.0f %6d %10.1f" % ("all standard cells", "", whole["cells"],
                                               whole["area"], whole["flops"], 100.0))
    print("flop area %.0f um2 (%.1f %%), macros %d with %.0f um2" % (
        whole["flop_area"], 100.0 * whole["flop_area"] / whole["area"], whole["macros"], whole["macro_area"]))


main()
