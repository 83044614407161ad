#!/bin/bash
set -u
shopt -s globstar nullglob
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top}
SEED=${SEED:-1}
CI_TESTS="host_eye_scan+eye_spread host_bench_session host_loop_remote_reset+loop top_eye_scan_short
  top_mem_engine_short top_bringup_perm loop_control+loop loop_pattern+loop top_pattern_short top_square_wave
  top_dma_4k loop_dma_4k+loop host_transport_smoke top_reset_core_short top_reset_sdram_batch
  host_transport_smoke+loop top_smoke
  top_lane_loss_short loop_bringup+loop"
MORE_TESTS="top_lane_hold12 top_relock_budget top_reset_tx_left top_reset_tx_right top_reset_rx_left
  top_reset_rx_right top_reset_core top_reset_sdram top_reset_host top_lane_toggle top_idle_bit_error
  top_lane_counter_stale top_sdram_hold top_trace top_host_protocol top_reply_ecc top_timeout top_lane_loss
  top_control_frames top_first_cycle top_pattern top_pattern_errors top_pattern_lane_loss top_pattern_traffic
  top_pattern_race top_pattern_misrouted top_pattern_reset top_pattern_link_hold top_pattern_cut_frame
  top_pattern_pins top_eye_scan_flip top_eye_scan_void top_delay_refused top_delay_linkup top_calibrated_powerup
  top_calibrated_powerup_missing loop_cable_pull+loop loop_eye_scan_short+loop
  top_reset_host_window loop_link_ctrl+loop top_pattern_blip_read
  top_peer_late_start+delayf_step_ps=20+osc_delay_b_us=200+host_clk_after_fclk_b_us=0
  top_peer_late_start+delayf_step_ps=20+osc_delay_b_us=200+host_clk_after_fclk_b_us=10
  top_peer_late_start+delayf_step_ps=20+osc_delay_b_us=200+host_clk_after_fclk_b_us=60
  top_peer_late_start+delayf_step_ps=20+osc_delay_b_us=200+host_clk_after_link_b
  top_peer_late_start+delayf_step_ps=20+osc_delay_a_us=200+host_clk_after_fclk_a_us=0 top_sdram_held_reset
  host_fault_injector host_bench_session+pattern_through_host"
RATE_SELF_TEST=1
HOST_SELF_TEST=1
case "${1:-ci}" in
  ci)   TESTS=$CI_TESTS ;;
  more) TESTS="$CI_TESTS $MORE_TESTS" ;;
  full) TESTS="$CI_TESTS $MORE_TESTS top_eye_scan top_eye_scan+delayf_step_ps=20 top_rate_write top_rate_read
    top_both_read top_rate_mixed loop_rate_write+loop loop_rate_read+loop top_rate_1k top_rate_1k+reads
    top_mem_engine+timeout_us=60000
    host_eye_scan+eye_spread+eye_full host_rate+host_rate_kb=2048 host_fault_injector+fault_full" ;;
  build) TESTS= RATE_SELF_TEST= HOST_SELF_TEST= ;;
  -h|--help)
    cat << 'END'
usage: bash tests/top/run.sh [ci | more | full | build | TEST...]

A TEST is a name from tests/top/top_tests.svh, optionally followed by plusargs
(top_rate_write+kilobytes=64+skew_blocks=8), and runs in build/top/<TEST>.

A test whose name starts with host_ runs the simulation as +test=host_socket,
which brings both boards up on the reversed cable and serves each board's USB
FIFO on a fresh Unix socket, and beside it the program
  python3 tests/host/<name>.py --socket-a PATH --socket-b PATH [--loop]
with host/ and tests/host/ on PYTHONPATH (--loop when +loop is given). It
passes only if the simulation passes and the program exits 0. A program that
exits nonzero, disconnects without a Q record or runs past HOST_TIME_LIMIT
seconds (1800) fails the test, and the other side is killed. The records are
given in the interface document, section Host program transport.

