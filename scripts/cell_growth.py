#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_growth.py : cells added by each layout stage, by kind
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Stages and kinds
# ----------------------------------------------------------------------------

STAGES = ("floorplan", "place", "cts", "grt", "route", "eco", "final")

REPEATER = r"__(buf|clkbuf|inv|clkinv|bufinv|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$"
TRUNK    = r"clk_(entry|root|branch_[ew]|tap_[ns][ew]|balance_[ns][ew]|gate_\d+)_(inv|buf)"
TAP      = r"__tapvpwrvgnd_\d+$"
FILL     = r"__fill_\d+$"
SPARE    = r"__(dfrtp_1|mux2_1|nand2_1|nor2_1|xor2_1|a21oi_1|inv_[14]|buf_[14]|conb_1)$"
MACRO    = r"^sky130_sram_"

# Names that the flow's steps give the cells they add, each with the stages
# at which the logs show that step. A cell that the rules give two kinds
# stops the run, and one that they give none is listed as other.
RULES = [
    # kind          stages                      name                                    master
    ("clock tree",  ("cts",),                   TRUNK,                                  r"__clk(inv|buf)_"),
    ("clock tree",  ("cts",),                   r"clkbuf_\w+",                          r"__clk(inv|buf)_"),
    ("placement",   ("place",),                 r"rebuffer\d+",                         REPEATER),
    ("slew/cap",    ("place", "grt"),           r"(load_slew|max_cap|wire)\d+",         REPEATER),
    ("setup",       ("floorplan", "cts", "grt"), r"rebuffer\d+",                        REPEATER),
    ("setup",       ("cts",),                   r"remap\d+",                            r"__"),
    ("hold",        ("cts", "grt", "eco"),      r"hold\d+",                             REPEATER),
    ("ports",       ("place",),                 r"(input|output)\d+",                   REPEATER),
    ("scan",        ("place",),                 r"scan_(in|out)_buffer_\d+",            REPEATER),
    ("scan",        ("place",),                 r"scan_out_gate_\d+",                   r"__and2_\d+$"),
    ("ties",        ("floorplan",),             r".+",                                  r"__conb_1$"),
    ("antenna",     ("grt", "route"),           r"ANTENNA_\d+",                         r"__diode_2$"),
    ("antenna",     ("grt", "route"),           r"ant(buf|load)\d+",                    REPEATER),
    ("spares",      ("place",),                 r"spare_c\d+_\w+",                      SPARE),
    ("decap",       ("grt",),                   r"decap_\d+",                           r"__decap_\d+$"),
]

KINDS = ["clock tree", "placement", "slew/cap", "setup", "hold", "ports", "scan", "ties", "antenna", "spares",
         "decap", "other"]

UNITS = ["u_buffer"] + [f"u_lane[{lane}]" for lane in range(6)] + \
        ["u_bank", "u_solver", "u_fir", "u_estimator", "u_residual", "u_registers", "u_crossing", "top"]
UNIT_PATTERN = re.compile(r"^(u_lane\[\d+\]|u_buffer|u_bank|u_solver|u_fir|u_estimator|u_residual|"
                          r"u_registers|u_crossing)\.")
SYNTH_NAME = re.compile(r"^_\d+_$")


class GrowthError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise GrowthError(f"cannot read {path}: {error.strerror}")


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open_text(path) as text:
        for line in text:
            found = pattern.match(line)
            if found:
                cells[plain(found.group(2).lstrip("\\"))] = found.group(1)
            elif re.match(r"^\s*sky130_", line):
                raise GrowthError(f"{path}: unreadable line: {line.strip()[:120]}")
    if not cells:
        raise GrowthError(f"no cells in {path}")
    return cells


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        in_port = False
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "box": None}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif in_port and words[0] in ("RECT", "POLYGON"):
                    values = [float(word) for word in words[1:] if word != ";"]
                    xs, ys = values[0::2], values[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                    if pin["box"]:
                        box = (min(box[0], pin["box"][0]), min(box[1], pin["box"][1]),
                               max(box[2], pin["box"][2]), max(box[3], pin["box"][3]))
                    pin["box"] = box
                elif words[0] == "END":
                    if in_port:
                        in_port = False
                    elif pin is not None:
                        pin = None
                    elif len(words) > 1 and words[1] in masters and masters[words[1]] is macro:
                        macro = None
    return masters


def statements(text, section):
    # DEF statements of one section, joined across lines up to their ';'
    begun = False
    pending = []
    for line in text:
        stripped = line.strip()
        if not begun:
            if stripped.startswith(section + " "):
                begun = True
                yield ("count", stripped)
            continue
        if stripped.startswith("END " + section):
            if pending:
                raise GrowthError(f"unterminated statement in {section}: {' '.join(pending)[:120]}")
            return
        if not stripped:
            continue
        pending.append(stripped)
        if stripped.endswith(";"):
            yield ("statement", " ".join(pending))
            pending = []
    raise GrowthError(f"no complete {section} section")


def section_count(header, section):
    found = re.match(rf"{section} (\d+) ;$", header)
    if not found:
        raise GrowthError(f"unreadable line: {header}")
    return int(found.group(1))


COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ SOURCE \w+)?(?: \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+))?"
                       r"(?: \+ SOURCE \w+)?) ;$")


