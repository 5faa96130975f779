#!/usr/bin/env python3
# Engine abstract for the chip

import argparse
import re
import sys

ROUTING_OBSTRUCTIONS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
# Over the keep-outs these are obstructed only where a wire of the engine or
# the tile lies, grown by the layer's minimum spacing, so that the chip can
# reach the monitor from M8 between the straps
ACCESS_LAYERS = {"M5": 24, "M6": 32, "M7": 32}
POWER_LAYERS = ["M8", "M9"]
POWER_NETS = {"VDD": "POWER", "VSS": "GROUND"}


def section(text, name, path):
    found = re.search(rf"^{name}\b.*?^END {name}\b", text, re.S | re.M)
    if found is None:
        sys.exit(f"no {name} section in {path}")
    return found.group(0)


def read_layout(path):
    """Units, die and text of a DEF."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if units is None or die is None:
        sys.exit(f"no units or die area in {path}")
    return int(units.group(1)), [int(v) for v in die.groups()], text


def read_keepout(path):
    """Routing blockages of the tile on the keep-out layers, by layer."""
    units, die, text = read_layout(path)
    blockages = {}
    for layer, *box in re.findall(
            r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
            section(text, "BLOCKAGES", path)):
        if layer in KEEPOUT_LAYERS:
            blockages.setdefault(layer, []).append([int(v) for v in box])
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in blockages]
    if missing:
        sys.exit(f"the tile has no keep-out blockage on {', '.join(missing)} in {path}")
    return units, die, blockages


def place(box, origin, orient, size):
    """A box of the master in the parent's coordinates, DEF orientation."""
    x0, y0 = origin
    width, height = size
    transforms = {
        "N": lambda x, y: (x0 + x, y0 + y),
        "S": lambda x, y: (x0 + width - x, y0 + height - y),
        "FN": lambda x, y: (x0 + width - x, y0 + y),
        "FS": lambda x, y: (x0 + x, y0 + height - y),
        "W": lambda x, y: (x0 + height - y, y0 + x),
        "E": lambda x, y: (x0 + y, y0 + width - x),
        "FW": lambda x, y: (x0 + y, y0 + x),
        "FE": lambda x, y: (x0 + height - y, y0 + width - x),
    }
    if orient not in transforms:
        sys.exit(f"unknown orientation {orient}")
    xa, ya = transforms[orient](box[0], box[1])
    xb, yb = transforms[orient](box[2], box[3])
    return [min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)]


def read_instances(text, master, path):
    """Placed instances of a master: name, origin and orientation."""
    found = re.findall(
        rf"^\s*- (\S+) {re.escape(master)}\b[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
        section(text, "COMPONENTS", path), re.M)
    return [(name, (int(x), int(y)), orient) for name, x, y, orient in found]


def read_straps(text, path):
    """Wire shapes of the supply nets on the power layers, by net and layer."""
    straps = {}
    for entry in section(text, "SPECIALNETS", path).split("\n    - ")[1:]:
        net = entry.split()[0]
        if net not in POWER_NETS:
            continue
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW) (M\d+) (\d+)(?: \+ SHAPE \S+)? ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)(?!\S)",
                entry):
            if layer not in POWER_LAYERS or int(width) == 0:
                continue
            coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            if len(coords) < 2:
                continue
            previous = None
            for x, y in coords:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    half = int(width) // 2
                    if previous[0] == x:
                        box = [x - half, min(previous[1], y), x + half, max(previous[1], y)]
                    elif previous[1] == y:
                        box = [min(previous[0], x), y - half, max(previous[0], x), y + half]
                    else:
                        sys.exit(f"diagonal {layer} wire of {net} in {path}")
                    straps.setdefault(net, {}).setdefault(layer, []).append(box)
                previous = (x, y)
    for net in POWER_NETS:
        for layer in POWER_LAYERS:
            if not straps.get(net, {}).get(layer):
                sys.exit(f"{net} has no straps on {layer} in {path}")
    return straps


def routed_metal(path, lefs, layers, skip_master=None):
    """Wires, vias and patches of a DEF on the given layers, by layer, as
    regions in DEF units, leaving out instances of skip_master."""
    import klayout.db as db
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    found = {layer: db.Region() for layer in layers}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name not in layers:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip_master:
            shapes.unselect_cells(skip_master)
        found[name].insert(shapes)
    return layout.dbu, {layer: region.merged() for layer, region in found.items()}


