"""GDS of a routed partition from its DEF and the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's layer map and the LEF named here. The LEF paths are given
    # in full, because the technology file's own paths count from the DEF's folder.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF has no cell {args.top}")

    # Empty the cells that LEF gave, keeping the via cells, and read the kit's layouts into them
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
    for path in args.gds:
        print(f"stream: reading {path}")
        layout.read(path)

    # Copy the partition's own tree, which leaves out the kit's unused cells
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Stop on a cell without a layout, unless it may stay empty, and on an orphan cell
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout and stays an empty cell (abstract only)")
            else:
                print(f"stream: error: {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: error: {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, no GDS written")

    result.write(args.out)
    print(f"stream: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
