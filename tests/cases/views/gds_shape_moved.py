"""Copies a GDS file with the first point of its first boundary moved by one
database unit, as a view that the digest compare must find different."""
import sys

source, target = sys.argv[1:3]
with open(source, "rb") as stream:
    data = bytearray(stream.read())

position = 0
in_boundary = False
while position < len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    kind = bytes(data[position + 2:position + 4])
    if kind == b"\x08\x00":
        in_boundary = True
    elif kind == b"\x10\x03" and in_boundary:
        x = int.from_bytes(data[position + 4:position + 8], "big", signed=True)
        data[position + 4:position + 8] = (x + 1).to_bytes(4, "big", signed=True)
        break
    if length < 4:
        sys.exit(f"{source}: broken record at byte {position}")
    position += length
else:
    sys.exit(f"{source}: no boundary")

with open(target, "wb") as stream:
    stream.write(data)
