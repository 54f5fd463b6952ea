#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py : met5 feed points for the IR analysis
# ----------------------------------------------------------------------------

# The top's straps enter at the west and east ends of the block's met5
# straps, so each supply is fed at both ends of each of its straps.

import argparse
import re
import sys
import tomllib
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


def check(configuration, generated):
    # The feed points of a sign-off configuration against those of the
    # layout, point by point and to the nanometre
    power = tomllib.loads(Path(configuration).read_text()).get("power", {})
    sources = power.get("sources", {})
    failed = False
    for net in NETS:
        given = [(layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, [])]
        wanted = [(LAYER, x, y) for x, y in generated[net]]
        if not given:
            print(f"power_sources: FAIL {configuration}: no [power] sources.{net}")
            failed = True
            continue
        missing = [point for point in wanted if point not in given]
        extra = [point for point in given if point not in wanted]
        if missing or extra or len(given) != len(wanted):
            print(f"power_sources: FAIL {configuration}: sources.{net} has {len(given)} points, the layout "
                  f"{len(wanted)}; {len(extra)} not on a strap end, {len(missing)} strap ends not fed")
            for point in extra[:3]:
                print(f"  given, not a strap end: {list(point)}")
            for point in missing[:3]:
                print(f"  strap end, not given:   {list(point)}")
            failed = True
        else:
            print(f"power_sources: pass {configuration}: sources.{net} are the {len(wanted)} strap ends")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", help="TOML file of the feed points to write")
    parser.add_argument("--check", nargs="+", metavar="TOML",
                        help="sign-off configurations whose feed points must equal the layout's")
    args = parser.parse_args()
    if not args.out and not args.check:
        parser.error("give --out, --check or both")

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    generated = {net: strap_ends(text, net, units) for net in NETS}
    if args.out:
        lines = [f"# Feed points at both ends of each {LAYER} strap, from {args.def_file}", "[power]"]
        for net in NETS:
            points = generated[net]
            entries = ",\n    ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
            lines.append(f"sources.{net} = [\n    {entries},\n]")
            print(f"power_sources: {net} {len(points)} feed points on {len(points) // 2} straps")
        Path(args.out).write_text("\n".join(lines) + "\n")
    if args.check:
        results = [check(configuration, generated) for configuration in args.check]
        if not all(results):
            sys.exit(1)


main()
