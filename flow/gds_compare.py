import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LAYER CLASSES
# The back end is what a metal-only change may touch. Markers and boundaries
# go on no mask. Every other layer counts as base, so that a layer missing
# from these lists is taken for a base-layer cost and never passes unseen.
BACK_END = re.compile(r"^(Metal\d|Via\d|TopVia\d|TopMetal\d)$")
MARKERS = ("prBoundary", "TEXT", "DigiBnd", "Recog", "SRAM")


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def layer_class(name):
    base_name = name.split(".")[0]
    if BACK_END.match(base_name):
        return "metal"
    if base_name in MARKERS:
        return "marker"
    return "base"


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds_compare: cannot read {path}: {error}")
    if top_name:
        if not layout.has_cell(top_name):
            sys.exit(f"gds_compare: {path} has no cell {top_name}")
        top = layout.cell(top_name)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"gds_compare: {path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def flat_counts(layout, top):
    """Shapes of each layer under the top cell as if flattened, from the
    count of placements of every cell."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(layout.cell(index).shapes(layer).size() * count for index, count in placements.items())
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def flat_texts(layout, top, layer):
    texts = []
    iterator = top.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.append((text.string, text.x, text.y))
        iterator.next()
    return sorted(texts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                                                         "libs.tech", "klayout", "tech", "sg13g2.lyp"),
                        help="the kit's layer properties, for the layer names")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--unnamed", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer that the kit does not name, accepted where both files hold the same shapes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size of the XOR in um")
    args = parser.parse_args()
    started = time.time()

    try:
        names = read_layer_names(args.layers)
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"gds_compare: cannot read the layer names from {args.layers}: {error}")
    if not names:
        sys.exit(f"gds_compare: {args.layers} names no layer")
    unnamed = set()
    for text in args.unnamed:
        match = re.match(r"^(\d+)/(\d+)$", text)
        if not match:
            sys.exit(f"gds_compare: --unnamed {text} is not LAYER/DATATYPE")
        unnamed.add((int(match.group(1)), int(match.group(2))))

    first, first_top = read_layout(args.first, args.top)
    second, second_top = read_layout(args.second, args.top)
    if abs(first.dbu - second.dbu) > 1e-12:
        sys.exit(f"gds_compare: database units differ ({first.dbu} and {second.dbu} um)")
    first_counts = flat_counts(first, first_top)
    second_counts = flat_counts(second, second_top)
    keys = sorted(set(first_counts) | set(second_counts))
    nameless = [key for key in keys if key not in names and key not in unnamed]
    if nameless:
        sys.exit("gds_compare: no name in " + args.layers + " for layer "
                 + ", ".join(f"{layer}/{datatype}" for layer, datatype in nameless))

    # XOR
    # One pass over the tiles for every layer, flattened under the top cell.
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.dbu = first.dbu
    differences = {}
    for number, (layer, datatype) in enumerate(keys):
        processor.input(f"a{number}", first, first_top.cell_index(), first.layer(layer, datatype))
        processor.input(f"b{number}", second, second_top.cell_index(), second.layer(layer, datatype))
        differences[(layer, datatype)] = db.Region()
        processor.output(f"x{number}", differences[(layer, datatype)])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("layer XOR")

    # TABLE
    rows = []
    for number, (layer, datatype) in enumerate(keys):
        name = names.get((layer, datatype), "unnamed")
        kind = layer_class(name) if name != "unnamed" else "base"
        area = differences[(layer, datatype)].area() * first.dbu * first.dbu
        first_count = first_counts.get((layer, datatype), 0)
        second_count = second_counts.get((layer, datatype), 0)
        # A layer whose merged shapes are the same but whose shapes are
        # split or stacked otherwise (a via's landing pad inside a pin, say)
        # differs in its data, not in its mask.
        if area > 0:
            differ = "yes"
        elif first_count != second_count:
            differ = "shapes"
        elif (flat_texts(first, first_top, first.layer(layer, datatype))
              != flat_texts(second, second_top, second.layer(layer, datatype))):
            # Texts have no area, so they are compared one by one.
            differ = "texts"
        else:
            differ = ""
        if differ and name == "unnamed":
            sys.exit(f"gds_compare: layer {layer}/{datatype}, which the kit does not name, differs")
        rows.append((name, f"{layer}/{datatype}", kind, first_count, second_count, differ, area))

    print(f"first   {args.first} (top {first_top.name})")
    print(f"second  {args.second} (top {second_top.name})")
    print(f"layer names from {args.layers}")
    print()
    header = f"{'Layer':<22} {'GDS':>7}  {'Class':<6} {'Shapes first':>13} {'Shapes second':>14}  {'Differ':<6} {'XOR um2':>12}"
    print(header)
    print("-" * len(header))
    for name, number, kind, first_count, second_count, differ, area in rows:
        print(f"{name:<22} {number:>7}  {kind:<6} {first_count:>13} {second_count:>14}  "
              f"{differ or 'no':<6} {area:>12.3f}")
    print()
    differing = [f"{name} ({kind})" for name, _, kind, _, _, differ, _ in rows if differ == "yes"]
    data_only = [f"{name} ({kind}, {differ})" for name, _, kind, _, _, differ, _ in rows if differ in ("shapes", "texts")]
    print(f"layers differing: {', '.join(differing) if differing else 'none'}")
    print(f"layers with the same geometry but other shapes or texts: {', '.join(data_only) if data_only else 'none'}")
    print(f"compared {len(rows)} layers in {time.time() - started:.0f} s with {args.threads} threads", file=sys.stderr)


if __name__ == "__main__":
    main()
