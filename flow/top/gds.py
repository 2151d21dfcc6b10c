"""Top-level GDS from the routed DEF, the cells' and partitions' layouts and LEF abstracts."""

import argparse
import os
import re
import sys

import klayout.db as kdb

# GDS layer and datatype of each routing layer's drawn shapes, pins and labels in the kit
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
BOUNDARY = (100, 0)


def lef_abstract(layout, cell, lef_file):
    """Fill an empty cell with its LEF outline, pins and pin labels."""
    source = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.produce_obstructions = False
    source.read(lef_file, options)
    macro = source.cell(cell.name)
    if macro is None:
        return False
    scale = source.dbu / layout.dbu
    for index in source.layer_indexes():
        info = source.get_info(index)
        match = re.fullmatch(r"(M\d)\.(PIN|LABEL)", info.name or "")
        if info.name == "OUTLINE":
            target = layout.layer(*BOUNDARY)
            cell.shapes(target).insert(macro.shapes(index), kdb.ICplxTrans(scale))
        elif match and match.group(1) in LAYERS:
            number = LAYERS[match.group(1)]
            shapes = macro.shapes(index)
            if match.group(2) == "PIN":
                cell.shapes(layout.layer(number, 0)).insert(shapes, kdb.ICplxTrans(scale))
                cell.shapes(layout.layer(number, 251)).insert(shapes, kdb.ICplxTrans(scale))
            else:
                cell.shapes(layout.layer(number, 2)).insert(shapes, kdb.ICplxTrans(scale))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and partition LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and partition layouts")
    parser.add_argument("--abstract-lef", nargs="*", default=[], help="LEF of cells without a layout (unrouted partitions)")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the LEF named by absolute path, since the reader counts paths from the DEF
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Empty the cells that LEF gave, keeping the via cells, and read the layouts into them
    # Each emptied cell is a ghost cell, which the reader fills, and every cell that is already
    # there is kept as it is. The partitions' layouts hold the kit's cells and vias too, and read
    # into cells of the same name they added their shapes again (the top's jam_slice held each
    # shape of its cells three times, and sign-off's lvs found it not drawn as its own GDS, run P10).
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    gds_options = kdb.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        print(f"gds: reading {path}")
        layout.read(path, gds_options)

    # Copy the top's own tree
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Give any partition without a GDS its abstract from LEF. The SRAMs, which have no layout in the
    # kit, stay empty cells, as in the partitions' own GDS, so that each partition here is drawn as
    # its own GDS is (sign-off's lvs holds them to each other).
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if not cell.is_empty() or (allowed and allowed.fullmatch(cell.name)):
            continue
        for lef_file in args.abstract_lef:
            if lef_abstract(result, cell, lef_file):
                print(f"gds: {cell.name} takes its abstract from {lef_file}")
                break

    # Stop on a cell without a layout and on an orphan cell
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays an empty cell (abstract only)")
            else:
                print(f"gds: error: {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: error: {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, no GDS written")

    result.write(args.out)
    print(f"gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
