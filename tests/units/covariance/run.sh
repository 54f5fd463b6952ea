#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the covariance pass unit testbench
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/covariance}
seed=${2:-1}
here=$root/tests/units/covariance
sram=${PDK_ROOT:?PDK_ROOT must be set}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

mkdir -p "$work"

# The kit's memory model is not ours to lint
cat > "$work/sram.vlt" <<END
\`verilator_config
lint_off -file "$sram"
END

# Lint of the units, every warning fatal
for lanes in 6 8 12; do
  verilator --lint-only -Wall -GLANES=$lanes "$here/lint.vlt" \
    "$root/rtl/roughy_irc_pkg.sv" "$root/rtl/scrambling_code_pkg.sv" \
    "$root/rtl/scrambling_code.sv" "$root/rtl/residual_window.sv" \
    --top-module residual_window
  verilator --lint-only -Wall -GLANES=$lanes "$here/lint.vlt" \
    "$root/rtl/roughy_irc_pkg.sv" "$root/tests/units/clock_gate_cell.sv" "$root/rtl/clock_gate.sv" \
    "$root/rtl/covariance_bank.sv" --top-module covariance_bank
  verilator --lint-only -Wall -GLANES=$lanes "$here/lint.vlt" \
    "$root/rtl/roughy_irc_pkg.sv" "$root/rtl/covariance_lane.sv" --top-module covariance_lane
done

# Bench at each lane count
status=0
for lanes in 6 8 12; do
  python3 "$here/make_vectors.py" --out "$work/vectors_$lanes" --seed "$seed" --lanes $lanes
  verilator --binary --timing --timescale 1ns/1ps --assert -j 4 \
    --x-assign unique --x-initial unique -Wno-fatal -GLANES=$lanes \
    -Mdir "$work/obj_bench_$lanes" --top-module covariance_bench \
    "$work/sram.vlt" \
    "$root/rtl/roughy_irc_pkg.sv" "$root/rtl/scrambling_code_pkg.sv" "$sram" \
    "$root/rtl/buffer_ram.sv" "$root/rtl/sample_buffer.sv" "$root/rtl/scrambling_code.sv" \
    "$root/tests/units/clock_gate_cell.sv" "$root/rtl/clock_gate.sv" \
    "$root/rtl/residual_window.sv" "$root/rtl/covariance_lane.sv" "$root/rtl/covariance_bank.sv" \
    "$here/covariance_bench.sv" > "$work/build_$lanes.log" 2>&1

  # The memory model reports every access, so only the bench's own lines are kept
  "$work/obj_bench_$lanes/Vcovariance_bench" +vectors="$work/vectors_$lanes" \
    +verilator+seed+"$seed" +verilator+rand+reset+2 > "$work/run_$lanes.log" 2>&1 || true
  grep -E "^(ERROR|PASS|FAIL|slot|%Error|%Fatal)" "$work/run_$lanes.log" | tee "$work/result_$lanes.log"
  grep -q "^PASS" "$work/result_$lanes.log" || status=1
done
exit $status
