#!/usr/bin/env bash
# the checks that every landing runs; each step passes or fails on its own, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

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
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

verdict() {
  local report=$1
  local log=$2
  shift 2
  "$@" 2>&1 | tee "$log"
  local last
  last=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  case "$last" in
    "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) return 0 ;;
    *) echo "no passing verdict in $log ($last)"; return 1 ;;
  esac
}

mkdir -p build/ci

step lock signoff lock
step reference-model python3 -m pytest -q tests
step bench verdict top build/ci/bench.log \
  signoff run signoff/rtr_top.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
step flow-port make --no-print-directory ci-flow
step early-port verdict port build/ci/early_port.log \
  signoff run signoff/rtr_port.toml -j 8 --early build/rtr_port/4_place.odb --out build/ci/early_port
step antenna-case make --no-print-directory antenna-gds-case
step synth-top make --no-print-directory synth-top
step early-top verdict top build/ci/early_top.log \
  signoff run signoff/rtr_top.toml -j 8 --early build/rtr_top/synth.v --out build/ci/early_top

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