def read_components(text, path):
    components = {}
    expected = None
    for kind, line in statements(text, "COMPONENTS"):
        if kind == "count":
            expected = section_count(line, "COMPONENTS")
            continue
        found = COMPONENT.match(line)
        if not found:
            raise GrowthError(f"{path}: unreadable line: {line[:120]}")
        name, master = plain(found.group(1)), found.group(2)
        place = None
        if found.group(4) is not None:
            place = (int(found.group(4)), int(found.group(5)), found.group(6))
        components[name] = (master, place)
    if expected != len(components):
        raise GrowthError(f"{path}: {len(components)} components read, {expected} declared")
    return components


def read_pins(text, path):
    pins = {}
    expected = None
    for kind, line in statements(text, "PINS"):
        if kind == "count":
            expected = section_count(line, "PINS")
            continue
        found = re.match(r"^- (\S+) \+ NET (\S+)", line)
        direction = re.search(r"\+ DIRECTION (\w+)", line)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not found or not direction or not place:
            raise GrowthError(f"{path}: unreadable line: {line[:120]}")
        pins[plain(found.group(1))] = (direction.group(1), (int(place.group(1)), int(place.group(2))))
    if expected != len(pins):
        raise GrowthError(f"{path}: {len(pins)} pins read, {expected} declared")
    return pins


def read_nets(text, path):
    nets = {}
    expected = None
    for kind, line in statements(text, "NETS"):
        if kind == "count":
            expected = section_count(line, "NETS")
            continue
        found = re.match(r"^- (\S+)((?: \( \S+ \S+(?: \+ SYNTHESIZED)? \))*)( \+ .*)? ;$", line)
        if not found:
            raise GrowthError(f"{path}: unreadable line: {line[:120]}")
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", found.group(2))]
        clock = bool(found.group(3)) and "+ USE CLOCK" in found.group(3)
        nets[plain(found.group(1))] = (connections, clock)
    if expected != len(nets):
        raise GrowthError(f"{path}: {len(nets)} nets read, {expected} declared")
    return nets


def read_def(path, full):
    with open_text(path) as text:
        units = None
        for line in text:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = int(found.group(1))
                break
        if units is None:
            raise GrowthError(f"{path}: no UNITS line")
        components = read_components(text, path)
        if not full:
            return {"units": units, "components": components}
        pins = read_pins(text, path)
        nets = read_nets(text, path)
    return {"units": units, "components": components, "pins": pins, "nets": nets}


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

def excluded(master):
    if re.search(TAP, master):
        return "taps"
    if re.search(FILL, master):
        return "fill"
    if re.search(MACRO, master):
        return "macros"
    return None


def classify(name, master, stage):
    matches = {kind for kind, stages, name_rule, master_rule in RULES
               if stage in stages and re.fullmatch(name_rule, name) and re.search(master_rule, master)}
    if len(matches) > 1:
        raise GrowthError(f"{name} ({master}, {stage}) matches the kinds {', '.join(sorted(matches))}")
    return matches.pop() if matches else "other"


