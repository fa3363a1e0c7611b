#!/usr/bin/env python3
import argparse
import re
import sys

RESET_CONDITIONS = ("rst", "rst || abort")
LITERAL = re.compile(r"^('[01]|[0-9]+'[sS]?[bdhBDH][0-9a-fA-F_]+|[0-9]+)$")
INTEGER_EXPRESSION = re.compile(r"^[A-Za-z0-9_ +\-*/%()]+$")


class TableError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return [re.sub(r"//.*", "", line).rstrip() for line in text.split("\n")]


def block_words(line):
    return re.findall(r"\b(begin|end)\b", line)


def evaluate(expression, env, where):
    if not INTEGER_EXPRESSION.match(expression):
        raise TableError(f"{where}: cannot evaluate '{expression}'")
    try:
        return int(eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(env)))
    except Exception:
        raise TableError(f"{where}: cannot evaluate '{expression}'")


class Module:
    def __init__(self, name, path, first, lines, parameters):
        self.name = name
        self.path = path
        self.first = first
        self.lines = lines
        self.parameters = parameters


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            lines = strip_comments(handle.read())
        number = 0
        while number < len(lines):
            found = re.match(r"^\s*module\s+(\w+)", lines[number])
            if not found:
                number += 1
                continue
            name = found.group(1)
            parameters = {}
            while not re.search(r"\)\s*;\s*$", lines[number]):
                parameter = re.match(r"^\s*parameter\s+(?:int\s+)?(\w+)\s*=\s*([^,]+?)\s*,?\s*$", lines[number])
                if parameter:
                    parameters[parameter.group(1)] = parameter.group(2)
                number += 1
            body = number + 1
            while not re.match(r"^\s*endmodule\b", lines[number]):
                number += 1
            modules[name] = Module(name, path, body + 1, lines[body:number], parameters)
    return modules


class Reader:
    def __init__(self, modules):
        self.modules = modules
        self.registers = []
        self.values = {}

    def add(self, name, value, where):
        if not LITERAL.match(value):
            raise TableError(f"{where}: reset value '{value}' of {name} is not a constant")
        if name in self.values and self.values[name] != value:
            raise TableError(f"{where}: {name} is reset to {self.values[name]} and to {value}")
        if name not in self.values:
            self.values[name] = value
            self.registers.append(name)

    # Returns the line whose end closes the begin that ends line start.
    def matching_end(self, module, start):
        depth = 1
        for number in range(start + 1, len(module.lines)):
            for word in block_words(module.lines[number]):
                depth += 1 if word == "begin" else -1
                if depth == 0:
                    return number
        raise TableError(f"{module.path}:{module.first + start}: no end for this begin")

    def walk_module(self, module, env, prefix):
        for name, expression in module.parameters.items():
            if name not in env:
                env[name] = evaluate(expression, env, f"{module.path}: parameter {name}")
        self.walk(module, 0, len(module.lines), env, prefix)

    def walk(self, module, start, stop, env, prefix):
        number = start
        while number < stop:
            line = module.lines[number]
            where = f"{module.path}:{module.first + number}"

            # Generate loops
            loop = re.match(r"^\s*for\s*\(\s*genvar\s+(\w+)\s*=\s*(.+?)\s*;\s*\1\s*<\s*(.+?)\s*;\s*\1\+\+\s*\)"
                            r"\s*begin\s*:\s*(\w+)\s*$", line)
            if loop:
                last = self.matching_end(module, number)
                first_value = evaluate(loop.group(2), env, where)
                bound = evaluate(loop.group(3), env, where)
                for value in range(first_value, bound):
                    inner = dict(env)
                    inner[loop.group(1)] = value
                    self.walk(module, number + 1, last, inner, f"{prefix}{loop.group(4)}[{value}].")
                number = last + 1
                continue

            constant = re.match(r"^\s*localparam\s+(?:int\s+)?(\w+)\s*=\s*(.+?)\s*;\s*$", line)
            if constant:
                try:
                    env[constant.group(1)] = evaluate(constant.group(2), env, where)
                except TableError:
                    env.pop(constant.group(1), None)
                number += 1
                continue

            # Instances of modules of the design
            instance = re.match(r"^\s*(\w+)\s+(#\s*\()?\s*(\w+)?\s*\(?\s*$", line)
            if instance and instance.group(1) in self.modules:
                if instance.group(2) or not instance.group(3):
                    raise TableError(f"{where}: instance of {instance.group(1)} with parameters is not read")
                self.walk_module(self.modules[instance.group(1)], {}, f"{prefix}{instance.group(3)}.")
                number += 1
                continue

            # Reset branches
            if re.search(r"\bif\s*\(", line) and re.search(r"\brst\b", line):
                branch = re.match(r"^\s*if\s*\((.+)\)\s*(begin)?\s*$", line)
                if not branch or branch.group(1).strip() not in RESET_CONDITIONS:
                    raise TableError(f"{where}: reset branch not read: '{line.strip()}'")
                if branch.group(2):
                    last = self.matching_end(module, number)
                    self.statements(module, number + 1, last, env, prefix)
                    number = last
                else:
                    number = self.statement(module, number + 1, env, prefix)
                number += 1
                continue
            if "<=" in line and re.search(r"\brst\b", line):
                raise TableError(f"{where}: reset outside a reset branch not read: '{line.strip()}'")
            number += 1

    def statements(self, module, start, stop, env, prefix):
        number = start
        while number < stop:
            if module.lines[number].strip() == "":
                number += 1
                continue
            number = self.statement(module, number, env, prefix) + 1

    # Reads one statement of a reset branch from line start and returns its
    # last line.
    def statement(self, module, start, env, prefix):
        number = start
        while module.lines[number].strip() == "":
            number += 1
        line = module.lines[number]
        where = f"{module.path}:{module.first + number}"

        assignment = re.match(r"^\s*(\w+)\s*(?:\[\s*([^\]]+?)\s*\])?\s*<=\s*(.+?)\s*;\s*$", line)
        if assignment:
            name = prefix + assignment.group(1)
            if assignment.group(2) is not None:
                name += f"[{evaluate(assignment.group(2), env, where)}]"
            self.add(name, assignment.group(3), where)
            return number

        loop = re.match(r"^\s*for\s*\(\s*int\s+(\w+)\s*=\s*(.+?)\s*;\s*\1\s*<\s*(.+?)\s*;\s*\1\+\+\s*\)\s*(begin)?\s*$",
                        line)
        if loop:
            first_value = evaluate(loop.group(2), env, where)
            bound = evaluate(loop.group(3), env, where)
            last = self.matching_end(module, number) if loop.group(4) else None
            for value in range(first_value, bound):
                inner = dict(env)
                inner[loop.group(1)] = value
                if last is None:
                    end = self.statement(module, number + 1, inner, prefix)
                else:
                    self.statements(module, number + 1, last, inner, prefix)
            if last is None:
                if first_value >= bound:
                    raise TableError(f"{where}: loop in a reset branch runs no time")
                return end
            return last

        raise TableError(f"{where}: statement in a reset branch not read: '{line.strip()}'")


