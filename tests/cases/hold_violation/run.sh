#!/usr/bin/env bash
# Usage: run.sh skew|global|capture_late|launch_late OUT
set -u
cd "$(dirname "$0")/../../.."

CASE=${1:-}
OUT=${2:-}
HERE=tests/cases/hold_violation
DEFINES=""
PNR_OPTIONS=""
case "$CASE" in
  skew)         TOP=hold_shift; SOURCES=$HERE/hold_shift.sv; PNR_OPTIONS=--no-promote-globals ;;
  global)       TOP=hold_shift; SOURCES=$HERE/hold_shift.sv ;;
  capture_late) TOP=hold_derived; SOURCES="$HERE/lut4_blackbox.v $HERE/hold_derived.sv" ;;
  launch_late)  TOP=hold_derived; SOURCES="$HERE/lut4_blackbox.v $HERE/hold_derived.sv"; DEFINES="-D LAUNCH_LATE" ;;
  *) echo "FAIL unknown case '$CASE'"; exit 2 ;;
esac
[ -n "$OUT" ] || { echo "FAIL no output folder"; exit 2; }
mkdir -p "$OUT"
rm -f "$OUT/pnr.log" "$OUT/pnr.out" "$OUT/timing.json" "$OUT/report.json"

# SYNTHESIS
yosys -q -l "$OUT/synth.log" -p "read_slang --empty-blackboxes $SOURCES $DEFINES --top $TOP; \
  synth_ecp5 -top $TOP -json $OUT/$TOP.json" || { echo "FAIL $CASE: synthesis (see $OUT/synth.log)"; exit 1; }

# PLACE AND ROUTE
# A hold violation ends nextpnr with status 1. The report below judges the log either way.
nextpnr-ecp5 --version > "$OUT/pnr.out" 2>&1
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$OUT/$TOP.json" --lpf $HERE/hold.lpf --seed 1 \
  --threads 2 $PNR_OPTIONS --pre-place flow/stage_time.py --pre-route flow/stage_time.py \
  --report "$OUT/timing.json" --detailed-timing-report -q --log "$OUT/pnr.log" \
  >> "$OUT/pnr.out" 2>&1
status=$?
echo "nextpnr exit status $status"
grep -E "Hold/min time|^Info: +(clk-skew|clk-to-clk|hold) " "$OUT/pnr.log" | head -12

# REPORT
python3 flow/report.py "$OUT/pnr.log" --hold-only --sites "$OUT/pnr.out" --timing "$OUT/timing.json" \
  --json "$OUT/report.json" > "$OUT/report.txt"
verdict=$?
sed -n '/^Hold/,$p' "$OUT/report.txt"
if [ ! -s "$OUT/report.json" ]; then
  echo "FAIL $CASE: no report"
  exit 1
fi
if [ $verdict -ne 0 ]; then
  python3 -c 'import json, sys; print("FAIL " + sys.argv[2] + ": " + "; ".join(json.load(open(sys.argv[1]))["problems"]))' \
    "$OUT/report.json" "$CASE"
  exit 1
fi
# A clean report from a run that nextpnr ended in error would hide the error
if [ $status -ne 0 ]; then
  echo "FAIL $CASE: nextpnr exit status $status with a clean report"
  exit 1
fi
echo "PASS $CASE: hold checked, no violation"
