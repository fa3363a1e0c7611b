"""Writes the synthesized netlist of a release with the register port mend:
request_released loads !accept & (!reg_req | request_released), through an
inverter and an a21oi, as the mend stage wires two spares in the layout."""

import re
import sys


def connection(instance_text, pin):
    match = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", instance_text)
    if not match:
        sys.exit(f"mend_netlist: no pin {pin} in {instance_text.split()[1]}")
    # An escaped name ends at white space, so it keeps one before the bracket.
    net = match.group(1)
    return net + " " if net.startswith("\\") else net


def instance(text, pattern):
    found = [match for match in re.finditer(r"^\s*(\S+)\s+(" + pattern + r")\s*\((.*?)\);", text, re.M | re.S)]
    if len(found) != 1:
        sys.exit(f"mend_netlist: {len(found)} instances match {pattern}")
    return found[0]


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    flop = instance(text, r"\\u_reg_port\.request_released\$\S*")
    gate = instance(text, r"\\u_reg_port\.u_cg_hold\.u_icg")
    flag = connection(flop.group(0), "Q")
    old_next = connection(flop.group(0), "D")
    accept = connection(gate.group(0), "GATE")
    for name in ("mend_released_n", "mend_released_next", "mend_released_inv", "mend_released_a21oi"):
        if re.search(r"\b" + name + r"\b", text):
            sys.exit(f"mend_netlist: {name} is in the netlist already")

    # The flag's next value comes from the new gates.
    flop_text = flop.group(0)
    mended_flop = re.sub(r"\.D\(\s*" + re.escape(old_next) + r"\s*\)", ".D(mend_released_next)", flop_text, count=1)
    if mended_flop == flop_text:
        sys.exit("mend_netlist: the flag's D pin did not change")
    text = text.replace(flop_text, mended_flop, 1)

    # The new nets are declared ahead of their first use, the flop's D pin.
    wires = "  wire mend_released_n;\n  wire mend_released_next;\n"
    cells = (
        f"  sg13g2_inv_1 mend_released_inv (\n"
        f"    .A({flag}),\n"
        f"    .Y(mend_released_n)\n"
        f"  );\n"
        f"  sg13g2_a21oi_1 mend_released_a21oi (\n"
        f"    .A1(reg_req),\n"
        f"    .A2(mend_released_n),\n"
        f"    .B1({accept}),\n"
        f"    .Y(mend_released_next)\n"
        f"  );\n"
    )
    start = re.search(r"\bmodule\s+stroke_gen\b", text).start()
    header_end = text.index(";", start) + 1
    text = text[:header_end] + "\n" + wires + text[header_end:]
    end = text.index("endmodule", start)
    text = text[:end] + cells + text[end:]
    open(target, "w").write(text)
    print(f"mend_netlist: request_released D from {old_next} to mend_released_next, "
          f"flag {flag}, accept {accept}")


if __name__ == "__main__":
    main()
