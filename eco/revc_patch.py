#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revc_patch.py : spare cell patch of revision C
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

KIT = "sky130_fd_sc_hd__"

# Master pins for each logical function. LO leaves a pin on its cluster's
# tie-low net, HI moves it to the cluster's tie-high output
IMPLEMENTATIONS = {
    "NAND2": [("nand2_1", {"A": "A", "B": "B", "Y": "Y"}),
              ("a21oi_1", {"A1": "A", "A2": "B", "B1": "LO", "Y": "Y"})],
    "NOR2":  [("nor2_1", {"A": "A", "B": "B", "Y": "Y"})],
    "INV":   [("inv_1", {"A": "A", "Y": "Y"}),
              ("inv_4", {"A": "A", "Y": "Y"}),
              ("nor2_1", {"A": "A", "B": "A", "Y": "Y"}),
              ("nand2_1", {"A": "A", "B": "A", "Y": "Y"}),
              ("a21oi_1", {"A1": "A", "A2": "A", "B1": "LO", "Y": "Y"})],
    "AOI21": [("a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1", "Y": "Y"})],
    "MUX2":  [("mux2_1", {"A0": "A0", "A1": "A1", "S": "S", "X": "X"})],
    "XOR2":  [("xor2_1", {"A": "A", "B": "B", "X": "X"})],
    "BUF":   [("buf_4", {"A": "A", "X": "X"})],
    "DFF":   [("dfrtp_1", {"D": "D", "CLK": "CLK", "RESET_B": "RESET_B", "Q": "Q"})],
}

# Taps on the base netlist, found by simulating the cones of the FIR's
# output registers and of the read data register (see the run record)
CLIP_I_HIGH_N = "_024262_"   # I above 511, inverted, with the output strobe
CLIP_I_LOW_N  = "_024257_"   # I below -512, inverted, with the output strobe
CLIP_Q_HIGH   = "_024278_"   # Q above 511, with the output strobe
CLIP_Q_LOW_N  = "_024275_"   # Q below -512, inverted, with the output strobe
OUTPUT_STROBE = "_017637_"   # acc_done && !flush, D of u_fir.eq_valid
ADDRESS_0X_E  = "_005326_"   # address[7:4] == 0, address[1:0] == 2
ADDRESS_X_C   = "_005349_"   # address[3:2] == 3
READ_N        = "_022923_"   # no read accepted in this cycle

CORE_RESET   = "@u_fir.eq_valid$_DFF_PP0_/RESET_B"
LINK_RESET   = "@u_crossing.status[0]$_DFFE_PP0P_/RESET_B"

# Clock tree of each new register, by the leaf names of the base tree
CLOCKS = {
    "fir": r"clknet_leaf_\d+__000513_$",
    "clk": r"clknet_leaf_\d+_clk_tap_\w+$",
    "reg_clk": r"clknet_leaf_\d+_reg_clk$",
}


