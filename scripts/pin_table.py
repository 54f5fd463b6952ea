#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py : pins of a routed DEF as a table by edge
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ("west", "east", "south", "north", "over the core")


def read_pins(path):
    # Die area and the shapes of every pin, in microns from the die's corner
    die = None
    pins = []
    units = None
    text = ""
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS "):
                text = line
                for line in source:
                    text += line
                    if line.startswith("END PINS"):
                        break
                break
    if units is None or die is None or not text.startswith("PINS"):
        sys.exit(f"pin_table: no units, die area or pins in {path}")
    if len(die) != 4 or die[0] != 0 or die[1] != 0:
        sys.exit(f"pin_table: die area of {path} is no rectangle from the origin")

    body = text.split("\n", 1)[1].rsplit("END PINS", 1)[0]
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not (name and direction and place and shapes):
            sys.exit(f"pin_table: pin not understood: {entry[:80]}")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != "N":
            sys.exit(f"pin_table: pin {name.group(1)} has orientation {orientation}")
        for layer, x1, y1, x2, y2 in shapes:
            box = [(x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units]
            pins.append((name.group(1).replace("\\", ""), direction.group(1), layer, box))
    return [value / units for value in die[2:]], pins


def edge_of(box, width, height):
    if box[0] <= 0:
        return "west"
    if box[2] >= width:
        return "east"
    if box[1] <= 0:
        return "south"
    if box[3] >= height:
        return "north"
    return "over the core"


def spacing(positions):
    steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
    if not steps:
        return "n/a"
    if len(steps) == 1:
        return f"{abs(steps.pop()):.2f}"
    return "varies"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--revision", required=True)
    args = parser.parse_args()

    (width, height), pins = read_pins(args.def_file)

    # Signal pins by port, supply shapes by net
    groups = defaultdict(list)
    for name, direction, layer, box in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        index = re.search(r"\[(\d+)\]$", name)
        groups[base].append((int(index.group(1)) if index else 0, direction, layer, box))

    rows = []
    for base, shapes in groups.items():
        edges = {edge_of(box, width, height) for _, _, _, box in shapes}
        layers = sorted({layer for _, _, layer, _ in shapes})
        directions = sorted({direction.lower() for _, direction, _, _ in shapes})
        if len(edges) != 1:
            sys.exit(f"pin_table: {base} lies on several edges: {sorted(edges)}")
        edge = edges.pop()
        along = 0 if edge in ("south", "north") else 1
        shapes.sort(key=lambda shape: (shape[0], shape[3][along]))
        positions = [(box[along] + box[along + 2]) / 2 for _, _, _, box in shapes]
        if edge == "over the core":
            positions = sorted((box[1] + box[3]) / 2 for _, _, _, box in shapes)
        label = f"``{base}``" + (f" [{shapes[-1][0]}:0]" if len(shapes) > 1 and base not in ("VDD", "VSS") else "")
        count = f"{len(shapes)} straps" if base in ("VDD", "VSS") else str(len(shapes))
        rows.append((EDGE_ORDER.index(edge), min(positions), label, count, "/".join(directions), edge,
                     ", ".join(layers), f"{positions[0]:,.2f}", f"{positions[-1]:,.2f}", spacing(positions)))
    rows.sort()

    header = ("Port", "Pins", "Dir", "Edge", "Layer", "First (um)", "Last (um)", "Pitch (um)")
    table = [header] + [row[2:] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    print(f".. Generated by scripts/pin_table.py from {args.def_file}; regenerate it rather than edit it.")
    print()
    print(f"The pins of revision {args.revision.upper()} are listed below as scripts/pin_table.py reads them from")
    print(f"the routed DEF, on a die of {width:,.2f} x {height:,.2f} um. A position is the centre of the")
    print("pin along its edge, from the die's south-west corner, and the first and last")
    print("positions are those of bit 0 and of the highest bit. A supply strap's")
    print("position is the centre of its width.")
    print()
    print(rule)
    for number, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
