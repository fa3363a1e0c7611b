import argparse
import collections
import os
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

# UNITS
# Synthesis flattens the design, so only registers, clock gates, tie cells
# and SRAMs keep their unit in the name. Every other gate takes the unit of
# the named cells nearest to it in the netlist, by a search outward from them.
UNITS = [
    ("u_list_fetch", 0x1f77b4),
    ("u_transform", 0xff7f0e),
    ("u_chord_setup", 0x2ca02c),
    ("u_step_engine", 0xd62728),
    ("u_intensity", 0x9467bd),
    ("u_dac_output", 0x8c564b),
    ("u_config_regs", 0xe377c2),
    ("u_frame_ctrl", 0xbcbd22),
    ("u_reg_port", 0x17becf),
    ("u_reg_bridge", 0x2f2f8f),
]
SUPPORT = "support"
FILL = "fill"
SUPPORT_COLOR = 0x8c8c8c
FILL_COLOR = 0xe2e2e2
SRAM_COLOR = 0xa8a8a8
INK_COLOR = 0x000000
MARK = "mark"
MARK_COLOR = 0x000000
FILL_MASTER = re.compile(r"sg13g2_(fill|decap|antenna)")
GATE_NAME = re.compile(r"_\d+_")

SRAM_LABELS = [(re.compile(r"u_list(\d+)\."), "L"), (re.compile(r"u_font(\d+)\."), "F")]
DEFAULT_SRAM_MASTERS = ["RM_IHPSG13_1P_512x32_c2_bm_bist"]

