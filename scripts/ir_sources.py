#!/usr/bin/env python3
# ============================================================================
# ir_sources.py    Supply feed points for the IR drop check
# ============================================================================
"""Writes the sign-off configuration's power.sources from a layout DEF.

The SoC reaches the block's supplies only at the west and east ends of its
TopMetal2 straps, so each strap gets one feed point at each end, set in from
the strap's end by half its width.
"""

import argparse
import re
import sys

NETS = ("VDD", "VSS")
LAYER = "TopMetal2"


def read_straps(path):
    units = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
                net = None
            elif in_special and words[0] == "-":
                net = words[1] if words[1] in NETS else None
            if not in_special or net is None or LAYER not in words:
                continue
            found = re.search(
                r"\b%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)" % LAYER,
                line)
            if not found:
                raise ValueError("unparsed %s wire of %s: %s" % (LAYER, net, line.strip()))
            width, x0, y0, x1, y1 = found.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps[net].append(tuple(int(value) for value in (width, x0, y0, x1, y1)))
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS in %s" % path)
    return units, straps


def feed_points(units, straps):
    points = {}
    for net, wires in straps.items():
        if not wires:
            raise ValueError("no %s straps on %s" % (LAYER, net))
        points[net] = []
        for width, x0, y0, x1, y1 in sorted(wires, key=lambda wire: (wire[2], wire[1])):
            if y0 != y1:
                raise ValueError("%s strap of %s is not horizontal" % (LAYER, net))
            inset = width / 2.0
            left, right = min(x0, x1), max(x0, x1)
            for x in (left + inset, right - inset):
                points[net].append((x / units, y0 / units))
    return points


def write_sources(path, points, layout):
    with open(path, "w") as out:
        out.write("# " + "=" * 78 + "\n")
        out.write("# dtu.sources.toml    Supply feed points, generated\n")
        out.write("# " + "=" * 78 + "\n\n")
        out.write("# Written by scripts/ir_sources.py from %s. Do not edit.\n\n" % layout)
        out.write("[power]\n")
        for net in NETS:
            out.write("sources.%s = [\n" % net)
            for x, y in points[net]:
                out.write('    ["%s", %.3f, %.3f],\n' % (LAYER, x, y))
            out.write("]\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", help="layout name written into the header")
    args = parser.parse_args()
    try:
        units, straps = read_straps(args.def_file)
        points = feed_points(units, straps)
    except (OSError, ValueError) as error:
        print("ir sources: FAIL: %s" % error)
        return 1
    write_sources(args.out, points, args.name or args.def_file)
    print("ir sources: %s" % ", ".join("%s %d points" % (net, len(points[net])) for net in NETS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
