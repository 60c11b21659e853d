#!/bin/bash
# Full rebuild to GDS for both steppings, then the sign-off command and the own checks.
set -uo pipefail
cd "$(dirname "$0")/.."
JOBS=${JOBS:-4}
RECORD=${RECORD:-0}
# RELEASE=1 judges both whole runs by the release bars, under which nothing may be open.
RELEASE=${RELEASE:-0}
release=()
[ "$RELEASE" = 1 ] && release=(--release)
passed=0
failed=0
names=()

count() {
  local name=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@"
  count "$name" $? "$start"
}

# BASE REVISION
step synthesis make synth
step layout make finish
step handoff make handoff-base

# STEPPING B
step eco make stepping-b
step handoff-b make handoff-b

# WHOLE RUNS
# Each whole run takes over an hour, so the two steppings run side by side, each with
# its own output folder. By default both compare their figures with the committed
# runs/signoff.csv. RECORD=1 renews it instead, one run after the other, so that the
# file has one writer at a time.
mkdir -p build/signoff
base_log=build/signoff/mayon_mmu.log
b_log=build/signoff/mayon_mmu_b.log
if [ "$RECORD" = 1 ]; then
  step signoff signoff run signoff/mayon_mmu.toml -j "$JOBS" "${release[@]}" --record
  step signoff-b signoff run signoff/mayon_mmu_b.toml -j "$JOBS" "${release[@]}" --record
else
  start=$SECONDS
  echo "=== signoff: signoff run signoff/mayon_mmu.toml -j $JOBS ${release[*]} (log $base_log)"
  signoff run signoff/mayon_mmu.toml -j "$JOBS" "${release[@]}" >"$base_log" 2>&1 &
  base_pid=$!
  echo "=== signoff-b: signoff run signoff/mayon_mmu_b.toml -j $JOBS ${release[*]} (log $b_log)"
  signoff run signoff/mayon_mmu_b.toml -j "$JOBS" "${release[@]}" >"$b_log" 2>&1 &
  b_pid=$!
  wait "$base_pid"
  base_status=$?
  tail -n 20 "$base_log"
  count signoff "$base_status" "$start"
  wait "$b_pid"
  b_status=$?
  tail -n 20 "$b_log"
  count signoff-b "$b_status" "$start"
fi

# OWN CHECKS
# Insertion delay on each sign-off run's SS extraction. The placement estimate reads long on
# the routed design (clone-6: 453 ps estimated, 431 ps extracted).
step floorplan make check-floorplan
step vt make check-vt
step insertion make check-insertion ROUTED_SPEF="$PWD/build/signoff/mayon_mmu/parasitics/SS.spef"
step scan make check-scan
step xcheck make xcheck

step floorplan-b make check-floorplan-b
step vt-b make check-vt-b
step insertion-b make check-insertion-b ROUTED_SPEF="$PWD/build/signoff/mayon_mmu_b/parasitics/SS.spef"
step scan-b make check-scan-b
step xcheck-b make xcheck-b

step selftest make checks-selftest

echo "failed steps: ${names[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
