#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION     = (45.0, 47.0)
ASPECT          = (1.45, 1.55)
MFG_GRID        = 5
CORE_CHAINS     = 7
CHAIN_SPREAD    = 1
OUTPUT_REACH    = 300
SIGNAL_LAYERS   = ("met1", "met2", "met3", "met4")
SPARE_FLOP      = re.compile(r"^spare_c\d+_dff\d+$")
SUPPLY_LAYER    = "met5"

RING_SRAM       = "sky130_sram_2kbyte_1rw1r_32x512_8"
SOLVER_SRAM     = "sky130_sram_1kbyte_1rw1r_32x256_8"

PIN_SIDES = [
    (r"samp_",                       "west",  "met3"),
    (r"eq_",                         "north", "met2"),
    (r"(reg_|clk|rst_n|scan_)",      "south", "met2"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "special": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][name] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), "UNPLACED", 0, 0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not found:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pin = {
            "net": found.group(2),
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": None,
        }
        if place and layer:
            x, y = int(place.group(2)), int(place.group(3))
            pin["at"] = (x, y)
            pin["box"] = tuple(int(v) for v in layer.groups()[1:])
            pin["box"] = (x + pin["box"][0], y + pin["box"][1], x + pin["box"][2], y + pin["box"][3])
        design["pins"][found.group(1)] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in re.split(r";\s*\n", section):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, body = found.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        routed = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body))
        design["nets"][name] = {"pins": connections, "layers": routed}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                section.group(1)):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design["special"].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    return design


def core_area(path):
    text = Path(path).read_text()
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    xs = [int(x) for x, *_ in rows] + [int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows]
    ys = [int(y) for _, y, *_ in rows]
    return min(xs), min(ys), max(xs), max(ys)


