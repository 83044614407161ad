#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the memory and host units.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/memhost/ooc
mkdir -p "$out"
cd "$out"

common=$root/rtl/subsystem/common
failures=0

# SYNTHESIS AND PLACE AND ROUTE OF ONE UNIT
# Registers marked for I/O cells are unmarked here because an out-of-context run has no pads.
ooc() {
  local name=$1 top=$2 freq=$3
  shift 3
  yosys -l "$name.yosys.log" -q -p "read_slang $* --top $top; synth_ecp5 -nowidelut -top $top; setattr -unset syn_useioff; stat; write_json $name.json"
  if nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq "$freq" \
       --seed 1 --threads 2 --json "$name.json" --log "$name.nextpnr.log" --quiet; then
    status=met
  else
    status=FAILED
    failures=$((failures + 1))
  fi
  local fmax luts ffs brams
  fmax=$(grep -E "Max frequency for clock" "$name.nextpnr.log" | tail -n 1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
  luts=$(grep -E "TRELLIS_COMB:" "$name.nextpnr.log" | tail -n 1 | awk '{print $3}' | cut -d/ -f1)
  ffs=$(grep -E "TRELLIS_FF:" "$name.nextpnr.log" | tail -n 1 | awk '{print $3}' | cut -d/ -f1)
  brams=$(grep -E "DP16KD:" "$name.nextpnr.log" | tail -n 1 | awk '{print $3}' | cut -d/ -f1)
  printf '%-14s target %6s MHz  achieved %8s MHz  LUT4 %6s  FF %6s  DP16KD %3s  %s\n' \
    "$name" "$freq" "${fmax:-none}" "${luts:-none}" "${ffs:-none}" "${brams:-0}" "$status" | tee -a summary.txt
  [ -n "$fmax" ] || failures=$((failures + 1))
}

rm -f summary.txt

# The controller is timed a third above 143 MHz.
ooc sdram_ctrl c2c_sdram_ctrl 190 "$root/rtl/board/c2c_sdram_ctrl.sv"

# Register bank and arbiter are core logic, timed a third above 50 MHz.
ooc regbank c2c_regbank 67 "$root/rtl/subsystem/c2c_pkg.sv" "$root/rtl/subsystem/regs/c2c_regbank.sv"
ooc mem_arbiter c2c_mem_arbiter 67 "$root/rtl/subsystem/mem/c2c_mem_arbiter.sv"
ooc initiator c2c_initiator 67 "$root/rtl/subsystem/c2c_pkg.sv" "$root/rtl/subsystem/mem/c2c_initiator.sv"
ooc target c2c_target 67 "$root/rtl/subsystem/c2c_pkg.sv" "$common/c2c_sram_2p.sv" \
  "$root/rtl/subsystem/frame/c2c_secded_enc.sv" "$root/rtl/subsystem/frame/c2c_secded_dec.sv" \
  "$root/rtl/subsystem/mem/c2c_target.sv"

# PIN-LEVEL RUNS OF THE BRIDGES
# Each bridge is placed with its I/O cells on the banks of the pin plan, which shows the I/O
# register packing and the crossing FIFO paths. The SDRAM bridge is timed a third above its
# clocks like the units above, the host bridge at its real clocks.
# The cell library is read as empty blackboxes, as in the full flow, so that parameters of
# primitives such as DELAYF reach the netlist.
database=/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
pins() {
  local name=$1 harness=$2 pin_script=$3 clocks=$4
  shift 4
  python3 "$pin_script" "$database" "$name.lpf"
  yosys -l "$name.yosys.log" -q -p "read_slang --empty-blackboxes $cells $root/flow/ecp5_io_cells.v $* $harness \
    --top ${name}_pins; synth_ecp5 -nowidelut -top ${name}_pins; write_json $name.json"
  if nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf "$name.lpf" --pre-pack "$clocks" \
       --seed 1 --threads 2 --json "$name.json" --log "$name.nextpnr.log" --quiet; then
    status=met
  else
    status=FAILED
    failures=$((failures + 1))
  fi
  grep -E "Max frequency for clock" "$name.nextpnr.log" | tail -n 2 |
    sed -E "s/.*clock +'([^']*)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+).*/\1 target \4 MHz achieved \2 MHz/" |
    sed -E 's/\$glbnet\$//; s/\$TRELLIS_IO_IN//' | sed "s/^/$name pins  /" | tee -a summary.txt
  echo "$name pins  registers in I/O cells: $(grep -c "IOLOGIC component" "$name.nextpnr.log"), timing $status" |
    tee -a summary.txt
}

here=$root/flow/ooc/memhost
pins sdram_bridge "$here/sdram_bridge_pins.sv" "$here/sdram_pins.py" "$here/sdram_clocks.py" \
  "$common/c2c_sync_bit.sv" "$common/c2c_reset_sync.sv" "$common/c2c_sram_2p.sv" "$common/c2c_async_fifo.sv" \
  "$root/rtl/board/c2c_sdram_ctrl.sv" "$root/rtl/board/c2c_sdram_bridge.sv"
pins host_bridge "$here/host_bridge_pins.sv" "$here/host_pins.py" "$here/host_clocks.py" \
  "$common/c2c_sync_bit.sv" "$common/c2c_reset_sync.sv" "$common/c2c_sram_2p.sv" "$common/c2c_async_fifo.sv" \
  "$root/rtl/board/c2c_host_bridge.sv"

if [ "$failures" -ne 0 ]; then
  echo "$failures out-of-context step(s) failed"
  exit 1
fi
