"""Power of a layout by group, unit, register bank and clock branch.

Run with the layout tool's Python (openroad -python). It reads the final
DEF, the instance power of sign-off's power check (full load), the instance
power of the own idle-power check (both windows) and sign-off's activity
file, and prints the tables of the floorplan notes' power plan.
"""

import argparse
import collections
import csv
import json
import os
import re
import sys

import odb

KIT = "/opt/pdk/ihp-sg13g2/libs.ref"
SRAMS = os.environ.get("SRAM_MASTERS", "").split() or ["RM_IHPSG13_1P_512x32_c2_bm_bist"]
GATE_MASTERS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE_N"}


def read_layout(def_path):
    db = odb.dbDatabase.create()
    odb.read_lef(db, KIT + "/sg13g2_stdcell/lef/sg13g2_tech.lef")
    odb.read_lef(db, KIT + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    for sram in SRAMS:
        odb.read_lef(db, KIT + f"/sg13g2_sram/lef/{sram}.lef")
    odb.read_def(db.getTech(), def_path)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"power report: no design in {def_path}")
    return block


def is_register(master):
    return bool(re.match(r"sg13g2_(s?df|dll|dlh)", master))


def clean(name):
    return name.replace("\\", "")


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


# CLOCK TREE
# From each clock port through buffers and inverters; a clock gate starts a
# branch of its own. Every cell met on the way is part of the clock network.
class Branch:
    def __init__(self, clock, gate):
        self.clock = clock
        self.gate = gate
        self.cells = collections.Counter()
        self.wire_um = 0.0
        self.sinks = 0
        self.sink_units = collections.Counter()


def trace_clocks(block, ports):
    micron = block.getDbUnitsPerMicron()
    branches = []
    cell_branch = {}

    def walk(net, branch):
        wire = net.getWire()
        if wire is not None:
            branch.wire_um += wire.getLength() / micron
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master in GATE_MASTERS and pin == "CLK":
                sub = Branch(branch.clock, clean(inst.getName()))
                branches.append(sub)
                cell_branch[clean(inst.getName())] = sub
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        walk(out.getNet(), sub)
            elif re.match(r"sg13g2_(buf|inv)_", master):
                branch.cells[master] += 1
                cell_branch[clean(inst.getName())] = branch
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        walk(out.getNet(), branch)
            elif pin in CLOCK_PINS:
                branch.sinks += 1
                branch.sink_units[unit_of(clean(inst.getName()))] += 1

    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"power report: no clock port {port}")
        root = Branch(port, "(root)")
        branches.append(root)
        walk(bterm.getNet(), root)
    return branches, cell_branch


# INSTANCE POWER
def read_tsv(path):
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[clean(row["instance"])] = float(row["total_w"])
    return power


def read_json(path):
    # The timer escapes brackets in names, which JSON does not allow.
    with open(path) as text:
        entries = json.loads(text.read().replace("\\", ""))
    return {entry["name"]: float(entry["total"]) for entry in entries}


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    rates = {}
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                rates[clean(match.group(1))] = float(match.group(2))
    return rates


