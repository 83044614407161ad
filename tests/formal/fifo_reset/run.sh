#!/usr/bin/env bash
# Unit reset proof of the dual-clock FIFO and its planted faults. Run from the repository root.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD:-build}
case "$BUILD_DIR" in /*) ;; *) BUILD_DIR="$ROOT/$BUILD_DIR" ;; esac
OUT="$BUILD_DIR/formal/fifo_reset"
HERE="$ROOT/tests/formal/fifo_reset"
FIFO="$ROOT/rtl/subsystem/common/c2c_async_fifo.sv"
TIMEOUT=${FORMAL_TIMEOUT:-600}
rm -rf "$OUT"
mkdir -p "$OUT"

passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

# One sby task on a copy of the job with the FIFO source given. Prints the final sby status.
prove() {
  local name=$1 task=$2 fifo=$3
  local job="$OUT/$name"
  mkdir -p "$job"
  cp "$HERE/fifo_reset.sby" "$HERE/formal_clocks.v" "$HERE/fifo_reset_check.sv" "$job/"
  sed -i "s#^\.\./\.\./\.\./rtl/subsystem/common/c2c_async_fifo.sv#c2c_async_fifo.sv $fifo#; s#^\.\./\.\./\.\./#$ROOT/#" "$job/fifo_reset.sby"
  (cd "$job" && timeout "$TIMEOUT" sby -f fifo_reset.sby "$task" > sby.log 2>&1)
  local status=$?
  if [ $status -eq 124 ]; then
    echo "TIMEOUT"
  else
    sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$job/sby.log" | tail -1
  fi
}

# THE DESIGN
# Every task must end in PASS. A timeout, an error or an undecided proof fails.
# The reset task is a full proof. The entries task checks the values read back for the first
# 40 global steps only, because no engine closed its induction within the time of CI.
for task in ${FORMAL_TASKS:-reset entries}; do
  result=$(prove "design_$task" "$task" "$FIFO")
  if [ "$task" = reset ]; then what="proved by abc pdr"; else what="no failure within 40 global steps"; fi
  if [ "$result" = PASS ]; then
    pass "fifo_reset_$task: $what"
  else
    fail "fifo_reset_$task: ${result:-no result}, see $OUT/design_$task/sby.log"
  fi
done

# PLANTED FAULTS
# Each copy of the FIFO carries one fault and must fail the reset task with a counterexample.
plant() {
  local name=$1 anchor=$2 replacement=$3
  local copy="$OUT/fault_$name.sv"
  if ! grep -qF -- "$anchor" "$FIFO"; then
    fail "fault_$name: anchor not found in the FIFO source"
    return
  fi
  ANCHOR="$anchor" REPLACEMENT="$replacement" python3 -c '
import os, sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text.replace(os.environ["ANCHOR"], os.environ["REPLACEMENT"], 1))
' "$FIFO" "$copy"
  local result
  result=$(prove "fault_$name" reset "$copy")
  if [ "$result" = FAIL ] && grep -q "failed assertion" "$OUT/fault_$name/sby.log"; then
    pass "fault_$name: caught, $(grep -m1 'failed assertion' "$OUT/fault_$name/sby.log" | sed 's/.* at \([^ ]*\).*/\1/')"
  else
    fail "fault_$name: not caught (${result:-no result}), see $OUT/fault_$name/sby.log"
  fi
}

# A side that does not wait for the other side's unit reset to end
plant no_wait "always_ff @(posedge wr_clk) wr_run <= !wr_unit_rst && !rd_unit_rst_at_wr;" \
  "always_ff @(posedge wr_clk) wr_run <= !wr_unit_rst;"
# A read side reset only by its own reset, as with a handshake that misses a write reset
plant not_joint "c2c_reset_sync rd_reset_sync (.clk(rd_clk), .rst_in(unit_rst_in)" \
  "c2c_reset_sync rd_reset_sync (.clk(rd_clk), .rst_in(rd_rst)"
# A side whose active flag can only hold itself, so it never becomes active
plant never_active "always_ff @(posedge rd_clk) rd_run <= !rd_unit_rst && !wr_unit_rst_at_rd;" \
  "always_ff @(posedge rd_clk) rd_run <= rd_run && !rd_unit_rst && !wr_unit_rst_at_rd;"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
