#!/usr/bin/env python3
import argparse
import sys

MESSAGE_LIMIT = 3


class StreamError(Exception):
    pass


class ListStream:
    def __init__(self):
        self.first_cycle = None
        self.steps = []
        self.cut = False

    def span(self):
        return self.steps[-1][0] + 1 if self.steps else 0


class Stream:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.boundaries = []
        self.lists = {}
        self.end_cycle = None
        self.read()

    def read(self):
        current = None
        try:
            handle = open(self.path)
        except OSError as error:
            raise StreamError(f"{self.path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                where = f"{self.path}:{number}"
                fields = line.split()
                if number == 1:
                    if not fields or fields[0] != "run":
                        raise StreamError(f"{where}: no run line")
                    for field in fields[1:]:
                        name, _, value = field.partition("=")
                        self.header[name] = value
                    continue
                if self.end_cycle is not None:
                    raise StreamError(f"{where}: record after the end of the run")
                try:
                    kind = fields[0]
                    cycle = int(fields[1])
                except (IndexError, ValueError):
                    raise StreamError(f"{where}: unreadable record '{line.strip()}'")

                if kind in ("F", "R"):
                    if len(fields) != 2:
                        raise StreamError(f"{where}: unreadable record '{line.strip()}'")
                    self.boundaries.append((kind, cycle))
                    if current is not None:
                        current.cut = True
                elif kind == "L":
                    if current is not None:
                        raise StreamError(f"{where}: list start while dac_valid is high")
                    current = self.lists.setdefault(len(self.boundaries), ListStream())
                    if current.first_cycle is None:
                        current.first_cycle = cycle
                elif kind == "V":
                    if current is None:
                        raise StreamError(f"{where}: valid cycle outside a list")
                    if len(fields) != 5:
                        raise StreamError(f"{where}: unreadable record '{line.strip()}'")
                    current.steps.append((cycle - current.first_cycle, fields[2], fields[3], fields[4]))
                elif kind == "E":
                    if current is None:
                        raise StreamError(f"{where}: dac_valid falls outside a list")
                    current = None
                elif kind == "D":
                    if current is not None:
                        current.cut = True
                    self.end_cycle = cycle
                else:
                    raise StreamError(f"{where}: unknown record '{line.strip()}'")
        if not self.header:
            raise StreamError(f"{self.path}: empty file")
        if self.end_cycle is None:
            raise StreamError(f"{self.path}: no end record, the run stopped early")

    def boundary_name(self, index):
        if index == 0:
            return "before the first core reset"
        kinds = [kind for kind, _ in self.boundaries[:index]]
        if kinds[-1] == "F":
            return f"after frame start {kinds.count('F')}"
        return f"after core reset {kinds.count('R')}"


def step_text(step):
    if step is None:
        return "dac_valid low"
    return f"({step[1]}, {step[2]}, {step[3]})"


def compare_list(name, reference, design, labels):
    cut = reference.cut or design.cut
    length = min(reference.span(), design.span())
    messages = []

    # A list that ended without a cut is its whole stream, so the other
    # stream must not run past it.
    for shorter, longer, label in ((reference, design, labels[0]), (design, reference, labels[1])):
        if shorter.span() < longer.span() and not shorter.cut:
            messages.append(f"{name}: {label} ends after {shorter.span()} cycles without a cut, "
                            f"the other stream runs {longer.span()}")

    reference_steps = [step for step in reference.steps if step[0] < length]
    design_steps = [step for step in design.steps if step[0] < length]
    if reference_steps != design_steps:
        reference_at = {step[0]: step for step in reference_steps}
        design_at = {step[0]: step for step in design_steps}
        wrong = [offset for offset in range(length) if reference_at.get(offset) != design_at.get(offset)]
        scope = f"its first {length}" if cut else f"its {length}"
        messages.append(f"{name}: {len(wrong)} of {scope} cycles differ")
        for offset in wrong[:MESSAGE_LIMIT]:
            messages.append(f"{name}: cycle {offset} after the first step: {labels[0]} "
                            f"{step_text(reference_at.get(offset))}, {labels[1]} {step_text(design_at.get(offset))}")
    return length, messages


def compare(reference, design, labels):
    messages = []
    summary = {"whole": 0, "whole_cycles": 0, "cut": 0, "cut_cycles": 0, "before_first": 0,
               "before_first_cycles": 0}

    for key in ("test", "seed", "setup_multipliers"):
        if reference.header.get(key) != design.header.get(key):
            messages.append(f"runs differ in {key}: {labels[0]} {reference.header.get(key)}, "
                            f"{labels[1]} {design.header.get(key)}")
    if messages:
        return summary, messages

    # The bench drives frame_sync and the resets, so both runs must see the
    # same boundaries in the same order; only their cycles may move.
    reference_kinds = [kind for kind, _ in reference.boundaries]
    design_kinds = [kind for kind, _ in design.boundaries]
    if reference_kinds != design_kinds:
        first = next((k for k, pair in enumerate(zip(reference_kinds, design_kinds)) if pair[0] != pair[1]),
                     min(len(reference_kinds), len(design_kinds)))
        messages.append(f"frame starts and core resets differ from boundary {first + 1}: "
                        f"{labels[0]} has {len(reference_kinds)}, {labels[1]} {len(design_kinds)}")
        return summary, messages

    for boundary in sorted(set(reference.lists) | set(design.lists)):
        name = f"list {reference.boundary_name(boundary)}"
        reference_list = reference.lists.get(boundary)
        design_list = design.lists.get(boundary)
        if reference_list is not None:
            name += f" (first step at cycle {reference_list.first_cycle} in {labels[0]}"
            name += f", {design_list.first_cycle} in {labels[1]})" if design_list is not None else ")"
        elif design_list is not None:
            name += f" (first step at cycle {design_list.first_cycle} in {labels[1]})"

        # Time to the first step is free, so a list that one design lost to
        # an abort or reset before its first step may have begun in the other.
        if reference_list is None or design_list is None:
            present, label = (design_list, labels[1]) if reference_list is None else (reference_list, labels[0])
            missing = labels[0] if reference_list is None else labels[1]
            if present.cut:
                summary["before_first"] += 1
                summary["before_first_cycles"] = max(summary["before_first_cycles"], present.span())
            else:
                messages.append(f"{name}: drawn whole in {label} ({present.span()} cycles), "
                                f"not drawn in {missing}")
            continue

        length, found = compare_list(name, reference_list, design_list, labels)
        messages.extend(found)
        if reference_list.cut or design_list.cut:
            summary["cut"] += 1
            summary["cut_cycles"] += length
        else:
            summary["whole"] += 1
            summary["whole_cycles"] += length

    if not reference.lists:
        messages.append(f"{labels[0]} draws no list, so nothing was compared")
    return summary, messages


def main():
    parser = argparse.ArgumentParser(description="Compare the display streams of two runs of one bench run.")
    parser.add_argument("reference")
    parser.add_argument("design")
    parser.add_argument("--labels", default="reference,design",
                        help="names of the two runs in messages, separated by a comma")
    arguments = parser.parse_args()
    labels = arguments.labels.split(",")
    if len(labels) != 2:
        parser.error("--labels takes two names")

    try:
        reference = Stream(arguments.reference)
        design = Stream(arguments.design)
    except StreamError as error:
        print(f"STREAM FAIL: {error}")
        return 1

    summary, messages = compare(reference, design, labels)
    frames = sum(1 for kind, _ in reference.boundaries if kind == "F")
    resets = len(reference.boundaries) - frames
    print(f"stream {reference.header.get('test')} seed {reference.header.get('seed')}, "
          f"{reference.header.get('setup_multipliers')} setup multipliers: {frames} frame starts, {resets} core resets; "
          f"{summary['whole']} whole lists over {summary['whole_cycles']} cycles, "
          f"{summary['cut']} cut lists over {summary['cut_cycles']} cycles, "
          f"{summary['before_first']} cut before the first step in one run"
          + (f" (the other drew up to {summary['before_first_cycles']} cycles)" if summary["before_first"] else ""))
    for message in messages:
        print(f"STREAM FAIL: {message}")
    if messages:
        return 1
    print("STREAM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
