"""Synthesized standard-cell area of a release against a reference.

Reads the flat cell usage reports of two syntheses and passes when the
candidate's standard-cell area (macros left out) lies at least the given
share under the reference's. Prints one CHECK line and exits 1 on a miss or
on a report it cannot read.
"""
import re
import sys

MACRO = re.compile(r"^RM_IHPSG13_")


def standard_cell_area(path):
    cells = 0
    area = 0.0
    total = None
    for line in open(path):
        row = re.match(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$", line)
        if row and row.group(3) != "cells":
            if not MACRO.match(row.group(3)):
                cells += int(row.group(1))
                area += float(row.group(2))
            continue
        whole = re.match(r"^\s+(\d+)\s+([0-9.]+)\s+cells$", line)
        if whole:
            if total is not None:
                sys.exit("synth_area: %s holds more than one module; give a flat report" % path)
            total = float(whole.group(2))
    if total is None or area <= 0.0:
        sys.exit("synth_area: no cell table in %s" % path)
    return cells, area


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: synth_area.py CANDIDATE_CELL_USAGE REFERENCE_CELL_USAGE SAVING_PERCENT")
    cells, area = standard_cell_area(sys.argv[1])
    reference_cells, reference_area = standard_cell_area(sys.argv[2])
    saving = float(sys.argv[3])
    bound = reference_area * (1.0 - saving / 100.0)
    under = 100.0 * (1.0 - area / reference_area)
    verdict = "PASS" if area <= bound else "FAIL"
    print("CHECK synth_area %s %d cells %.0f um2 against %d cells %.0f um2: %.1f %% under, bound %.0f um2 (%.1f %% under)"
          % (verdict, cells, area, reference_cells, reference_area, under, bound, saving))
    sys.exit(0 if verdict == "PASS" else 1)


main()