def logic():
    cells = []

    def add(name, function, group, near=None, **pins):
        cells.append({"name": name, "function": function, "group": group, "near": near, "pins": pins})

    # Clip toggle in the FIR, on its gated clock
    add("clip_i_low_n", "BUF", "fir", near=f"driver:{CLIP_I_LOW_N}", A=CLIP_I_LOW_N, X="revc_clip_i_low_n")
    add("clip_i", "NAND2", "fir", A=CLIP_I_HIGH_N, B="revc_clip_i_low_n", Y="revc_clip_i")
    add("clip_q_high_n", "INV", "fir", A=CLIP_Q_HIGH, Y="revc_clip_q_high_n")
    add("clip_q", "NAND2", "fir", A="revc_clip_q_high_n", B=CLIP_Q_LOW_N, Y="revc_clip_q")
    add("no_clip", "NOR2", "fir", A="revc_clip_i", B="revc_clip_q", Y="revc_no_clip")
    add("clip_event", "MUX2", "fir", S="revc_no_clip", A0=OUTPUT_STROBE, A1="LO", X="revc_clip_event")
    add("clip_toggle_next", "XOR2", "fir", A="revc_clip_toggle", B="revc_clip_event", X="revc_clip_toggle_next")
    add("clip_toggle", "DFF", "fir", D="revc_clip_toggle_next", CLK="CLOCK:fir", RESET_B=CORE_RESET,
        Q="revc_clip_toggle")

    # Synchronizer and change detection on the register clock
    add("clip_sync_first", "DFF", "sync", D="revc_clip_toggle_far", CLK="CLOCK:reg_clk", RESET_B=LINK_RESET,
        Q="revc_clip_sync_first")
    add("clip_sync", "DFF", "sync", D="revc_clip_sync_first", CLK="CLOCK:reg_clk", RESET_B=LINK_RESET,
        Q="revc_clip_synced")
    add("clip_seen", "DFF", "sync", D="revc_clip_synced", CLK="CLOCK:reg_clk", RESET_B=LINK_RESET,
        Q="revc_clip_seen")
    add("clip_change", "XOR2", "sync", A="revc_clip_synced", B="revc_clip_seen", X="revc_clip_change")

    # Saturating count on the register clock
    for bit in range(8):
        add(f"count_{bit}", "DFF", "count", D=f"revc_count_next_{bit}", CLK="CLOCK:reg_clk",
            RESET_B=LINK_RESET, Q=f"revc_count_{bit}")

    # Carries as a prefix tree, each AND a multiplexer with a tie-low input,
    # so that no carry passes more than four cells
    for low in range(0, 8, 2):
        add(f"pair_{low}{low + 1}_n", "NAND2", "count", near=f"count_{low}", A=f"revc_count_{low}",
            B=f"revc_count_{low + 1}", Y=f"revc_pair_{low}{low + 1}_n")
    add("low_full", "NOR2", "count", A="revc_pair_01_n", B="revc_pair_23_n", Y="revc_low_full")
    add("high_full", "NOR2", "count", A="revc_pair_45_n", B="revc_pair_67_n", Y="revc_high_full")
    add("not_full", "NAND2", "count", A="revc_low_full", B="revc_high_full", Y="revc_not_full")
    add("step_0", "MUX2", "count", S="revc_clip_change", A0="LO", A1="revc_not_full", X="revc_step_0")
    add("step_1", "MUX2", "count", near="count_1", S="revc_count_0", A0="LO", A1="revc_step_0", X="revc_step_1")
    add("step_2", "MUX2", "count", near="count_2", S="revc_pair_01_n", A0="revc_step_0", A1="LO", X="revc_step_2")
    add("step_3", "MUX2", "count", near="count_3", S="revc_count_2", A0="LO", A1="revc_step_2", X="revc_step_3")
    add("step_4", "MUX2", "count", near="count_4", S="revc_low_full", A0="LO", A1="revc_step_0", X="revc_step_4")
    add("step_5", "MUX2", "count", near="count_5", S="revc_count_4", A0="LO", A1="revc_step_4", X="revc_step_5")
    add("step_6", "MUX2", "count", near="count_6", S="revc_pair_45_n", A0="revc_step_4", A1="LO", X="revc_step_6")
    add("step_7", "MUX2", "count", near="count_7", S="revc_count_6", A0="LO", A1="revc_step_6", X="revc_step_7")
    for bit in range(8):
        add(f"count_next_{bit}", "XOR2", "count", near=f"count_{bit}", A=f"revc_count_{bit}",
            B=f"revc_step_{bit}", X=f"revc_count_next_{bit}")

    # Read data: the old value is 0 at address 0x0E, so the count is ORed in
    add("address_x_c", "BUF", "read", near=f"driver:{ADDRESS_X_C}", A=ADDRESS_X_C, X="revc_address_x_c")
    add("address_0e_n", "NAND2", "read", A=ADDRESS_0X_E, B="revc_address_x_c", Y="revc_address_0e_n")
    add("read_0e_n", "NOR2", "read", A="revc_address_0e_n", B=READ_N, Y="revc_read_0e_unbuffered")
    add("read_0e", "BUF", "read", near="read_0e_n", A="revc_read_0e_unbuffered", X="revc_read_0e")
    for bit in range(8):
        add(f"rdata_next_{bit}_n", "AOI21", "read", A1="revc_read_0e", A2=f"revc_count_{bit}",
            B1=f"@u_registers.reg_rdata[{bit}]$_DFF_PP0_/D", Y=f"revc_rdata_next_{bit}_n")
        add(f"rdata_next_{bit}", "INV", "read", A=f"revc_rdata_next_{bit}_n", Y=f"revc_rdata_next_{bit}")
    return cells


