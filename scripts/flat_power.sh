#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_power.sh : block power, flat, from gate-level simulation
# ----------------------------------------------------------------------------
#
# Usage: scripts/flat_power.sh [WORK_DIR]
# Netlists and parasitics come from the environment, as for flat timing
# (TILE_NETLIST, TOP_NETLIST, TILE_SPEF_DIR, TOP_SPEF_DIR).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/own-checks/flat_power}")
sessions=${POWER_SESSIONS:-"func.typ func.slow func.fast shift.typ shift.slow shift.fast"}
jobs=${POWER_JOBS:-6}
build_jobs=${POWER_BUILD_JOBS:-4}
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}
check() {
  local name=$1 log=$2
  shift 2
  if "$@" > "$log" 2>&1; then
    return 0
  fi
  echo "FAIL $name, see $log"
  failed=$((failed + 1))
  return 1
}
# The window as the simulation opened and closed it, with the period
window_line() {
  local log=$1 period=$2 cycles=$3
  local line
  line=$(grep -E "^WINDOW [0-9]+ [0-9]+ ps$" "$log")
  if [ -z "$line" ]; then
    echo "FAIL no activity window in $log" >&2
    failed=$((failed + 1))
    return 1
  fi
  echo "$(echo "$line" | cut -d' ' -f2-3) $period $cycles"
}
tally() {
  local log=$1
  grep -E "^(PASS|FAIL|NOTE)" "$log"
  passed=$((passed + $(grep -c "^PASS" "$log")))
  failed=$((failed + $(grep -c "^FAIL" "$log")))
}

for name in TILE_NETLIST TOP_NETLIST TILE_SPEF_DIR TOP_SPEF_DIR FLOW_HOME PDK_ROOT; do
  if [ -z "${!name:-}" ] || [ ! -e "${!name}" ]; then
    echo "FAIL no $name (${!name:-unset})"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ] || finish

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Models come from the typical Liberty's functions. Yosys leaves out the
# clock gates, whose latch has no function there, so they have models of
# their own.
cases="$root/tests/cases/flat_power"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
check "cell models" "$work/cells.log" \
  yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  || finish
missing=$(cat "$TILE_NETLIST" "$TOP_NETLIST" | grep -oE "^ *sg13g2_[a-z0-9_]+" | sort -u | while read -r cell; do
  grep -q "^module $cell(" "$work/cells.v" || grep -q "^module $cell " "$root/scripts/flat_power_cells.sv" || echo "$cell"
done)
if [ -n "$missing" ]; then
  echo "FAIL cells without a model: $missing"
  failed=$((failed + 1))
  finish
