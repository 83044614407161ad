#!/usr/bin/env bash
# Sign-off scripts on small designs and on altered reports: crossings, coverage, seeds, hold, rates, rate matrix, release benches.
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
accept cdc_synth_direct_ram synth_cdc direct_ram "-D DIRECT_RAM"

pnr_cdc() {
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$WORK/cdc_good.json" --lpf $CDC_LPF --seed 1 \
    --threads 2 --report "$WORK/cdc_timing.json" --detailed-timing-report -q --log "$WORK/cdc_pnr.log"
}
accept cdc_pnr pnr_cdc

accept crossings_found $CROSSINGS "$WORK/cdc_good.json" --write "$WORK/cdc_crossings.rst"
run_kinds() {
  for kind in "gray-pointer FIFO" "toggle pulse synchronizer" "handshake snapshot" "guarded RAM"; do
    grep -q "^PASS crossing .*: $kind" "$WORK/crossings_found.log" || { echo "FAIL no $kind found"; return 1; }
  done
  echo "every kind of crossing found"
}
accept crossings_kinds run_kinds
accept crossings_listed_bounded $CROSSINGS "$WORK/cdc_good.json" --listed "$WORK/cdc_crossings.rst" \
  --report "$WORK/cdc_timing.json"
refuse crossings_direct_flop "direct flop, 1 flops, not synchronized (direct_TRELLIS_FF_Q of cdc_top from count" \
  $CROSSINGS "$WORK/cdc_direct.json"
refuse crossings_direct_ram "direct RAM, 2 block RAMs, written and read on different clocks outside a FIFO" $CROSSINGS "$WORK/cdc_direct_ram.json"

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

# A run that misses a clock exits with an error but still writes its routed timing report
sed 's/FREQUENCY \(PORT\|NET\) \("[^"]*"\) [0-9.]* MHz/FREQUENCY \1 \2 900 MHz/' $CDC_LPF > "$WORK/cdc_fast.lpf"
pnr_cdc_fast() {
  rm -f "$WORK/cdc_fast_timing.json"
  if nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$WORK/cdc_good.json" --lpf "$WORK/cdc_fast.lpf" --seed 1 \
      --threads 2 --report "$WORK/cdc_fast_timing.json" --detailed-timing-report -q --log "$WORK/cdc_fast_pnr.log"; then
    echo "FAIL the run met 900 MHz"
  elif ! grep -q "^ERROR: Max frequency for clock" "$WORK/cdc_fast_pnr.log"; then
    echo "FAIL the run failed, but not on a clock"
  elif ! test -s "$WORK/cdc_fast_timing.json"; then
    echo "FAIL the run that missed its clocks left no timing report"
  else
    echo "missed its clocks and left $(wc -c < "$WORK/cdc_fast_timing.json") bytes of timing report"
  fi
}
accept crossings_failed_run_report pnr_cdc_fast

# The release step on the small design: seed 1 routed, seed 2 missed its clocks, seed 3 left nothing
SEEDS=$WORK/crossing_seeds
rm -rf "$SEEDS"
for seed in 1 2 3; do
  mkdir -p "$SEEDS/seed$seed"
  sha256sum "$WORK/cdc_good.json" > "$SEEDS/seed$seed/pnr.hash"
done
cp "$WORK/cdc_good.json" "$SEEDS/cdc_top.json"
sed -i "s|$WORK/cdc_good.json|$SEEDS/cdc_top.json|" "$SEEDS"/seed*/pnr.hash
cp "$WORK/cdc_timing.json" "$SEEDS/seed1/timing.json"
touch "$SEEDS/seed1/report.txt"
cp "$WORK/cdc_fast_timing.json" "$SEEDS/seed2/timing.json"
release_crossings() {
  make --no-print-directory release-crossings FPGA_BUILD="$SEEDS" FPGA_TOP=cdc_top FPGA_LPF=$CDC_LPF FPGA_SEED=1 \
    CROSSINGS_TABLE="$WORK/cdc_crossings.rst" RELEASE_DIR="$SEEDS/release" RELEASE_SEEDS="$*" \
    -o "$SEEDS/cdc_top.json" -o "$SEEDS/synth.hash"
}
accept crossings_step_failed_seed release_crossings 1 2
refuse crossings_step_missing_report "FAIL seed 3: no routed timing report $SEEDS/seed3/timing.json" \
  release_crossings 1 2 3
