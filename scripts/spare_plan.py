#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_plan.py : sites of the spare cell clusters after global placement
# ----------------------------------------------------------------------------

# Each unit gets clusters in proportion to its cells, one for every
# CELLS_PER_CLUSTER and never fewer than MIN_CLUSTERS, the number that an
# 8-bit counter read on the register port takes. The clusters of a unit sit
# at the cells nearest the centres of a k-means split of its cells, each moved to the least
# crowded free spot within SEARCH_UM of its centre, as the placement shows.
# Where a register then stands more than COVER_UM (Manhattan) from every
# cluster, the farthest such register gets a cluster of its own, until none
# is left.

import argparse
import math
import sys
from collections import defaultdict
from pathlib import Path

import numpy

from unit_map import assign_units, read_def, read_masters

CELLS_PER_CLUSTER = 500
MIN_CLUSTERS      = 4

# A counter on clk read through the status snapshot holds every bit again at
# both ends of the crossing, 24 flip-flops and 24 multiplexers beside it, so
# the crossing gets twelve clusters
UNIT_CLUSTERS     = {"u_crossing": 12}
KMEANS_ROUNDS     = 30
BIN_UM            = 10.0
SEARCH_UM         = 30.0
COVER_UM          = 200.0


def blocks(design, masters, keepout):
    dbu = design["dbu"]
    for master, x, y, orient in design["cells"].values():
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            yield (x / dbu - keepout, y / dbu - keepout, x / dbu + width + keepout, y / dbu + height + keepout)


def kmeans(points, count):
    # Deterministic start: the cells in order along x, then y, at quantiles
    points = numpy.array(sorted(points))
    centres = points[[(2 * i + 1) * len(points) // (2 * count) for i in range(count)]]
    for _ in range(KMEANS_ROUNDS):
        nearest = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
        moved = numpy.array([points[nearest == i].mean(axis=0) if (nearest == i).any() else centres[i]
                             for i in range(count)])
        if numpy.allclose(moved, centres):
            break
        centres = moved
    # Each centre moves onto its nearest cell, since the mean of a unit split
    # by a macro can fall inside the macro
    nearest = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).argmin(axis=0)
    return [tuple(points[index]) for index in nearest]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    design = read_def(args.def_file)
    if not design["cells"]:
        sys.exit(f"spare_plan: no placed cells in {args.def_file}")
    dbu = design["dbu"]
    label, _, _ = assign_units(design, masters)

    # Cell area by bin, macros and their keep-out full
    x0, y0, x1, y1 = args.core
    columns = int((x1 - x0) // BIN_UM)
    rows = int((y1 - y0) // BIN_UM)
    area = defaultdict(float)
    points = defaultdict(list)
    centres = {}
    for name, (master, x, y, _) in design["cells"].items():
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            continue
        cx, cy = x / dbu + width / 2, y / dbu + height / 2
        centres[name] = (cx, cy)
        area[(int((cx - x0) // BIN_UM), int((cy - y0) // BIN_UM))] += width * height
        if name in label:
            points[label[name]].append((cx, cy))
    blocked = set()
    for bx0, by0, bx1, by1 in blocks(design, masters, args.keepout):
        for column in range(max(0, int((bx0 - x0) // BIN_UM)), min(columns, int((bx1 - x0) // BIN_UM) + 1)):
            for row in range(max(0, int((by0 - y0) // BIN_UM)), min(rows, int((by1 - y0) // BIN_UM) + 1)):
                blocked.add((column, row))

    # Clusters by unit, and the least crowded free bin near each centre
    taken = set()
    sites = []
    reach = int(SEARCH_UM // BIN_UM)

    # A point in or beside a macro searches twice as far, and so on
    def place(unit, cx, cy):
        column, row = int((cx - x0) // BIN_UM), int((cy - y0) // BIN_UM)
        choices = []
        span = reach
        while not choices and span <= 8 * reach:
            for dc in range(-span, span + 1):
                for dr in range(-span, span + 1):
                    spot = (column + dc, row + dr)
                    if (spot in blocked or spot in taken or not 0 < spot[0] < columns - 1
                            or not 0 < spot[1] < rows - 1):
                        continue
                    choices.append((area[spot], dc * dc + dr * dr, spot))
            span *= 2
        if not choices:
            sys.exit(f"spare_plan: no free bin within {8 * SEARCH_UM} um of ({cx:.1f}, {cy:.1f}) for {unit}")
        _, _, spot = min(choices)
        taken.add(spot)
        sites.append((unit, x0 + (spot[0] + 0.5) * BIN_UM, y0 + (spot[1] + 0.5) * BIN_UM, cx, cy))

    for unit in sorted(points):
        count = max(UNIT_CLUSTERS.get(unit, MIN_CLUSTERS), math.ceil(len(points[unit]) / CELLS_PER_CLUSTER))
        for cx, cy in kmeans(points[unit], count):
            place(unit, cx, cy)
    by_unit = len(sites)

    # Registers far from every cluster, by Manhattan distance. Global
    # placement leaves a few over a macro's keep-out, which the legaliser
    # moves out; they count at the nearest free bin
    def free_point(x, y):
        column, row = int((x - x0) // BIN_UM), int((y - y0) // BIN_UM)
        for span in range(0, max(columns, rows)):
            ring = [(column + dc, row + dr) for dc in range(-span, span + 1) for dr in range(-span, span + 1)
                    if max(abs(dc), abs(dr)) == span]
            free = [spot for spot in ring if spot not in blocked and 0 <= spot[0] < columns and 0 <= spot[1] < rows]
            if free:
                spot = min(free, key=lambda spot: abs(spot[0] - column) + abs(spot[1] - row))
                return x0 + (spot[0] + 0.5) * BIN_UM, y0 + (spot[1] + 0.5) * BIN_UM
        sys.exit(f"spare_plan: no free bin for ({x:.1f}, {y:.1f})")

    clocked = {cell for _, _, terminals in design["nets"] for cell, pin in terminals if pin == "CLK"}
    registers = [(name, free_point(*centres[name])) for name in sorted(clocked)
                 if name in centres and "lclkp" not in design["cells"][name][0]]
    spots = numpy.array([centre for _, centre in registers])
    while True:
        distance = numpy.abs(spots[:, None, :] - numpy.array([site[1:3] for site in sites])[None, :, :]
                             ).sum(axis=2).min(axis=1)
        farthest = int(distance.argmax())
        if distance[farthest] <= COVER_UM:
            break
        name, (cx, cy) = registers[farthest]
        place(label.get(name, "top"), cx, cy)
        if abs(sites[-1][1] - cx) + abs(sites[-1][2] - cy) > COVER_UM:
            sys.exit(f"spare_plan: no free bin within {COVER_UM} um of register {name}")
    print(f"spare_plan: {by_unit} clusters by unit, {len(sites) - by_unit} more for registers beyond "
          f"{COVER_UM:.0f} um; farthest register {distance.max():.1f} um from a cluster")

    lines = ["cluster\tunit\tx_um\ty_um\tcentre_x_um\tcentre_y_um"]
    for index, (unit, x, y, cx, cy) in enumerate(sites):
        lines.append(f"{index:03d}\t{unit}\t{x:.2f}\t{y:.2f}\t{cx:.2f}\t{cy:.2f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = defaultdict(int)
    for unit, *_ in sites:
        counts[unit] += 1
    print(f"spare_plan: {len(sites)} clusters: " + ", ".join(f"{unit} {counts[unit]}" for unit in sorted(counts)))


if __name__ == "__main__":
    main()
