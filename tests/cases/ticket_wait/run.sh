#!/usr/bin/env bash
# Build the ticket-lock case with the waiting and the polling claim and print both outcomes.
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:?output folder}
mkdir -p "$out"
for variant in wait poll; do
  define=
  [ "$variant" = poll ] && define=-DPOLL
  if verilator --binary --timing $define -Wno-fatal --top-module tb_ticket -Mdir "$out/$variant" \
      -o sim "$here/tb_ticket.sv" > "$out/$variant.build.log" 2>&1; then
    echo "$variant: $("$out/$variant/sim" | grep -E '^(tickets|PASS|FAIL)' | tr '\n' ' ')"
  else
    echo "$variant: FAIL build, see $out/$variant.build.log"
  fi
done
