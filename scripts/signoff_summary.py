import argparse
import re
import sys
from pathlib import Path

RELEASE_STEPS = ["signoff", "signoff_run", "own_checks", "views_ports", "known_paths", "power_report",
                 "equiv", "equiv_mend", "equiv_case", "release_run"]
SIGNOFF_PARTS = RELEASE_STEPS[1:6]
BLOCK_STEPS = ["lef_compare"]
FAIL_LINE = re.compile(r"^CHECK (\S+) FAIL (.*)$")
QUOTE = re.compile(r'"([^"]+)"')


def read_rows(path):
    rows = []
    if not path.is_file():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key:
            rows.append((number, key, reason.strip()))
    return rows


class Part:
    def __init__(self, label, name, folder, steps):
        self.label = label
        self.name = name
        self.folder = Path(folder)
        self.steps = steps
        self.rows = {}
        self.misses = []
        self.faults = []

    def status(self, step):
        file = self.folder / f"{step}.status"
        if not file.is_file():
            return None
        text = file.read_text().strip()
        return int(text) if text.isdigit() else -1

    def log(self, step):
        file = self.folder / f"{step}.log"
        return file.read_text(errors="replace") if file.is_file() else ""


def judge_own_checks(part, rows):
    log = part.log("own_checks")
    failed = {}
    for line in log.splitlines():
        match = FAIL_LINE.match(line)
        if match:
            failed[match.group(1)] = line
    if not failed:
        part.faults.append("own_checks failed with no CHECK ... FAIL line")
    for item, line in sorted(failed.items()):
        row = rows.pop(item, None)
        if row is None:
            part.faults.append(f"own_checks: {line} (no pending row)")
        elif row[1] not in line:
            part.faults.append(f"own_checks: {line} does not hold the row's figure \"{row[1]}\" (line {row[0]})")
        else:
            part.misses.append(f"own_checks: {line}")
    for item, row in rows.items():
        part.faults.append(f"own_checks: the pending row for {item} (line {row[0]}) covers no failed check: remove it")


def judge(part):
    for step in part.steps:
        status = part.status(step)
        rows = part.rows.pop(step, {})
        if status is None:
            part.faults.append(f"{step}: did not run (no status)")
            continue
        if status == 0:
            for item, row in rows.items():
                part.faults.append(f"{step}: passed, so its pending row (line {row[0]}) must be removed")
            continue
        if step == "signoff":
            if not any(part.status(each) not in (None, 0) for each in SIGNOFF_PARTS):
                part.faults.append(f"signoff: failed (exit {status}) outside the steps that it records")
            continue
        if step == "own_checks":
            judge_own_checks(part, rows)
            continue
        if not rows:
            part.faults.append(f"{step}: failed (exit {status}) with no pending row")
            continue
        for item, row in rows.items():
            if row[1] in part.log(step):
                part.misses.append(f"{step}: \"{row[1]}\"")
            else:
                part.faults.append(f"{step}: failed (exit {status}) without the row's figure \"{row[1]}\" (line {row[0]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--release", nargs=3, action="append", default=[], metavar=("LABEL", "NAME", "FOLDER"))
    parser.add_argument("--block", nargs=2, metavar=("NAME", "FOLDER"), required=True)
    args = parser.parse_args()

    parts = [Part(label, name, folder, RELEASE_STEPS) for label, name, folder in args.release]
    parts.append(Part("block", args.block[0], args.block[1], BLOCK_STEPS))
    by_name = {part.name: part for part in parts}

    loose = []
    for number, key, reason in read_rows(args.pending):
        name, _, rest = key.partition("/")
        step, _, item = rest.partition("/")
        quotes = QUOTE.findall(reason)
        part = by_name.get(name)
        if part is None or step not in part.steps or step == "signoff":
            loose.append(f"pending row on line {number} ({key}) names no release step as NAME/STEP[/ITEM]")
        elif len(quotes) != 1:
            loose.append(f"pending row on line {number} ({key}) must quote its figure, as printed, once")
        elif (step == "own_checks") != bool(item):
            loose.append(f"pending row on line {number} ({key}) must name a check item for own_checks, and only there")
        else:
            part.rows.setdefault(step, {})[item or step] = (number, quotes[0])

    for part in parts:
        judge(part)

    verdicts = []
    for part in parts:
        verdict = "FAIL" if part.faults else "OPEN" if part.misses else "PASS"
        verdicts.append((part.label, verdict))
        print(f"summary {part.label} ({part.name}): {verdict}")
        for miss in part.misses:
            print(f"  miss, pending: {miss}")
        for fault in part.faults:
            print(f"  FAIL {fault}")
    for fault in loose:
        print(f"  FAIL {fault}")
    failed = [label for label, verdict in verdicts if verdict == "FAIL"]
    print("summary: " + ", ".join(f"{label} {verdict}" for label, verdict in verdicts)
          + ("" if not loose else f", {len(loose)} pending rows unread"))
    return 1 if failed or loose else 0


if __name__ == "__main__":
    sys.exit(main())
