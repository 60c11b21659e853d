#!/bin/bash
# Usage: scripts/scan_shift.sh [NETLIST]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/mayon_mmu/final.v}
work=${SCAN_WORK:-build/checks/scan}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${THREADS:-4}

fail() {
  echo "scan shift: FAIL $*"
  exit 1
}

[[ -s $netlist ]] || fail "no netlist at $netlist"
command -v verilator > /dev/null || fail "no verilator"
mkdir -p "$work" || fail "cannot make $work"

# KIT CELL MODELS
python3 "$root/scripts/kit_models.py" "$platform/verilog/stdcell" "$work/kit_cells.v" \
  > "$work/kit_models.log" 2>&1 || fail "kit models: $(tail -1 "$work/kit_models.log")"

# BUILD
# Gate-level netlists trip many lint warnings that say nothing about shifting, so none is fatal.
rm -rf "$work/obj"
verilator --binary --timing -O1 -j "$threads" --build-jobs "$threads" \
  --top-module scan_shift_tb --Mdir "$work/obj" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-PINMISSING -Wno-IMPLICIT \
  "$work/kit_cells.v" "$root/tests/scan/kit_primitives.sv" \
  "$root/tb/macros/fakeram7_64x256.sv" "$root/tb/macros/fakeregfile_128x64.sv" \
  "$netlist" "$root/tests/scan/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
  || fail "build failed, see $work/build.log"

# SIMULATION
"$work/obj/Vscan_shift_tb" > "$work/sim.log" 2>&1 || fail "simulation stopped, see $work/sim.log"
grep '^chain ' "$work/sim.log"
result=$(grep '^scan shift: ' "$work/sim.log" | tail -1)
[[ -n $result ]] || fail "no result in $work/sim.log"
[[ $result == "scan shift: PASS"* ]] || { echo "$result"; exit 1; }

# Every scan flop of the netlist must have shifted.
scan_flops=$(grep -cE '^\s*SDFH\w+\s' "$netlist")
shifted=$(awk '/^chain /{sub(",", "", $4); total += $4} END {print total + 0}' "$work/sim.log")
[[ $shifted -eq $scan_flops ]] \
  || fail "chains hold $shifted flops, the netlist has $scan_flops scan flops"
echo "$result of $scan_flops in the netlist"
