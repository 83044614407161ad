#!/usr/bin/env bash
# Sign-off scripts on small designs and on altered reports: crossings, coverage, seeds.
set -u
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build}
WORK=$BUILD/signoff/unit
CASES=tests/cases
mkdir -p "$WORK"
passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

# A good input passes with a closing line of no failures
accept() {
  local name=$1
  shift
  if "$@" > "$WORK/$name.log" 2>&1 && ! grep -q "^FAIL" "$WORK/$name.log"; then
    pass "$name ($(tail -1 "$WORK/$name.log"))"
  else
    fail "$name (see $WORK/$name.log)"
    grep "^FAIL" "$WORK/$name.log" | head -5 | sed 's/^/    /'
  fi
}

# A bad input must exit non-zero and name the expected fault on a FAIL line
refuse() {
  local name=$1 expected=$2
  shift 2
  if "$@" > "$WORK/$name.log" 2>&1; then
    fail "$name: a bad input was accepted (see $WORK/$name.log)"
  elif ! grep "^FAIL" "$WORK/$name.log" | grep -Fq "$expected"; then
    fail "$name: expected '$expected' (see $WORK/$name.log)"
  else
    pass "$name ($(grep -m1 "^FAIL" "$WORK/$name.log"))"
  fi
}

# CROSSINGS
COMMON=rtl/subsystem/common
CDC_SOURCES="$COMMON/c2c_sync_bit.sv $COMMON/c2c_reset_sync.sv $COMMON/c2c_pulse_sync.sv $COMMON/c2c_snapshot.sv"
CDC_SOURCES="$CDC_SOURCES $COMMON/c2c_sram_2p.sv $COMMON/c2c_async_fifo.sv $CASES/crossings/cdc_top.sv"
CDC_LPF=$CASES/crossings/cdc_top.lpf
CROSSINGS="python3 flow/crossings.py --top cdc_top --lpf $CDC_LPF"

synth_cdc() {
  yosys -q -l "$WORK/cdc_$1.synth.log" -p "read_slang $2 $CDC_SOURCES --top cdc_top; \
    synth_ecp5 -top cdc_top -json $WORK/cdc_$1.json"
}
accept cdc_synth synth_cdc good ""
accept cdc_synth_direct synth_cdc direct "-D DIRECT_FLOP"

pnr_cdc() {
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$WORK/cdc_good.json" --lpf $CDC_LPF --seed 1 \
    --threads 2 --report "$WORK/cdc_timing.json" --detailed-timing-report -q --log "$WORK/cdc_pnr.log"
}
accept cdc_pnr pnr_cdc

accept crossings_found $CROSSINGS "$WORK/cdc_good.json" --write "$WORK/cdc_crossings.rst"
run_kinds() {
  for kind in "gray-pointer FIFO" "toggle pulse synchronizer" "handshake snapshot"; do
    grep -q "^PASS crossing .*: $kind" "$WORK/crossings_found.log" || { echo "FAIL no $kind found"; return 1; }
  done
  echo "every kind of crossing found"
}
accept crossings_kinds run_kinds
accept crossings_listed_bounded $CROSSINGS "$WORK/cdc_good.json" --listed "$WORK/cdc_crossings.rst" \
  --report "$WORK/cdc_timing.json"
refuse crossings_direct_flop "direct flop, 1 flops, not synchronized (direct_TRELLIS_FF_Q of cdc_top from count" \
  $CROSSINGS "$WORK/cdc_direct.json"

# The committed table without its pulse row
python3 - "$WORK/cdc_crossings.rst" "$WORK/cdc_missing_row.rst" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"   \* - ``wrap``\n(     - .*\n){5}", "", text)
open(sys.argv[2], "w").write(text)
PY
refuse crossings_unlisted "unlisted wrap clk_a clk_b" \
  $CROSSINGS "$WORK/cdc_good.json" --listed "$WORK/cdc_missing_row.rst"

# Routed delays twenty times longer than placed
python3 - "$WORK/cdc_timing.json" "$WORK/cdc_timing_slow.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for path in report["critical_paths"]:
    for step in path["path"]:
        step["delay"] *= 20
for net in report["detailed_net_timings"]:
    for endpoint in net["endpoints"]:
        endpoint["delay"] = [value * 20 for value in endpoint["delay"]]
json.dump(report, open(sys.argv[2], "w"))
PY
refuse crossings_unbounded "against 10.00 ns" \
  $CROSSINGS "$WORK/cdc_good.json" --report "$WORK/cdc_timing_slow.json"
refuse crossings_no_report "cannot read" $CROSSINGS "$WORK/cdc_good.json" --report "$WORK/absent.json"
refuse crossings_no_netlist "cannot analyse" $CROSSINGS "$WORK/absent.json"

# COVERAGE
accept coverage_95 python3 flow/coverage.py $CASES/coverage/rtl_95.info
refuse coverage_85 "FAIL coverage: 85.0% of 40 lines under rtl/ against 90%" \
  python3 flow/coverage.py $CASES/coverage/rtl_85.info
refuse coverage_no_file "cannot read" python3 flow/coverage.py "$WORK/absent.info"

# SEEDS
refuse seeds_one_report "FAIL seeds: committed seed 1 closes, 0 of 1 others close" \
  python3 flow/seed_table.py --committed 1 $CASES/seeds/seed1/report.json "$WORK/seed2/report.json"
accept seeds_two_reports python3 flow/seed_table.py --committed 1 $CASES/seeds/seed1/report.json \
  $CASES/seeds/seed2/report.json
refuse seeds_committed_fails "FAIL seed 2: clock clk_core fails" \
  python3 flow/seed_table.py --committed 2 $CASES/seeds/seed1/report.json $CASES/seeds/seed2_core_fails/report.json

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
