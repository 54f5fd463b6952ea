#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_ci.sh : the integration steps, counted
# ----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

step model        python3 model/test_model.py
step invariants   make invariants invariants-test
step units        make units
step function     make function
step rate_bench   make rate-bench
step placement    make place
step floorplan    make check
step equivalence  make equivalence
step early        make early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