sha256sum "$WORK/cdc_direct.json" > "$SEEDS/seed3/pnr.hash"
cp "$WORK/cdc_timing.json" "$SEEDS/seed3/timing.json"
refuse crossings_step_other_netlist "FAIL seed 3: routed from another netlist" release_crossings 1 3

# The SDRAM capture hop is bounded by the rest of the cycle after the capture lag, not by a period
related_bound() {
  python3 - "$1" <<'PY'
import sys
sys.path.insert(0, "flow")
import crossings
periods = {"clk_sdram_capture": 6.998, "clk_sdram": 6.998}
entry = {"kind": "related clocks", "flops": {"dq_sync_TRELLIS_FF_Q"}}
arrival = float(sys.argv[1])
ok, worst, detail = crossings.bound_crossing(("u_sdram.controller", "clk_sdram_capture", "clk_sdram"), entry,
                                             periods, {}, {("dq_sync_TRELLIS_FF_Q", "clk_sdram_capture"): arrival}, True)
print(f"{'PASS' if ok else 'FAIL'} capture hop: {detail}")
sys.exit(0 if ok else 1)
PY
}
accept crossings_related_within related_bound 3.90
refuse crossings_related_over "FAIL capture hop: arrival 4.20 ns (launch clock insertion included) against 4.07 ns" \
  related_bound 4.20

# CLOCK SOURCES
# The clock wrappers in their prototype form, then a clock gated by an AND gate and one divided by a flop
synth_clocks() {
  yosys -q -l "$WORK/clocks_$1.synth.log" -p "read_slang $2 --top $1; synth_ecp5 -top $1 -json $WORK/clocks_$1.json"
}
CLOCKS="python3 flow/check_clocks.py"
accept clocks_wrappers_synth synth_clocks gate_top \
  "$COMMON/c2c_clock_gate.sv $COMMON/c2c_clock_divider.sv $CASES/clocks/gate_top.sv"
accept clocks_wrappers $CLOCKS --top gate_top "$WORK/clocks_gate_top.json"
accept clocks_planted_synth synth_clocks gated_clock "$CASES/clocks/gated_clock.sv"
refuse clocks_planted_gate "clock gated_clk driven by LUT4.Z" $CLOCKS --top gated_clock "$WORK/clocks_gated_clock.json"
refuse clocks_planted_divider "clock divider[1] driven by TRELLIS_FF.Q" \
  $CLOCKS --top gated_clock "$WORK/clocks_gated_clock.json"
refuse clocks_no_netlist "cannot read" $CLOCKS "$WORK/absent.json"

# COVERAGE
accept coverage_95 python3 flow/coverage.py $CASES/coverage/rtl_95.info
refuse coverage_85 "FAIL coverage: 85.0% of 40 lines under rtl/ against 90%" \
  python3 flow/coverage.py $CASES/coverage/rtl_85.info
refuse coverage_no_file "cannot read" python3 flow/coverage.py "$WORK/absent.info"

# SEEDS
refuse seeds_one_report "FAIL seeds: committed seed 1 closes, 0 of 1 others close" \
  python3 flow/seed_table.py --committed 1 $CASES/seeds/seed1/report.json "$WORK/seed2/report.json"
# A failing clock's figure after routing is printed on an ERROR line, after the placer's estimate
accept seeds_failed_clock_routed_figure python3 -c '
import sys
sys.path.insert(0, "flow")
import report
result = report.parse(open(sys.argv[1]).read().splitlines())
achieved = result["fmax"]["clk_rx_left"]["achieved_mhz"]
print(f"clk_rx_left {achieved} MHz")
if achieved != 96.92:
    print("FAIL routed figure of a failing clock not taken from its ERROR line")
