#!/bin/bash
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/tbmodels
mkdir -p "$BUILD"
cd "$BUILD" || exit 1

VERILATOR_FLAGS="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style"
passed=0
failed=0

result() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (see $BUILD/$1.log)"
    failed=$((failed + 1))
  fi
}

# A run passes only when the simulator exits cleanly and prints its own tally with no failure.
tally_ok() {
  grep -Eq '^[0-9]+ passed, 0 failed$' "$1"
}

verilate() {
  local top=$1
  shift
  verilator $VERILATOR_FLAGS --top-module "$top" -Mdir "obj_$top" -o sim "$@" > "build_$top.log" 2>&1
}

for model in sdram_model usb_fifo_model lane_model; do
  top=tb_$model
  extra=()
  # the lane model's eyes are checked behind the delay line model
  [ $model = lane_model ] && extra=("$ROOT/tb/models/ecp5/DELAYF.sv")
  if verilate "$top" "$ROOT/tb/$model.sv" "${extra[@]}" "$ROOT/tests/unit/tbmodels/$top.sv"; then
    "./obj_$top/sim" > "$top.log" 2>&1
    status=$?
    tally_ok "$top.log" || status=1
  else
    cp "build_$top.log" "$top.log"
    status=1
  fi
  result "$top" $status
done

# Icarus, four-state
for model in sdram_model usb_fifo_model; do
  top=tb_$model
  log=${top}_icarus.log
  if iverilog -g2012 -o "${top}_icarus" "$ROOT/tb/$model.sv" "$ROOT/tests/unit/tbmodels/$top.sv" > "$log" 2>&1; then
    vvp -n "${top}_icarus" >> "$log" 2>&1
    status=$?
    tally_ok "$log" || status=1
  else
    status=1
  fi
  result "${top}_icarus" $status
done

# Encoded stream through the lane model, decoded by the reference model
log=lane_capture.log
status=0
python3 "$ROOT/refmodel/c2c_ref.py" encode "$ROOT/tests/cases/tbmodels/lane_capture.frames" \
  -o lane_capture_tx.txt --lead 0 --rows 200 > "$log" 2>&1 || status=1
if [ $status -eq 0 ]; then
  ./obj_tb_lane_model/sim +tx_lanes=lane_capture_tx.txt +capture=lane_capture_rx.txt >> "$log" 2>&1 || status=1
  tally_ok "$log" || status=1
fi
if [ $status -eq 0 ]; then
  python3 "$ROOT/refmodel/c2c_ref.py" run lane_capture_rx.txt "$ROOT/tests/cases/tbmodels/lane_capture.expect" \
    -o lane_capture_frames.txt >> "$log" 2>&1 || status=1
fi
result lane_capture $status

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
