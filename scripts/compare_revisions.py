#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_revisions.py : revision B's frozen parts and changes against A
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from dataclasses import dataclass, field

LIMIT_SHOWN = 10


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

@dataclass
class Master:
    kind: str = ""
    pins: dict = field(default_factory=dict)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = masters.setdefault(words[1], Master())
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                master.pins[pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] in masters and masters[words[1]] is master:
                    master = None
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Only the cells that pass a clock on are told apart here: a buffer or an
# inverter (one input, one output that is that input or its complement) and
# an integrated clock gate (clock pin to gated clock pin)

@dataclass
class Passing:
    kind: str
    input: str
    output: str


CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
PIN_HEADER = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;', re.M)
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;', re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"Liberty {path}: {error}")
        headers = list(CELL_HEADER.finditer(text))
        if not headers:
            raise Unreadable(f"Liberty {path}: no cell")
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            cells[header.group(1)] = classify(text[header.end():end])
    return cells


def classify(body):
    pins = list(PIN_HEADER.finditer(body))
    inputs, outputs = [], []
    clock_pin = gated_pin = None
    for index, header in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        pin_body = body[header.end():end]
        direction = DIRECTION.search(pin_body)
        function = FUNCTION.search(pin_body)
        name = header.group(1)
        if direction and direction.group(1) == "input":
            inputs.append(name)
        elif direction and direction.group(1) == "output":
            outputs.append((name, function.group(1) if function else None))
        if re.search(r'^\s*clock_gate_clock_pin\s*:\s*"?true"?', pin_body, re.M):
            clock_pin = name
        if re.search(r'^\s*clock_gate_out_pin\s*:\s*"?true"?', pin_body, re.M):
            gated_pin = name
    if re.search(r'^\s*clock_gating_integrated_cell\s*:', body, re.M) and clock_pin and gated_pin:
        return Passing("gate", clock_pin, gated_pin)
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0][1] is not None:
        function = outputs[0][1].replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == inputs[0]:
            return Passing("buffer", inputs[0], outputs[0][0])
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return Passing("inverter", inputs[0], outputs[0][0])
    return None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

@dataclass
class Component:
    master: str
    place: tuple


@dataclass
class Pin:
    head: str
    shapes: list
    places: list


@dataclass
class Layout:
    path: str
    die: tuple = None
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_of: dict = field(default_factory=dict)


# Orientation of a placed pin shape about its origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES",
            "REGIONS", "GROUPS", "FILLS", "PINPROPERTIES", "PROPERTYDEFINITIONS", "SCANCHAINS",
            "STYLES", "SLOTS"}


def read_def(path):
    layout = Layout(path)
    declared = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    with handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in SECTIONS:
                if len(words) >= 2 and words[1].isdigit():
                    declared[words[0]] = int(words[1])
                if words[0] == "COMPONENTS":
                    read_components(lines, layout)
                elif words[0] == "PINS":
                    read_pins(lines, layout)
                elif words[0] == "NETS":
                    read_nets(lines, layout)
                else:
                    skip_section(lines, words[0])
    if layout.die is None:
        raise Unreadable(f"DEF {path}: no DIEAREA")
    for section, found in (("COMPONENTS", layout.components), ("PINS", layout.pins), ("NETS", layout.nets)):
        if declared.get(section) != len(found):
            raise Unreadable(f"DEF {path}: {section} declares {declared.get(section)} and holds {len(found)}")
    return layout


def skip_section(lines, section):
    for line in lines:
        if line.split()[:2] == ["END", section]:
            return


def statements(lines, section, path):
    # One statement from its '-' to its ';', whitespace collapsed
    buffer = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if not buffer and stripped == f"END {section}":
            return
        buffer.append(stripped)
        if stripped.endswith(";"):
            text = " ".join(" ".join(buffer).split())
            if not text.startswith("- "):
                raise Unreadable(f"DEF {path}: {section} statement not understood: {text[:80]}")
            yield text
            buffer = []
    raise Unreadable(f"DEF {path}: {section} has no END")


def read_components(lines, layout):
    for text in statements(lines, "COMPONENTS", layout.path):
        words = text.split()
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None and "UNPLACED" not in words:
            raise Unreadable(f"DEF {layout.path}: component not understood: {text[:80]}")
        layout.components[words[1]] = Component(words[2], place)


