"""Compare the abstract of two LEF views of the block: the macro's size,
class and foreign origin, every pin with its direction, use and shapes, and
the obstructions. Antenna figures and comments follow the routing inside
and are left out. Prints one line per difference and exits 1 on any."""
import re
import sys


def abstract(path):
    """The macro's abstract as a dict of sorted line lists."""
    parts = {"macro": [], "obstructions": []}
    section = None
    pin = None
    with open(path) as stream:
        lines = [line.strip() for line in stream]
    for line in lines:
        if not line or line.startswith("#") or line.startswith("ANTENNA"):
            continue
        if line.startswith("MACRO "):
            section = "macro"
            continue
        if section is None:
            continue
        if line.startswith("PIN "):
            pin = line.split()[1]
            parts.setdefault(f"pin {pin}", [])
            continue
        if pin is not None:
            if line == f"END {pin}":
                pin = None
            else:
                parts[f"pin {pin}"].append(line)
            continue
        if line == "OBS":
            section = "obstructions"
            continue
        if line.startswith("END"):
            section = "macro" if section == "obstructions" else None
            continue
        parts[section].append(line)
    if not parts["macro"]:
        sys.exit(f"lef_compare: no macro in {path}")
    return parts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py REFERENCE.lef NEW.lef")
    reference, new = (abstract(path) for path in sys.argv[1:])
    differences = 0
    for key in sorted(set(reference) | set(new)):
        if key not in new:
            print(f"lef_compare: {key} is missing from {sys.argv[2]}")
            differences += 1
        elif key not in reference:
            print(f"lef_compare: {key} is new in {sys.argv[2]}")
            differences += 1
        elif reference[key] != new[key]:
            first = next(index for index, (old, now) in enumerate(zip(reference[key] + [""], new[key] + [""]))
                         if old != now)
            old = (reference[key] + ["(nothing)"])[first]
            now = (new[key] + ["(nothing)"])[first]
            print(f"lef_compare: {key} differs: '{old}' against '{now}'")
            differences += 1
    pins = sum(1 for key in reference if key.startswith("pin "))
    if differences:
        print(f"lef_compare: FAIL {differences} differences in size, pins or obstructions")
        sys.exit(1)
    print(f"lef_compare: PASS size, {pins} pins and obstructions are those of {sys.argv[1]}")


main()
