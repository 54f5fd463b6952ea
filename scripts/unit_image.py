#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_image.py : picture of the placed cells coloured by unit
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from unit_map import TOP, read_def, read_masters, unit_of_name

COLOURS = {
    "u_buffer":    0x4E79A7,
    "u_estimator": 0xF28E2B,
    "u_residual":  0xE15759,
    "u_lane":      0x76B7B2,
    "u_bank":      0x59A14F,
    "u_solver":    0xEDC948,
    "u_fir":       0xB07AA1,
    "u_registers": 0xFF9DA7,
    "u_crossing":  0x9C755F,
    TOP:           0xBAB0AC,
}
INK         = 0x202020
TREE_COLOUR = 0x808080

# Sizes in um, for a picture of about 3.9 um a pixel
MARGIN      = 40
SWATCH      = 40
ROW_PITCH   = 70
TRUNK_WIDTH = 12
SCALE_BAR   = 500

# Each pixel is drawn from 3 x 3 samples, which smooths the text and the
# cells, most of them narrower than a pixel
OVERSAMPLING = 3

ROTATED     = {"E", "W", "FE", "FW"}
TRUNK_RULE  = "clock_trunk"


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def line(x1, y1, x2, y2, width):
    return db.Path([db.Point(x1, y1), db.Point(x2, y2)], width, width // 2, width // 2)


def build_layout(design, masters, units):
    layout = db.Layout()
    layout.dbu = 1 / design["dbu"]
    top = layout.create_cell("units")
    um = design["dbu"]

    cells = {unit: layout.layer(index, 0) for index, unit in enumerate(COLOURS)}
    macros = {unit: layout.layer(index, 1) for index, unit in enumerate(COLOURS)}
    outline = layout.layer(20, 0)
    tree = layout.layer(21, 0)
    trunk = layout.layer(22, 0)
    ink = layout.layer(23, 0)

    # Cells and macros
    for name, (master, x, y, orient) in design["cells"].items():
        kind, width, height = masters[master]
        if orient in ROTATED:
            width, height = height, width
        box = db.Box(x, y, x + round(width * um), y + round(height * um))
        if name in units:
            top.shapes(cells[units[name]]).insert(box)
        elif kind == "BLOCK":
            top.shapes(macros[unit_of_name(name) or TOP]).insert(box)

    # Clock wires
    for rule, segments in design["wires"].values():
        layer, width = (trunk, TRUNK_WIDTH * um) if rule == TRUNK_RULE else (tree, 0)
        for _, start, end in segments:
            if start != end:
                top.shapes(layer).insert(line(*start, *end, width))

    x0, y0, x1, y1 = design["die"]
    top.shapes(outline).insert(db.Box(x0, y0, x1, y1))

    # Legend below the die, five entries to a row
    entries = [(cells[unit], "top level" if unit == TOP else unit) for unit in COLOURS]
    entries += [(macros["u_buffer"], "SRAM macro"), (trunk, "clock trunk"), (tree, "clock tree")]
    column = (x1 - x0) // 5
    for index, (layer, label) in enumerate(entries):
        x = x0 + (index % 5) * column
        y = y0 - (MARGIN + SWATCH + (index // 5) * ROW_PITCH) * um
        middle = y + SWATCH * um // 2
        if layer == trunk:
            top.shapes(layer).insert(line(x, middle, x + SWATCH * um, middle, TRUNK_WIDTH * um))
        elif layer == tree:
            top.shapes(layer).insert(line(x, middle, x + SWATCH * um, middle, 0))
        else:
            top.shapes(layer).insert(db.Box(x, y, x + SWATCH * um, y + SWATCH * um))
        top.shapes(ink).insert(db.Text(label, x + (SWATCH + 16) * um, y))

    # Scale bar in the last row
    x = x1 - SCALE_BAR * um
    top.shapes(ink).insert(db.Box(x, middle - 4 * um, x1, middle + 4 * um))
    top.shapes(ink).insert(db.Box(x, y, x + 8 * um, y + SWATCH * um))
    top.shapes(ink).insert(db.Box(x1 - 8 * um, y, x1, y + SWATCH * um))
    top.shapes(ink).insert(db.Text(f"{SCALE_BAR} um", x - 280 * um, y))

    # Layer, colour, dither pattern and line width, the last drawn on top
    styles = [(tree, TREE_COLOUR, 1, 1)]
    styles += [(cells[unit], COLOURS[unit], 0, 1) for unit in COLOURS]
    styles += [(macros[unit], COLOURS[unit], 5, 2) for unit in COLOURS]
    styles += [(outline, INK, 1, 1), (trunk, INK, 0, 1), (ink, INK, 0, 1)]
    return layout, styles


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def save(layout, styles, png, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", f"#{INK:06x}")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, colour, pattern, line in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    box = layout.top_cell().dbbox().enlarged(MARGIN, MARGIN)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(png, width, height, 0, OVERSAMPLING, 0, box, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    rows = [line.split("\t") for line in Path(args.units).read_text().splitlines()[1:]]
    units = {row[0]: row[1] for row in rows}
    if not units or set(units.values()) - set(COLOURS):
        sys.exit(f"unit_image: no units or unknown units in {args.units}")

    masters = read_masters(args.lef)
    design = read_def(args.def_file)
    missing = [cell for cell in units if cell not in design["cells"]]
    if missing:
        sys.exit(f"unit_image: {len(missing)} cells of {args.units} not in {args.def_file}")

    layout, styles = build_layout(design, masters, units)
    save(layout, styles, args.out, args.width)
    print(f"unit_image: {len(units)} cells in {len(set(units.values()))} units, {args.out}")


if __name__ == "__main__":
    main()
