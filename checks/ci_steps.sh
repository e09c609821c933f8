#!/usr/bin/env bash
# Runs every CI step, even after a failure, and closes with the count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -1)
  if [ -n "$verdict" ] && ! [[ $verdict =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]; then
    status=1
  fi
  tail -15 "$log"
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL ($((SECONDS - start)) s), log in $log"
  fi
}

step function make ci-function
step place make ci-place
step gate make ci-gate
step floorplan make ci-floorplan
step equivalence make ci-equivalence
step early make ci-early
step reset make ci-reset
step scan make scan-shift
step bench_1000 make ci-bench GRADE=1000
step place_1000 make ci-place GRADE=1000
step gate_1000 make ci-gate GRADE=1000
step floorplan_1000 make ci-floorplan GRADE=1000
step equivalence_1000 make ci-equivalence GRADE=1000
step early_1000 make ci-early GRADE=1000

if [ $failed -gt 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