def placement(origin, orient, die):
    """The transformation that places a block of this die at a DEF origin."""
    import klayout.db as db
    codes = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0,
             "W": db.Trans.R90, "E": db.Trans.R270, "FW": db.Trans.M45, "FE": db.Trans.M135}
    if orient not in codes:
        sys.exit(f"unknown orientation {orient}")
    turn = db.Trans(codes[orient], 0, 0)
    placed = turn * db.Box(*die)
    return db.Trans(codes[orient], origin[0] - placed.left, origin[1] - placed.bottom)


def access_obstructions(openings, engine_metal, tile_metal, instances, tile_die):
    """Rectangles that obstruct each access layer inside the keep-out openings:
    the engine's and the tile's metal, grown by the minimum spacing."""
    import klayout.db as db
    found = {}
    for layer, spacing in ACCESS_LAYERS.items():
        metal = engine_metal[layer].dup()
        for _, origin, orient in instances:
            metal += tile_metal[layer].transformed(placement(origin, orient, tile_die))
        rects = []
        for box in openings[layer]:
            window = db.Region(db.Box(*box))
            blocked = ((metal & window.sized(spacing)).sized(spacing) & window).merged()
            for polygon in blocked.each():
                for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    if not part.is_box():
                        sys.exit(f"obstruction on {layer} at {part} is not a rectangle")
                    b = part.bbox()
                    rects.append([b.left, b.bottom, b.right, b.top])
        found[layer] = rects
    return found


def signal_wires_on(text, layers, path):
    """Count the signal wire segments on the given layers."""
    nets = section(text, "NETS", path)
    return len(re.findall(rf"(?:ROUTED|NEW) (?:{'|'.join(layers)}) ", nets))


def subtract(die, holes):
    """The die less the holes, as rectangles in vertical slabs."""
    xs = sorted({die[0], die[2]} | {v for hole in holes for v in (hole[0], hole[2])})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        cuts = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        spans = []
        bottom = die[1]
        for low, high in cuts:
            if low > bottom:
                spans.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < die[3]:
            spans.append((bottom, die[3]))
        # Join a slab to the one before when their spans agree
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [[left, low, right, high] for left, right, spans in slabs for low, high in spans]


def contained(box, boxes):
    return any(o[0] <= box[0] and o[1] <= box[1] and o[2] >= box[2] and o[3] >= box[3] for o in boxes)


def split_lef(text, path):
    """Header, macro head, pins by name and tail of a one-macro LEF."""
    macro = re.search(r"^MACRO (\S+)\n", text, re.M)
    if macro is None:
        sys.exit(f"no macro in {path}")
    first_pin = re.search(r"^  PIN ", text[macro.end():], re.M)
    obs = re.search(r"^  OBS\n", text, re.M)
    end = re.search(rf"^END {re.escape(macro.group(1))}\n", text, re.M)
    if first_pin is None or obs is None or end is None:
        sys.exit(f"the macro in {path} has no pins, no OBS or no end")
    head = text[:macro.end() + first_pin.start()]
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text[:obs.start()], re.M | re.S):
        pins[found.group(1)] = found.group(0)
    return macro.group(1), head, pins, text[end.start():]


def fmt(value, units):
    return f"{value / units:.6f}".rstrip("0").rstrip(".")


def rect_line(box, units, indent):
    return f"{indent}RECT {' '.join(fmt(v, units) for v in box)} ;\n"