# The read data registers leave their old D nets for the new ones
RECONNECT = [(f"u_registers.reg_rdata[{bit}]$_DFF_PP0_", "D", f"revc_rdata_next_{bit}") for bit in range(8)]

# Cells placed from the anchor of their group, in this order: the read data
# logic beside the read data registers, then the register clock's registers
GROUP_ORDER = ["read", "sync", "count", "fir"]
GROUP_ANCHORS = {
    "read": r"u_registers\.reg_rdata\[[0-7]\]",
    "sync": r"u_crossing\.status\[\d+\]",
    "count": r"u_crossing\.status\[\d+\]",
    "fir": None,
}
FIR_ANCHOR_NETS = [CLIP_I_HIGH_N, CLIP_I_LOW_N, CLIP_Q_HIGH, CLIP_Q_LOW_N, OUTPUT_STROBE]

# Repeaters on the clip toggle from the FIR to the synchronizer, one every so
# many um
REPEATER_SPACING = 300.0


# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    nets = {}
    pins = defaultdict(list)
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    components[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / 1000,
                                                            int(match.group(4)) / 1000)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = unescape(match.group(1))
                    nets[current] = []
                if current is not None and "+ ROUTED" not in line and "NEW " not in line:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if not instance.lstrip("-").isdigit() and instance != "*" and instance != "PIN":
                            nets[current].append((unescape(instance), pin))
                            pins[(unescape(instance), pin)].append(current)
                if "+ ROUTED" in line:
                    current = None
    return components, nets, pins


