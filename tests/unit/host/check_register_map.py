#!/usr/bin/env python3
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))


class MapError(Exception):
    pass


def read(rtl, path):
    full = os.path.join(rtl, path)
    if not os.path.exists(full):
        raise MapError(f"{path} is missing")
    # comments out, so that a commented-out line never counts as the design
    text = open(full).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def literal(text):
    match = re.fullmatch(r"\s*(?:\d+)?'([hdb])([0-9a-fA-F_]+)\s*", text)
    if match:
        return int(match.group(2).replace("_", ""), {"h": 16, "d": 10, "b": 2}[match.group(1)])
    if re.fullmatch(r"\s*\d+\s*", text):
        return int(text)
    raise MapError(f"cannot read the value {text.strip()!r}")


def localparams(text, where):
    found = {}
    for match in re.finditer(r"localparam\s+(?:logic\s*(?:\[[^\]]*\])?|int)\s*(\w+)\s*=\s*([^;]+);", text):
        try:
            found[match.group(1)] = literal(match.group(2))
        except MapError:
            pass
    if not found:
        raise MapError(f"no localparam in {where}")
    return found


def need(table, name, where):
    if name not in table:
        raise MapError(f"{name} not found in {where}")
    return table[name]


def search(pattern, text, where, what):
    match = re.search(pattern, text, re.S)
    if not match:
        raise MapError(f"{what} not found in {where}")
    return match


# RTL MAP
# Every register of the interface's tables, as the RTL decodes it: (name, index) -> address,
# index being the DMA channel, lane or counter, or None.
SINGLE = ["ID", "SCRATCH", "LINK_STATUS", "LINK_CTRL", "GENERATION", "TIMEOUT", "LANE_MAP", "CTL_ADDR",
          "CTL_WDATA", "CTL_CMD", "CTL_STATUS", "CTL_RDATA", "PATTERN_CTRL", "CHECK_CTRL", "CHECK_NAMES",
          "PATTERN_ADDR", "PATTERN_DATA_LO", "PATTERN_DATA_HI"]
COUNTERS = {"CNT_BOND_UP": "BOND_UPS", "CNT_BOND_LOSS": "BOND_LOSSES", "CNT_MALFORMED": "MALFORMED_FRAMES",
            "CNT_DROPPED": "DROPPED_FRAMES", "CNT_TX_RESTART": "TX_RESTARTS", "CNT_TIMEOUT": "TIMEOUTS",
            "CNT_ECC_CORRECTED": "ECC_CORRECTED", "CNT_ECC_FATAL": "ECC_UNCORRECTABLE",
            "CNT_STALE_RSP": "STALE_RESPONSES", "CNT_FRAMES_SENT": "FRAMES_SENT",
            "CNT_FRAMES_RCVD": "FRAMES_RECEIVED", "CNT_PEER_BOND_CHG": "PEER_BOND_CHANGES"}
DMA = {"dma_local_addr": "LOCAL_ADDR", "dma_remote_addr": "REMOTE_ADDR", "dma_length": "LENGTH",
       "dma_dir": "CTRL", "dma_done": "STATUS", "dma_frames_done": "FRAMES_DONE"}
LANE_PORTS = {"count_blocks": "LANE_BLOCKS", "count_invalid_headers": "LANE_BAD_HEADERS",
              "count_lock_losses": "LANE_LOCK_LOSSES", "count_marker_errors": "LANE_MARKER_ERRORS",
              "count_qualify_losses": "LANE_QUALIFY_LOSSES"}
CHECK_WORDS = {r"\{28'd0, state\}": "CHECK_STATE", r"counts\.bytes\[31:0\]": "CHECK_BYTES_LO",
               r"counts\.differ": "CHECK_DIFFER", r"counts\.missing": "CHECK_MISSING",
               r"counts\.misrouted": "CHECK_MISROUTED", r"counts\.periods": "CHECK_PERIODS",
               r"counts\.first_index": "CHECK_FIRST_INDEX", r"counts\.first_xor\[31:0\]": "CHECK_FIRST_XOR_LO",
               r"counts\.first_xor\[63:32\]": "CHECK_FIRST_XOR_HI"}
TRACE = ["CTRL", "TRIG_MATCH", "TRIG_MASK", "POST_COUNT", "STATUS", "READ_ADDR", "READ_LO", "READ_HI",
         "ECC_STATUS", "TRIG_INDEX", "TRIG_TIME", "LOST"]


