#!/bin/bash
set -u
shopt -s globstar nullglob
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top}
SEED=${SEED:-1}
CI_TESTS="top_smoke top_bringup_perm top_dma_4k top_square_wave top_reset_core_short top_lane_loss_short
  top_pattern_short top_eye_scan_short"
MORE_TESTS="top_lane_hold12 top_relock_budget top_reset_tx_left top_reset_tx_right top_reset_rx_left
  top_reset_rx_right top_reset_core top_reset_sdram top_reset_host top_lane_toggle top_idle_bit_error
  top_lane_counter_stale top_sdram_hold top_trace top_host_protocol top_reply_ecc top_timeout top_lane_loss
  top_control_frames top_first_cycle top_pattern top_pattern_errors top_pattern_lane_loss top_pattern_traffic
  top_pattern_race top_pattern_misrouted top_pattern_reset top_pattern_link_hold top_pattern_cut_frame
  top_pattern_pins top_eye_scan_flip top_eye_scan_void top_delay_refused top_calibrated_powerup
  top_calibrated_powerup_missing"
RATE_SELF_TEST=1
case "${1:-ci}" in
  ci)   TESTS=$CI_TESTS ;;
  more) TESTS="$CI_TESTS $MORE_TESTS" ;;
  full) TESTS="$CI_TESTS $MORE_TESTS top_eye_scan top_eye_scan+delayf_step_ps=20 top_rate_write top_rate_read
    top_both_read" ;;
  build) TESTS= RATE_SELF_TEST= ;;
  *)    TESTS=$* RATE_SELF_TEST= ;;
esac
mkdir -p "$BUILD"

