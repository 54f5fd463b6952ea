#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revc_splice.py : routed patch nets into the patched layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def sections(path):
    """Lines of the file, and the statements of its VIAS and NETS sections by name"""
    lines = open(path).read().split("\n")
    found = {"VIAS": {}, "NETS": {}}
    bounds = {}
    section = None
    statement = []
    for index, line in enumerate(lines):
        head = line.split(" ")[0]
        if section is None and head in found:
            section = head
            bounds[section] = [index, None]
            continue
        if section is not None and line.startswith("END " + section):
            bounds[section][1] = index
            section = None
            continue
        if section is None:
            continue
        statement.append(index)
        if line.rstrip().endswith(";"):
            name = re.match(r"\s*- (\S+)", lines[statement[0]]).group(1)
            found[section][name] = (statement[0], statement[-1])
            statement = []
    return lines, found, bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.split()[0] for line in open(args.nets) if line.strip()]
    base, base_found, base_bounds = sections(args.patched)
    routed, routed_found, _ = sections(args.routed)

    replacement = {}
    vias_used = set()
    for name in changed:
        key = name.replace("[", "\\[").replace("]", "\\]")
        if key not in base_found["NETS"] and name in base_found["NETS"]:
            key = name
        if key not in base_found["NETS"] or key not in routed_found["NETS"]:
            sys.exit(f"revc_splice: net {name} is missing from a layout")
        first, last = routed_found["NETS"][key]
        text = routed[first:last + 1]
        old_first, old_last = base_found["NETS"][key]
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(line for line in base[old_first:old_last + 1]
                                                                  if "ROUTED" not in line and "NEW" not in line))
        new_connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(line for line in text
                                                                      if "ROUTED" not in line and "NEW" not in line))
        if sorted(connections) != sorted(c for c in new_connections if not c[0].lstrip("-").isdigit()
                                         and c[0] != "*"):
            sys.exit(f"revc_splice: net {name} connects differently in the two layouts")
        replacement[old_first] = (old_last, text)
        for line in text:
            for via in re.findall(r"\) (\S+)(?: N)?$|\) (\S+) ", line):
                vias_used.update(v for v in via if v)

    missing = [via for via in sorted(vias_used) if via in routed_found["VIAS"] and via not in base_found["VIAS"]]

    out = []
    index = 0
    while index < len(base):
        if index in replacement:
            last, text = replacement[index]
            out.extend(text)
            index = last + 1
            continue
        line = base[index]
        if missing and base_bounds.get("VIAS") and index == base_bounds["VIAS"][1]:
            for via in missing:
                first, last = routed_found["VIAS"][via]
                out.extend(routed[first:last + 1])
        if missing and line.startswith("VIAS "):
            count = int(line.split()[1]) + len(missing)
            line = f"VIAS {count} ;"
        out.append(line)
        index += 1
    if missing and "VIAS" not in base_bounds:
        sys.exit("revc_splice: new vias and no VIAS section to put them in")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"revc_splice: {len(replacement)} nets spliced, {len(missing)} vias added")


if __name__ == "__main__":
    main()
