# ----------------------------------------------------------------------------
# clock_insertion.py : clk insertion delay and port register skew
# ----------------------------------------------------------------------------

# Run inside OpenROAD: openroad -python -exit scripts/clock_insertion.py ARGS

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Clock pin arrivals in Tcl
# ----------------------------------------------------------------------------

# Rising-edge arrival at each register and macro clock pin of one clock, one
# line of name, kind, middle and late time in ns each. The SRAM clock pins
# are no registers to the timer and are found by their names. Clock gates
# are left out because the tree drives them ahead of their registers
ARRIVALS = r"""
proc clock_pin_arrivals {clock} {
  set result ""
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[regexp {^clk} [[$iterm getMTerm] getName]] && [llength $pin] &&
          $clock in [lmap other [get_property $pin clocks] {get_name $other}]} {
        lappend pins $pin
        lappend macro_pins [get_full_name $pin]
      }
    }
  }
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[regexp {sdlclkp} [get_property $cell ref_name]]} {
      continue
    }
    set kind [expr {[get_full_name $pin] in $macro_pins ? "macro" : "register"}]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        lappend times [[$paths next] arrival]
      }
      $paths finish
    }
    if {[llength $times]} {
      set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
      set late [tcl::mathfunc::max {*}$times]
      append result "[get_full_name $pin] $kind [expr {$middle * 1e9}] [expr {$late * 1e9}]\n"
    }
  }
  return $result
}


# Transition at a clock's own port, rise and fall, as the constraints'
# driver gives it
proc clock_pin_slews {clock} {
  set pin [sta::get_port_pin [get_ports $clock]]
  return "[get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
}
"""


# The views' SPEF comes from the same extraction as this script's, so the
# model differs from the measurement only by its table's interpolation
MODEL_TOLERANCE = 0.01
CUT_OHMS = {"mcon": 9.3, "via": 4.5, "via2": 3.41, "via3": 3.41, "via4": 0.38}


def tcl(design, command):
    return design.evalTclString(command)


def port_registers(design, patterns):
    # Registers at the ports that match, looking through port buffers; names
    # lose the escapes that DEF gives them
    block = design.getBlock()
    found = set()

    def forward(net):
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if design.isBuffer(master) or design.isInverter(master):
                for other in iterm.getInst().getITerms():
                    if other.isOutputSignal() and other.getNet():
                        forward(other.getNet())
            elif design.isSequential(master) and not master.isBlock():
                found.add(iterm.getInst().getName().replace("\\", ""))

    def backward(net):
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster()
            if design.isBuffer(master) or design.isInverter(master):
                for other in iterm.getInst().getITerms():
                    if other.isInputSignal() and other.getNet():
                        backward(other.getNet())
            elif design.isSequential(master):
                found.add(iterm.getInst().getName().replace("\\", ""))

    for port in block.getBTerms():
        if not any(fnmatch.fnmatch(port.getName(), pattern) for pattern in patterns):
            continue
        if port.getNet() is None:
            continue
        if port.getIoType() == "INPUT":
            forward(port.getNet())
        elif port.getIoType() == "OUTPUT":
            backward(port.getNet())
    return found


def read_model(path):
    # Clock tree paths of each clock pin in a Liberty model, as tables of
    # delay against the pin's input transition
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    tables = {}
    for match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[match.end():position]
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(r"timing_type\s*:\s*" + kind + r"\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{"
                            r'\s*values\s*\(\s*"([^"]*)"', body)
            if arc:
                tables[(match.group(1), kind)] = (templates[arc.group(1)],
                                                  [float(value) for value in arc.group(2).split(",")])
    return tables


def interpolate(table, slew):
    index, values = table
    if slew <= index[0]:
        return values[0]
    for left in range(len(index) - 1):
        if slew <= index[left + 1]:
            share = (slew - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])
    return values[-1]


def read_arrivals(design, clock):
    lines = [line.split() for line in tcl(design, f"clock_pin_arrivals {clock}").splitlines() if line.strip()]
    if len(lines) < 2 or any(len(words) != 4 for words in lines):
        return None
    return {words[0]: (words[1], float(words[2]), float(words[3])) for words in lines}


def open_design(args, sdc, spef=None):
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    for lib in args.lib:
        tech.readLiberty(lib)
    design = Design(tech)
    design.readDef(args.def_file)
    # The design holds no reference to its technology, which must outlive it
    design.tech = tech
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {sdc}")
    tcl(design, "set_propagated_clock [all_clocks]")
    tcl(design, f"source {args.rc}")
    if spef:
        tcl(design, f"read_spef {spef}")
    return design