def read_pins(lines, layout):
    for text in statements(lines, "PINS", layout.path):
        words = text.split()
        name = words[1]
        ports = []
        head = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"shapes": [], "place": None})
                if word == "PORT":
                    index += 1
                    continue
            if word == "LAYER":
                layer = words[index + 1]
                start = words.index("(", index)
                corners = [int(words[start + 1]), int(words[start + 2]), int(words[start + 5]), int(words[start + 6])]
                ports[-1]["shapes"].append((layer, corners))
                index = start + 8
            elif word in ("PLACED", "FIXED", "COVER") and ports:
                ports[-1]["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
            elif word in ("POLYGON", "VIA"):
                raise Unreadable(f"DEF {layout.path}: pin {name} has a {word}, which is not read here")
            else:
                if not ports:
                    head.append(word)
                index += 1
        shapes = []
        for port in ports:
            if port["place"] is None:
                raise Unreadable(f"DEF {layout.path}: pin {name} has an unplaced port")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                corners = [turn(x1, y1), turn(x2, y2)]
                shapes.append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                       x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
        while head and head[-1] == "+":
            head.pop()
        layout.pins[name] = Pin(" ".join(head), sorted(shapes), sorted(port["place"] for port in ports))


def read_nets(lines, layout):
    # Connections only, up to the first '+', because the routing is not needed
    name = None
    connections = None
    collecting = False
    for line in lines:
        stripped = line.strip()
        if name is None:
            if not stripped:
                continue
            if stripped == "END NETS":
                return
            if not stripped.startswith("- "):
                raise Unreadable(f"DEF {layout.path}: net statement not understood: {stripped[:80]}")
            words = stripped.split()
            name = words[1]
            connections = []
            collecting = True
            words = words[2:]
        else:
            words = stripped.split() if collecting else ()
        if collecting:
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        raise Unreadable(f"DEF {layout.path}: net {name} connection not understood")
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                elif word in ("+", ";"):
                    collecting = False
                    break
                else:
                    raise Unreadable(f"DEF {layout.path}: net {name} connection not understood: {word}")
        if stripped.endswith(";"):
            layout.nets[name] = connections
            for connection in connections:
                layout.net_of[connection] = name
            name = None
    raise Unreadable(f"DEF {layout.path}: NETS has no END")


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

@dataclass
class ClockTree:
    cells: set
    loads: dict


def trace_clocks(layout, masters, cells, clocks):
    # From each clock port through buffers, inverters and clock gates; every
    # net on the way is keyed by its driver, with the pins that it drives
    tree = set()
    loads = {}
    queue = []
    for clock in clocks:
        net = layout.net_of.get(("PIN", clock))
        if net is None:
            raise Unreadable(f"DEF {layout.path}: clock port {clock} has no net")
        queue.append((f"PIN {clock}", net))
    while queue:
        driver, net = queue.pop()
        if driver in loads:
            continue
        driven = set()
        for instance, pin in layout.nets[net]:
            if instance == "PIN":
                if f"PIN {pin}" != driver:
                    driven.add(f"PIN {pin}")
                continue
            master = layout.components[instance].master
            if master not in cells:
                raise Unreadable(f"{master} of {instance}, on clock net {net}, is in no Liberty file")
            direction = masters.get(master, Master()).pins.get(pin)
            if direction is None:
                raise Unreadable(f"{master} has no LEF pin {pin}")
            if direction == "OUTPUT":
                continue
            driven.add(f"{instance}/{pin}")
            passing = cells[master]
            if passing is not None and pin == passing.input:
                tree.add(instance)
                out_net = layout.net_of.get((instance, passing.output))
                if out_net is not None:
                    queue.append((f"{instance}/{passing.output}", out_net))
        loads[driver] = (net, driven)
    return ClockTree(tree, loads)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def report(name, problems, summary):
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict}  {name:18} {summary}")
    for problem in problems[:LIMIT_SHOWN]:
        print(f"        {problem}")
    if len(problems) > LIMIT_SHOWN:
        print(f"        and {len(problems) - LIMIT_SHOWN} more")
    return not problems


def describe(component):
    if component is None:
        return "absent"
    if component.place is None:
        return f"{component.master} unplaced"
    x, y, orientation = component.place
    return f"{component.master} at ({x / 1000:.3f}, {y / 1000:.3f}) {orientation}"


