#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_revision_copies.py : altered copies of revision A for the revision checks
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import compare_revisions as compare  # noqa: E402

GOOD_MOVES = 100
OVER_LIMIT_MOVES = 1600


# ----------------------------------------------------------------------------
# Copy with changes
# ----------------------------------------------------------------------------

def rewrite(source, target, places=None, pins=None, swaps=None):
    # New places by instance, new statements by pin, and pairs of old and new
    # connection text by net
    places = places or {}
    pins = pins or {}
    swaps = swaps or {}
    section = None
    net = None
    skipping = False
    done = set()
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"], ["SPECIALNETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if section == "COMPONENTS" and words[:1] == ["-"] and words[1] in places:
                x, y = places[words[1]]
                line, count = re.subn(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", line, count=1)
                if count != 1 or not line.rstrip().endswith(";"):
                    sys.exit(f"make_revision_copies: component {words[1]} not understood")
                done.add(words[1])
            elif section == "PINS" and words[:1] == ["-"] and words[1] in pins:
                writer.write(f"    {pins[words[1]]}\n")
                skipping = not line.rstrip().endswith(";")
                done.add(words[1])
                continue
            elif section == "NETS" and words[:1] == ["-"]:
                net = words[1]
            if section == "NETS" and net in swaps:
                for old, new in swaps[net]:
                    if old in line:
                        line = line.replace(old, new)
                        done.add((net, old))
            writer.write(line)
    wanted = set(places) | set(pins) | {(net, old) for net, pairs in swaps.items() for old, _ in pairs}
    if wanted != done:
        sys.exit(f"make_revision_copies: not found in {source}: {sorted(map(str, wanted - done))[:5]}")
    print(f"wrote {target}")


def site_width(path):
    with open(path) as reader:
        for line in reader:
            words = line.split()
            if words[:1] == ["ROW"] and "STEP" in words:
                return int(words[words.index("STEP") + 1])
    sys.exit(f"make_revision_copies: no ROW in {path}")


def pin_statement(name, head, layer, rect, x, y):
    return f"- {name} {head} + PORT + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} ) + FIXED ( {x} {y} ) N ;"


# ----------------------------------------------------------------------------
# Layout copies
# ----------------------------------------------------------------------------

def layouts(args):
    masters = compare.read_lef(args.lef)
    cells = compare.read_liberty(args.lib)
    layout = compare.read_def(args.def_file)
    tree = compare.trace_clocks(layout, masters, cells, ["clk", "reg_clk"])
    site = site_width(args.def_file)
    os.makedirs(args.out, exist_ok=True)

    # Plain logic cells, away from the clock tree
    logic = sorted(name for name, component in layout.components.items()
                   if masters[component.master].kind == "CORE" and name not in tree.cells
                   and component.place is not None)

    def shifted(names):
        return {name: (layout.components[name].place[0] + site, layout.components[name].place[1]) for name in names}

    # Moved pins to the north edge, shaped and spaced as the south edge pins
    die = layout.die
    moved = [name for name in layout.pins if name.startswith("eq_")]
    order = sorted(moved, key=lambda name: -compare.edge_of(layout.pins[name], die)[1])
    south = sorted((compare.edge_of(pin, die)[1], name) for name, pin in layout.pins.items()
                   if pin.shapes and compare.edge_of(pin, die)[0] == "south")
    pitch = int(min(b[0] - a[0] for a, b in zip(south, south[1:]) if b[0] > a[0]))
    sample = layout.pins[south[0][1]]
    layer = sample.shapes[0][0]
    x1, y1, x2, y2 = sample.shapes[0][1]
    centre = ((x1 + x2) // 2, (y1 + y2) // 2)
    rect = (x1 - centre[0], y1 - centre[1], x2 - centre[0], y2 - centre[1])
    north = {}
    for index, name in enumerate(order):
        x = die[2] - 40 * pitch - index * 2 * pitch
        north[name] = pin_statement(name, layout.pins[name].head, layer, rect, x, die[3] - rect[3])

    good_moves = shifted(logic[:GOOD_MOVES])
    rewrite(args.def_file, os.path.join(args.out, "good.def"), places=good_moves, pins=north)

    # Clock tree cell one site over
    drivers = {driver.split("/")[0] for driver in tree.loads}
    buffer = sorted(name for name in tree.cells
                    if name in drivers and cells[layout.components[name].master].kind != "gate")[0]
    print(f"clock_moved: {buffer} ({layout.components[buffer].master}) one site east")
    rewrite(args.def_file, os.path.join(args.out, "clock_moved.def"),
            places={**good_moves, **shifted([buffer])}, pins=north)

    # Two register clock pins on different clock nets trade nets
    registers = []
    for driver, (net, driven) in sorted(tree.loads.items()):
        for pin in sorted(driven):
            instance = pin.split("/")[0]
            if not pin.startswith("PIN ") and instance not in tree.cells and pin.endswith("/CLK"):
                registers.append((net, instance))
                break
        if len(registers) == 2:
            break
    (net_a, register_a), (net_b, register_b) = registers
    print(f"sink_swapped: {register_a} from {net_a} to {net_b}, {register_b} the other way")
    rewrite(args.def_file, os.path.join(args.out, "sink_swapped.def"), places=good_moves, pins=north,
            swaps={net_a: [(f"( {register_a} CLK )", f"( {register_b} CLK )")],
                   net_b: [(f"( {register_b} CLK )", f"( {register_a} CLK )")]})

    # Macro one site over
    macro = sorted(name for name, component in layout.components.items()
                   if masters[component.master].kind.startswith("BLOCK"))[0]
    print(f"macro_moved: {macro} one site east")
    rewrite(args.def_file, os.path.join(args.out, "macro_moved.def"),
            places={**good_moves, **shifted([macro])}, pins=north)

    # A kept pin one pitch along its edge
    kept = sorted(name for name, pin in layout.pins.items()
                  if name not in moved and len(pin.shapes) == 1 and compare.edge_of(pin, die)[0] == "south")[0]
    pin = layout.pins[kept]
    layer, (x1, y1, x2, y2) = pin.shapes[0]
    centre = ((x1 + x2) // 2, (y1 + y2) // 2)
    statement = pin_statement(kept, pin.head, layer, (x1 - centre[0], y1 - centre[1], x2 - centre[0], y2 - centre[1]),
                              centre[0] + pitch, centre[1])
    print(f"pin_moved: {kept} one pitch east")
    rewrite(args.def_file, os.path.join(args.out, "pin_moved.def"), places=good_moves,
            pins={**north, kept: statement})

    # Two neighbours of the moved bus trade places
    first, second = order[5], order[6]
    swapped = dict(north)
    swapped[first] = north[second].replace(f"- {second} {layout.pins[second].head}", f"- {first} {layout.pins[first].head}")
    swapped[second] = north[first].replace(f"- {first} {layout.pins[first].head}", f"- {second} {layout.pins[second].head}")
    print(f"pin_order: {first} and {second} trade places")
    rewrite(args.def_file, os.path.join(args.out, "pin_order.def"), places=good_moves, pins=swapped)

    # More cells moved than the limit allows
    print(f"over_limit: {OVER_LIMIT_MOVES} cells one site east")
    rewrite(args.def_file, os.path.join(args.out, "over_limit.def"),
            places=shifted(logic[:OVER_LIMIT_MOVES]), pins=north)


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

def netlist(args):
    text = open(args.netlist).read()
    match = re.search(r"^(\s*)sky130_fd_sc_hd__nand2_1(\s+)(\S+)", text, re.M)
    if match is None:
        sys.exit(f"make_revision_copies: no nand2_1 in {args.netlist}")
    changed = text[:match.start()] + f"{match.group(1)}sky130_fd_sc_hd__nor2_1{match.group(2)}{match.group(3)}" + \
        text[match.end():]
    open(args.out, "w").write(changed)
    print(f"netlist: {match.group(3)} is a nor2_1 in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout_command = commands.add_parser("layouts")
    layout_command.add_argument("--def", dest="def_file", required=True)
    layout_command.add_argument("--lef", nargs="+", required=True)
    layout_command.add_argument("--lib", nargs="+", required=True)
    layout_command.add_argument("--out", required=True)
    netlist_command = commands.add_parser("netlist")
    netlist_command.add_argument("--netlist", required=True)
    netlist_command.add_argument("--out", required=True)
    args = parser.parse_args()
    layouts(args) if args.command == "layouts" else netlist(args)


main()
