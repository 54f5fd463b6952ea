#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py : outline, macros, region and pins of roughy_irc
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets and grids (um)
# ----------------------------------------------------------------------------

UTILIZATION    = 0.46
ASPECT         = 1.5
SITE_W         = 0.46
ROW_H          = 2.72
MFG_GRID       = 0.005
MET2_PITCH     = 0.46
MET2_OFFSET    = 0.23
MET3_PITCH     = 0.68
MET3_OFFSET    = 0.34

# Taps every 28 um along each row, one site wide
TAP_PITCH      = 28.0
TAP_MARGIN     = 1.10

# ----------------------------------------------------------------------------
# Floorplan sizes (um)
# ----------------------------------------------------------------------------

CORE_MARGIN_X  = 24 * SITE_W
CORE_MARGIN_Y  = 4 * ROW_H
RING_GAP       = 80.0
SOLVER_GAP     = 60.0
WEST_BAND      = 180.0
SOUTH_SHARE    = 0.25
MACRO_TOP_GRID = 6.9
MACRO_TOP_LIFT = 0.8
OUTPUT_BOX     = 150.0

# Plan estimate of the standard cells, used until a netlist is given; the
# outline is fixed at RTL freeze by giving the measured area as --cell-area
PLAN_CELL_AREA = 460000.0

RING_SRAM      = "sky130_sram_2kbyte_1rw1r_32x512_8"
SOLVER_SRAM    = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

WEST_PINS  = ["samp_data[*]", "samp_valid", "samp_slot"]
OUTPUT_PINS = ["eq_valid", "eq_slot", "eq_i[*]", "eq_q[*]"]
REG_PINS   = ["reg_clk", "reg_rst_n", "reg_req", "reg_write", "reg_addr[*]",
              "reg_wdata[*]", "reg_ack", "reg_rdata[*]"]
CLOCK_PINS = ["rst_n", "clk"]
SCAN_PINS  = ["scan_mode", "scan_en", "scan_in[*]", "scan_out[*]"]

WEST_PITCH  = 8 * MET3_PITCH
SOUTH_PITCH = 10 * MET2_PITCH
SCAN_PITCH  = 40 * MET2_PITCH

# Output bus on the north edge where revision B placed it, eq_valid first
NORTH_START = 2859.130
NORTH_PITCH = 10 * MET2_PITCH


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def scan_master(master):
    return re.sub(r"__(e?df)", r"__s\1", master)


