#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${BUILD:-$ROOT/build}/link
mkdir -p "$OUT"
cd "$OUT"

RTL=$ROOT/rtl/subsystem
TB=$ROOT/tests/unit/link
PKG=$RTL/c2c_pkg.sv
SYNC="$RTL/common/c2c_sync_bit.sv $RTL/common/c2c_reset_sync.sv $RTL/common/c2c_clock_divider.sv"
VFLAGS="--binary --timing -O2 -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD"

passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

# Adds a testbench's own tally; a run without its closing line counts as one failure.
tally() {
  local name=$1 log=$2 line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$line" ]; then
    fail "$name: no closing line, see $log"
    return
  fi
  grep -E '^(PASS|FAIL)' "$log"
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

# A run on a deliberately bad input must end with its check failing.
expect_caught() {
  local name=$1 log=$2
  grep -E '^FAIL' "$log" | head -3 | sed 's/^/    seen: /'
  if grep -qE '^0 passed, [1-9][0-9]* failed$' "$log"; then
    pass "$name"
  else
    fail "$name: the injected fault went unnoticed, see $log"
  fi
}

# LINT
for unit in link/c2c_bond link/c2c_row_scheduler link/c2c_activity_monitor; do
  if verilator --lint-only -Wall "$TB/lint.vlt" "$PKG" $SYNC "$RTL/$unit.sv" \
       --top-module "$(basename "$unit")" > "lint_$(basename "$unit").log" 2>&1; then
    pass "lint $(basename "$unit")"
  else
    fail "lint $(basename "$unit"), see $OUT/lint_$(basename "$unit").log"
  fi
done

# BOND
if verilator $VFLAGS --top-module tb_bond -Mdir bond_obj "$PKG" "$RTL/link/c2c_bond.sv" \
     "$TB/tb_bond.sv" > bond_build.log 2>&1; then
  ./bond_obj/Vtb_bond > bond.log 2>&1
  tally tb_bond bond.log
  ./bond_obj/Vtb_bond +mode=inject_order > bond_inject.log 2>&1
  expect_caught "bond order check catches two swapped lanes" bond_inject.log
else
  fail "tb_bond build, see $OUT/bond_build.log"
fi

# ROW SCHEDULER
if verilator $VFLAGS --top-module tb_row_scheduler -Mdir sched_obj "$PKG" $SYNC \
     "$RTL/link/c2c_row_scheduler.sv" "$TB/tb_row_scheduler.sv" > sched_build.log 2>&1; then
  ./sched_obj/Vtb_row_scheduler > sched.log 2>&1
  tally tb_row_scheduler sched.log
  ./sched_obj/Vtb_row_scheduler +mode=inject_fill > sched_inject.log 2>&1
  expect_caught "fill-limit assertion catches an under-reported level" sched_inject.log
else
  fail "tb_row_scheduler build, see $OUT/sched_build.log"
fi

# SCHEDULER AND BOND THROUGH THE LANE FIFOS
if verilator $VFLAGS --top-module tb_link_loop -Mdir loop_obj "$PKG" $SYNC "$RTL/common/c2c_sram_2p.sv" \
     "$RTL/common/c2c_async_fifo.sv" "$RTL/link/c2c_row_scheduler.sv" "$RTL/link/c2c_bond.sv" \
     "$TB/tb_link_loop.sv" > loop_build.log 2>&1; then
  ./loop_obj/Vtb_link_loop > loop.log 2>&1
  tally tb_link_loop loop.log
else
  fail "tb_link_loop build, see $OUT/loop_build.log"
fi

# FOUR-STATE SMOKE RUNS, which also check that no control output is unknown after reset
if iverilog -g2012 -o bond_4state.vvp "$PKG" "$RTL/link/c2c_bond.sv" "$TB/tb_bond.sv" \
     > bond_4state_build.log 2>&1; then
  vvp -n bond_4state.vvp +mode=smoke > bond_4state.log 2>&1
  tally "tb_bond four-state" bond_4state.log
else
  fail "tb_bond four-state build, see $OUT/bond_4state_build.log"
fi
if iverilog -g2012 -o sched_4state.vvp "$PKG" $SYNC "$RTL/link/c2c_row_scheduler.sv" \
     "$TB/tb_row_scheduler.sv" > sched_4state_build.log 2>&1; then
  vvp -n sched_4state.vvp +mode=smoke > sched_4state.log 2>&1
  tally "tb_row_scheduler four-state" sched_4state.log
else
  fail "tb_row_scheduler four-state build, see $OUT/sched_4state_build.log"
fi

# ACTIVITY MONITOR, four-state, with the prototype and chip forms of the divider
for form in prototype tapeout; do
  define=""
  [ $form = tapeout ] && define="-DC2C_TAPEOUT"
  if iverilog -g2012 $define -o "activity_$form.vvp" $SYNC "$RTL/link/c2c_activity_monitor.sv" \
       "$TB/tb_activity_monitor.sv" > "activity_${form}_build.log" 2>&1; then
    vvp -n "activity_$form.vvp" > "activity_$form.log" 2>&1
    tally "tb_activity_monitor $form" "activity_$form.log"
  else
    fail "tb_activity_monitor $form build, see $OUT/activity_${form}_build.log"
  fi
done
if [ -f activity_prototype.vvp ]; then
  vvp -n activity_prototype.vvp +bad_divider > activity_bad_divider.log 2>&1
  if grep -q "^FAIL toggle_every_8_lane_clocks" activity_bad_divider.log; then
    pass "divided toggle check catches an enable held high"
  else
    fail "divided toggle check missed an enable held high, see $OUT/activity_bad_divider.log"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
