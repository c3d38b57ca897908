#!/usr/bin/env bash
# =============================================================================
# run_ci_checks.sh  -  the checks of every landing, with a summary
# =============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Each step runs to the end, so that one failure does not hide the next
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes here only on PASS, OPEN (listed misses) or PARTIAL
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/ci

step model-tests      python3 -m pytest -q model/tests
step unit-benches     make --no-print-directory unit
step unit-bad         make --no-print-directory unit-case
step engine-counts    make --no-print-directory engines
step engine-counts-bad make --no-print-directory engines-case engines-judge-case
step bench-coverage-mutants signoff_step build/ci/bench.log run signoff/dibang_rwv.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench
step placement        make --no-print-directory place-ci
step scan-shift       make --no-print-directory scan-shift-ci
step scan-shift-bad   make --no-print-directory scan-shift-case-ci
step floorplan-check  make --no-print-directory floorplan-check FLOW_RUN=ci
step floorplan-bad    make --no-print-directory floorplan-check-case FLOW_RUN=ci
step listed-misses-bad make --no-print-directory listed-misses-case
step equivalence      make --no-print-directory equivalence
step early-signoff    signoff_step build/ci/early.log run signoff/dibang_rwv.toml --early build/flow/ci/results/3_5_place_dp.def --out build/signoff/early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