def hand_table(lines):
    return re.findall(r"`SETUP_REGISTER\(([^,]+),", "\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="chord_setup")
    parser.add_argument("--param", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("testbench")
    parser.add_argument("output")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.sources)
        if arguments.top not in modules:
            raise TableError(f"module {arguments.top} is in none of the sources")
        env = {}
        for setting in arguments.param:
            name, _, value = setting.partition("=")
            env[name] = int(value)
        reader = Reader(modules)
        reader.walk_module(modules[arguments.top], env, "")
        if not reader.registers:
            raise TableError(f"no reset register found below {arguments.top}")

        with open(arguments.testbench) as handle:
            lines = handle.read().split("\n")
        starts = [number for number, line in enumerate(lines) if line.startswith("`define SETUP_REGISTERS ")]
        if len(starts) != 1:
            raise TableError(f"{arguments.testbench}: {len(starts)} definitions of SETUP_REGISTERS")
        last = starts[0]
        while lines[last].endswith("\\"):
            last += 1
        own = hand_table(lines[:last + 1])
    except (OSError, TableError) as error:
        print(f"SETUP TABLE FAIL: {error}")
        return 1

    rows = [f"  `SETUP_REGISTER({name}, {reader.values[name]})" for name in reader.registers]
    table = ["`define SETUP_REGISTERS \\"] + [row + " \\" for row in rows[:-1]] + [rows[-1]]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines[:starts[0]] + table + lines[last + 1:]))

    added = [name for name in reader.registers if name not in own]
    absent = [name for name in own if name not in reader.values]
    print(f"SETUP TABLE {len(reader.registers)} registers from the design below {arguments.top}, "
          f"{len(own)} in the test's own table")
    print(f"SETUP TABLE added: {' '.join(added) if added else 'none'}")
    print(f"SETUP TABLE in the own table, not in the design: {' '.join(absent) if absent else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
