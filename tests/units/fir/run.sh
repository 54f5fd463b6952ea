#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the buffer and FIR unit testbench
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/fir}
seed=${2:-1}
weight_latency=${3:-3}
sram=${PDK_ROOT:?PDK_ROOT must be set}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

mkdir -p "$work"
python3 "$root/tests/units/fir/make_vectors.py" --out "$work/vectors" --seed "$seed"

# The kit's memory model is not ours to lint
cat > "$work/sram.vlt" <<EOF
\`verilator_config
lint_off -file "$sram"
EOF

# Lint of the units, every warning fatal
verilator --lint-only -Wall --timing "$work/sram.vlt" "$root/tests/units/fir/lint.vlt" \
  "$root/rtl/roughy_irc_pkg.sv" "$sram" \
  "$root/tests/units/clock_gate_cell.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/buffer_ram.sv" "$root/rtl/sample_buffer.sv" "$root/rtl/equalizer_fir.sv" \
  --top-module sample_buffer
verilator --lint-only -Wall "$root/tests/units/fir/lint.vlt" \
  "$root/rtl/roughy_irc_pkg.sv" "$root/rtl/equalizer_fir.sv" --top-module equalizer_fir

verilator --binary --timing --timescale 1ns/1ps --assert -j 4 \
  --x-assign unique --x-initial unique -Wno-fatal \
  -Mdir "$work/obj_bench" --top-module fir_bench -GWEIGHT_LATENCY="$weight_latency" \
  "$work/sram.vlt" \
  "$root/rtl/roughy_irc_pkg.sv" "$sram" \
  "$root/tests/units/clock_gate_cell.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/buffer_ram.sv" "$root/rtl/sample_buffer.sv" "$root/rtl/equalizer_fir.sv" \
  "$root/tests/units/fir/fir_bench.sv" > "$work/build.log" 2>&1

# The memory model reports every access, so only the bench's own lines are kept
"$work/obj_bench/Vfir_bench" +vectors="$work/vectors" +verilator+seed+"$seed" \
  +verilator+rand+reset+2 > "$work/run.log" 2>&1 || true
grep -E "^(ERROR|PASS|FAIL|outputs|%Error|%Fatal)" "$work/run.log" | tee "$work/result.log"
grep -q "^PASS" "$work/result.log"
