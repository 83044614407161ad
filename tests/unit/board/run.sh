#!/usr/bin/env bash
# Board logic: lint, pins, synthesis, pack, place and route with stand-in units, report parser,
# the lane loopback simulation on the primitive models, the receive delay control, the first
# SDRAM initialization deadline and the remote reset stretch.
set -u
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build}
WORK=$BUILD/fpga/unit
mkdir -p "$WORK"
passed=0
failed=0

run() {
  local name=$1
  shift
  if "$@" > "$WORK/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $WORK/$name.log)"
    tail -15 "$WORK/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Expected to fail: passes only when the command exits non-zero
refuse() {
  local name=$1
  shift
  if "$@" > "$WORK/$name.log" 2>&1; then
    echo "FAIL $name: a bad input was accepted (see $WORK/$name.log)"
    failed=$((failed + 1))
  else
    echo "PASS $name"
    passed=$((passed + 1))
  fi
}

COMMON="rtl/subsystem/common/c2c_reset_sync.sv rtl/subsystem/common/c2c_sync_bit.sv rtl/subsystem/common/c2c_pulse_sync.sv"
BOARD="rtl/board/c2c_board_pkg.sv rtl/board/c2c_clocks.sv rtl/board/c2c_reset_ctrl.sv rtl/board/c2c_lane_shim_rx.sv rtl/board/c2c_lane_shim_tx.sv rtl/board/c2c_rx_delay_ctrl.sv rtl/board/c2c_mem_engine.sv rtl/board/c2c_board_top.sv"
STUBS="tests/unit/board/stubs/c2c_subsystem.sv tests/unit/board/stubs/c2c_sdram_bridge.sv tests/unit/board/stubs/c2c_host_bridge.sv"
MODELS=$(ls tb/models/ecp5/*.sv)
# The memory engine has its own suite, so the placed image takes its stand-in as well
SOURCES="rtl/subsystem/c2c_pkg.sv $COMMON ${BOARD/rtl\/board\/c2c_mem_engine.sv/tests/unit/board/stubs/engine/c2c_mem_engine.sv} $STUBS"
MAKE_FPGA="make --no-print-directory -f flow/fpga.mk BUILD=$BUILD FPGA_BUILD=$WORK/flow"

# LINT
lint() {
  for top in c2c_clocks c2c_reset_ctrl c2c_lane_shim_rx c2c_lane_shim_tx c2c_rx_delay_ctrl c2c_mem_engine c2c_board_top; do
    verilator --lint-only -Wall --timing --timescale 1ps/1ps $MODELS $COMMON $BOARD $STUBS \
      --top-module $top || return 1
  done
}
run lint lint

# PINS
run lpf_generated $MAKE_FPGA lpf-check
run pin_table $MAKE_FPGA pin-table
run pin_table_rows bash -c "test \$(grep -c '^   \* - \`\`' $WORK/flow/pin_table.rst) -eq 150"
cp constraints/c2c_board.lpf "$WORK/edited.lpf"
sed -i 's/SITE "C5"/SITE "C6"/' "$WORK/edited.lpf"
refuse lpf_edit_caught $MAKE_FPGA lpf-check FPGA_LPF="$WORK/edited.lpf"

# SYNTHESIS, PACK, PLACE AND ROUTE
run synth $MAKE_FPGA synth FPGA_SOURCES="$SOURCES"
run pack_check $MAKE_FPGA pack-check FPGA_SOURCES="$SOURCES"
run pnr $MAKE_FPGA pnr FPGA_SOURCES="$SOURCES"
run timing_met grep -q "report: PASS" "$WORK/flow/seed1/report.txt"
run eclk_dedicated grep -q "on general routing: 0" "$WORK/flow/seed1/report.txt"
run pad_routes_kept python3 flow/check_pad_delays.py --kept-only 1=$WORK/flow/seed1
run preplace_regions bash -c "test \$(grep -c '^preplace: [1-9][0-9]* cells' $WORK/flow/seed1/pnr.out) -eq 6"

# The placement keeps every constrained cell inside its region
check_regions() {
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$WORK/flow/c2c_board_top.json" \
    --lpf constraints/c2c_board.lpf --placer static --seed 1 --threads 2 \
    --pre-place flow/preplace.py --pre-route tests/unit/board/check_regions.py \
    -q --log "$WORK/regions_pnr.log" > "$WORK/regions.out" || return 1
  cat "$WORK/regions.out"
  grep -q "^placecheck: 0 cells outside their region" "$WORK/regions.out"
}
run regions_kept check_regions

# Unchanged content must not rerun synthesis; changed content must
rebuild_by_content() {
  local copy=$WORK/hash/c2c_host_bridge.sv
  local netlist=$WORK/hash/flow/c2c_board_top.json
  mkdir -p "$WORK/hash"
  cp tests/unit/board/stubs/c2c_host_bridge.sv "$copy"
  local sources="${SOURCES/tests\/unit\/board\/stubs\/c2c_host_bridge.sv/$copy}"
  $MAKE_FPGA synth FPGA_BUILD=$WORK/hash/flow FPGA_SOURCES="$sources" || return 1
  local first; first=$(stat -c %Y "$netlist")
  sleep 1.1
  touch "$copy"
  $MAKE_FPGA synth FPGA_BUILD=$WORK/hash/flow FPGA_SOURCES="$sources" || return 1
  [ "$(stat -c %Y "$netlist")" = "$first" ] || { echo "a touched file reran synthesis"; return 1; }
  echo "// changed" >> "$copy"
  sleep 1.1
  $MAKE_FPGA synth FPGA_BUILD=$WORK/hash/flow FPGA_SOURCES="$sources" || return 1
  [ "$(stat -c %Y "$netlist")" != "$first" ] || { echo "a changed file did not rerun synthesis"; return 1; }
}
run rebuild_by_content rebuild_by_content

# REPORT PARSER ON BAD LOGS
# The run's own output goes with each, so that only the planted fault can fail it
LOG=$WORK/flow/seed1/pnr.log
OUTPUT=$WORK/flow/seed1/pnr.out
run report_good python3 flow/report.py "$LOG" --sites "$OUTPUT"
awk '/Device utilisation:/ {skip=1; next} skip && /^Info: \t/ {next} {skip=0; print}' "$LOG" > "$WORK/no_utilisation.log"
refuse report_missing_utilisation python3 flow/report.py "$WORK/no_utilisation.log" --sites "$OUTPUT"
grep -v "Max frequency for clock.*clk_core" "$LOG" > "$WORK/no_core_fmax.log"
refuse report_missing_clock python3 flow/report.py "$WORK/no_core_fmax.log" --sites "$OUTPUT"
sed 's/(PASS at 50.00 MHz)/(FAIL at 50.00 MHz)/' "$LOG" > "$WORK/core_fails.log"
refuse report_failing_clock python3 flow/report.py "$WORK/core_fails.log" --sites "$OUTPUT"
{ cat "$LOG"; echo "Info:     routing edge clock source eclk_tx_left using fabric routing"; } > "$WORK/fabric_eclk.log"
refuse report_fabric_eclk python3 flow/report.py "$WORK/fabric_eclk.log" --sites "$OUTPUT"
refuse report_no_log python3 flow/report.py "$WORK/absent.log" --sites "$OUTPUT"
grep -v "^clocksite: CLKDIVF\|^clocksite: ECLK\|^clocksite: EHXPLLL" "$WORK/flow/seed1/pnr.out" > "$WORK/no_sites.out"
refuse report_missing_sites python3 flow/report.py "$LOG" --sites "$WORK/no_sites.out"
grep -v "^Info: Router1 time" "$LOG" > "$WORK/no_route_time.log"
refuse report_no_route_time python3 flow/report.py "$WORK/no_route_time.log" --sites "$OUTPUT"
grep -v "^stage: " "$OUTPUT" > "$WORK/no_stages.out"
refuse report_no_place_time python3 flow/report.py "$LOG" --sites "$WORK/no_stages.out"

# LANE LOOPBACK SIMULATION
SIM_SOURCES="$MODELS $COMMON rtl/board/c2c_clocks.sv rtl/board/c2c_reset_ctrl.sv rtl/board/c2c_lane_shim_rx.sv rtl/board/c2c_lane_shim_tx.sv tests/unit/board/tb_lane_loop.sv"
sim_verilator() {
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module tb_lane_loop -Mdir "$WORK/verilator" $SIM_SOURCES > "$WORK/verilator_build.log" 2>&1 \
    || { cat "$WORK/verilator_build.log"; return 1; }
  "$WORK/verilator/Vtb_lane_loop" | tee "$WORK/sim_verilator.out"
  grep -q "^[1-9][0-9]* passed, 0 failed" "$WORK/sim_verilator.out"
}
run sim_verilator sim_verilator

sim_icarus() {
  iverilog -g2012 -s tb_lane_loop -o "$WORK/tb_lane_loop.vvp" $SIM_SOURCES || return 1
  vvp -n "$WORK/tb_lane_loop.vvp" | tee "$WORK/sim_icarus.out"
  grep -q "^[1-9][0-9]* passed, 0 failed" "$WORK/sim_icarus.out"
}
run sim_icarus sim_icarus

# RECEIVE DELAY CONTROL
# The bench also measures one lane's delay, so the run at 20 ps a tap shows the plusarg taking
# effect on the model.
DELAY_SOURCES="$MODELS rtl/subsystem/common/c2c_sync_bit.sv rtl/board/c2c_rx_delay_ctrl.sv tests/unit/board/tb_rx_delay.sv"
delay_icarus() {
  local name=$1
  shift
  iverilog -g2012 -I tests/unit/common -s tb_rx_delay -o "$WORK/tb_rx_delay.vvp" $DELAY_SOURCES || return 1
  timeout 300 vvp -n "$WORK/tb_rx_delay.vvp" "$@" | tee "$WORK/$name.out"
  grep -q "^[1-9][0-9]* passed, 0 failed" "$WORK/$name.out"
}
run rx_delay_icarus delay_icarus rx_delay_icarus
run rx_delay_icarus_20ps delay_icarus rx_delay_icarus_20ps +delayf_step_ps=20

delay_verilator() {
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -Itests/unit/common \
    --top-module tb_rx_delay -Mdir "$WORK/verilator_rx_delay" $DELAY_SOURCES \
    > "$WORK/verilator_rx_delay_build.log" 2>&1 || { cat "$WORK/verilator_rx_delay_build.log"; return 1; }
  timeout 300 "$WORK/verilator_rx_delay/Vtb_rx_delay" | tee "$WORK/rx_delay_verilator.out"
  grep -q "^[1-9][0-9]* passed, 0 failed" "$WORK/rx_delay_verilator.out"
}
run rx_delay_verilator delay_verilator

# RECEIVE DELAY CONTROL FROM AN ARBITRARY START
# From a deposited sequencer state and from random values of every flop without a
# configuration value, the taps must read as not measured and stay put until the first
# request, which must measure.
POWERUP_SOURCES="$MODELS rtl/subsystem/common/c2c_reset_sync.sv rtl/subsystem/common/c2c_sync_bit.sv rtl/board/c2c_rx_delay_ctrl.sv tests/unit/board/tb_rx_delay_powerup.sv"
delay_powerup_build() {
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -Itests/unit/common \
    --top-module tb_rx_delay_powerup -Mdir "$WORK/verilator_rx_delay_powerup" $POWERUP_SOURCES \
    > "$WORK/verilator_rx_delay_powerup_build.log" 2>&1 || { cat "$WORK/verilator_rx_delay_powerup_build.log"; return 1; }
}

delay_powerup_case() {
  local name=$1
  shift
  timeout 120 "$WORK/verilator_rx_delay_powerup/Vtb_rx_delay_powerup" "$@" | tee "$WORK/rx_delay_powerup_$name.out"
  grep -q "^[1-9][0-9]* passed, 0 failed" "$WORK/rx_delay_powerup_$name.out"
}

run rx_delay_powerup_build delay_powerup_build
run rx_delay_powerup_deposit delay_powerup_case deposit +deposit
for seed in 1 2 3 4 5 6 7 8; do
  run rx_delay_powerup_random_$seed delay_powerup_case random_$seed +verilator+rand+reset+2 +verilator+seed+$seed
done

# FIRST SDRAM INITIALIZATION DEADLINE
# The memory engine against the memory suite's bridge model, at the real count of 400 us.
DEADLINE_SOURCES="rtl/board/c2c_board_pkg.sv rtl/board/c2c_mem_engine.sv tests/unit/memengine/tb_mem_bridge.sv tests/unit/board/tb_sdram_deadline.sv"
deadline_build() {
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module tb_sdram_deadline -Mdir "$WORK/verilator_deadline" $DEADLINE_SOURCES \
    > "$WORK/verilator_deadline_build.log" 2>&1 || { cat "$WORK/verilator_deadline_build.log"; return 1; }
}

deadline_case() {
  timeout 300 "$WORK/verilator_deadline/Vtb_sdram_deadline" +test="$1" | tee "$WORK/deadline_$1.out"
  grep -q "^[1-9][0-9]* passed, 0 failed" "$WORK/deadline_$1.out"
}

run sdram_deadline_build deadline_build
for name in held early core_reset power_on_again; do
  run sdram_deadline_$name deadline_case $name
done

# From mem_active deposited high and from random flop values before power-on, the hold must
# last until the real rise of mem_active or the deadline.
deadline_start_case() {
  local name=$1 test=$2
  shift 2
  timeout 300 "$WORK/verilator_deadline/Vtb_sdram_deadline" +test="$test" "$@" | tee "$WORK/deadline_$name.out"
  grep -q "^[1-9][0-9]* passed, 0 failed" "$WORK/deadline_$name.out"
}

for test in start_held start_early; do
  run sdram_deadline_${test}_deposit deadline_start_case ${test}_deposit $test +start_active
  for seed in 1 2 3 4; do
    run sdram_deadline_${test}_random_$seed deadline_start_case ${test}_random_$seed $test \
      +verilator+rand+reset+2 +verilator+seed+$seed
  done
done

# REMOTE RESET STRETCH
REMOTE_SOURCES="$MODELS $COMMON rtl/board/c2c_reset_ctrl.sv tests/unit/board/tb_remote_hold.sv"
remote_hold() {
  iverilog -g2012 -s tb_remote_hold -o "$WORK/tb_remote_hold.vvp" $REMOTE_SOURCES || return 1
  timeout 300 vvp -n "$WORK/tb_remote_hold.vvp" | tee "$WORK/remote_hold.out"
  grep -q "^[1-9][0-9]* passed, 0 failed" "$WORK/remote_hold.out"
}
run remote_hold remote_hold

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
