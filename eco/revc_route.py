#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revc_route.py : patch and route revision C in rounds
# ----------------------------------------------------------------------------

# A round applies the patch to the base layout and routes the changed nets
# around every other wire, which it holds. Where the router ends with a
# violation against a held wire, that net is released, and the next round
# routes it again with the changed nets.

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=6)
    args = parser.parse_args()

    release = os.path.join(args.out, "release.txt")
    open(release, "w").close()
    for round_number in range(1, args.rounds + 1):
        log = os.path.join(args.out, f"route_{round_number}.log")
        environment = dict(os.environ, OUT_DIR=args.out, RELEASE=release)
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-python", "-exit", "eco/revc_apply.py"], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0:
            subprocess.run(["tail", "-20", log])
            sys.exit(f"revc_route: round {round_number} failed")
        rerouted = {}
        for line in open(os.path.join(args.out, "rerouted_nets.txt")):
            name, kind, _ = line.split()
            rerouted[name] = kind
        text = open(os.path.join(args.out, "route_drc.rpt")).read()
        violations = text.count("violation type")
        held = set()
        for sources in re.findall(r"srcs: (.*)", text):
            for net in re.findall(r"net:(\S+)", sources):
                if net not in rerouted:
                    held.add(net)
        print(f"revc_route: round {round_number}: {sum(k == 'changed' for k in rerouted.values())} changed and "
              f"{sum(k == 'released' for k in rerouted.values())} released nets routed, {violations} violations, "
              f"{len(held)} held nets in them")
        if violations == 0:
            antenna = open(os.path.join(args.out, "antenna.rpt")).read()
            nets = set()
            for block in re.split(r"\n(?=Net: )", antenna):
                if "VIOLATED" in block:
                    nets.add(block.split()[1])
            print(f"revc_route: round {round_number}: {len(nets)} nets break an antenna rule"
                  + (": " + ", ".join(sorted(nets)) if nets else ""))
            # The layout is written all the same, and the sign-off command's
            # antenna check judges it
            return
        if not held:
            sys.exit("revc_route: violations among the routed nets only")
        with open(release, "a") as handle:
            for net in sorted(held):
                handle.write(net + "\n")
    sys.exit(f"revc_route: violations remain after {args.rounds} rounds")


if __name__ == "__main__":
    main()
