#!/usr/bin/env bash
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${BUILD:-$ROOT/build}/link/ooc
RTL=$ROOT/rtl/subsystem
mkdir -p "$OUT"

# BOND
yosys -q -l "$OUT/c2c_bond_synth.log" -p "
  read_slang $RTL/c2c_pkg.sv $RTL/link/c2c_bond.sv --top c2c_bond
  synth_ecp5 -nowidelut -top c2c_bond -json $OUT/c2c_bond.json
  tee -o $OUT/c2c_bond_stat.txt stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67 --seed 1 --threads 2 --quiet \
  --json "$OUT/c2c_bond.json" --report "$OUT/c2c_bond_report.json" --log "$OUT/c2c_bond_pnr.log"

# ROW SCHEDULER
yosys -q -l "$OUT/c2c_row_scheduler_synth.log" -p "
  read_slang $RTL/c2c_pkg.sv $RTL/common/c2c_sync_bit.sv $RTL/link/c2c_row_scheduler.sv --top c2c_row_scheduler
  synth_ecp5 -nowidelut -top c2c_row_scheduler -json $OUT/c2c_row_scheduler.json
  tee -o $OUT/c2c_row_scheduler_stat.txt stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67 --seed 1 --threads 2 --quiet \
  --json "$OUT/c2c_row_scheduler.json" --report "$OUT/c2c_row_scheduler_report.json" \
  --log "$OUT/c2c_row_scheduler_pnr.log"

# BOND WITH ITS LANE FIFOS AT THE DIE SIDES
# Lanes 0-3 sit on the left edge and 4-7 on the right, so the crossbar gathers across the die.
yosys -q -l "$OUT/c2c_bond_sides_synth.log" -p "
  read_slang $RTL/c2c_pkg.sv $RTL/common/c2c_sync_bit.sv $RTL/common/c2c_reset_sync.sv $RTL/common/c2c_sram_2p.sv \
    $RTL/common/c2c_async_fifo.sv $RTL/link/c2c_bond.sv $ROOT/flow/ooc/link/c2c_bond_sides.sv --top c2c_bond_sides
  synth_ecp5 -nowidelut -top c2c_bond_sides -json $OUT/c2c_bond_sides.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1 --threads 2 --quiet \
  --pre-pack "$ROOT/flow/ooc/link/clocks.py" --pre-place "$ROOT/flow/ooc/link/sides.py" \
  --json "$OUT/c2c_bond_sides.json" --report "$OUT/c2c_bond_sides_report.json" \
  --log "$OUT/c2c_bond_sides_pnr.log"

# ACTIVITY MONITOR, synthesis only
yosys -q -l "$OUT/c2c_activity_monitor_synth.log" -p "
  read_slang $RTL/common/c2c_sync_bit.sv $RTL/common/c2c_reset_sync.sv $RTL/common/c2c_clock_divider.sv \
    $RTL/link/c2c_activity_monitor.sv --top c2c_activity_monitor
  synth_ecp5 -nowidelut -top c2c_activity_monitor
  tee -o $OUT/c2c_activity_monitor_stat.txt stat"

# SUMMARY, routed figures
for unit in c2c_bond c2c_row_scheduler c2c_bond_sides; do
  echo "$unit: $(grep "Max frequency for clock *'clk'" "$OUT/${unit}_pnr.log" | tail -n 1 | sed 's/.*: //')," \
       "$(grep 'Total LUT4s' "$OUT/${unit}_pnr.log" | tail -n 1 | awk '{print $4}') LUT4," \
       "$(grep 'Total DFFs' "$OUT/${unit}_pnr.log" | tail -n 1 | awk '{print $4}') DFF"
done