' $CASES/seeds/failed_clock/pnr_tail.log
accept seeds_two_reports python3 flow/seed_table.py --committed 1 $CASES/seeds/seed1/report.json \
  $CASES/seeds/seed2/report.json
refuse seeds_committed_fails "FAIL seed 2: clock clk_core fails" \
  python3 flow/seed_table.py --committed 2 $CASES/seeds/seed1/report.json $CASES/seeds/seed2_core_fails/report.json
refuse seeds_no_route_time "FAIL seed 3: missing section: routing time" \
  python3 flow/seed_table.py --committed 1 $CASES/seeds/seed1/report.json $CASES/seeds/seed3_no_route_time/report.json

# HOLD
# Small cases placed and routed on the device, a few seconds each
HOLD="bash $CASES/hold_violation/run.sh"
HOLD_WORK=$WORK/hold
accept hold_global_clock $HOLD global "$HOLD_WORK/global/seed2"
refuse hold_fabric_skew "FAIL skew: hold fails:" $HOLD skew "$HOLD_WORK/skew/seed1"
refuse hold_capture_late "FAIL capture_late: related clocks clk -> clk_capture" \
  $HOLD capture_late "$HOLD_WORK/capture_late/seed1"
refuse hold_launch_late "FAIL launch_late: hold fails: 1 violation," $HOLD launch_late "$HOLD_WORK/launch_late/seed1"
refuse seeds_hold_fails "FAIL seed 1: hold fails:" python3 flow/seed_table.py --committed 1 \
  "$HOLD_WORK/skew/seed1/report.json" "$HOLD_WORK/global/seed2/report.json"
accept seeds_hold_clean python3 flow/seed_table.py --committed 2 $CASES/seeds/seed1/report.json \
  "$HOLD_WORK/global/seed2/report.json"

# The report parser alone, with its problems as FAIL lines
hold_report() {
  local output status
  output=$(python3 flow/report.py "$@" --hold-only)
  status=$?
  echo "$output" | grep "^report: " | grep -v "^report: \(PASS\|FAIL\)$" | sed 's/^report: /FAIL /'
  return $status
}
SKEW_LOG=$HOLD_WORK/skew/seed1/pnr.log
SKEW_OUT=$HOLD_WORK/skew/seed1/pnr.out
sed '/^Info: Routing complete\./,$d' "$SKEW_LOG" > "$HOLD_WORK/unrouted.log"
echo "Info: Program finished normally." >> "$HOLD_WORK/unrouted.log"
refuse hold_no_timing_report "missing section: timing report after routing" \
  hold_report "$HOLD_WORK/unrouted.log" --sites "$SKEW_OUT"
grep -v "(Version " "$SKEW_OUT" > "$HOLD_WORK/no_version.out"
refuse hold_no_version "missing section: nextpnr version" \
  hold_report "$HOLD_WORK/global/seed2/pnr.log" --sites "$HOLD_WORK/no_version.out"
sed 's/(Version nextpnr-[^)]*)/(Version nextpnr-0.7)/' "$SKEW_OUT" > "$HOLD_WORK/old_version.out"
refuse hold_other_version "hold analysis of nextpnr-0.7 not shown" \
  hold_report "$HOLD_WORK/global/seed2/pnr.log" --sites "$HOLD_WORK/old_version.out"
grep -v "^Info: \+hold " "$SKEW_LOG" > "$HOLD_WORK/no_hold_line.log"
refuse hold_unparsed_path "unparsed hold path clk -> clk: no hold line" \
  hold_report "$HOLD_WORK/no_hold_line.log" --sites "$SKEW_OUT"
sed 's/^Info: [0-9]* Hold\/min time violations/Info: 11 Hold\/min time violations/' "$SKEW_LOG" > "$HOLD_WORK/eleven.log"
refuse hold_count_mismatch "unparsed hold report: 11 violations announced" \
  hold_report "$HOLD_WORK/eleven.log" --sites "$SKEW_OUT"
