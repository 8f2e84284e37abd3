"""Streams the final DEF of a level to GDS with the cells' own layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The cells' GDS replaces the abstracts that the LEF gave them.
    abstracts = {layout.cell(index).name for index in top.called_cells()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)

    empty = []
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in abstracts and cell.is_empty() and not (allow and allow.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"gds merge: {len(empty)} cells without a layout, first {sorted(empty)[:5]}", file=sys.stderr)
        return 1

    # Only the design's own tree goes out, without the unused cells of the libraries.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(args.out)

    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    print(f"gds merge: {args.out}, top {top.name}, {len(list(top.each_inst()))} instances, layers {layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
