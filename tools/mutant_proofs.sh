#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutant_proofs.sh : eqcheck proofs of mutants against the RTL
# ----------------------------------------------------------------------------

set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD [--bad]" >&2
  exit 5
fi
build=$(realpath "$1")
project=$(pwd)
patches=$project/tests/mutants/patches
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=$build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
budget=${MUTANT_BUDGET_S:-300}
open_budget=${MUTANT_OPEN_BUDGET_S:-1200}
export TMPDIR=/tmp

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# name|unit|mutant patch|patch on both sides|assumption. The second set
# holds faults that do reach an output, so each must come out not equivalent
case ${2:-} in
  ""|--bad) ;;
  *) echo "usage: $0 BUILD [--bad]" >&2; exit 5 ;;
esac
if [ "${2:-}" = --bad ]; then
  work=$build/mutant_proofs_bad
  expected=1
  proofs=(
    "bad_product_20|reciprocal_sqrt|bad_product_20.patch||"
    "bad_scan_index|solver|bad_scan_index.patch||"
  )
else
  work=$build/mutant_proofs
  expected=0
  proofs=(
    "mutant_6|reciprocal_sqrt|mutant_6.patch||"
    "mutant_19|solver|mutant_19.patch||"
    "mutant_32|solver|mutant_32.patch|assume_bound.patch|assumes bound < 2^46"
    "mutant_92|solver|mutant_92.patch||"
  )
fi

for library in "$cells" "$sram"; do
  [ -f "$library" ] || { echo "mutant proofs: $library is missing"; exit 5; }
done

# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------

# Both copies are read as written, in word-level cells, and lowered alike
# to Yosys's one-bit cells without optimization, because eqcheck takes only
# gates on the candidate side. Alike lowering keeps the multipliers of the
# two sides alike, and x constants become 0 on both. eqcheck refuses paths
# through a symbolic link and inputs in its working folder, so each job runs
# in the real folder with its inputs one folder below
prove() {
  local name=$1 unit=$2 mutant=$3 assumption=$4
  local folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder/in"
  cd "$folder"

  local files=(rtl/roughy_irc_pkg.sv rtl/reciprocal_sqrt.sv)
  if [ "$unit" = solver ]; then
    files+=(rtl/clock_gate.sv rtl/solver_ram.sv rtl/solver.sv)
  fi

  local side
  for side in golden candidate; do
    mkdir "$side"
    cp -r "$project/rtl" "$side/rtl"
    if [ -n "$assumption" ]; then
      patch -s -p1 -d "$side" < "$patches/$assumption" || return 5
    fi
  done
  patch -s -p1 -d candidate < "$patches/$mutant" || return 5

  for side in golden candidate; do
    (cd "$side" && gatesyn ref --top "$unit" --lib "$cells" --lib "$sram" \
       --findings "../$side.findings" -o "../$side.ref.v" "${files[@]}") \
      > "ref_$side.log" 2>&1 || return 5
    yosys -q -l "lower_$side.log" -p "read_liberty -lib $cells; read_liberty -lib $sram;
      read_verilog -icells $side.ref.v; hierarchy -top $unit; techmap; setundef -zero;
      opt_clean -purge; write_verilog -noexpr -noattr in/$side.v" > /dev/null 2>&1 || return 5
  done

  local clocks="['clk']" controls=""
  if [ "$unit" = solver ]; then
    clocks="['clk', 'ram_clk']"
    controls=$'control_rule: off\nconstants: {scan_en: 0}'
  fi
  cat > job.yaml <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$cells', '$sram']
mode: reset
registers: free
reset: {rst_n: 0}
reset_cycles: 2
fine_cells: both
clock: $clocks
$controls
report_json: 'report.json'
budget_wall_s: $budget
threads: 4
EOF

  local status=0
  timeout $(( budget + 120 )) eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
  return $status
}

# ----------------------------------------------------------------------------
# Open tool on an undecided solver proof
# ----------------------------------------------------------------------------

