#!/usr/bin/env bash
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD:-build}
case "$BUILD_DIR" in /*) ;; *) BUILD_DIR="$ROOT/$BUILD_DIR" ;; esac
OUT="$BUILD_DIR/frame"
mkdir -p "$OUT"
cd "$ROOT"

passed=0
failed=0
record() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1)); echo "PASS $2"
  else
    failed=$((failed + 1)); echo "FAIL $2"
  fi
}

PKG=rtl/subsystem/c2c_pkg.sv
FRAME=rtl/subsystem/frame
SRAM=rtl/subsystem/common/c2c_sram_2p.sv
RTL="$PKG $FRAME/c2c_secded_enc.sv $FRAME/c2c_secded_dec.sv $FRAME/c2c_framer_tx.sv $FRAME/c2c_framer_rx.sv"

# LINT
for top in c2c_secded_enc c2c_secded_dec c2c_framer_tx c2c_framer_rx; do
  if verilator --lint-only -Wall tests/unit/frame/lint.vlt $RTL $SRAM --top-module $top \
       > "$OUT/lint_$top.log" 2>&1; then
    record pass "lint $top"
  else
    grep -m 5 '%' "$OUT/lint_$top.log"
    record fail "lint $top"
  fi
done

# BUILDS
VFLAGS="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2"
build() {  # name top sources...
  local name=$1 top=$2
  shift 2
  if verilator $VFLAGS --Mdir "$OUT/$name" -o "$name" --top-module "$top" "$@" > "$OUT/build_$name.log" 2>&1; then
    return 0
  fi
  tail -20 "$OUT/build_$name.log"
  return 1
}

# run_case name binary expect(pass|fail) args...
run_case() {
  local name=$1 binary=$2 expect=$3
  shift 3
  local log="$OUT/run_$name.log"
  if ! command -v "$binary" > /dev/null; then
    record fail "$name (not built)"
    return
  fi
  timeout 900 "$binary" "$@" > "$log" 2>&1
  local verdict=none
  grep -q '^PASS ' "$log" && verdict=pass
  grep -q '^FAIL ' "$log" && verdict=fail
  grep '^ERROR\|^FAIL\|^PASS\|^rate:\|^abort:\|^arbiter:\|^loop:\|^secded:\|^xcheck:\|^reset:\|^rule\|^rx_bound:' "$log" \
    | head -8 | sed 's/^/    /'
  if [ "$expect" = pass ] && [ "$verdict" = pass ]; then
    record pass "$name"
  elif [ "$expect" = fail ] && [ "$verdict" = fail ]; then
    record pass "$name (bad input caught)"
  else
    record fail "$name (verdict $verdict, expected $expect)"
  fi
}

build tb_secded tb_secded $FRAME/c2c_secded_enc.sv $FRAME/c2c_secded_dec.sv tests/unit/frame/tb_secded.sv \
  || record fail "build tb_secded"
run_case secded "$OUT/tb_secded/tb_secded" pass
run_case secded_bad_input "$OUT/tb_secded/tb_secded" fail +bad_input

build tb_framer tb_framer $RTL $SRAM tests/unit/frame/tb_framer.sv || record fail "build tb_framer"

TB="$OUT/tb_framer/tb_framer"
for test in loop_mixed loop_short loop_full arbiter rate malformed slots gating rx_bound txlink reset; do
  run_case "framer_$test" "$TB" pass +test=$test
done
for seed in 7 1234; do
  run_case "framer_loop_mixed_seed$seed" "$TB" pass +test=loop_mixed +verilator+seed+$seed
done
run_case framer_ecc "$TB" pass +test=ecc
run_case framer_abort "$TB" pass +test=abort
run_case framer_corrupted_beat "$TB" fail +test=loop_mixed +corrupt
run_case framer_rx_bound_one_over "$TB" fail +test=rx_bound +one_over

# FOUR-STATE RUN
if iverilog -g2012 -o "$OUT/xcheck.vvp" $RTL $SRAM tests/unit/frame/tb_framer_xcheck.sv -s tb_framer_xcheck \
     > "$OUT/build_xcheck.log" 2>&1; then
  run_case framer_xcheck vvp pass -n "$OUT/xcheck.vvp"
  run_case framer_xcheck_unknown_input vvp fail -n "$OUT/xcheck.vvp" +unknown_input
else
  grep -v sorry "$OUT/build_xcheck.log" | head -5
  record fail "build tb_framer_xcheck"
fi

echo "frame: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
