import argparse
import re
import sys

SPARE_NAME = re.compile(r"^spare_g\d+_\d\d_(\w+)$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def read_def(path, sizes):
    units = 1000
    cells = {}
    pin_nets = {}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
            net = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = PLACEMENT.search(line)
            if match:
                width, height = sizes[words[2]]
                if match.group(3) in ("W", "E", "FW", "FE"):
                    width, height = height, width
                x = int(match.group(1)) / units + width / 2
                y = int(match.group(2)) / units + height / 2
                cells[words[1]] = (words[2], x, y)
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if net:
                for instance, pin in CONNECTION.findall(line.split("+")[0]):
                    if instance.startswith("spare_g"):
                        pin_nets.setdefault((instance, pin), []).append(net)
                if "+" in line or ";" in line:
                    net = None
    return cells, pin_nets


def main():
    parser = argparse.ArgumentParser(description="Nearest spare cells of each kind to a point or a cell.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--count", type=int, default=3, help="spares listed of each kind")
    parser.add_argument("at", nargs="+", help="x y in um, or a cell instance name")
    args = parser.parse_args()

    sizes, pins = read_lef(args.lef)
    cells, pin_nets = read_def(args.def_path, sizes)

    # REFERENCE POINT
    words = " ".join(args.at).split()
    if len(words) == 2 and all(re.fullmatch(r"-?[\d.]+", word) for word in words):
        x, y = float(words[0]), float(words[1])
        print(f"nearest spares to {x:.2f} {y:.2f} um")
    else:
        # DEF escapes the brackets of bus names, so names are compared without backslashes.
        wanted = " ".join(words).replace("\\", "")
        found = [name for name in cells if name.replace("\\", "") == wanted]
        if not found:
            similar = [name for name in cells if wanted in name.replace("\\", "")][:5]
            sys.exit(f"spare_nearest: no placed cell {wanted}" + (f"; similar: {' '.join(similar)}" if similar else ""))
        master, x, y = cells[found[0]]
        print(f"nearest spares to {found[0]} ({master}), centre {x:.2f} {y:.2f} um")

    # SPARES BY KIND
    by_kind = {}
    for name, (master, cx, cy) in cells.items():
        match = SPARE_NAME.match(name)
        if match:
            by_kind.setdefault(match.group(1), []).append((abs(cx - x) + abs(cy - y), name, master, cx, cy))

    header = f"{'kind':<12} {'group':<11} {'cell':<26} {'centre x y um':>17} {'distance um':>12}  inputs on / output"
    print(header)
    print("-" * len(header))
    for kind in sorted(by_kind):
        for distance, name, master, cx, cy in sorted(by_kind[kind])[:args.count]:
            inputs = sorted({net for pin, direction in pins[master].items() if direction == "INPUT"
                             for net in pin_nets.get((name, pin), ["open"])})
            outputs = sorted({net for pin, direction in pins[master].items() if direction != "INPUT"
                              for net in pin_nets.get((name, pin), [])})
            group = name[:name.index("_", len("spare_g"))]
            used = f" / drives {' '.join(outputs)}" if outputs else " / open"
            print(f"{kind:<12} {group:<11} {name:<26} {cx:8.2f} {cy:8.2f} {distance:12.1f}  {' '.join(inputs)}{used}")
    if not by_kind:
        sys.exit(f"spare_nearest: no spare cell in {args.def_path}")


if __name__ == "__main__":
    main()