# eqcheck found no relation between the registers of mutants 19 and 92 in
# the solver within its budget, so ABC gets a miter of the same two netlists:
# signal correspondence over four frames, then dprove. The miter takes clk
# and ram_clk as one clock and starts every register at 0 on both sides,
# which claims less than the reset mode above. The macros become ports,
# their outputs shared inputs and their inputs compared outputs
open_proof() {
  cd "$work/$1"
  rm -rf open
  mkdir open

  local side
  for side in golden candidate; do
    python3 "$project/tools/mutant_miter_ports.py" "in/$side.v" "$side" "open/$side.v" || return 5
  done
  echo "module sky130_fd_sc_hd__sdlclkp_4(input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule" > open/cells.v

  yosys -q -l open/miter.log -p "read_verilog -icells open/cells.v open/golden.v open/candidate.v;
    hierarchy -check; flatten; miter -equiv -flatten golden candidate miter; hierarchy -top miter;
    async2sync; techmap; setundef -undriven -zero; setundef -init -zero; opt_clean; dffunmap;
    aigmap; write_aiger -zinit open/miter.aig" > /dev/null 2>&1 || return 5

  timeout "$open_budget" yosys-abc -c "read_aiger open/miter.aig; strash; scorr -F 4; print_stats; dprove" \
    > open/abc.log 2>&1
  case $(grep -v '^ *$' open/abc.log | tail -n 1) in
    *"Networks are equivalent"*|UNSATISFIABLE*) return 0 ;;
    *"Networks are not equivalent"*|*"was asserted"*) return 1 ;;
  esac
  return 2
}

# ----------------------------------------------------------------------------
# Run and summary
# ----------------------------------------------------------------------------

# Each proof runs in the background on four threads, and writes its exit
# status and time to its folder
rm -rf "$work"
mkdir -p "$work"
for entry in "${proofs[@]}"; do
  IFS='|' read -r name unit mutant assumption note <<< "$entry"
  (
    start=$(date +%s)
    status=0
    prove "$name" "$unit" "$mutant" "$assumption" || status=$?
    echo "$status $(( $(date +%s) - start ))" > "$work/$name.result"
    if [ "$expected" -eq 0 ] && [ "$unit" = solver ] && { [ "$status" -eq 2 ] || [ "$status" -eq 124 ]; }; then
      start=$(date +%s)
      status=0
      open_proof "$name" || status=$?
      echo "$status $(( $(date +%s) - start ))" > "$work/$name.open"
    fi
  ) &
done
wait

verdict() {
  case $1 in
    0) echo "equivalent" ;;
    1) echo "not equivalent" ;;
    2) echo "no answer" ;;
    124) echo "killed after the wall budget" ;;
    3|4) echo "job refused" ;;
    *) echo "did not run" ;;
  esac
}

failed=0
for entry in "${proofs[@]}"; do
  IFS='|' read -r name unit mutant assumption note <<< "$entry"
  if [ ! -f "$work/$name.result" ]; then
    printf "%-16s %-16s FAIL (no result)\n" "$name" "$unit"
    failed=1
    continue
  fi
  read -r status seconds < "$work/$name.result"
  [ -n "$note" ] && note="  $note"
  if [ "$status" -eq "$expected" ]; then
    printf "%-16s %-16s %-16s %5s s%s\n" "$name" "$unit" "$(verdict "$status")" "$seconds" "$note"
  elif [ -f "$work/$name.open" ]; then
    printf "%-16s %-16s eqcheck exit %s, %s %5s s\n" "$name" "$unit" "$status" "$(verdict "$status")" "$seconds"
  else
    printf "%-16s %-16s FAIL (exit %s, %s) %5s s%s\n" "$name" "$unit" "$status" "$(verdict "$status")" "$seconds" "$note"
  fi
  grep -h "Verdict:" "$work/$name/eqcheck.log" 2>/dev/null | sed 's/^.*Verdict: /    /' | cut -c1-160

  # An undecided eqcheck proof stands or falls with the open tool
  if [ -f "$work/$name.open" ]; then
    read -r status seconds < "$work/$name.open"
    if [ "$status" -eq 0 ]; then
      printf "%-16s %-16s %-16s %5s s  ABC, one clock, registers from 0\n" "$name" "$unit" "equivalent" "$seconds"
    else
      printf "%-16s %-16s FAIL (ABC, %s) %5s s\n" "$name" "$unit" "$(verdict "$status")" "$seconds"
    fi
  fi
  [ "$status" -eq "$expected" ] || failed=1
done
exit $failed
