#!/usr/bin/env bash
# Full sign-off from the checkout: flow to the sealed GDS, the sign-off command, then the project's own checks.
set -u
cd "$(dirname "$0")/.."
THREADS=${THREADS:-8}
mkdir -p build/signoff-logs
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff-logs/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# LAYOUT
step flow make sealed THREADS="$THREADS"

# STRICT ANTENNA DECK
# It reads the sealed GDS alone for half an hour or more, so it runs beside the command on two threads.
antenna_out=build/signoff-logs/antenna_run.log
make check-antenna THREADS=2 >"$antenna_out" 2>&1 &
antenna_pid=$!
antenna_result() {
  wait "$antenna_pid"
  local status=$?
  cat "$antenna_out"
  return $status
}

# SIGN-OFF COMMAND
# Only SIGNOFF PASS is signed off, so an OPEN verdict fails this step too. SIGNOFF_ARGS adds options, for example
# --release or --record.
verdict() {
  signoff run signoff/twe_chip.toml -j "$THREADS" ${SIGNOFF_ARGS:-} | tee build/signoff-logs/verdict.log
  local status=${PIPESTATUS[0]}
  echo "exit $status"
  [ $status -eq 0 ] && tail -n 1 build/signoff-logs/verdict.log | grep -q "^SIGNOFF PASS "
}
step command verdict
grep "^SIGNOFF" build/signoff-logs/command.log || true

# OWN CHECKS
step scan_shift make scan-shift
step layout make check-layout
step antenna antenna_result
# The per-bank table reads the sign-off command's slow-corner parasitics (maximum RC).
step bank_slack make bank-slack BANK_SLACK_SPEF=build/signoff/twe_chip/parasitics/slow_1p08V_125C.spef
step xcheck bash scripts/xcheck.sh
step bonding python3 scripts/bonding.py

echo "signoff: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
