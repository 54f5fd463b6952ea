#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_map.py : unit of every placed standard cell
# ----------------------------------------------------------------------------

# Synthesis was flat, so only the registers and a few cells keep their unit's
# instance name. Every other cell takes the unit that most of its neighbours
# hold, over the signal nets it shares with them, until no cell changes.

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ("u_buffer", "u_estimator", "u_residual", "u_lane", "u_bank",
         "u_solver", "u_fir", "u_registers", "u_crossing")
TOP   = "top"

# Standard cells only. Decaps are of class CORE, so they are left out by name
KEPT_CLASSES = {"CORE", "CORE ANTENNACELL"}

# Clock, scan and asynchronous reset pins tie units together without a data
# path, so their terminals are dropped before the vote
IGNORED_PINS  = {"CLK", "SCE", "SCD", "RESET_B", "SET_B"}
IGNORED_USE   = {"CLOCK", "POWER", "GROUND"}
FANOUT_LIMIT  = 50
ROUNDS        = 100

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_masters(lef_files):
    masters = {}
    for lef in lef_files:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.rstrip(" ;").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                masters[master] = ["", 0.0, 0.0]
            elif master and words[:1] == ["CLASS"]:
                masters[master][0] = " ".join(words[1:])
            elif master and len(words) >= 4 and words[0] == "SIZE":
                masters[master][1:] = float(words[1]), float(words[3])
    return masters


def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def wire_segments(route):
    segments = []
    for part in re.split(r"\bNEW\b|\+ ROUTED\b", route):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in POINT.findall(part):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
    return segments


def read_def(def_file):
    design = {"cells": {}, "nets": [], "wires": {}}
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "COMPONENTS":
                for text in statements(lines, "END COMPONENTS"):
                    words = text.split()
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if place:
                        design["cells"][words[1]] = (words[2], int(place.group(1)),
                                                     int(place.group(2)), place.group(3))
            elif words[0] == "NETS":
                for text in statements(lines, "END NETS"):
                    head, _, options = text.partition(" + ")
                    name = head.split()[1]
                    terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    use = re.search(r"\bUSE (\w+)", options)
                    use = use.group(1) if use else "SIGNAL"
                    design["nets"].append((name, use, terminals))
                    if use == "CLOCK":
                        rule = re.search(r"\bNONDEFAULTRULE (\S+)", options)
                        design["wires"][name] = (rule.group(1) if rule else None,
                                                 wire_segments(options))
    return design


# ----------------------------------------------------------------------------
# Unit assignment
# ----------------------------------------------------------------------------

def unit_of_name(name):
    first = name.split(".")[0]
    first = re.sub(r"\\\[.*", "", first)
    if "." in name and first in UNITS:
        return first
    return None


def majority(votes, current=None):
    return max(sorted(votes), key=lambda unit: (votes[unit], unit == current))


def assign_units(design, masters):
    cells = {name: master for name, (master, *_) in design["cells"].items()
             if masters[master][0] in KEPT_CLASSES and "decap" not in master}

    registers = set()
    neighbours = defaultdict(list)
    for name, use, terminals in design["nets"]:
        registers.update(cell for cell, pin in terminals if pin == "CLK")
        if use in IGNORED_USE:
            continue
        members = [cell for cell, pin in terminals if cell in cells and pin not in IGNORED_PINS]
        if len(members) < 2 or len(members) > FANOUT_LIMIT + 1:
            continue
        for cell in members:
            neighbours[cell].extend(other for other in members if other != cell)

    # Seeds: unit instance names, and the top level's own registers
    label = {}
    for cell in cells:
        unit = unit_of_name(cell)
        if unit:
            label[cell] = unit
        elif cell in registers or "." in cell:
            label[cell] = TOP
    source = {cell: "name" for cell in label}
    free = [cell for cell in cells if cell not in label]

    # Spread outward from the seeds one net at a time, so a cell first takes
    # the unit of its nearest named neighbours and the result does not
    # depend on the order of the cells
    while True:
        wave = {}
        for cell in free:
            if cell in label:
                continue
            votes = Counter(label[other] for other in neighbours[cell] if other in label)
            if votes:
                wave[cell] = majority(votes)
        if not wave:
            break
        label.update(wave)

    # Majority vote until no cell changes
    rounds = 0
    for rounds in range(1, ROUNDS + 1):
        changes = 0
        for cell in free:
            if cell not in label:
                continue
            votes = Counter(label[other] for other in neighbours[cell] if other in label)
            best = majority(votes, label[cell])
            if best != label[cell]:
                label[cell] = best
                changes += 1
        if not changes:
            break
    else:
        sys.exit(f"unit_map: vote still changing after {ROUNDS} rounds")

    for cell in free:
        if cell in label:
            source[cell] = "connectivity"
        else:
            label[cell] = TOP
            source[cell] = "unreached"
    return label, source, rounds


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(label, source, rounds):
    counts = defaultdict(Counter)
    for cell, unit in label.items():
        counts[unit][source[cell]] += 1
    total = Counter(source.values())

    print(f"unit_map: {len(label)} standard cells, vote settled after {rounds} rounds")
    print(f"{'Unit':<12} {'Cells':>7} {'By name':>8} {'By nets':>8} {'Unreached':>10}")
    for unit in UNITS + (TOP,):
        count = counts[unit]
        print(f"{unit:<12} {sum(count.values()):>7} {count['name']:>8} "
              f"{count['connectivity']:>8} {count['unreached']:>10}")
    print(f"{'Total':<12} {len(label):>7} {total['name']:>8} "
          f"{total['connectivity']:>8} {total['unreached']:>10}")
    for kind in ("name", "connectivity"):
        print(f"unit_map: {100 * total[kind] / len(label):.1f}% assigned by {kind}")
    print(f"unit_map: {100 * total['unreached'] / len(label):.1f}% on clock, scan or reset "
          f"nets only, counted as {TOP}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    design = read_def(args.def_file)
    if not design["cells"] or not design["nets"]:
        sys.exit(f"unit_map: no placed cells or nets in {args.def_file}")
    unknown = {master for master, *_ in design["cells"].values() if master not in masters}
    if unknown:
        sys.exit(f"unit_map: no LEF for {', '.join(sorted(unknown))}")
    label, source, rounds = assign_units(design, masters)

    rows = [f"{cell}\t{label[cell]}\t{source[cell]}" for cell in sorted(label)]
    Path(args.out).write_text("instance\tunit\tsource\n" + "\n".join(rows) + "\n")
    report(label, source, rounds)


if __name__ == "__main__":
    main()