python3 - "$CASES/seeds/seed2/report.json" "$HOLD_WORK/seed2/report.json" <<'PY'
import json, os, sys
report = json.load(open(sys.argv[1]))
del report["hold"]
os.makedirs(os.path.dirname(sys.argv[2]), exist_ok=True)
json.dump(report, open(sys.argv[2], "w"))
PY
refuse seeds_no_hold "FAIL seed 2: no hold result in the report" python3 flow/seed_table.py --committed 1 \
  $CASES/seeds/seed1/report.json "$HOLD_WORK/seed2/report.json"

# SDRAM PAD DELAYS
# The post-route lines of two full images: one with the pad registers in the SDRAM region and
# the tristate through an inverter LUT, one with them beside their pins. Each seed directory
# holds the lines as its run output and a stamp of the netlist it was routed from.
PADS=$WORK/pads
rm -rf "$PADS"
pad_seed() {
  mkdir -p "$PADS/$1"
  cp "$2" "$PADS/$1/pnr.out"
  echo "$(sha256sum < "$CASES/pad_delays/netlist.txt" | cut -d' ' -f1)  netlist" > "$PADS/$1/pnr.hash"
}
pad_seed beside $CASES/pad_delays/beside.out
pad_seed apart $CASES/pad_delays/apart.out
PAD_CHECK="python3 flow/check_pad_delays.py --netlist $CASES/pad_delays/netlist.txt"
accept pad_delays_beside $PAD_CHECK 1=$PADS/beside
refuse pad_delays_apart "FAIL seed 2: 136 of 136 pad nets, worst" $PAD_CHECK 1=$PADS/beside 2=$PADS/apart
refuse pad_delays_inverter "is driven by TRELLIS_COMB" $PAD_CHECK 2=$PADS/apart
pad_seed slow "$CASES/pad_delays/beside.out"
sed -i '0,/^paddelay: sdram_dq\[5\] T \(.*\) [0-9]*$/s//paddelay: sdram_dq[5] T \1 1043/' "$PADS/slow/pnr.out"
refuse pad_delays_over "sdram_dq[5] T 1.043 ns" $PAD_CHECK 3=$PADS/slow
pad_seed short "$CASES/pad_delays/beside.out"
sed -i '/^paddelay: sdram_dqm\[7\] /d' "$PADS/short/pnr.out"
refuse pad_delays_missing "1 pad nets not reported, first sdram_dqm[7] I" $PAD_CHECK 4=$PADS/short
pad_seed garbled "$CASES/pad_delays/beside.out"
echo "paddelay: sdram_dq[9] I" >> "$PADS/garbled/pnr.out"
refuse pad_delays_unparsed "unparsed line: paddelay: sdram_dq[9] I" $PAD_CHECK 5=$PADS/garbled
refuse pad_delays_other_netlist "FAIL seed 1: routed from another netlist" \
  python3 flow/check_pad_delays.py --netlist $CASES/pad_delays/apart.out 1=$PADS/beside
refuse pad_delays_no_run "FAIL seed 6: cannot read" $PAD_CHECK 6=$PADS/absent
# The pre-route script locks the least-delay route of each pad net and prints it; the router
# must leave it, so the routed delay equals the locked route's
LOCKED_ROUTE="padroute: sdram_dq[5] T 6 pips 0.782 X2/Y51/Q4 X2/Y51/V01S0100 X1/Y52/H02W0101 X1/Y52/JB0 X0/Y50/JPADDTB X0/Y50/PADDTB_PIO"
pad_seed locked "$CASES/pad_delays/beside.out"
{ echo "padroute: 3 passes, 0 wires shared"; echo "$LOCKED_ROUTE"; } >> "$PADS/locked/pnr.out"
accept pad_routes_kept python3 flow/check_pad_delays.py --kept-only 1=$PADS/locked
accept pad_delays_locked $PAD_CHECK 1=$PADS/locked
pad_seed moved "$CASES/pad_delays/beside.out"
echo "${LOCKED_ROUTE/0.782/0.700}" >> "$PADS/moved/pnr.out"
refuse pad_routes_moved "sdram_dq[5] T: routed 0.782 ns, but its locked route takes 0.700 ns" \
  python3 flow/check_pad_delays.py --kept-only 1=$PADS/moved
