# ======================================================================
# gds.py  GDS of the routed layout, merged with the cell layouts
# ======================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF and merges the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # The technology's own LEF list counts from the DEF's folder, and a
    # DEF read elsewhere loses its vias without an error, so the LEFs are
    # given by absolute path.
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    load.lefdef_config.lef_files = [os.path.abspath(path) for path in options.lef]
    load.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(options.def_file, load)
    if not layout.has_cell(options.top):
        print("gds: no cell %s in %s" % (options.top, options.def_file))
        return 1
    for path in options.gds:
        layout.read(path)

    # ---------------------------------------------------------------- cells without layout
    top = layout.cell(options.top)
    used = set(top.called_cells()) | {top.cell_index()}
    missing = []
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            if options.allow_empty and re.fullmatch(options.allow_empty, cell.name):
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        print("gds: %d cells have no layout, such as %s" % (len(missing), " ".join(sorted(missing)[:5])))
        return 1

    # ---------------------------------------------------------------- unused library cells
    for other in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(other, -1)

    layout.write(options.out)
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    print("gds: %s, %d cells, empty: %s" % (options.out, len(used), " ".join(empty) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
