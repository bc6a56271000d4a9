#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# landing_checks.sh : checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
out="${BUILD:-build}/ci"
mkdir -p "$out"

passed=0
failed=0
failures=()

# Each step is one command; its log is kept under build/ci
step() {
  local name="$1"
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$out/$name.log"
  fi
}

# Model self-checks
step model python3 model/ddm_model.py

# Lock, design, benches, coverage and mutants of both levels
step tile-bench signoff run signoff/ddm_tile.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-tile"
step top-bench signoff run signoff/ddm_top.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-top"

# Tile through global placement, floorplan check, early sign-off
step tile-flow make flow-check
step floorplan-check-fails make check-floorplan-fails-gpl

# Block constraints on its synthesized netlist
step top-early make top-early-synth

echo "landing checks: ${failures[*]:-none failed}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
