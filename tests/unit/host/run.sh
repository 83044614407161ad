#!/usr/bin/env bash
# Unit tests of the host program: protocol on recorded byte streams, register map and pattern word against the RTL.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/host
cases=$root/tests/cases/host
out=${BUILD:-$root/build}/unit_host
case "$out" in /*) ;; *) out=$root/$out ;; esac
mkdir -p "$out"
cd "$root"

passed=0
failed=0

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

# PROTOCOL CASES
log=$out/protocol.log
timeout 600 python3 "$here/test_protocol.py" > "$log" 2>&1
grep -E "^(PASS|FAIL)" "$log"
counts=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
if [ -z "$counts" ]; then
  tail -n 20 "$log"
  result "protocol cases ran to their end" fail
else
  passed=$((passed + $(echo "$counts" | awk '{print $1}')))
  failed=$((failed + $(echo "$counts" | awk '{print $3}')))
fi

# REGISTER MAP AND PATTERN WORD
if python3 "$here/check_register_map.py" > "$out/register_map.log" 2>&1; then
  result "$(tail -n 1 "$out/register_map.log" | sed 's/^PASS //')" pass
else
  grep "^FAIL" "$out/register_map.log" | head -n 10
  result "register map of the program against the RTL" fail
fi
if python3 "$here/check_pattern_word.py" --work "$out" > "$out/pattern_word.log" 2>&1; then
  result "$(tail -n 1 "$out/pattern_word.log" | sed 's/^PASS //')" pass
else
  grep "^FAIL" "$out/pattern_word.log" | head -n 10
  result "pattern word of the program against the RTL" fail
fi

# FAULT INJECTOR ON FAKE BOARDS
# The injector of the host tests, on two fake boards instead of the simulation, with every
# command and reply length.
if timeout 600 python3 "$here/fake_pair.py" "$root/tests/host/host_fault_injector.py" +fault_full \
    > "$out/injector.log" 2>&1; then
  result "$(grep -m 1 "^PASS fault injector:" "$out/injector.log" | sed 's/^PASS //') on fake boards" pass
else
  grep "^FAIL" "$out/injector.log" | head -n 10
  result "fault injector on fake boards" fail
fi

# PLANTED FAULTS
# Each case plants one fault in a copy of rtl/ and host/, and its check must fail with the line it names.
for plant in "$cases"/plant_*.txt; do
  name=$(basename "$plant" .txt)
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  check=$(sed -n 's/^check //p' "$plant")
  expect=$(sed -n 's/^expect //p' "$plant")
  log=$work/check.log
  if ! python3 "$here/plant.py" "$plant" "$work" > "$log" 2>&1; then
    cat "$log"
    result "$name: planted" fail
    continue
  fi
  status=0
  case "$check" in
    register_map)
      python3 "$here/check_register_map.py" --rtl "$work/rtl" --program "$work/host" > "$log" 2>&1 || status=1 ;;
    injector)
      C2C_HOST_FOLDER=$work/host timeout 600 python3 "$here/fake_pair.py" "$root/tests/host/host_fault_injector.py" \
        > "$log" 2>&1 || status=1 ;;
    pattern_word)
      python3 "$here/check_pattern_word.py" --root "$work" --work "$work" > "$log" 2>&1 || status=1 ;;
    protocol\ *)
      C2C_HOST_FOLDER=$work/host timeout 300 python3 "$here/test_protocol.py" "$cases/${check#protocol }" \
        > "$log" 2>&1 || status=1 ;;
    *)
      echo "unknown check '$check' in $plant" > "$log"
      status=0 ;;
  esac
  if [ $status -eq 1 ] && grep -qF -- "$expect" "$log"; then
    result "$name: $(grep -F -m 1 -- "$expect" "$log")" pass
  else
    head -n 5 "$log" | sed 's/^/    /'
    result "$name: the check did not fail with '$expect'" fail
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
