#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence.sh : eqcheck of the placed netlist against the RTL
# ----------------------------------------------------------------------------

set -euo pipefail

build=$(realpath "$1")
project=$(pwd)
design=roughy_irc
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
views=$(realpath "$build/views")

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below
work=$(realpath "$build")/equivalence
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# scan_out is tied low in the RTL and carries the chains in the netlist, so
# it leaves both designs
mapfile -t rtl < <(python3 -c "import json; print(*json.load(open('$project/design.json'))['files'], sep='\n')")
gatesyn ref --top $design \
  --lib "$cells" \
  --lib "$views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
  --lib "$views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
  --remove-port scan_out \
  --findings in/findings.txt \
  -o in/ref.v "${rtl[@]/#/$project/}" > ref.log 2>&1 || { tail -20 ref.log; exit 5; }

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------

cat > write_netlist.tcl <<EOF
read_db $(realpath "$build/place/$design.odb")
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} in/placed.v
EOF
laypnr -exit -no_init write_netlist.tcl > netlist.log 2>&1 || { tail -20 netlist.log; exit 5; }

# The scan outputs become plain wires of the copy
python3 - in/placed.v in/net.v <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r"(module roughy_irc\s*\([^;]*?),\s*scan_out\b", r"\1", text, count=1, flags=re.S)
text, outputs = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit("equivalence: scan_out not found in the placed netlist")
open(sys.argv[2], "w").write(text)
EOF

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Two clocks, so the pulse rule is off and crossings are unchecked here; the
# reference has reads past array ends, which its findings give as x
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: ['$cells', '$views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib', '$views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: 1800
threads: 8
EOF
cp -r "$(realpath "$build/synth/stages")" in/stages

start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
echo "equivalence: eqcheck exit $status after $(( $(date +%s) - start )) s, log in $work/eqcheck.log"
tail -5 eqcheck.log
exit $status