def main():
    parser = argparse.ArgumentParser(description="Write the engine's abstract from the routed engine.")
    parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
    parser.add_argument("--def", dest="layout", required=True, help="routed engine")
    parser.add_argument("--tile-def", required=True, help="routed tile, for its keep-out")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract")
    parser.add_argument("--tile-master", default="conv_tile")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the engine and the tile
    print(f"abstract: reading {args.layout}")
    units, die, text = read_layout(args.layout)
    tile_units, tile_die, keepout = read_keepout(args.tile_def)
    if tile_units != units:
        sys.exit(f"the tile counts {tile_units} units a micron and the engine {units}")
    tile_size = (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
    instances = read_instances(text, args.tile_master, args.layout)
    if len(instances) != args.instances:
        sys.exit(f"{len(instances)} instances of {args.tile_master}, not {args.instances}")
    straps = read_straps(text, args.layout)
    stray = signal_wires_on(text, POWER_LAYERS, args.layout)
    if stray:
        sys.exit(f"{stray} signal wire segments on {' and '.join(POWER_LAYERS)}, which must carry power only")

    # Place the tile's keep-out in every instance, on the access layers too
    openings = {layer: [] for layer in KEEPOUT_LAYERS + list(ACCESS_LAYERS)}
    for name, origin, orient in instances:
        for layer, boxes in keepout.items():
            for box in boxes:
                placed = place(box, origin, orient, tile_size)
                openings[layer].append(placed)
                if layer == KEEPOUT_LAYERS[0]:
                    print("abstract: opening of %s at %s um" % (name, " ".join(fmt(v, units) for v in placed)))
                    for access in ACCESS_LAYERS:
                        openings[access].append(placed)

    # The metal over the openings on the access layers
    print(f"abstract: reading the metal on {', '.join(ACCESS_LAYERS)} of {args.layout} and {args.tile_def}")
    engine_dbu, engine_metal = routed_metal(args.layout, args.lefs + [args.tile_lef], list(ACCESS_LAYERS),
                                            args.tile_master)
    tile_dbu, tile_metal = routed_metal(args.tile_def, args.lefs, list(ACCESS_LAYERS))
    for dbu in (engine_dbu, tile_dbu):
        if abs(dbu * units - 1) > 1e-9:
            sys.exit(f"the layouts read at {dbu} um a unit, the DEF counts {units} units a micron")
    access = access_obstructions(openings, engine_metal, tile_metal, instances, tile_die)
    for layer, rects in access.items():
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
        total = sum((b[2] - b[0]) * (b[3] - b[1]) for b in openings[layer])
        print(f"abstract: {layer} over the keep-outs: {len(rects)} obstructions, "
              f"{100.0 * (1 - area / total):.1f}% of the openings left free")

    # Take the signal pins from the tool's abstract, the supply pins from the straps
    lef_text = open(args.lef).read()
    macro, head, pins, tail = split_lef(lef_text, args.lef)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", head)
    if size is None or abs(float(size.group(1)) * units - die[2]) > 1 or abs(float(size.group(2)) * units - die[3]) > 1:
        sys.exit(f"the size of {macro} in {args.lef} is not the die of {args.layout}")
    for net in POWER_NETS:
        if net not in pins:
            sys.exit(f"{args.lef} has no {net} pin")
        for layer, *box in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", pins[net]):
            for corners in re.findall(r"RECT ([^;]+);", box[0]):
                values = [round(float(v) * units) for v in corners.split()]
                if layer in POWER_LAYERS and not contained(values, straps[net][layer]):
                    sys.exit(f"{net} shape {corners.strip()} on {layer} in {args.lef} lies on no strap")

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/views/abstract.py from {args.lef} and {args.layout}; do not edit.\n")
        out.write(re.sub(r"^#.*\n", "", head, flags=re.M))
        for name, body in pins.items():
            if name not in POWER_NETS:
                out.write(body)
        for net, use in POWER_NETS.items():
            out.write(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n")
            for layer in POWER_LAYERS:
                out.write(f"      LAYER {layer} ;\n")
                for box in sorted(straps[net][layer]):
                    out.write(rect_line(box, units, "        "))
            out.write(f"    END\n  END {net}\n")
        out.write("  OBS\n")
        for layer in ROUTING_OBSTRUCTIONS:
            out.write(f"    LAYER {layer} ;\n")
            for box in subtract(die, openings.get(layer, [])) + access.get(layer, []):
                out.write(rect_line(box, units, "      "))
        out.write("  END\n")
        out.write(tail)

    signals = len(pins) - len(POWER_NETS)
    strap_count = {net: sum(len(straps[net][layer]) for layer in POWER_LAYERS) for net in POWER_NETS}
    print(f"abstract: wrote {args.out}: {signals} signal pins, VDD {strap_count['VDD']} and VSS "
          f"{strap_count['VSS']} straps on {' and '.join(POWER_LAYERS)}, "
          f"{len(instances)} openings on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]}, "
          f"and on {', '.join(ACCESS_LAYERS)} around the metal that crosses them")


if __name__ == "__main__":
    main()
