#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py : met5 feed points for the IR analysis
# ----------------------------------------------------------------------------

# The top's straps enter at the west and east ends of the block's met5
# straps, so each supply is fed at both ends of each of its straps.

import argparse
import re
import sys
from pathlib import Path

NETS  = ("VDD", "VSS")
LAYER = "met5"


def strap_ends(text, net, units):
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("power_sources: no SPECIALNETS section")
    body = re.search(rf"^\s*- {net}\b(.*?);\s*$", section.group(1), re.S | re.M)
    if not body:
        sys.exit(f"power_sources: no special net {net}")
    points = []
    stripes = re.findall(rf"(?:ROUTED|NEW)\s+{LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", body.group(1))
    for width, x1, y1, x2, y2 in stripes:
        if y2 != "*" and y2 != y1:
            continue
        inset = int(width) / 2
        west, east = sorted((int(x1), int(x2)))
        y = int(y1) / units
        points.append((round((west + inset) / units, 3), round(y, 3)))
        points.append((round((east - inset) / units, 3), round(y, 3)))
    if not points:
        sys.exit(f"power_sources: no {LAYER} straps on {net}")
    return sorted(points, key=lambda point: (point[1], point[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lines = [f"# Feed points at both ends of each {LAYER} strap, from {args.def_file}", "[power]"]
    for net in NETS:
        points = strap_ends(text, net, units)
        entries = ",\n    ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n    {entries},\n]")
        print(f"power_sources: {net} {len(points)} feed points on {len(points) // 2} straps")
    Path(args.out).write_text("\n".join(lines) + "\n")


main()