def pin_session(args):
    # Second session: the clocks start at their pins, with no driver in
    # front and the transition that the driver gave each pin
    slews = json.loads(args.pin_slews)
    with tempfile.TemporaryDirectory() as folder:
        sdc = os.path.join(folder, "from_pin.sdc")
        with open(sdc, "w") as out:
            for line in open(args.sdc):
                if not line.lstrip().startswith("set_driving_cell"):
                    out.write(line)
            for clock, (rise, fall) in slews.items():
                out.write(f"set_input_transition -rise {rise} [get_ports {clock}]\n")
                out.write(f"set_input_transition -fall {fall} [get_ports {clock}]\n")
        design = open_design(args, sdc, args.spef)
    tcl(design, "report_worst_slack -max")
    tcl(design, ARRIVALS)
    for clock in slews:
        arrivals = read_arrivals(design, clock)
        if arrivals is None:
            print(f"FAIL {clock}: no register clock pins found, or a line not understood")
            continue
        for pin, (kind, middle, late) in arrivals.items():
            print(f"ARRIVAL {clock} {pin} {kind} {middle} {late}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--rules", help="extraction rules, for a routed DEF")
    parser.add_argument("--model", help="the block's Liberty model of the same corner, to compare")
    parser.add_argument("--limit", type=float, default=3.5, help="ns")
    parser.add_argument("--target", type=float, default=3.0, help="ns")
    parser.add_argument("--corner", choices=("ss", "tt", "ff"), default="ss",
                        help="corner of the libraries and rules; the limit is judged at ss only")
    parser.add_argument("--spef", help=argparse.SUPPRESS)
    parser.add_argument("--pin-slews", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.pin_slews:
        pin_session(args)
        return

    folder = tempfile.mkdtemp()
    spef = os.path.join(folder, "clock_insertion.spef")
    design = open_design(args, args.sdc)
    if args.rules:
        # The extractor keeps its results in the database and the timer never
        # sees them, so they go through a SPEF, with sign-off's cut resistances
        for layer, ohms in CUT_OHMS.items():
            tcl(design, f"[[ord::get_db_tech] findLayer {layer}] setResistance {ohms}")
        tcl(design, "define_process_corner -ext_model_index 0 X")
        tcl(design, f"extract_parasitics -ext_model_file {args.rules}")
        tcl(design, f"write_spef {spef}")
    else:
        # Before routing the estimate goes through a SPEF as well, so that the
        # timer reads the same kind of parasitics in both cases
        tcl(design, f"estimate_parasitics -placement -spef_file {spef}")
    tcl(design, f"read_spef {spef}")
    tcl(design, "report_worst_slack -max")
    tcl(design, ARRIVALS)

    # ------------------------------------------------------------------------
    # Arrivals from the driver's input, and the transition at each pin
    # ------------------------------------------------------------------------

    failed = False
    ports = {
        "clk": ["samp_*", "eq_*"],
        "reg_clk": ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"],
    }
    from_driver = {}
    slews = {}
    for clock in ports:
        from_driver[clock] = read_arrivals(design, clock)
        words = tcl(design, f"clock_pin_slews {clock}").split()
        if from_driver[clock] is None or len(words) != 2:
            print(f"FAIL {clock}: no register clock pins or no pin transition found")
            failed = True
            continue
        slews[clock] = (float(words[0]), float(words[1]))

    # ------------------------------------------------------------------------
    # Arrivals from the pin, in a session of their own
    # ------------------------------------------------------------------------

    # The constraints' driver cannot be taken off in a session, so the pin's
    # own timing runs in a second one on the same parasitics
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--def", args.def_file,
               "--lef", *args.lef, "--lib", *args.lib, "--sdc", args.sdc, "--rc", args.rc,
               "--spef", spef, "--pin-slews", json.dumps(slews)]
    result = subprocess.run(command, capture_output=True, text=True)
    from_pin = {clock: {} for clock in slews}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["ARRIVAL"] and len(words) == 6 and words[1] in from_pin:
            from_pin[words[1]][words[2]] = (words[3], float(words[4]), float(words[5]))
        elif words[:1] == ["FAIL"]:
            print(line)
            failed = True
    shutil.rmtree(folder)
    if result.returncode != 0:
        print(f"FAIL the session timed from the pins ended with {result.returncode}")
        print(result.stderr[-2000:])
        failed = True
    model = read_model(args.model) if args.model else {}

    for clock, patterns in ports.items():
        if clock not in slews:
            continue
        label = " ".join(patterns)
        pin_arrivals = from_pin[clock]
        if set(pin_arrivals) != set(from_driver[clock]):
            print(f"FAIL {clock}: the two sessions found different clock pins")
            failed = True
            continue

        # Arrivals are midway between early and late, as sign-off takes them,
        # which leaves out the OCV derates; the late figure is given beside.
        # The mean is over registers alone, as sign-off's
        def figures(arrivals):
            middle = {pin: value[1] for pin, value in arrivals.items() if value[0] == "register"}
            every = {pin: value[1] for pin, value in arrivals.items()}
            latest_pin = max(every, key=every.get)
            return {
                "middle": middle,
                "latest": every[latest_pin],
                "latest_pin": latest_pin,
                "late": max(value[2] for value in arrivals.values()),
                "mean": sum(middle.values()) / len(middle),
                "earliest": min(middle.values()),
                "first": min(every.values()),
            }
        pin = figures(pin_arrivals)
        driver = figures(from_driver[clock])

        # Each sink's arrival less the same sink's from the pin is the pin's
        # own arrival, which must come out the same at every sink
        shares = [from_driver[clock][name][1] - pin_arrivals[name][1] for name in pin_arrivals]
        pin_arrival = sum(shares) / len(shares)
        if max(shares) - min(shares) > 0.002:
            print(f"FAIL {clock}: the pin's arrival differs by {max(shares) - min(shares):.4f} ns between sinks")
            failed = True

        middle = pin["middle"]
        clock_pin = {name.rsplit("/", 1)[0]: name for name in middle}
        port_pins = [clock_pin[cell] for cell in port_registers(design, patterns) if cell in clock_pin]
        if not port_pins:
            print(f"FAIL {clock}: no port registers found for {label}")
            failed = True
            continue
        offsets = sorted((abs(middle[name] - pin["mean"]), name) for name in port_pins)
        worst_offset, worst_pin = offsets[-1]
        macros = len(pin_arrivals) - len(middle)

        print(f"{clock}: {len(middle)} register and {macros} macro clock pins, {args.corner}")
        print(f"  insertion             {pin['latest']:7.3f} ns at {pin['latest_pin']}")
        print(f"  insertion, derated    {pin['late']:7.3f} ns")
        print(f"  mean arrival          {pin['mean']:7.3f} ns")
        print(f"  earliest, latest      {pin['earliest']:7.3f} {max(middle.values()):7.3f} ns")
        print(f"  skew                  {max(middle.values()) - pin['earliest']:7.3f} ns")
        macro_arrivals = [value[1] for value in pin_arrivals.values() if value[0] == "macro"]
        if macro_arrivals:
            print(f"  macro clock pins      {min(macro_arrivals):7.3f} {max(macro_arrivals):7.3f} ns")
        print(f"  port registers        {len(port_pins):7d} ({label})")
        print(f"  port offset from mean {worst_offset:7.3f} ns at {worst_pin}")
        print(f"  pin transition        {slews[clock][0]:7.3f} ns rise, {slews[clock][1]:.3f} ns fall")
        print(f"  from the driver's input, for the top's source latency:")
        print(f"    pin arrival         {pin_arrival:7.3f} ns")
        print(f"    insertion           {driver['latest']:7.3f} ns, {driver['late']:.3f} ns derated")
        print(f"    mean arrival        {driver['mean']:7.3f} ns")

        # The model's clock tree paths at the pin's transition, which leave
        # out the derates, against the midway arrivals. Its paths run to every
        # clock pin, the SRAMs' too, so the shortest is compared with the
        # earliest of all clock pins: the SRAMs' come 0.02 to 0.04 ns before
        # the earliest register at every corner. The model is timed on
        # the views' own SPEF, extracted as here, and read between its table
        # points, so it may differ by a picosecond or two, never by 10 ps
        if args.model:
            for kind, measured, label_text in (("max_clock_tree_path", pin["latest"], "latest clock pin"),
                                               ("min_clock_tree_path", pin["first"], "earliest clock pin")):
                if (clock, kind) not in model:
                    print(f"FAIL {clock}: the model has no {kind}")
                    failed = True
                    continue
                value = interpolate(model[(clock, kind)], slews[clock][0])
                verdict = "agrees" if abs(value - measured) <= MODEL_TOLERANCE else "FAIL disagrees"
                print(f"  model {kind:20s} {value:7.3f} ns, {verdict} with the {label_text} "
                      f"{measured:.3f} ns ({value - measured:+.3f})")
                failed |= verdict != "agrees"

        if clock == "clk" and args.corner == "ss":
            insertion = pin["latest"]
            if insertion > args.limit:
                print(f"FAIL clk insertion {insertion:.3f} ns from the pin exceeds the limit of {args.limit:.3f} ns")
                failed = True
            elif insertion > args.target:
                print(f"pass clk insertion {insertion:.3f} ns from the pin within the limit, "
                      f"above the target of {args.target:.3f} ns")
            else:
                print(f"pass clk insertion {insertion:.3f} ns from the pin within the target of {args.target:.3f} ns")

    sys.exit(1 if failed else 0)


main()