def netlist_area(netlist, sizes):
    # Area of the standard cells once every register is a scan register
    text = Path(netlist).read_text()
    area = 0.0
    cells = 0
    for master in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S", text, re.M):
        if re.search(r"__e?df", master):
            master = scan_master(master)
        width, height = sizes[master]
        area += width * height
        cells += 1
    if not cells:
        sys.exit(f"floorplan: no standard cells in {netlist}")
    return area, cells


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--cell-area", type=float)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    ring_w, ring_h = sizes[RING_SRAM]
    solver_w, solver_h = sizes[SOLVER_SRAM]
    tap_w, tap_h = sizes["sky130_fd_sc_hd__tapvpwrvgnd_1"]

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------

    if args.cell_area:
        cell_area, cells = args.cell_area, 0
    elif args.netlist:
        cell_area, cells = netlist_area(args.netlist, sizes)
    else:
        cell_area, cells = PLAN_CELL_AREA, 0

    macro_area = 6 * ring_w * ring_h + 2 * solver_w * solver_h
    tap_density = tap_w * tap_h / (TAP_PITCH * ROW_H) * TAP_MARGIN
    core_area = (cell_area + macro_area) / UTILIZATION
    for _ in range(20):
        tap_area = tap_density * (core_area - macro_area)
        core_area = (cell_area + tap_area + macro_area) / UTILIZATION

    core_w = snap(math.sqrt(core_area * ASPECT), SITE_W)
    core_h = snap(core_w / ASPECT, ROW_H)

    # The outline frozen with revision B's, whatever the netlist's area
    if args.die:
        core_w = round(args.die[0] - 2 * CORE_MARGIN_X, 3)
        core_h = round(args.die[1] - 2 * CORE_MARGIN_Y, 3)
    die_w = round(core_w + 2 * CORE_MARGIN_X, 3)
    die_h = round(core_h + 2 * CORE_MARGIN_Y, 3)
    x0, y0 = CORE_MARGIN_X, CORE_MARGIN_Y

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------

    ring_row_w = 3 * ring_w + 2 * RING_GAP
    ring_end = WEST_BAND + ring_row_w
    solver_x = core_w - solver_w
    if solver_x - ring_end < RING_GAP:
        sys.exit(f"floorplan: core {core_w:.1f} um too narrow for the macro rows")

    spare_h = core_h - 2 * ring_h
    south_band = snap(SOUTH_SHARE * spare_h, ROW_H)
    north_band = south_band

    def lift(bottom, height):
        # Top edge 0.8 um above a 6.9 um line, which routed past SRAM pins
        top = snap_down(y0 + bottom + height, MACRO_TOP_GRID) + MACRO_TOP_LIFT
        return round(snap(top - height, MFG_GRID), 3)

    south_y = lift(south_band, ring_h)
    north_y = lift(core_h - north_band - ring_h, ring_h)
    macros = []
    for column in range(3):
        x = round(x0 + snap(WEST_BAND + column * (ring_w + RING_GAP), SITE_W), 3)
        macros.append(("u_buffer", 2 * column, x, south_y, "R0"))
        macros.append(("u_buffer", 2 * column + 1, x, north_y, "MX"))
    solver_lo = lift(south_band, solver_h)
    solver_hi = lift(south_band + solver_h + SOLVER_GAP, solver_h)
    solver_left = round(x0 + solver_x, 3)
    macros.append(("u_solver", 0, solver_left, solver_lo, "R0"))
    macros.append(("u_solver", 1, solver_left, solver_hi, "R0"))

    # ------------------------------------------------------------------------
    # Channel mouths
    # ------------------------------------------------------------------------

    soft = []
    for column in range(2):
        left = x0 + snap(WEST_BAND + column * (ring_w + RING_GAP), SITE_W) + ring_w + args.keepout
        right = left + RING_GAP - 2 * args.keepout
        soft.append((left, south_y, right, south_y + ring_h))
        soft.append((left, north_y, right, north_y + ring_h))
    soft.append((solver_left, solver_lo + solver_h + args.keepout, solver_left + solver_w, solver_hi - args.keepout))

    # ------------------------------------------------------------------------
    # Output register region
    # ------------------------------------------------------------------------

    # At the north-east corner, under the output pins
    output_box = (x0 + core_w - OUTPUT_BOX, y0 + core_h - OUTPUT_BOX, x0 + core_w, y0 + core_h)

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    west_start = snap(y0 + core_h / 2 + 17 * WEST_PITCH, MET3_PITCH, MET3_OFFSET)
    reg_start = snap(x0 + WEST_BAND + 60.0, MET2_PITCH, MET2_OFFSET)
    clock_start = snap(die_w / 2 - SOUTH_PITCH, MET2_PITCH, MET2_OFFSET)
    scan_start = snap(die_w / 2 + 40.0, MET2_PITCH, MET2_OFFSET)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    utilization = (cell_area + tap_density * (core_w * core_h - macro_area) + macro_area) / (core_w * core_h)
    (out / "outline.mk").write_text(
        f"export DIE_AREA  = 0 0 {die_w:.3f} {die_h:.3f}\n"
        f"export CORE_AREA = {x0:.3f} {y0:.3f} {x0 + core_w:.3f} {y0 + core_h:.3f}\n"
        f"# cells {cells}, cell area {cell_area:.0f} um2, utilization {100 * utilization:.1f}%\n")

    lines = ["# pins"]
    lines.append(f"place_edge west  met3 {west_start:.3f} {-WEST_PITCH:.3f} {{{tcl_list(WEST_PINS)}}}")
    lines.append(f"place_edge north met2 {NORTH_START:.3f} {NORTH_PITCH:.3f} {{{tcl_list(OUTPUT_PINS)}}}")
    lines.append(f"place_edge south met2 {reg_start:.3f} {SOUTH_PITCH:.3f} {{{tcl_list(REG_PINS)}}}")
    lines.append(f"place_edge south met2 {clock_start:.3f} {SOUTH_PITCH:.3f} {{{tcl_list(CLOCK_PINS)}}}")
    lines.append(f"place_edge south met2 {scan_start:.3f} {SCAN_PITCH:.3f} {{{tcl_list(SCAN_PINS)}}}")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# macros"]
    for unit, index, x, y, orient in macros:
        lines.append(f"place_sram {unit:<8} {index} {x:9.3f} {y:9.3f} {orient}")
    lines.append("")
    lines.append("# channel mouths")
    for box in soft:
        lines.append("create_blockage -soft -region {" + " ".join(f"{v:.3f}" for v in box) + "}")
    lines.append("")
    lines.append("# output registers")
    corners = " ".join(f"{v:.3f}" for v in output_box)
    lines.append(f"place_region output {{{corners}}} {{{tcl_list(OUTPUT_PINS)}}}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    print(f"floorplan: core {core_w:.2f} x {core_h:.2f} um, die {die_w:.2f} x {die_h:.2f} um, "
          f"cells {cells}, cell area {cell_area:.0f} um2, estimated utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
