#!/usr/bin/env python3
"""Thermal estimate of the engine"""

import argparse
import csv
import math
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
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def draw_box(image, box, grid, scale, rgb):
    height = image.shape[0]
    x0, y0, x1, y1 = [int(round(value / grid * scale)) for value in box]
    x0, x1 = max(x0, 0), min(x1, image.shape[1] - 1)
    top, bottom = max(height - 1 - y1, 0), min(height - 1 - y0, height - 1)
    image[top:bottom + 1, [x0, x1]] = rgb
    image[[top, bottom], x0:x1 + 1] = rgb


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
    parser.add_argument("--spreading-um", type=float, required=True)
    parser.add_argument("--tolerance-um", type=float, required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        print(f"reading the tile layout {args.tile_def}", flush=True)
        tile = Layout(args.tile_def)
        keepout_box = keepout_of(tile)
        print(f"reading the tile power {args.tile_power}", flush=True)
        tile_cells = cell_centres(tile, read_power(args.tile_power), sizes)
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

    def deposit(points):
        points = numpy.asarray(points, float).reshape(-1, 3)
        index_x = numpy.clip(((points[:, 0] - engine.die[0]) / grid).astype(int), 0, columns - 1)
        index_y = numpy.clip(((points[:, 1] - engine.die[1]) / grid).astype(int), 0, rows - 1)
        numpy.add.at(watts, (index_y, index_x), points[:, 2])

    outlines, keepouts = {}, {}
    for name, (x, y, orient) in copies.items():
        width, height = placed_size(orient, tile.width, tile.height)
        outlines[name] = (x, y, x + width, y + height)
        moved = [(x + px, y + py, w) for px, py, w in
                 ((*transform(orient, cx, cy, tile.width, tile.height), w) for cx, cy, w in tile_cells)]
        deposit(moved)
        corners = [transform(orient, keepout_box[i], keepout_box[j], tile.width, tile.height) for i, j in ((0, 1), (2, 3))]
        keepouts[name] = ((x + (corners[0][0] + corners[1][0]) / 2, y + (corners[0][1] + corners[1][1]) / 2),
                          (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                           x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    deposit(engine_cells)
    tile_mw = 1e3 * sum(w for _, _, w in tile_cells)
    engine_mw = 1e3 * sum(w for _, _, w in engine_cells)
    density = watts / (grid * grid)
    spread = gaussian_blur(density, args.spreading_um / grid)

    # Hottest spot and the keep-outs
    peak_y, peak_x = numpy.unravel_index(numpy.argmax(spread), spread.shape)
    hot = (engine.die[0] + (peak_x + 0.5) * grid, engine.die[1] + (peak_y + 0.5) * grid)
    region = next((name for name, (x0, y0, x1, y1) in outlines.items() if x0 <= hot[0] <= x1 and y0 <= hot[1] <= y1),
                  "outside the tiles")

    def level(point):
        index_x = min(int((point[0] - engine.die[0]) / grid), columns - 1)
        index_y = min(int((point[1] - engine.die[1]) / grid), rows - 1)
        return 100.0 * spread[index_y, index_x] / spread[peak_y, peak_x]

    print()
    print(f"Power: {tile_mw:.2f} mW in each of {len(copies)} tiles, {engine_mw:.2f} mW in the engine's own cells, "
          f"{len(copies) * tile_mw + engine_mw:.1f} mW in all")
    if args.tiles_only:
        print("Bands: not included, no engine power was given (development run)")
    print(f"Model: power density on a {grid:g} um grid, spread by a 2-D Gaussian of sigma {args.spreading_um:g} um, "
          f"nothing drawn from outside the die. An estimate of where the peak lies, not a temperature.")
    print(f"Peak density {density.max() * 1e8:.1f} W/cm2 in one bin, "
          f"{spread.max() * 1e8:.1f} W/cm2 after spreading, {1e8 * density.mean():.1f} W/cm2 on average")
    print(f"Hottest spot: ({hot[0]:.1f}, {hot[1]:.1f}) um, {region}")
    print()
    print(f"{'instance':<11} {'keep-out centre (um)':>22} {'distance (um)':>14} {'of peak %':>10}")
    ranked = sorted(keepouts.items(), key=lambda item: math.dist(item[1][0], hot))
    for name, (centre, _) in ranked:
        print(f"{name:<11} {f'({centre[0]:.1f}, {centre[1]:.1f})':>22} {math.dist(centre, hot):>14.1f} {level(centre):>10.1f}")

    # Picture: spread density, tile outlines in grey, keep-outs in white,
    # the hottest spot in green
    scale = 2
    normal = (spread - spread.min()) / max(spread.max() - spread.min(), 1e-30)
    image = colour(numpy.kron(normal[::-1], numpy.ones((scale, scale))))
    for box in outlines.values():
        draw_box(image, box, grid, scale, (150, 150, 150))
    for _, box in keepouts.values():
        draw_box(image, box, grid, scale, (255, 255, 255))
    draw_box(image, (hot[0] - 2, hot[1] - 2, hot[0] + 2, hot[1] + 2), grid, scale, (0, 255, 0))
    Path(args.png).parent.mkdir(parents=True, exist_ok=True)
    write_png(args.png, image)
    print(f"map: {args.png}")

    nearest, (centre, _) = ranked[0]
    distance = math.dist(centre, hot)
    if distance <= args.tolerance_um:
        print(f"PASS thermal: the keep-out of {nearest} lies {distance:.1f} um from the hottest spot "
              f"(at most {args.tolerance_um:g} um)")
        return 0
    if region in outlines:
        local = (keepouts[region][0][0] - outlines[region][0], keepouts[region][0][1] - outlines[region][1])
        print(f"The hottest spot lies at ({hot[0] - outlines[region][0]:.1f}, {hot[1] - outlines[region][1]:.1f}) um "
              f"in the frame of {region}, whose keep-out is centred at ({local[0]:.1f}, {local[1]:.1f}) um")
    else:
        print("The hottest spot lies outside the tiles, where no keep-out can go")
    print(f"FAIL thermal: the nearest keep-out, in {nearest}, lies {distance:.1f} um from the hottest spot "
          f"(more than {args.tolerance_um:g} um)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
