#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py : spare cell clusters, ties and reach
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from bisect import bisect_left
from collections import Counter, defaultdict
from pathlib import Path

KIT = "sky130_fd_sc_hd__"

# Cells of one cluster by role
ROLES = {
    "dff0":  "dfrtp_1",  "dff1":  "dfrtp_1",
    "mux0":  "mux2_1",   "mux1":  "mux2_1",
    "nand0": "nand2_1",  "nand1": "nand2_1",
    "nor0":  "nor2_1",   "nor1":  "nor2_1",
    "xor0":  "xor2_1",   "xor1":  "xor2_1",
    "aoi0":  "a21oi_1",  "aoi1":  "a21oi_1",
    "inv0":  "inv_1",    "inv1":  "inv_4",
    "buf0":  "buf_1",    "buf1":  "buf_4",
    "tie":   "conb_1",
}
KINDS     = ("dff", "mux", "nand", "nor", "xor", "aoi", "inv", "buf")
TIE       = "tie"
TIE_PINS  = ("LO", "HI")
SPARE     = re.compile(r"spare_c(\d{3,})_(\w+)")
SUPPLIES  = {"POWER", "GROUND"}

# A register is a standard cell with a CLK or GATE input and a Q or Q_N
# output. That takes in every flop and latch (sdfxtp, sedfxtp, sdfrtp,
# dfbbp, dlxtp, ...) and leaves out the clock gates (dlclkp, sdlclkp),
# whose output is GCLK, and the SRAMs, which are of class BLOCK
CLOCK_PINS    = {"CLK", "CLK_N", "GATE", "GATE_N"}
REGISTER_PINS = {"Q", "Q_N"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"PASS {message}")


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
            masters[name] = {
                "class": kind.group(1) if kind else "CORE",
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "pins": pins,
            }
    return masters


def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            if text:
                raise ValueError(f"unterminated statement before {end}")
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise ValueError(f"no {end}")


def read_def(path):
    design = {"units": None, "cells": {}, "ports": {}, "nets": {}}
    sections = set()
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "COMPONENTS":
                for text in statements(lines, "END COMPONENTS"):
                    words = text.split()
                    if words[0] != "-" or len(words) < 3:
                        raise ValueError(f"component: {text[:80]}")
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    at = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
                    design["cells"][words[1]] = (words[2], at)
                sections.add("COMPONENTS")
            elif words[0] == "PINS":
                for text in statements(lines, "END PINS"):
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    design["ports"][text.split()[1]] = direction.group(1) if direction else "INOUT"
            elif words[0] == "NETS":
                for text in statements(lines, "END NETS"):
                    head, _, options = text.partition(" + ")
                    words = head.split()
                    if words[0] != "-" or len(words) < 2:
                        raise ValueError(f"net: {text[:80]}")
                    use = re.search(r"\bUSE (\w+)", options)
                    terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    design["nets"][words[1]] = (use.group(1) if use else "SIGNAL", terminals)
                sections.add("NETS")
    missing = {"COMPONENTS", "NETS"} - sections
    if missing or not design["units"]:
        raise ValueError(f"no {' or '.join(sorted(missing)) or 'UNITS'} section")
    return design


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

def find_spares(design):
    spares = {}
    clusters = defaultdict(dict)
    for name, (master, at) in design["cells"].items():
        if not name.startswith("spare_c"):
            continue
        found = SPARE.fullmatch(name)
        if not found or found.group(2) not in ROLES or found.group(1) != f"{int(found.group(1)):03d}":
            fail(f"{name} {master}: not a spare name")
            continue
        number, role = found.groups()
        if master != KIT + ROLES[role]:
            fail(f"{name}: master {master}, not {KIT}{ROLES[role]}")
        if at is None:
            fail(f"{name}: not placed")
        spares[name] = (number, role)
        clusters[number][role] = name

    for number, members in sorted(clusters.items()):
        missing = [role for role in ROLES if role not in members]
        if missing:
            fail(f"cluster {number} lacks {', '.join(missing)}")
    numbers = sorted(int(number) for number in clusters)
    if numbers != list(range(len(numbers))):
        fail(f"clusters numbered {numbers[0]:03d} to {numbers[-1]:03d} with gaps, "
             f"{len(numbers)} clusters")
    return spares, clusters


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

