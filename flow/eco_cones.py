"""Cones of a functional ECO, from the base and the patched synthesized netlists.

Both netlists are simulated on the same random patterns, with register and
macro outputs, clock gate outputs and ports as inputs of their own, named
alike in both. A net's values over all patterns are its signature. A
register, clock gate, macro input or output port whose input signature
differs from the base, or that is new, is a changed endpoint. Its fan-in
cone is copied from the patched netlist up to the first nets whose
signatures the base has too, which are reused as they stand. Signatures are
only evidence: the formal equivalence of the ECO's netlist with the patched
synthesis is what proves the result.

Random bits almost never hit an address decode, so in half of the patterns
a bus takes a small value or its complement instead, each bus on its own.
"""

import argparse
import random
import re
import sys
import zlib
from collections import defaultdict

SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable", "clock_gating_integrated_cell")


# LIBERTY
def read_liberty(path, cells):
    """Adds each cell's pin directions, and whether it holds state, to cells."""
    text = open(path).read()
    position = 0
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        if match.start() < position:
            continue
        name = match.group(1)
        depth = 0
        index = match.end() - 1
        while True:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = text[match.end():index]
        position = index
        pins = {}
        functions = {}
        starts = [pin for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body)]
        for number, pin in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(body)
            segment = body[pin.end():end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
            if direction:
                pins[pin.group(2)] = direction.group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
            if function:
                functions[pin.group(2)] = function.group(1)
        sequential = any(re.search(r"\b%s\s*\(" % group, body) for group in SEQUENTIAL_GROUPS)
        cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}


# NETLIST
def clean(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, flags=re.M):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = clean(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", flags=re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(,|$)", body, flags=re.S):
            pin, value = connection.group(1), connection.group(2).strip()
            if value.startswith("{"):
                bits = [clean(bit) for bit in value.strip("{} \n").split(",")]
                width = len(bits)
                for position, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, width - 1 - position)] = bit
            elif value:
                pins[pin] = clean(value)
        instances[name] = (cell, pins)
    return ports, instances


def function(cell):
    """A cell's name without its drive strength."""
    return re.sub(r"_\d+$", "", cell)


def read_instance_names(path):
    text = open(path).read()
    return [clean(match.group(1)) for match in
            re.finditer(r"^\s*[\w$]+\s+(\\\S+|[\w$\[\]]+)\s*\(", text, flags=re.M)]


def bus_base(pin):
    return pin.split("[")[0]


