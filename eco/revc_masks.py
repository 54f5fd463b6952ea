#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revc_masks.py : layer-by-layer XOR of two revisions' GDS
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# Drawing layers of the sky130 GDS by number and datatype
NAMES = {
    (64, 20): "nwell", (64, 16): "nwell pin", (64, 59): "pwell", (65, 20): "diff", (65, 44): "tap",
    (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1",
    (68, 44): "via", (69, 20): "met2", (69, 44): "via2", (70, 20): "met3", (70, 44): "via3",
    (71, 20): "met4", (71, 44): "via4", (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm",
    (95, 20): "npc", (78, 44): "hvtp", (75, 20): "hvi", (125, 44): "hvtr", (81, 4): "areaid.sc",
    (235, 4): "prBoundary",
}

# Front-end masks: wells, diffusion, tap, poly, implants and the contacts
# to diffusion and poly
FRONT_END = {"nwell", "pwell", "diff", "tap", "poly", "licon1", "nsdm", "psdm", "npc", "hvtp", "hvi", "hvtr"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"revc_masks: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("revc_masks: the two layouts differ in database unit")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = []
    print(f"{'layer':<12} {'gds':>7} {'shapes before':>14} {'shapes after':>13} {'xor area um2':>13}")
    for key in sorted(keys):
        regions = []
        counts = []
        for layout in layouts:
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            region = db.Region(layout.top_cell().begin_shapes_rec(index))
            region.merged_semantics = True
            counts.append(region.count())
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        name = NAMES.get(key, "other")
        mark = "changed" if not difference.is_empty() else ""
        print(f"{name:<12} {key[0]:>3}/{key[1]:<3} {counts[0]:>14} {counts[1]:>13} {area:>13.3f} {mark}")
        if mark:
            changed.append((name, key))

    print("revc_masks: masks changed: " + (", ".join(f"{name} ({layer}/{datatype})"
                                                   for name, (layer, datatype) in changed) or "none"))
    front = [name for name, _ in changed if name in FRONT_END]
    if front:
        print("revc_masks: FAIL front-end masks changed: " + ", ".join(front))
        sys.exit(1)
    print("revc_masks: PASS no front-end mask changed")


if __name__ == "__main__":
    main()
