#!/usr/bin/env bash
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD:-build}
case "$BUILD_DIR" in /*) ;; *) BUILD_DIR="$ROOT/$BUILD_DIR" ;; esac
OUT="$BUILD_DIR/trace/ooc"
mkdir -p "$OUT"
cd "$ROOT"

# SYNTHESIS
yosys -q -l "$OUT/yosys.log" -p "
  read_slang rtl/subsystem/c2c_pkg.sv rtl/subsystem/frame/c2c_secded_enc.sv rtl/subsystem/frame/c2c_secded_dec.sv \
    rtl/subsystem/common/c2c_sram_2p.sv rtl/subsystem/common/c2c_clock_gate.sv rtl/subsystem/trace/c2c_trace.sv \
    --top c2c_trace
  synth_ecp5 -nowidelut -top c2c_trace -json $OUT/trace.json
  tee -o $OUT/utilization.txt stat
"

# PLACE AND ROUTE
SEED=${SEED:-1}
FREQ=${FREQ:-67}
nextpnr-ecp5 --quiet --85k --package CABGA756 --speed 8 --out-of-context --freq "$FREQ" --seed "$SEED" \
  --json "$OUT/trace.json" --report "$OUT/report.json" --log "$OUT/nextpnr.log"

# SUMMARY
# A run that misses 67 MHz or leaves no report fails, so the caller sees it.
python3 flow/ooc/fmax_check.py "$OUT/report.json"
