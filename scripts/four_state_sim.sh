#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state_sim.sh : four-state power-up simulation of the top RTL
# ----------------------------------------------------------------------------
#
# Usage: scripts/four_state_sim.sh [--demo-fail] [WORK_DIR]

set -u

demo=0
if [ "${1:-}" = "--demo-fail" ]; then
  demo=1
  shift
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/four_state}")
rm -rf "$work"
mkdir -p "$work/rtl"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# RTL copy
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json not read"
for file in $files; do
  cp "$root/$file" "$work/rtl/" || fail "$file missing"
done

# Failure demonstration: map_tlast loses its reset
if [ $demo -eq 1 ]; then
  python3 - "$work/rtl/ddm_map_stream.sv" <<'PYTHON' || fail "demonstration patch not applied"
import sys
path = sys.argv[1]
text = open(path).read()
line = "      map_tlast  <= 1'b0;\n"
if text.count(line) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(line, ""))
PYTHON
  echo "demonstration: map_tlast has no reset in $work/rtl/ddm_map_stream.sv"
fi

# Build with the kit's cell and SRAM models
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sources=()
for file in $files; do
  sources+=("$work/rtl/$(basename "$file")")
done
sources+=("$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
iverilog -g2012 -DFUNCTIONAL -o "$work/four_state.vvp" -s four_state_tb \
  "${sources[@]}" "$root/tests/cases/four_state_top/four_state_tb.sv" > "$work/build.log" 2>&1 \
  || fail "build failed, see $work/build.log"

# Control outputs
(cd "$root" && vvp -n "$work/four_state.vvp") > "$work/sim.log" 2>&1
grep -vE "passed, [0-9]+ failed$|finish called" "$work/sim.log"
result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/sim.log" | tail -n 1)
if ! [[ "$result" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  [ $demo -eq 1 ] && fail "simulation ended without a result, see $work/sim.log"
  result="no result, see $work/sim.log"
fi

if [ $demo -eq 1 ]; then
  echo "simulation of the patched copy: $result"
  if [ "${BASH_REMATCH[2]}" -gt 0 ] && grep -q "^FAIL map_tlast" "$work/sim.log"; then
    echo "demonstration: the missing reset was found"
    echo "1 passed, 0 failed"
    exit 0
  fi
  fail "demonstration: the missing reset was not found"
fi

passed=0
failed=0
if [[ "$result" =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
  echo "control outputs: $result"
  passed=$((passed + 1))
else
  echo "FAIL control outputs: $result"
  failed=$((failed + 1))
fi

# Status part
# Every run is a power-up of its own, because no reset returns the flops to X.
# Each entry holds the release order, the least gap between the releases (ns)
# and the capture time after the second release (ns).
iverilog -g2012 -DFUNCTIONAL -o "$work/four_state_status.vvp" -s four_state_status_tb \
  "${sources[@]}" "$root/tests/cases/four_state_status/four_state_status_tb.sv" > "$work/build_status.log" 2>&1 \
  || fail "status bench build failed, see $work/build_status.log"

status_runs=(
  "compute_first 2000  201"
  "compute_first 2000  300"
  "compute_first 2000  420"
  "compute_first 20960 201"
  "compute_first 20960 300"
  "compute_first 20960 420"
  "ring_first    100   150"
  "ring_first    100   200"
  "ring_first    100   280"
  "ring_first    2000  150"
  "ring_first    2000  200"
  "ring_first    2000  280"
)
for run in "${status_runs[@]}"; do
  read -r order gap capture <<< "$run"
  name="status_${order}_${gap}_${capture}"
  (cd "$root" && vvp -n "$work/four_state_status.vvp" +order="$order" +gap_ns="$gap" +capture_ns="$capture") \
    > "$work/$name.log" 2>&1
  grep -E "^(capture|first status|no status|status read)" "$work/$name.log" | sed "s/^/$name: /"
  if grep -q "^1 passed, 0 failed$" "$work/$name.log" && ! grep -q "^FAIL" "$work/$name.log"; then
    passed=$((passed + 1))
  else
    grep "^FAIL" "$work/$name.log" | sed "s/^FAIL /FAIL $name: /"
    grep -q "^FAIL" "$work/$name.log" || echo "FAIL $name: no result, see $work/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
