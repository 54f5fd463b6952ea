#!/bin/sh
# ----------------------------------------------------------------------------
# saturation_mutants.sh : bench against faults in the SATURATIONS logic
# ----------------------------------------------------------------------------

# Each fault is applied by sed to a copy of the project, and the sign-off
# command's bench must fail on it. Usage: saturation_mutants.sh BUILD_DIR

set -u
build=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$build"
mkdir -p "$build"

# name|file|sed expression
cat > "$build/faults.txt" <<'FAULTS'
cap_fe|rtl/roughy_irc.sv|s/(saturation_count != 8'hFF)/(saturation_count != 8'hFE)/
either_part|rtl/equalizer_fir.sv|s/clips(shifted_re) || clips(shifted_im)/clips(shifted_re) \&\& clips(shifted_im)/
high_threshold|rtl/equalizer_fir.sv|s/return (value > 32'sd511)/return (value > 32'sd512)/
low_threshold|rtl/equalizer_fir.sv|s/|| (value < -32'sd512)/|| (value < -32'sd511)/
read_zero|rtl/register_port.sv|s/read_value\[7:0\]   = saturations;/read_value[7:0]   = '0;/
wraps|rtl/roughy_irc.sv|s/ \&\& (saturation_count != 8'hFF)//
no_change|rtl/roughy_irc.sv|s/if (fir_clipped \&\& (saturation_count/if (!fir_clipped \&\& (saturation_count/
level|rtl/equalizer_fir.sv|s/clipped <= result_valid/clipped <= clipped || result_valid/
flush_counts|rtl/equalizer_fir.sv|s/clipped <= result_valid \&\& !flush \&\& (clips/clipped <= result_valid \&\& (clips/
FAULTS

status=0
while IFS='|' read -r name file expression; do
  copy=$build/$name
  mkdir -p "$copy"
  (cd "$root" && git ls-files | grep -v '^build' | tar -cf - -T -) | tar -xf - -C "$copy"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$root/$file" "$copy/$file"; then
    echo "mutant $name: FAIL, the fault did not apply to $file"
    status=1
    continue
  fi
  (cd "$copy" && signoff run signoff/roughy_irc_92mhz.toml --only bench --out build/bench > run.log 2>&1) &
done < "$build/faults.txt"
wait

while IFS='|' read -r name file expression; do
  log=$build/$name/run.log
  [ -f "$log" ] || continue
  if grep -q "^FAIL  bench" "$log"; then
    echo "mutant $name: caught, $(grep -m1 -o 'fail [^;]*' "$log" | cut -c1-100)"
  elif grep -q "^PASS  bench" "$log"; then
    echo "mutant $name: FAIL, survived"
    status=1
  else
    echo "mutant $name: FAIL, the bench did not run, see $log"
    status=1
  fi
done < "$build/faults.txt"
exit $status
