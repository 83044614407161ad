#!/usr/bin/env bash
# Out-of-context timing of one lane of PCS with its lane FIFOs, pattern RAMs and checker at 133 MHz.
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${BUILD:-$ROOT/build}/pcs/ooc
RTL=$ROOT/rtl/subsystem
mkdir -p "$OUT"

SOURCES="$RTL/c2c_pkg.sv $RTL/common/c2c_sync_bit.sv $RTL/common/c2c_reset_sync.sv $RTL/common/c2c_sram_2p.sv $RTL/common/c2c_clock_gate.sv \
  $RTL/common/c2c_async_fifo.sv $RTL/pcs/c2c_scrambler.sv $RTL/pcs/c2c_descrambler.sv \
  $RTL/pcs/c2c_header_lock.sv $RTL/pcs/c2c_pcs_tx.sv $RTL/pcs/c2c_pcs_rx.sv $RTL/pcs/c2c_pattern_check.sv \
  $ROOT/flow/ooc/pcs/c2c_pcs_lane_ooc.sv"

yosys -q -l "$OUT/synth.log" -p "
  read_slang $SOURCES --top c2c_pcs_lane_ooc
  synth_ecp5 -nowidelut -top c2c_pcs_lane_ooc -json $OUT/c2c_pcs_lane.json
  tee -o $OUT/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 133 --seed 1 \
  --json "$OUT/c2c_pcs_lane.json" --report "$OUT/report.json" \
  --log "$OUT/pnr.log" --threads 2

grep -E "^\s+[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)$" "$OUT/stat.txt"
grep "Max frequency" "$OUT/pnr.log" | tail -n 3
