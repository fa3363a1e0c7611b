"""Lists the nets of a start layout whose wires differ in a later one."""

import argparse
import re
import sys

import numpy as np


def net_wires(path, skip):
    wires = {}
    in_nets = False
    name = None
    parts = []
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            parts = []
            continue
        if name is None:
            continue
        if stripped.startswith(("+ ROUTED", "NEW")) or parts and not stripped.startswith("+"):
            parts.append(re.sub(r"^\+ ROUTED |^NEW ", "", stripped).rstrip(" ;"))
        if stripped.endswith(";"):
            if not skip.match(name):
                # Segment order does not change the wire.
                wires[name] = tuple(sorted(part for part in parts if part))
            name = None
    return wires


def spare_boxes(path, lef_paths, pattern):
    sizes = {}
    for lef in lef_paths:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    boxes = []
    units = 1000
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = int(words[3])
        if len(words) > 2 and words[0] == "-" and pattern.match(words[1]):
            match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            if match and words[2] in sizes:
                x, y = int(match.group(1)), int(match.group(2))
                width, height = sizes[words[2]]
                boxes.append((x, y, x + width * units, y + height * units))
    return np.array(boxes), units


def changed_points(before, after):
    """Points of the segments and vias that one wire has and the other lacks."""
    points = []
    for part in set(before) ^ set(after):
        x = y = None
        for first, second in re.findall(r"\( (\S+) (\S+)", part):
            x = int(first) if first != "*" else x
            y = int(second) if second != "*" else y
            if x is not None and y is not None:
                points.append((x, y))
    return np.array(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--skip", default=r"^spare_", help="nets and cells of the change itself")
    parser.add_argument("--lef", action="append", default=[], help="LEFs for the distance to the change's cells")
    parser.add_argument("--list", help="file for the names of the rerouted nets and their distance")
    args = parser.parse_args()
    skip = re.compile(args.skip)
    start = net_wires(args.start, skip)
    final = net_wires(args.final, skip)
    missing = sorted(set(start) - set(final))
    changed = sorted(name for name in start if name in final and start[name] != final[name])

    # Distance of each rerouted net's change to the nearest new cell.
    distances = {}
    if args.lef:
        boxes, units = spare_boxes(args.final, args.lef, skip)
        for name in changed:
            points = changed_points(start[name], final[name])
            if not len(points) or not len(boxes):
                continue
            dx = np.maximum(0, np.maximum(boxes[None, :, 0] - points[:, None, 0], points[:, None, 0] - boxes[None, :, 2]))
            dy = np.maximum(0, np.maximum(boxes[None, :, 1] - points[:, None, 1], points[:, None, 1] - boxes[None, :, 3]))
            distances[name] = float((dx + dy).min()) / units
    if args.list:
        with open(args.list, "w") as channel:
            for name in changed:
                channel.write(f"{name} {distances.get(name, -1):.2f}\n")
    print(f"start nets {len(start)}, rerouted {len(changed)}, missing {len(missing)}")
    clocks = [name for name in changed if name.startswith("clknet")]
    print(f"rerouted clock nets {len(clocks)}: {' '.join(clocks)}")
    if distances:
        values = np.array(list(distances.values()))
        print(f"change nearest to a new cell: within 0 um {int((values == 0).sum())}, within 2 um "
              f"{int((values <= 2).sum())}, farthest {values.max():.2f} um")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
