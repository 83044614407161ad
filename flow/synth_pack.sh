#!/bin/bash
# Synthesizes the whole image and packs it for the device, as CI does.
set -u
build=${FPGA_BUILD:-${BUILD:-build}/fpga}
passed=0
failed=0

if make --no-print-directory -f flow/fpga.mk synth FPGA_BUILD="$build"; then
  if grep -q "DP16KD" "$build/synth.log" && grep -q "TRELLIS_FF" "$build/synth.log"; then
    echo "PASS synthesis of c2c_board_top"
    passed=$((passed + 1))
  else
    echo "FAIL synthesis log has no cell statistics"
    failed=$((failed + 1))
  fi
else
  echo "FAIL synthesis of c2c_board_top"
  failed=$((failed + 1))
fi

# Every flip-flop, block RAM and I/O register clock must come from a pin or a clocking cell
if [ $failed -eq 0 ] && python3 flow/check_clocks.py "$build/c2c_board_top.json" > "$build/clocks.log" 2>&1; then
  echo "PASS no clock pin of c2c_board_top is driven by logic ($(tail -1 "$build/clocks.log"))"
  passed=$((passed + 1))
else
  grep "^FAIL" "$build/clocks.log" 2>/dev/null | head -10
  echo "FAIL clock sources of c2c_board_top"
  failed=$((failed + 1))
fi

if [ $failed -eq 0 ] && make --no-print-directory -f flow/fpga.mk pack-check FPGA_BUILD="$build"; then
  if grep -q "Device utilisation" "$build/pack.log" && grep -q " 0 errors" "$build/pack.log"; then
    echo "PASS pack for LFE5U-85F-8BG756 with the constraint file"
    grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|TRELLIS_IO:" "$build/pack.log" | head -5
    passed=$((passed + 1))
  else
    echo "FAIL pack log has no utilisation or reports errors"
    failed=$((failed + 1))
  fi
else
  echo "FAIL pack"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
