"""Places groups of spare cells on a staggered grid over the standard-cell
area of a placed layout, in the free sites between the placed cells."""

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
GROUP_ROWS = 4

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
    section = None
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
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            section = None
        elif section == "components" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--radius", type=float, required=True, help="grid radius in um (Manhattan)")
    parser.add_argument("--reach", type=float, required=True, help="reach of a group in um (Manhattan)")
    parser.add_argument("--extra-group", nargs=2, action="append", default=[], metavar=("PATTERN", "LABEL"),
                        help="one more group at the densest cluster of the cells that match PATTERN")
    parser.add_argument("--cluster", type=float, default=60.0,
                        help="radius in um (Manhattan) of the cluster that places an extra group")
    parser.add_argument("--fill-limit", type=int, default=20,
                        help="most groups added for cells that the grid leaves beyond the reach")
    parser.add_argument("--domain", nargs=2, metavar=("PATTERN", "LABEL"),
                        help="registers of a clock domain whose distance to the nearest spare flop is reported")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, inputs = parse_lef(args.lef)
    units, rows, components = parse_def(args.def_path)
    site = 480

    # PLACED CELLS
    row_by_y = {}
    for x, y, orient, count, step in rows:
        row_by_y.setdefault(y, []).append((x, x + count * step, orient))
    row_ys = sorted(row_by_y)
    row_height = round(3.78 * units)
    cells = []
    for name, master, x, y, orient in components:
        if master.startswith("RM_") or FILL_PATTERN.match(master):
            continue
        width, height = sizes[master]
        cells.append((name, x + width * units / 2, y + height * units / 2))
    centres = np.array([[cx, cy] for _, cx, cy in cells])

    # PACKING
    # A group is laid out as a compact block of GROUP_ROWS rows around the
    # standard cell nearest its point, over the cells already there. The
    # detailed placement that follows moves the spares and their neighbours
    # into legal sites, which keeps the group together far better than a
    # search for free gaps, one member at a time, in the dense datapath.
    def pack(masters, gx, gy):
        nearest = int((np.abs(centres[:, 0] - gx) + np.abs(centres[:, 1] - gy)).argmin())
        ax, ay = centres[nearest]
        widths = [round(sizes[master][0] * units) for master in masters]
        row_width = sum(widths) / GROUP_ROWS
        base = min(range(len(row_ys)), key=lambda index: abs(row_ys[index] + row_height / 2 - ay))
        offsets = [0, 1, -1, 2, -2, 3, -3]
        places = []
        row = 0
        x = None
        for master, width in zip(masters, widths):
            if x is None or x + width - start > row_width + site:
                index = min(max(base + offsets[row], 0), len(row_ys) - 1)
                y = row_ys[index]
                origin, _, orient = min(row_by_y[y], key=lambda segment: 0 if segment[0] <= ax < segment[1]
                                        else min(abs(segment[0] - ax), abs(segment[1] - ax)))
                start = origin + int(round((ax - row_width / 2 - origin) / site)) * site
                x = start
                row += 1
            places.append((x, y, orient))
            x += width
        return places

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
    # The grid is centred on the core, rows and columns alike.
    row_count = int(np.ceil((core_y1 - core_y0) / radius)) + 1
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

    # EXTRA GROUPS
    # A unit's registers can stand in more than one cluster, so an extra
    # group goes to the centre of the matching cells around the one with the
    # most matching neighbours, not to the mean of them all.
    cluster = args.cluster * units
    for expression, label in args.extra_group:
        pattern = re.compile(expression)
        selected = np.array([[cx, cy] for name, cx, cy in cells if pattern.match(name)])
        if not len(selected):
            sys.exit(f"spare_plan: no cell matches {expression}")
        distances = (np.abs(selected[:, 0, None] - selected[None, :, 0])
                     + np.abs(selected[:, 1, None] - selected[None, :, 1]))
        densest = int((distances <= cluster).sum(axis=1).argmax())
        members = selected[distances[densest] <= cluster]
        points.append((float(members[:, 0].mean()), float(members[:, 1].mean()),
                       f"{label}, {len(members)} of {len(selected)} cells"))

    # COVERAGE
    # A standard cell is served by a group when every member of the group
    # lies within the reach of its centre.
    masters = [master for master, count in GROUP_MIX for _ in range(count)] + GROUP_TIES

    def farthest(places):
        far = np.zeros(len(centres))
        for master, (x, y, orient) in zip(masters, places):
            mx = x + sizes[master][0] * units / 2
            my = y + sizes[master][1] * units / 2
            far = np.maximum(far, np.abs(centres[:, 0] - mx) + np.abs(centres[:, 1] - my))
        return far

    planned = [(gx, gy, label, pack(masters, gx, gy)) for gx, gy, label in points]
    worst_by_cell = np.full(len(centres), np.inf)
    for gx, gy, label, places in planned:
        worst_by_cell = np.minimum(worst_by_cell, farthest(places))

    # Where the grid's groups leave cells beyond the reach (beside the
    # SRAMs and in the gaps of the south row, where a point's group lands
    # off its point), a group goes to the farthest such cell, until none
    # is left.
    filled = 0
    while (worst_by_cell > reach).any() and filled < args.fill_limit:
        index = int(worst_by_cell.argmax())
        name, cx, cy = cells[index]
        places = pack(masters, cx, cy)
        planned.append((cx, cy, f"reach of {name}", places))
        worst_by_cell = np.minimum(worst_by_cell, farthest(places))
        filled += 1
    uncovered = int((worst_by_cell > reach).sum())

    # GROUPS
    digits = max(2, len(str(len(planned) - 1)))
    groups = []
    for number, (gx, gy, label, places) in enumerate(sorted(planned, key=lambda entry: (entry[1], entry[0]))):
        tag = f"{PREFIX}_g{number:0{digits}d}"
        members = []
        ties = []
        for index, (master, (x, y, orient)) in enumerate(zip(masters, places)):
            if index < len(masters) - len(GROUP_TIES):
                members.append((f"{tag}_{index:02d}_{master[len('sg13g2_'):]}", master, x, y, orient))
            else:
                tie = index - (len(masters) - len(GROUP_TIES))
                ties.append((f"{tag}_t{tie}_{master[len('sg13g2_'):]}", master, x, y, orient))
        groups.append((tag, gx, gy, label, members, ties))

    # TCL
    with open(args.tcl, "w") as channel:
        channel.write("# generated by flow/spare_plan_v2.py from " + args.def_path + "\n")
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
        channel.write(f"groups added for the reach {filled}\n")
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
