"""Places groups of spare cells on a staggered grid over the standard-cell
area of a routed layout, in the sites that fill cells hold."""

import argparse
import re
import sys

import numpy as np

# GROUP MIX
# Derived in the floorplan notes (Spare cells). Each entry is a cell kind
# and its count in every group.
GROUP_MIX = [
    ("sg13g2_sdfrbpq_1", 2),
    ("sg13g2_mux2_1", 1),
    ("sg13g2_xor2_1", 1),
    ("sg13g2_xnor2_1", 1),
    ("sg13g2_buf_4", 1),
    ("sg13g2_inv_4", 1),
    ("sg13g2_dlygate4sd3_1", 1),
    ("sg13g2_a21oi_1", 1),
    ("sg13g2_o21ai_1", 1),
    ("sg13g2_and2_1", 1),
    ("sg13g2_nand2_1", 2),
    ("sg13g2_nor2_1", 2),
    ("sg13g2_buf_1", 1),
    ("sg13g2_inv_1", 1),
]

# The flops' pins go on the low tie, which holds them in reset; a change
# that uses a flop moves its reset pin to the high tie.
GROUP_TIES = ["sg13g2_tielo", "sg13g2_tiehi"]
TIES_PER_GROUP = 2
HELD_LOW = ("sg13g2_sdfrbpq_1",)
PREFIX = "spare"

FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap)_")


