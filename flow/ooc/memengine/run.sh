#!/usr/bin/env bash
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD:-build}
case "$BUILD_DIR" in /*) ;; *) BUILD_DIR="$ROOT/$BUILD_DIR" ;; esac
OUT="$BUILD_DIR/memengine/ooc"
mkdir -p "$OUT"
cd "$ROOT"

# SYNTHESIS
yosys -q -l "$OUT/yosys.log" -p "
  read_slang rtl/board/c2c_board_pkg.sv rtl/board/c2c_mem_engine.sv --top c2c_mem_engine
  synth_ecp5 -nowidelut -top c2c_mem_engine -json $OUT/mem_engine.json
  tee -o $OUT/utilization.txt stat
"

# PLACE AND ROUTE
# Core logic, timed a third above 50 MHz
SEED=${SEED:-1}
FREQ=${FREQ:-67}
nextpnr-ecp5 --quiet --85k --package CABGA756 --speed 8 --out-of-context --freq "$FREQ" --seed "$SEED" \
  --json "$OUT/mem_engine.json" --report "$OUT/report.json" --log "$OUT/nextpnr.log"

# SUMMARY
# A run that misses its frequency, names no clock or leaves no report fails.
python3 flow/ooc/fmax_check.py "$OUT/report.json"
