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

# Four states from X, cells without timing
start=$(date +%s)
status=0
poppy sim -f "$files" --top reset_x_tb --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
  --threads 4 --build-threads 4 "$@" > "$build/run.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))

grep "^x check" "$build/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^x check: every output known and idle" "$build/run.log"; then
  grep -v "^x check" "$build/run.log" | grep -i -m 10 "error\|fatal" || true
  echo "xcheck: FAIL: $design, exit $status after $seconds s, see $build/run.log"
  exit 1
fi
echo "xcheck: PASS: $design, $seconds s"