refuse pad_delays_moved "but its locked route takes 0.700 ns" $PAD_CHECK 1=$PADS/moved
pad_seed garbled_route "$CASES/pad_delays/beside.out"
echo "padroute: sdram_dq[5] T six pips" >> "$PADS/garbled_route/pnr.out"
refuse pad_routes_unparsed "unparsed line: padroute: sdram_dq[5] T six pips" $PAD_CHECK 1=$PADS/garbled_route
refuse pad_routes_none "no pad net was locked before routing" \
  python3 flow/check_pad_delays.py --kept-only 1=$PADS/beside

# RATE SUMMARY
# Each bad log is the good write log with one change.
RATE_CASES=$CASES/rate
RATE_SUMMARY="python3 flow/rate_summary.py"
accept rate_good $RATE_SUMMARY $RATE_CASES/good/top_rate_write/sim.log $RATE_CASES/good/top_rate_read/sim.log \
  $RATE_CASES/good/top_both_read/sim.log
refuse rate_slow "writes into B at 1.550 and 1.540 Gb/s against 2.9" $RATE_SUMMARY $RATE_CASES/slow_writes/top_rate_write/sim.log
refuse rate_slow_end_to_end "writes into A at 3.000 and 2.871 Gb/s against 2.9" \
  $RATE_SUMMARY $RATE_CASES/slow_end_to_end/top_rate_write/sim.log
refuse rate_differ "1 of 2097152 bytes writes into A differ" $RATE_SUMMARY $RATE_CASES/byte_differs/top_rate_write/sim.log
refuse rate_short "moved 65536 bytes, less than 2097152" $RATE_SUMMARY $RATE_CASES/short_run/top_rate_write/sim.log
refuse rate_one_direction "1 directions reported" $RATE_SUMMARY $RATE_CASES/one_direction/top_rate_write/sim.log
refuse rate_unparsed "unparsed line 'RATE top_rate_write writes into A: window nan" \
  $RATE_SUMMARY $RATE_CASES/unparsed_rate/top_rate_write/sim.log
refuse rate_test_failed "no 'TEST top_rate_write PASSED' line" $RATE_SUMMARY $RATE_CASES/test_failed/top_rate_write/sim.log
refuse rate_no_pool "tag pool of 1 boards reported" $RATE_SUMMARY $RATE_CASES/no_pool/top_rate_write/sim.log
refuse rate_unparsed_pool "unparsed line 'POOL top_rate_write board A" \
  $RATE_SUMMARY $RATE_CASES/unparsed_pool/top_rate_write/sim.log
refuse rate_no_log "cannot read" $RATE_SUMMARY "$WORK/rate_absent/top_rate_read/sim.log"

# RATE MATRIX SUMMARY
# The RATE, POOL and TEST lines of matrix runs 1, 10, 35, 37 and 46 on seven tags, taken from
# their logs by grep. The bad sets are run 35 as it ran (mixed traffic under 2.9 Gb/s) and good
# logs with one line dropped, or with run 1's lines in place of the planted run's.
MATRIX_CASES=$CASES/rate_matrix
MATRIX="python3 flow/rate_matrix.py summary"
accept matrix_good $MATRIX --build $MATRIX_CASES/good --runs 1,10,37
accept matrix_planted $MATRIX --build $MATRIX_CASES/good --runs 1,46
refuse matrix_slow "run 35: window into B at 2.878 Gb/s, under 2.9" $MATRIX --build $MATRIX_CASES/slow --runs 35
refuse matrix_no_pool "run 1: no POOL line of board B" $MATRIX --build $MATRIX_CASES/no_pool --runs 1
refuse matrix_no_rate "run 37: no RATE line into A" $MATRIX --build $MATRIX_CASES/no_rate --runs 37
refuse matrix_no_log "run 10: no log" $MATRIX --build $MATRIX_CASES/no_pool --runs 10
refuse matrix_planted_missed "run 46, every response held 12000 ns: NOT CAUGHT" \
  $MATRIX --build $MATRIX_CASES/planted_missed --runs 1,46

