#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : hand-off views read back against the layout
# ----------------------------------------------------------------------------

import argparse
import hashlib
import math
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_table import read_pins  # noqa: E402

CORNERS       = ("ss", "tt", "ff")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER  = "met5"
SUPPLIES      = {"VDD": "POWER", "VSS": "GROUND"}

# sky130 metals in GDS, and the datatypes of drawing, pin and label
GDS_METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING    = 20
PIN        = 16
LABEL      = 5

# The resets are bounded by a maximum delay that ignores clock latency,
# which a model's check arc, counted from the clock pin, cannot carry
RESETS = ("rst_n", "reg_rst_n")

# Largest difference between the model's slack and the routed netlist's, ns
TOLERANCE = 0.010
SIDES     = ("setup rise", "setup fall", "hold rise", "hold fall")

failures = []


def report(passed, message):
    print(("pass " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


def near(a, b, limit=0.0005):
    return abs(a - b) <= limit


def box_key(layer, box):
    return (layer, tuple(round(value, 3) for value in box))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def region(boxes, dbu):
    shapes = db.Region()
    for x1, y1, x2, y2 in boxes:
        shapes.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return shapes.merged()


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_components(def_file):
    # Instance name to master, from the COMPONENTS section
    components = {}
    with open(def_file) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                break
        for line in source:
            if line.startswith("END COMPONENTS"):
                return components
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    raise ValueError(f"no COMPONENTS section in {def_file}")


def supply_only_masters(lef_files):
    # Masters whose pins are all supplies, the fill and tap cells
    masters = set()
    for lef in lef_files:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            uses = re.findall(r"^\s*PIN\s+\S+.*?^\s*USE\s+(\w+)", body, re.S | re.M)
            pins = re.findall(r"^\s*PIN\s+\S+", body, re.M)
            if pins and len(uses) == len(pins) and set(uses) <= {"POWER", "GROUND"}:
                masters.add(name)
    return masters


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def check_lef(lef_file, design, die, def_pins):
    text = lef_file.read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    report(macros == [design], f"LEF holds the one macro {design} (found {macros})")
    report(re.search(r"^\s*CLASS\s+BLOCK\s*;", text, re.M) is not None, "LEF macro is of class BLOCK")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    report(size is not None and near(float(size.group(1)), die[0]) and near(float(size.group(2)), die[1]),
           f"LEF size {size.groups() if size else None} equals the die {die[0]} x {die[1]}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    report(origin is None or (float(origin.group(1)) == 0 and float(origin.group(2)) == 0), "LEF origin at 0 0")
    for net, use in SUPPLIES.items():
        body = re.search(rf"^\s*PIN\s+{net}\s*$(.*?)^\s*END\s+{net}\s*$", text, re.S | re.M)
        report(body is not None and re.search(rf"^\s*USE\s+{use}\s*;", body.group(1), re.M) is not None,
               f"LEF pin {net} is a {use.lower()} pin")

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.pin_property_name = "pin"
    layout.read(str(lef_file), options)
    cell = layout.top_cell()
    dbu = layout.dbu
    pins = []
    obstructions = {}
    outline = None
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        shapes = cell.shapes(index)
        if name == "OUTLINE":
            outline = cell.dbbox_per_layer(index)
        elif name.endswith(".OBS"):
            obstructions[name[:-4]] = db.Region(shapes).merged()
        elif name.endswith(".PIN"):
            for shape in shapes.each():
                box = shape.dbbox()
                pins.append((str(shape.property("pin")), name[:-4], [box.left, box.bottom, box.right, box.top]))
    report(outline is not None and near(outline.width(), die[0]) and near(outline.height(), die[1])
           and near(outline.left, 0) and near(outline.bottom, 0), f"LEF outline {outline} equals the die")

    # Blockages on met1 to met4 over the whole die, none elsewhere
    report(sorted(obstructions) == sorted(SIGNAL_LAYERS),
           f"LEF blockages on {', '.join(sorted(obstructions))}, expected {', '.join(SIGNAL_LAYERS)}")
    die_region = region([(0, 0, die[0], die[1])], dbu)
    for layer, shapes in sorted(obstructions.items()):
        report((die_region ^ shapes).is_empty(), f"LEF blockage on {layer} covers exactly the die")

    # Pins exactly as the routed layout places them
    lef_keys = Counter((name,) + box_key(layer, box) for name, layer, box in pins)
    def_keys = Counter((name,) + box_key(layer, box) for name, _, layer, box in def_pins)
    report(lef_keys == def_keys, f"LEF pin shapes equal the DEF's ({sum(lef_keys.values())} against "
           f"{sum(def_keys.values())}, {len(lef_keys - def_keys)} only in the LEF, {len(def_keys - lef_keys)} only in the DEF)")
    names = {name for name, _, _ in pins}
    report(names == {name for name, _, _, _ in def_pins}, f"LEF has the DEF's {len(names)} pins")

    # Signals on met1 to met4, supplies as met5 straps across the core
    signal_layers = {layer for name, layer, _ in pins if name not in SUPPLIES}
    report(signal_layers <= set(SIGNAL_LAYERS), f"LEF signal pins on {', '.join(sorted(signal_layers))}")
    for net in SUPPLIES:
        straps = [(layer, box) for name, layer, box in pins if name == net]
        report(len(straps) > 0 and all(layer == SUPPLY_LAYER and box[2] - box[0] >= 0.99 * die[0] for layer, box in straps),
               f"LEF pin {net} is {len(straps)} {SUPPLY_LAYER} straps across the die")
    return pins, dbu


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def check_gds(gds_file, source_gds, design, die, lef_pins, def_pins):
    report(sha256(gds_file) == sha256(source_gds), f"GDS is a copy of {source_gds}")
    layout = db.Layout()
    layout.read(str(gds_file))
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [design], f"GDS top cell {tops}, expected {design}")
    top = layout.top_cell()
    dbu = layout.dbu
    bbox = top.dbbox()
    report(near(bbox.left, 0) and near(bbox.bottom, 0) and near(bbox.right, die[0]) and near(bbox.top, die[1]),
           f"GDS bounding box {bbox} equals the die")

    def shapes(metal, datatype):
        index = layout.find_layer(GDS_METALS[metal], datatype)
        return top.shapes(index) if index is not None else None

    for metal in GDS_METALS:
        expected = region([box for _, layer, box in lef_pins if layer == metal], dbu)
        pins = shapes(metal, PIN)
        found = db.Region(pins).merged() if pins is not None else db.Region()
        if expected.is_empty() and found.is_empty():
            continue
        report((expected ^ found).is_empty(), f"GDS {metal} pin shapes equal the LEF's ({found.count()} shapes)")
        drawing = shapes(metal, DRAWING)
        drawn = db.Region(drawing) if drawing is not None else db.Region()
        report((found - drawn).is_empty(), f"GDS {metal} pin shapes are drawn metal too")

    # The met5 drawing holds the supply straps and nothing else
    straps = region([box for _, layer, box in lef_pins if layer == SUPPLY_LAYER], dbu)
    drawing = shapes(SUPPLY_LAYER, DRAWING)
    drawn = db.Region(drawing).merged() if drawing is not None else db.Region()
    report(not straps.is_empty() and (straps ^ drawn).is_empty(),
           f"GDS {SUPPLY_LAYER} metal is exactly the supply pin straps")

    # One label a pin, inside a shape of that pin on the label's layer
    boxes = {}
    for name, layer, box in lef_pins:
        boxes.setdefault((name, layer), []).append(box)
    labelled = Counter()
    misplaced = []
    for metal in GDS_METALS:
        labels = shapes(metal, LABEL)
        if labels is None:
            continue
        for shape in labels.each():
            if not shape.is_text():
                continue
            name = shape.text_string
            point = shape.text_dpos
            labelled[name] += 1
            inside = any(x1 <= point.x <= x2 and y1 <= point.y <= y2 for x1, y1, x2, y2 in boxes.get((name, metal), []))
            if not inside:
                misplaced.append(name)
    expected = {name for name, _, _, _ in def_pins}
    report(set(labelled) == expected and all(count == 1 for count in labelled.values()),
           f"GDS has one label for each of the {len(expected)} pins ({sum(labelled.values())} labels)")
    report(not misplaced, f"GDS labels lie on their pins ({len(misplaced)} misplaced: {misplaced[:5]})")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def read_netlist(path, design):
    # Ports with their declarations, and instances with master and the text
    # of their connections
    ports = []
    declarations = []
    instances = {}
    module = None
    current = None
    with open(path) as source:
        for line in source:
            if current:
                instances[current][1].append(line)
                if line.rstrip().endswith(");"):
                    current = None
                continue
            if module is None:
                match = re.match(r"\s*module\s+(\S+)\s*\(", line)
                if match:
                    module = match.group(1)
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+?)\s*;", line)
            if declaration:
                ports.append(declaration.group(3))
                declarations.append((declaration.group(1), (declaration.group(2) or "").strip(), declaration.group(3)))
                continue
            instance = re.match(r" (\S+) (\\\S+ |\S+)\s*\((.*)$", line)
            if instance and instance.group(1) not in KEYWORDS:
                name = instance.group(2).strip().lstrip("\\")
                instances[name] = (instance.group(1), [instance.group(3)])
                if not line.rstrip().endswith(");"):
                    current = name
    if module != design:
        raise ValueError(f"{path} defines module {module}, expected {design}")
    return ports, declarations, instances


def check_netlists(plain_file, power_file, design, def_file, def_pins, lef_files):
    plain_ports, declarations, plain = read_netlist(plain_file, design)
    power_ports, _, power = read_netlist(power_file, design)
    pin_names = {name for name, _, _, _ in def_pins}
    signal_names = pin_names - set(SUPPLIES)
    plain_bits = bits(declarations)
    report(set(plain_bits) == signal_names, f"netlist ports are the DEF's {len(signal_names)} signal pins")
    report(set(power_ports) == set(plain_ports) | set(SUPPLIES), "netlist with supplies adds the ports VDD and VSS")

    masters = {name: master for name, (master, _) in plain.items()}
    report(masters == {name: master for name, (master, _) in power.items()},
           f"both netlists hold the same {len(masters)} instances")

    components = read_components(def_file)
    physical = supply_only_masters(lef_files)
    missing = [name for name, master in masters.items() if components.get(name) != master]
    report(not missing, f"every netlist instance stands in the layout with its master ({len(missing)} do not: {missing[:3]})")
    dropped = Counter(master for name, master in components.items() if name not in masters)
    report(set(dropped) <= physical,
           f"the layout's cells left out are fill and tap cells alone ({', '.join(f'{m} {n}' for m, n in sorted(dropped.items()))})")
    report(not any(master in physical for master in masters.values()), "no fill or tap cell in the netlists")

    unpowered = [name for name, (_, text) in power.items()
                 if "(VDD)" not in "".join(text) or "(VSS)" not in "".join(text)]
    report(not unpowered, f"every instance of the netlist with supplies joins VDD and VSS ({len(unpowered)} do not: {unpowered[:3]})")
    return declarations


def bits(declarations):
    names = []
    for _, width, name in declarations:
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            names += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            names.append(name)
    return names


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def check_constraints(views, constraints, modes):
    for mode in modes:
        copy = views / f"{mode}.sdc"
        report(copy.read_bytes() == (constraints / f"{mode}.sdc").read_bytes(), f"{copy.name} equals the committed constraints")
    committed = (constraints / "func.sdc").read_text().splitlines(keepends=True)
    model = (views / "run" / "func_model.sdc").read_text()
    expected = "".join(line for line in committed if "set_driving_cell" not in line)
    report(model == expected and len(committed) > len(expected.splitlines()),
           "model constraints are func.sdc without its set_driving_cell lines")
    return model


# ----------------------------------------------------------------------------
# Timing models and parasitics
# ----------------------------------------------------------------------------

ROUTED = r"""
sta::set_thread_count %THREADS%
foreach lib {%LIBS%} {
  read_liberty $lib
}
read_verilog %NETLIST%
link_design %DESIGN%

# Port delays from the clock pin, as the model's arcs count them
set ::clock_tree_built 0
read_sdc %SDC%
set_propagated_clock [all_clocks]
read_spef %SPEF%

# Drivers that the SPEF leaves out, and those of them with a load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts "unannotated $unannotated loaded [llength $loaded] [lrange $loaded 0 4]"

foreach port [get_ports *] {
  puts "slack [get_full_name $port] [get_property $port slack_max_rise] [get_property $port slack_max_fall]\
    [get_property $port slack_min_rise] [get_property $port slack_min_fall]"
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts "clock [get_full_name $source]"
  }
}
"""

MODEL = r"""
read_liberty %LIB%
read_verilog %WRAPPER%
link_design views_top

set ::clock_tree_built 0
read_sdc %SDC%

# The model's checks carry the derates already and its delay arcs do not
unset_timing_derate
set_timing_derate -early %EARLY% -cell_delay [get_lib_cells */%DESIGN%]
set_timing_derate -late  %LATE% -cell_delay [get_lib_cells */%DESIGN%]
set_propagated_clock [all_clocks]

foreach port [get_ports *] {
  puts "slack [get_full_name $port] [get_property $port slack_max_rise] [get_property $port slack_max_fall]\
    [get_property $port slack_min_rise] [get_property $port slack_min_fall]"
}
"""


def run_sta(script, folder, name):
    path = folder / f"{name}.tcl"
    path.write_text(script)
    result = subprocess.run(["sta", "-no_init", "-exit", str(path)], capture_output=True, text=True)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or re.search(r"^Error", result.stdout + result.stderr, re.M):
        raise RuntimeError(f"sta failed on {name}: {(result.stdout + result.stderr)[-600:]}")
    slacks = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] == "slack":
            if len(words) != 6:
                raise RuntimeError(f"line not understood in {name}: {line}")
            slacks[words[1]] = tuple(math.inf if value == "INF" else float(value) for value in words[2:])
    if not slacks:
        raise RuntimeError(f"no port slack in {name}")
    return slacks, result.stdout


