import sys

import klayout.db as db


def main():
    names = globals()
    for key in ("def_file", "gds_file", "tech", "lefs", "cells", "top"):
        if key not in names:
            sys.exit(f"def_to_gds: -rd {key}=... is missing")

    technology = db.Technology()
    technology.load(names["tech"])
    options = technology.load_layout_options
    # the technology names its LEFs relative to a flow folder, so they are given here in full,
    # or the vias of the tech LEF are lost without an error
    options.lefdef_config.lef_files = names["lefs"].split()
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(names["def_file"], options)
    top = layout.cell(names["top"])
    if top is None:
        sys.exit(f"def_to_gds: no cell {names['top']} in {names['def_file']}")

    # cells keep only what the DEF reader drew for vias and fill, and take their layouts from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in names["cells"].split():
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(names["top"])
    merged_top.copy_tree(top)

    empty = sorted(
        cell.name for cell in merged.each_cell() if cell.is_empty() and cell.cell_index() != merged_top.cell_index()
    )
    print(f"def_to_gds: {merged.cells()} cells, without a layout: {' '.join(empty) or 'none'}")
    merged.write(names["gds_file"])


main()
