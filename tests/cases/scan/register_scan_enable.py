#!/usr/bin/env python3
"""Deliberate test fault for the scan check: the tiles' scan_en registered

The tiles then leave and enter shift one edge after the top.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.index("module conv_engine")
    end = text.index("endmodule", start)
    module = text[start:end]

    # Point every tile's scan_en pin at the late copy
    module, count = re.subn(r"(\n\s*conv_tile\s+\S+\s*\((?:[^;])*?\.scan_en\()([^()]*)(\))",
                            r"\1scan_en_late\3", module)
    if count == 0:
        raise SystemExit("register_scan_enable: no tile scan_en pin found")

    # Register the port's scan enable on the core clock. It starts at 1, as
    # it would after any shift, so the flush sees no unknown first edge.
    header = module.index(");") + 2
    late = ("\n reg scan_en_late = 1'b1;\n"
            " always @(posedge clk) scan_en_late <= scan_en;\n")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + module[:header] + late + module[header:] + text[end:])
    print(f"register_scan_enable: {count} tiles take scan_en one edge late")
    return 0


if __name__ == "__main__":
    sys.exit(main())
