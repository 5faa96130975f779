"""DEF and LEF reading for the checks"""

import re
from pathlib import Path


class CannotRun(Exception):
    pass


def plain(name):
    """An instance name without the escapes of DEF and Verilog."""
    return name.replace("\\", "")


class Layout:
    """Outline, placed instances and placement blockages of one DEF, in um."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CannotRun(f"missing {path}")
        self.units = None
        self.die = None
        self.components = {}
        self.blockages = []
        section = None
        statement = ""
        with open(self.path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                        self.die = [value / self.units for value in numbers[:4]]
                    elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    self._component(statement)
                else:
                    self._blockage(statement)
                statement = ""
        if self.units is None or self.die is None:
            raise CannotRun(f"{path}: no UNITS or DIEAREA")

    def _component(self, text):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
        if not found:
            raise CannotRun(f"{self.path}: unparsed component {text[:80]!r}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        location = None
        if place:
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
        self.components[plain(found.group(1))] = (found.group(2), location)

    def _blockage(self, text):
        if re.match(r"\s*-\s+PLACEMENT", text):
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                self.blockages.append([int(value) / self.units for value in box])

    @property
    def width(self):
        return self.die[2] - self.die[0]

    @property
    def height(self):
        return self.die[3] - self.die[1]


def lef_sizes(paths):
    """{master: (width, height)} in um."""
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def transform(orient, x, y, width, height):
    """A point of a block of this size in the placed block's frame, origin at its lower left."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }
    if orient not in table:
        raise CannotRun(f"unknown orientation {orient}")
    return table[orient]


def placed_size(orient, width, height):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def blocks_of(layout, master):
    """{instance: (x, y, orient)} of every copy of a block, lower left in um, sorted by name."""
    found = {}
    for name, (cell, location) in sorted(layout.components.items()):
        if cell != master:
            continue
        if location is None:
            raise CannotRun(f"{layout.path}: {name} is not placed")
        found[name] = location
    return found
