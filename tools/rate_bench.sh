#!/bin/sh
# ----------------------------------------------------------------------------
# rate_bench.sh : rate bench cases in Poppy
# ----------------------------------------------------------------------------

set -eu

if [ $# -lt 1 ]; then
  echo "usage: tools/rate_bench.sh BUILD_DIR [CASES_DIR [CASE...]]"
  exit 1
fi
build=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cases=${2:-$root/tests/cases}
[ $# -ge 2 ] && shift 2 || shift $#
kit=${PDK_ROOT:?}/sky130A/libs.ref
mkdir -p "$build"

if ! command -v poppy > /dev/null; then
  echo "rate bench: FAIL: poppy is not on PATH"
  exit 1
fi

# Design, kit models and bench
files=$build/files.f
python3 -c "import json; print(*json.load(open('$root/design.json'))['files'], sep='\n')" |
  sed "s|^|$root/|" > "$files"
cat >> "$files" <<LIST
-v $kit/sky130_fd_sc_hd/verilog/primitives.v
-v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
-v $kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
-v $kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
$root/tb/register_agent.sv
$root/tb/rate_bench.sv
LIST

# Every rate case unless some are named
if [ $# -eq 0 ]; then
  set -- $(cd "$cases" && ls -d rate24_* rate_alternate_* 2> /dev/null || true)
fi
if [ $# -eq 0 ]; then
  echo "rate bench: FAIL: no rate24_* or rate_alternate_* case in $cases"
  exit 1
fi

# One run a case, four threads each, one after the other. The kit's SRAM
# models print every access, so those lines are left out of the logs.
start=$(date +%s)
passed=0
failed=0
for name in "$@"; do
  log=$build/$name.log
  figures=
  [ "$name" = rate24_workload ] && figures=+figures
  spacing=+spacing=24
  case $name in rate_alternate_*) spacing=+spacing=alternate ;; esac
  began=$(date +%s)
  { status=0
    cd "$root"
    timeout 600 poppy sim -f "$files" --top rate_bench --seed 1 --timescale 1ns/1ps \
      -nospecify -DFUNCTIONAL -DUNIT_DELAY= --threads 4 --build-threads 4 \
      +cases="$cases" +case="$name" $spacing $figures 2>&1 || status=$?
    echo "exit status $status"
  } | grep -v -e " Reading rate_bench\." -e " Writing rate_bench\." > "$log" || true
  verdict=$(grep "^RATE BENCH" "$log" | tail -1 || true)
  echo "$name: ${verdict:-no verdict}, $(tail -1 "$log"), $(($(date +%s) - began)) s"
  if [ "$verdict" = "RATE BENCH PASS" ] && tail -1 "$log" | grep -q "^exit status 0$"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 5 -e "^ERROR" -e "error" "$log" || true
  fi
  grep "^FIGURE" "$log" || true
done
seconds=$(($(date +%s) - start))

if [ "$failed" -ne 0 ]; then
  echo "rate bench: FAIL: $passed of $# cases passed, $seconds s, logs in $build"
  exit 1
fi
echo "rate bench: PASS: $passed cases, $seconds s, logs in $build"
