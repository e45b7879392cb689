#!/usr/bin/env bash
# Landing checks: function with mutants and coverage, four-state reset, flow through global placement, early sign-off, floorplan targets, scan shift.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

verdict() {
  local log=build/ci/$1.log
  shift
  "$@" >"$log" 2>&1
  local status=$?
  tail -n 1 "$log" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" && [ $status -eq 0 ]
}

step model python3 model/twe_ref.py
step function verdict function signoff run signoff/twe_chip.toml --only lock,design,bench,mutants,coverage
step xcheck bash scripts/xcheck.sh
step place make place
step early verdict early signoff run signoff/twe_chip.toml --early build/flow/results/3_3_place_gp.odb
step floorplan python3 scripts/check_floorplan.py
step scan make scan-shift-placed

echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
