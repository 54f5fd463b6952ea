#!/bin/sh
# ----------------------------------------------------------------------------
# clock_gate_check.sh : testbench with the clock gate checks beside it
# ----------------------------------------------------------------------------

set -eu

if [ $# -lt 1 ]; then
  echo "usage: scripts/clock_gate_check.sh BUILD_DIR [RTL_DIR]"
  exit 1
fi
build=$1
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${2:-$root/rtl}
kit=${PDK_ROOT:?}/sky130A/libs.ref
mkdir -p "$build"

# Design from RTL_DIR, kit models, bench and checks
files=$build/files.f
python3 -c "import json; print(*json.load(open('$root/design.json'))['files'], sep='\n')" |
  sed "s|^rtl/|$rtl/|" > "$files"
cat >> "$files" <<LIST
$kit/sky130_fd_sc_hd/verilog/primitives.v
$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
$root/tb/register_agent.sv
$root/tb/roughy_irc_tb.sv
$root/tb/clock_gate_check.sv
$root/tb/clock_gate_top.sv
LIST

# Build
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -DFUNCTIONAL -DUNIT_DELAY= --top-module clock_gate_top --Mdir "$build/obj" -o bench \
       --x-initial unique --x-assign unique -j 4 -I"$root/tb" -f "$files" > "$build/build.log" 2>&1; then
  grep -m 10 "%Error" "$build/build.log" || tail -20 "$build/build.log"
  echo "clock gate check: FAIL: the testbench does not build, see $build/build.log"
  exit 1
fi

# Every run of the bench, four at a time
python3 -c "import json; print(*json.load(open('$root/design.json'))['bench']['plusargs'], sep='\n')" > "$build/runs.txt"
runs=$(wc -l < "$build/runs.txt")
rm -f "$build"/run.*.log
cd "$root"
xargs -P 4 -I{} sh -c 'name=$(echo "{}" | tr -d "+" | tr " " ","); \
  timeout 300 "$0/obj/bench" +verilator+seed+1 {} +period_ns=13.333 > "$0/run.$name.log" 2>&1; \
  echo "$name: $(grep "^BENCH" "$0/run.$name.log" | tail -1)"' "$build" < "$build/runs.txt" | sort > "$build/summary.txt"
seconds=$(($(date +%s) - start))
cat "$build/summary.txt"

passed=$(grep -c ": BENCH PASS$" "$build/summary.txt" || true)
grep -h "ERROR.*gated clock" "$build"/run.*.log | head -5 || true

# Port activity of the workload run, for the power record
activity=$build/port_activity.txt
grep "^port " "$build/run.test=workload.log" > "$activity" 2>/dev/null || true
ports=$(wc -l < "$activity")
cat "$activity"

if [ "$passed" -ne "$runs" ]; then
  echo "clock gate check: FAIL: $passed of $runs runs passed, $seconds s"
  exit 1
fi
if [ "$ports" -eq 0 ]; then
  echo "clock gate check: FAIL: no port activity in the workload run, see $build/run.test=workload.log"
  exit 1
fi

# Logic gate activity of the workload run: each gate must run in some cycles
# and stop in others, so that an enable stuck high or low is caught
gates=$build/gate_activity.txt
grep "^gate " "$build/run.test=workload.log" > "$gates" 2>/dev/null || true
cat "$gates"
if [ "$(wc -l < "$gates")" -ne 9 ]; then
  echo "clock gate check: FAIL: $(wc -l < "$gates") of 9 logic gates reported in the workload run"
  exit 1
fi
constant=$(awk '$5 == 0 || $5 >= $7' "$gates" | wc -l)
if [ "$constant" -ne 0 ]; then
  awk '$5 == 0 || $5 >= $7 { print "never stopped or never ran:", $2 }' "$gates"
  echo "clock gate check: FAIL: $constant logic gates run in no cycle or in every cycle of operation"
  exit 1
fi

# A selected cycle without its clock edge is a port that was never accessed
unclocked=$(awk '$5 != $NF' "$activity" | wc -l)
if [ "$unclocked" -ne 0 ]; then
  awk '$5 != $NF' "$activity"
  echo "clock gate check: FAIL: $unclocked ports have selected cycles and gated edges that differ"
  exit 1
fi
echo "clock gate check: PASS: $runs runs, $ports ports in $activity, 9 logic gates in $gates, $seconds s"