def trace_stages(netlist, layouts):
    # Origin of every cell: synthesis, or the kind and stage that added it
    origin = {name: ("synthesis", "synthesis") for name, master in netlist.items() if not excluded(master)}
    current = dict(origin)
    added = defaultdict(Counter)
    removed = defaultdict(Counter)
    totals = {}
    gone = set()
    for stage in STAGES:
        cells = {}
        apart = Counter()
        for name, (master, place) in layouts[stage]["components"].items():
            other = excluded(master)
            if other:
                apart[other] += 1
                continue
            cells[name] = master
        for name in cells:
            if name in current:
                continue
            if name in gone:
                raise GrowthError(f"{name} is removed and added again by {stage}")
            kind = classify(name, cells[name], stage)
            origin[name] = (kind, stage)
            added[stage][kind] += 1
        for name in current:
            if name not in cells:
                removed[stage][origin[name][0]] += 1
                gone.add(name)
        current = {name: origin[name] for name in cells}
        totals[stage] = (len(cells), apart)
    return origin, current, added, removed, totals


# ----------------------------------------------------------------------------
# Connectivity of the final layout
# ----------------------------------------------------------------------------

def pin_point(layout, masters, instance, pin):
    units = layout["units"]
    if instance == "PIN":
        return layout["pins"][pin][1]
    master, place = layout["components"][instance]
    if place is None:
        raise GrowthError(f"{instance} is not placed")
    x, y, orient = place
    width, height = masters[master]["size"]
    box = masters[master]["pins"][pin]["box"]
    px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    px, py = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return (x + px * units, y + py * units)


def connectivity(layout, masters):
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, (connections, clock) in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in layout["pins"]:
                    raise GrowthError(f"net {net} names the unknown port {pin}")
                source = layout["pins"][pin][0] == "INPUT"
            else:
                if instance not in layout["components"]:
                    raise GrowthError(f"net {net} names the unknown cell {instance}")
                master = layout["components"][instance][0]
                if master not in masters or pin not in masters[master]["pins"]:
                    raise GrowthError(f"no LEF pin {master}/{pin}")
                source = masters[master]["pins"][pin]["direction"] == "OUTPUT"
            if source:
                drivers[net] = (instance, pin)
                if instance != "PIN":
                    outputs[instance].append(net)
            else:
                loads[net].append((instance, pin))
                if instance != "PIN":
                    inputs[instance].append(net)
    return drivers, loads, inputs, outputs


def check_clock_nets(layout, current, outputs):
    # Tree cells are known by name, so each must drive a clock net, and no
    # other added cell may
    for name, (kind, stage) in current.items():
        clock = any(layout["nets"][net][1] for net in outputs[name])
        if kind == "clock tree" and not clock:
            raise GrowthError(f"the tree cell {name} drives no clock net")
        if kind not in ("clock tree", "synthesis") and clock:
            raise GrowthError(f"{name} ({kind}) drives a clock net")


def unit_of_name(name):
    found = UNIT_PATTERN.match(name)
    return found.group(1) if found else "top"


def assign_units(layout, origin, drivers, loads, inputs, outputs):
    # Named cells of synthesis carry their unit. Every other cell takes the
    # unit of the nearest named cells that it drives, by majority, and a
    # cell that drives none takes that of the nearest named cells ahead of it.
    unit = {}
    for name, (kind, stage) in origin.items():
        if kind == "synthesis" and name in layout["components"] and not SYNTH_NAME.match(name):
            unit[name] = unit_of_name(name)
    for name, (master, place) in layout["components"].items():
        if re.search(MACRO, master):
            unit[name] = unit_of_name(name)

    level = list(unit)
    while level:
        votes = defaultdict(Counter)
        for name in level:
            for net in inputs[name]:
                driver = drivers.get(net)
                if driver and driver[0] != "PIN" and driver[0] not in unit:
                    votes[driver[0]][unit[name]] += 1
        level = []
        for name, count in votes.items():
            unit[name] = count.most_common(1)[0][0]
            level.append(name)

    level = [name for name in unit]
    while level:
        votes = defaultdict(Counter)
        for name in level:
            for net in outputs[name]:
                for load, pin in loads[net]:
                    if load != "PIN" and load not in unit:
                        votes[load][unit[name]] += 1
        level = []
        for name, count in votes.items():
            unit[name] = count.most_common(1)[0][0]
            level.append(name)

    # Diodes on port nets, by the other loads of their net
    for net, net_loads in loads.items():
        votes = Counter(unit[load] for load, pin in net_loads if load in unit)
        for load, pin in net_loads:
            if load != "PIN" and load not in unit:
                unit[load] = votes.most_common(1)[0][0] if votes else "top"
    return unit


