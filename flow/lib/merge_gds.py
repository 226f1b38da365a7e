"""Streams a routed DEF and the kit's cell layouts into one GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    # DEF with the platform's layer map
    # The technology names its LEF relative to the DEF's folder, so every LEF
    # is given by its full path here. Macros come in as empty cells of their
    # own name, which the cell layouts then fill.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: the DEF has no cell {args.top}")

    # cell layouts
    used = {layout.cell(index).name for index in top.called_cells()}
    for path in args.cells:
        layout.read(path)

    # Cells that the design uses must have a layout, apart from the macros
    # that have none in the kit.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_cells() == 0 and not (allowed and allowed.fullmatch(name)):
            empty.append(name)
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    # only the design and what it places
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"merge: wrote {args.output} with {len(top.called_cells())} cells under {args.top}")


if __name__ == "__main__":
    main()
