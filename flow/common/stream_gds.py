"""Stream a routed DEF to GDS with the kit's cell layouts"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map. The LEF paths of the
    # technology file count from the DEF's folder, so they are replaced by
    # the full paths; without them the DEF's vias are lost with a warning.
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    print(f"Reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF has no cell {args.top}")

    # Empty the cells that the LEF views made, keeping the DEF's vias, and
    # read the cell layouts into them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"Merging {path}")
        layout.read(path)

    # Copy the top cell's tree alone, which leaves out the library's unused
    # cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    faults = []
    for cell in merged.each_cell():
        if cell.is_empty():
            faults.append(f"cell {cell.name} has no layout")
        elif cell.name != args.top and cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is placed nowhere")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"{len(faults)} faults in the merged layout")

    merged.write(args.out)
    used = sum(1 for _ in merged.each_cell()) - 1
    print(f"Wrote {args.out}: {used} cells under {args.top}, database unit {merged.dbu} um")


if __name__ == "__main__":
    main()
