#!/bin/bash
# Full rebuild to GDS for both steppings, then the sign-off command and the own checks.
set -uo pipefail
cd "$(dirname "$0")/.."
JOBS=${JOBS:-4}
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

# BASE REVISION
step synthesis make synth
step layout make finish
step handoff make handoff
# The base run renews runs/signoff.csv, which is committed after a change that moves it.
step signoff signoff run signoff/mayon_mmu.toml -j "$JOBS" --record

# OWN CHECKS
step floorplan make check-floorplan
step vt make check-vt
# Insertion delay on the sign-off run's SS extraction. The placement estimate reads long on
# the routed design (clone-6: 453 ps estimated, 431 ps extracted).
step insertion make check-insertion ROUTED_SPEF="$PWD/build/signoff/mayon_mmu/parasitics/SS.spef"
step scan make check-scan
step xcheck make xcheck
step selftest make checks-selftest

# STEPPING B
step eco make stepping-b
step signoff-b signoff run signoff/mayon_mmu_b.toml -j "$JOBS" --record

echo "failed steps: ${names[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
