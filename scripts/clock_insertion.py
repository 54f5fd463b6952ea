# ----------------------------------------------------------------------------
# clock_insertion.py : clk insertion delay and port register skew
# ----------------------------------------------------------------------------

# Run inside OpenROAD: openroad -python -exit scripts/clock_insertion.py ARGS

import argparse
import fnmatch
import os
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

"""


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--rules", help="extraction rules, for a routed DEF")
    parser.add_argument("--limit", type=float, default=3.5, help="ns")
    parser.add_argument("--target", type=float, default=3.0, help="ns")
    parser.add_argument("--corner", choices=("ss", "tt", "ff"), default="ss",
                        help="corner of the libraries and rules; the limit is judged at ss only")
    args = parser.parse_args()

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    for lib in args.lib:
        tech.readLiberty(lib)
    design = Design(tech)
    design.readDef(args.def_file)

    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {args.sdc}")
    tcl(design, "set_propagated_clock [all_clocks]")
    tcl(design, f"source {args.rc}")
    if args.rules:
        # The extractor keeps its results in the database and the timer never
        # sees them, so they go through a SPEF, with sign-off's cut resistances
        for layer, ohms in CUT_OHMS.items():
            tcl(design, f"[[ord::get_db_tech] findLayer {layer}] setResistance {ohms}")
        tcl(design, "define_process_corner -ext_model_index 0 X")
        tcl(design, f"extract_parasitics -ext_model_file {args.rules}")
        with tempfile.TemporaryDirectory() as folder:
            spef = os.path.join(folder, "clock_insertion.spef")
            tcl(design, f"write_spef {spef}")
            tcl(design, f"read_spef {spef}")
    else:
        # Before routing the estimate goes through a SPEF as well, so that the
        # timer reads the same kind of parasitics in both cases
        with tempfile.TemporaryDirectory() as folder:
            spef = os.path.join(folder, "clock_insertion.spef")
            tcl(design, f"estimate_parasitics -placement -spef_file {spef}")
            tcl(design, f"read_spef {spef}")
    tcl(design, "report_worst_slack -max")
    tcl(design, ARRIVALS)

    # ------------------------------------------------------------------------
    # Arrivals by clock
    # ------------------------------------------------------------------------

    failed = False
    ports = {
        "clk": ["samp_*", "eq_*"],
        "reg_clk": ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"],
    }
    for clock, patterns in ports.items():
        label = " ".join(patterns)
        lines = [line.split() for line in tcl(design, f"clock_pin_arrivals {clock}").splitlines() if line.strip()]
        if len(lines) < 2 or any(len(words) != 4 for words in lines):
            print(f"FAIL {clock}: no register clock pins found, or a line not understood")
            failed = True
            continue
        middle = {words[0]: float(words[2]) for words in lines if words[1] == "register"}
        macros = {words[0]: float(words[2]) for words in lines if words[1] == "macro"}
        late = {words[0]: float(words[3]) for words in lines}
        # Arrivals are midway between early and late, as sign-off takes them,
        # which leaves out the OCV derates; the late figure is given beside.
        # The mean is over registers alone, as sign-off's
        mean = sum(middle.values()) / len(middle)
        insertion = max(list(middle.values()) + list(macros.values()))
        latest_pin = max(list(middle.items()) + list(macros.items()), key=lambda item: item[1])[0]
        late_insertion = max(late.values())
        skew = max(middle.values()) - min(middle.values())

        clock_pin = {pin.rsplit("/", 1)[0]: pin for pin in middle}
        port_pins = [clock_pin[cell] for cell in port_registers(design, patterns) if cell in clock_pin]
        if not port_pins:
            print(f"FAIL {clock}: no port registers found for {label}")
            failed = True
            continue
        offsets = sorted((abs(middle[pin] - mean), pin) for pin in port_pins)
        worst_offset, worst_pin = offsets[-1]

        print(f"{clock}: {len(middle)} register and {len(macros)} macro clock pins")
        print(f"  insertion             {insertion:7.3f} ns at {latest_pin}")
        print(f"  insertion, derated    {late_insertion:7.3f} ns")
        print(f"  mean arrival          {mean:7.3f} ns")
        print(f"  earliest, latest      {min(middle.values()):7.3f} {max(middle.values()):7.3f} ns")
        print(f"  skew                  {skew:7.3f} ns")
        print(f"  port registers        {len(port_pins):7d} ({label})")
        print(f"  port offset from mean {worst_offset:7.3f} ns at {worst_pin}")

        if clock == "clk" and args.corner == "ss":
            if insertion > args.limit:
                print(f"FAIL clk insertion {insertion:.3f} ns exceeds the limit of {args.limit:.3f} ns")
                failed = True
            elif insertion > args.target:
                print(f"pass clk insertion {insertion:.3f} ns within the limit, above the target of {args.target:.3f} ns")
            else:
                print(f"pass clk insertion {insertion:.3f} ns within the target of {args.target:.3f} ns")

    sys.exit(1 if failed else 0)


main()