def check_connections(design, masters, spares, used):
    cells, nets, ports = design["cells"], design["nets"], design["ports"]
    on_net = {}
    for net, (_, terminals) in nets.items():
        for terminal in terminals:
            on_net[terminal] = net

    def pin_of(cell, pin):
        return masters[cells[cell][0]]["pins"].get(pin, ("UNKNOWN", "SIGNAL"))

    # The kit's merged LEF gives conb_1's HI and LO no direction, so a cell
    # pin without one counts as a driver
    def drivers(net):
        found = []
        for cell, pin in nets[net][1]:
            if cell == "PIN":
                if ports.get(pin) != "OUTPUT":
                    found.append((cell, pin))
            elif cell in cells and pin_of(cell, pin)[0] in (None, "OUTPUT", "INOUT"):
                found.append((cell, pin))
        return found

    def is_tie(terminal):
        cell, pin = terminal
        return cell in spares and spares[cell][1] == TIE and pin in TIE_PINS

    # Inputs on tie nets, flops held in reset
    before = len(failures)
    inputs = 0
    for name, (_, role) in sorted(spares.items()):
        if role == TIE or name in used:
            continue
        for pin, (direction, use) in sorted(masters[cells[name][0]]["pins"].items()):
            if direction != "INPUT" or use in SUPPLIES:
                continue
            inputs += 1
            kind = "clock pin" if use == "CLOCK" or pin in CLOCK_PINS else "input"
            net = on_net.get((name, pin))
            if net is None:
                fail(f"{name} {pin}: {kind} unconnected")
                continue
            driving = drivers(net)
            if len(driving) != 1 or not is_tie(driving[0]):
                named = ", ".join(f"{cell} {port}" for cell, port in driving) or "nothing"
                fail(f"{name} {pin}: {kind} on net {net} driven by {named}, not by a spare tie")
            elif pin == "RESET_B" and driving[0][1] != "LO":
                fail(f"{name} RESET_B on net {net} from tie HI, so the flop is not held in reset")
    if len(failures) == before:
        passed(f"{inputs} spare inputs each on a net driven by a spare tie alone")

    # Tie nets reach spare inputs only
    before = len(failures)
    tie_nets = 0
    for name, (_, role) in sorted(spares.items()):
        if role != TIE:
            continue
        for tie_pin in TIE_PINS:
            net = on_net.get((name, tie_pin))
            if net is None:
                continue
            tie_nets += 1
            for cell, pin in nets[net][1]:
                if (cell, pin) == (name, tie_pin):
                    continue
                if cell == "PIN":
                    fail(f"tie net {net} reaches port {pin}")
                elif cell not in spares or spares[cell][1] == TIE or pin_of(cell, pin)[0] != "INPUT":
                    fail(f"tie net {net} reaches {cell} {pin}, not a spare input")
    if len(failures) == before:
        passed(f"{tie_nets} tie nets reach spare inputs only")

    # Outputs left open
    before = len(failures)
    outputs = 0
    for name, (_, role) in sorted(spares.items()):
        if role == TIE or name in used:
            continue
        for pin, (direction, use) in sorted(masters[cells[name][0]]["pins"].items()):
            if direction != "OUTPUT":
                continue
            outputs += 1
            net = on_net.get((name, pin))
            if net is not None and len(nets[net][1]) > 1:
                fail(f"{name} {pin}: output drives net {net} with {len(nets[net][1]) - 1} other terminals")
    if len(failures) == before:
        passed(f"{outputs} spare outputs unconnected")

    # No spare on a clock net
    clocked = Counter(net for (cell, _), net in on_net.items()
                      if cell in spares and cell not in used and nets[net][0] == "CLOCK")
    for net, count in sorted(clocked.items()):
        fail(f"clock net {net} holds {count} spare pins")
    if not clocked:
        passed("no spare pin on a clock net")


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

def centre(design, masters, cell):
    master, (x, y, orient) = design["cells"][cell]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return x / units + width / 2, y / units + height / 2


def nearest(points, xs, x, y):
    # Points sorted by x. The search stops once the x gap alone is longer
    # than the best distance found
    start = bisect_left(xs, x)
    best = (float("inf"), None)
    for step, stop in ((-1, -1), (1, len(points))):
        index = start if step == 1 else start - 1
        while index != stop and abs(points[index][0] - x) < best[0]:
            distance = abs(points[index][0] - x) + abs(points[index][1] - y)
            if distance < best[0]:
                best = (distance, points[index][2])
            index += step
    return best