def read_leaves(path):
    leaves = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] != "leaf" and fields[4] != "-":
                leaves[fields[0]] = (fields[1].split("/")[0], int(fields[2]), float(fields[4]))
    return leaves


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def resolve(reference, nets, pins):
    """A net name, or @INSTANCE/PIN for the net on that pin, or
    @INSTANCE/PIN>PIN for the net on a pin of the cell that drives it"""
    if not reference.startswith("@"):
        if reference not in nets:
            sys.exit(f"revc_patch: net {reference} is not in the base layout")
        return reference
    target, _, through = reference[1:].partition(">")
    instance, _, pin = target.rpartition("/")
    found = pins.get((instance, pin))
    if not found:
        sys.exit(f"revc_patch: no net on {instance}/{pin}")
    net = found[0]
    if through:
        drivers = [(cell, cell_pin) for cell, cell_pin in nets[net] if cell_pin in ("X", "Y")]
        if len(drivers) != 1:
            sys.exit(f"revc_patch: {net} has {len(drivers)} drivers")
        net = pins[(drivers[0][0], through)][0]
    return net


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--leaves", required=True)
    parser.add_argument("--reach", type=float, default=250.0)
    parser.add_argument("--leaf-distance", type=float, default=150.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, nets, pins = read_def(args.def_file)
    leaves = read_leaves(args.leaves)

    # Free spares by kind
    free = defaultdict(list)
    ties = {}
    for name, (master, x, y) in components.items():
        match = re.match(r"spare_c(\d+)_(\w+?)\d*$", name)
        if not match:
            continue
        if master == KIT + "conb_1":
            ties[match.group(1)] = name
        else:
            free[master.removeprefix(KIT)].append((name, x, y, match.group(1)))

    anchors = {}
    for group, pattern in GROUP_ANCHORS.items():
        if pattern:
            points = [(x, y) for name, (_, x, y) in components.items() if re.fullmatch(pattern + r"\$\S*", name)]
        else:
            points = []
            for net in FIR_ANCHOR_NETS:
                for instance, pin in nets[net]:
                    if pin in ("X", "Y") and instance in components:
                        points.append(components[instance][1:])
        if not points:
            sys.exit(f"revc_patch: no anchor for {group}")
        anchors[group] = centroid(points)

    cells = logic()
    placed = []
    used = set()

    def take(function, at):
        best = None
        for kind, pin_map in IMPLEMENTATIONS[function]:
            for name, x, y, cluster in free[kind]:
                if name in used:
                    continue
                distance = abs(x - at[0]) + abs(y - at[1])
                if best is None or distance < best[0] - 1e-6:
                    best = (distance, name, kind, pin_map, x, y, cluster)
        if best is None:
            sys.exit(f"revc_patch: no spare left for {function}")
        used.add(best[1])
        return best

    for group in GROUP_ORDER:
        for cell in cells:
            if cell["group"] != group:
                continue
            at = anchors[group]
            near = cell.get("near")
            if near and near.startswith("driver:"):
                tap = near.split(":", 1)[1]
                drivers = [components[inst][1:] for inst, pin in nets[tap] if pin in ("X", "Y", "Q") and inst in components]
                at = drivers[0]
            elif near:
                other = next(c for c in cells if c["name"] == near)
                at = (other["x"], other["y"])
            distance, name, kind, pin_map, x, y, cluster = take(cell["function"], at)
            cell.update(spare=name, kind=kind, pin_map=pin_map, x=x, y=y, cluster=cluster, distance=distance)
            placed.append(cell)

    # Repeaters on the clip toggle, spaced along the route from its register
    # to the synchronizer
    flag = next(cell for cell in cells if cell["name"] == "clip_toggle")
    target = anchors["sync"]
    length = abs(flag["x"] - target[0]) + abs(flag["y"] - target[1])
    repeaters = max(1, math.ceil(length / REPEATER_SPACING))
    source = "revc_clip_toggle"
    for index in range(repeaters):
        fraction = index / repeaters
        run = fraction * length
        horizontal = abs(flag["x"] - target[0])
        if run <= horizontal:
            point = (flag["x"] + math.copysign(run, target[0] - flag["x"]), flag["y"])
        else:
            point = (target[0], flag["y"] + math.copysign(run - horizontal, target[1] - flag["y"]))
        sink = "revc_clip_toggle_far" if index == repeaters - 1 else f"revc_clip_toggle_{index + 1}"
        cell = {"name": f"clip_repeater_{index}", "function": "BUF", "group": "repeater",
                "pins": {"A": source, "X": sink}}
        distance, name, kind, pin_map, x, y, cluster = take("BUF", point)
        cell.update(spare=name, kind=kind, pin_map=pin_map, x=x, y=y, cluster=cluster, distance=distance)
        placed.append(cell)
        source = sink

    # Clock leaves: the nearest leaf of the register's tree, and on clk one
    # whose latest sink is at least 0.3 ns earlier than the latest sink of
    # clk, so that the added load cannot set the insertion delay, which has
    # a limit on clk only. Every tree but reg_clk's is clk's
    latest = {}
    for clock in CLOCKS:
        arrivals = [arrival for leaf, (_, _, arrival) in leaves.items()
                    if (re.match(CLOCKS["reg_clk"], leaf) is not None) == (clock == "reg_clk")]
        latest[clock] = max(arrivals, default=None)
    for cell in placed:
        for pin, value in list(cell["pins"].items()):
            if not value.startswith("CLOCK:"):
                continue
            clock = value.split(":")[1]
            if latest[clock] is None:
                sys.exit(f"revc_patch: no leaves of {clock}")
            candidates = []
            for leaf, (driver, sinks, arrival) in leaves.items():
                if not re.match(CLOCKS[clock], leaf) or driver not in components:
                    continue
                _, x, y = components[driver]
                distance = abs(x - cell["x"]) + abs(y - cell["y"])
                early = clock == "reg_clk" or arrival <= latest[clock] - 0.3
                candidates.append((not early, distance, leaf, arrival))
            candidates.sort()
            _, distance, leaf, arrival = candidates[0]
            cell["pins"][pin] = leaf
            cell["leaf"] = (leaf, distance, arrival)

    # Resolve taps and write the patch
    rows = []
    for cell in placed:
        master_pins = {}
        for master_pin, logical in cell["pin_map"].items():
            if logical in ("LO", "HI"):
                net = logical
            else:
                net = cell["pins"][logical]
            if net == "HI":
                net = f"spare_c{cell['cluster']}_hi"
            elif net == "LO":
                net = None
            elif net.startswith("@") or not net.startswith("revc_") and not net.startswith("clknet_"):
                net = resolve(net, nets, pins)
            if net is not None:
                master_pins[master_pin] = net
        rows.append((cell, master_pins))

    with open(args.out, "w") as handle:
        handle.write("# Revision C spare cell patch, written by eco/revc_patch.py from revision B's\n")
        handle.write("# final layout of release 1.3. Pins not listed stay on their tie net.\n")
        handle.write("# cell\tfunction\tspare\tmaster\tx_um\ty_um\tdistance_um\tpins\n")
        for cell, master_pins in rows:
            pin_text = " ".join(f"{pin}={net}" for pin, net in master_pins.items())
            handle.write(f"{cell['name']}\t{cell['function']}\t{cell['spare']}\t{cell['kind']}\t"
                         f"{cell['x']:.3f}\t{cell['y']:.3f}\t{cell['distance']:.1f}\t{pin_text}\n")
        for instance, pin, net in RECONNECT:
            handle.write(f"reconnect\t-\t{instance}\t-\t-\t-\t-\t{pin}={net}\n")

    # Report
    print("revc_patch: cells by kind (within reach of their group's anchor / all)")
    kinds = Counter(cell["kind"] for cell, _ in rows)
    near = Counter(cell["kind"] for cell, _ in rows if cell["distance"] <= args.reach)
    for kind in sorted(kinds):
        print(f"revc_patch:   {kind:<8} {near[kind]:3d} / {kinds[kind]:3d}")
    print("revc_patch: by group, spares used by kind / spares of that kind within reach of the group's anchor")
    for group in GROUP_ORDER + ["repeater"]:
        used_kinds = Counter(cell["kind"] for cell, _ in rows if cell["group"] == group)
        at = anchors.get(group)
        parts = []
        for kind, count in sorted(used_kinds.items()):
            if at is None:
                parts.append(f"{kind} {count}")
                continue
            near_count = sum(1 for _, x, y, _ in free[kind] if abs(x - at[0]) + abs(y - at[1]) <= args.reach)
            parts.append(f"{kind} {count}/{near_count}")
        where = f" at ({at[0]:.0f}, {at[1]:.0f})" if at else ""
        print(f"revc_patch:   {group:<9}{where}: " + ", ".join(parts))
    print(f"revc_patch: {len(rows)} cells, worst distance "
          f"{max(cell['distance'] for cell, _ in rows):.0f} um, {repeaters} repeaters over {length:.0f} um")
    for cell, _ in rows:
        if "leaf" in cell:
            leaf, distance, arrival = cell["leaf"]
            print(f"revc_patch: {cell['name']:<12} {cell['spare']:<18} clock {leaf} "
                  f"({distance:.0f} um, latest sink {arrival:.3f} ns)")


if __name__ == "__main__":
    main()
