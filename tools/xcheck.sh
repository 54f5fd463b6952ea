#!/bin/sh
# ----------------------------------------------------------------------------
# xcheck.sh : four-state reset run in Poppy
# ----------------------------------------------------------------------------

set -eu

if [ $# -lt 2 ]; then
  echo "usage: tools/xcheck.sh BUILD_DIR NETLIST|rtl [+reset_ns=N] [+cycles=N]"
  exit 1
fi
build=$1
design=$2
shift 2

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?}/sky130A/libs.ref
mkdir -p "$build"
files=$build/files.f

# Design and models
if [ "$design" = rtl ]; then
  python3 -c "import json; print(*json.load(open('$root/design.json'))['files'], sep='\n')" | sed "s|^|$root/|" > "$files"
elif [ -f "$design" ]; then
  echo "$design" > "$files"
else
  echo "xcheck: FAIL: no netlist $design"
  exit 1
fi
cat >> "$files" <<EOF
-v $kit/sky130_fd_sc_hd/verilog/primitives.v
-v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
-v $kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
-v $kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
$root/tests/scan/reset_x_tb.sv
EOF

# Spare cell outputs of a netlist, none in the RTL
calls=$build/spare_calls.svh
: > "$calls"
rm -f "$build/spare_errors.txt"
if [ "$design" != rtl ]; then
  awk -v errors="$build/spare_errors.txt" '$2 ~ /^spare_c[0-9]+_/ && $3 ~ /^\(/ && $1 !~ /__conb_1$/ {
    pin = ""
    if ($1 ~ /__dfrtp_1$/) pin = "Q"
    if ($1 ~ /__(mux2_1|xor2_1|buf_1|buf_4)$/) pin = "X"
    if ($1 ~ /__(nand2_1|nor2_1|a21oi_1|inv_1|inv_4)$/) pin = "Y"
    if (pin == "") print "xcheck: FAIL: spare " $2 " of unknown master " $1 > errors
    else printf "  sample_spare(dut.%s.%s, \"%s.%s\");\n", $2, pin, $2, pin
  }' "$design" > "$calls"
  if [ -s "$build/spare_errors.txt" ]; then
    cat "$build/spare_errors.txt"
    exit 1
  fi
fi
spares=$(wc -l < "$calls")
{
  echo "localparam int SPARE_OUTPUTS = $spares;"
  echo
  echo "task automatic sample_spares();"
  cat "$calls"
  echo "endtask"
} > "$build/spare_outputs.svh"

# Four states from X, cells without timing
start=$(date +%s)
status=0
poppy sim -f "$files" --top reset_x_tb --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
  +incdir+"$build" --threads 4 --build-threads 4 "$@" > "$build/run.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))

grep "^x check" "$build/run.log" || true
if [ "$spares" -eq 0 ]; then
  spare_line="^x check: the design holds no spare cells"
else
  spare_line="^x check: $spares spare outputs known"
fi
if [ "$status" -ne 0 ] || ! grep -q "^x check: every output known and idle" "$build/run.log" \
   || ! grep -q "$spare_line" "$build/run.log" \
   || ! grep -q "^x check: SATURATIONS reads 0000 after reset" "$build/run.log"; then
  grep -v "^x check" "$build/run.log" | grep -i -m 10 "error\|fatal" || true
  echo "xcheck: FAIL: $design, exit $status after $seconds s, see $build/run.log"
  exit 1
fi
echo "xcheck: PASS: $design, $seconds s"