def liberty_header(path, key):
    match = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", Path(path).read_text(errors="replace")[:200000], re.M)
    return float(match.group(1)) if match else None


def cell_derates(sdc):
    # The global cell derates of the constraints, which the model's delay
    # arcs leave out
    early = re.search(r"^set_timing_derate\s+-early\s+(\S+)\s+-cell_delay\s*$", sdc, re.M)
    late = re.search(r"^set_timing_derate\s+-late\s+(\S+)\s+-cell_delay\s*$", sdc, re.M)
    if not early or not late:
        raise ValueError("no global cell derates in the model constraints")
    return early.group(1), late.group(1)


def check_timing(views, design, corner, libs, declarations, model_sdc, threads, folder):
    lib_file = views / f"{design}_{corner}.lib"
    spef_file = views / f"{design}_{corner}.spef"
    text = lib_file.read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    report(library is not None and library.group(1) == f"{design}_{corner}" and cells == [design],
           f"{lib_file.name}: library {library.group(1) if library else None}, cells {cells}")
    for key in ("nom_voltage", "nom_temperature"):
        model_value, cell_value = liberty_header(lib_file, key), liberty_header(libs[0], key)
        report(model_value is not None and model_value == cell_value,
               f"{lib_file.name}: {key} {model_value} is that of {Path(libs[0]).name} ({cell_value})")
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    ports = set(bits(declarations))
    report(pins == ports, f"{lib_file.name}: pins are the netlist's {len(ports)} ports")
    tree = {kind: re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;.*?values\s*\(\s*\"([-\d.]+)", text, re.S)
            for kind in ("min", "max")}
    report(all(tree.values()), f"{lib_file.name}: clk tree path, min {tree['min'].group(1) if tree['min'] else None} "
           f"and max {tree['max'].group(1) if tree['max'] else None} ns at the least slew")

    header = spef_file.read_text(errors="replace")[:4000] if spef_file.stat().st_size else ""
    report(re.search(rf'^\*DESIGN\s+"{design}"', header, re.M) is not None, f"{spef_file.name} is a SPEF of {design}")

    early, late = cell_derates(model_sdc)
    routed, output = run_sta(ROUTED.replace("%THREADS%", str(threads)).replace("%LIBS%", " ".join(libs))
                             .replace("%NETLIST%", str(views / f"{design}.v")).replace("%DESIGN%", design)
                             .replace("%SDC%", str(views / "run" / "func_model.sdc")).replace("%SPEF%", str(spef_file)),
                             folder, f"routed_{corner}")
    clocks = set(re.findall(r"^clock (\S+)$", output, re.M))
    annotation = re.search(r"^unannotated (\d+) loaded (\d+)(.*)$", output, re.M)
    report(annotation is not None and annotation.group(2) == "0",
           f"{spef_file.name} annotates every driven net of the netlist ({annotation.group(1) if annotation else '?'} "
           f"drivers left out, {annotation.group(2) if annotation else '?'} of them with a load {annotation.group(3).strip() if annotation else ''})")
    model, _ = run_sta(MODEL.replace("%LIB%", str(lib_file)).replace("%WRAPPER%", str(folder / "wrapper.v"))
                       .replace("%SDC%", str(views / "run" / "func_model.sdc")).replace("%DESIGN%", design)
                       .replace("%EARLY%", early).replace("%LATE%", late), folder, f"model_{corner}")

    # Port by port, setup and hold, the model against the routed netlist
    compared = 0
    worst = (0.0, "none")
    wrong = []
    for port in sorted(ports):
        if port not in routed or port not in model:
            wrong.append(f"{port} missing")
            continue
        if port in RESETS:
            print(f"note {corner} {port}: reset bound not compared, routed {min(routed[port][:2]):.3f} ns, "
                  f"model {min(model[port][:2]):.3f} ns")
            continue
        if port in clocks:
            continue
        for side, routed_slack, model_slack in zip(SIDES, routed[port], model[port]):
            if math.isinf(routed_slack) and math.isinf(model_slack):
                continue
            compared += 1
            difference = abs(routed_slack - model_slack) if not (math.isinf(routed_slack) or math.isinf(model_slack)) else math.inf
            if difference > worst[0]:
                worst = (difference, f"{port} {side}")
            if difference > TOLERANCE:
                wrong.append(f"{port} {side} routed {routed_slack:.3f} model {model_slack:.3f}")
    report(bool(clocks) and clocks <= ports, f"{corner}: clocks from {', '.join(sorted(clocks))}, not compared, since their pins carry the inner slack")
    report(compared > 0 and not wrong,
           f"{lib_file.name} against the routed netlist and {spef_file.name}: {compared} port checks, largest "
           f"difference {worst[0]:.4f} ns ({worst[1]}), limit {TOLERANCE} ns" + (f"; {wrong[:4]}" if wrong else ""))