def subsystem_map(rtl):
    registers = {}
    pkg_file = "subsystem/c2c_pkg.sv"
    bank_file = "subsystem/regs/c2c_regbank.sv"
    pkg = localparams(read(rtl, pkg_file), pkg_file)
    bank = read(rtl, bank_file)

    for name in SINGLE:
        registers[(name, None)] = need(pkg, "REG_" + name, pkg_file)
        search(rf"\bREG_{name}\s*:", bank, bank_file, f"a case item for REG_{name}")

    lanes = need(pkg, "LANES", pkg_file)
    base = need(pkg, "REG_COUNTERS", pkg_file)
    snapshot = need(pkg, "REG_SNAPSHOT", pkg_file)
    for symbol, name in COUNTERS.items():
        index = need(pkg, symbol, pkg_file)
        registers[(name, None)] = base + index
        registers[("SNAPSHOT_" + name, None)] = snapshot + index
    if need(pkg, "COUNTERS", pkg_file) != len(COUNTERS):
        raise MapError(f"{pkg_file} has {pkg['COUNTERS']} counters, the map {len(COUNTERS)}")

    # DMA channels: stride from the channel's address bits, offsets from the read multiplexer
    dma_base = need(pkg, "REG_DMA_BASE", pkg_file)
    bits = search(r"assign\s+channel\s*=\s*req_addr\[(\d+):(\d+)\]", bank, bank_file, "the channel decode")
    stride = 1 << int(bits.group(2))
    channels = 1 << (int(bits.group(1)) - int(bits.group(2)) + 1)
    read_mux = search(r"in_block\(req_addr,\s*REG_DMA_BASE[^)]*\)\s*&&\s*offset\s*<\s*3'd(\d)\)\s*begin(.*?)endcase",
                      bank, bank_file, "the DMA read multiplexer")
    offsets = {}
    for match in re.finditer(r"(3'd\d|default)\s*:\s*read_data\s*=\s*([^;]+);", read_mux.group(2)):
        offset = int(read_mux.group(1)) - 1 if match.group(1) == "default" else literal(match.group(1))
        for signal, name in DMA.items():
            if re.search(rf"\b{signal}\[channel\]", match.group(2)):
                offsets.setdefault(name, offset)
    for name in DMA.values():
        if name not in offsets:
            raise MapError(f"DMA register {name} not found in the read multiplexer of {bank_file}")
        for channel in range(channels):
            registers[(name, channel)] = dma_base + stride * channel + offsets[name]

    # control requests and payload checker words are single registers above; lanes next
    lane_base = need(pkg, "REG_LANE_BASE", pkg_file)
    bits = search(r"assign\s+lane\s*=\s*req_addr\[(\d+):(\d+)\]", bank, bank_file, "the lane decode")
    stride = 1 << int(bits.group(2))
    search(r"if\s*\(offset\s*==\s*3'd0\)\s*read_data\s*=\s*\{[^}]*lane_stale\[lane\]", bank, bank_file,
           "LANE_STATE at offset 0")
    rows = {}
    for match in re.finditer(r"offset\s*==\s*3'd(\d)\s*\?\s*lane_row\[(\d)\]", bank):
        rows[int(match.group(2))] = int(match.group(1))
    last = search(r":\s*lane_row\[(\d)\]\s*;", bank, bank_file, "the last lane counter")
    rows.setdefault(int(last.group(1)), max(rows.values(), default=0) + 1)
    top_file = "subsystem/c2c_subsystem.sv"
    top = read(rtl, top_file)
    ports = {}
    for match in re.finditer(r"\.(count_\w+)\s*\(\s*counts\[(\d)\]\s*\)", top):
        ports[match.group(1)] = int(match.group(2))
    for lane in range(lanes):
        registers[("LANE_STATE", lane)] = lane_base + stride * lane
    for port, name in LANE_PORTS.items():
        if port not in ports or ports[port] not in rows:
            raise MapError(f"{name} ({port}) not traced from {top_file} to the lane multiplexer of {bank_file}")
        for lane in range(lanes):
            registers[(name, lane)] = lane_base + stride * lane + rows[ports[port]]

    # payload checker counters
    check_base = need(pkg, "REG_CHECK_BASE", pkg_file)
    bits = search(r"assign\s+check_lane\s*=\s*req_addr\[(\d+):(\d+)\]", bank, bank_file, "the checker lane decode")
    stride = 1 << int(bits.group(2))
    words = search(r"function automatic logic \[31:0\] check_word_of(.*?)endfunction", bank, bank_file,
                   "check_word_of")
    found = {}
    for match in re.finditer(r"4'd(\d+)\s*:\s*return\s+([^;]+);", words.group(1)):
        for pattern, name in CHECK_WORDS.items():
            if re.search(pattern, match.group(2)):
                found[name] = int(match.group(1))
    high = search(r"check_word\s*==\s*4'd(\d+)\s*\?\s*\{16'd0,\s*bytes_hi_held", bank, bank_file,
                  "the latched CHECK_BYTES_HI word")
    found["CHECK_BYTES_HI"] = int(high.group(1))
    for name in list(CHECK_WORDS.values()) + ["CHECK_BYTES_HI"]:
        if name not in found:
            raise MapError(f"{name} not found in check_word_of of {bank_file}")
        for lane in range(lanes):
            registers[(name, lane)] = check_base + stride * lane + found[name]

    # trace capture
    trace_file = "subsystem/trace/c2c_trace.sv"
    trace = localparams(read(rtl, trace_file), trace_file)
    trace_base = need(pkg, "REG_TRACE_BASE", pkg_file)
    for name in TRACE:
        registers[("TRACE_" + name, None)] = trace_base + need(trace, "OFS_" + name, trace_file)
    return registers


