#!/usr/bin/env bash
# Lane-side payload checker smoke runs. Run from the repository root.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD:-build}
case "$BUILD_DIR" in /*) ;; *) BUILD_DIR="$ROOT/$BUILD_DIR" ;; esac
OUT="$BUILD_DIR/pattern_smoke"
mkdir -p "$OUT"

RTL="$ROOT/rtl/subsystem"
SOURCES="$RTL/c2c_pkg.sv $RTL/common/c2c_sync_bit.sv $RTL/common/c2c_sram_2p.sv $RTL/common/c2c_reset_sync.sv $RTL/common/c2c_async_fifo.sv \
  $RTL/common/c2c_clock_gate.sv $RTL/pcs/c2c_scrambler.sv $RTL/pcs/c2c_descrambler.sv $RTL/pcs/c2c_header_lock.sv \
  $RTL/pcs/c2c_pcs_tx.sv $RTL/pcs/c2c_pcs_rx.sv $RTL/pcs/c2c_pattern_check.sv"

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

# LINT
for top in c2c_pcs_tx c2c_pattern_check; do
  if verilator --lint-only -Wall "$ROOT/tests/unit/pcs/lint.vlt" $SOURCES --top-module $top > "$OUT/lint_$top.log" 2>&1; then
    pass "lint_$top"
  else
    fail "lint_$top"; sed -n 1,20p "$OUT/lint_$top.log"
  fi
done

# SIMULATION
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_pattern_lane_smoke \
     -Mdir "$OUT/obj" -o sim $SOURCES "$ROOT/tests/unit/pattern_smoke/tb_pattern_lane_smoke.sv" > "$OUT/build.log" 2>&1; then
  fail build; tail -20 "$OUT/build.log"
  echo "$passed passed, $failed failed"
  exit 1
fi

run() {
  local name=$1; shift
  local log="$OUT/run_$name.log"
  timeout 300 "$OUT/obj/sim" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|ERROR|info)" "$log" | sed "s/^/    /"
  if [ $status -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then pass "$name"; else fail "$name"; fi
}

run clean +scenario=clean +seed=1
run planted +scenario=planted +seed=2
run misrouted +scenario=misrouted +seed=3
run errors +scenario=errors +seed=4
run errors_seed5 +scenario=errors +seed=5
run lockloss +scenario=lockloss +seed=6
run disarm +scenario=disarm +seed=7
run flush +scenario=flush +seed=8

# The reference must catch RAM words that differ from what it expects.
log="$OUT/run_reference_fault.log"
timeout 300 "$OUT/obj/sim" +scenario=clean +seed=1 +reference_fault > "$log" 2>&1
grep -m 3 "^ERROR" "$log" | sed "s/^/    /"
if grep -q "^FAIL pattern_lane_clean" "$log" && grep -q "rules give" "$log" && grep -q "differ from the sent" "$log"; then
  pass reference_fault_is_caught
else
  fail reference_fault_is_caught
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
