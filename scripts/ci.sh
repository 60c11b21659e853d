#!/bin/bash
# CI checks: function of both steppings, the layout flow through detailed routing, equivalence, early sign-off and the floorplan check.
set -uo pipefail
cd "$(dirname "$0")/.."
JOBS=${JOBS:-8}
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# FUNCTION
step function signoff run signoff/mayon_mmu.toml -j "$JOBS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step eco-source make eco-src
step function-b signoff run signoff/mayon_mmu_b.toml -j "$JOBS" --only lock,design,bench --out build/signoff/ci_function_b

# LAYOUT
step synthesis make synth
step layout make finish
step layout-check make check_route
step equivalence make equivalence-route
step early make early
step floorplan make check-floorplan

echo "failed steps: ${names[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
