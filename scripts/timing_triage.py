#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_triage.py : failing setup paths grouped by unit and kind
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

KINDS = ("port", "crossing", "SRAM half-cycle read", "clock-gate enable",
         "reciprocal square root", "multiplier", "adder chain")


def read_paths(path):
    # One entry per path of a full report_checks report
    paths = []
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "cells": [], "clocks": []}
                if " port " in line:
                    current["clocks"].append("port")
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
                if " port " in line:
                    current["clocks"].append("port")
            elif "(input port" in line or "(output port" in line:
                current["clocks"].append("port")
            elif "clocked by" in line:
                current["clocks"].append(line.split("clocked by")[1].strip(" )\n"))
            elif line.startswith("Path Group:"):
                current["group"] = line.split()[2]
            else:
                cell = re.search(r"^\s+-?[\d.]+\s+-?[\d.]+ [v^] (\S+)/(\S+) \((\S+)\)", line)
                if cell:
                    current["cells"].append((cell.group(1), cell.group(2), cell.group(3)))
                slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((VIOLATED|MET)\)", line)
                if slack:
                    current["slack"] = float(slack.group(1))
                    paths.append(current)
                    current = None
    return paths


def unit_of(name):
    name = re.sub(r"\$.*", "", name)
    if "." not in name:
        return "top"
    top = name.split(".")[0]
    if top.startswith("u_solver") and ".u_rsqrt." in name:
        return "u_solver.u_rsqrt"
    return re.sub(r"\[\d+\]$", "[*]", top)


def kind_of(path):
    masters = [master for _, _, master in path["cells"]]
    if "port" in path["clocks"]:
        return "port"
    if len(set(path["clocks"])) > 1:
        return "crossing"
    if any("sky130_sram" in master for master in masters[:2]):
        return "SRAM half-cycle read"
    if masters and "sdlclkp" in masters[-1]:
        return "clock-gate enable"
    if "u_rsqrt" in path["start"] or "u_rsqrt" in path["end"]:
        return "reciprocal square root"
    if any(re.search(r"__(fa|ha|maj3)_", master) for master in masters):
        return "multiplier"
    return "adder chain"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks -path_delay max -endpoint_path_count 1, full format")
    parser.add_argument("--worst", type=int, default=12)
    args = parser.parse_args()

    paths = read_paths(args.report)
    if not paths:
        sys.exit(f"timing_triage: no path read from {args.report}")
    failing = [path for path in paths if path["slack"] < 0]

    groups = defaultdict(list)
    for path in paths:
        groups[(unit_of(path["end"]), unit_of(path["start"]), kind_of(path))].append(path)

    print(f"{len(paths)} paths read, {len(failing)} endpoints below zero")
    print()
    print(f"{'end unit':<20} {'start unit':<20} {'kind':<24} {'below 0':>8} {'worst ns':>9}  worst path")
    for key, members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        below = sum(1 for path in members if path["slack"] < 0)
        print(f"{key[0]:<20} {key[1]:<20} {key[2]:<24} {below:>8} {worst['slack']:>9.3f}  "
              f"{re.sub(r'[$].*', '', worst['start'])} -> {re.sub(r'[$].*', '', worst['end'])}")

    print()
    print("worst paths")
    for path in sorted(failing, key=lambda p: p["slack"])[:args.worst]:
        adders = sum(1 for _, _, master in path["cells"] if re.search(r"__fa_", master))
        print(f"{path['slack']:8.3f}  {kind_of(path):<24} {len(path['cells']):3d} pins, {adders} full adders  "
              f"{re.sub(r'[$].*', '', path['start'])} -> {re.sub(r'[$].*', '', path['end'])}")


if __name__ == "__main__":
    main()
