#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift_sim.sh : scan shift through every chain of tile and top
# ----------------------------------------------------------------------------
#
# Usage: scripts/scan_shift_sim.sh [--demo-fail] TILE_DB TOP_DB [WORK_DIR]

set -u

demo=0
if [ "${1:-}" = "--demo-fail" ]; then
  demo=1
  shift
fi
if [ $# -lt 2 ]; then
  echo "usage: $0 [--demo-fail] TILE_DB TOP_DB [WORK_DIR]"
  echo "0 passed, 1 failed"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
tile_db=$(realpath "$1")
top_db=$(realpath "$2")
work=$(realpath -m "${3:-$root/build/scan_shift}")
mkdir -p "$work"
for db in "$tile_db" "$top_db"; do
  if [ ! -s "$db" ]; then
    echo "FAIL no database $db"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

passed=0
failed=0
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

# Kit cell models with a clock-to-Q delay on every flop. With zero delay,
# a flop behind a clock gate samples its neighbour's new value in the same
# time step and the chain loses bits.
cells="$work/sg13g2_stdcell_q_delay.v"
awk '
  /^module / { flop = ($2 ~ /^sg13g2_s?df/) }
  flop && /buf \(Q(_N)?, int_fwire_IQN?\)/ { sub(/buf \(/, "buf #(0.1) (") }
  { print }
' "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v" > "$cells"
if ! grep -q "buf #(0.1) (Q" "$cells"; then
  echo "FAIL no flop model took the Q delay"
  failed=$((failed + 1))
  finish
fi
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Chains of each level, traced in its database
trace() {
  local level=$1 db=$2 tile_lengths=$3 break_chain=$4
  SCAN_DB="$db" SCAN_NETLIST="$work/$level.v" SCAN_LENGTHS="$work/$level.lengths" \
  SCAN_TILE_LENGTHS="$tile_lengths" SCAN_BREAK="$break_chain" \
    openroad -no_init -no_splash -exit -threads 1 "$root/scripts/scan_shift_sim.tcl" \
    > "$work/$level.trace.log" 2>&1
  local status=$?
  grep -E "^(chain|FAIL|link|note|[0-9]+ flops)" "$work/$level.trace.log" | sed "s/^/$level trace: /"
  if [ $status -ne 0 ] || [ ! -s "$work/$level.v" ] || [ ! -s "$work/$level.lengths" ]; then
    echo "FAIL $level: trace did not run, see $work/$level.trace.log"
    failed=$((failed + 1))
    return 1
  fi
  local faults
  faults=$(grep -c "^FAIL" "$work/$level.trace.log")
  failed=$((failed + faults))
  return 0
}

# Shift simulation of one level
simulate() {
  local level=$1
  shift
  if ! iverilog -g2012 -o "$work/$level.vvp" -s scan_shift_tb "$@" \
      "$root/tests/cases/scan_shift/scan_shift_tb.sv" > "$work/$level.build.log" 2>&1; then
    echo "FAIL $level: build failed, see $work/$level.build.log"
    failed=$((failed + 1))
    return
  fi
  vvp -n "$work/$level.vvp" +lengths="$work/$level.lengths" > "$work/$level.sim.log" 2>&1
  grep -E "^(chain|FAIL)" "$work/$level.sim.log" | sed "s/^/$level shift: /"
  local result
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/$level.sim.log" | tail -n 1)
  if [[ "$result" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    echo "FAIL $level: simulation ended without a result, see $work/$level.sim.log"
    failed=$((failed + 1))
  fi
}

break_chain=""
[ $demo -eq 1 ] && break_chain=3

trace ddm_tile "$tile_db" "" "$break_chain" || finish
trace ddm_top "$top_db" "$work/ddm_tile.lengths" "" || finish

simulate ddm_tile "$cells" "$work/ddm_tile.v"
simulate ddm_top -DLEVEL_TOP -DFUNCTIONAL -I"$sram" "$cells" "$work/ddm_tile.v" "$work/ddm_top.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# The demonstration passes only if the broken chain fails at both levels
if [ $demo -eq 1 ]; then
  if grep -q "^FAIL chain 3" "$work/ddm_tile.sim.log" && grep -q "^FAIL chain 3" "$work/ddm_top.sim.log"; then
    echo "broken link in tile chain 3 found at both levels"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "FAIL the broken link in tile chain 3 was not found"
  echo "0 passed, 1 failed"
  exit 1
fi
finish