Plusargs of the testbench:
  +loop                  board A's lanes and forwarded clock return to A
                         through cable_ab, and B's receive pins are held low
  +osc_delay_a_us=N      start that board's 25 MHz oscillator N us late
  +osc_delay_b_us=N
  +host_clk_after_fclk_a_us=N
  +host_clk_after_fclk_b_us=N
                         start that board's USB clock N us after its
                         forwarded clock output starts
  +host_clk_after_link_a start that board's USB clock when its link_up rises
  +host_clk_after_link_b
  +eye_spread            host_ tests: the lanes of cable_ab get the eyes of
                         top_eye_scan (eye_spread in top_eye_common.svh)
  +calibration_b=NAME    build board B with tests/cases/calibration/NAME.txt
                         (board_b_eye_20ps matches +eye_spread at
                         +delayf_step_ps=20)
  +host_connect_limit_s=N, +host_record_limit_s=N
                         real-time limits of the host sockets (60 and 300 s)

Plusargs of the rate runs (top_rate_*, top_both_read, loop_rate_*):
  +megabytes=N, +kilobytes=N
                         bytes a direction (2 MB by default)
  +skew_blocks=N         RX lane p of each direction N * p / 7 blocks behind
  +skew_bits_random      each lane a further 0 to 65 bits from the seed
  +lane_map=DDDDDDDD     digit p names the TX lane that RX lane p carries
                         (76543210, the reversed cable, by default)
  +board_offset_ns=N     board B's channels start N ns after A's
  +channel_offset_ns=N   each channel starts N ns after the one before
  +tag_return_delay_ns=N every response header waits N ns before its
                         initiator may take it (a planted fault)
  +reads                 top_rate_1k reads instead of writing

Environment: PLUSARGS (every test), PLUSARGS_<test> (that test alone), SEED,
TOP_JOBS (4), SKIP_BUILD=1, BUILD, HOST_TIME_LIMIT.
END
    exit 0 ;;
  *)    TESTS=$* RATE_SELF_TEST= HOST_SELF_TEST= ;;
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
# A test named here, or given +calibration_b=NAME for tests/cases/calibration/NAME.txt, runs on a
# build of its own with board B's receive taps taken from that calibration list. Every other
# test shares the default build.
declare -A VARIANT_LIST=([top_calibrated_powerup]=tests/cases/calibration/board_b_eye.txt
  [top_peer_late_start]=tests/cases/calibration/board_b_eye_20ps.txt)

# A test given as name+plusarg=value+... runs with those plusargs, in a folder of that name.
test_name() {
  echo "${1%%+*}"
}

list_of() {
  case "$1" in
    *+calibration_b=*) echo "tests/cases/calibration/$(echo "$1" | sed 's/.*+calibration_b=\([^+]*\).*/\1/').txt" ;;
    *) echo "${VARIANT_LIST[$(test_name "$1")]:-}" ;;
  esac
}

variant_of() {
  local list=$(list_of "$1")
  [ -n "$list" ] && basename "$list" .txt
}

