#!/usr/bin/env python3
# Picture of the engine's abstract over one monitor keep-out

import argparse
import re
import subprocess
import sys
import tempfile

import klayout.db as db

# Layers drawn, bottom first: colour, opacity and name
LAYERS = [
    ("M9.PIN", "#b070e0", 0.25, "M9 strap"),
    ("M8.PIN", "#e06060", 0.25, "M8 strap"),
    ("M7.OBS", "#e0a000", 0.6, "M7 obstruction"),
    ("M6.OBS", "#30a030", 0.6, "M6 obstruction"),
    ("M5.OBS", "#3050ff", 0.6, "M5 obstruction"),
]
WIDTH_PX = 900
MARGIN_UM = 1.0


def main():
    parser = argparse.ArgumentParser(description="Draw the abstract's layers over one keep-out opening.")
    parser.add_argument("--lef", required=True, help="the engine's abstract")
    parser.add_argument("--top", default="conv_engine")
    parser.add_argument("--log", required=True, help="the abstract's log, for the opening of the instance")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--out", required=True, help="PNG")
    args = parser.parse_args()

    found = re.search(rf"^abstract: opening of {re.escape(args.instance)} at (\S+) (\S+) (\S+) (\S+) um",
                      open(args.log).read(), re.M)
    if found is None:
        sys.exit(f"no opening of {args.instance} in {args.log}")
    keepout = [float(v) for v in found.groups()]
    x1, y1 = keepout[0] - MARGIN_UM, keepout[1] - MARGIN_UM
    x2, y2 = keepout[2] + MARGIN_UM, keepout[3] + MARGIN_UM

    layout = db.Layout()
    layout.read(args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no macro {args.top} in {args.lef}")
    window = db.Region(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    scale = WIDTH_PX / (x2 - x1)
    height = (y2 - y1) * scale
    legend = 40

    def rect(left, bottom, right, top_, **style):
        attributes = " ".join(f'{key.replace("_", "-")}="{value}"' for key, value in style.items())
        return (f'<rect x="{(left - x1) * scale:.2f}" y="{height - (top_ - y1) * scale:.2f}" '
                f'width="{(right - left) * scale:.2f}" height="{(top_ - bottom) * scale:.2f}" {attributes}/>')

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH_PX}" height="{height + legend:.0f}">',
             f'<rect width="{WIDTH_PX}" height="{height + legend:.0f}" fill="white"/>']
    for name, colour, opacity, _ in LAYERS:
        index = layout.find_layer(db.LayerInfo(name))
        if index is None:
            sys.exit(f"no layer {name} in {args.lef}")
        for polygon in (db.Region(top.begin_shapes_rec(index)) & window).each():
            box = polygon.bbox().to_dtype(layout.dbu)
            parts.append(rect(box.left, box.bottom, box.right, box.top, fill=colour, fill_opacity=opacity))
    left, bottom, right, top_ = keepout
    edge = 0.06
    for box in ((left, bottom, right, bottom + edge), (left, top_ - edge, right, top_),
                (left, bottom, left + edge, top_), (right - edge, bottom, right, top_)):
        parts.append(rect(*box, fill="black"))
    x = 10
    for _, colour, opacity, label in LAYERS:
        parts.append(f'<rect x="{x}" y="{height + 12:.0f}" width="16" height="16" fill="{colour}" fill-opacity="{opacity}"/>')
        parts.append(f'<text x="{x + 22}" y="{height + 26:.0f}" font-family="DejaVu Sans" font-size="15">{label}</text>')
        x += 175
    parts.append("</svg>")
    with tempfile.NamedTemporaryFile("w", suffix=".svg") as svg:
        svg.write("\n".join(parts))
        svg.flush()
        subprocess.run(["convert", svg.name, args.out], check=True)
    print(f"access picture: {args.instance}'s keep-out {' '.join(found.groups())} um drawn to {args.out}")


if __name__ == "__main__":
    main()
