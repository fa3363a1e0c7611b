import argparse
import ast
import os
import re
import sys
from collections import Counter

import numpy as np

CHECK = "spare_cells"
LIBRARY_PREFIX = "sg13g2_"
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP")
SPARE_NAME = re.compile(r"^(spare_g\d+)_(\d\d)_(\w+)$")
TIE_NAME = re.compile(r"^(spare_g\d+)_t(\d)_(\w+)$")
TIE_NET_NAME = re.compile(r"^(spare_g\d+)_t(\d)_net$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DETAIL_LINES = 12


def finish(passed, figure, details=(), report=()):
    for line in report:
        print(line)
    for line in details[:DETAIL_LINES]:
        print(line)
    if len(details) > DETAIL_LINES:
        print(f"... and {len(details) - DETAIL_LINES} more")
    print(f"CHECK {CHECK} {'PASS' if passed else 'FAIL'} {figure}", flush=True)
    sys.exit(0 if passed else 1)


def read_plan(path):
    """GROUP_MIX and GROUP_TIES as the plan script assigns them, read
    without running it."""
    values = {}
    tree = ast.parse(open(path).read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id in ("GROUP_MIX", "GROUP_TIES"):
                values[node.targets[0].id] = ast.literal_eval(node.value)
    if "GROUP_MIX" not in values or "GROUP_TIES" not in values:
        raise ValueError(f"no GROUP_MIX or GROUP_TIES in {path}")
    mix = Counter()
    for master, count in values["GROUP_MIX"]:
        mix[master] += count
    return mix, Counter(values["GROUP_TIES"])


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": (), "size": None, "inputs": set(), "outputs": set()}
                masters[words[1]] = macro
                macro_name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = tuple(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        macro["inputs" if pin["direction"] == "INPUT" else "outputs"].add(pin["name"])
                    pin = None
                elif words[1] == macro_name:
                    macro = None
    return masters


def read_used(path):
    names = []
    for line in open(path):
        name = line.split("#")[0].strip()
        if name and name not in names:
            names.append(name)
    return names


def nearest_distance(centres, points):
    """Manhattan distance from each centre to the nearest point, in blocks
    of centres to bound the memory."""
    best = np.full(len(centres), np.inf)
    if not len(points):
        return best
    for start in range(0, len(centres), 4096):
        block = centres[start:start + 4096]
        best[start:start + 4096] = (np.abs(block[:, None, 0] - points[None, :, 0])
                                    + np.abs(block[:, None, 1] - points[None, :, 1])).min(axis=1)
    return best


def read_def(path):
    units = None
    components = []
    nets = {}
    sections = set()
    section = None
    statement = ""
    net = None
    in_connections = False
    for line in open(path):
        if line.startswith("#"):
            continue
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            sections.add(section)
            section = None
            continue

        if section == "COMPONENTS":
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parts = statement.split()
                if parts and parts[0] == "-":
                    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        components.append((parts[1], parts[2], int(match.group(2)), int(match.group(3)),
                                           match.group(4)))
                    else:
                        components.append((parts[1], parts[2], None, None, None))
                statement = ""
            continue

        # Connections of a net come before its first '+'; routing is skipped.
        if words[0] == "-":
            net = words[1]
            nets[net] = []
            in_connections = True
            line = line.strip()[1:].strip()[len(net):]
        if in_connections:
            text = line.split("+")[0].split(";")[0]
            nets[net].extend(CONNECTION.findall(text))
            if "+" in line or ";" in line:
                in_connections = False
    return units, components, nets, sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True, help="plan script that holds GROUP_MIX")
    parser.add_argument("--reach", type=float, required=True, help="reach of a whole group in um (Manhattan)")
    parser.add_argument("--used", metavar="FILE", help="spares that a metal-only change uses, one instance a line")
    args = parser.parse_args()

    for path in [args.def_path, args.plan] + args.lef + ([args.used] if args.used is not None else []):
        if not os.path.isfile(path):
            finish(False, f"cannot run: missing {path}")
    try:
        mix, tie_mix = read_plan(args.plan)
        masters = read_lef(args.lef)
        units, components, nets, sections = read_def(args.def_path)
        listed = read_used(args.used) if args.used is not None else []
    except (OSError, ValueError, SyntaxError, IndexError) as error:
        finish(False, f"cannot run: {error}")
    if args.used is not None and not listed:
        finish(False, f"cannot run: {args.used} names no spare")
    name = os.path.basename(args.def_path)
    if units is None or sections != {"COMPONENTS", "NETS"}:
        finish(False, f"cannot run: {name} lacks UNITS, COMPONENTS or NETS")
    unknown = sorted({master for _, master, _, _, _ in components if master not in masters})
    if unknown:
        finish(False, f"cannot run: {len(unknown)} masters of {name} not in the LEFs ({', '.join(unknown[:3])})")

    misses = []

    # SPARES AND TIES BY GROUP
    groups = {}
    cells = []
    spare_centres = {}
    for instance, master, x, y, orient in components:
        macro = masters[master]
        centre = None
        if x is not None:
            width, height = macro["size"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            centre = (x + width * units / 2, y + height * units / 2)
        spare = SPARE_NAME.match(instance)
        tie = TIE_NAME.match(instance)
        if spare or tie:
            match = spare or tie
            group = groups.setdefault(match.group(1), {"spares": {}, "ties": {}, "centres": [], "whole": True})
            group["spares" if spare else "ties"][instance] = master
            if centre is None:
                misses.append(f"{instance}: not placed")
                group["whole"] = False
            else:
                group["centres"].append(centre)
                if spare:
                    spare_centres[instance] = centre
            if master != LIBRARY_PREFIX + match.group(3):
                misses.append(f"{instance}: master {master} does not match its name")
                group["whole"] = False
            if tie and master not in TIE_MASTERS:
                misses.append(f"{instance}: {master} is not a tie cell")
                group["whole"] = False
        elif instance.startswith("spare_g"):
            misses.append(f"{instance}: name outside the spare pattern")
        elif macro["class"][:1] == ("CORE",) and not set(macro["class"][1:]) & set(PHYSICAL_CLASSES):
            if centre is None:
                misses.append(f"{instance}: not placed")
            else:
                cells.append((instance, centre))
    if not groups:
        finish(False, f"no spare cell in {name}")
    if not cells:
        finish(False, f"cannot run: no placed standard cell in {name}")

    # GROUP MIX
    for tag in sorted(groups):
        group = groups[tag]
        found = Counter(group["spares"].values())
        missing = mix - found
        extra = found - mix
        if missing or extra:
            text = ", ".join([f"{count} {master} missing" for master, count in sorted(missing.items())]
                             + [f"{count} {master} extra" for master, count in sorted(extra.items())])
            misses.append(f"{tag}: mix off the plan ({text})")
            group["whole"] = False
        ties = Counter(group["ties"].values())
        if ties != tie_mix:
            misses.append(f"{tag}: ties {' '.join(sorted(ties.elements()))}, planned {' '.join(sorted(tie_mix.elements()))}")
            group["whole"] = False
    faults = len(misses)

    # TIE NETS
    # Each tie net carries the output of its own tie and otherwise only pins
    # of spares of the same group. Spare pins themselves are judged below.
    spare_group = {}
    tie_group = {}
    for tag, group in groups.items():
        spare_group.update((instance, tag) for instance in group["spares"])
        tie_group.update((instance, tag) for instance in group["ties"])
    pin_net = {}
    tie_nets = 0
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spare_group or instance in tie_group:
                pin_net.setdefault((instance, pin), []).append(net)
        net_match = TIE_NET_NAME.match(net)
        drivers = [instance for instance, pin in connections
                   if instance in tie_group and pin in masters[groups[tie_group[instance]]["ties"][instance]]["outputs"]]
        if net_match is None:
            for instance in drivers:
                misses.append(f"{instance}: drives {net}, not a tie net")
            continue
        tie_nets += 1
        problems = []
        if len(drivers) != 1 or not drivers[0].startswith(f"{net_match.group(1)}_t{net_match.group(2)}_"):
            problems.append(f"driven by {' '.join(drivers) or 'no tie'}")
        for instance, pin in connections:
            if instance not in drivers and spare_group.get(instance) != net_match.group(1):
                problems.append(f"reaches {instance} {pin}")
        if problems:
            misses.append(f"net {net}: " + ", ".join(problems[:3]) + (" ..." if len(problems) > 3 else ""))

    # SPARE PINS
    # A spare that the change uses is exempt from the tie and open rules, but
    # it must no longer be as released, and must have every input and at
    # least one output connected.
    used = set(listed)
    used_report = []
    used_misses = []
    for instance, tag in sorted(spare_group.items()):
        macro = masters[groups[tag]["spares"][instance]]
        if instance in used:
            released = True
            connections = []
            for pin in sorted(macro["inputs"]) + sorted(macro["outputs"]):
                on = pin_net.get((instance, pin), [])
                connections.append(f"{pin} {' '.join(on) or 'open'}")
                if pin not in macro["inputs"]:
                    released = released and not on
                    continue
                if not on:
                    used_misses.append(f"{instance} {pin}: input open")
                if len(on) != 1 or TIE_NET_NAME.match(on[0]) is None or TIE_NET_NAME.match(on[0]).group(1) != tag:
                    released = False
            if released:
                used_misses.append(f"{instance}: listed as used, but its inputs are on the ties of {tag} "
                                   f"and its outputs open")
            elif not any((instance, pin) in pin_net for pin in macro["outputs"]):
                used_misses.append(f"{instance}: listed as used, but its outputs are open")
            used_report.append(f"used spare {instance}: {SPARE_NAME.match(instance).group(3)} of {tag}; "
                               + ", ".join(connections))
            continue
        for pin in sorted(macro["inputs"]):
            on = pin_net.get((instance, pin), [])
            if not on:
                misses.append(f"{instance} {pin}: input open")
            elif len(on) > 1 or TIE_NET_NAME.match(on[0]) is None or TIE_NET_NAME.match(on[0]).group(1) != tag:
                misses.append(f"{instance} {pin}: input on {' '.join(on)}, not a tie net of {tag}")
        for pin in sorted(macro["outputs"]):
            if (instance, pin) in pin_net:
                misses.append(f"{instance} {pin}: output connected to {' '.join(pin_net[(instance, pin)])}")
    connection_faults = len(misses) - faults
    for instance in listed:
        if instance not in spare_group:
            used_misses.append(f"{instance}: listed as used, but no spare of that name in {name}")
    misses += used_misses

    # A group with a used spare no longer counts as whole for the reach.
    used_groups = {}
    for instance in listed:
        if instance in spare_group:
            used_groups.setdefault(spare_group[instance], []).append(instance)
    for tag in used_groups:
        groups[tag]["whole"] = False

    # COVERAGE
    # The farthest member of a group from a point, in Manhattan distance, is
    # found from the extremes of x+y and x-y over the members, so each whole
    # group costs four numbers.
    reach = args.reach * units
    centres = np.array([centre for _, centre in cells])
    sums = centres[:, 0] + centres[:, 1]
    differences = centres[:, 0] - centres[:, 1]
    best = np.full(len(cells), np.inf)
    nearest = np.full(len(cells), -1)
    whole = sorted(tag for tag, group in groups.items() if group["whole"])
    for index, tag in enumerate(whole):
        members = np.array(groups[tag]["centres"])
        member_sums = members[:, 0] + members[:, 1]
        member_differences = members[:, 0] - members[:, 1]
        farthest = np.maximum.reduce([sums - member_sums.min(), member_sums.max() - sums,
                                      differences - member_differences.min(), member_differences.max() - differences])
        closer = farthest < best
        best[closer] = farthest[closer]
        nearest[closer] = index
    beyond = np.flatnonzero(best > reach + 1e-6)
    if args.used is None:
        for index in beyond[np.argsort(-best[beyond])]:
            instance, (x, y) = cells[index]
            where = f"{best[index] / units:.1f} um from {whole[nearest[index]]}" if nearest[index] >= 0 else "no whole group"
            misses.append(f"{instance} at {x / units:.1f} {y / units:.1f}: {where}")

    # RESULT
    worst = int(np.argmax(best))
    spare_count = sum(len(group["spares"]) for group in groups.values())
    tie_count = sum(len(group["ties"]) for group in groups.values())
    details = [f"{name}: {len(cells)} standard cells, {len(groups)} groups ({len(whole)} whole), "
               f"{spare_count} spares, {tie_count} ties, {tie_nets} tie nets"]
    if nearest[worst] >= 0:
        instance, (x, y) = cells[worst]
        details.append(f"farthest from a whole group: {instance} at {x / units:.1f} {y / units:.1f}, "
                       f"{best[worst] / units:.1f} um from {whole[nearest[worst]]}")
    distance = f"{best[worst] / units:.1f} um" if np.isfinite(best[worst]) else "none"
    if args.used is None:
        details += misses
        if len(whole) == len(groups) and spare_count == len(groups) * sum(mix.values()):
            counted = f"{len(groups)} groups of {sum(mix.values())} spares and {sum(tie_mix.values())} ties"
        else:
            counted = f"{len(groups)} groups ({len(whole)} whole), {spare_count} spares and {tie_count} ties"
        figure = f"{counted}, worst distance to a whole group {distance} (at most {args.reach:g}), {len(misses)} misses"
        if misses:
            figure += (f" ({len(beyond)} cells beyond reach, {faults} in group makeup, "
                       f"{connection_faults} in tie nets and pins)")
        finish(not misses, figure, details)

    # REACH BY KIND
    # With a change on the spares, the reach of a whole group and of each
    # kind is reported and not judged: the change has taken the spares it
    # needed, and the next one looks for the nearest unused spare of each kind.
    report = details + used_report
    for tag in sorted(used_groups):
        kinds = [SPARE_NAME.match(instance).group(3) for instance in sorted(used_groups[tag])]
        report.append(f"group {tag}: {len(kinds)} of {len(groups[tag]['spares'])} spares used ({', '.join(kinds)})")
    report.append(f"whole groups without a used spare: {len(beyond)} standard cells beyond {args.reach:g} um, "
                  f"worst {distance}")
    spare_kinds = {}
    for instance, tag in spare_group.items():
        spare_kinds.setdefault(SPARE_NAME.match(instance).group(3), []).append(instance)
    used_kinds = sorted({SPARE_NAME.match(instance).group(3) for instance in used if instance in spare_group})
    verdicts = []
    for kind in sorted(spare_kinds):
        everyone = np.array([spare_centres[instance] for instance in spare_kinds[kind] if instance in spare_centres])
        unused = np.array([spare_centres[instance] for instance in spare_kinds[kind]
                           if instance in spare_centres and instance not in used])
        now = nearest_distance(centres, unused)
        before = nearest_distance(centres, everyone)
        far = int(np.argmax(now))
        text = f"{now[far] / units:.1f} um" if np.isfinite(now[far]) else "no unused spare"
        report.append(f"kind {kind}: {len(unused)} of {len(spare_kinds[kind])} unused, worst distance of a standard cell "
                      f"to the nearest unused one {text} ({before.max() / units:.1f} um with every spare)")
        if kind not in used_kinds:
            continue
        missed = int((now > reach + 1e-6).sum())
        if not missed:
            report.append(f"used kind {kind}: the unused {kind} spares still reach every standard cell within "
                          f"{args.reach:g} um (worst {text})")
            verdicts.append(f"{kind} reaches every cell")
        else:
            report.append(f"used kind {kind}: the unused {kind} spares no longer reach every standard cell within "
                          f"{args.reach:g} um: {missed} cells are beyond, the worst {cells[far][0]} at {text}")
            verdicts.append(f"{kind} misses {missed} cells, worst {text}")
    used_count = len(used & set(spare_group))
    figure = (f"{len(groups)} groups, {used_count} used spare{'s' * (used_count != 1)} in {len(used_groups)} "
              f"group{'s' * (len(used_groups) != 1)} (within {args.reach:g} um: {'; '.join(verdicts)}), "
              f"{len(spare_group) - used_count} others as released, "
              f"worst distance to a whole group {distance} (reported), {len(misses)} misses")
    if misses:
        figure += (f" ({faults} in group makeup, {connection_faults} in tie nets and pins, "
                   f"{len(used_misses)} in used spares)")
    finish(not misses, figure, misses, report)


if __name__ == "__main__":
    main()
