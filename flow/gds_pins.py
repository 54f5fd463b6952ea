#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_pins.py : pin shapes copied to the drawing datatype
# ----------------------------------------------------------------------------

# The layout writes the top cell's pins on the pin datatype (16) only. The
# kit's DRC deck and the top's wires expect metal there too, so each pin shape
# is copied to the drawing datatype (20) of its layer.

import sys

import klayout.db as db

# sky130 metal layers: li1, met1 to met5
METALS       = (67, 68, 69, 70, 71, 72)
PIN_TYPE     = 16
DRAWING_TYPE = 20


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    copied = 0
    for metal in METALS:
        pins = layout.find_layer(metal, PIN_TYPE)
        if pins is None:
            continue
        drawing = layout.layer(metal, DRAWING_TYPE)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    if not copied:
        sys.exit(f"gds_pins: no pin shapes in {source}")
    layout.write(target)
    print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWING_TYPE} in {target}")


main()