def parse_lef(paths):
    sizes = {}
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = []
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                inputs[macro].append(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, inputs


def parse_def(path):
    units = 1000
    rows = []
    components = []
    blockages = []
    straps = []
    clock_wires = []
    section = None
    net = None
    clock = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "ROW":
            rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "BLOCKAGES":
            section = "blockages"
        elif words[0] == "SPECIALNETS":
            section = "special"
        elif words[0] == "NETS":
            section = "nets"
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = None
        elif section == "components" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
        elif section == "blockages" and words[0] == "-" and words[1] == "PLACEMENT":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            blockages.append(tuple(numbers[:4]))
        elif section == "nets":
            # Metal2 wires of the clknet nets, which a spare's pin access
            # would push aside.
            if words[0] == "-":
                net = words[1]
                clock = net.startswith("clknet")
                continue
            if not clock:
                continue
            match = re.search(r"(?:ROUTED|NEW) (Metal2) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
            if match:
                x0, y0 = int(match.group(2)), int(match.group(3))
                x1 = x0 if match.group(4) == "*" else int(match.group(4))
                y1 = y0 if match.group(5) == "*" else int(match.group(5))
                clock_wires.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif section == "special":
            # TopMetal1 straps run north to south; the stacked vias under
            # them reach down to Metal1.
            match = re.search(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)", line)
            if match and match.group(4) in ("*", match.group(2)):
                straps.append((int(match.group(2)), int(match.group(1))))
    return units, rows, components, blockages, straps, clock_wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--radius", type=float, required=True, help="grid radius in um (Manhattan)")
    parser.add_argument("--reach", type=float, required=True, help="reach of a group in um (Manhattan)")
    parser.add_argument("--extra-group", nargs=4, metavar=("PATTERN", "LABEL", "MIN_Y", "MAX_Y"),
                        help="one more group at the centre of the cells that match PATTERN from MIN_Y to MAX_Y um")
    parser.add_argument("--domain", nargs=2, metavar=("PATTERN", "LABEL"),
                        help="registers of a clock domain whose distance to the nearest spare flop is reported")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, inputs = parse_lef(args.lef)
    units, rows, components, blockages, straps, clock_wires = parse_def(args.def_path)
    site = 480

    # OCCUPIED SITES
    # Every placed cell but fill holds its sites; fill sites are free.
    row_by_y = {}
    for x, y, orient, count, step in rows:
        row_by_y.setdefault(y, []).append((x, x + count * step, orient))
    occupied = {y: [] for y in row_by_y}
    cells = []
    macros = []
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        width = round(width * units)
        height = round(height * units)
        if master.startswith("RM_"):
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
            continue
        if FILL_PATTERN.match(master):
            continue
        cells.append((name, x + width / 2, y + height / 2))
        if y in occupied:
            occupied[y].append((x, x + width))

    # Sites under the strap via stacks are kept clear for the spares, and so
    # are sites under a clock wire on Metal2 (with a site on each side), so
    # that no spare's pins make the router move a clock net.
    keep_out = [(x - width // 2 - site, x + width // 2 + site) for x, width in straps]
    row_height_dbu = round(3.78 * units)
    for y in occupied:
        occupied[y].extend(keep_out)
        for x0, y0, x1, y1 in clock_wires:
            if y0 - site <= y + row_height_dbu and y1 + site >= y:
                occupied[y].append((x0 - site, x1 + site))
        for x0, y0, x1, y1 in blockages:
            if y0 <= y < y1:
                occupied[y].append((x0, x1))

    def free_gaps(y):
        gaps = []
        for start, end, orient in row_by_y[y]:
            spans = sorted(span for span in occupied[y] if span[1] > start and span[0] < end)
            position = start
            for low, high in spans:
                if low > position:
                    gaps.append((position, low, start, orient))
                position = max(position, high)
            if end > position:
                gaps.append((position, end, start, orient))
        return gaps

    row_ys = sorted(row_by_y)
    row_height = round(3.78 * units)

    def place(master, gx, gy):
        """Nearest free position of the cell's centre to (gx, gy)."""
        width = round(sizes[master][0] * units)
        best = None
        for y in sorted(row_ys, key=lambda value: abs(value + row_height / 2 - gy)):
            dy = abs(y + row_height / 2 - gy)
            if best is not None and dy >= best[0]:
                break
            for low, high, origin, orient in free_gaps(y):
                if high - low < width:
                    continue
                # Whole sites from the row's origin.
                want = gx - width / 2
                x = min(max(want, low), high - width)
                x = origin + int(round((x - origin) / site)) * site
                if x < low:
                    x += site
                if x + width > high:
                    x -= site
                if x < low or x + width > high:
                    continue
                distance = abs(x + width / 2 - gx) + dy
                if best is None or distance < best[0]:
                    best = (distance, x, y, orient)
        if best is None:
            sys.exit(f"spare_plan: no free site for {master}")
        distance, x, y, orient = best
        occupied[y].append((x, x + width))
        return x, y, orient

    # GRID
    # Staggered rows: points 2r apart in x, rows r apart in y, every other
    # row offset by r, so that every point of the plane lies within r of a
    # grid point (Manhattan).
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[0] + row[3] * row[4] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[1] for row in rows) + row_height
    radius = round(args.radius * units)
    reach = args.reach * units
    centres = np.array([[cx, cy] for _, cx, cy in cells])
    # The grid is centred on the core, rows and columns alike.
    row_count = int(np.ceil((core_y1 - core_y0) / radius))
    column_count = int(np.ceil((core_x1 - core_x0) / (2 * radius))) + 1
    first_y = (core_y0 + core_y1) / 2 - (row_count - 1) * radius / 2
    first_x = (core_x0 + core_x1) / 2 - (column_count - 1) * radius
    points = []
    for row_index in range(row_count):
        y = first_y + row_index * radius
        for column in range(-1, column_count + 1):
            x = first_x + column * 2 * radius + (radius if row_index % 2 else 0)
            near = np.abs(centres[:, 0] - x) + np.abs(centres[:, 1] - y) <= radius
            if near.any():
                points.append((x, y, f"grid row {row_index}"))

    dropped = sum(1 for row_index in range(row_count) for column in range(-1, column_count + 1)) - len(points)
    if args.extra_group:
        pattern = re.compile(args.extra_group[0])
        low = float(args.extra_group[2]) * units
        high = float(args.extra_group[3]) * units
        selected = np.array([[cx, cy] for name, cx, cy in cells if pattern.match(name) and low <= cy <= high])
        if not len(selected):
            sys.exit(f"spare_plan: no cell matches {args.extra_group[0]} from {args.extra_group[2]} "
                     f"to {args.extra_group[3]} um")
        points.append((float(selected[:, 0].mean()), float(selected[:, 1].mean()),
                       f"{args.extra_group[1]}, {len(selected)} cells"))

    # GROUPS
    digits = max(2, len(str(len(points) - 1)))
    groups = []
    for number, (gx, gy, label) in enumerate(sorted(points, key=lambda point: (point[1], point[0]))):
        tag = f"{PREFIX}_g{number:0{digits}d}"
        members = []
        index = 0
        for master, count in GROUP_MIX:
            for _ in range(count):
                x, y, orient = place(master, gx, gy)
                kind = master[len("sg13g2_"):]
                members.append((f"{tag}_{index:02d}_{kind}", master, x, y, orient))
                index += 1
        ties = []
        for tie, master in enumerate(GROUP_TIES):
            x, y, orient = place(master, gx, gy)
            ties.append((f"{tag}_t{tie}_{master[len('sg13g2_'):]}", master, x, y, orient))
        groups.append((tag, gx, gy, label, members, ties))

    # COVERAGE
    # A standard cell is served by a group when every member of the group
    # lies within the reach of its centre.
    worst_by_cell = np.full(len(centres), np.inf)
    for tag, gx, gy, label, members, ties in groups:
        far = np.zeros(len(centres))
        for name, master, x, y, orient in members + ties:
            mx = x + sizes[master][0] * units / 2
            my = y + sizes[master][1] * units / 2
            far = np.maximum(far, np.abs(centres[:, 0] - mx) + np.abs(centres[:, 1] - my))
        worst_by_cell = np.minimum(worst_by_cell, far)
    uncovered = int((worst_by_cell > reach).sum())

    # TCL
    with open(args.tcl, "w") as channel:
        channel.write("# generated by flow/spare_plan.py from " + args.def_path + "\n")
        for tag, gx, gy, label, members, ties in groups:
            for name, master, x, y, orient in members + ties:
                channel.write(f"spare_cell {name} {master} {x} {y} {orient}\n")
            # The flops take the low tie; the other members, west to east,
            # fill it to half the group's inputs and the high tie takes the
            # rest.
            total = sum(len(inputs[master]) for _, master, _, _, _ in members)
            low, high = ties
            taken = sum(len(inputs[master]) for _, master, _, _, _ in members if master in HELD_LOW)
            for name, master, x, y, orient in sorted(members, key=lambda entry: (entry[1] not in HELD_LOW, entry[2], entry[3])):
                if master in HELD_LOW:
                    tie = low
                elif taken < total // 2:
                    tie = low
                    taken += len(inputs[master])
                else:
                    tie = high
                pins = " ".join(inputs[master])
                channel.write(f"spare_tie {name} {tie[0]} {{{pins}}}\n")

    # REPORT
    area_cells = sum(sizes[master][0] * sizes[master][1] * count for master, count in GROUP_MIX)
    area_ties = sum(sizes[master][0] * sizes[master][1] for master in GROUP_TIES)
    per_group = sum(count for _, count in GROUP_MIX)
    with open(args.report, "w") as channel:
        channel.write(f"groups {len(groups)}\n")
        channel.write(f"spare cells {per_group * len(groups)} ({per_group} a group)\n")
        channel.write(f"tie cells {TIES_PER_GROUP * len(groups)} ({TIES_PER_GROUP} a group)\n")
        channel.write(f"cells added {(per_group + TIES_PER_GROUP) * len(groups)}\n")
        channel.write(f"area um2 {(area_cells + area_ties) * len(groups):.1f} ({area_cells + area_ties:.1f} a group)\n")
        channel.write(f"grid radius um {args.radius}, points {2 * args.radius} um apart in x, rows {args.radius} um apart\n")
        channel.write(f"grid points without a standard cell within the radius, left out {dropped}\n")
        channel.write(f"standard cells {len(cells)}, beyond {args.reach} um of a whole group {uncovered}\n")
        channel.write(f"worst distance to a whole group um {worst_by_cell.max() / units:.1f}\n")
        if args.domain:
            # Nearest spare flop to each register of the domain.
            pattern = re.compile(args.domain[0])
            flops = np.array([[x + sizes[master][0] * units / 2, y + sizes[master][1] * units / 2]
                              for _, _, _, _, members, _ in groups
                              for _, master, x, y, _ in members if master in HELD_LOW])
            nearest = [float((np.abs(flops[:, 0] - cx) + np.abs(flops[:, 1] - cy)).min())
                       for name, cx, cy in cells if pattern.match(name)]
            channel.write(f"{args.domain[1]} registers {len(nearest)}, nearest spare flop at most "
                          f"{max(nearest) / units:.1f} um, median {float(np.median(nearest)) / units:.1f} um\n")
        for index in np.flatnonzero(worst_by_cell > reach):
            name, cx, cy = cells[index]
            channel.write(f"beyond reach: {name} at {cx / units:.1f} {cy / units:.1f}, {worst_by_cell[index] / units:.1f} um\n")
        for tag, gx, gy, label, members, ties in groups:
            xs = [x for _, _, x, _, _ in members + ties]
            ys = [y for _, _, _, y, _ in members + ties]
            spread = max(max(xs) - min(xs), max(ys) - min(ys)) / units
            cx = (min(xs) + max(xs)) / 2
            cy = (min(ys) + max(ys)) / 2
            channel.write(f"{tag} point {gx / units:.1f} {gy / units:.1f} ({label}) centre {cx / units:.1f} {cy / units:.1f}"
                          f" spread {spread:.1f} um\n")
    print(open(args.report).read().split("spare_g")[0], end="")
    return 1 if uncovered else 0


if __name__ == "__main__":
    sys.exit(main())