ENGINE = {"MEM_CTRL": "CTRL", "MEM_STATUS": "STATUS", "MEM_ADDR": "ADDR", "MEM_LENGTH": "LENGTH",
          "MEM_SEED": "SEED", "MEM_BASE": "BASE", "MEM_DATA_LO": "DATA_LO", "MEM_DATA_HI": "DATA_HI",
          "MEM_WORDS": "WORDS", "MEM_DIFF_BYTES": "DIFF_BYTES", "MEM_FIRST_ADDR": "FIRST_ADDR",
          "MEM_FIRST_XOR_LO": "FIRST_XOR_L", "MEM_FIRST_XOR_HI": "FIRST_XOR_H", "METER_SNAPSHOT": "SNAPSHOT",
          "METER_WRITE_BYTES_LO": "WRITES_LO", "METER_WRITE_BYTES_HI": "WRITES_HI",
          "METER_READ_BYTES_LO": "READS_LO", "METER_READ_BYTES_HI": "READS_HI", "METER_CYCLES_LO": "CYCLES_LO",
          "METER_CYCLES_HI": "CYCLES_HI"}


def board_map(rtl):
    registers = {}
    bridge_file = "board/c2c_host_bridge.sv"
    bridge = localparams(read(rtl, bridge_file), bridge_file)
    page = need(bridge, "BOARD_PAGE", bridge_file) << 8

    delay_file = "board/c2c_rx_delay_ctrl.sv"
    delay_text = read(rtl, delay_file)
    delay = localparams(delay_text, delay_file)
    registers[("RX_DELAY_CTRL", None)] = page + need(delay, "OFFSET_CTRL", delay_file)
    registers[("RX_DELAY_STATUS", None)] = page + need(delay, "OFFSET_STATUS", delay_file)
    taps = search(r"reg_req_offset\[7:(\d)\]\s*==\s*OFFSET_TAPS", delay_text, delay_file, "the tap decode")
    shift = int(taps.group(1))
    for lane in range(1 << shift):
        registers[("RX_DELAY_TAP", lane)] = page + (need(delay, "OFFSET_TAPS", delay_file) << shift) + lane

    engine_file = "board/c2c_mem_engine.sv"
    engine = localparams(read(rtl, engine_file), engine_file)
    engine_page = need(bridge, "ENGINE_PAGE", bridge_file) << 8
    for name, symbol in ENGINE.items():
        registers[(name, None)] = engine_page + need(engine, "OFFSET_" + symbol, engine_file)
    return registers


def rtl_map(rtl):
    registers = subsystem_map(rtl)
    registers.update(board_map(rtl))
    return registers


def key_text(key):
    name, index = key
    return name if index is None else f"{name}[{index}]"


def compare(program, rtl):
    faults = []
    for key in sorted(set(program) | set(rtl), key=lambda item: (item[0], -1 if item[1] is None else item[1])):
        if key not in rtl:
            faults.append(f"{key_text(key)} at {program[key]:#06x} in the program, not in the RTL")
        elif key not in program:
            faults.append(f"{key_text(key)} at {rtl[key]:#06x} in the RTL, not in the program")
        elif program[key] != rtl[key]:
            faults.append(f"{key_text(key)} at {program[key]:#06x} in the program, {rtl[key]:#06x} in the RTL")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--program", default=None, help="folder holding the c2c_host package")
    parser.add_argument("--print", action="store_true", help="print the RTL's map")
    options = parser.parse_args()
    try:
        rtl = rtl_map(options.rtl)
    except MapError as error:
        print(f"FAIL register map: {error}")
        return 1
    if options.print:
        for key, address in sorted(rtl.items(), key=lambda item: item[1]):
            print(f"{address:#06x} {key_text(key)}")
    sys.path.insert(0, HERE)
    import program
    try:
        ours = program.register_map(options.program)
    except Exception as error:
        print(f"FAIL register map: the program's map cannot be read: {type(error).__name__}: {error}")
        return 1
    faults = compare(ours, rtl)
    for fault in faults:
        print(f"FAIL register map: {fault}")
    if faults:
        return 1
    print(f"PASS register map: {len(rtl)} registers of the program equal the RTL's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
