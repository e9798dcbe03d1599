#!/usr/bin/env bash
# Every step runs even after a failure, so one CI run shows all that is broken.
set -u

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

run_step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# STEPS
run_step unit make unit
run_step model make model-test model-vectors
run_step bench make ${CI_BENCH_TARGET:-mutants-signoff}
run_step bench-bounds make bench-bound-test
run_step flow make ci-flow
run_step equivalence make equivalence
run_step early make early
run_step eco1-bench-cases make eco1-bench-test
run_step eco2-bench-cases make eco2-bench-test
run_step eco2-unit make eco2-unit-test
run_step eco3-bench make eco3-mutants
run_step eco3-bench-cases make eco3-bench-test
run_step eco3-unit make eco3-unit-test
run_step hold-placement make hold-placement-test
run_step r14-early make r14-early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