# CALIBRATION LIST
CALIBRATION="python3 flow/calibration.py"
accept calibration_good $CALIBRATION check $CASES/calibration/good.txt
accept calibration_verilog sh -c "$CALIBRATION verilog $CASES/calibration/good.txt | grep -x \"56'hfef1bb25aa119e\""
for board in board_a board_b; do
  accept calibration_$board $CALIBRATION check constraints/calibration/$board.txt
done
refuse calibration_tap_128 "tap_128.txt:13: tap '128' of lane 7 is not a decimal 0 to 127" \
  $CALIBRATION check $CASES/calibration/tap_128.txt
refuse calibration_tap_minus_1 "tap '-1' of lane 0" $CALIBRATION check $CASES/calibration/tap_minus_1.txt
refuse calibration_tap_not_numeric "tap 'forty' of lane 2" $CALIBRATION check $CASES/calibration/tap_not_numeric.txt
refuse calibration_lanes_7 "no line for lane 6" $CALIBRATION check $CASES/calibration/lanes_7.txt
refuse calibration_lanes_9 "lane '8' is not 0 to 7" $CALIBRATION check $CASES/calibration/lanes_9.txt
refuse calibration_lane_8 "lane '8' is not 0 to 7" $CALIBRATION check $CASES/calibration/lane_8.txt
refuse calibration_lane_repeated "lane 5 given again (first on line 11)" \
  $CALIBRATION check $CASES/calibration/lane_repeated.txt
refuse calibration_no_board "lane line before the 'board NAME' line" $CALIBRATION check $CASES/calibration/no_board.txt
refuse calibration_stray_line "unparsed line 'DEL_VALUE 40'" $CALIBRATION check $CASES/calibration/stray_line.txt
refuse calibration_verilog_bad "tap '128'" $CALIBRATION verilog $CASES/calibration/tap_128.txt
refuse calibration_no_list "cannot read" $CALIBRATION check "$WORK/absent.txt"

# Lane delays in a routed design of eight lanes and one host input, described as nextpnr writes
# it after packing, with the DELAYF merged into the I/O logic cell of its pad
routed_lanes() {
  python3 - "$@" <<'PY'
import json, sys
out, change = sys.argv[1], sys.argv[2:]
sites = [f"X{x}/Y{y}" for x, y in ((0, 26), (0, 26), (0, 28), (0, 28), (126, 26), (126, 26), (126, 28), (126, 28))]
cells = {}
def pad(name, bit, site, letter, value, delay=True):
    cells[f"{name}$tr_io"] = {"type": "TRELLIS_IO", "attributes": {"NEXTPNR_BEL": f"{site}/PIO{letter}"},
        "parameters": {"DIR": "INPUT"}, "connections": {"B": [bit], "O": [bit + 100]}}
    top = site.endswith("/Y0")
    logic = {"type": "SIOLOGIC" if top else "IOLOGIC",
             "attributes": {"NEXTPNR_BEL": f"{site}/{'S' if top else ''}IOLOGIC{letter}"},
             "parameters": {"DELAY.OUTDEL": "DISABLED"}, "connections": {"PADDI": [bit + 100]}}
    if delay:
        logic["parameters"]["DELAY.DEL_VALUE"] = format(value, "032b")
        logic["connections"].update({"INDD": [bit + 200], "DI": [bit + 200], "LOADN": [bit + 300],
                                     "MOVE": [bit + 400], "DIRECTION": [bit + 500]})
    cells[f"{name}$tr_io$IOL"] = logic
for lane in range(8):
    routed = 41 if change == ["routed", str(lane)] else 40
    pad(f"lane_rx_p[{lane}]", 10 + lane, sites[lane], "ABCDABCD"[lane], routed, change != ["no_delay", str(lane)])
pad("usb_d[0]", 30, "X56/Y0", "A", 127)
ports = {"lane_rx_p": {"direction": "input", "bits": list(range(10, 18))},
         "usb_d": {"direction": "inout", "bits": [30]}}
json.dump({"creator": "signoff case", "modules": {"top": {"ports": ports, "cells": cells,
           "netnames": {"lane_rx_p": {"bits": list(range(10, 18))}}}}}, open(out, "w"), indent=1)
PY
}
routed_lanes "$WORK/lanes_routed.json"
routed_lanes "$WORK/lanes_no_delay.json" no_delay 5
routed_lanes "$WORK/lanes_routed_41.json" routed 6
EXCERPT=$CASES/calibration/excerpt.config
accept calibration_patch $CALIBRATION patch $CASES/calibration/excerpt.txt "$WORK/lanes_routed.json" $EXCERPT \
  "$WORK/excerpt_patched.config"