def check_reach(design, masters, spares, reach, used):
    registers = []
    kinds = Counter()
    for name, (master, at) in design["cells"].items():
        if name in spares or at is None or masters[master]["class"] != "CORE":
            continue
        pins = masters[master]["pins"]
        clocked = any(pins.get(pin, (None,))[0] == "INPUT" for pin in CLOCK_PINS)
        stored = any(pins.get(pin, (None,))[0] == "OUTPUT" for pin in REGISTER_PINS)
        if clocked and stored:
            registers.append(name)
            kinds[master.removeprefix(KIT)] += 1
    if not registers:
        fail("no registers found")
        return {}
    print(f"check_spares: {len(registers)} registers of "
          + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())))

    # Manhattan distance between cell centres, as the router draws wires
    points = defaultdict(list)
    for name, (_, role) in spares.items():
        if role != TIE and name not in used and design["cells"][name][1] is not None:
            points[role.rstrip("0123456789")].append(centre(design, masters, name) + (name,))
    worst = {}
    for kind in KINDS:
        candidates = sorted(points[kind])
        if not candidates:
            continue
        xs = [point[0] for point in candidates]
        worst[kind] = (-1.0, None, None)
        for register in registers:
            x, y = centre(design, masters, register)
            distance, spare = nearest(candidates, xs, x, y)
            if distance > worst[kind][0]:
                worst[kind] = (distance, register, spare)

    before = len(failures)
    for kind in KINDS:
        if kind not in worst:
            fail(f"no spare {kind}")
            continue
        distance, register, spare = worst[kind]
        line = f"{kind:<5} {distance:7.1f} um from {register} to {spare}"
        print(f"check_spares: reach {line}")
        # Spares left after a fix are reported, since a fix takes the
        # nearest ones and the plan's reach then need not hold
        if distance > reach and used:
            print(f"NOTE reach of the spares left: {line}, over {reach:g} um")
        elif distance > reach:
            fail(f"reach {line}, over {reach:g} um")
    if len(failures) == before and not used:
        passed(f"every register within {reach:g} um of a spare of each kind")
    return worst


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", required=True, help="TSV of the spare cells to write")
    parser.add_argument("--used", help="patch file whose spares are taken by a fix and exempt from the tie rules")
    parser.add_argument("--reach", type=float, required=True,
                        help="largest distance in um from a register to a spare of each kind")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    try:
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {args.def_file}: {error}")
        sys.exit(1)
    unknown = sorted({master for master, _ in design["cells"].values() if master not in masters})
    if unknown:
        fail(f"no LEF for {', '.join(unknown)}")
        sys.exit(1)

    spares, clusters = find_spares(design)
    if not spares:
        fail(f"no spare cells in {args.def_file}")
        sys.exit(1)
    used = set()
    if args.used:
        for line in Path(args.used).read_text().splitlines():
            fields = line.split("\t")
            if line.startswith("#") or len(fields) < 3 or fields[0] == "reconnect":
                continue
            if fields[2] not in spares:
                fail(f"patch cell {fields[0]} takes {fields[2]}, which is not a spare")
            used.add(fields[2])
        if not used:
            fail(f"no spare cells in {args.used}")
        kinds = Counter(spares[name][1].rstrip("0123456789") for name in used if name in spares)
        print(f"check_spares: {len(used)} spares used by the patch: "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    check_connections(design, masters, spares, used)
    check_reach(design, masters, spares, args.reach, used)

    # Spare list
    units = design["units"]
    rows = []
    for name, (number, _) in sorted(spares.items()):
        master, at = design["cells"][name]
        x, y = (at[0] / units, at[1] / units) if at else (float("nan"), float("nan"))
        rows.append(f"{name}\t{master}\t{number}\t{x:.3f}\t{y:.3f}")
    Path(args.list).write_text("name\tmaster\tcluster\tx_um\ty_um\n" + "\n".join(rows) + "\n")

    masters_used = Counter(design["cells"][name][0].removeprefix(KIT) for name in spares)
    print(f"check_spares: {len(clusters)} clusters, {len(spares)} cells: "
          + ", ".join(f"{master} {count}" for master, count in sorted(masters_used.items())))
    if used:
        left = Counter(design["cells"][name][0].removeprefix(KIT) for name in spares if name not in used)
        print(f"check_spares: left after the patch: "
              + ", ".join(f"{master} {count}" for master, count in sorted(left.items())))
    if failures:
        print(f"check_spares: {len(failures)} failures")
        sys.exit(1)
    passed(f"{len(clusters)} spare clusters complete, tied off and within reach")


if __name__ == "__main__":
    main()
