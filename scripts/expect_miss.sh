#!/bin/bash
# Usage: scripts/expect_miss.sh NAME LOG -e PATTERN [-e PATTERN ...] -- COMMAND [ARGS]
set -uo pipefail

name=$1
log=$2
shift 2
patterns=()
while [[ $# -gt 0 && $1 != -- ]]; do
  [[ $1 == -e && $# -ge 2 ]] || { echo "selftest $name: FAIL bad arguments"; exit 1; }
  patterns+=("$2")
  shift 2
done
[[ $# -ge 2 ]] || { echo "selftest $name: FAIL no command"; exit 1; }
shift

mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "selftest $name: FAIL the check passed its bad input, see $log"
  exit 1
fi
for pattern in "${patterns[@]}"; do
  if ! grep -qE -- "$pattern" "$log"; then
    echo "selftest $name: FAIL no '$pattern' in $log"
    exit 1
  fi
done
echo "selftest $name: PASS the check failed its bad input: $(grep -E ': (FAIL|PASS) ' "$log" | tail -1)"
