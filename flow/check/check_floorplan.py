#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Targets of the specification
TILE_UTILIZATION = 58.0
SETTINGS_TOLERANCE = 1.0     # points, the floorplan's own figure
PLACED_TOLERANCE = 3.0       # points, after scan swap, taps and repair
KEEPOUT = 10.0
KEEPOUT_CENTRE = (62.91, 25.38)    # um in the tile's frame
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
SITE = 0.054
ROW = 0.27
BUMP_PITCH = 60.0
BUMP_FIRST = 30.0
LEAST_SEPARATION = 6.0
CHANNEL_MAX = 10.0
CHAIN_SPREAD = 1.10
TOP_LAYER = {"tile": "M6", "engine": "M7"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, what, detail=""):
        line = f"{'ok  ' if ok else 'MISS'} {what}"
        if detail:
            line += f": {detail}"
        print(line, flush=True)
        if not ok:
            self.misses += 1

    def note(self, what):
        print(f"     {what}", flush=True)


def stop(message):
    print(f"cannot check: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        stop(f"{path} is missing or empty")
    return path.read_text()


def read_lef(paths):
    """Size, class, pin directions and pin boxes of every macro, in um."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "rects": []}
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin:
                numbers = [w for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)]
                macros[name]["pins"][pin]["rects"].append(tuple(float(w) for w in numbers[-4:]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = read_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + ROW * count_y))
    components = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", def_section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for match in re.finditer(r"^\s+- (\S+) \+ NET (.*?);", def_section(text, "PINS"), re.M | re.S):
        name, rest = match.groups()
        if re.search(r"\+ SPECIAL|\+ USE (POWER|GROUND)", rest):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        if not layer or not place:
            pins[name] = None
            continue
        x0, y0, x1, y1 = (float(v) / units for v in layer.groups()[1:])
        px, py = (float(v) / units for v in place.groups())
        pins[name] = {"layer": layer.group(1), "box": (px + x0, py + y0, px + x1, py + y1)}
    blockages = []
    for match in re.finditer(r"^\s+- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             def_section(text, "BLOCKAGES"), re.M):
        kind = match.group(2) or "PLACEMENT"
        blockages.append((kind, tuple(float(v) / units for v in match.groups()[2:])))
    nets = {}
    for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", def_section(text, "NETS"), re.M | re.S):
        name, rest = match.groups()
        terms = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))
        nets[name] = {"terms": terms, "layers": layers}
    special = defaultdict(set)
    for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", def_section(text, "SPECIALNETS"), re.M | re.S):
        name, rest = match.groups()
        use = re.search(r"\+ USE (\S+)", rest)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", rest):
            special[(name, use.group(1) if use else "")].add(layer)
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "special": special}


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2:
            settings[words[0]] = [w for w in words[1:] if w != "x"]
    return settings


def read_package(path):
    text = read_text(path)
    values = {}
    for name in ("TILE_SCAN_CHAINS", "CORE_SCAN_CHAINS", "AXI_SCAN_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            stop(f"no value for {name} in {path}")
        values[name] = int(match.group(1))
    return values


def read_chains(path):
    chains = []
    for line in read_text(path).splitlines():
        if line.startswith("chain "):
            words = line.split()
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3],
                           "length": int(words[4]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
    if not chains:
        stop(f"{path} lists no chain")
    return chains


def bus_bits(pins, bus):
    return sorted((int(m.group(1)), name) for name in pins
                  for m in [re.fullmatch(rf"{re.escape(bus)}\[(\d+)\]", name)] if m)


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if x0 <= die[0] + 1e-6:
        return "west"
    if x1 >= die[2] - 1e-6:
        return "east"
    if y0 <= die[1] + 1e-6:
        return "south"
    if y1 >= die[3] - 1e-6:
        return "north"
    return "inside"


def check_pin_sides(report, design, rules):
    """rules: (regular expression, edge, layer); every port must match one."""
    misses = []
    for name, pin in sorted(design["pins"].items()):
        rule = next((r for r in rules if re.fullmatch(r[0], name)), None)
        if rule is None:
            misses.append(f"{name} has no rule")
        elif pin is None:
            misses.append(f"{name} is not placed")
        elif edge_of(pin["box"], design["die"]) != rule[1] or pin["layer"] != rule[2]:
            misses.append(f"{name} on the {edge_of(pin['box'], design['die'])} edge on {pin['layer']}, "
                          f"wanted {rule[1]} on {rule[2]}")
    report.check(not misses, f"pin sides and layers of {len(design['pins'])} ports",
                 "; ".join(misses[:5]) + (f" and {len(misses) - 5} more" if len(misses) > 5 else ""))


def check_layers(report, design, level):
    top = LAYERS.index(TOP_LAYER[level])
    high = {name for name, pin in design["pins"].items() if pin and LAYERS.index(pin["layer"]) > top}
    high |= {name for name, net in design["nets"].items()
             if any(LAYERS.index(layer) > top for layer in net["layers"] if layer in LAYERS)}
    routed = sum(1 for net in design["nets"].values() if net["layers"])
    report.check(not high, f"signal pins and wires up to {TOP_LAYER[level]} ({routed} nets routed)",
                 ", ".join(sorted(high)[:5]))
    above = {name for (name, use), layers in design["special"].items()
             if use not in ("POWER", "GROUND") and any(LAYERS.index(l) > top for l in layers if l in LAYERS)}
    report.check(not above, f"only supplies above {TOP_LAYER[level]}", ", ".join(sorted(above)))


def cell_area(design, macros):
    cells = taps = 0.0
    for name, comp in design["components"].items():
        macro = macros.get(comp["master"])
        if macro is None:
            stop(f"no LEF view of {comp['master']} ({name})")
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            continue
        if "WELLTAP" in macro["class"] or comp["master"].startswith("TAPCELL"):
            taps += area
        else:
            cells += area
    return cells, taps


def core_box(design):
    rows = design["rows"]
    if not rows:
        stop("the layout has no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_tile(report, design, macros, settings):
    # Utilization, planned and placed
    planned = float(settings["utilization_pct"][0])
    report.check(abs(planned - TILE_UTILIZATION) <= SETTINGS_TOLERANCE,
                 f"planned utilization {planned:.1f}% within {TILE_UTILIZATION:.0f} +- {SETTINGS_TOLERANCE:.0f} points")
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, taps = cell_area(design, macros)
    placed = 100.0 * (cells + taps) / core_area
    report.check(abs(placed - TILE_UTILIZATION) <= PLACED_TOLERANCE,
                 f"placed utilization {placed:.1f}% (cells and taps over the core) within "
                 f"{TILE_UTILIZATION:.0f} +- {PLACED_TOLERANCE:.0f} points")

    # Keep-out: the specification's centre, snapped outwards to sites and rows
    centre = KEEPOUT_CENTRE
    report.note(f"keep-out centre wanted at {centre[0]:.3f} {centre[1]:.3f} um")

    def keepout_ok(box, what):
        x0, y0, x1, y1 = box
        size_ok = KEEPOUT - 1e-6 <= x1 - x0 <= KEEPOUT + 2 * SITE + 1e-6 and \
            KEEPOUT - 1e-6 <= y1 - y0 <= KEEPOUT + 2 * ROW + 1e-6
        centre_ok = abs((x0 + x1) / 2 - centre[0]) <= SITE + 1e-6 and abs((y0 + y1) / 2 - centre[1]) <= ROW + 1e-6
        report.check(size_ok and centre_ok, f"{what} keep-out {x1 - x0:.3f} x {y1 - y0:.3f} um at "
                     f"{(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f}",
                     "" if size_ok and centre_ok else
                     f"wanted {KEEPOUT:.0f} x {KEEPOUT:.0f} um snapped to sites and rows, centred at "
                     f"{centre[0]:.3f} {centre[1]:.3f}")

    if "keepout_um" not in settings:
        report.check(False, "settings keep-out", "no keepout_um line")
        return
    setting_box = tuple(float(v) for v in settings["keepout_um"])
    keepout_ok(setting_box, "settings")
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    report.check(len(placement) == 1, f"one placement blockage ({len(placement)} found)")
    if not placement:
        return
    box = placement[0]
    keepout_ok(box, "layout")
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(box, setting_box)),
                 "layout keep-out equals the settings'")
    layers = sorted(kind for kind, other in design["blockages"]
                    if kind != "PLACEMENT" and all(abs(a - b) < 1e-3 for a, b in zip(box, other)))
    report.check(layers == sorted(KEEPOUT_LAYERS), f"routing blockages on {', '.join(layers) or 'no layer'}",
                 "" if layers == sorted(KEEPOUT_LAYERS) else f"wanted {', '.join(KEEPOUT_LAYERS)}")
    inside = []
    for name, comp in design["components"].items():
        macro = macros[comp["master"]]
        if comp["x"] is None:
            continue
        w, h = macro["size"]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        if comp["x"] < box[2] - 1e-6 and comp["x"] + w > box[0] + 1e-6 and \
                comp["y"] < box[3] - 1e-6 and comp["y"] + h > box[1] + 1e-6:
            inside.append(name)
    report.check(not inside, "no cell inside the keep-out", ", ".join(inside[:5]))

    # Rows that meet the keep-out, those that only touch it included, end at its edges
    crossing = [f"{r[0]:.3f} {r[1]:.3f}" for r in design["rows"]
                if r[1] <= box[3] + 1e-6 and r[3] >= box[1] - 1e-6 and r[0] < box[2] - 1e-6 and r[2] > box[0] + 1e-6]
    report.check(not crossing, "rows cut at the keep-out's edges",
                 f"{len(crossing)} crossing, the first at {crossing[0]} um" if crossing else "")

    # Pins
    check_pin_sides(report, design, [
        (r"act_in_.*", "west", "M4"), (r"act_out_.*", "east", "M4"),
        (r"(psum|wgt)_in_.*", "north", "M5"), (r"(psum|wgt)_out_.*", "south", "M5"),
        (r"clk|rst_n|scan_en|scan_(in|out)\[\d+\]", "west", "M4")])
    misses = []
    for bus in ("psum", "wgt"):
        for bit, name in bus_bits(design["pins"], f"{bus}_out_data"):
            twin = design["pins"].get(f"{bus}_in_data[{bit}]")
            pin = design["pins"][name]
            if not twin or not pin or abs((pin["box"][0] + pin["box"][2]) - (twin["box"][0] + twin["box"][2])) > 2e-3:
                misses.append(name)
    report.check(not misses, "each south pin at its north twin's x", ", ".join(misses[:5]))


def check_engine(report, design, macros, settings):
    # Tiles
    tiles = {name: comp for name, comp in design["components"].items()
             if macros[comp["master"]]["class"].startswith("BLOCK")}
    report.check(len(tiles) == 8, f"{len(tiles)} tile instances")
    wrong = [f"{name} {comp['orient']} {comp['status']}" for name, comp in sorted(tiles.items())
             if comp["orient"] != "N" or comp["status"] not in ("FIXED", "FIRM", "PLACED")]
    report.check(not wrong, "tiles placed in R0", ", ".join(wrong))

    # Offsets to the bump grid
    offsets = {}
    for name, comp in sorted(tiles.items()):
        offset = ((comp["x"] - BUMP_FIRST) % BUMP_PITCH, (comp["y"] - BUMP_FIRST) % BUMP_PITCH)
        offsets[name] = offset
        report.note(f"bump offset {name} {offset[0]:.3f} {offset[1]:.3f} um")
    distinct = len({(round(x, 3), round(y, 3)) for x, y in offsets.values()})
    report.check(distinct == len(tiles), f"{distinct} distinct bump offsets of {len(tiles)} tiles")

    def separation(values):
        values = sorted(set(round(v, 3) for v in values))
        least = BUMP_PITCH
        for i, a in enumerate(values):
            for b in values[i + 1:]:
                least = min(least, abs(a - b), BUMP_PITCH - abs(a - b))
        return least

    for axis, what in ((1, "row"), (0, "column")):
        least = separation(offset[axis] for offset in offsets.values())
        report.check(least >= LEAST_SEPARATION - 1e-6,
                     f"{what} offsets at least {LEAST_SEPARATION:.0f} um apart on the bump grid ({least:.3f} um)")
    # Channels between neighbouring tiles, from the placed tiles
    size = {name: macros[comp["master"]]["size"] for name, comp in tiles.items()}
    channels = []
    for name, comp in sorted(tiles.items()):
        match = re.fullmatch(r"u_tile_(\d)_(\d)", name)
        if not match:
            continue
        row, column = int(match.group(1)), int(match.group(2))
        east = tiles.get(f"u_tile_{row}_{column + 1}")
        if east:
            channels.append((f"u_tile_{row}_{column} | u_tile_{row}_{column + 1}",
                             east["x"] - comp["x"] - size[name][0]))
        south = tiles.get(f"u_tile_{row + 1}_{column}")
        if south:
            channels.append((f"u_tile_{row}_{column} / u_tile_{row + 1}_{column}",
                             comp["y"] - south["y"] - size[name][1]))
    for pair, width in channels:
        report.note(f"channel {pair} {width:.3f} um")
    wide = [f"{pair} {width:.3f} um" for pair, width in channels if width > CHANNEL_MAX + 1e-6]
    report.check(len(channels) == 10 and not wide,
                 f"{len(channels)} channels between tiles, each at most {CHANNEL_MAX:.0f} um", ", ".join(wide))
    for key in ("die_um", "west_band_um", "north_band_um", "south_band_um", "channel_x_um", "channel_y_um"):
        if key in settings:
            report.note(f"{key} {' x '.join(settings[key])}")

    # Pins, each partial-sum bit under its column
    check_pin_sides(report, design, [
        (r"(act|wgt)_.*", "west", "M4"), (r"psum_.*", "south", "M5"),
        (r"axi_.*|clk|rst_n|scan_en|test_mode|scan_(in|out)\[\d+\]", "north", "M5")])
    tile = next(iter(tiles.values()))
    tile_pins = macros[tile["master"]]["pins"]
    cols = len(bus_bits({p: 0 for p in tile_pins}, "wgt_in_data")) // 8
    column_width = macros[tile["master"]]["size"][0] / cols
    misses = []
    for bit, name in bus_bits(design["pins"], "psum_data"):
        column, local = divmod(bit, 24 * cols)
        bottom = tiles.get(f"u_tile_3_{column}")
        rects = tile_pins.get(f"psum_out_data[{local}]", {}).get("rects")
        pin = design["pins"][name]
        if not bottom or not rects or not pin:
            misses.append(name)
            continue
        x = bottom["x"] + (rects[0][0] + rects[0][2]) / 2
        if abs((pin["box"][0] + pin["box"][2]) / 2 - x) > column_width / 2:
            misses.append(name)
    report.check(not misses, "each partial-sum bit under its column", ", ".join(misses[:5]))

    cells, taps = cell_area(design, macros)
    core = core_box(design)
    tile_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in tiles.values())
    report.note(f"utilization {100.0 * (cells + taps + tile_area) / ((core[2] - core[0]) * (core[3] - core[1])):.1f}% "
                f"with the tiles, {cells:.0f} um2 of the top's own cells")


def clock_domains(design, macros):
    """Clock port of every flop, followed back through gates and buffers."""
    driver = {}
    for name, net in design["nets"].items():
        for inst, pin in net["terms"]:
            if inst == "PIN":
                driver.setdefault(name, ("PIN", pin))
            else:
                master = design["components"].get(inst, {}).get("master")
                if master and macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driver[name] = (inst, pin)
    net_of = {}
    for name, net in design["nets"].items():
        for term in net["terms"]:
            net_of[term] = name

    def root(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = design["components"][source[0]]["master"]
            inputs = [p for p in ("CLK", "A") if p in macros[master]["pins"]]
            if not inputs:
                return None
            net = net_of.get((source[0], inputs[0]))
        return None

    return {name: root(net_of.get((name, "CLK"))) for name, comp in design["components"].items()
            if comp["master"].startswith("SDFH")}, net_of, driver


def check_chains(report, design, macros, chains, wanted, other_lengths):
    domains, net_of, driver = clock_domains(design, macros)
    report.check(len(chains) == wanted, f"{len(chains)} chains, {wanted} wanted")
    lengths = [c["length"] for c in chains] + other_lengths
    spread = max(lengths) / min(lengths)
    report.check(spread <= CHAIN_SPREAD + 1e-9,
                 f"chain lengths {min(lengths)} to {max(lengths)} over {len(lengths)} chains, "
                 f"longest {100 * (spread - 1):.1f}% over the shortest (10% allowed)")
    listed = defaultdict(int)
    mixed, broken, counted = [], [], []
    for chain in chains:
        for flop in chain["flops"]:
            listed[flop] += 1
        if len(chain["flops"]) != chain["length"]:
            counted.append(str(chain["index"]))
        roots = {domains.get(flop) for flop in chain["flops"]}
        if len(roots) != 1 or None in roots:
            mixed.append(f"{chain['index']} ({', '.join(sorted(str(r) for r in roots))})")

        # Follow each scan input back through buffers to the flop before it
        previous = ("PIN", chain["in"])
        for flop in chain["flops"]:
            source = driver.get(net_of.get((flop, "SI")))
            while source and source[0] != "PIN" and design["components"][source[0]]["master"].startswith("BUF"):
                source = driver.get(net_of.get((source[0], "A")))
            expected = previous if previous[0] == "PIN" else (previous[0], "QN")
            if source != expected:
                broken.append(f"{chain['index']} at {flop}")
                break
            previous = (flop, "QN")
        else:
            source = driver.get(net_of.get(("PIN", chain["out"])))
            while source and source[0] != "PIN" and design["components"][source[0]]["master"].startswith("BUF"):
                source = driver.get(net_of.get((source[0], "A")))
            if source != previous:
                broken.append(f"{chain['index']} at {chain['out']}")
    flops = set(domains)
    missing = sorted(flops - set(listed))
    twice = sorted(f for f, n in listed.items() if n > 1)
    unknown = sorted(set(listed) - flops)
    report.check(not counted, "chain lengths match their flop lists", ", ".join(counted[:5]))
    report.check(not mixed, "each chain on one clock tree", "; ".join(mixed[:5]))
    report.check(not broken, "each chain joined from its scan input, flop to flop, to its scan output",
                 "; ".join(broken[:5]))
    report.check(not missing and not twice and not unknown,
                 f"each of {len(flops)} scan flops on exactly one chain",
                 "; ".join(x for x in (f"{len(missing)} on none, e.g. {missing[0]}" if missing else "",
                                        f"{len(twice)} twice" if twice else "",
                                        f"{len(unknown)} not in the layout" if unknown else "") if x))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets")
    parser.add_argument("--level", choices=("tile", "engine"), required=True)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="placed layout")
    parser.add_argument("--settings", type=Path, required=True, help="the floorplan's report")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--package", type=Path, required=True, help="the RTL package with the chain counts")
    parser.add_argument("--chains", type=Path, help="the level's chain list")
    parser.add_argument("--tile-chains", type=Path, help="the tile's chain list, for the engine's balance")
    args = parser.parse_args()

    report = Report()
    print(f"Floorplan check of the {args.level} in {args.layout}", flush=True)
    macros = read_lef(args.lef)
    design = read_def(args.layout)
    settings = read_settings(args.settings)
    package = read_package(args.package)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(macros))
    if unknown:
        stop(f"no LEF view of {', '.join(unknown[:5])}")

    if args.level == "tile":
        check_tile(report, design, macros, settings)
    else:
        check_engine(report, design, macros, settings)
    check_layers(report, design, args.level)

    if args.chains is None:
        report.note("scan chains not checked: no chain list given")
    else:
        chains = read_chains(args.chains)
        if args.level == "tile":
            check_chains(report, design, macros, chains, package["TILE_SCAN_CHAINS"], [])
        else:
            if args.tile_chains is None:
                stop("the engine's chains need the tile's chain list for their balance")
            tile_lengths = [c["length"] for c in read_chains(args.tile_chains)]
            check_chains(report, design, macros, chains,
                         package["CORE_SCAN_CHAINS"] + package["AXI_SCAN_CHAINS"], tile_lengths)
        ports = len(bus_bits(design["pins"], "scan_in"))
        wanted = package["TILE_SCAN_CHAINS"] * (1 if args.level == "tile" else 8)
        if args.level == "engine":
            wanted += package["CORE_SCAN_CHAINS"] + package["AXI_SCAN_CHAINS"]
        report.check(ports == wanted, f"{ports} scan ports, {wanted} wanted by the package")

    if report.misses:
        print(f"FAIL: {report.misses} misses", flush=True)
        sys.exit(1)
    print("PASS", flush=True)


if __name__ == "__main__":
    main()
