#!/bin/bash
# Usage: scripts/trace_compare.sh [REVISION [BENCH_REVISION]]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
revision=${1:-7221f8d8eaf6601b3b28b8a0654b15f815d4b391}
bench_revision=${2:-}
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

# BENCH TREE
# Both sides run the working tree's bench, or the bench of BENCH_REVISION where one is given.
bench_root=$root
if [[ -n $bench_revision ]]; then
  bench_commit=$(git rev-parse --verify -q "$bench_revision^{commit}") || fail "no revision $bench_revision"
  mkdir -p "$work/bench/tree" || fail "cannot make $work/bench"
  git archive "$bench_commit" | tar -x -C "$work/bench/tree" || fail "cannot unpack $bench_revision"
  bench_root=$work/bench/tree
  [[ -s $bench_root/design.json ]] || fail "$bench_revision has no design.json"
fi

# DESIGN LISTS
# Each side takes its RTL from its own design.json, and the bench, its models and the runs from the bench tree's.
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

read_list bench_files "$bench_root/design.json" bench
read_list bench_inc "$bench_root/design.json" bench_inc
read_list top "$bench_root/design.json" top
read_list timescale "$bench_root/design.json" timescale
read_list period "$bench_root/design.json" period
read_list runs "$bench_root/design.json" plusargs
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
    flags+=("-I$bench_root/$dir")
  done
  verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    --top-module "${top[0]}" --timescale "${timescale[0]}" --Mdir "$work/$side/obj" -o bench \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -y "$bench_root/tb/macros" -y "$bench_root/tb/kit" +libext+.sv+.v "${flags[@]}" \
    "${files[@]/#/$tree/}" "${bench_files[@]/#/$bench_root/}" > "$work/$side/build.log" 2>&1 \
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
# Prints the counts of identical lines, STATUS.idle beats and lines that hold their data,
# or else the first lines that differ in any other way.
compare_traces() {
  python3 - "$1" "$2" << 'EOF'
import re, sys

STATUS = 0x004
IDLE = 0x4
# rdata trails a sweep by three clk registers (walk-cache write, idle flag, rdata at the clk_axi edge that raises rvalid) and l2_link_up by one, so look back 2 clk.
WINDOW = 2

# TRACE LAYOUT
layout = ["T", "cycle", "rst_n axi_aresetn clk_axi_phase scan_en test_mode", "|"]
for port in (0, 1):
    layout += [f"lsu{port}_req_valid", f"lsu{port}_req_vpn", f"lsu{port}_req_asid", f"lsu{port}_req_tag",
               f"lsu{port}_req_ready", "|", f"lsu{port}_rsp_valid", f"lsu{port}_rsp_tag", f"lsu{port}_rsp_ppn",
               f"lsu{port}_rsp_perm", f"lsu{port}_rsp_fault", "|"]
layout += ["l2_link_up", "l2_req_valid", "l2_req_addr", "l2_req_id", "l2_credit", "l2_rsp_valid", "l2_rsp_id",
           "l2_rsp_beat", "l2_rsp_data", "l2_rsp_error", "|",
           "axi_awvalid axi_awready", "axi_awaddr", "axi_wvalid axi_wready", "axi_wdata", "axi_wstrb",
           "axi_bvalid axi_bready", "axi_bresp", "axi_arvalid axi_arready", "axi_araddr",
           "axi_rvalid axi_rready", "axi_rdata", "axi_rresp"]

def parse(line, number, side):
    tokens = line.split()
    fields = {}
    if len(tokens) == len(layout):
        for token, names in zip(tokens, layout):
            names = names.split()
            if names[0] in ("T", "|"):
                ok = token == names[0]
            elif names[0] == "cycle":
                ok = token.isdigit()
            elif len(names) > 1:
                ok = re.fullmatch(f"[01]{{{len(names)}}}", token) is not None
            else:
                ok = re.fullmatch("[0-9a-f]+", token) is not None
            if not ok:
                break
            if len(names) == 1:
                fields[names[0]] = token
            else:
                fields.update(zip(names, token))
        else:
            return fields
    print(f"unparsed trace line {number} of {side}: {line}")
    sys.exit(2)

reference = open(sys.argv[1]).read().splitlines()
current = open(sys.argv[2]).read().splitlines()
misses = []
if len(reference) != len(current):
    misses.append(f"traces differ in length: {len(reference)} lines of reference, {len(current)} of current")

# WALK BOTH TRACES
identical = beats = held = 0
address = None
waiting = False
capture = None
last_low = None
mended = None
for number, (reference_line, current_line) in enumerate(zip(reference, current), 1):
    ref = parse(reference_line, number, "reference")
    if ref["rst_n"] == "0" or ref["l2_link_up"] == "0":
        last_low = number
    if ref["axi_aresetn"] == "0":
        address = None
        waiting = False
        mended = None
    if ref["axi_rvalid"] == "1" and waiting:
        capture = number
        waiting = False

    if reference_line == current_line:
        identical += 1
        if ref["axi_rvalid"] == "1":
            mended = None
    else:
        cur = parse(current_line, number, "current")
        changed = [name for name in ref if ref[name] != cur[name]]
        old = int(ref["axi_rdata"], 16)
        new = int(cur["axi_rdata"], 16)
        reason = None
        if changed != ["axi_rdata"]:
            reason = "differs in " + " ".join(changed)
        elif ref["axi_rvalid"] == "0":
            # rdata is a register that keeps the last beat after rvalid falls, so a mended beat stays visible.
            if (old, new) != mended:
                reason = "rdata differs with rvalid low"
        elif address != STATUS:
            reason = "rdata differs in a read of " + ("no accepted address" if address is None else f"{address:03x}")
        elif old ^ new != IDLE:
            reason = f"STATUS differs in bits {old ^ new:08x}"
        elif not new & IDLE:
            reason = "STATUS.idle reads 0 where the freeze read 1"
        elif last_low is None or last_low < capture - WINDOW:
            reason = "STATUS.idle differs outside a reset or sweep"
        if reason:
            misses.append(f"line {number} (cycle {ref['cycle']}): {reason}\n< {reference_line}\n> {current_line}")
            mended = None
        elif ref["axi_rvalid"] == "1":
            beats += 1
            mended = (old, new)
        else:
            held += 1

    if ref["axi_arvalid"] == "1" and ref["axi_arready"] == "1":
        address = int(ref["axi_araddr"], 16)
        waiting = True

if misses:
    print(f"{len(misses)} lines differ beyond STATUS.idle in a reset or sweep")
    print("\n".join(misses[:3]))
    sys.exit(1)
print(identical, beats, held)
EOF
}

failed=0
cycles=0
idle_beats=0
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
  elif result=$(compare_traces "$reference" "$current") && [[ $result =~ ^([0-9]+)\ ([0-9]+)\ ([0-9]+)$ ]]; then
    echo "$name: ${BASH_REMATCH[1]} cycles identical but ${BASH_REMATCH[2]} STATUS.idle beats in a reset or sweep" \
      "and ${BASH_REMATCH[3]} lines holding their data, $verdict"
    cycles=$((cycles + BASH_REMATCH[1]))
    idle_beats=$((idle_beats + BASH_REMATCH[2]))
  else
    echo "$name: traces differ, first differences:"
    echo "${result:-the comparison printed nothing}"
    failed=$((failed + 1))
  fi
done

[[ $failed -eq 0 ]] || fail "$failed of ${#runs[@]} runs differ from $revision or did not finish"
echo "trace compare: PASS ${#runs[@]} runs, $cycles cycles identical to $revision" \
  "and $idle_beats STATUS.idle beats in a reset or sweep"
