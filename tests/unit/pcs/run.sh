#!/usr/bin/env bash
# Lane PCS and clock-crossing unit tests. Run from the repository root.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD:-build}
case "$BUILD_DIR" in /*) ;; *) BUILD_DIR="$ROOT/$BUILD_DIR" ;; esac
OUT="$BUILD_DIR/pcs"
mkdir -p "$OUT"

RTL="$ROOT/rtl/subsystem"
TESTS="$ROOT/tests/unit/pcs"
COMMON="$RTL/common/c2c_sync_bit.sv $RTL/common/c2c_reset_sync.sv $RTL/common/c2c_sram_2p.sv $RTL/common/c2c_async_fifo.sv"
PCS="$RTL/common/c2c_clock_gate.sv $RTL/pcs/c2c_scrambler.sv $RTL/pcs/c2c_descrambler.sv $RTL/pcs/c2c_header_lock.sv \
  $RTL/pcs/c2c_pcs_tx.sv $RTL/pcs/c2c_pcs_rx.sv"
SIM_FLAGS="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD"

passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

# LINT
lint() {
  local name=$1 top=$2; shift 2
  if verilator --lint-only -Wall "$TESTS/lint.vlt" "$@" --top-module "$top" > "$OUT/lint_$name.log" 2>&1; then
    pass "lint_$name"
  else
    fail "lint_$name"; sed -n 1,20p "$OUT/lint_$name.log"
  fi
}
lint async_fifo c2c_async_fifo $COMMON
lint snapshot c2c_snapshot "$RTL/common/c2c_sync_bit.sv" "$RTL/common/c2c_snapshot.sv"
lint pulse_sync c2c_pulse_sync "$RTL/common/c2c_sync_bit.sv" "$RTL/common/c2c_pulse_sync.sv"
lint reset_sync c2c_reset_sync "$RTL/common/c2c_reset_sync.sv"
lint async_fifo_1x4 c2c_async_fifo -GWIDTH=1 -GDEPTH_LOG2=2 $COMMON
lint pcs_tx c2c_pcs_tx "$RTL/c2c_pkg.sv" $PCS
lint pcs_rx c2c_pcs_rx "$RTL/c2c_pkg.sv" $PCS
lint pcs_rx_tapeout c2c_pcs_rx -DC2C_TAPEOUT "$RTL/c2c_pkg.sv" $PCS

# RAM INFERENCE
for depth in 512 8192; do
  expect=$(( depth == 512 ? 2 : 32 ))
  log="$OUT/sram_${depth}x72.log"
  yosys -q -p "read_verilog -sv $RTL/common/c2c_sram_2p.sv; chparam -set DEPTH $depth -set WIDTH 72 c2c_sram_2p; synth_ecp5 -top c2c_sram_2p; tee -o $OUT/sram_${depth}x72.stat stat" > "$log" 2>&1
  found=$(awk '$2 == "DP16KD" {print $1}' "$OUT/sram_${depth}x72.stat" 2>/dev/null | tail -1)
  if [ "${found:-0}" = "$expect" ] && ! grep -q "TRELLIS_DPR16X4" "$OUT/sram_${depth}x72.stat"; then
    pass "sram_${depth}x72_infers_${expect}_dp16kd"
  else
    fail "sram_${depth}x72_infers_${expect}_dp16kd (found ${found:-none})"
  fi
done

# SIMULATIONS
build() {
  local name=$1 top=$2; shift 2
  if ! verilator $SIM_FLAGS --top-module "$top" -Mdir "$OUT/obj_$name" -o sim "$@" > "$OUT/build_$name.log" 2>&1; then
    fail "build_$name"; tail -20 "$OUT/build_$name.log"
    return 1
  fi
}

# A run passes when it prints at least one PASS line, no FAIL line, and exits cleanly.
run() {
  local name=$1 binary=$2; shift 2
  local log="$OUT/run_$name.log"
  if [ "$binary" != vvp ] && [ ! -x "$binary" ]; then fail "$name (not built)"; return; fi
  timeout 300 "$binary" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|ERROR|info)" "$log" | sed "s/^/    /"
  local passes fails
  passes=$(grep -c "^PASS" "$log")
  fails=$(grep -c "^FAIL" "$log")
  if [ $status -ne 0 ] || [ "$passes" -eq 0 ] || [ "$fails" -ne 0 ]; then
    fail "$name (exit $status, $passes pass lines, $fails fail lines)"
  else
    pass "$name"
  fi
}

build fifo9 tb_async_fifo $COMMON "$TESTS/tb_async_fifo.sv"
build fifo4 tb_async_fifo -DDEPTH_LOG2=4 $COMMON "$TESTS/tb_async_fifo.sv"
build fifo2 tb_async_fifo -DDEPTH_LOG2=2 $COMMON "$TESTS/tb_async_fifo.sv"
build sync_cells tb_sync_cells "$RTL/common/c2c_sync_bit.sv" "$RTL/common/c2c_pulse_sync.sv" "$RTL/common/c2c_reset_sync.sv" "$TESTS/tb_sync_cells.sv"
build snapshot tb_snapshot "$RTL/common/c2c_sync_bit.sv" "$RTL/common/c2c_snapshot.sv" "$TESTS/tb_snapshot.sv"
build loopback tb_pcs_loopback "$RTL/c2c_pkg.sv" $COMMON $PCS "$TESTS/tb_pcs_loopback.sv"
build loopback_tapeout tb_pcs_loopback -DC2C_TAPEOUT "$RTL/c2c_pkg.sv" $COMMON $PCS "$TESTS/tb_pcs_loopback.sv"

for clocks in "5000 6850" "9100 3300" "3000 23000" "5000 5000"; do
  set -- $clocks
  run "fifo_512_wr${1}_rd${2}" "$OUT/obj_fifo9/sim" +wr_half=$1 +rd_half=$2 +seed=$1
  run "fifo_16_wr${1}_rd${2}" "$OUT/obj_fifo4/sim" +wr_half=$1 +rd_half=$2 +seed=$2
done
run fifo_4_wr5000_rd6850 "$OUT/obj_fifo2/sim" +wr_half=5000 +rd_half=6850 +seed=9
run fifo_4_wr9100_rd3300 "$OUT/obj_fifo2/sim" +wr_half=9100 +rd_half=3300 +seed=10

run snapshot "$OUT/obj_snapshot/sim"
run sync_cells "$OUT/obj_sync_cells/sim"

for offset in 0 1 2 3 4 5 6 7 29 66 97 131; do
  run "loopback_offset$offset" "$OUT/obj_loopback/sim" +scenario=clean +offset=$offset +seed=$((offset + 1))
done
for offset in 0 1 2 3; do
  run "square_wave_offset$offset" "$OUT/obj_loopback/sim" +scenario=square +offset=$offset
  run "lane_faults_offset$offset" "$OUT/obj_loopback/sim" +scenario=faults +offset=$offset +seed=$((offset + 7))
done
run tx_underrun_and_restart "$OUT/obj_loopback/sim" +scenario=underrun +offset=1 +seed=3

# BLOCK CLOCK GATE
# Every loopback run above also compares the gated receive PCS with an ungated copy, cycle by cycle.
for offset in 0 5 66; do
  run "held_lane_offset$offset" "$OUT/obj_loopback/sim" +scenario=held +offset=$offset +seed=$((offset + 21))
  run "held_lane_tapeout_offset$offset" "$OUT/obj_loopback_tapeout/sim" +scenario=held +offset=$offset \
    +seed=$((offset + 21))
done
run faults_tapeout_offset2 "$OUT/obj_loopback_tapeout/sim" +scenario=faults +offset=2 +seed=9
run clean_tapeout_offset29 "$OUT/obj_loopback_tapeout/sim" +scenario=clean +offset=29 +seed=30

# FOUR-STATE RUNS, prototype and chip forms of the clock gate
for form in prototype tapeout; do
  define=""
  [ $form = tapeout ] && define="-DC2C_TAPEOUT"
  if iverilog -g2012 $define -o "$OUT/four_state_$form.vvp" -s tb_four_state "$RTL/c2c_pkg.sv" $COMMON \
       "$RTL/common/c2c_snapshot.sv" "$RTL/common/c2c_pulse_sync.sv" $PCS "$TESTS/tb_four_state.sv" \
       > "$OUT/build_four_state_$form.log" 2>&1; then
    run "four_state_$form" vvp -n "$OUT/four_state_$form.vvp"
  else
    fail "build_four_state_$form"; tail -20 "$OUT/build_four_state_$form.log"
  fi
done

# The loopback check must catch a wrong expected qualified flag on entry 500.
log="$OUT/run_wrong_expect.log"
timeout 300 "$OUT/obj_loopback/sim" +scenario=clean +offset=3 +wrong_expect=500 > "$log" 2>&1
if grep -q "^FAIL pcs_loopback_exact" "$log" && grep -q "entry 500 .* flags" "$log"; then
  pass "wrong_expected_vector_is_caught"
else
  fail "wrong_expected_vector_is_caught"
fi

# The lockstep check must catch a block gate that closes one cycle early.
for binary in obj_loopback obj_loopback_tapeout; do
  log="$OUT/run_bad_gate_$binary.log"
  timeout 300 "$OUT/$binary/sim" +scenario=held +offset=5 +seed=26 +bad_gate > "$log" 2>&1
  grep -m 2 "^ERROR" "$log" | sed "s/^/    /"
  if grep -q "^FAIL pcs_held_lane_stops_and_resumes" "$log" && grep -q "ungated" "$log"; then
    pass "early_closing_block_gate_is_caught ($binary)"
  else
    fail "early_closing_block_gate_is_caught ($binary)"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