# WIRES
# Drawn by their metal coverage of each pixel, so dense routing shows as a
# darker texture without hiding the cells under it.
SIGNAL_LAYERS = [(10, 0), (30, 0), (50, 0), (67, 0)]  # Metal2 to Metal5
METAL5 = (67, 0)
TOP_METAL1 = (126, 0)
SIGNAL_MAX_WIDTH_UM = 0.5  # wider Metal5 pieces belong to the grid
STRIPE_MIN_WIDTH_UM = 1.0
SIGNAL_COLOR = 0x202020
SIGNAL_GAIN = 0.9
SIGNAL_MAX_ALPHA = 0.35
GRID_COLOR = 0xb8860b
GRID_ALPHA = 0.4


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = []
    nets = []
    placement = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])

            elif line.startswith("DIEAREA"):
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]

            elif line.startswith("COMPONENTS"):
                statement = ""
                for line in lines:
                    if line.startswith("END COMPONENTS"):
                        break
                    statement += line
                    if not line.rstrip().endswith(";"):
                        continue
                    match = placement.match(statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells.append((name, master, int(x) / units, int(y) / units, orient))
                    statement = ""

            # Only the connections at the head of each net are read, up to
            # its first option or the end of the statement.
            elif line.startswith("NETS"):
                members = None
                for line in lines:
                    if line.startswith("END NETS"):
                        break
                    text = line.lstrip()
                    if text.startswith("- "):
                        members = []
                        nets.append(members)
                        text = text[2:].lstrip().partition(" ")[2]
                    elif members is None or not text.startswith("("):
                        members = None
                        continue
                    head = re.split(r"\s\+\s|;", text, maxsplit=1)
                    members.extend(name for name in connection.findall(head[0]) if name != "PIN")
                    if len(head) > 1:
                        members = None
    return die, cells, nets


# Wires of the named nets, as (x1, y1, x2, y2) in um, one for each straight
# piece between two points of a ROUTED or NEW statement.
def read_net_wires(path, names):
    units = 1000
    wires = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    inside = False
    current = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    current = text[2:].split()[0] in names
                if not current or not re.search(r"\b(ROUTED|NEW)\b", text):
                    continue
                last = None
                for x, y in point.findall(text.partition("ROUTED")[2] or text.partition("NEW")[2]):
                    x = last[0] if x == "*" else int(x) / units
                    y = last[1] if y == "*" else int(y) / units
                    if last is not None:
                        wires.append((min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                    last = (x, y)
    return wires


def classify(cells, sizes):
    unit_names = {name for name, _ in UNITS}
    kinds = []
    for name, master, _, _, _ in cells:
        first = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]
        if master not in sizes:
            kinds.append(None)
        elif FILL_MASTER.match(master):
            kinds.append(FILL)
        elif first in unit_names:
            kinds.append(first)
        elif GATE_NAME.fullmatch(name):
            kinds.append("")
        else:
            kinds.append(SUPPORT)
    return kinds


def search_units(cells, kinds, nets):
    index = {cell[0]: number for number, cell in enumerate(cells)}
    cell_nets = collections.defaultdict(list)
    net_cells = []
    for members in nets:
        numbers = [index[name] for name in members if name in index and kinds[index[name]] != FILL]
        for number in numbers:
            cell_nets[number].append(len(net_cells))
        net_cells.append(numbers)

    # Each step labels the cells one net away from the last ones labelled,
    # with the unit that most of their labelled neighbours have. Support
    # cells pass a unit on but are drawn grey.
    unit = {number: kind for number, kind in enumerate(kinds) if kind not in (None, FILL, SUPPORT, "")}
    frontier = list(unit)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for number in frontier:
            for net in cell_nets[number]:
                for other in net_cells[net]:
                    if other not in unit:
                        votes[other][unit[number]] += 1
        for other, counter in votes.items():
            unit[other] = counter.most_common(1)[0][0]
        frontier = list(votes)
    return [(unit.get(number) or SUPPORT) if kind == "" else kind for number, kind in enumerate(kinds)]


def text_region(text, height, dbu):
    glyphs = db.TextGenerator.default_generator()
    return glyphs.text(text, dbu, height / glyphs.dheight())


def to_array(pixels):
    data = numpy.frombuffer(pixels.to_bytes()[8:], dtype=numpy.uint32)
    data = data.reshape(pixels.height(), pixels.width())
    return numpy.stack([(data >> shift) & 0xff for shift in (16, 8, 0)], axis=-1).astype(float)


# The palette holds the drawing colors and then the most frequent blends.
def quantize(pixels, size, keep):
    channels = pixels.astype(numpy.uint32)
    flat = (channels[..., 0] << 16) | (channels[..., 1] << 8) | channels[..., 2]
    unique, inverse, counts = numpy.unique(flat.ravel(), return_inverse=True, return_counts=True)
    palette = list(dict.fromkeys(keep))
    for color in unique[numpy.argsort(-counts, kind="stable")]:
        if len(palette) >= size:
            break
        if int(color) not in palette:
            palette.append(int(color))
    palette = numpy.array([rgb(color) for color in palette])
    present = numpy.array([rgb(int(color)) for color in unique])
    nearest = ((present[:, None, :] - palette[None, :, :]) ** 2).sum(axis=-1).argmin(axis=1)
    return palette.astype(numpy.uint8), nearest[inverse].reshape(flat.shape).astype(numpy.uint8)


def write_png(path, image, palette_size, keep, note):
    height, width, _ = image.shape
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    chunks = []
    if palette_size:
        palette, rows = quantize(pixels, palette_size, keep)
        chunks.append((b"PLTE", palette.tobytes()))
        color_type = 3
    else:
        rows = pixels.reshape(height, -1)
        color_type = 2
    raw = b"".join(b"\0" + row.tobytes() for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, color_type, 0, 0, 0)
    chunks = [(b"IHDR", header)] + chunks + [(b"tEXt", b"Comment\0" + note.encode()),
                                             (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            checksum = zlib.crc32(kind + data)
            png.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", checksum))


def rgb(color):
    return numpy.array([(color >> 16) & 0xff, (color >> 8) & 0xff, color & 0xff], dtype=float)


def coverage(boxes, area, width, height):
    scale = width / area.width()
    boxes = numpy.asarray(boxes, dtype=float).reshape(-1, 4)
    left = (boxes[:, 0] - area.left) * scale
    right = (boxes[:, 2] - area.left) * scale
    upper = (area.top - boxes[:, 3]) * scale
    lower = (area.top - boxes[:, 1]) * scale
    column1 = numpy.clip(numpy.floor(left), 0, width).astype(int)
    column2 = numpy.clip(numpy.ceil(right), 0, width).astype(int)
    row1 = numpy.clip(numpy.floor(upper), 0, height).astype(int)
    row2 = numpy.clip(numpy.ceil(lower), 0, height).astype(int)
    inside = (column2 > column1) & (row2 > row1)
    share = (right - left) * (lower - upper)
    share = numpy.where(inside, share / numpy.maximum((column2 - column1) * (row2 - row1), 1), 0.0)

    # Each box spreads its area evenly over the pixels that it touches.
    difference = numpy.zeros((height + 1, width + 1))
    numpy.add.at(difference, (row1, column1), share)
    numpy.add.at(difference, (row1, column2), -share)
    numpy.add.at(difference, (row2, column1), -share)
    numpy.add.at(difference, (row2, column2), share)
    return difference.cumsum(axis=0).cumsum(axis=1)[:height, :width]


def blend(image, color, alpha):
    return image * (1.0 - alpha[..., None]) + rgb(color) * alpha[..., None]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--colors", type=int, default=64, help="palette size, 0 for full color")
    parser.add_argument("--mark", help="file of cell names to draw in the mark colour, one a line")
    parser.add_argument("--mark-color", type=lambda text: int(text, 16), default=MARK_COLOR,
                        help="mark colour as hex RGB")
    parser.add_argument("--mark-caption", default="marked cells")
    parser.add_argument("--mark-nets", help="file of net names whose wires are drawn in the mark colour")
    parser.add_argument("--mark-grow", type=float, default=0.0,
                        help="um by which each marked cell is drawn larger, so that it shows at this scale")
    arguments = parser.parse_args()
    marked = set()
    if arguments.mark:
        with open(arguments.mark) as channel:
            marked = set(line.strip() for line in channel if line.strip())

    refs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    srams = os.environ.get("SRAM_MASTERS", "").split() or DEFAULT_SRAM_MASTERS
    sizes = read_sizes([os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
                       + [os.path.join(refs, "sg13g2_sram", "lef", sram + ".lef") for sram in srams])
    die, cells, nets = read_def(arguments.def_file)
    kinds = classify(cells, sizes)
    units = search_units(cells, kinds, nets)

    # PICTURE LAYOUT
    # Cells and SRAMs are drawn by the layout viewer, the wires are blended
    # in afterwards, and the black ink (outline, SRAM frames, text) goes on
    # last so that no wire covers it.
    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("picture")

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2).to_itype(dbu)

    names = [FILL, SUPPORT] + [name for name, _ in UNITS] + [MARK, "sram", "ink"]
    layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(names)}

    # Cells
    srams = []
    for (name, master, x, y, orient), kind in zip(cells, units):
        if master not in sizes:
            if master.startswith("RM_"):
                raise SystemExit("no LEF for the SRAM master %s (SRAM_MASTERS: %s)" % (master, " ".join(srams)))
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        shape = box(x, y, x + width, y + height)
        if master.startswith("RM_"):
            srams.append((name, shape))
        elif name in marked and kind != FILL:
            top.shapes(layers[MARK]).insert(shape.enlarged(int(arguments.mark_grow / dbu)))
        else:
            top.shapes(layers[kind]).insert(shape)

    # Die and SRAMs
    ink = top.shapes(layers["ink"])
    die_box = box(*die)
    ink.insert(db.Region(die_box.enlarged(int(4.0 / dbu))) - db.Region(die_box))
    for name, shape in srams:
        top.shapes(layers["sram"]).insert(shape)
        ink.insert(db.Region(shape) - db.Region(shape.enlarged(-int(2.0 / dbu))))
        label = name
        for pattern, prefix in SRAM_LABELS:
            match = pattern.search(name)
            if match:
                label = prefix + match.group(1)
        text = text_region(label, 40.0, dbu)
        offset = shape.center() - text.bbox().center()
        ink.insert(text.moved(offset.x, offset.y))

    # Legend under the die
    entries = [(name, name) for name, _ in UNITS]
    entries += [(SUPPORT, "clock, scan and repair cells"), (FILL, "fill cells")]
    if marked:
        entries += [(MARK, arguments.mark_caption)]
    entries += [("signal", "signal wires Metal2 to Metal5"), ("grid", "power grid Metal5, TopMetal1")]
    columns = 3
    column_width = (die[2] - die[0]) / columns
    row_height = 45.0
    swatch = 30.0
    legend_boxes = {}
    for number, (name, caption) in enumerate(entries):
        x = die[0] + (number % columns) * column_width
        y = die[1] - 60.0 - (number // columns + 1) * row_height
        legend_boxes[name] = (x, y, x + swatch, y + swatch)
        if name in layers:
            top.shapes(layers[name]).insert(box(*legend_boxes[name]))
        caption_region = text_region(caption, 24.0, dbu)
        ink.insert(caption_region.moved(int((x + swatch + 12.0) / dbu), int((y + 3.0) / dbu)))
    rows = (len(entries) + columns - 1) // columns
    margin = 20.0
    legend_bottom = die[1] - 60.0 - rows * row_height
    area = db.DBox(die[0] - margin, legend_bottom - margin, die[2] + margin, die[3] + margin)
    width = arguments.width
    height = int(round(width * area.height() / area.width()))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    styles = [(FILL, FILL_COLOR, 0), (SUPPORT, SUPPORT_COLOR, 0)]
    styles += [(name, color, 0) for name, color in UNITS]
    styles += [(MARK, arguments.mark_color, 0), ("sram", SRAM_COLOR, 5), ("ink", INK_COLOR, 0)]
    for name, color, dither in styles:
        properties = lay.LayerPropertiesNode()
        properties.name = name
        properties.source = "%d/0@1" % (names.index(name) + 1)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(area)

    def render(visible):
        layer = view.begin_layers()
        while not layer.at_end():
            layer.current().visible = layer.current().name in visible
            layer.next()
        return to_array(view.get_pixels_with_options(width, height, 0, 2, 0, area))

    image = render(set(names) - {"ink"})
    ink_image = render({"ink"})

    # Wires from the GDS
    stream = db.Layout()
    stream.read(arguments.gds_file)
    stream_top = stream.top_cell()

    def wire_boxes(layer_list, low, high):
        boxes = []
        for number, datatype in layer_list:
            for shape in stream_top.shapes(stream.layer(number, datatype)).each():
                if not (shape.is_box() or shape.is_path()):
                    continue
                bounds = shape.dbbox()
                narrow = min(bounds.width(), bounds.height())
                if (low is None or narrow >= low) and (high is None or narrow <= high):
                    boxes.append((bounds.left, bounds.bottom, bounds.right, bounds.top))
        return boxes

    signal = wire_boxes(SIGNAL_LAYERS, None, SIGNAL_MAX_WIDTH_UM)
    grid = wire_boxes([METAL5], STRIPE_MIN_WIDTH_UM, None) + wire_boxes([TOP_METAL1], None, None)

    # Legend samples: a few wire tracks, and one strap crossing one stripe.
    x1, y1, x2, y2 = legend_boxes["signal"]
    signal += [(x1, y, x2, y + 0.4) for y in numpy.arange(y1 + 1.0, y2, 1.6)]
    x1, y1, x2, y2 = legend_boxes["grid"]
    grid += [(x1 + 13.0, y1, x1 + 17.0, y2), (x1, y1 + 13.0, x2, y1 + 17.0)]

    signal_alpha = numpy.minimum(SIGNAL_GAIN * coverage(signal, area, width, height), SIGNAL_MAX_ALPHA)
    grid_alpha = GRID_ALPHA * numpy.minimum(coverage(grid, area, width, height), 1.0)
    image = blend(image, SIGNAL_COLOR, signal_alpha)
    image = blend(image, GRID_COLOR, grid_alpha)

    # Marked wires go over the others at two pixels or more, so that a
    # single wire shows.
    marked_wires = []
    if arguments.mark_nets:
        with open(arguments.mark_nets) as channel:
            net_names = set(line.strip() for line in channel if line.strip())
        marked_wires = read_net_wires(arguments.def_file, net_names)
        if not marked_wires:
            raise SystemExit("no wires found for the nets in %s" % arguments.mark_nets)
        half = area.width() / width
        grown = [(x1 - half, y1 - half, x2 + half, y2 + half) for x1, y1, x2, y2 in marked_wires]
        image = blend(image, arguments.mark_color, numpy.minimum(coverage(grown, area, width, height) * 4.0, 1.0))
    image = image * ink_image / 255.0
    note = "Drawn by flow/picture_final.py from %s and %s" % (arguments.def_file, arguments.gds_file)
    keep = [0xffffff, INK_COLOR, FILL_COLOR, SUPPORT_COLOR, SRAM_COLOR] + [color for _, color in UNITS]
    keep.append(arguments.mark_color)
    write_png(arguments.png_file, image, arguments.colors, keep, note)

    counts = collections.Counter(kind for kind in units if kind not in (None, FILL))
    print("%s: %d x %d pixels, %d signal wires, %d grid shapes" % (arguments.png_file, width, height,
                                                                   len(signal), len(grid)))
    shown = [name for name, _ in UNITS] + [SUPPORT]
    print("cells by unit: " + ", ".join("%s %d" % (name, counts[name]) for name in shown))
    if marked:
        print("marked cells: %d of %d names found" % (sum(1 for cell in cells if cell[0] in marked), len(marked)))
    if arguments.mark_nets:
        print("marked wires: %d pieces, %.0f um" % (len(marked_wires),
                                                    sum(x2 - x1 + y2 - y1 for x1, y1, x2, y2 in marked_wires)))


if __name__ == "__main__":
    main()