def spef_capacitance(path):
    # Total net capacitance in pF, from the *D_NET lines
    scale = None
    total = 0.0
    nets = 0
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if scale is None or not nets:
        raise ValueError(f"{path} has no *C_UNIT or no nets")
    return total * scale


def write_wrapper(path, design, declarations):
    names = [name for _, _, name in declarations]
    lines = [f"module views_top ({', '.join(names)});"]
    lines += [f"  {direction} {width} {name};".replace("  ;", ";") for direction, width, name in declarations]
    lines.append(f"  {design} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--layout", required=True, help="folder of the routed DEF and GDS")
    parser.add_argument("--design", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--lib-{corner}", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    views = Path(args.views)
    layout = Path(args.layout)
    design = args.design
    def_file = layout / f"{design}.def"
    sessions = views / "run" / "check"
    state = {}

    def layout_pins():
        state["die"], state["pins"] = read_pins(def_file)
        print(f"note die {state['die'][0]} x {state['die'][1]} um, {len({pin[0] for pin in state['pins']})} pins in {def_file}")

    def lef():
        state["lef_pins"], _ = check_lef(views / f"{design}.lef", design, state["die"], state["pins"])

    def gds():
        check_gds(views / f"{design}.gds", layout / f"{design}.gds", design, state["die"], state["lef_pins"], state["pins"])

    def netlists():
        state["declarations"] = check_netlists(views / f"{design}.v", views / f"{design}_pg.v", design, def_file,
                                               state["pins"], args.cell_lef)
        sessions.mkdir(parents=True, exist_ok=True)
        write_wrapper(sessions / "wrapper.v", design, state["declarations"])

    def constraints():
        state["model_sdc"] = check_constraints(views, Path(args.constraints), args.modes)

    def parasitics():
        totals = [spef_capacitance(views / f"{design}_{corner}.spef") for corner in CORNERS]
        report(totals[0] > totals[1] > totals[2],
               "wire capacitance falls from ss to ff: " + ", ".join(f"{c} {t:.1f} pF" for c, t in zip(CORNERS, totals)))

    def timing(corner):
        return lambda: check_timing(views, design, corner, getattr(args, f"lib_{corner}"), state["declarations"],
                                    state["model_sdc"], args.threads, sessions)

    steps = [("layout pins", layout_pins), ("LEF", lef), ("GDS", gds), ("netlists", netlists),
             ("constraints", constraints), ("parasitics", parasitics)]
    steps += [(f"timing at {corner}", timing(corner)) for corner in CORNERS]
    for name, step in steps:
        try:
            step()
        except (Exception, SystemExit) as error:
            report(False, f"{name} could not be checked: {type(error).__name__}: {error}")
            if name == "layout pins":
                break

    if failures:
        print(f"views: {len(failures)} checks failed in {views}")
        sys.exit(1)
    print(f"views: every check passed in {views}")


main()
