"""Lists the nets of a start layout whose wires differ in a later one."""

import argparse
import re
import sys


def net_wires(path, skip):
    wires = {}
    in_nets = False
    name = None
    parts = []
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            parts = []
            continue
        if name is None:
            continue
        if stripped.startswith(("+ ROUTED", "NEW")) or parts and not stripped.startswith("+"):
            parts.append(re.sub(r"^\+ ROUTED |^NEW ", "", stripped).rstrip(" ;"))
        if stripped.endswith(";"):
            if not skip.match(name):
                # Segment order does not change the wire.
                wires[name] = tuple(sorted(part for part in parts if part))
            name = None
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--skip", default=r"^spare_", help="nets of the change itself")
    parser.add_argument("--list", help="file for the names of the rerouted nets")
    args = parser.parse_args()
    skip = re.compile(args.skip)
    start = net_wires(args.start, skip)
    final = net_wires(args.final, skip)
    missing = sorted(set(start) - set(final))
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    if args.list:
        with open(args.list, "w") as channel:
            for name in changed:
                channel.write(name + "\n")
    print(f"start nets {len(start)}, rerouted {len(changed)}, missing {len(missing)}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