def bank_of(name):
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff-power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--full", required=True, help="own check's instances_full_typ.json")
    parser.add_argument("--idle", required=True, help="own check's instances_idle_typ.json")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--period-ns", type=float, default=8.70)
    parser.add_argument("--banks", type=int, default=40)
    options = parser.parse_args()

    block = read_layout(options.def_path)
    masters = {clean(inst.getName()): inst.getMaster().getName() for inst in block.getInsts()}
    branches, cell_branch = trace_clocks(block, ["clk_core", "clk_cfg"])
    windows = {
        "full load (sign-off)": read_tsv(options.signoff_power),
        "full load (own check)": read_json(options.full),
        "idle (own check)": read_json(options.idle),
    }
    for title, power in windows.items():
        missing = set(masters) - set(power)
        if missing:
            sys.exit(f"power report: {len(missing)} instances without power in {title}, e.g. {sorted(missing)[0]}")

    def group_of(name):
        master = masters[name]
        if master in SRAMS:
            return "SRAMs"
        if master in GATE_MASTERS or name in cell_branch:
            return "clock network"
        if is_register(master):
            return "registers"
        return "combinational"

    # The clock cells of a branch count to the unit that most of its sinks
    # belong to; the root branches to the clock network itself.
    def report_unit(name):
        branch = cell_branch.get(name)
        if branch is None:
            return unit_of(name)
        if branch.gate == "(root)":
            return f"({branch.clock} root)"
        return branch.sink_units.most_common(1)[0][0] if branch.sink_units else "(no sinks)"

    print("POWER BY GROUP (mW, typical corner)")
    groups = ["clock network", "registers", "combinational", "SRAMs"]
    print(f"{'group':22s}" + "".join(f"{title:>24s}" for title in windows))
    totals = {title: collections.Counter() for title in windows}
    for title, power in windows.items():
        for name, watts in power.items():
            if name in masters:
                totals[title][group_of(name)] += watts
    for group in groups + ["total"]:
        cells = []
        for title in windows:
            value = sum(totals[title].values()) if group == "total" else totals[title][group]
            cells.append(f"{1e3 * value:24.3f}")
        print(f"{group:22s}" + "".join(cells))

    print()
    print("POWER BY UNIT (mW, typical corner; clock cells with the unit of their branch's sinks)")
    units = {title: collections.Counter() for title in windows}
    for title, power in windows.items():
        for name, watts in power.items():
            if name in masters:
                units[title][report_unit(name)] += watts
    ordered = sorted(units["full load (sign-off)"], key=lambda unit: -units["full load (sign-off)"][unit])
    print(f"{'unit':22s}" + "".join(f"{title:>24s}" for title in windows))
    for unit in ordered:
        print(f"{unit:22s}" + "".join(f"{1e3 * units[title][unit]:24.3f}" for title in windows))

    # BANKS
    rates = read_activity(options.activity)
    cycle_hz = 1e9 / options.period_ns
    full = windows["full load (sign-off)"]
    banks = collections.defaultdict(list)
    for name, master in masters.items():
        if is_register(master) and not name.startswith("spare_"):
            clocked = rates.get(name + ".CLK")
            changed = rates.get(name + ".Q")
            if clocked is None or changed is None:
                sys.exit(f"power report: no activity for {name}")
            banks[bank_of(name)].append((clocked / 2 / cycle_hz, changed / cycle_hz, full[name]))
    print()
    print("REGISTER BANKS AT FULL LOAD (clocked: share of cycles with a clock edge;"
          " changes: share of cycles in which the busiest bit changes, a lower bound of the load rate)")
    print(f"{'mW':>7s} {'flops':>6s} {'clocked':>8s} {'changes':>8s}  bank")
    rows = []
    for bank, flops in banks.items():
        rows.append((sum(f[2] for f in flops), bank, len(flops),
                     max(f[0] for f in flops), max(f[1] for f in flops)))
    rows.sort(reverse=True)
    for watts, bank, count, clocked, changes in rows[:options.banks]:
        print(f"{1e3 * watts:7.3f} {count:6d} {clocked:8.3f} {changes:8.3f}  {bank}")
    classes = collections.Counter()
    counts = collections.Counter()
    for watts, bank, count, clocked, changes in rows:
        kind = "gated most cycles" if clocked < 0.5 else ("clocked, loads rarely" if changes < 0.05 else "clocked, busy")
        classes[kind] += watts
        counts[kind] += count
    for kind in ["gated most cycles", "clocked, loads rarely", "clocked, busy"]:
        print(f"{'':7s} {counts[kind]:6d} flops {kind}: {1e3 * classes[kind]:.3f} mW")

    # TREE
    print()
    print("CLOCK TREE BY CLOCK AND BRANCH (cells by drive, wire on the branch's nets, sinks)")
    by_clock = collections.defaultdict(lambda: [collections.Counter(), 0.0, 0, 0])
    for branch in branches:
        total = by_clock[branch.clock]
        total[0].update(branch.cells)
        total[1] += branch.wire_um
        total[2] += branch.sinks
        total[3] += 0 if branch.gate == "(root)" else 1
    for clock, (cells, wire, sinks, gates) in by_clock.items():
        drives = ", ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in sorted(cells.items()))
        print(f"{clock}: {gates} gates, {sum(cells.values())} cells ({drives}), {wire:.0f} um of wire, {sinks} sinks")
    cell_power = collections.defaultdict(lambda: [0.0, 0.0])
    for name, branch in cell_branch.items():
        cell_power[id(branch)][0] += full[name]
        cell_power[id(branch)][1] += windows["idle (own check)"][name]
    by_unit = collections.defaultdict(lambda: [0, collections.Counter(), 0.0, 0, 0.0, 0.0])
    for branch in branches:
        key = (branch.clock, "(root)" if branch.gate == "(root)" else
               (branch.sink_units.most_common(1)[0][0] if branch.sink_units else "(no sinks)"))
        entry = by_unit[key]
        entry[0] += 0 if branch.gate == "(root)" else 1
        entry[1].update(branch.cells)
        entry[2] += branch.wire_um
        entry[3] += branch.sinks
        entry[4] += cell_power[id(branch)][0]
        entry[5] += cell_power[id(branch)][1]
    print("(mW: the branch's gates and clock cells at full load by sign-off and at idle by the own check)")
    print(f"{'clock':9s} {'branches of':22s} {'gates':>5s} {'cells':>6s} {'wire um':>9s} {'sinks':>6s} {'mW full':>8s} {'mW idle':>8s}  drives")
    for (clock, unit), (gates, cells, wire, sinks, full_w, idle_w) in sorted(by_unit.items()):
        drives = ", ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in sorted(cells.items()))
        print(f"{clock:9s} {unit:22s} {gates:5d} {sum(cells.values()):6d} {wire:9.0f} {sinks:6d} "
              f"{1e3 * full_w:8.3f} {1e3 * idle_w:8.3f}  {drives}")


if __name__ == "__main__":
    main()
