"""Sort endpoint slacks (from scripts/endpoint_slack.tcl) into the path
classes of the 150 MHz timing plan, and print each class's worst slack and
failing endpoint count side by side for several layouts."""
import argparse
import re
import sys

# First match wins. Each class is (name, start pattern, end pattern).
CLASSES = [
    ("list SRAM read", r"u_list_fetch\.u_list\d\.u_sram/", r"u_list_fetch\.u_list\d\.read_data"),
    ("font SRAM read", r"u_transform\.u_font\d\.u_sram/", r"u_transform\.u_font\d\.read_data"),
    ("SRAM inputs", r"", r"u_sram/A_"),
    ("setup multiplier", r"u_chord_setup\.g_multiplier", r"u_chord_setup\.g_multiplier"),
    ("into the multiplier", r"", r"u_chord_setup\.g_multiplier"),
    ("divider", r"u_chord_setup\.u_divider|u_chord_setup\.steps_left", r"u_chord_setup\.u_divider"),
    ("divider results", r"u_chord_setup\.u_divider", r"u_chord_setup\."),
    ("steps into chord_setup", r"u_transform\.", r"u_chord_setup\."),
    ("difference stage", r"u_chord_setup\.g_difference", r"u_chord_setup\."),
    ("difference into intensity", r"u_chord_setup\.", r"u_intensity\."),
    ("gain index into chord_lit", r"u_intensity\.(gain_index|magnitude)", r"u_intensity\."),
    ("live set into intensity", r"u_config_regs\.", r"u_intensity\."),
    ("intensity into the shadow set", r"u_intensity\.", r"u_step_engine\."),
    ("chord switch", r"u_step_engine\.", r"u_step_engine\."),
    ("chord stream into the step engine", r"u_chord_setup\.", r"u_step_engine\."),
    ("step engine into the outputs", r"u_step_engine\.", r"u_dac_output\.|^dac_"),
    ("arc unit", r"u_transform\.u_arc", r""),
    ("fetch into the arc unit", r"u_list_fetch\.", r"u_transform\.u_arc"),
    ("font read data", r"u_transform\.u_font\d\.read_data", r""),
    ("font SRAM into transform", r"u_transform\.u_font", r"u_transform\."),
    ("transform decode", r"u_transform\.", r"u_transform\."),
    ("list fetch", r"u_list_fetch\.", r"u_list_fetch\."),
    ("fetch into transform", r"u_list_fetch\.", r"u_transform\."),
    ("host read-back", r"", r"u_reg_bridge\.read_hold"),
    ("register bridge", r"u_reg_bridge\.", r""),
    ("configuration registers", r"u_config_regs\.", r""),
    ("frame control", r"u_frame_ctrl\.", r""),
    ("ports", r"^[a-z_]+(\[\d+\])?$", r""),
    ("other", r"", r""),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def read(path):
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: not slack, start and end")
            slack = float(fields[0])
            name = classify(fields[1], fields[2])
            worst, failing, count = table.get(name, (slack, 0, 0))
            table[name] = (min(worst, slack), failing + (slack < 0), count + 1)
    if not table:
        sys.exit(f"{path}: no endpoints")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="LABEL=endpoint_slack.tsv")
    arguments = parser.parse_args()
    labels = []
    tables = []
    for item in arguments.tables:
        label, _, path = item.partition("=")
        labels.append(label)
        tables.append(read(path))
    names = sorted({name for table in tables for name in table},
                   key=lambda name: min(table.get(name, (9e9,))[0] for table in tables))
    header = f"{'path class':36s}" + "".join(f"  {label:>20s}" for label in labels)
    print(header)
    print("-" * len(header))
    for name in names:
        cells = []
        for table in tables:
            if name in table:
                worst, failing, count = table[name]
                cells.append(f"{worst:+8.3f} {failing:5d}/{count:<5d}")
            else:
                cells.append(f"{'-':>20s}")
        print(f"{name:36s}" + "".join(f"  {cell:>20s}" for cell in cells))
    for label, table in zip(labels, tables):
        worst = min(value[0] for value in table.values())
        failing = sum(value[1] for value in table.values())
        print(f"{label}: worst {worst:+.3f} ns, {failing} failing endpoints")


main()