class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signatures = {}
        self.levels = {}

    def direction(self, cell, pin):
        info = self.cells.get(cell)
        if info is None:
            raise SystemExit("eco cones: cell %s is in no Liberty file" % cell)
        pins = info["pins"]
        if pin in pins:
            return pins[pin]
        if bus_base(pin) in pins:
            return pins[bus_base(pin)]
        raise SystemExit("eco cones: cell %s has no pin %s" % (cell, pin))

    def is_boundary(self, cell):
        info = self.cells[cell]
        return info["sequential"] or cell.startswith("RM_") or cell.startswith("sg13g2_tie")

    def inputs(self, cell, pins):
        return sorted(pin for pin in pins if self.direction(cell, pin) != "output")

    def kind(self, net):
        """How a net is driven: a port, a boundary cell's pin, a gate or nothing."""
        driver = self.driver.get(net)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return "port"
        cell = self.instances[driver[0]][0]
        if cell.startswith("sg13g2_tie"):
            return "tie"
        return "boundary" if self.is_boundary(cell) else "gate"

    def signature(self, net, patterns):
        """The net's values over all patterns, as one integer."""
        stack = [net]
        values = self.signatures
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            kind = self.kind(current)
            driver = self.driver.get(current)
            if kind == "undriven":
                values[current] = 0
            elif kind == "port":
                values[current] = patterns.leaf(current)
            elif kind == "tie":
                values[current] = patterns.mask if "tiehi" in self.instances[driver[0]][0] else 0
            elif kind == "boundary":
                values[current] = patterns.leaf("%s/%s" % driver)
            else:
                cell, pins = self.instances[driver[0]]
                missing = [pins[pin] for pin in self.inputs(cell, pins) if pins[pin] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                operands = {pin: values[pins[pin]] for pin in self.inputs(cell, pins)}
                values[current] = patterns.evaluate(self.cells[cell]["functions"][driver[1]], operands)
                self.levels[current] = 1 + max([self.levels.get(pins[pin], 0) for pin in self.inputs(cell, pins)] or [0])
            stack.pop()
        return values[net]


class Patterns:
    """Random values for the leaves, by name, the same for both netlists."""

    def __init__(self, count):
        self.count = count
        self.mask = (1 << count) - 1
        self.groups = {}
        self.compiled = {}

    def leaf(self, name):
        match = re.match(r"^(.*?)\[(\d+)\](.*)$", name)
        if match:
            group, bit = match.group(1) + "[]" + match.group(3), int(match.group(2))
        else:
            group, bit = name, 0
        if group not in self.groups:
            generator = random.Random(zlib.crc32(group.encode()))
            words = []
            for pattern in range(self.count):
                mode = generator.randrange(4)
                if mode == 0:
                    words.append(generator.getrandbits(64))
                elif mode == 1:
                    words.append(generator.randrange(16))
                elif mode == 2:
                    words.append(generator.randrange(64))
                else:
                    words.append(~generator.randrange(64))
            self.groups[group] = words
        bits = "".join("1" if (word >> bit) & 1 else "0" for word in reversed(self.groups[group]))
        return int(bits, 2)

    def evaluate(self, function, operands):
        code = self.compiled.get(function)
        if code is None:
            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
            code = compile(text, function, "eval")
            self.compiled[function] = code
        return eval(code, {}, dict(operands)) & self.mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--final", required=True, help="the base layout's netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--reuse", choices=("nets", "registers"), default="nets",
                        help="reuse any equal base net, or only register outputs and ports")
    parser.add_argument("--least-count", type=int, default=8)
    options = parser.parse_args()

    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    base = Design(*read_netlist(options.base), cells)
    patched = Design(*read_netlist(options.patched), cells)
    patterns = Patterns(options.patterns)

    # ENDPOINTS
    # Every input of a boundary cell and every output port of the patched
    # netlist, against the same pin of the base.
    changed = []
    new_cells = []
    clock_pins = {}
    for name in sorted(patched.instances):
        cell, pins = patched.instances[name]
        if not patched.is_boundary(cell) or cell.startswith("sg13g2_tie"):
            continue
        in_base = name in base.instances
        if in_base and function(base.instances[name][0]) != function(cell):
            raise SystemExit("eco cones: %s is %s in the base and %s patched" % (name, base.instances[name][0], cell))
        if not in_base:
            new_cells.append(name)
        for pin in patched.inputs(cell, pins):
            net = pins[pin]
            if pin in ("CLK", "A_CLK"):
                if not in_base or base.instances[name][1].get(pin) is None:
                    clock_pins[(name, pin)] = patched.driver.get(net)
                elif patched.signature(net, patterns) != base.signature(base.instances[name][1][pin], patterns):
                    raise SystemExit("eco cones: the clock of %s changed; clock changes are not handled" % name)
                continue
            if in_base and pin in base.instances[name][1]:
                if patched.signature(net, patterns) == base.signature(base.instances[name][1][pin], patterns):
                    continue
            changed.append((name, pin, net))
    for port, direction in sorted(patched.ports.items()):
        if direction != "output":
            continue
        if port not in base.ports:
            raise SystemExit("eco cones: port %s is new; port changes are not handled" % port)
        if patched.signature(port, patterns) != base.signature(port, patterns):
            changed.append(("port", port, port))

    # BASE NETS BY SIGNATURE
    # Only nets driven by a boundary cell, a gate or a port can be reused,
    # and only where the patterns set them both ways often enough to tell
    # them apart.
    def telling(value):
        ones = bin(value).count("1")
        return min(ones, options.patterns - ones) >= options.least_count

    # Repair in the base layout removed or replaced some synthesized gates,
    # so a net counts only where its driver is still in the layout.
    placed = set(name.replace("\\", "") for name in read_instance_names(options.final))
    reusable = {}
    for net in sorted(base.driver):
        kind = base.kind(net)
        if kind in ("tie", "undriven"):
            continue
        driver = base.driver[net]
        if driver[0] != "port" and driver[0].replace("\\", "") not in placed:
            continue
        if options.reuse == "registers" and kind == "gate":
            continue
        value = base.signature(net, patterns)
        if not telling(value):
            continue
        # Of several nets with equal values the shallowest is taken: a rare
        # case that the patterns miss hides more easily in a deep cone.
        known = reusable.get(value)
        if known is None or base.levels.get(net, 0) < base.levels.get(known, 0):
            reusable[value] = net

    # CONES
    gates = []
    made = {}

    def base_reference(found):
        base_driver = base.driver[found]
        if base_driver[0] == "port":
            return ("port", found)
        return ("base", base_driver[0], base_driver[1], found)

    def reference(net):
        """The ECO's name for a patched net: a base net, a new register's pin or a new net."""
        if net in made:
            return made[net]
        kind = patched.kind(net)
        driver = patched.driver.get(net)
        value = patched.signature(net, patterns)
        if kind == "undriven":
            raise SystemExit("eco cones: patched net %s has no driver" % net)
        if kind == "boundary" and driver[0] in base.instances:
            # Registers, clock gates and macros are taken by name: equal
            # values over the patterns are no proof for a single bit.
            if driver[0].replace("\\", "") not in placed:
                raise SystemExit("eco cones: register %s is not in the base layout" % driver[0])
            result = ("base", driver[0], driver[1], net)
        elif kind == "port":
            result = ("port", net)
        elif kind == "gate" and value in reusable:
            result = base_reference(reusable[value])
        elif kind == "gate" and value ^ patterns.mask in reusable:
            # The base has the complement: one inverter serves.
            result = ("new_net", "eco_net_%d" % len(made))
            made[net] = result
            gates.append(("eco_gate_%d" % len(gates), "sg13g2_inv_1",
                          [("A", base_reference(reusable[value ^ patterns.mask])), ("Y", result)], "inverter"))
            return result
        elif kind == "boundary":
            if driver[0] in base.instances:
                if driver[0].replace("\\", "") not in placed:
                    raise SystemExit("eco cones: register %s is not in the base layout" % driver[0])
                result = ("base", driver[0], driver[1], net)
            else:
                result = ("new_cell", driver[0], driver[1])
        elif kind == "port":
            result = ("port", net)
        else:
            cell, pins = patched.instances[driver[0]]
            result = ("new_net", "eco_net_%d" % len(made))
            made[net] = result
            connections = [(pin, reference(pins[pin])) for pin in patched.inputs(cell, pins)]
            connections.append((driver[1], result))
            gates.append(("eco_gate_%d" % len(gates), cell, connections, driver[0]))
            return result
        made[net] = result
        return result

    sys.setrecursionlimit(100000)
    endpoints = [(name, pin, reference(net)) for name, pin, net in changed]
    clocks = []
    for (name, pin), driver in sorted(clock_pins.items()):
        if driver is None:
            raise SystemExit("eco cones: the clock pin %s/%s of a new cell has no driver" % (name, pin))
        if driver[0] == "port":
            clocks.append((name, pin, "port", driver[1], ""))
        else:
            clocks.append((name, pin, "cell", driver[0], driver[1]))

    # OUTPUT
    def tcl(value):
        return "{%s}" % value

    def reference_text(ref):
        return "{%s}" % " ".join(tcl(part) for part in ref)

    with open(options.out, "w") as out:
        out.write("# generated by flow/eco_cones.py from %s and %s\n" % (options.base, options.patched))
        for name in new_cells:
            out.write("new_cell %s %s\n" % (tcl(name), patched.instances[name][0]))
        for name, cell, connections, origin in gates:
            out.write("new_gate %s %s %s {%s}\n" % (name, cell, tcl(origin),
                      " ".join("{%s %s}" % (pin, reference_text(ref)) for pin, ref in connections)))
        for name, pin, ref in endpoints:
            out.write("endpoint %s %s %s\n" % (tcl(name), pin, reference_text(ref)))
        for name, pin, kind, source, source_pin in clocks:
            out.write("clock %s %s %s %s %s\n" % (tcl(name), pin, kind, tcl(source), tcl(source_pin)))

    registers = sum(1 for name in new_cells if not patched.instances[name][0].endswith("slgcp_1"))
    print("eco cones: %d new cells (%d registers), %d changed endpoints, %d gates copied, %d nets reused"
          % (len(new_cells), registers, len(endpoints), len(gates),
             sum(1 for ref in made.values() if ref[0] in ("base", "port"))))
    for name, pin, ref in endpoints:
        print("endpoint %s/%s" % (name, pin))


if __name__ == "__main__":
    main()
