import os
import sys

import klayout.db as kdb

CHECK = "topmetal2_empty"
TOP_METAL2 = 134
TOP_VIA2 = 133


def finish(passed, figure):
    print(f"CHECK {CHECK} {'PASS' if passed else 'FAIL'} {figure}", flush=True)
    sys.exit(0 if passed else 1)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else ""
    if not os.path.isfile(path):
        finish(False, f"cannot run: missing {path or 'GDS'}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        finish(False, f"cannot run: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        finish(False, f"cannot run: {len(tops)} top cells in {os.path.basename(path)}")
    top = tops[0]

    # Shapes of every datatype (drawing, pin, fill, label) anywhere in the
    # hierarchy, the SRAMs' own layouts included.
    counts = {TOP_METAL2: 0, TOP_VIA2: 0}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in counts:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                counts[info.layer] += 1
                shapes.next()

    name = os.path.basename(path)
    if counts[TOP_METAL2] == 0 and counts[TOP_VIA2] == 0:
        finish(True, f"no shape on TopMetal2 ({TOP_METAL2}) or TopVia2 ({TOP_VIA2}) in {name} ({top.name}), "
                     "so TM2.bR has no pair of lines to measure")
    finish(False, f"{counts[TOP_METAL2]} shapes on TopMetal2 and {counts[TOP_VIA2]} on TopVia2 in {name} ({top.name}); "
                  "TopMetal2 stays with the chip")


main()