def repeater_trees(layout, masters, origin, drivers, loads, outputs):
    # Every added repeater belongs to the tree of the net whose driver is not
    # one; its leaves are the other loads of the tree, diodes left out
    def added_repeater(instance):
        if instance == "PIN" or origin.get(instance, ("synthesis",))[0] == "synthesis":
            return False
        return bool(re.search(REPEATER, layout["components"][instance][0]))

    trees = []
    for net, driver in drivers.items():
        if added_repeater(driver[0]):
            continue
        repeaters = Counter()
        leaves = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                raise GrowthError(f"repeaters form a loop on {current}")
            seen.add(current)
            for instance, pin in loads[current]:
                if added_repeater(instance):
                    repeaters[origin[instance][0]] += 1
                    pending.extend(outputs[instance])
                elif instance == "PIN" or not re.search(r"__diode_", layout["components"][instance][0]):
                    leaves.append((instance, pin))
        if not repeaters:
            continue
        points = [pin_point(layout, masters, *driver)] + [pin_point(layout, masters, *leaf) for leaf in leaves]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        length = (max(xs) - min(xs) + max(ys) - min(ys)) / layout["units"]
        trees.append({"net": net, "driver": driver, "repeaters": repeaters, "leaves": leaves,
                      "length": length, "clock": layout["nets"][net][1]})
    return trees


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print(title)
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        print("  " + "  ".join(cells))
    print()


GROUPS = ["clock", "scan enable", "resets", "macro outputs", "macro inputs", "over 64 loads",
          "2 to 64 loads", "one load"]


def net_group(tree, layout):
    pins = Counter(pin for instance, pin in tree["leaves"])
    half = len(tree["leaves"]) / 2
    if tree["clock"]:
        return "clock"
    if pins["SCE"] > half:
        return "scan enable"
    if pins["RESET_B"] + pins["SET_B"] > half:
        return "resets"
    if tree["driver"][0] != "PIN" and re.search(MACRO, layout["components"][tree["driver"][0]][0]):
        return "macro outputs"
    if any(instance != "PIN" and re.search(MACRO, layout["components"][instance][0])
           for instance, pin in tree["leaves"]):
        return "macro inputs"
    if len(tree["leaves"]) > 64:
        return "over 64 loads"
    if len(tree["leaves"]) > 1:
        return "2 to 64 loads"
    return "one load"


