"""Write the tile's GDS without the cells that the engine's stream makes itself"""

import argparse
import sys

import klayout.db as db


def shape_set(layout, cell):
    """Every shape of a cell, by layer, as text in microns."""
    found = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            text = str(shape.dtext) if shape.is_text() else str(shape.dpolygon)
            found.add((info.layer, info.datatype, text))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="streamed GDS of the tile")
    parser.add_argument("--top", required=True, help="top cell of the tile")
    parser.add_argument("--kit", nargs="+", required=True, help="GDS files of the kit's cells")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the engine")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Names of the kit's cells, which the engine's stream reads from the kit
    kit_cells = set()
    for path in args.kit:
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())

    # Vias of the engine's DEF, read as the engine's stream reads them
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    engine = db.Layout()
    print(f"Reading {args.def_file}")
    engine.read(args.def_file, options)

    layout = db.Layout()
    print(f"Reading {args.gds}")
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the GDS has no cell {args.top}")

    # Empty each kit cell and each via that the engine defines too, keeping
    # its name and its placements. A merge adds a second copy to a cell of the
    # same name, which would double every shape of these cells.
    emptied = 0
    faults = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in kit_cells:
            cell.clear_shapes()
            cell.clear_insts()
            emptied += 1
            continue
        twin = engine.cell(cell.name)
        if twin is None:
            continue
        if shape_set(layout, cell) != shape_set(engine, twin):
            faults.append(f"cell {cell.name} differs between the tile's GDS and the engine's DEF")
            continue
        cell.clear_shapes()
        emptied += 1
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"{len(faults)} cells of the tile clash with the engine's")

    layout.write(args.out)
    print(f"Wrote {args.out}: {args.top} with {emptied} cells left to the engine's stream")


if __name__ == "__main__":
    main()
