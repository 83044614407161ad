#!/usr/bin/env bash
# Constraint and pin-table checks on the board constraint file and on altered copies.
set -u
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build}
WORK=$BUILD/signoff/constraints
CASES=tests/cases/constraints
mkdir -p "$WORK"
passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

# A good input passes with a closing line of no failures
accept() {
  local name=$1
  shift
  if "$@" > "$WORK/$name.log" 2>&1 && grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$WORK/$name.log"; then
    pass "$name ($(tail -1 "$WORK/$name.log"))"
  else
    fail "$name (see $WORK/$name.log)"
    grep -v '^PASS' "$WORK/$name.log" | head -10 | sed 's/^/    /'
  fi
}

# A bad input must exit non-zero, count its failures in the closing line and name the expected fault
refuse() {
  local name=$1 expected=$2
  shift 2
  if "$@" > "$WORK/$name.log" 2>&1; then
    fail "$name: a bad input was accepted (see $WORK/$name.log)"
  elif ! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' "$WORK/$name.log"; then
    fail "$name: no closing count of failures (see $WORK/$name.log)"
  elif ! grep -q "^FAIL" "$WORK/$name.log" || ! grep "^FAIL" "$WORK/$name.log" | grep -Fq "$expected"; then
    fail "$name: expected '$expected' (see $WORK/$name.log)"
  else
    pass "$name ($(tail -1 "$WORK/$name.log"))"
  fi
}

# CONSTRAINT FILE
CHECK="python3 flow/check_constraints.py"
accept constraints_board $CHECK constraints/c2c_board.lpf
refuse constraints_core_clock_halved "FAIL clock clk_core: 25.000 MHz, specified 50.000 MHz" \
  $CHECK $CASES/core_clock_halved.lpf
refuse constraints_core_multicycle "would time a path other than in one cycle" \
  $CHECK $CASES/core_multicycle.lpf
refuse constraints_dq_wrong_bank "FAIL port sdram_dq[0]: bank 3, planned for bank 6" \
  $CHECK $CASES/dq_wrong_bank.lpf
refuse constraints_usb_rd_no_io_type "FAIL port usb_rd_n: no IO_TYPE" \
  $CHECK $CASES/usb_rd_no_io_type.lpf
refuse constraints_sdram_we_unplaced "FAIL port sdram_we_n: no LOCATE" \
  $CHECK $CASES/sdram_we_unplaced.lpf
refuse constraints_lane_tx_on_b_pin \
  "FAIL port lane_tx_p[0]: D5 is not the true pin of a pair; D5 is PIO B in bank 7, not a true-LVDS A pin" \
  $CHECK $CASES/lane_tx_on_b_pin.lpf
refuse constraints_lane_rx_not_lvds "FAIL port lane_rx_p[5]: IO_TYPE LVCMOS25, planned LVDS" \
  $CHECK $CASES/lane_rx_not_lvds.lpf
refuse constraints_led_on_reset_pin "FAIL one port a pin: E17: rst_n_pin, led[0]" \
  $CHECK $CASES/led_on_reset_pin.lpf
refuse constraints_sdram_clock_missing "FAIL clock sdram: no FREQUENCY constraint, specified 143.000 MHz" \
  $CHECK $CASES/sdram_clock_missing.lpf
refuse constraints_no_file "FAIL lpf syntax: [Errno 2] No such file or directory: '$CASES/absent.lpf'" \
  $CHECK $CASES/absent.lpf

# PIN TABLE
TABLE="python3 flow/check_pin_table.py"
TABLES=tests/cases/pin_table
accept pin_table_interface $TABLE doc/interface.rst constraints/c2c_board.lpf
refuse pin_table_sdram_a_swapped "sdram_a[0] on AJ31, constraint file AK31; sdram_a[1] on AK31, constraint file AJ31" \
  $TABLE $TABLES/sdram_a_swapped.rst constraints/c2c_board.lpf
refuse pin_table_fclk_rx_complement_wrong "fclk_rx_n on N7, complement of P6 is P7" \
  $TABLE $TABLES/fclk_rx_complement_wrong.rst constraints/c2c_board.lpf
refuse pin_table_usb_siwu_row_missing "FAIL every port listed: missing usb_siwu_n" \
  $TABLE $TABLES/usb_siwu_row_missing.rst constraints/c2c_board.lpf
refuse pin_table_constraint_moved "sdram_dq[0] on P5, constraint file AB26" \
  $TABLE doc/interface.rst $CASES/dq_wrong_bank.lpf
refuse pin_table_led_standard_wrong "led[0] standard LVCMOS25, constraint file LVCMOS33" \
  $TABLE $TABLES/led_standard_wrong.rst constraints/c2c_board.lpf
refuse pin_table_usb_data_bank_wrong "usb_d[0] on D17 in bank 0, table says bank 1" \
  $TABLE $TABLES/usb_data_bank_wrong.rst constraints/c2c_board.lpf

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
