#!/usr/bin/env bash
# Lint and unit tests of the SDRAM bridge, host bridge, memory arbiter and register bank.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/memhost
out=${BUILD:-$root/build}/memhost
case "$out" in /*) ;; *) out=$root/$out ;; esac
mkdir -p "$out"
cd "$root"

common=rtl/subsystem/common
passed=0
failed=0

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

# LINT
lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall --top-module "$top" "$here/lint.vlt" "$@" > "$out/lint_$top.log" 2>&1; then
    result "lint $top" pass
  else
    cat "$out/lint_$top.log"
    result "lint $top" fail
  fi
}

fifo_sources="$common/c2c_sync_bit.sv $common/c2c_reset_sync.sv $common/c2c_sram_2p.sv $common/c2c_async_fifo.sv"
lint c2c_sdram_ctrl rtl/board/c2c_sdram_ctrl.sv
lint c2c_sdram_bridge $fifo_sources rtl/board/c2c_sdram_ctrl.sv rtl/board/c2c_sdram_bridge.sv \
  "$root/tb/models/ecp5/ODDRX1F.sv" "$root/tb/models/ecp5/BB.sv" --timescale 1ps/1ps
lint c2c_host_bridge $fifo_sources rtl/board/c2c_host_bridge.sv "$root/tb/models/ecp5/DELAYF.sv" --timescale 1ps/1ps
lint c2c_mem_arbiter rtl/subsystem/mem/c2c_mem_arbiter.sv
lint c2c_regbank rtl/subsystem/c2c_pkg.sv rtl/subsystem/regs/c2c_regbank.sv

# SIMULATION
# A testbench counts as its own checks; one that does not build or does not end with its
# count line is a failure.
simulate() {
  local name=$1 limit=$2 defines=$3 plusargs=$4
  shift 4
  local log=$out/$name.log
  if ! iverilog -g2012 -I "$root/tests/unit/common" $defines -o "$out/$name.vvp" -s "${name%%_bad*}" "$@" > "$log" 2>&1; then
    cat "$log"
    result "$name builds" fail
    return
  fi
  timeout "$limit" vvp -n "$out/$name.vvp" $plusargs >> "$log" 2>&1
  grep -E "^(PASS|FAIL|INFO|NOTE)" "$log" | sed "s/^/  [$name] /"
  local counts
  counts=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -z "$counts" ]; then
    result "$name ran to its end" fail
    return
  fi
  passed=$((passed + $(echo "$counts" | awk '{print $1}')))
  failed=$((failed + $(echo "$counts" | awk '{print $3}')))
}

sdram_sources="$common/c2c_sync_bit.sv $common/c2c_reset_sync.sv $common/c2c_sram_2p.sv $common/c2c_async_fifo.sv rtl/board/c2c_sdram_ctrl.sv
  rtl/board/c2c_sdram_bridge.sv $root/tb/models/ecp5/ODDRX1F.sv $root/tb/models/ecp5/BB.sv $here/sdram_model.sv $here/tb_sdram.sv"

simulate tb_sdram 600 "" "" $sdram_sources
simulate tb_mempath 300 "" "" $common/c2c_sync_bit.sv $common/c2c_reset_sync.sv $common/c2c_sram_2p.sv $common/c2c_async_fifo.sv \
  rtl/board/c2c_sdram_ctrl.sv rtl/board/c2c_sdram_bridge.sv "$root/tb/models/ecp5/ODDRX1F.sv" "$root/tb/models/ecp5/BB.sv" \
  rtl/subsystem/mem/c2c_mem_arbiter.sv "$here/sdram_model.sv" "$here/tb_mempath.sv"
host_sources="$fifo_sources $root/tb/models/ecp5/DELAYF.sv rtl/board/c2c_host_bridge.sv $here/tb_host.sv"
simulate tb_host 300 "" "" $host_sources
simulate tb_arbiter 300 "" "" rtl/subsystem/mem/c2c_mem_arbiter.sv "$here/tb_arbiter.sv"
simulate tb_regbank 300 "" "" rtl/subsystem/c2c_pkg.sv rtl/subsystem/regs/c2c_regbank.sv \
  "$here/tb_regbank.sv"

# FIRST INITIALIZATION FROM AN ARBITRARY START
# The controller alone in Verilator, started from deposited values and from random values of
# every flop without a configuration value. Every start must wait the full 200 us.
powerup_case() {
  local name=$1
  shift
  local log=$out/tb_sdram_powerup_$name.log
  timeout 120 "$out/verilator_powerup/Vtb_sdram_powerup" "$@" > "$log" 2>&1
  grep -E "^(PASS|FAIL|INFO)" "$log" | sed "s/^/  [powerup $name] /"
  local counts
  counts=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -z "$counts" ]; then
    result "powerup $name ran to its end" fail
    return
  fi
  passed=$((passed + $(echo "$counts" | awk '{print $1}')))
  failed=$((failed + $(echo "$counts" | awk '{print $3}')))
}

if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -I"$root/tests/unit/common" \
     --top-module tb_sdram_powerup -Mdir "$out/verilator_powerup" $common/c2c_reset_sync.sv \
     rtl/board/c2c_sdram_ctrl.sv "$here/tb_sdram_powerup.sv" > "$out/tb_sdram_powerup_build.log" 2>&1; then
  powerup_case deposit_done +deposit=done
  powerup_case deposit_sequencer +deposit=sequencer
  for seed in 1 2 3 4 5 6 7 8; do
    powerup_case random_$seed +verilator+rand+reset+2 +verilator+seed+$seed
  done
else
  tail -20 "$out/tb_sdram_powerup_build.log"
  result "tb_sdram_powerup builds" fail
fi

# CAPTURE WINDOW
# The testbench puts the assumed board delays between the pins and the SDRAM model. The fast
# board closes the read window at a lag of 3.70 ns and the slow board opens it at 1.51 ns, as
# in the interface timing budget. The board PLL setting (12 steps, 2.625 ns) and lags four
# steps either side of it must read exactly at both corners; 6 steps are too early for the
# slow board and the former 20 steps too late for the fast one, and both must fail.
capture() {
  local lag=$1 slow=$2 expect=$3
  local corner=fast
  [ "$slow" = 1 ] && corner=slow
  local log=$out/tb_sdram_lag_${lag}_$corner.log
  iverilog -g2012 -I "$root/tests/unit/common" -Ptb_sdram.CAPTURE_LAG=$lag -Ptb_sdram.SLOW_BOARD=$slow -o "$out/tb_sdram_lag.vvp" \
    -s tb_sdram $sdram_sources > "$log" 2>&1 && timeout 300 vvp -n "$out/tb_sdram_lag.vvp" +quick >> "$log" 2>&1
  local outcome=fail
  grep -qE "^[1-9][0-9]* passed, 0 failed$" "$log" && outcome=pass
  if [ "$expect" = reject ]; then
    [ "$outcome" = fail ] && outcome=pass || outcome=fail
    result "capture lag $lag ns on the $corner board is rejected" $outcome
  else
    result "capture lag $lag ns on the $corner board reads exactly" $outcome
  fi
}

for slow in 0 1; do
  for lag in 1.75 2.625 3.5; do
    capture $lag $slow read
  done
done
capture 1.3125 1 reject
capture 4.375 0 reject

# USB FIFO CORNERS
# The host testbench runs by default at the hold corner of the interface timing budget, with
# the input DELAYFs at their shortest assumed tap. The input setup corner takes the chip's
# slowest output with an early clock and the longest tap, and the output setup corner a late
# clock with the slowest output paths. Outside the budget, a chip output that arrives after
# the next rising edge, taps too short to hold the old value past the edge, and a strobe too
# slow for the chip's setup must fail.
host_corner() {
  local name=$1 expect=$2
  shift 2
  local log=$out/tb_host_$name.log
  local params=""
  for setting in "$@"; do params="$params -Ptb_host.$setting"; done
  iverilog -g2012 -I "$root/tests/unit/common" $params -o "$out/tb_host_corner.vvp" -s tb_host $host_sources > "$log" 2>&1 &&
    timeout 300 vvp -n "$out/tb_host_corner.vvp" >> "$log" 2>&1
  local outcome=fail
  grep -qE "^[1-9][0-9]* passed, 0 failed$" "$log" && outcome=pass
  if [ "$expect" = reject ]; then
    [ "$outcome" = fail ] && outcome=pass || outcome=fail
    result "USB $name is rejected" $outcome
  else
    result "USB $name passes" $outcome
  fi
}

host_corner input_setup pass CLOCK_DELAY=2.5 CHIP_DELAY=9.45 TAP_PS=30
host_corner output_setup pass CLOCK_DELAY=3.5 CHIP_DELAY=9.45 TAP_PS=30 STROBE_DELAY=4.0 DATA_DELAY=5.4
host_corner late_chip_output reject CLOCK_DELAY=2.5 CHIP_DELAY=15.6 TAP_PS=30
host_corner short_taps reject CLOCK_DELAY=3.5 CHIP_DELAY=1.7 TAP_PS=13
host_corner slow_strobe reject CLOCK_DELAY=3.5 STROBE_DELAY=5.5

# BAD INPUT
# The controller is built one cycle short on tRCD. The SDRAM model must flag it and the
# testbench must fail, or the timing checks prove nothing.
log=$out/tb_sdram_bad_trcd.log
if iverilog -g2012 -I "$root/tests/unit/common" -DBAD_TRCD -o "$out/tb_sdram_bad_trcd.vvp" -s tb_sdram $sdram_sources > "$log" 2>&1 &&
   { timeout 300 vvp -n "$out/tb_sdram_bad_trcd.vvp" +quick >> "$log" 2>&1; true; } &&
   grep -q "SDRAM MODEL VIOLATION: tRCD" "$log" &&
   grep -q "^FAIL SDRAM model timing checks" "$log"; then
  { grep -m 1 "VIOLATION" "$log"; grep "^FAIL SDRAM model" "$log"; } | sed "s/^/  [bad tRCD] /"
  result "model flags a controller built one cycle short on tRCD" pass
else
  result "model flags a controller built one cycle short on tRCD" fail
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
