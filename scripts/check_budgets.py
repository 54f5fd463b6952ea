# ----------------------------------------------------------------------------
# check_budgets.py : revision B port budgets in its constraints
# ----------------------------------------------------------------------------

# The func mode's constraints of a configuration must hold the tighter
# budgets of revision B, which revision D keeps. Revision A's limits gave the
# sign-off command only revision A's budgets, so this script read them from
# the constraints themselves.

import argparse
import re
import sys
import tomllib

BUDGETS = {
    "samp_ports": ("set_input_delay", 7.3),
    "eq_ports": ("set_output_delay", 6.7),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration, e.g. signoff/roughy_irc_92mhz.toml")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        modes = [mode for mode in config.get("mode", []) if mode.get("name") == args.mode]
        if len(modes) != 1:
            raise ValueError(f"{len(modes)} modes named {args.mode}")
        text = "\n".join(open(path).read() for path in modes[0]["sdc"])
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot read the constraints: {error}")
        sys.exit(2)

    failed = False
    for ports, (command, budget) in BUDGETS.items():
        pattern = rf"^\s*{command}\s+.*-max\s+([0-9.]+)\s+\${ports}\s*$"
        values = [float(value) for value in re.findall(pattern, text, flags=re.M)]
        if not values:
            print(f"FAIL {ports}: no {command} -max found")
            failed = True
        elif min(values) < budget:
            print(f"FAIL {ports}: {command} -max {min(values)} ns, below the budget of {budget} ns")
            failed = True
        else:
            print(f"pass {ports}: {command} -max {min(values)} ns, budget {budget} ns")
    sys.exit(1 if failed else 0)


main()
