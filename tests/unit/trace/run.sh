#!/usr/bin/env bash
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD:-build}
case "$BUILD_DIR" in /*) ;; *) BUILD_DIR="$ROOT/$BUILD_DIR" ;; esac
OUT="$BUILD_DIR/trace"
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
RTL="$PKG $FRAME/c2c_secded_enc.sv $FRAME/c2c_secded_dec.sv rtl/subsystem/common/c2c_sram_2p.sv \
  rtl/subsystem/common/c2c_clock_gate.sv rtl/subsystem/trace/c2c_trace.sv"

# LINT, prototype and chip forms of the capture clock gate
for form in prototype tapeout; do
  define=""
  [ $form = tapeout ] && define="-DC2C_TAPEOUT"
  if verilator --lint-only -Wall $define tests/unit/trace/lint.vlt $RTL --top-module c2c_trace \
       > "$OUT/lint_$form.log" 2>&1; then
    record pass "lint c2c_trace $form"
  else
    grep -m 5 '%' "$OUT/lint_$form.log"
    record fail "lint c2c_trace $form"
  fi
done

# BUILD
VFLAGS="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2"
for form in prototype tapeout; do
  define=""
  [ $form = tapeout ] && define="-DC2C_TAPEOUT"
  if ! verilator $VFLAGS $define --Mdir "$OUT/tb_trace_$form" -o tb_trace --top-module tb_trace $RTL \
       tests/unit/trace/tb_trace.sv > "$OUT/build_tb_trace_$form.log" 2>&1; then
    tail -20 "$OUT/build_tb_trace_$form.log"
    record fail "build tb_trace $form"
  fi
done
TB="$OUT/tb_trace_prototype/tb_trace"

# run_case name expect(pass|fail) args...
run_case() {
  local name=$1 expect=$2
  shift 2
  local log="$OUT/run_$name.log"
  if ! command -v "$TB" > /dev/null; then
    record fail "$name (not built)"
    return
  fi
  timeout 600 "$TB" "$@" > "$log" 2>&1
  local verdict=none
  grep -q '^PASS ' "$log" && verdict=pass
  grep -q '^FAIL ' "$log" && verdict=fail
  grep '^ERROR\|^FAIL\|^PASS' "$log" | head -6 | sed 's/^/    /'
  if [ "$expect" = pass ] && [ "$verdict" = pass ]; then
    record pass "$name"
  elif [ "$expect" = fail ] && [ "$verdict" = fail ]; then
    record pass "$name (bad input caught)"
  else
    record fail "$name (verdict $verdict, expected $expect)"
  fi
}

# TESTS
for test in immediate fill link_down qualified header_rx header_tx post_one wrap mask dense registers ecc reset; do
  run_case "$test" pass +test=$test
done
for seed in 11 4242; do
  run_case "header_rx_seed$seed" pass +test=header_rx +verilator+seed+$seed
  run_case "dense_seed$seed" pass +test=dense +verilator+seed+$seed
done
run_case header_tx_bad_model fail +test=header_tx +bad_model

# CAPTURE CLOCK GATE
# Every run also compares the gated trace with an ungated copy, cycle by cycle.
run_case gated pass +test=gated
run_case gated_seed77 pass +test=gated +verilator+seed+77
run_case gated_bad_gate fail +test=gated +bad_gate
TB="$OUT/tb_trace_tapeout/tb_trace"
for test in gated dense reset header_tx; do
  run_case "${test}_tapeout" pass +test=$test
done
run_case gated_bad_gate_tapeout fail +test=gated +bad_gate

# FOUR-STATE RUNS
TB=vvp
for form in prototype tapeout; do
  define=""
  [ $form = tapeout ] && define="-DC2C_TAPEOUT"
  if iverilog -g2012 $define -o "$OUT/xcheck_$form.vvp" $RTL tests/unit/trace/tb_trace_xcheck.sv -s tb_trace_xcheck \
       > "$OUT/build_xcheck_$form.log" 2>&1; then
    run_case "xcheck_$form" pass -n "$OUT/xcheck_$form.vvp"
  else
    grep -v sorry "$OUT/build_xcheck_$form.log" | head -5
    record fail "build tb_trace_xcheck $form"
  fi
done
[ -f "$OUT/xcheck_prototype.vvp" ] && run_case xcheck_unknown_input fail -n "$OUT/xcheck_prototype.vvp" +unknown_input

echo "trace: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
