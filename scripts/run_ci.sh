#!/usr/bin/env bash
# Integration checks

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one step and count its verdict
step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

# Run signoff and require its verdict line
signoff_step() {
  local out="$1"
  shift
  local log="$out.log"
  mkdir -p "$(dirname "$out")"
  signoff run signoff/vshader.toml "$@" -j "${CI_CORES:-8}" --out "$out" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

PLACED=build/flow/results/ihp-sg13g2/vshader/base/3_3_place_gp.odb

step lint make lint
step model make model-test
step scalar make test-scalar
step lock signoff lock
step function signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants
step early-release make check-early-release
step hold-reopen make check-hold-reopen
step place make place
step early signoff_step build/signoff/ci-early --early "$PLACED"
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
step xprop make check-xprop
step xprop-bad make check-xprop-bad
step scan make check-scan SCAN_DB="$PLACED"
step scan-bad make check-scan-bad SCAN_DB="$PLACED"
step tm2-bad make check-tm2-bad
step spef-opens-bad make check-spef-opens-bad

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
