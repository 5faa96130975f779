#!/usr/bin/env python3
"""Thermal estimate of the engine"""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import CannotRun, Layout, blocks_of, lef_sizes, placed_size, plain, transform  # noqa: E402


def read_power(path):
    """{instance: watts} of a sign-off power/instances.tsv."""
    if not Path(path).is_file():
        raise CannotRun(f"missing {path}")
    power = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                power[plain(row["instance"])] = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}: unparsed row {row}")
    if not power:
        raise CannotRun(f"{path}: no instances")
    return power


def cell_centres(layout, power, sizes, skip=()):
    """[(x, y, watts)] of every powered instance at the centre of its cell."""
    placed = []
    missing = []
    for name, watts in power.items():
        if name in skip:
            continue
        if name not in layout.components:
            missing.append(name)
            continue
        master, location = layout.components[name]
        if location is None or master not in sizes:
            missing.append(name)
            continue
        x, y, orient = location
        width, height = placed_size(orient, *sizes[master])
        placed.append((x + width / 2, y + height / 2, watts))
    if missing:
        raise CannotRun(f"{len(missing)} powered instances are not placed in {layout.path} "
                        f"(such as {', '.join(sorted(missing)[:3])})")
    return placed


def keepout_of(layout):
    """Box around the tile's placement keep-out."""
    if not layout.blockages:
        raise CannotRun(f"{layout.path}: no placement blockage")
    x0 = min(box[0] for box in layout.blockages)
    y0 = min(box[1] for box in layout.blockages)
    x1 = max(box[2] for box in layout.blockages)
    y1 = max(box[3] for box in layout.blockages)
    return x0, y0, x1, y1


def row_grid(layout):
    """Core box, site width and row height of a DEF's rows, in um."""
    rows = []
    pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;")
    with open(layout.path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
            found = pattern.match(line)
            if found:
                x, y, count, step = (int(value) for value in found.groups())
                rows.append((x / layout.units, y / layout.units, count, step / layout.units))
    levels = sorted({row[1] for row in rows})
    heights = [upper - lower for lower, upper in zip(levels, levels[1:])]
    if not heights:
        raise CannotRun(f"{layout.path}: too few rows to find the row grid")
    sites = {row[3] for row in rows}
    if len(sites) != 1:
        raise CannotRun(f"{layout.path}: rows of several site widths")
    site = sites.pop()
    row_height = round(min(heights), 6)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * site for r in rows), max(r[1] for r in rows) + row_height)
    return core, site, row_height


def to_local(orient, x, y, width, height):
    """A point of the placed block's frame back in the block's own frame."""
    origin = transform(orient, 0.0, 0.0, width, height)
    east = [a - b for a, b in zip(transform(orient, 1.0, 0.0, width, height), origin)]
    north = [a - b for a, b in zip(transform(orient, 0.0, 1.0, width, height), origin)]
    dx, dy = x - origin[0], y - origin[1]
    determinant = east[0] * north[1] - north[0] * east[1]
    return ((dx * north[1] - north[0] * dy) / determinant, (east[0] * dy - dx * east[1]) / determinant)


def box_distance(point, box):
    """Distance from a point to a box, 0 inside."""
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def gaussian_blur(grid, sigma):
    """Convolution with a normalized 2-D Gaussian; no heat enters from outside the die."""
    radius = int(math.ceil(4 * sigma))
    axis = numpy.arange(-radius, radius + 1)
    kernel = numpy.exp(-(axis[:, None] ** 2 + axis[None, :] ** 2) / (2 * sigma ** 2))
    kernel /= kernel.sum()
    shape = (grid.shape[0] + 2 * radius, grid.shape[1] + 2 * radius)
    spectrum = numpy.fft.rfft2(grid, shape) * numpy.fft.rfft2(kernel, shape)
    full = numpy.fft.irfft2(spectrum, shape)
    return full[radius:radius + grid.shape[0], radius:radius + grid.shape[1]]


