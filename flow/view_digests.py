"""SHA-256 digests of the hand-off views in a folder, one line each, in the
form of sha256sum. A GDS file is digested record by record with the dates
of its library and cells set to zero, since the GDS writer stamps the time
of the run there; every other file is digested byte for byte.

With --check FILE the digests are compared with FILE, and every view that
is missing, extra or different is printed; the exit status is then 1."""
import argparse
import hashlib
import os
import sys

VIEW_SUFFIXES = (".gds", ".lef", ".v", ".lib", ".sdc", ".spef")

# GDS record types whose first twelve 2-byte fields are a modification and
# an access date
DATED_RECORDS = (b"\x01\x02", b"\x05\x02")
DATE_BYTES = 24


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    ended = False
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: broken record at byte {position}")
        kind = data[position + 2:position + 4]
        body = data[position + 4:position + length]
        if kind in DATED_RECORDS:
            if len(body) < DATE_BYTES:
                raise ValueError(f"{path}: short dated record at byte {position}")
            body = bytes(DATE_BYTES) + body[DATE_BYTES:]
        digest.update(data[position:position + 4])
        digest.update(body)
        position += length
        if kind == b"\x04\x00":
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library record")
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def digests(folder):
    lines = {}
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or not name.endswith(VIEW_SUFFIXES):
            continue
        lines[name] = gds_digest(path) if name.endswith(".gds") else file_digest(path)
    if not lines:
        raise ValueError(f"{folder}: no views")
    return lines


def read_list(path):
    lines = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != 2 or len(parts[0]) != 64:
                raise ValueError(f"{path}:{number}: not a digest line")
            lines[parts[1]] = parts[0]
    if not lines:
        raise ValueError(f"{path}: no digests")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--check")
    arguments = parser.parse_args()
    try:
        found = digests(arguments.folder)
        if not arguments.check:
            for name, value in found.items():
                print(f"{value}  {name}")
            return 0
        wanted = read_list(arguments.check)
    except (OSError, ValueError) as error:
        print(f"view_digests: {error}")
        return 1

    equal = 0
    misses = 0
    for name in sorted(set(wanted) | set(found)):
        if name not in found:
            print(f"view_digests: {name} is missing")
            misses += 1
        elif name not in wanted:
            print(f"view_digests: {name} is not in {arguments.check}")
            misses += 1
        elif found[name] != wanted[name]:
            print(f"view_digests: {name} differs")
            misses += 1
        else:
            print(f"view_digests: {name} equal")
            equal += 1
    print(f"view_digests: {equal} of {len(wanted)} views equal, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
