#!/bin/bash
# Runs each CI step in turn, keeps going after a failure so every result is seen, and closes
# with one summary line. A step that cannot run counts as failed.
set -uo pipefail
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
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
    grep "^OPEN: " "$log" | sed 's/^/   /' || true
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# Mutants join once the bench passes
step lock_design_bench signoff run signoff/sifaka_evm.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 6
step place make place
step floorplan_rules make check-floorplan
step floorplan_rules_bad make check-floorplan-bad
step gate_nesting make check-gate-nesting
step gate_nesting_bad make check-gate-nesting-bad
step equivalence make equiv
step early signoff run signoff/sifaka_evm.toml --early build/flow/placed.def --out build/signoff-early -j 4
step crossings make crossings crossings-g2
step crossings_bad make crossings-g2-bad
step host_port make host-port host-port-g2
step host_port_bad make host-port-bad
step cut_frames make carrier-cut
step clock_start make clock-start clock-start-g2

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
