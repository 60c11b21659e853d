#!/bin/bash
# Usage: scripts/trace_compare.sh [REVISION]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
revision=${1:-7221f8d8eaf6601b3b28b8a0654b15f815d4b391}
work=${TRACE_WORK:-build/trace}
threads=${THREADS:-4}
limit=${TRACE_TIMEOUT:-1800}

fail() {
  echo "trace compare: FAIL $*"
  exit 1
}

command -v verilator > /dev/null || fail "no verilator"
command -v python3 > /dev/null || fail "no python3"
cd "$root" || fail "no repository at $root"
commit=$(git rev-parse --verify -q "$revision^{commit}") || fail "no revision $revision"
rm -rf "$work"
mkdir -p "$work/reference/tree" "$work/current" || fail "cannot make $work"

# REFERENCE TREE
git archive "$commit" | tar -x -C "$work/reference/tree" || fail "cannot unpack $revision"
[[ -s $work/reference/tree/design.json ]] || fail "$revision has no design.json"

# DESIGN LISTS
# Each side takes its RTL from its own design.json. The bench, its models and the runs are the working tree's.
design_list() {
  python3 - "$1" "$2" << 'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
values = {
    "files": design["files"],
    "inc": design.get("inc") or [],
    "bench": bench["files"],
    "bench_inc": bench.get("inc") or [],
    "top": [bench["top"]],
    "timescale": [bench.get("timescale") or "1ns/1ps"],
    "period": [str(design["clocks"][0]["period_ns"])],
    "plusargs": bench["plusargs"],
}[sys.argv[2]]
if not values:
    sys.exit(0)
print("\n".join(values))
EOF
}

read_list() {
  local -n into=$1
  local values
  values=$(design_list "$2" "$3") || fail "cannot read $3 from $2"
  into=()
  [[ -z $values ]] || mapfile -t into <<< "$values"
}

read_list bench_files design.json bench
read_list bench_inc design.json bench_inc
read_list top design.json top
read_list timescale design.json timescale
read_list period design.json period
read_list runs design.json plusargs
[[ ${#runs[@]} -gt 0 ]] || fail "design.json lists no bench runs"
[[ ${#bench_files[@]} -gt 0 ]] || fail "design.json lists no bench files"

# BUILD
# The macro and kit cell models are found by module name in the bench's own folders.
build() {
  local side=$1
  local tree=$2
  local files inc flags=()
  read_list files "$tree/design.json" files
  read_list inc "$tree/design.json" inc
  [[ ${#files[@]} -gt 0 ]] || fail "$side: no RTL files in its design.json"
  for dir in "${inc[@]}"; do
    flags+=("-I$tree/$dir")
  done
  for dir in "${bench_inc[@]}"; do
    flags+=("-I$root/$dir")
  done
  verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    --top-module "${top[0]}" --timescale "${timescale[0]}" --Mdir "$work/$side/obj" -o bench \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -y "$root/tb/macros" -y "$root/tb/kit" +libext+.sv+.v "${flags[@]}" \
    "${files[@]/#/$tree/}" "${bench_files[@]/#/$root/}" > "$work/$side/build.log" 2>&1 \
    || fail "$side does not build, see $work/$side/build.log"
  [[ -x $work/$side/obj/bench ]] || fail "$side: no bench program in $work/$side/obj"
}

build reference "$work/reference/tree"
build current "$root"

# RUNS
# A run finishes when the simulator exits cleanly after the bench's verdict.
run() {
  local side=$1
  local index=$2
  local log=$work/$side/run_$index.log
  read -ra arguments <<< "${runs[$index]}"
  timeout "$limit" "$work/$side/obj/bench" "${arguments[@]}" +trace "+period_ns=${period[0]}" > "$log" 2>&1
  echo $? > "$work/$side/run_$index.rc"
}

for index in "${!runs[@]}"; do
  for side in reference current; do
    while [[ $(jobs -rp | wc -l) -ge $threads ]]; do
      wait -n
    done
    run "$side" "$index" &
  done
done
wait

# COMPARISON
failed=0
cycles=0
for index in "${!runs[@]}"; do
  name="run $((index + 1)) (${runs[$index]})"
  broken=""
  for side in reference current; do
    log=$work/$side/run_$index.log
    rc=$(cat "$work/$side/run_$index.rc" 2> /dev/null || echo none)
    if [[ $rc != 0 ]]; then
      broken+=" $side exited with $rc;"
    elif ! grep -qE '^BENCH (PASS|FAIL)' "$log"; then
      broken+=" $side has no bench verdict;"
    fi
    grep '^T ' "$log" > "$work/$side/trace_$index.txt"
  done
  if [[ -n $broken ]]; then
    echo "$name: did not finish:$broken see $work"
    failed=$((failed + 1))
    continue
  fi
  reference=$work/reference/trace_$index.txt
  current=$work/current/trace_$index.txt
  count=$(wc -l < "$reference")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/current/run_$index.log" | tail -1)
  if [[ $count -eq 0 ]]; then
    echo "$name: no trace lines"
    failed=$((failed + 1))
  elif cmp -s "$reference" "$current"; then
    echo "$name: $count cycles identical, $verdict"
    cycles=$((cycles + count))
  else
    echo "$name: traces differ, first differences:"
    diff "$reference" "$current" | head -6
    failed=$((failed + 1))
  fi
done

[[ $failed -eq 0 ]] || fail "$failed of ${#runs[@]} runs differ from $revision or did not finish"
echo "trace compare: PASS ${#runs[@]} runs, $cycles cycles identical to $revision"