build_sim() {
  local obj=$1
  shift
  echo "building tb_top from ${#sources[@]} files in $obj $*"
  TRACE_FLAGS=
  [ -n "${TRACE:-}" ] && TRACE_FLAGS="--trace --trace-depth 6"
  # The fast path is compiled at -O2 instead of Verilator's -Os. It costs about 40% more compile
  # time, spread over the parallel jobs, and runs the two-board tests about a fifth faster.
  if ! verilator --binary --timing -j "${TOP_BUILD_JOBS:-6}" -MAKEFLAGS "OPT_FAST=-O2" $TRACE_FLAGS -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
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
  variant=$(variant_of "$test") && variant_lists[$variant]=$(list_of "$test")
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

# HOST PROGRAM RUNS
# The simulation serves both boards on sockets of its own folder, and the program of the test's
# name drives them. Whichever ends first with a failure, or is still running at the time limit,
# has the other killed. Sockets stay short, because a Unix socket path holds at most 107 bytes.
run_host() {
  local sim=$1 dir=$2 name=$3
  shift 3
  local sockets
  sockets=$(mktemp -d /tmp/c2c.XXXXXX) || return 1
  local loop=
  for arg in "$@"; do
    [ "$arg" = +loop ] && loop=--loop
  done
  "$sim" +test=host_socket +out_dir="$dir" +verilator+seed+"$SEED" +host_socket_a="$sockets/a" \
    +host_socket_b="$sockets/b" "$@" > "$dir/sim.log" 2>&1 &
  local sim_pid=$!
  local limit=$(( $(date +%s) + ${HOST_TIME_LIMIT:-1800} ))
  while [ ! -S "$sockets/a" ] || [ ! -S "$sockets/b" ]; do
    if ! kill -0 $sim_pid 2> /dev/null || [ "$(date +%s)" -ge "$limit" ]; then
      break
    fi
    sleep 0.2
  done
  HOST_PLUSARGS="$*" PYTHONPATH="$ROOT/host:$ROOT/tests/host${PYTHONPATH:+:$PYTHONPATH}" \
    python3 "$ROOT/tests/host/$name.py" --socket-a "$sockets/a" --socket-b "$sockets/b" $loop \
    > "$dir/program.log" 2>&1 < /dev/null &
  local program_pid=$!

  # once one side has ended, the other has 10 s to follow
  local sim_status= program_status= reason="time limit of ${HOST_TIME_LIMIT:-1800} s"
  while [ -z "$sim_status" ] || [ -z "$program_status" ]; do
    if [ -z "$sim_status" ] && ! kill -0 $sim_pid 2> /dev/null; then
      wait $sim_pid
      sim_status=$?
    fi
    if [ -z "$program_status" ] && ! kill -0 $program_pid 2> /dev/null; then
      wait $program_pid
      program_status=$?
    fi
    if [ -n "$sim_status$program_status" ] && [ "$limit" -gt $(( $(date +%s) + 10 )) ]; then
      limit=$(( $(date +%s) + 10 ))
      reason="the other side ended 10 s before"
    fi
    if [ "$(date +%s)" -ge "$limit" ]; then
      echo "FAIL: $reason, simulation status ${sim_status:-running}, program status ${program_status:-running}" \
        >> "$dir/sim.log"
      [ -z "$sim_status" ] && kill $sim_pid 2> /dev/null && sim_status=killed
      [ -z "$program_status" ] && kill $program_pid 2> /dev/null && program_status=killed
    fi
    sleep 0.2
  done
  wait 2> /dev/null
  rm -rf "$sockets"
  sed 's/^/program: /' "$dir/program.log" >> "$dir/sim.log"
  if [ "$program_status" != 0 ]; then
    echo "FAIL: program tests/host/$name.py ended with status $program_status" >> "$dir/sim.log"
  fi
  [ "$sim_status" = 0 ] && [ "$program_status" = 0 ]
}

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
  if [ "${name:0:5}" = host_ ]; then
    run_host "$sim" "$dir" "$name" ${PLUSARGS:-} ${!test_args:-} ${extra//+/ +} || status=1
    grep -q "^TEST host_socket PASSED" "$dir/sim.log" || status=1
  else
    "$sim" +test="$name" +out_dir="$dir" +verilator+seed+"$SEED" ${PLUSARGS:-} ${!test_args:-} ${extra//+/ +} \
      > "$dir/sim.log" 2>&1 || status=1
    grep -q "^TEST $name PASSED" "$dir/sim.log" || status=1
  fi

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

# RATE COMPARE SELF-TEST
# A short write run with one byte inverted at its destination must report that byte and no
# other, and the rate summary must refuse the log.
rate_self_test() {
  local dir=$BUILD/rate_self_test/top_rate_write
  rm -rf "$dir"
  mkdir -p "$dir"
  local start=$(date +%s)
  "$BUILD/obj/sim" +test=top_rate_write +out_dir="$dir" +verilator+seed+"$SEED" +kilobytes=64 +corrupt_byte=5000 \
    > "$dir/sim.log" 2>&1
  local summary_status=0
  python3 "$ROOT/flow/rate_summary.py" --target 0 --min-bytes 65536 "$dir/sim.log" > "$dir/summary.log" 2>&1 ||
    summary_status=1
  if grep -q "^FAIL: 1 of 65536 bytes of the writes into B differ from their source" "$dir/sim.log" &&
      grep -q "^RATE top_rate_write writes into A: .*, 65536 bytes compared, 0 differ$" "$dir/sim.log" &&
      [ $summary_status -eq 1 ] && grep -q "1 of 65536 bytes writes into B differ" "$dir/summary.log"; then
    echo "PASS rate_compare_self_test ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL rate_compare_self_test ($(( $(date +%s) - start )) s): one inverted byte was not reported alone, see $dir"
    grep -E '^(FAIL|ERROR|RATE)' "$dir/sim.log" | head -10 | sed 's/^/    /'
  fi
}

# HOST TRANSPORT SELF-TEST
# A program that ends with a bad status, exits nonzero after its Q, hangs or disconnects without
# Q must fail its run, each for its own reason.
declare -A HOST_FAIL_REASON=(
  [status]="^FAIL: board A program ended with status 2 "
  [exit]="^FAIL: program tests/host/host_transport_fail.py ended with status 3$"
  [hang]="^FAIL: no record from any program for 5 s "
  [disconnect]="^FAIL: board A program disconnected without Q ")
HOST_FAIL_MODES="status exit hang disconnect"

# POOL
# TOP_JOBS runs at a time, started in the order given (the CI list puts its longest runs first);
# the self-tests join the same pool behind the tests.
wait_for_slot() {
  while [ "$(jobs -rp | wc -l)" -ge "${TOP_JOBS:-4}" ]; do
    wait -n
  done
}

passed=0
failed=0
# Each invocation keeps its results apart, because runs side by side share one build folder
mkdir -p "$BUILD"
results=$(mktemp -d "$BUILD/results.XXXXXX")
for test in $TESTS; do
  wait_for_slot
  run_test "$test" > "$results/${test//[+=]/_}.txt" 2>&1 &
done
if [ -n "$RATE_SELF_TEST" ]; then
  wait_for_slot
  rate_self_test > "$results/rate_self_test.txt" 2>&1 &
fi
if [ -n "$HOST_SELF_TEST" ]; then
  for mode in $HOST_FAIL_MODES; do
    wait_for_slot
    run_test host_transport_fail+fail_mode=$mode+host_record_limit_s=5 > "$results/host_fail_$mode.txt" 2>&1 &
  done
fi
wait

for test in $TESTS; do
  cat "$results/${test//[+=]/_}.txt"
  if grep -q "^PASS $test " "$results/${test//[+=]/_}.txt"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

if [ -n "$RATE_SELF_TEST" ]; then
  cat "$results/rate_self_test.txt"
  if grep -q "^PASS rate_compare_self_test " "$results/rate_self_test.txt"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
fi

if [ -n "$HOST_SELF_TEST" ]; then
  for mode in $HOST_FAIL_MODES; do
    log=$BUILD/host_transport_fail_fail_mode_${mode}_host_record_limit_s_5/sim.log
    if grep -q "^FAIL host_transport_fail" "$results/host_fail_$mode.txt" && grep -q "${HOST_FAIL_REASON[$mode]}" "$log"
    then
      echo "PASS host_transport_self_test $mode: $(grep -m 1 "${HOST_FAIL_REASON[$mode]}" "$log")"
      passed=$((passed + 1))
    else
      echo "FAIL host_transport_self_test $mode: the run did not fail for its reason, see $log"
      cat "$results/host_fail_$mode.txt"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
