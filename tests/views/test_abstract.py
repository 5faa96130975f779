#!/usr/bin/env python3
# Engine abstract read back

import argparse
import re
import sys

import klayout.db as db

# Pin plan of the specification: edge and layer by pin name
PIN_PLAN = [
    (r"(act|wgt)_", "west", "M4"),
    (r"psum_", "south", "M5"),
    (r"(axi_|clk$|rst_n$|scan_|test_mode$)", "north", "M5"),
]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
# Obstructed over the whole engine except over the keep-outs, where only the
# metal that crosses them is obstructed
ACCESS_LAYERS = ["M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
# A via stack from M4 to M8 needs a free square of this side (nm) on M5 to
# M7 off the M8 straps
VIA_STACK_NM = 100

# Bump grid of the specification: pitch, first centre from the south-west
# corner and footprint on M9, in um. VDD where the indices sum to an even number.
BUMP_PITCH_UM = 60
BUMP_OFFSET_UM = 30
BUMP_FOOTPRINT_UM = 20

misses = []


def cannot_run(message):
    print(f"ERROR {message}")
    sys.exit(2)


def expect(condition, message):
    if not condition:
        misses.append(message)
        print(f"MISS {message}")
    return condition


def read_abstract(path):
    """The macro of a LEF, its layers by name and its dbu."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.pin_property_name = "pin"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    cells = [cell for cell in layout.each_cell() if cell.name != "OUTLINE"]
    if len(cells) != 1:
        cannot_run(f"{path} holds {len(cells)} macros")
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    return layout, cells[0], layers


def region(cell, layers, name):
    shapes = db.Region()
    if name in layers:
        shapes.insert(cell.begin_shapes_rec(layers[name]))
    return shapes.merged()


def netlist_pins(path, top):
    """Every port bit of the top module."""
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if module is None:
        cannot_run(f"no module {top} in {path}")
    pins = set()
    for _, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                         module.group(0), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            pins.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            pins.add(name)
    return pins


def def_metal(path, lefs, skip_master=None):
    """Metal of a DEF on the access layers, by layer, instances of skip_master left out."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    metal = {}
    for layer in ACCESS_LAYERS:
        index = layout.find_layer(db.LayerInfo(layer))
        if index is None:
            # A layout without wires on the layer has no such layer
            metal[layer] = db.Region()
            continue
        shapes = layout.top_cell().begin_shapes_rec(index)
        if skip_master:
            shapes.unselect_cells(skip_master)
        metal[layer] = db.Region(shapes).merged()
    return metal


def keepout_places(engine_def, tile_settings, master):
    """The tile's keep-out in each instance, in engine dbu, for N instances."""
    text = open(engine_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    settings = re.search(r"^keepout_um (\S+) (\S+) (\S+) (\S+)", open(tile_settings).read(), re.M)
    if settings is None:
        cannot_run(f"no keepout_um line in {tile_settings}")
    box = [round(float(v) * units) for v in settings.groups()]
    places = {}
    for name, x, y, orient in re.findall(
            rf"^\s*- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if orient != "N":
            cannot_run(f"{name} is placed {orient}; the test knows only N")
        places[name] = db.Box(int(x) + box[0], int(y) + box[1], int(x) + box[2], int(y) + box[3])
    return units, places, db.Box(*box)


def main():
    parser = argparse.ArgumentParser(description="Check the engine's abstract against the pin plan and the layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="engine netlist, for the port list")
    parser.add_argument("--def", dest="layout", required=True, help="routed engine, for the tile places")
    parser.add_argument("--tile-settings", required=True, help="tile floorplan report, for its keep-out")
    parser.add_argument("--top", default="conv_engine")
    parser.add_argument("--tile-def", required=True, help="routed tile, for its metal over the keep-out")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract")
    parser.add_argument("--tile-master", default="conv_tile")
    parser.add_argument("--instances", type=int, default=8)
    args = parser.parse_args()

    print(f"abstract test: reading {args.lef}")
    layout, cell, layers = read_abstract(args.lef)
    die = region(cell, layers, "OUTLINE").bbox()
    expect(cell.name == args.top, f"macro {cell.name}, not {args.top}")
    expect(not die.empty(), "the macro has no outline")

    # Signal pins on their edges and layers
    pins = {}
    for layer in layers:
        if not layer.endswith(".PIN"):
            continue
        for shape in cell.shapes(layers[layer]).each():
            pins.setdefault(shape.property("pin"), []).append((layer[:-4], shape.bbox()))
    expected = netlist_pins(args.netlist, args.top)
    missing = sorted(expected - set(pins))
    expect(not missing, f"{len(missing)} ports have no pin, first {missing[:3]}")
    extra = sorted(set(pins) - expected - {"VDD", "VSS"})
    expect(not extra, f"{len(extra)} pins are no port, first {extra[:3]}")
    placed = {"west": 0, "south": 0, "north": 0}
    for name in sorted(expected & set(pins)):
        rule = next(((edge, layer) for pattern, edge, layer in PIN_PLAN if re.match(pattern, name)), None)
        if not expect(rule is not None, f"pin {name} is in no group of the pin plan"):
            continue
        edge, layer = rule
        touches = {"west": lambda b: b.left == die.left, "east": lambda b: b.right == die.right,
                   "south": lambda b: b.bottom == die.bottom, "north": lambda b: b.top == die.top}[edge]
        shapes = pins[name]
        if expect(all(shape_layer == layer and touches(box) for shape_layer, box in shapes),
                  f"pin {name} is not on the {edge} edge on {layer}: "
                  + ", ".join(f"{shape_layer} {box}" for shape_layer, box in shapes)):
            placed[edge] += 1
    print("abstract test: signal pins on their edge and layer: "
          + ", ".join(f"{edge} {count}" for edge, count in placed.items()))

    # Supply pins on the power layers only
    for net in ("VDD", "VSS"):
        shapes = pins.get(net, [])
        for layer in POWER_LAYERS:
            count = sum(1 for shape_layer, _ in shapes if shape_layer == layer)
            expect(count > 0, f"{net} has no pin shape on {layer}")
            print(f"abstract test: {net} has {count} pin shapes on {layer}")
        others = sorted({shape_layer for shape_layer, _ in shapes} - set(POWER_LAYERS))
        expect(not others, f"{net} has pin shapes on {others}")
    for layer in POWER_LAYERS:
        expect(region(cell, layers, f"{layer}.OBS").is_empty(), f"{layer} is obstructed over its supply pins")

    # Every bump over the engine lands on M9 pins of its own net
    micron = round(1 / layout.dbu)
    half = BUMP_FOOTPRINT_UM * micron // 2
    supply_pins = {net: db.Region([box for shape_layer, box in pins.get(net, []) if shape_layer == "M9"])
                   for net in ("VDD", "VSS")}
    landed = 0
    bumps = 0
    for column in range(die.width() // (BUMP_PITCH_UM * micron) + 1):
        for row in range(die.height() // (BUMP_PITCH_UM * micron) + 1):
            x = die.left + (BUMP_OFFSET_UM + column * BUMP_PITCH_UM) * micron
            y = die.bottom + (BUMP_OFFSET_UM + row * BUMP_PITCH_UM) * micron
            footprint = db.Box(x - half, y - half, x + half, y + half)
            if not die.contains(footprint.p1) or not die.contains(footprint.p2):
                continue
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps += 1
            if expect(not (supply_pins[net] & db.Region(footprint)).is_empty(),
                      f"the {net} bump at ({x / micron:g}, {y / micron:g}) um lands on no {net} pin on M9"):
                landed += 1
    expect(bumps > 0, "no bump lies over the engine")
    print(f"abstract test: {landed} of {bumps} bumps land on M9 pins of their net")

    # Openings over the keep-outs on M1 to M4, full obstructions on M5 to M7
    units, places, keepout_box = keepout_places(args.layout, args.tile_settings, args.tile_master)
    if abs(layout.dbu * units - 1) > 1e-9:
        cannot_run("the LEF and the DEF count different units")
    expect(len(places) == args.instances, f"{len(places)} instances of {args.tile_master}, not {args.instances}")
    outline = db.Region(die)
    for layer in KEEPOUT_LAYERS:
        obstruction = region(cell, layers, f"{layer}.OBS")
        found = 0
        for name, box in sorted(places.items()):
            inside = obstruction & db.Region(box)
            ring = db.Region(box.enlarged(1000, 1000)) - db.Region(box)
            if (expect(inside.is_empty(), f"{layer} is obstructed over the keep-out of {name} ({inside.area() / 1e6:.2f} um2)")
                    and expect((ring - obstruction).is_empty(), f"{layer} is open around the keep-out of {name}")):
                found += 1
        free = outline - obstruction
        expected_free = sum(box.area() for box in places.values())
        expect(free.area() == expected_free,
               f"{layer} leaves {free.area() / 1e6:.2f} um2 free, the keep-outs {expected_free / 1e6:.2f} um2")
        print(f"abstract test: {layer} open at {found} of {len(places)} keep-outs")

    # On M5 to M7, obstructions over the whole engine but the keep-outs, and
    # over these on all metal of the engine and of the tile's copies
    print(f"abstract test: reading the metal of {args.layout} and {args.tile_def}")
    engine_metal = def_metal(args.layout, args.lefs + [args.tile_lef], args.tile_master)
    tile_metal = def_metal(args.tile_def, args.lefs)
    openings = db.Region(list(places.values()))
    blocked = db.Region()
    for layer in ACCESS_LAYERS:
        obstruction = region(cell, layers, f"{layer}.OBS")
        blocked += obstruction
        outside = (outline - openings) - obstruction
        expect(outside.is_empty(), f"{layer} is open outside the keep-outs ({outside.area() / 1e6:.2f} um2)")
        metal = engine_metal[layer].dup()
        for name, box in places.items():
            metal += tile_metal[layer].transformed(db.Trans(box.left - keepout_box.left, box.bottom - keepout_box.bottom))
        covered = 0
        for name, box in sorted(places.items()):
            bare = (metal & db.Region(box)) - obstruction
            if expect(bare.is_empty(), f"{layer} leaves {bare.area() / 1e6:.3f} um2 of metal open over the keep-out of {name}"):
                covered += 1
        print(f"abstract test: {layer} obstructs the metal over {covered} of {len(places)} keep-outs")
    # Room for a via stack from M4 in the keep-out to M8 between the straps
    blocked += db.Region([box for shape_layer, box in pins.get("VDD", []) + pins.get("VSS", []) if shape_layer == "M8"])
    half = VIA_STACK_NM * micron // 2000
    reachable = 0
    for name, box in sorted(places.items()):
        sites = db.Region(box).sized(-half) - blocked.sized(half)
        if expect(not sites.is_empty(), f"no via stack reaches the keep-out of {name} from M8"):
            reachable += 1
        print(f"abstract test: {name}: via stack sites over {sites.area() / 1e6:.2f} um2 of the keep-out")
    print(f"abstract test: a via stack from M8 reaches {reachable} of {len(places)} keep-outs")

    if misses:
        print(f"FAIL abstract: {len(misses)} misses")
        sys.exit(1)
    print("PASS abstract")


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError) as error:
        cannot_run(error)
