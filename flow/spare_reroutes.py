"""Lists the nets of a start layout whose wires differ in a later one."""

import argparse
import re
import sys

import numpy as np

# CLOCK PINS
# The kit's LEFs mark no pin USE CLOCK, so the clock pins are listed here:
# those that the cell Liberty marks as clocks (flops, latches, the clock
# gates' clock input and gated output), and the SRAMs' clock pins, which
# their Liberty leaves unmarked but names as the related pin of every check.
# A clock gate's GATE pin is its enable, not a clock.
CLOCK_PINS = [
    (re.compile(r"^sg13g2_s?df\w+$"), "CLK"),
    (re.compile(r"^sg13g2_dlh\w+$"), "GATE"),
    (re.compile(r"^sg13g2_dll\w+$"), "GATE_N"),
    (re.compile(r"^sg13g2_s?lgcp_\d+$"), "CLK"),
    (re.compile(r"^sg13g2_s?lgcp_\d+$"), "GCLK"),
    (re.compile(r"^RM_IHPSG13_\w+$"), "A_CLK"),
    (re.compile(r"^RM_IHPSG13_2P_\w+$"), "B_CLK"),
]
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, skip):
    """Wires, connections and USE of every net, and the master of every
    component."""
    masters = {}
    nets = {}
    section = None
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section == "COMPONENTS":
            if words[0] == "-" and len(words) > 2:
                masters[words[1]] = words[2]
            continue
        if section != "NETS":
            continue

        stripped = line.strip()
        if stripped.startswith("- "):
            name = words[1]
            net = {"parts": [], "pins": [], "use": None, "connecting": True}
            nets[name] = net
            stripped = stripped[2:].strip()[len(name):]
        if name is None:
            continue
        net = nets[name]
        if net["connecting"]:
            net["pins"].extend(CONNECTION.findall(stripped.split("+")[0].split(";")[0]))
            if "+" in stripped or ";" in stripped:
                net["connecting"] = False
        use = re.search(r"\+ USE (\w+)", stripped)
        if use:
            net["use"] = use.group(1)
        if stripped.startswith(("+ ROUTED", "NEW")) or net["parts"] and not stripped.startswith("+"):
            net["parts"].append(re.sub(r"^\+ ROUTED |^NEW ", "", stripped).rstrip(" ;"))
        if stripped.endswith(";"):
            # Segment order does not change the wire.
            net["wire"] = tuple(sorted(part for part in net.pop("parts") if part))
            del net["connecting"]
            if skip.match(name):
                del nets[name]
            name = None
    return masters, nets


def read_lef_clock_pins(paths):
    pins = set()
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                pins.add((macro, pin))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def clock_nets(masters, nets, lef_pins, ports):
    """Clock nets of one layout, each with the criteria that found it."""
    found = {}
    for name, net in nets.items():
        criteria = []
        pins = net["pins"]
        # A tie net never switches, so a spare flop's clock pin held on one
        # does not make it a clock net.
        tied = any(masters.get(instance) in TIE_MASTERS for instance, _ in pins)
        if not tied and any(clock_pin(masters.get(instance), pin, lef_pins) if instance != "PIN"
                            else pin in ports for instance, pin in pins):
            criteria.append("clock pin")
        if net["use"] == "CLOCK":
            criteria.append("USE CLOCK")
        if criteria:
            found[name] = criteria
    return found


def clock_pin(master, pin, lef_pins):
    if master is None:
        return False
    if (master, pin) in lef_pins:
        return True
    return any(pattern.match(master) and pin == name for pattern, name in CLOCK_PINS)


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
    parser.add_argument("--lef", action="append", default=[],
                        help="LEFs for pins marked USE CLOCK and the distance to the change's cells")
    parser.add_argument("--clock-port", action="append", default=[], help="clock input port of the block")
    parser.add_argument("--list", help="file for the names of the rerouted nets and their distance")
    args = parser.parse_args()
    skip = re.compile(args.skip)
    start_masters, start = read_def(args.start, skip)
    final_masters, final = read_def(args.final, skip)
    missing = sorted(set(start) - set(final))
    changed = sorted(name for name in start if name in final and start[name]["wire"] != final[name]["wire"])

    # CLOCK NETS
    # A net counts as a clock net when it is one in either layout, so that
    # a clock pin moved on or off it by the change still marks it.
    lef_pins = read_lef_clock_pins(args.lef)
    ports = set(args.clock_port)
    clocks = clock_nets(start_masters, start, lef_pins, ports)
    for name, criteria in clock_nets(final_masters, final, lef_pins, ports).items():
        if name in start:
            clocks[name] = sorted(set(clocks.get(name, [])) | set(criteria), key=["clock pin", "USE CLOCK"].index)

    # Distance of each rerouted net's change to the nearest new cell.
    distances = {}
    if args.lef:
        boxes, units = spare_boxes(args.final, args.lef, skip)
        for name in changed:
            points = changed_points(start[name]["wire"], final[name]["wire"])
            if not len(points) or not len(boxes):
                continue
            dx = np.maximum(0, np.maximum(boxes[None, :, 0] - points[:, None, 0], points[:, None, 0] - boxes[None, :, 2]))
            dy = np.maximum(0, np.maximum(boxes[None, :, 1] - points[:, None, 1], points[:, None, 1] - boxes[None, :, 3]))
            distances[name] = float((dx + dy).min()) / units
    if args.list:
        with open(args.list, "w") as channel:
            for name in changed:
                channel.write(f"{name} {distances.get(name, -1):.2f}\n")

    # REPORT
    print(f"start nets {len(start)}, rerouted {len(changed)}, missing {len(missing)}")
    by_pin = [name for name in clocks if "clock pin" in clocks[name]]
    by_use = [name for name in clocks if "USE CLOCK" in clocks[name]]
    print(f"clock nets {len(clocks)}: by clock pin {len(by_pin)}, by USE CLOCK {len(by_use)}, "
          f"by both {len(set(by_pin) & set(by_use))} (clock ports: {' '.join(sorted(ports)) or 'none'})")
    rerouted = [name for name in changed if name in clocks]
    print(f"rerouted clock nets {len(rerouted)}: by clock pin "
          f"{sum('clock pin' in clocks[name] for name in rerouted)}, by USE CLOCK "
          f"{sum('USE CLOCK' in clocks[name] for name in rerouted)}")
    for name in rerouted:
        print(f"rerouted clock net {name}: {', '.join(clocks[name])}")
    if distances:
        values = np.array(list(distances.values()))
        print(f"change nearest to a new cell: within 0 um {int((values == 0).sum())}, within 2 um "
              f"{int((values <= 2).sum())}, farthest {values.max():.2f} um")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
