import os
import sys

import klayout.db as db

DEFAULT_SRAM_MASTERS = ["RM_IHPSG13_1P_512x32_c2_bm_bist"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_merge.py DEF GDS")
    def_file, gds_file = sys.argv[1:3]
    srams = os.environ.get("SRAM_MASTERS", "").split() or DEFAULT_SRAM_MASTERS
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    refs = os.path.join(kit, "libs.ref")
    lef_files = [
        os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(refs, "sg13g2_sram", "lef", sram + ".lef") for sram in srams]
    cell_layouts = [
        os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    ] + [os.path.join(refs, "sg13g2_sram", "gds", sram + ".gds") for sram in srams]

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = cell_layouts
    # Cells come from their GDS alone; a cell that has none stops the merge
    # here instead of leaving its LEF outline in the stream.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Every cell that the DEF places must have come from a GDS. The SRAM's
    # own GDS holds some empty leaf cells, which are not checked.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in placed if layout.cell(name).is_empty())
    if missing:
        sys.exit("cells without layout: " + " ".join(missing))

    layout.write(gds_file)
    print("wrote %s: top %s, %d cells" % (gds_file, top.name, layout.cells()))


if __name__ == "__main__":
    main()
