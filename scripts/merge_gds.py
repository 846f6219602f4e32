"""Stream a routed DEF to GDS with the layouts of its standard cells.

The DEF is read with the platform's KLayout technology (its LEF and DEF layer map), every cell but
the top and the vias is emptied, and the cell libraries' GDS files then fill them in again. Cells
stay instances. A cell that is still empty afterwards is an error, unless its name matches
--allow-empty (the SRAM macros, which the kit ships without a layout, stay black boxes).
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cell libraries")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology's LEF paths count from the DEF's folder, so they are replaced by the given ones
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: {args.def_file} has no cell {args.top}")
    placed = {layout.cell(index).name for index in top.each_child_cell()}

    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.cells:
        layout.read(path)

    # a fresh layout keeps the top and what it places, and none of the libraries' other cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1
    if len(merged.top_cells()) != 1:
        print(f"error: {len(merged.top_cells())} top cells")
        errors += 1
    names = {cell.name for cell in merged.each_cell()}
    missing = sorted(name for name in placed if name not in names)
    for name in missing:
        print(f"error: cell {name} of the DEF is missing from the GDS")
        errors += 1
    if errors:
        sys.exit(f"error: {errors} faults, no GDS written")

    merged.write(args.out)
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"gds: top {args.top}, {instances} instances of {len(names) - 1} cells, "
          f"black boxes: {', '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