# Lane 4 stays at 40, every other lane word takes its tap and nothing else changes
patched_words() {
  diff $EXCERPT "$WORK/excerpt_patched.config" | grep '^[<>]' | sed 's/^> /new /; s/^< /old /' > "$WORK/patched_words.txt"
  diff - "$WORK/patched_words.txt" <<'WORDS' || { echo "FAIL patched words differ from the expected ones"; return 1; }
old word: IOLOGICA.DELAY.DEL_VALUE 0101000
new word: IOLOGICA.DELAY.DEL_VALUE 0000000
old word: IOLOGICB.DELAY.DEL_VALUE 0101000
new word: IOLOGICB.DELAY.DEL_VALUE 0000001
old word: IOLOGICB.DELAY.DEL_VALUE 0101000
new word: IOLOGICB.DELAY.DEL_VALUE 1010111
old word: IOLOGICC.DELAY.DEL_VALUE 0101000
new word: IOLOGICC.DELAY.DEL_VALUE 0000010
old word: IOLOGICD.DELAY.DEL_VALUE 0101000
new word: IOLOGICD.DELAY.DEL_VALUE 1000000
old word: IOLOGICC.DELAY.DEL_VALUE 0101000
new word: IOLOGICC.DELAY.DEL_VALUE 1111110
old word: IOLOGICD.DELAY.DEL_VALUE 0101000
new word: IOLOGICD.DELAY.DEL_VALUE 1111111
WORDS
  echo "7 lane words changed, lane 4 and the host input unchanged"
}
accept calibration_patched_words patched_words
refuse calibration_patch_no_delay "lane_rx_p[5]: 0 input delay elements" \
  $CALIBRATION patch $CASES/calibration/excerpt.txt "$WORK/lanes_no_delay.json" $EXCERPT "$WORK/excerpt_no_delay.config"
grep -v "^word: IOLOGICC" $EXCERPT > "$WORK/excerpt_no_word.config"
refuse calibration_patch_no_word "lane 2 (X0/Y28/IOLOGICC): 0 tiles with an IOLOGICC.DELAY.DEL_VALUE word" \
  $CALIBRATION patch $CASES/calibration/excerpt.txt "$WORK/lanes_routed.json" "$WORK/excerpt_no_word.config" \
  "$WORK/excerpt_no_word_patched.config"
refuse calibration_patch_other_routing "lane 6: MIB_R28C126:PICR2_DQS1 holds 40 and the routed netlist 41" \
  $CALIBRATION patch $CASES/calibration/excerpt.txt "$WORK/lanes_routed_41.json" $EXCERPT "$WORK/excerpt_41.config"
rm -f "$WORK/excerpt_bad_list.config"
refuse calibration_patch_bad_list "tap '128' of lane 7" \
  $CALIBRATION patch $CASES/calibration/tap_128.txt "$WORK/lanes_routed.json" $EXCERPT "$WORK/excerpt_bad_list.config"
if [ -e "$WORK/excerpt_bad_list.config" ]; then fail "calibration_patch_bad_list wrote a configuration"; fi

