#!/usr/bin/env bash
# Lint and unit tests of the memory engine and traffic meter against a behavioural speed bridge.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/memengine
out=${BUILD:-$root/build}/memengine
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

# LINT
if verilator --lint-only -Wall --top-module c2c_mem_engine rtl/board/c2c_board_pkg.sv rtl/board/c2c_mem_engine.sv \
    > "$out/lint.log" 2>&1; then
  result "lint c2c_mem_engine" pass
else
  head -40 "$out/lint.log"
  result "lint c2c_mem_engine" fail
fi

# BUILD
# The testbench inlines its tasks into one large function, which takes minutes to compile with
# optimization and seconds without; the simulations are short either way.
if ! verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module tb_mem_engine -Mdir "$out/obj" -o tb_mem_engine \
    rtl/board/c2c_board_pkg.sv rtl/board/c2c_mem_engine.sv \
    "$here/tb_mem_bridge.sv" "$here/tb_mem_engine.sv" > "$out/build.log" 2>&1; then
  tail -40 "$out/build.log"
  result "testbench builds" fail
  echo "$passed passed, $failed failed"
  exit 1
fi

# PATTERN VECTORS
# Words of the interface formula on byte addresses, computed apart from the RTL package.
python3 - "$out/pattern_vectors.txt" <<'EOF'
import random
import sys

def word(seed, base, address):
    i = ((address - base) % (1 << 28)) >> 3
    x = (seed ^ i) & 0xFFFFFFFF
    y = (x ^ (x << 13)) & 0xFFFFFFFF
    y = y ^ (y >> 17)
    y = (y ^ (y << 5)) & 0xFFFFFFFF
    return ((y ^ 0x6A09E667) << 32) | x

generator = random.Random(20261223)
cases = [(0, 0, 0), (0xFFFFFFFF, 0, 0x0FFFFFF8), (0x12345678, 0x0FFFFFF8, 0), (1, 8, 0)]
while len(cases) < 64:
    base = generator.randrange(0, 1 << 25) << 3
    address = generator.randrange(0, 1 << 25) << 3
    cases.append((generator.randrange(0, 1 << 32), base, address))
with open(sys.argv[1], "w") as handle:
    for seed, base, address in cases:
        handle.write(f"{seed:08x} {base:07x} {address:07x} {word(seed, base, address):016x}\n")
EOF

# TESTS
# Each test is a fresh simulation from power-up, and one that ends without its count line fails.
# A test's lines are printed when it ends, so a failure shows before the slower tests are over.
tests="pattern_formula fill_check_2m fill_check_stalls copy_and_part word_ops errors word_base_alignment busy
       window sdram_reset core_reset first_init mixed no_added_cycle meter"

run_test() {
  local name=$1 log=$out/$1.log
  timeout 600 "$out/obj/tb_mem_engine" +test="$name" +vectors="$out/pattern_vectors.txt" > "$log" 2>&1
  grep -E "^(PASS|FAIL|  error)" "$log" | head -60
  grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$log" || echo "FAIL $name ran to its end"
}

jobs_running=0
for name in $tests; do
  run_test "$name" &
  jobs_running=$((jobs_running + 1))
  if [ "$jobs_running" -ge 3 ]; then
    wait -n
    jobs_running=$((jobs_running - 1))
  fi
done
wait

for name in $tests; do
  counts=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$name.log" | tail -n 1)
  if [ -z "$counts" ]; then
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$counts" | awk '{print $1}')))
  failed=$((failed + $(echo "$counts" | awk '{print $3}')))
done

# BAD INPUT
# One vector word with a bit flipped must fail the pattern case, or the comparison proves nothing.
python3 - "$out/pattern_vectors.txt" "$out/pattern_vectors_bad.txt" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split("\n")
fields = lines[6].split()
fields[3] = f"{int(fields[3], 16) ^ 1:016x}"
lines[6] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines))
EOF
timeout 300 "$out/obj/tb_mem_engine" +test=pattern_formula +vectors="$out/pattern_vectors_bad.txt" \
  > "$out/pattern_bad.log" 2>&1
if grep -q "^FAIL pattern_formula: 64 words of c2c_mem_pattern_word" "$out/pattern_bad.log"; then
  grep -m 1 "error:" "$out/pattern_bad.log" | sed "s/^ */  [bad vector] /"
  result "a vector word with one bit flipped fails the pattern case" pass
else
  result "a vector word with one bit flipped fails the pattern case" fail
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
