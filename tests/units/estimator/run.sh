#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the code and estimator unit testbenches
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/estimator}
seed=${2:-1}
bench=$root/tests/units/estimator

mkdir -p "$work"
python3 "$root/scripts/gen_code_constants.py" --check
python3 "$bench/make_vectors.py" --out "$work/vectors" --seed "$seed"

# Lint of the units, every warning fatal
verilator --lint-only -Wall "$bench/lint.vlt" \
  "$root/rtl/roughy_irc_pkg.sv" "$root/rtl/scrambling_code_pkg.sv" \
  "$root/rtl/scrambling_code.sv" "$root/rtl/channel_estimator.sv" --top-module channel_estimator
for chips in 1 2; do
  for restore in 0 1; do
    verilator --lint-only -Wall -GCHIPS=$chips -GRESTORE=$restore \
      "$root/rtl/scrambling_code_pkg.sv" "$root/rtl/scrambling_code.sv" --top-module scrambling_code
  done
done

for top in code_bench estimator_bench; do
  verilator --binary --timing --timescale 1ns/1ps --assert -j 4 \
    --x-assign unique --x-initial unique -Wno-fatal \
    -Mdir "$work/obj_$top" --top-module $top \
    "$root/rtl/roughy_irc_pkg.sv" "$root/rtl/scrambling_code_pkg.sv" \
    "$root/rtl/scrambling_code.sv" "$root/rtl/channel_estimator.sv" \
    "$bench/$top.sv" > "$work/build_$top.log" 2>&1
  "$work/obj_$top/V$top" +vectors="$work/vectors" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 > "$work/run_$top.log" 2>&1 || true
done

cat "$work/run_code_bench.log" "$work/run_estimator_bench.log" \
  | grep -E "^(ERROR|PASS|FAIL|code chips|handovers|%Error|%Fatal)" | tee "$work/result.log"
test "$(grep -c "^PASS" "$work/result.log")" -eq 2