# Packed and unpacked: ecpunpack leaves out the word of lane 0, which is at its default of 0
pack_excerpt() {
  ecppack --input "$WORK/excerpt_patched.config" --bit "$WORK/excerpt.bit" &&
    ecpunpack --input "$WORK/excerpt.bit" --textcfg "$WORK/excerpt_unpacked.config"
}
accept calibration_pack pack_excerpt
accept calibration_readback $CALIBRATION readback $CASES/calibration/excerpt.txt "$WORK/lanes_routed.json" \
  "$WORK/excerpt_unpacked.config"
refuse calibration_readback_other_list "lane 0 X0/Y26/IOLOGICA in MIB_R26C0:PICL0 (no word, at its default): 0, list 30" \
  $CALIBRATION readback $CASES/calibration/good.txt "$WORK/lanes_routed.json" "$WORK/excerpt_unpacked.config"
grep -v "^word: IOLOGICD" "$WORK/excerpt_unpacked.config" > "$WORK/excerpt_unpacked_no_word.config"
refuse calibration_readback_no_word "lane 3 X0/Y28/IOLOGICD in MIB_R28C0:PICL2_DQS1 (no word, at its default): 0, list 64" \
  $CALIBRATION readback $CASES/calibration/excerpt.txt "$WORK/lanes_routed.json" "$WORK/excerpt_unpacked_no_word.config"
accept calibration_compare $CALIBRATION compare "$WORK/lanes_routed.json" $EXCERPT "$WORK/excerpt_patched.config"
sed 's/^word: IOLOGICA.DELAY.DEL_VALUE 1111111$/word: IOLOGICA.DELAY.DEL_VALUE 1111110/' \
  "$WORK/excerpt_patched.config" > "$WORK/excerpt_host_changed.config"
refuse calibration_compare_host_word "differ outside the lane DEL_VALUE words" \
  $CALIBRATION compare "$WORK/lanes_routed.json" $EXCERPT "$WORK/excerpt_host_changed.config"

# TOP-LEVEL DISPATCH
accept dispatch_forked python3 flow/check_dispatch.py
refuse dispatch_unforked "test top_unforked is called outside a fork" \
  python3 flow/check_dispatch.py $CASES/dispatch/unforked.svh

# RELEASE BENCHES
# The netlist smoke test and the four-state run are release steps, so CI only sees that their
# benches still elaborate. The top testbench's gate-level variant is linted against a board
# that has the netlist's pins and nothing inside, so that any reach into the design fails here.
board_pins() {
  verilator -E -P -DSYNTHESIS rtl/board/c2c_board_top.sv | python3 -c '
import re, sys
ports = re.search(r"module\s+c2c_board_top\s*#\s*\(.*?\)\s*\((.*?)\);", sys.stdin.read(), re.S)
if not ports:
    sys.exit("FAIL board pins: no port list of c2c_board_top")
print("module c2c_board_top (" + ports.group(1) + ");\nendmodule")'
}
board_pins > "$WORK/board_pins.sv" || echo "FAIL board pins: c2c_board_top does not preprocess" > "$WORK/board_pins.sv"
gate_lint() {
  local log=$WORK/gate_lint.log
  if verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module tb_top \
      +incdir+tests/top +define+GATE_NETLIST "$@" "$WORK/board_pins.sv" \
      $(python3 flow/tb_sources.py --without rtl/ --keep rtl/board/c2c_board_pkg.sv) > "$log" 2>&1; then
    echo "gate-level testbench elaborates on the board pins"
  else
    echo "FAIL gate-level lint: $(grep -m1 '%Error' "$log")"
    return 1
  fi
}
accept tb_top_gate_level gate_lint +define+TB_NO_PROBES
refuse tb_top_gate_level_probes "Can't find definition of 'u_sdram'" gate_lint
accept tb_xprop_builds iverilog -g2012 -s tb_xprop -o "$WORK/tb_xprop.vvp" rtl/subsystem/c2c_pkg.sv \
  rtl/subsystem/*/*.sv rtl/subsystem/c2c_subsystem.sv rtl/board/*.sv tb/models/ecp5/*.sv tb/sdram_model.sv \
  tb/usb_fifo_model.sv tb/xprop/xprop_watch.sv tb/xprop/tb_xprop.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
