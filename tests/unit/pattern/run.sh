#!/usr/bin/env bash
# Payload checker unit tests: the receive lane checker driven with lane FIFO entries, and the
# register window of the register bank. Run from the repository root.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD:-build}
case "$BUILD_DIR" in /*) ;; *) BUILD_DIR="$ROOT/$BUILD_DIR" ;; esac
OUT="$BUILD_DIR/pattern"
mkdir -p "$OUT"

RTL="$ROOT/rtl/subsystem"
TESTS="$ROOT/tests/unit/pattern"
SIM_FLAGS="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD"

passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

build() {
  local name=$1 top=$2; shift 2
  if ! verilator $SIM_FLAGS +incdir+"$TESTS" --top-module "$top" -Mdir "$OUT/obj_$name" -o sim "$@" > "$OUT/build_$name.log" 2>&1; then
    fail "build_$name"; grep -m 10 "%Error" "$OUT/build_$name.log"
    return 1
  fi
}

# Every test of a bench prints its own PASS or FAIL line, and the bench ends with its own count.
run() {
  local name=$1 binary=$2; shift 2
  local log="$OUT/run_$name.log"
  if [ ! -x "$binary" ]; then fail "$name (not built)"; return; fi
  timeout 300 "$binary" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(ERROR|FAIL)" "$log" | head -20 | sed "s/^/    /"
  local passes fails
  passes=$(grep -c "^PASS" "$log")
  fails=$(grep -c "^FAIL" "$log")
  if [ $status -ne 0 ] || [ "$passes" -eq 0 ] || ! grep -q "^$passes passed, $fails failed" "$log"; then
    fail "$name (exit $status, no closing count of its own)"
    return
  fi
  grep "^PASS" "$log" | sed "s/^PASS /PASS $name: /"
  grep "^FAIL" "$log" | sed "s/^FAIL /FAIL $name: /"
  passed=$((passed + passes))
  failed=$((failed + fails))
}

build check tb_pattern_check "$RTL/c2c_pkg.sv" "$RTL/common/c2c_sync_bit.sv" "$RTL/common/c2c_sram_2p.sv" \
  "$RTL/pcs/c2c_pattern_check.sv" "$TESTS/tb_pattern_check.sv" &&
  run pattern_check "$OUT/obj_check/sim"
build regs tb_pattern_regs "$RTL/c2c_pkg.sv" "$RTL/regs/c2c_regbank.sv" "$TESTS/tb_pattern_regs.sv" &&
  run pattern_regs "$OUT/obj_regs/sim"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