def report(netlist, origin, current, added, removed, totals, unit, trees, count, final):
    synthesized = sum(1 for master in netlist.values() if not excluded(master))
    final_cells = totals["final"][0]
    print(f"synthesis: {synthesized} cells, {sum(1 for m in netlist.values() if re.search(MACRO, m))} macros")
    print(f"final: {final_cells} cells without fill, taps and macros, "
          f"{final_cells - synthesized:+d} ({100.0 * (final_cells - synthesized) / synthesized:+.1f}%)")
    print()

    rows = []
    previous = synthesized
    for stage in STAGES:
        cells, apart = totals[stage]
        rows.append([stage, cells, f"{cells - previous:+d}", sum(added[stage].values()),
                     sum(removed[stage].values()), apart["taps"], apart["fill"], apart["macros"]])
        previous = cells
    table("cells by stage", ["stage", "cells", "change", "added", "removed", "taps", "fill", "macros"], rows)

    rows = []
    for kind in ["synthesis"] + KINDS:
        row = [kind]
        for stage in STAGES:
            plus, minus = added[stage][kind], removed[stage][kind]
            row.append(f"+{plus}/-{minus}" if plus and minus else f"+{plus}" if plus else f"-{minus}" if minus else ".")
        survivors = sum(1 for name in current if current[name][0] == kind)
        row.append(survivors)
        rows.append(row)
    rows.append(["total"] + [f"{sum(added[stage].values()) - sum(removed[stage].values()):+d}" for stage in STAGES]
                + [len(current)])
    table("cells added (+) and removed (-) by kind and stage, and in the final layout",
          ["kind"] + list(STAGES) + ["kept"], rows)

    by_unit = defaultdict(Counter)
    for name, (kind, stage) in current.items():
        by_unit[unit.get(name, "none")][kind] += 1
    kinds = ["synthesis"] + [kind for kind in KINDS if any(by_unit[name][kind] for name in by_unit)]
    rows = []
    for name in UNITS + sorted(set(by_unit) - set(UNITS)):
        cells = by_unit[name]
        added_cells = sum(cells[kind] for kind in kinds if kind != "synthesis")
        rows.append([name] + [cells[kind] for kind in kinds] + [added_cells,
                    f"{100.0 * added_cells / cells['synthesis']:.0f}%" if cells["synthesis"] else "n/a"])
    kept = sum(by_unit[name]["synthesis"] for name in by_unit)
    added_cells = sum(row[-2] for row in rows)
    rows.append(["total"] + [sum(by_unit[name][kind] for name in by_unit) for kind in kinds]
                + [added_cells, f"{100.0 * added_cells / kept:.0f}%"])
    table("cells of the final layout by unit and kind", ["unit"] + kinds + ["added", "growth"], rows)

    signal = sorted((tree for tree in trees if not tree["clock"]),
                    key=lambda tree: (-sum(tree["repeaters"].values()), tree["net"]))
    rows = []
    for tree in signal[:count]:
        driver = tree["driver"]
        kinds_text = " ".join(f"{kind}:{number}" for kind, number in tree["repeaters"].most_common())
        rows.append([tree["net"], f"{driver[0]}/{driver[1]}" if driver[0] != "PIN" else f"port {driver[1]}",
                     sum(tree["repeaters"].values()), len(tree["leaves"]), f"{tree['length']:.0f}", kinds_text])
    table(f"the {count} signal nets with the most added repeaters (length: half perimeter in um)",
          ["net", "driver", "repeaters", "fanout", "length", "kinds"], rows)

    groups = defaultdict(lambda: {"nets": 0, "leaves": 0, "length": 0.0, "kinds": Counter()})
    for tree in trees:
        group = groups[net_group(tree, final)]
        group["nets"] += 1
        group["leaves"] += len(tree["leaves"])
        group["length"] += tree["length"]
        group["kinds"].update(tree["repeaters"])
    kinds = [kind for kind in KINDS if any(groups[name]["kinds"][kind] for name in groups)]
    rows = []
    for name in GROUPS:
        group = groups[name]
        if not group["nets"]:
            continue
        rows.append([name, group["nets"], f"{group['leaves'] / group['nets']:.1f}",
                     f"{group['length'] / group['nets']:.0f}"] + [group["kinds"][kind] for kind in kinds]
                    + [sum(group["kinds"].values())])
    rows.append(["total", sum(groups[name]["nets"] for name in groups), "", ""]
                + [sum(groups[name]["kinds"][kind] for name in groups) for kind in kinds]
                + [sum(sum(groups[name]["kinds"].values()) for name in groups)])
    table("added repeaters by the nets they serve (fanout and length: means over the nets)",
          ["nets", "count", "fanout", "length"] + kinds + ["total"], rows)

    others = sorted(name for name, (kind, stage) in origin.items() if kind == "other")
    print(f"other: {len(others)} cells")
    for name in others:
        print(f"  other {name} {origin[name][1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="flow build folder with synth/ and one folder per stage")
    parser.add_argument("--design", default="roughy_irc")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", type=int, default=10)
    args = parser.parse_args()

    try:
        build = Path(args.build)
        netlist = read_netlist(build / "synth" / f"{args.design}.v")
        masters = read_lef(args.lef)
        layouts = {stage: read_def(build / stage / f"{args.design}.def", stage == "final") for stage in STAGES}
        origin, current, added, removed, totals = trace_stages(netlist, layouts)

        final = layouts["final"]
        for name, (master, place) in final["components"].items():
            if master not in masters:
                raise GrowthError(f"no LEF macro {master}")
        drivers, loads, inputs, outputs = connectivity(final, masters)
        check_clock_nets(final, current, outputs)
        unit = assign_units(final, origin, drivers, loads, inputs, outputs)
        trees = repeater_trees(final, masters, origin, drivers, loads, outputs)
        report(netlist, origin, current, added, removed, totals, unit, trees, args.nets, final)
    except GrowthError as error:
        sys.exit(f"cell_growth: {error}")


if __name__ == "__main__":
    main()