# FILE LIST
sources=()
declare -A seen
while read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  [ -z "$line" ] && continue
  # a line starting with ! drops the files it matches
  if [ "${line:0:1}" = "!" ]; then
    for file in "$ROOT"/${line:1}; do
      seen[$file]=1
    done
    continue
  fi
  matches=("$ROOT"/$line)
  if [ ${#matches[@]} -eq 0 ]; then
    echo "FAIL file list: nothing matches $line"
    echo "0 passed, 1 failed"
    exit 1
  fi
  for file in "${matches[@]}"; do
    if [ -z "${seen[$file]:-}" ]; then
      seen[$file]=1
      sources+=("$file")
    fi
  done
done < "${FILE_LIST:-$ROOT/tests/top/files.f}"

# BUILD VARIANTS
# A test named here runs on a build of its own, with board B's receive taps taken from a
# calibration list; every other test shares the default build.
declare -A VARIANT_LIST=([top_calibrated_powerup]=tests/cases/calibration/board_b_eye.txt)

# A test given as name+plusarg=value+... runs with those plusargs, in a folder of that name.
test_name() {
  echo "${1%%+*}"
}

variant_of() {
  local list=${VARIANT_LIST[$(test_name "$1")]:-}
  [ -n "$list" ] && basename "$list" .txt
}

build_sim() {
  local obj=$1
  shift
  echo "building tb_top from ${#sources[@]} files in $obj $*"
  TRACE_FLAGS=
  [ -n "${TRACE:-}" ] && TRACE_FLAGS="--trace --trace-depth 6"
  if ! verilator --binary --timing -j "${TOP_BUILD_JOBS:-6}" $TRACE_FLAGS -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module tb_top -Mdir "$obj" -o sim +incdir+"$ROOT/tests/top" "$@" \
      "${sources[@]}" > "$obj.log" 2>&1; then
    grep -m 20 -E '%Error' "$obj.log"
    echo "FAIL build, see $obj.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
}

# BUILD
# SKIP_BUILD=1 runs the simulators already in $BUILD, so that several runs can share one build.
declare -A variant_lists
for test in $TESTS; do
  variant=$(variant_of "$test") && variant_lists[$variant]=${VARIANT_LIST[$(test_name "$test")]}
done
if [ -n "${SKIP_BUILD:-}" ]; then
  objs=(obj)
  for variant in "${!variant_lists[@]}"; do
    objs+=("variant_$variant")
  done
  for obj in "${objs[@]}"; do
    if [ ! -x "$BUILD/$obj/sim" ]; then
      echo "FAIL build: SKIP_BUILD is set and $BUILD/$obj/sim does not exist"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
else
  build_sim "$BUILD/obj"
  mv "$BUILD/obj.log" "$BUILD/build.log"
  for variant in "${!variant_lists[@]}"; do
    list=$ROOT/${variant_lists[$variant]}
    if ! taps=$(python3 "$ROOT/flow/calibration.py" verilog "$list" 2>&1); then
      echo "$taps" | head -5
      echo "FAIL build variant $variant: no receive taps from $list"
      echo "0 passed, 1 failed"
      exit 1
    fi
    build_sim "$BUILD/variant_$variant" +define+TB_RX_DELAY_TAPS_B="$taps"
  done
fi

# RUN
# PLUSARGS goes to every test, and PLUSARGS_<test> to that test only. Each simulator is
# single-threaded, so TOP_JOBS tests run side by side and their results are printed in order.
# A test given as name+plusarg=value runs in a folder of that whole name.
run_test() {
  local test=$1
  local name=$(test_name "$test")
  local extra=${test#"$name"}
  local dir=$BUILD/${test//[+=]/_}
  local sim=$BUILD/obj/sim
  local variant
  variant=$(variant_of "$test") && sim=$BUILD/variant_$variant/sim
  rm -rf "$dir"
  mkdir -p "$dir"
  local status=0
  local start=$(date +%s)
  local test_args=PLUSARGS_$name
  "$sim" +test="$name" +out_dir="$dir" +verilator+seed+"$SEED" ${PLUSARGS:-} ${!test_args:-} ${extra//+/ +} \
    > "$dir/sim.log" 2>&1 || status=1
  grep -q "^TEST $name PASSED" "$dir/sim.log" || status=1

  # every capture is decoded by the reference model and checked against its expectation
  for capture in "$dir"/*.capture; do
    local base=${capture%.capture}
    if [ ! -f "$base.expect" ]; then
      echo "  no expectation for $(basename "$capture")"
      status=1
      continue
    fi
    if ! python3 "$ROOT/refmodel/c2c_ref.py" run "$capture" "$base.expect" -o "$base.frames" \
        > "$base.check" 2>&1; then
      echo "  reference model check failed for $(basename "$capture"):"
      sed 's/^/    /' "$base.check" | head -10
      status=1
    fi
  done

  if [ $status -eq 0 ]; then
    echo "PASS $test ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL $test ($(( $(date +%s) - start )) s), see $dir/sim.log"
    grep -E '^(FAIL|ERROR)' "$dir/sim.log" | head -10 | sed 's/^/    /'
  fi
}

passed=0
failed=0
results=$BUILD/results
rm -rf "$results"
mkdir -p "$results"
for test in $TESTS; do
  while [ "$(jobs -rp | wc -l)" -ge "${TOP_JOBS:-4}" ]; do
    wait -n
  done
  run_test "$test" > "$results/${test//[+=]/_}.txt" 2>&1 &
done
wait
for test in $TESTS; do
  cat "$results/${test//[+=]/_}.txt"
  if grep -q "^PASS $test " "$results/${test//[+=]/_}.txt"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# RATE COMPARE SELF-TEST
# A short write run with one byte inverted at its destination must report that byte and no
# other, and the rate summary must refuse the log.
if [ -n "$RATE_SELF_TEST" ]; then
  dir=$BUILD/rate_self_test/top_rate_write
  rm -rf "$dir"
  mkdir -p "$dir"
  start=$(date +%s)
  "$BUILD/obj/sim" +test=top_rate_write +out_dir="$dir" +verilator+seed+"$SEED" +kilobytes=64 +corrupt_byte=5000 \
    > "$dir/sim.log" 2>&1
  summary_status=0
  python3 "$ROOT/flow/rate_summary.py" --target 0 --min-bytes 65536 "$dir/sim.log" > "$dir/summary.log" 2>&1 ||
    summary_status=1
  if grep -q "^FAIL: 1 of 65536 bytes of the writes into B differ from their source" "$dir/sim.log" &&
      grep -q "^RATE top_rate_write writes into A: .*, 65536 bytes compared, 0 differ$" "$dir/sim.log" &&
      [ $summary_status -eq 1 ] && grep -q "1 of 65536 bytes writes into B differ" "$dir/summary.log"; then
    echo "PASS rate_compare_self_test ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "FAIL rate_compare_self_test ($(( $(date +%s) - start )) s): one inverted byte was not reported alone, see $dir"
    grep -E '^(FAIL|ERROR|RATE)' "$dir/sim.log" | head -10 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