def check_tree_cells(a, b, tree_a, tree_b):
    problems = []
    for instance in sorted(tree_a.cells):
        old, new = a.components[instance], b.components.get(instance)
        if new is None or (old.master, old.place) != (new.master, new.place):
            problems.append(f"{instance}: {describe(old)} in A, {describe(new)} in B")
    for instance in sorted(tree_b.cells - tree_a.cells):
        problems.append(f"{instance}: on a clock path in B only ({describe(b.components[instance])})")
    return report("clock tree cells", problems,
                  f"{len(tree_a.cells)} buffers, inverters and gates in A, {len(tree_b.cells)} in B")


def check_tree_loads(tree_a, tree_b):
    problems = []
    sinks = 0
    for driver, (net, driven) in sorted(tree_a.loads.items()):
        sinks += len(driven)
        if driver not in tree_b.loads:
            problems.append(f"{driver} (net {net}): drives no clock net in B")
            continue
        other = tree_b.loads[driver][1]
        for pin in sorted(driven - other)[:3]:
            problems.append(f"{driver} (net {net}): drives {pin} in A only")
        for pin in sorted(other - driven)[:3]:
            problems.append(f"{driver} (net {net}): drives {pin} in B only")
    for driver in sorted(set(tree_b.loads) - set(tree_a.loads)):
        problems.append(f"{driver} (net {tree_b.loads[driver][0]}): drives a clock net in B only")
    return report("clock sinks", problems, f"{len(tree_a.loads)} clock nets driving {sinks} pins in A")


def check_macros(a, b, masters):
    problems = []
    macros = sorted(name for name, component in a.components.items()
                    if masters[component.master].kind.startswith("BLOCK"))
    for name in macros:
        old, new = a.components[name], b.components.get(name)
        if new is None or (old.master, old.place) != (new.master, new.place):
            problems.append(f"{name}: {describe(old)} in A, {describe(new)} in B")
    added = sorted(name for name, component in b.components.items()
                   if name not in a.components and masters[component.master].kind.startswith("BLOCK"))
    problems += [f"{name}: a macro in B only" for name in added]
    if not macros:
        problems.append("no macro found in A")
    return report("macros", problems, f"{len(macros)} macros in A")


def pin_difference(old, new):
    if old.head != new.head:
        return f"{old.head} in A, {new.head} in B"
    for shapes, other, side in ((old.shapes, new.shapes, "A"), (new.shapes, old.shapes, "B")):
        for layer, (x1, y1, x2, y2) in shapes:
            if (layer, (x1, y1, x2, y2)) not in other:
                return f"{layer} ({x1 / 1000:.3f}, {y1 / 1000:.3f}) ({x2 / 1000:.3f}, {y2 / 1000:.3f}) in {side} only"
    return f"ports placed at {old.places} in A, {new.places} in B"


def edge_of(pin, die):
    x1 = min(shape[1][0] for shape in pin.shapes)
    y1 = min(shape[1][1] for shape in pin.shapes)
    x2 = max(shape[1][2] for shape in pin.shapes)
    y2 = max(shape[1][3] for shape in pin.shapes)
    edges = [edge for edge, touches in (("west", x1 == die[0]), ("south", y1 == die[1]),
                                        ("east", x2 == die[2]), ("north", y2 == die[3])) if touches]
    along = (x1 + x2) / 2 if edges in (["north"], ["south"]) else (y1 + y2) / 2
    return (edges[0] if len(edges) == 1 else "none"), along


def check_pins(a, b, moved_pattern, moved_edge):
    problems = []
    moved = sorted(name for name in a.pins if fnmatch.fnmatchcase(name, moved_pattern))
    kept = sorted(name for name in a.pins if name not in moved)
    for name in kept:
        if name not in b.pins:
            problems.append(f"{name}: absent in B")
        elif a.pins[name] != b.pins[name]:
            problems.append(f"{name}: {pin_difference(a.pins[name], b.pins[name])}")
    problems += [f"{name}: a pin in B only" for name in sorted(set(b.pins) - set(a.pins))]

    # Moved pins, one edge, in A's order read either way along it
    if not moved:
        problems.append(f"no pin of A matches {moved_pattern}")
        return report("pins", problems, "")
    missing = [name for name in moved if name not in b.pins]
    problems += [f"{name}: absent in B" for name in missing]
    if missing:
        return report("pins", problems, "")
    places_a = {name: edge_of(a.pins[name], a.die) for name in moved}
    places_b = {name: edge_of(b.pins[name], b.die) for name in moved}
    edges_a = {edge for edge, _ in places_a.values()}
    if len(edges_a) != 1:
        problems.append(f"{moved_pattern} lie on the edges {sorted(edges_a)} in A, so A gives no order")
    for name in moved:
        if a.pins[name].head != b.pins[name].head:
            problems.append(f"{name}: {a.pins[name].head} in A, {b.pins[name].head} in B")
        if places_b[name][0] != moved_edge:
            problems.append(f"{name}: on the {places_b[name][0]} edge in B, not the {moved_edge} edge")
    order_a = [name for name in sorted(moved, key=lambda name: places_a[name][1])]
    order_b = [name for name in sorted(moved, key=lambda name: places_b[name][1])]
    if len({places_b[name][1] for name in moved}) != len(moved):
        problems.append(f"two pins of {moved_pattern} share a place in B")
    elif order_b != order_a and order_b != order_a[::-1]:
        problems.append(f"order in B {' '.join(order_b)}")
        problems.append(f"order in A {' '.join(order_a)}")
    return report("pins", problems,
                  f"{len(kept)} pins kept, {len(moved)} pins {moved_pattern} to the {moved_edge} edge in A's order")