def box(design, masters, name):
    master, _, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    units = design["units"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(floorplan, masters, settings):
    units = floorplan["units"]
    left, bottom, right, top = core_area(settings["floorplan_def"])
    top += round(2.72 * units)
    area = 0.0
    for name, (master, *_rest) in floorplan["components"].items():
        width, height = masters[master]["size"]
        area += width * height
    core = (right - left) * (top - bottom) / units ** 2
    utilization = 100 * area / core
    if UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        passed(f"utilization at floorplan {utilization:.1f}%")
    else:
        fail(f"utilization at floorplan {utilization:.1f}%, target {UTILIZATION}")
    die = floorplan["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if ASPECT[0] <= aspect <= ASPECT[1]:
        passed(f"aspect ratio {aspect:.3f}")
    else:
        fail(f"aspect ratio {aspect:.3f}, target {ASPECT}")
    return left, bottom, right, top


def check_macros(design, masters, core, keepout):
    units = design["units"]
    macros = {name: entry for name, entry in design["components"].items()
              if masters[entry[0]]["class"] == "BLOCK"}
    ring = {}
    solver = {}
    for name, (master, status, x, y, orient) in macros.items():
        index = re.search(r"ram\W+(\d+)\W", name)
        if master == RING_SRAM and name.startswith("u_buffer") and index:
            ring[int(index.group(1))] = name
        elif master == SOLVER_SRAM and name.startswith("u_solver") and index:
            solver[int(index.group(1))] = name
        else:
            fail(f"macro {name} ({master}) is not one of the planned memories")
        if status not in ("FIXED", "FIRM"):
            fail(f"macro {name} is {status}, not fixed")
        if x % MFG_GRID or y % MFG_GRID:
            fail(f"macro {name} off the manufacturing grid")
        left, bottom, right, top = box(design, masters, name)
        if left < core[0] or bottom < core[1] or right > core[2] or top > core[3]:
            fail(f"macro {name} leaves the core")

    if sorted(ring) != list(range(6)) or sorted(solver) != [0, 1]:
        fail(f"memories found: ring {sorted(ring)}, solver {sorted(solver)}")
        return macros

    # South row R0 with port 1 up, north row MX with port 1 down
    south_top = max(box(design, masters, ring[index])[3] for index in (0, 2, 4))
    north_bottom = min(box(design, masters, ring[index])[1] for index in (1, 3, 5))
    for index, name in ring.items():
        want = "N" if index % 2 == 0 else "FS"
        if design["components"][name][4] != want:
            fail(f"{name} orientation {design['components'][name][4]}, planned {want}")
    if south_top >= north_bottom:
        fail("south ring row does not lie below the north row")
    for name in solver.values():
        if design["components"][name][4] != "N":
            fail(f"{name} orientation {design['components'][name][4]}, planned N")
    ring_right = max(box(design, masters, name)[2] for name in ring.values())
    if min(box(design, masters, name)[0] for name in solver.values()) < ring_right:
        fail("solver memories do not lie east of the ring")
    passed("macro rows, orientations and east column")

    # Overlaps and keep-outs
    boxes = {name: box(design, masters, name) for name in macros}
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(f"macros {names[first]} and {names[second]} overlap")
    margin = round(keepout * units)
    intruders = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if name in macros or status == "UNPLACED":
            continue
        cell = box(design, masters, name)
        for blocked in boxes.values():
            if (cell[0] < blocked[2] + margin and blocked[0] - margin < cell[2]
                    and cell[1] < blocked[3] + margin and blocked[1] - margin < cell[3]):
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} inside the {keepout} um keep-out of a macro")
    if not intruders:
        passed(f"no cell within {keepout} um of a macro")
    return macros


def check_pins(design):
    die = design["die"]
    for port, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_LAYER:
                fail(f"supply pin {port} on {pin['layer']}, planned {SUPPLY_LAYER}")
            continue
        if pin["at"] is None:
            fail(f"pin {port} is not placed")
            continue
        left, bottom, right, top = pin["box"]
        side = ("west" if left <= die[0] else "east" if right >= die[2]
                else "south" if bottom <= die[1] else "north" if top >= die[3] else None)
        for pattern, want_side, want_layer in PIN_SIDES:
            if re.match(pattern, port):
                if side != want_side or pin["layer"] != want_layer:
                    fail(f"pin {port} on {side} {pin['layer']}, planned {want_side} {want_layer}")
                break
        else:
            fail(f"pin {port} has no planned side")

    # Output pins near the north-east corner
    eq_pins = [pin["box"][0] for port, pin in design["pins"].items() if port.startswith("eq_") and pin["at"]]
    if eq_pins and min(eq_pins) < (die[0] + die[2]) / 2:
        fail("eq_* pins reach west of the middle of the north edge")
    passed("pin sides and layers checked")


def check_outputs(design, masters):
    # Registers that drive eq_* sit at the north-east corner
    die = design["die"]
    reach = OUTPUT_REACH * design["units"]
    far = []
    for net, entry in design["nets"].items():
        if not any(inst == "PIN" and pin.startswith("eq_") for inst, pin in entry["pins"]):
            continue
        for inst, pin in entry["pins"]:
            if inst != "PIN" and masters[design["components"][inst][0]]["pins"].get(pin) == "OUTPUT":
                _, _, x, y, _ = design["components"][inst]
                if die[2] - x > reach or die[3] - y > reach:
                    far.append(inst)
    if far:
        fail(f"{len(far)} eq_* drivers farther than {OUTPUT_REACH} um from the north-east corner, such as {far[0]}")
    else:
        passed(f"eq_* drivers within {OUTPUT_REACH} um of the north-east corner")


def check_layers(design, settings):
    if settings.get("MIN_ROUTING_LAYER") != SIGNAL_LAYERS[0] or settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        fail(f"routing layers {settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}, "
             f"planned {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")
    for name, net in design["nets"].items():
        stray = net["layers"] - set(SIGNAL_LAYERS) - {"li1"}
        if stray:
            fail(f"signal net {name} routed on {sorted(stray)}")
            break
    for port, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in SIGNAL_LAYERS:
            fail(f"pin {port} on {pin['layer']}")
    passed("signal routing layers checked")


def check_supply(design, masters, macros):
    straps = [shape for shape in design["special"] if shape[0] == SUPPLY_LAYER]
    if not straps:
        fail(f"no {SUPPLY_LAYER} straps")
        return
    for name in macros:
        left, bottom, right, top = box(design, masters, name)
        crossing = [s for s in straps if s[3] == s[5] and bottom < s[3] < top
                    and min(s[2], s[4]) <= left and max(s[2], s[4]) >= right]
        if not crossing:
            fail(f"no {SUPPLY_LAYER} strap crosses {name}")
    passed(f"{SUPPLY_LAYER} straps over every macro")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def check_chains(design, masters, settings):
    drivers = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, entry in design["nets"].items():
        for inst, pin in entry["pins"]:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append((inst, pin))
                else:
                    drivers[net] = (inst, pin)
            elif masters[design["components"][inst][0]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def is_buffer(inst):
        return inst != "PIN" and re.search(r"__(clk)?buf_|__dlygate|__clkdlybuf", design["components"][inst][0])

    def reach(net):
        # Loads behind buffers, which repair puts on long nets
        found = []
        for inst, pin in loads.get(net, []):
            if is_buffer(inst) and pin == "A":
                found.extend(reach(pin_net.get((inst, "X"))))
            elif inst.startswith("scan_out_gate_") and pin == "A":
                # scan_out passes the chain only in scan mode
                found.extend(reach(pin_net.get((inst, "X"))))
            else:
                found.append((inst, pin))
        return found

    def clock_source(inst):
        pin = "CLK"
        for _ in range(64):
            net = pin_net.get((inst, pin))
            if net not in drivers:
                return None
            inst, out = drivers[net]
            if inst == "PIN":
                return out
            pin = {"X": "A", "GCLK": "CLK", "Y": "A"}.get(out)
            if pin is None:
                return None
        return None

    scan = [name for name, entry in design["components"].items() if re.search(r"__s\w*df", entry[0])]
    # Spare flip-flops are plain registers held in reset, outside the chains
    plain = [name for name, entry in design["components"].items()
             if re.search(r"__e?df\w+$", entry[0]) and not re.search(r"__s\w*df", entry[0])]
    spares = [name for name in plain if SPARE_FLOP.match(name)]
    plain = [name for name in plain if not SPARE_FLOP.match(name)]
    if spares:
        print(f"note {len(spares)} spare flip-flops without scan, outside the chains")
    if plain:
        fail(f"{len(plain)} registers without scan, such as {plain[0]}")
    if not scan:
        fail("no scan registers")
        return

    no_end = re.compile(settings.get("SCAN_NO_END") or r"^$")
    chained = set()
    lengths = {}
    for index in range(CORE_CHAINS + 1):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            fail(f"no port {port}")
            continue
        net = design["pins"][port]["net"]
        chain = []
        while len(chain) <= len(scan):
            followers = [inst for inst, pin in reach(net) if pin == "SCD"]
            if len(followers) > 1:
                fail(f"chain {index} forks at net {net}")
            if len(followers) != 1:
                break
            chain.append(followers[0])
            net = pin_net.get((followers[0], "Q"))
        if ("PIN", f"scan_out[{index}]") not in reach(net):
            fail(f"chain {index} does not end at scan_out[{index}]")
        if not chain:
            fail(f"chain {index} is empty")
            continue
        clocks = {clock_source(name) for name in chain}
        want = "reg_clk" if index == CORE_CHAINS else "clk"
        if clocks != {want}:
            fail(f"chain {index} holds registers of {sorted(str(clock) for clock in clocks)}, planned {want}")
        if no_end.search(chain[-1]):
            fail(f"chain {index} ends on {chain[-1]}")
        for first, then in zip(chain, chain[1:]):
            if no_end.search(first) and pin_net.get((first, "Q")) != pin_net.get((then, "D")):
                fail(f"chain {index}: {first} shifts into {then}, not into its own second stage")
        chained.update(chain)
        lengths[index] = len(chain)

    if len(chained) != len(scan):
        fail(f"{len(scan) - len(chained)} scan registers in no chain")
    core = [lengths[index] for index in range(CORE_CHAINS) if index in lengths]
    if core and max(core) - min(core) > CHAIN_SPREAD:
        fail(f"chains 0 to 6 unbalanced: {core}")
    passed(f"scan chains {lengths}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    settings["floorplan_def"] = args.floorplan
    masters = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    keepout = float(settings["MACRO_KEEPOUT"])

    core = check_outline(floorplan, masters, settings)
    macros = check_macros(placed, masters, core, keepout)
    check_pins(placed)
    check_outputs(placed, masters)
    check_layers(placed, settings)
    check_supply(placed, masters, macros)
    check_chains(placed, masters, settings)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
