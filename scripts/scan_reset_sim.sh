#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_reset_sim.sh : first maps after a scan shift, final netlists
# ----------------------------------------------------------------------------
#
# Usage: scripts/scan_reset_sim.sh [--demo-fail] [WORK_DIR]

set -u

demo=0
if [ "${1:-}" = "--demo-fail" ]; then
  demo=1
  shift
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/scan_reset}")
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Netlists
# Verilator can't run the kit's cell models, so the final netlists are taken
# as the last sign-off run of each level flattened them, with cell functions
# from Liberty.
signoff_dir=$root/build/signoff
cp "$signoff_dir/ddm_top/gatesim/final/flat.sv" "$work/ddm_top.sv" \
  || fail "no flattened block netlist, run the block's sign-off first"
cp "$signoff_dir/ddm_tile/gatesim/final/flat.sv" "$work/ddm_tile.sv" \
  || fail "no flattened tile netlist, run the tile's sign-off first"
cp "$signoff_dir/ddm_top/gatesim/final/models.sv" "$work/models.sv" \
  || fail "no SRAM and clock gate models from the block's sign-off"
ls -l --time-style=+%F.%H:%M "$signoff_dir/ddm_top/layout/final.v" "$signoff_dir/ddm_tile/layout/final.v" \
  | awk '{print "netlist " $7 " of " $6}'

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --x-initial unique --x-assign unique --build-jobs 4 \
  --Mdir "$work/obj" --top-module ddm_top_tb -o bench \
  "$work/ddm_top.sv" "$work/ddm_tile.sv" "$work/models.sv" \
  "$root/rtl/ddm_pkg.sv" "$root/tb/ddm_top_tb.sv" > "$work/build.log" 2>&1 \
  || fail "build failed, see $work/build.log"

# One run: random start, a shift longer than the longest chain (2,446 flops),
# then both resets at their minimum lengths
shift_cycles=2500
run() {
  local name=$1 folder=$2 seed=$3
  (cd "$folder" && "$work/obj/bench" +test=scan_reset +shift_cycles=$shift_cycles \
    +verilator+rand+reset+2 +verilator+seed+$seed +period_ns=8.1459) > "$work/$name.log" 2>&1
  grep -E "^(ERROR|maps checked)|%Error" "$work/$name.log" | head -n 3 | sed "s/^/$name: /"
  grep -q "^BENCH PASS" "$work/$name.log" && ! grep -qE "BENCH FAIL|%Error|^ERROR" "$work/$name.log"
}

# Failure demonstration: map 0 cell 5 expected one higher than the model gives
if [ $demo -eq 1 ]; then
  mkdir -p "$work/demo/tests/cases"
  cp -r "$root/tests/cases/top_scan_reset" "$work/demo/tests/cases/"
  python3 - "$work/demo/tests/cases/top_scan_reset/maps.hex" <<'PYTHON' || fail "demonstration patch not applied"
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
cells = [n for n, line in enumerate(lines) if line and not line.startswith("//")]
lines[cells[5]] = f"{(int(lines[cells[5]], 16) + 1) & 0xFFFFFFFF:08x}"
open(path, "w").write("\n".join(lines))
PYTHON
  echo "demonstration: map 0 cell 5 changed in $work/demo/tests/cases/top_scan_reset/maps.hex"
  if run demo "$work/demo" 11; then
    fail "demonstration: the changed first map was not found"
  fi
  if ! grep -q "^ERROR .*map 0 cell 5" "$work/demo.log"; then
    fail "demonstration: the run failed, but not on map 0 cell 5"
  fi
  echo "demonstration: the changed first map was found"
  echo "1 passed, 0 failed"
  exit 0
fi

passed=0
failed=0
for seed in 11 12 13; do
  if run "seed$seed" "$root" "$seed"; then
    echo "seed $seed: first maps match the model"
    passed=$((passed + 1))
  else
    echo "FAIL seed $seed, see $work/seed$seed.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