def check_outline(a, b):
    problems = [] if a.die == b.die else [f"die {a.die} in A, {b.die} in B"]
    return report("outline", problems, f"die {a.die[2] / 1000:.2f} x {a.die[3] / 1000:.2f} um")


def check_changes(a, b, masters, limit):
    # Fill is removed and placed again by the ECO, so its masters (LEF class
    # CORE SPACER) are not counted. Tap cells stay and count like any other
    ignored = {name for name, master in masters.items() if master.kind == "CORE SPACER"}
    old = {name: component for name, component in a.components.items() if component.master not in ignored}
    new = {name: component for name, component in b.components.items() if component.master not in ignored}
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    common = set(old) & set(new)
    resized = sorted(name for name in common if old[name].master != new[name].master)
    moved = sorted(name for name in common if old[name].place != new[name].place)
    total = len(added) + len(removed) + len(resized) + len(moved)
    seen = sorted({component.master for component in a.components.values() if component.master in ignored} |
                  {component.master for component in b.components.values() if component.master in ignored})
    print(f"      ignored masters    {', '.join(seen) or 'none'} (LEF class CORE SPACER): "
          f"{len(a.components) - len(old)} in A, {len(b.components) - len(new)} in B")
    problems = []
    if total > limit:
        problems.append(f"{total} changes exceed the limit of {limit}")
        problems += [f"added   {name}: {describe(new[name])}" for name in added[:3]]
        problems += [f"removed {name}: {describe(old[name])}" for name in removed[:3]]
        problems += [f"resized {name}: {old[name].master} to {new[name].master}" for name in resized[:3]]
        problems += [f"moved   {name}: {describe(old[name])} to {describe(new[name])}" for name in moved[:3]]
    both = len(set(resized) & set(moved))
    return report("instance changes", problems,
                  f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved"
                  f"{f' ({both} both resized and moved)' if both else ''}: {total} of {limit}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_a", help="final DEF of revision A")
    parser.add_argument("revision_b", help="final DEF of revision B")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--moved", default="eq_*", help="pins that move, as a pattern")
    parser.add_argument("--edge", default="north", choices=["north", "south", "east", "west"])
    parser.add_argument("--limit", type=int, required=True, help="added, removed, resized and moved instances")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        cells = read_liberty(args.lib)
        a = read_def(args.revision_a)
        b = read_def(args.revision_b)
        for layout in (a, b):
            unknown = sorted({component.master for component in layout.components.values()} - set(masters))
            if unknown:
                raise Unreadable(f"DEF {layout.path}: masters in no LEF file: {' '.join(unknown[:5])}")
        tree_a = trace_clocks(a, masters, cells, args.clocks)
        tree_b = trace_clocks(b, masters, cells, args.clocks)

        print(f"revision A {args.revision_a}")
        print(f"revision B {args.revision_b}")
        passed = [
            check_tree_cells(a, b, tree_a, tree_b),
            check_tree_loads(tree_a, tree_b),
            check_macros(a, b, masters),
            check_pins(a, b, args.moved, args.edge),
            check_outline(a, b),
            check_changes(a, b, masters, args.limit),
        ]

    # A check that cannot run is no pass and no plain failure either
    except Exception as error:
        print(f"ERROR  {type(error).__name__}: {error}")
        print("verdict: NOT CHECKED")
        sys.exit(2)

    if all(passed):
        print("verdict: PASS")
        sys.exit(0)
    print(f"verdict: FAIL, {passed.count(False)} of {len(passed)} checks failed")
    sys.exit(1)


if __name__ == "__main__":
    main()
