#!/usr/bin/env bash
# Unit tests of the remote-memory target and initiator, alone and joined through the framers.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/mem/unit
case "$build" in /*) ;; *) build=$root/$build ;; esac
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_mem -Mdir "$build/obj" -o tb_mem \
  -I"$root/rtl/subsystem" \
  "$root/rtl/subsystem/c2c_pkg.sv" \
  "$root/rtl/subsystem/common/c2c_sram_2p.sv" \
  "$root/rtl/subsystem/frame/c2c_secded_enc.sv" \
  "$root/rtl/subsystem/frame/c2c_secded_dec.sv" \
  "$root/rtl/subsystem/mem/c2c_target.sv" \
  "$root/rtl/subsystem/mem/c2c_initiator.sv" \
  "$root/tests/unit/mem/tb_mem_model.sv" \
  "$root/tests/unit/mem/tb_mem.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# The path testbench joins the initiator and the target through both framers.
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_path -Mdir "$build/path" -o tb_path \
  "$root/rtl/subsystem/c2c_pkg.sv" \
  "$root/rtl/subsystem/common/c2c_sram_2p.sv" \
  "$root/rtl/subsystem/frame/c2c_secded_enc.sv" \
  "$root/rtl/subsystem/frame/c2c_secded_dec.sv" \
  "$root/rtl/subsystem/frame/c2c_framer_tx.sv" \
  "$root/rtl/subsystem/frame/c2c_framer_rx.sv" \
  "$root/rtl/subsystem/mem/c2c_target.sv" \
  "$root/rtl/subsystem/mem/c2c_initiator.sv" \
  "$root/tests/unit/mem/tb_mem_model.sv" \
  "$root/tests/unit/mem/tb_path.sv" > "$build/build_path.log" 2>&1
path_built=$?
[ $path_built -ne 0 ] && tail -30 "$build/build_path.log"

passed=0
failed=0

run_test() {
  local label=$1 name=$1 binary=$build/obj/tb_mem
  shift
  case "$name" in path_*) binary=$build/path/tb_path; name=${name#path_} ;; esac
  if timeout 600 "$binary" +test="$name" "$@" > "$build/$label.log" 2>&1 &&
     grep -q "^PASS $name" "$build/$label.log" && ! grep -q "^FAIL" "$build/$label.log"; then
    echo "PASS $label"
    grep -E "^     " "$build/$label.log"
    passed=$((passed + 1))
  else
    echo "FAIL $label"
    grep -E "^FAIL|Error|error" "$build/$label.log" | head -8
    failed=$((failed + 1))
  fi
}

tests="write_4k read_4k all_channels timeout timeout_zero stale_reply link_down_mid link_down_issue
       link_down_twice mem_abort bad_request reply_ecc write_aborted target_order target_link_down control
       core_reset write_tag_after_staging write_slot_checks write_stage_error_no_tag write_stage_link_loss
       write_timer_from_header staged_write_wins_tag control_while_write_waits core_reset_staging
       replies_1k_together pick_skips_blocked_channels pick_passes_waiting_read target_reply_slots
       link_loss_as_staging_ends posted_slot_returns_at_link_loss second_write_waits_for_engine"

# Every protocol case of this unit must name a test that exists here.
for case_file in "$root"/tests/cases/protocol/*.txt; do
  grep -q "^unit: mem" "$case_file" || continue
  name=$(sed -n 's/^test: //p' "$case_file")
  case " $(echo $tests) retired_tag " in
    *" $name "*) ;;
    *) echo "FAIL case $(basename "$case_file"): no test named '$name'"; failed=$((failed + 1)) ;;
  esac
  case " $(echo $tests) " in
    *" $name "*) ;;
    *) tests="$tests $name" ;;
  esac
done

for name in $tests; do
  run_test "$name"
done

if [ $path_built -eq 0 ]; then
  run_test path_reply_ecc
  run_test path_write_ecc
else
  echo "FAIL build tb_path"
  failed=$((failed + 1))
fi

# The data check must reject a corrupted copy.
if timeout 600 "$build/obj/tb_mem" +test=write_4k +corrupt > "$build/corrupt.log" 2>&1 &&
   grep -q "^FAIL write_4k: word 0 differs" "$build/corrupt.log"; then
  echo "PASS corrupt_copy_detected"
  grep -m1 "^FAIL" "$build/corrupt.log" | sed 's/^/     seen: /'
  passed=$((passed + 1))
else
  echo "FAIL corrupt_copy_detected"
  failed=$((failed + 1))
fi

# Each bench fault must be caught by the check it was made for.
expect_fault() {
  local label=$1 fault=$2 name=$3 pattern="^FAIL $3: $4"
  if timeout 600 "$build/obj/tb_mem" +test="$name" +fault="$fault" > "$build/$label.log" 2>&1 &&
     grep -qE "$pattern" "$build/$label.log"; then
    echo "PASS $label"
    grep -m1 -E "$pattern" "$build/$label.log" | sed 's/^/     seen: /'
    passed=$((passed + 1))
  else
    echo "FAIL $label: no line matching '$pattern'"
    failed=$((failed + 1))
  fi
}

expect_fault duplicate_tag_detected tag_alias write_slot_checks "tag 0 outstanding twice"
expect_fault staging_into_held_slot_detected early_free write_slot_checks \
  "beat [0-9]+ staged into slot [0-9]+, which the framer holds"
expect_fault header_on_held_slot_detected early_free write_tag_after_staging \
  "write header tag [0-9]+ names slot [0-9]+, which the framer holds"
expect_fault slot_without_payload_detected slot_name write_slot_checks \
  "write header tag [0-9]+ names slot [0-9]+, which lacks"
expect_fault lost_staging_error_detected read_error_lost write_stage_error_no_tag \
  "channel 0 error is 0, expected 1"
expect_fault swapped_reply_tags_detected tag_swap replies_1k_together "word 0 differs"
tags=$(sed -n 's/^ *localparam int MEM_TAGS *= *\([0-9]*\);.*/\1/p' "$root/rtl/subsystem/c2c_pkg.sv")
expect_fault leaked_tag_detected keep_tag write_stage_link_loss \
  "$((tags - 1)) write headers posted, expected $tags"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
