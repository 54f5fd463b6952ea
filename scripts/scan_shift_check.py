#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_check.py : trace and shift the scan chains of a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
BENCH       = PROJECT_DIR / "tests" / "scan" / "scan_shift_tb.sv"
CELL_PREFIX = "sky130_fd_sc_hd__"

CHAINS        = 8
CORE_CHAINS   = 7
EXTRA_BITS    = 16
CLOCK_PORTS   = ("clk", "reg_clk")
NO_END        = re.compile(r"first_stage")
OUTPUT_PINS   = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

BUFFERS       = re.compile(r"^(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)$")
INVERTERS     = re.compile(r"^(inv|bufinv|clkinv|clkinvlp)$")
CLOCK_GATES   = re.compile(r"^(sdlclkp|dlclkp)$")
SCAN_FLOPS    = re.compile(r"^se?df")
PLAIN_FLOPS   = re.compile(r"^(e?df|dl[rx])")
SPARE_FLOP    = re.compile(r"^\\?spare_c\d+_dff\d+ ?$")


class CheckFailed(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(text):
    return text.strip().lstrip("\\").strip()


def base_cell(cell):
    match = re.match(re.escape(CELL_PREFIX) + r"(\w+?)_\d+$", cell)
    return match.group(1) if match else None


class Netlist:

    def __init__(self, path):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.parent = {}
        self.read(path)
        self.connect()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def read(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            raise CheckFailed(f"{path}: expected one flat module, found {len(modules)}")

        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire", "`")):
                continue
            declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                direction, _, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if high is None:
                        bits = [name]
                    else:
                        step = 1 if int(low) <= int(high) else -1
                        bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
                    (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assignment:
                self.join(net_name(assignment.group(1)), net_name(assignment.group(2)))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise CheckFailed(f"{path}: cannot read statement '{statement[:80]}'")
            cell, name, body = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                if net.strip():
                    pins[pin] = net_name(net)
            self.instances[net_name(name)] = (cell, pins)

    def connect(self):
        self.driver = {}
        for port in self.inputs:
            self.driver[self.find(port)] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                root = self.find(net)
                if pin in OUTPUT_PINS or pin.startswith("dout"):
                    if root in self.driver:
                        raise CheckFailed(f"net {net} has two drivers, {self.driver[root][1]} and {name}")
                    self.driver[root] = ("pin", name, pin)

    # Back through buffers to a port or a cell output
    def source(self, net, through_gates=False, enable=None):
        inverted = False
        seen = set()
        while net is not None and self.find(net) not in seen:
            root = self.find(net)
            seen.add(root)
            driver = self.driver.get(root)
            if driver is None or driver[0] == "port":
                return driver, inverted
            _, name, pin = driver
            cell, pins = self.instances[name]
            base = base_cell(cell) or ""
            if BUFFERS.match(base) and pin == "X":
                net = pins.get("A")
            elif INVERTERS.match(base) and pin == "Y":
                net = pins.get("A")
                inverted = not inverted
            elif through_gates and CLOCK_GATES.match(base) and pin == "GCLK":
                net = pins.get("CLK")
            elif enable and base == "and2" and pin == "X":
                passed = [other for held, other in (("A", "B"), ("B", "A"))
                          if self.source(pins.get(held)) == (("port", enable), False)]
                if not passed:
                    return driver, inverted
                net = pins.get(passed[0])
            else:
                return driver, inverted
        return None, inverted


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def describe(driver):
    if driver is None:
        return "nothing"
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"{driver[1]}/{driver[2]}"


def trace_chains(netlist):
    errors = []
    scan_flops = []
    # Spare flip-flops are plain registers held in reset, outside the chains
    spare_flops = 0
    for name, (cell, pins) in netlist.instances.items():
        base = base_cell(cell)
        if base is None:
            continue
        if SCAN_FLOPS.match(base):
            scan_flops.append(name)
        elif PLAIN_FLOPS.match(base) and SPARE_FLOP.match(name):
            spare_flops += 1
        elif PLAIN_FLOPS.match(base):
            errors.append(f"{name} ({cell}) is a register without scan")

    # Clock, enable and predecessor of every scan register
    clock_of = {}
    previous = {}
    following = {}
    for name in scan_flops:
        cell, pins = netlist.instances[name]
        clock_pin = "CLK_N" if "CLK_N" in pins else "CLK"
        driver, inverted = netlist.source(pins.get(clock_pin, ""), through_gates=True)
        if driver is None or driver[0] != "port" or driver[1] not in CLOCK_PORTS:
            errors.append(f"{name}: clock comes from {describe(driver)}")
        else:
            falling = inverted != (clock_pin == "CLK_N")
            clock_of[name] = driver[1] + (" falling" if falling else "")

        driver, inverted = netlist.source(pins.get("SCE", ""))
        if driver != ("port", "scan_en") or inverted:
            errors.append(f"{name}: SCE comes from {'inverted ' if inverted else ''}{describe(driver)}")

        driver, inverted = netlist.source(pins.get("SCD", ""))
        if driver is None:
            errors.append(f"{name}: SCD is not driven")
            continue
        origin = driver[1]
        if driver[0] == "port" and not origin.startswith("scan_in["):
            errors.append(f"{name}: SCD comes from {describe(driver)}")
            continue
        if driver[0] == "pin":
            cell = netlist.instances[origin][0]
            if not SCAN_FLOPS.match(base_cell(cell) or "") or driver[2] not in ("Q", "Q_N"):
                errors.append(f"{name}: SCD comes from {describe(driver)} ({cell})")
                continue
            inverted ^= driver[2] == "Q_N"
        previous[name] = (origin, inverted)
        following.setdefault(origin, []).append(name)

    for origin, names in following.items():
        if len(names) > 1:
            errors.append(f"chain forks at {origin} into {', '.join(sorted(names)[:4])}")

    # Walk each chain from its input
    chains = []
    on_chain = {}
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        # A scan output may be held low outside test by an AND with scan_mode
        out_driver, out_inverted = netlist.source(f"scan_out[{index}]", enable="scan_mode")
        if port not in netlist.inputs or f"scan_out[{index}]" not in netlist.outputs:
            raise CheckFailed(f"netlist has no port {port} or scan_out[{index}]")
        members = []
        inversions = 0
        current = port
        while len(following.get(current, [])) == 1:
            current = following[current][0]
            if current in on_chain:
                errors.append(f"chain {index} runs into chain {on_chain[current]} at {current}")
                break
            on_chain[current] = index
            members.append(current)
            inversions += previous[current][1]
        if not members:
            errors.append(f"chain {index}: {port} reaches no scan register")
        elif out_driver is None or out_driver[0] != "pin" or out_driver[1] != members[-1]:
            errors.append(f"chain {index} ends at {members[-1]}, but scan_out[{index}] comes from "
                          f"{describe(out_driver)}")
        if out_driver is not None and out_driver[0] == "pin" and out_driver[2] == "Q_N":
            out_inverted = not out_inverted
        inversions += out_inverted
        chains.append({"index": index, "members": members, "inverted": inversions % 2,
                       "clocks": sorted({clock_of.get(name, "unknown") for name in members})})

    # Registers on no chain
    loose = [name for name in scan_flops if name not in on_chain]
    if loose:
        errors.append(f"{len(loose)} scan registers are on no chain, for example {', '.join(sorted(loose)[:4])}")

    # Clocks, balance and chain ends
    for chain in chains:
        wanted = "clk" if chain["index"] < CORE_CHAINS else "reg_clk"
        if chain["members"] and chain["clocks"] != [wanted]:
            errors.append(f"chain {chain['index']} holds registers on {', '.join(chain['clocks'])}, "
                          f"expected only {wanted}")
        if chain["members"] and NO_END.search(chain["members"][-1]):
            errors.append(f"chain {chain['index']} ends on synchronizer stage {chain['members'][-1]}")
    core_lengths = [len(chain["members"]) for chain in chains[:CORE_CHAINS]]
    if max(core_lengths) - min(core_lengths) > 1:
        errors.append(f"chains 0 to {CORE_CHAINS - 1} are not balanced: lengths {core_lengths}")

    if spare_flops:
        print(f"{spare_flops} spare flip-flops without scan, outside the chains")
    return chains, scan_flops, errors


def print_chains(chains):
    print(f"{'chain':>5}  {'length':>6}  {'clock':<11}  {'inverted':>8}  {'first register':<48}  last register")
    for chain in chains:
        members = chain["members"] or ["-"]
        print(f"{chain['index']:>5}  {len(chain['members']):>6}  {','.join(chain['clocks']):<11}  "
              f"{chain['inverted']:>8}  {members[0]:<48}  {members[-1]}")


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def simulate(netlist_path, chains, simulator, build, seed, timeout):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    models = [kit / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
              kit / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
              kit / "sky130_sram_macros" / "verilog" / "sky130_sram_2kbyte_1rw1r_32x512_8.v",
              kit / "sky130_sram_macros" / "verilog" / "sky130_sram_1kbyte_1rw1r_32x256_8.v"]
    for path in models + [BENCH, Path(netlist_path)]:
        if not path.is_file():
            raise CheckFailed(f"missing {path}")

    build.mkdir(parents=True, exist_ok=True)
    table = build / "chains.txt"
    table.write_text("".join(
        f"{chain['index']} {len(chain['members'])} {CLOCK_PORTS.index(chain['clocks'][0])} {chain['inverted']}\n"
        for chain in chains))
    files = build / "files.f"
    files.write_text("".join(f"-v {path}\n" for path in models)
                     + f"{Path(netlist_path).resolve()}\n{BENCH}\n")

    command = shlex.split(simulator) + ["-f", str(files), "--top", "scan_shift_tb",
                                        f"+chains={table}", f"+seed={seed}"]
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    (build / "run.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("scan shift"):
            print(line)
    print(f"simulation {time.monotonic() - started:.0f} s")

    # Every chain must report, at its own length
    reported = {}
    for line in result.stdout.splitlines():
        match = re.match(r"scan shift: chain (\d+) length (\d+) clock (\d+) checked (\d+) failed (\d+)", line)
        if match:
            index, length, _, checked, failed = map(int, match.groups())
            reported[index] = (length, checked, failed)
    problems = []
    for chain in chains:
        length = len(chain["members"])
        if chain["index"] not in reported:
            problems.append(f"chain {chain['index']}: no result from the simulation")
            continue
        simulated, checked, failed = reported[chain["index"]]
        if simulated != length or checked != length + EXTRA_BITS or failed != 0:
            problems.append(f"chain {chain['index']}: {failed} of {checked} bits wrong at length {simulated}")
    if result.returncode != 0 or "every chain passed" not in result.stdout:
        problems.append(f"simulation ended with code {result.returncode}, see {build / 'run.log'}")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace and shift the scan chains of a netlist.")
    parser.add_argument("netlist", help="flat gate-level Verilog of roughy_irc")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs '-f FILES --top TOP +PLUSARGS'")
    parser.add_argument("--build", default="build/dft/scan", help="work folder for the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        netlist = Netlist(arguments.netlist)
        chains, scan_flops, errors = trace_chains(netlist)
        print(f"{len(scan_flops)} scan registers in {len(netlist.instances)} instances "
              f"({time.monotonic() - started:.0f} s to trace)")
        print_chains(chains)
        if errors:
            for error in errors[:40]:
                print(f"error: {error}")
            if len(errors) > 40:
                print(f"error: {len(errors) - 40} more")
            raise CheckFailed(f"{len(errors)} structural errors, shift not simulated")

        problems = simulate(arguments.netlist, chains, arguments.simulator, Path(arguments.build),
                            arguments.seed, arguments.timeout)
        for problem in problems:
            print(f"error: {problem}")
        if problems:
            raise CheckFailed(f"{len(problems)} shift errors")
    except (CheckFailed, OSError, subprocess.TimeoutExpired) as failure:
        print(f"scan shift check: FAIL: {failure}")
        return 1

    total = sum(len(chain["members"]) for chain in chains)
    print(f"scan shift check: PASS, {CHAINS} chains, {total} registers, "
          f"{time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