def colour(values):
    """Dark blue through red to yellow, for values in 0..1."""
    stops = numpy.array([[0, 0, 60], [40, 40, 200], [200, 40, 60], [255, 150, 0], [255, 255, 170]], float)
    position = numpy.clip(values, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def write_png(path, image):
    """An RGB image, rows from the top."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    note = b"Comment\x00Generated by checks/thermal.py"
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", note)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_box(image, box, grid, scale, rgb):
    height = image.shape[0]
    x0, y0, x1, y1 = [int(round(value / grid * scale)) for value in box]
    x0, x1 = max(x0, 0), min(x1, image.shape[1] - 1)
    top, bottom = max(height - 1 - y1, 0), min(height - 1 - y0, height - 1)
    image[top:bottom + 1, [x0, x1]] = rgb
    image[[top, bottom], x0:x1 + 1] = rgb


def search(spots, frames, keepout_box, core, site, row_height, die, clearance):
    """Best place of the keep-out in the tile's frame over every spreading length.

    Every lower-left corner on the site and row grid is tried whose box lies
    in the core and at least the clearance inside the die. The score of a
    place is its worst distance over the lengths from the spot to the nearest
    copy's keep-out, ties going to the smaller worst distance to its centre.
    """
    width = keepout_box[2] - keepout_box[0]
    height = keepout_box[3] - keepout_box[1]
    low_x = max(core[0], die[0] + clearance)
    low_y = max(core[1], die[1] + clearance)
    high_x = min(core[2], die[2] - clearance) - width
    high_y = min(core[3], die[3] - clearance) - height
    xs = core[0] + site * numpy.arange(math.ceil((low_x - core[0]) / site - 1e-6),
                                        math.floor((high_x - core[0]) / site + 1e-6) + 1)
    ys = core[1] + row_height * numpy.arange(math.ceil((low_y - core[1]) / row_height - 1e-6),
                                              math.floor((high_y - core[1]) / row_height + 1e-6) + 1)
    if not len(xs) or not len(ys):
        raise CannotRun("no keep-out place fits inside the core and the clearance")

    # Local spots: for each length, the spot in the frame of every copy
    worst_edge = numpy.zeros((len(xs), len(ys)))
    worst_centre = numpy.zeros((len(xs), len(ys)))
    for spot in spots:
        edge = numpy.full((len(xs), len(ys)), numpy.inf)
        centre = numpy.full((len(xs), len(ys)), numpy.inf)
        for frame in frames:
            u, v = frame(spot)
            dx = numpy.maximum.reduce([xs - u, numpy.zeros_like(xs), u - (xs + width)])
            dy = numpy.maximum.reduce([ys - v, numpy.zeros_like(ys), v - (ys + height)])
            edge = numpy.minimum(edge, numpy.hypot(dx[:, None], dy[None, :]))
            centre = numpy.minimum(centre, numpy.hypot((xs + width / 2 - u)[:, None], (ys + height / 2 - v)[None, :]))
        worst_edge = numpy.maximum(worst_edge, edge)
        worst_centre = numpy.maximum(worst_centre, centre)

    order = numpy.lexsort((worst_centre.ravel(), numpy.round(worst_edge.ravel(), 2)))
    i, j = numpy.unravel_index(order[0], worst_edge.shape)
    return (float(xs[i]), float(ys[j]), float(xs[i] + width), float(ys[j] + height)), len(xs) * len(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-def", required=True)
    engine_power = parser.add_mutually_exclusive_group(required=True)
    engine_power.add_argument("--engine-power", help="the engine's sign-off power/instances.tsv")
    engine_power.add_argument("--tiles-only", action="store_true", help="leave the bands out, for development")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-power", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", default="conv_tile")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--grid-um", type=float, required=True)
    parser.add_argument("--spreading-um", type=float, nargs="+", required=True)
    parser.add_argument("--tolerance-um", type=float, required=True,
                        help="largest distance from the hottest spot to the nearest keep-out's edge")
    parser.add_argument("--search", action="store_true", help="also report the best keep-out place")
    parser.add_argument("--clearance-um", type=float, default=5.0,
                        help="least distance of a searched keep-out from the tile's edges")
    # Development: score the search over other builds' tile maps as well; the verdict reads only --tile-def
    parser.add_argument("--search-tile", nargs=2, action="append", default=[], metavar=("DEF", "POWER"),
                        help="another tile layout and its power that the search also scores")
    # Development: search again with the tile's map modelled for each place, as the keep-out's own hole moves
    parser.add_argument("--search-moved", action="store_true",
                        help="also search over a model of the tile's map with its keep-out moved to each place")
    parser.add_argument("--moved-step-um", type=float, default=1.0, help="step of the places of --search-moved")
    parser.add_argument("--shares", action="store_true",
                        help="also print the tile's power by 10 um strips and the engine's cells that weigh most "
                             "at the spot of the shortest length")
    parser.add_argument("--png", required=True)
    parser.add_argument("--png-scale", type=int, default=2, help="pixels per grid step")
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        print(f"reading the tile layout {args.tile_def}", flush=True)
        tile = Layout(args.tile_def)
        keepout_box = keepout_of(tile)
        core, site, row_height = row_grid(tile)
        print(f"reading the tile power {args.tile_power}", flush=True)
        tile_cells = cell_centres(tile, read_power(args.tile_power), sizes)
        other_tiles = []
        for other_def, other_power in args.search_tile if args.search else []:
            print(f"reading the tile layout {other_def} and its power {other_power} for the search", flush=True)
            other = Layout(other_def)
            if (other.width, other.height) != (tile.width, tile.height):
                raise CannotRun(f"{other_def}: outline {other.width} x {other.height} um, "
                                f"not the tile's {tile.width} x {tile.height} um")
            other_tiles.append((other_def, cell_centres(other, read_power(other_power), sizes)))
        print(f"reading the engine layout {args.engine_def}", flush=True)
        engine = Layout(args.engine_def)
        copies = blocks_of(engine, args.block)
        if len(copies) != args.copies:
            raise CannotRun(f"{args.engine_def}: {len(copies)} copies of {args.block}, not {args.copies}")
        engine_cells = []
        if args.engine_power:
            print(f"reading the engine power {args.engine_power}", flush=True)
            engine_cells = cell_centres(engine, read_power(args.engine_power), sizes, skip=copies)
    except (CannotRun, OSError) as error:
        print(f"error: {error}")
        print("FAIL thermal: the estimate could not run")
        return 2

    # Power density on the grid, each copy of the tile drawing the tile's own power map
    grid = args.grid_um
    columns = int(math.ceil(engine.width / grid))
    rows = int(math.ceil(engine.height / grid))
    watts = numpy.zeros((rows, columns))

    def deposit(target, points):
        points = numpy.asarray(points, float).reshape(-1, 3)
        index_x = numpy.clip(((points[:, 0] - engine.die[0]) / grid).astype(int), 0, columns - 1)
        index_y = numpy.clip(((points[:, 1] - engine.die[1]) / grid).astype(int), 0, rows - 1)
        numpy.add.at(target, (index_y, index_x), points[:, 2])

    def placed_box(x, y, orient, box):
        corners = [transform(orient, box[i], box[j], tile.width, tile.height) for i, j in ((0, 1), (2, 3))]
        return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                x + max(c[0] for c in corners), y + max(c[1] for c in corners))

    def deposit_tiles(target, cells):
        for x, y, orient in copies.values():
            deposit(target, [(x + px, y + py, w) for px, py, w in
                             ((*transform(orient, cx, cy, tile.width, tile.height), w) for cx, cy, w in cells)])

    outlines, keepouts, frames = {}, {}, []
    deposit_tiles(watts, tile_cells)
    for name, (x, y, orient) in copies.items():
        width, height = placed_size(orient, tile.width, tile.height)
        outlines[name] = (x, y, x + width, y + height)
        keepouts[name] = placed_box(x, y, orient, keepout_box)
        frames.append(lambda spot, x=x, y=y, orient=orient:
                      to_local(orient, spot[0] - x, spot[1] - y, tile.width, tile.height))
    deposit(watts, engine_cells)
    tile_mw = 1e3 * sum(w for _, _, w in tile_cells)
    engine_mw = 1e3 * sum(w for _, _, w in engine_cells)
    density = watts / (grid * grid)

    print()
    print(f"Power: {tile_mw:.2f} mW in each of {len(copies)} tiles, {engine_mw:.2f} mW in the engine's own cells, "
          f"{len(copies) * tile_mw + engine_mw:.1f} mW in all")
    if args.tiles_only:
        print("Bands: not included, no engine power was given (development run)")
    lengths = ", ".join(f"{length:g}" for length in args.spreading_um)
    print(f"Model: power density on a {grid:g} um grid, spread by a 2-D Gaussian of sigma {lengths} um, "
          f"nothing drawn from outside the die. An estimate of where the peak lies, not a temperature.")
    print(f"Peak density {density.max() * 1e8:.1f} W/cm2 in one bin, {1e8 * density.mean():.1f} W/cm2 on average")

    # Hottest spot and the keep-outs at each length
    def centre_of(box):
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def hottest(spread):
        peak_y, peak_x = numpy.unravel_index(numpy.argmax(spread), spread.shape)
        return peak_x, peak_y, (engine.die[0] + (peak_x + 0.5) * grid, engine.die[1] + (peak_y + 0.5) * grid)

    maps, spots, results = [], [], []
    for length in args.spreading_um:
        spread = gaussian_blur(density, length / grid)
        peak_x, peak_y, spot = hottest(spread)

        def level(point):
            index_x = min(int((point[0] - engine.die[0]) / grid), columns - 1)
            index_y = min(int((point[1] - engine.die[1]) / grid), rows - 1)
            return 100.0 * spread[index_y, index_x] / spread[peak_y, peak_x]

        region = next((name for name, box in outlines.items() if box_distance(spot, box) == 0.0), None)
        figures = {name: (box_distance(spot, box), math.dist(centre_of(box), spot), level(centre_of(box)))
                   for name, box in keepouts.items()}
        nearest = min(figures, key=lambda name: (figures[name][0], figures[name][1]))
        maps.append(spread)
        spots.append(spot)
        results.append((length, spot, region, figures, nearest))

    print()
    print(f"{'length (um)':>11} {'hottest spot (um)':>18} {'in':>11} {'tile frame (um)':>16} {'W/cm2':>7}")
    for (length, spot, region, _, _), spread in zip(results, maps):
        local = "--"
        if region:
            frame = frames[list(copies).index(region)]
            local = "({:.1f}, {:.1f})".format(*frame(spot))
        print(f"{length:>11g} {f'({spot[0]:.1f}, {spot[1]:.1f})':>18} {region or 'no tile':>11} {local:>16} "
              f"{1e8 * spread.max():>7.1f}")

    print()
    print("Keep-outs: distance from the hottest spot to the edge and to the centre (um, 0 inside), and the")
    print("estimated level at the centre (% of the peak)")
    header = f"{'instance':<11} {'centre (um)':>15}"
    for length in args.spreading_um:
        header += f" {f'{length:g} um: edge':>14} {'centre':>6} {'%':>5}"
    print(header)
    for name in keepouts:
        centre = centre_of(keepouts[name])
        line = f"{name:<11} {f'({centre[0]:.1f}, {centre[1]:.1f})':>15}"
        for _, _, _, figures, _ in results:
            edge, middle, percent = figures[name]
            line += f" {edge:>14.1f} {middle:>6.1f} {percent:>5.1f}"
        print(line)

    # Best place over every length, with the power map held as it is
    local_box = keepout_box
    if args.search:
        # Spots of the other tile maps, each over the same engine cells
        other_spots = []
        for other_def, other_cells in other_tiles:
            other_watts = numpy.zeros((rows, columns))
            deposit_tiles(other_watts, other_cells)
            deposit(other_watts, engine_cells)
            other_spots.append((other_def, [hottest(gaussian_blur(other_watts / (grid * grid), length / grid))[2]
                                            for length in args.spreading_um]))
        every_spot = spots + [spot for _, found in other_spots for spot in found]

        best, tried = search(every_spot, frames, keepout_box, core, site, row_height, tile.die, args.clearance_um)
        print()
        over = "over the power map as it is"
        if other_spots:
            over += f" and {len(other_spots)} more tile map{'s' if len(other_spots) > 1 else ''}"
        print(f"Search: {tried} places of the {keepout_box[2] - keepout_box[0]:.3f} x "
              f"{keepout_box[3] - keepout_box[1]:.3f} um keep-out on the grid of {site:g} um sites and "
              f"{row_height:g} um rows, at least {args.clearance_um:g} um inside the tile's edges, {over}")

        def placed_in(spot):
            name = next((name for name, box in outlines.items() if box_distance(spot, box) == 0.0), None)
            if name is None:
                return "({:.1f}, {:.1f}) um outside the tiles".format(*spot)
            return "({:.1f}, {:.1f}) um in {} at ({:.1f}, {:.1f})".format(
                *spot, name, *frames[list(copies).index(name)](spot))

        def distances_to(box, found):
            return [min(box_distance(spot, placed_box(x, y, orient, box)) for x, y, orient in copies.values())
                    for spot in found]

        def per_length(distances):
            return ", ".join(f"{length:g} um: {distance:.1f}" for length, distance in zip(args.spreading_um, distances))

        for what, box in (("present", keepout_box), ("best", best)):
            distances = distances_to(box, spots)
            print(f"  {what:<8} keep-out ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, "
                  f"centre ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f}) um in the tile's frame; "
                  f"distance to its edge {per_length(distances)}; worst {max(distances):.1f} um")
        for other_def, found in other_spots:
            print(f"  map of {other_def}: hottest spots {', '.join(placed_in(spot) for spot in found)}")
            for what, box in (("present", keepout_box), ("best", best)):
                distances = distances_to(box, found)
                print(f"    {what:<8} distance to its edge {per_length(distances)}; worst {max(distances):.1f} um")
        if other_spots:
            for what, box in (("present", keepout_box), ("best", best)):
                print(f"  {what:<8} worst over the {len(other_spots) + 1} maps "
                      f"{max(distances_to(box, every_spot)):.1f} um")
        if max(distances_to(best, every_spot)) == 0.0:
            print("  one place contains the hottest spot at every length")
        else:
            print("  no place contains the hottest spot at every length; the best one minimizes the worst distance")

    # Development: where the power lies. The tile's power in strips 10 um wide
    # across its width, and the engine's own cells by module, weighted by the
    # shortest length's Gaussian at its spot.
    if args.shares:
        print()
        strips = numpy.zeros(int(math.ceil(tile.width / 10)))
        for x, _, w in tile_cells:
            strips[min(int(x // 10), len(strips) - 1)] += w
        print("Tile power in strips 10 um wide from the west edge (mW): " +
              " ".join(f"{1e3 * w:.2f}" for w in strips))
        length, spot = args.spreading_um[0], spots[0]
        weights = {}
        for name, watts in read_power(args.engine_power).items() if args.engine_power else []:
            if name in copies or name not in engine.components or engine.components[name][1] is None:
                continue
            x, y, _ = engine.components[name][1]
            module = name.split(".")[0].split("/")[0] if name.startswith("u_") else "other cells"
            weight = watts * math.exp(-((x - spot[0]) ** 2 + (y - spot[1]) ** 2) / (2 * length ** 2))
            weights[module] = weights.get(module, 0.0) + weight
        total = sum(weights.values())
        print(f"Engine's own cells weighted by the {length:g} um Gaussian at ({spot[0]:.1f}, {spot[1]:.1f}) um: "
              f"{1e3 * total:.3f} mW in all; " +
              ", ".join(f"{module} {100 * w / total:.0f}%" for module, w in
                        sorted(weights.items(), key=lambda item: -item[1])[:4] if total))

    # Development: the keep-out's own hole moves the tile's map. For each place
    # on a coarser grid, the present keep-out is filled with points at the
    # tile's mean density, the cells and points inside the place's box are
    # taken out, the tile's power is kept by scaling, and the spots are found
    # again.
    if args.search_moved:
        width = keepout_box[2] - keepout_box[0]
        height = keepout_box[3] - keepout_box[1]
        step = args.moved_step_um
        xs = numpy.arange(tile.die[0] + args.clearance_um, tile.die[2] - args.clearance_um - width + 1e-6, step)
        ys = numpy.arange(tile.die[1] + args.clearance_um, tile.die[3] - args.clearance_um - height + 1e-6, step)
        cells = numpy.asarray(tile_cells, float)
        tile_watts = cells[:, 2].sum()
        free_area = (tile.die[2] - tile.die[0]) * (tile.die[3] - tile.die[1]) - width * height
        lattice = 0.25
        fill = [(x, y) for x in numpy.arange(keepout_box[0] + lattice / 2, keepout_box[2], lattice)
                for y in numpy.arange(keepout_box[1] + lattice / 2, keepout_box[3], lattice)]
        fill = numpy.array([(x, y, tile_watts / free_area * lattice * lattice) for x, y in fill])
        scored = []
        for x0 in xs:
            for y0 in ys:
                box = (x0, y0, x0 + width, y0 + height)
                points = numpy.concatenate([cells, fill])
                inside = ((points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) &
                          (points[:, 1] >= box[1]) & (points[:, 1] <= box[3]))
                model = points[~inside]
                model[:, 2] *= tile_watts / model[:, 2].sum()
                model_watts = numpy.zeros((rows, columns))
                for x, y, orient in copies.values():
                    px, py = transform(orient, model[:, 0], model[:, 1], tile.width, tile.height)
                    deposit(model_watts, numpy.column_stack([x + px, y + py, model[:, 2]]))
                deposit(model_watts, engine_cells)
                found = [hottest(gaussian_blur(model_watts / (grid * grid), length / grid))[2]
                         for length in args.spreading_um]
                distances = [min(box_distance(spot, placed_box(x, y, orient, box)) for x, y, orient in copies.values())
                             for spot in found]
                scored.append((max(distances), box, distances, found))
        scored.sort(key=lambda entry: entry[0])
        print()
        print(f"Search with the hole moved: {len(scored)} places on a {step:g} um grid, at least "
              f"{args.clearance_um:g} um inside the tile's edges, each over its own modelled tile map")
        for worst, box, distances, found in scored[:5]:
            spots_text = ", ".join("({:.1f}, {:.1f})".format(*spot) for spot in found)
            print(f"  centre ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f}) um: distance to its edge "
                  f"{', '.join(f'{length:g} um: {d:.1f}' for length, d in zip(args.spreading_um, distances))}; "
                  f"worst {worst:.1f} um; spots {spots_text}")
        passing = sum(1 for worst, _, _, _ in scored if worst <= args.tolerance_um)
        print(f"  {passing} of {len(scored)} places lie within {args.tolerance_um:g} um at every length")

    # Picture: one panel a length, west to east in the order given. The spread
    # density is drawn in steps of 2% of its peak, tile outlines in grey,
    # keep-outs in white and the hottest spot in green.
    scale = args.png_scale
    panels = []
    for spread, spot in zip(maps, spots):
        normal = (spread - spread.min()) / max(spread.max() - spread.min(), 1e-30)
        normal = numpy.floor(normal * 50) / 50
        image = colour(numpy.kron(normal[::-1], numpy.ones((scale, scale))))
        for box in outlines.values():
            draw_box(image, box, grid, scale, (150, 150, 150))
        for box in keepouts.values():
            draw_box(image, box, grid, scale, (255, 255, 255))
        draw_box(image, (spot[0] - 2, spot[1] - 2, spot[0] + 2, spot[1] + 2), grid, scale, (0, 255, 0))
        panels.append(image)
        panels.append(numpy.full((image.shape[0], 4 * scale, 3), 255, numpy.uint8))
    Path(args.png).parent.mkdir(parents=True, exist_ok=True)
    write_png(args.png, numpy.concatenate(panels[:-1], axis=1))
    print(f"map: {args.png} (one panel a length: {lengths} um)")

    # Verdict: at every length the nearest keep-out holds the spot or lies
    # within the tolerance of it
    print()
    misses = 0
    for length, spot, region, figures, nearest in results:
        edge = figures[nearest][0]
        ok = edge <= args.tolerance_um
        misses += not ok
        where = "contains it" if edge == 0.0 else f"lies {edge:.1f} um from it"
        print(f"{'ok  ' if ok else 'MISS'} {length:g} um: the nearest keep-out, in {nearest}, {where} "
              f"(at most {args.tolerance_um:g} um)")
    if misses:
        print(f"FAIL thermal: the nearest keep-out lies more than {args.tolerance_um:g} um from the hottest spot "
              f"at {misses} of {len(results)} spreading lengths")
        return 1
    print(f"PASS thermal: at each of the {len(results)} spreading lengths the nearest keep-out lies within "
          f"{args.tolerance_um:g} um of the hottest spot")
    return 0


if __name__ == "__main__":
    sys.exit(main())