fi
models=(-I"$sram" "$work/cells.v" "$root/scripts/flat_power_cells.sv"
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$TILE_NETLIST" "$TOP_NETLIST")
verilator_flags=(--timing -j "$build_jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD)

# The traced models compile without optimisation: at -O1 their trace code
# took over 20 minutes, at -O0 five, and they run for a few minutes only.
# Synthesis names many cells with a leading underscore, which Verilator
# leaves out of a trace unless told.
traced_flags=(--trace-saif --trace-underscore --prefix Vbench -CFLAGS -O0)

# ----------------------------------------------------------------------------
# Workload: the bench's sustained run on the final netlists, recorded
# ----------------------------------------------------------------------------
# Verilator stops with an internal error when the bench itself is traced, so
# the bench run records every port change, and a replay of that record on the
# same netlists is traced.
check "bench build" "$work/record.build.log" \
  verilator --binary "${verilator_flags[@]}" -CFLAGS -O1 --top-module ddm_top_tb --Mdir "$work/record" \
    "$root/rtl/ddm_pkg.sv" "${models[@]}" "$root/tb/ddm_top_tb.sv" "$cases/flat_power_recorder.sv" -o bench \
  || finish
(cd "$root" && "$work/record/bench" +test=workload +period_ns=8.1459 +port_log="$work/workload.ports") \
  > "$work/record.log" 2>&1
if grep -q "^BENCH PASS" "$work/record.log"; then
  echo "PASS workload bench on the final netlists"
  passed=$((passed + 1))
else
  echo "FAIL workload bench on the final netlists, see $work/record.log"
  failed=$((failed + 1))
  finish
fi
python3 "$root/scripts/flat_power_record.py" window "$work/workload.ports" \
  "$root/tests/cases/top_workload/map_info.hex" "$work/window.request" > "$work/window.log" 2>&1
tally "$work/window.log"
python3 "$root/scripts/flat_power_record.py" order "$work/workload.ports" "$work/workload.replay" \
  > "$work/order.log" 2>&1
tally "$work/order.log"
[ $failed -eq 0 ] || finish

# Replay, traced over the window
check "replay build" "$work/replay.build.log" \
  verilator --cc --exe --build "${verilator_flags[@]}" "${traced_flags[@]}" --top-module flat_power_replay_tb \
    --Mdir "$work/replay" "${models[@]}" "$cases/flat_power_replay_tb.sv" "$cases/flat_power_recorder.sv" \
    "$root/scripts/flat_power_sim.cpp" -o replay \
  || finish
read -r from_ps to_ps period_ns cycles _ < "$work/window.request"
check "replay run" "$work/replay.log" \
  "$work/replay/replay" +record="$work/workload.replay" +saif="$work/func.saif" \
    +window_from_ps="$from_ps" +window_to_ps="$to_ps" +port_log="$work/replay.ports" \
  || finish
python3 "$root/scripts/flat_power_record.py" compare "$work/workload.ports" "$work/replay.ports" \
  > "$work/compare.log" 2>&1
tally "$work/compare.log"
window_line "$work/replay.log" "$period_ns" "$cycles" > "$work/window.func.txt" || finish
python3 "$root/scripts/flat_power_record.py" activity "$work/window.func.txt" "$work/func.saif" \
  "$work/func.activity" > "$work/func.activity.log" 2>&1
tally "$work/func.activity.log"

# ----------------------------------------------------------------------------
# Shift: every chain shifting random bits at 25 MHz
# ----------------------------------------------------------------------------
# The longest chain holds 2,362 flops, so the window from cycle 2,500 to
# 4,500 sees every chain full of random bits.
check "shift build" "$work/shift.build.log" \
  verilator --cc --exe --build "${verilator_flags[@]}" "${traced_flags[@]}" --top-module flat_power_shift_tb \
    --Mdir "$work/shift" "${models[@]}" "$cases/flat_power_shift_tb.sv" "$root/scripts/flat_power_sim.cpp" -o shift \
  || finish
check "shift run" "$work/shift.log" \
  "$work/shift/shift" +saif="$work/shift.saif" +window_from_ps=100010000 +window_to_ps=180010000 +stop_cycle=4600 \
  || finish
window_line "$work/shift.log" 40.0 2000 > "$work/window.shift.txt" || finish
python3 "$root/scripts/flat_power_record.py" activity "$work/window.shift.txt" "$work/shift.saif" \
  "$work/shift.activity" > "$work/shift.activity.log" 2>&1
tally "$work/shift.activity.log"
[ $failed -eq 0 ] || finish

# ----------------------------------------------------------------------------
# Power, one sta session for each mode and corner
# ----------------------------------------------------------------------------
for session in $sessions; do
  echo "$session"
done | xargs -P "$jobs" -I{} bash -c '
  session={}
  mode=${session%%.*}
  corner=${session#*.}
  scope=flat_power_replay_tb/dut
  [ "$mode" = shift ] && scope=flat_power_shift_tb/dut
  FLAT_MODE=$mode FLAT_CORNER=$corner POWER_OUT='"$work"' POWER_ACTIVITY='"$work"'/$mode.activity POWER_SCOPE=$scope \
  FLAT_OUT='"$work"'/stitch.$session \
    sta -no_init -no_splash -exit '"$root"'/scripts/flat_power.tcl > '"$work"'/$session.log 2>&1
'
python3 "$root/scripts/flat_power_report.py" --work "$work" --tile-netlist "$TILE_NETLIST" \
  --top-netlist "$TOP_NETLIST" --sram-lib-dir "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib" \
  --sessions $sessions > "$work/report.txt" 2>&1
result=$(tail -n 1 "$work/report.txt")
grep -E "^(PASS|FAIL|NOTE|FIGURE)" "$work/report.txt"
if [[ "$result" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  passed=$((passed + BASH_REMATCH[1]))
  failed=$((failed + BASH_REMATCH[2]))
else
  echo "FAIL power report ended without a result, see $work/report.txt"
  failed=$((failed + 1))
fi
finish
